#!/usr/bin/env tclsh
# Floorplan and scan check

# Start again inside the router when called from the shell, as check_floorplan.tcl [--self-test] [DEF]
if {[info commands ord::get_db] eq ""} {
  if {![info exists ::env(LAYOUT_ROUTER)]} {
    puts "check_floorplan: LAYOUT_ROUTER is not set; run it from make"
    exit 1
  }
  set cases {""}
  set ::env(CHECK_DEF) $::env(LAYOUT_PLACED_DEF)
  foreach argument $argv {
    if {$argument eq "--self-test"} {
      set cases {pin column}
    } else {
      set ::env(CHECK_DEF) $argument
    }
  }
  set ::env(FLOW_DIR) $::env(LAYOUT_FLOW)
  set ::env(DESIGN) $::env(LAYOUT_DESIGN)
  set ::env(SETTINGS_DIR) $::env(LAYOUT_SETTINGS)
  set ::env(BUILD) [file dirname $::env(CHECK_DEF)]
  set ::env(CHECK_FLOORPLAN_DEF) [file join $::env(BUILD) 1_floorplan.def]

  # Run the check, or each self-test case on its own broken copy
  set status 0
  foreach case $cases {
    set ::env(CHECK_SELF_TEST) $case
    if {[catch {exec {*}$::env(LAYOUT_ROUTER) [info script] <@ stdin >@ stdout 2>@ stderr} message options]} {
      set code [lindex [dict get $options -errorcode] end]
      set status [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
    }
  }
  if {[llength $cases] > 1} {
    puts "check_floorplan: self-test [expr {$status == 0 ? {passed, every broken layout failed} : {FAILED}}]"
  }
  exit $status
}

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(SETTINGS_DIR)/setup.tcl

# Targets of the specification: the level's die and floorplan utilization come
# from make (FLOORPLAN_DIE as WIDTHxHEIGHT in um, FLOORPLAN_UTILIZATION_PCT)
foreach variable {FLOORPLAN_DIE FLOORPLAN_UTILIZATION_PCT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "check_floorplan: $variable is not set; run it from make with the level's targets"
    exit 1
  }
}
if {![regexp {^([0-9.]+)x([0-9.]+)$} $::env(FLOORPLAN_DIE) -> target_width target_height]} {
  puts "check_floorplan: FLOORPLAN_DIE is $::env(FLOORPLAN_DIE), not WIDTHxHEIGHT"
  exit 1
}
set target_aspect_ratio [expr {double($target_width) / $target_height}]
set target_utilization_pct [expr {double($::env(FLOORPLAN_UTILIZATION_PCT))}]
set utilization_tolerance_pct 2.0
set target_chain_count 16
set target_signal_top M7
set target_supply_layers {M8 M9}
set target_pin_layers {M4 M6}
set allowed_grid_layers {M1 M2 M5 M6 M7 M8 M9}
set west_ports {in_* s_axi_* clk_* rst_* scan_en scan_in*}
set east_ports {out_* scan_out*}

set results {}
proc verdict {name passed detail} {
  lappend ::results [list $name $passed]
  puts [format "check_floorplan: %s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

# Choose the layout, or break a copy of it for a self-test case: the pin case
# moves a pin to the north edge (and later a spare cell into a hold buffer
# strip), the column case moves one macro off its column
set def_file $::env(CHECK_DEF)
set self_test [expr {[info exists ::env(CHECK_SELF_TEST)] ? $::env(CHECK_SELF_TEST) : ""}]
if {$self_test ne ""} {
  set source [open $def_file]
  set text [read $source]
  close $source
}
if {$self_test eq "pin"} {
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y
  set moved [regsub {(- in_valid \+ NET in_valid [^;]*\+ (?:FIXED|PLACED) \()[^)]*(\) )\w+ ;} $text \
    "\\1 [expr {$die_x / 2}] $die_y \\2S ;" text]
  if {$moved != 1} {
    puts "check_floorplan: the self-test found no pin in_valid to move"
    exit 1
  }
  set def_file [file join $::env(BUILD) check_floorplan_broken.def]
  puts "check_floorplan: self-test, in_valid moved to the north edge in $def_file"
} elseif {$self_test eq "column"} {
  # Pick the first macro that stands on another, else the last slot's macro
  set victim_slot [lindex $macro_slots end]
  foreach slot $macro_slots {
    if {[lindex $slot 4 0] eq "on"} {
      set victim_slot $slot
      break
    }
  }
  lassign $victim_slot victim_master victim_pattern

  # Shift it 5 um east, within its side of the block
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units
  set shift [expr {5 * $def_units}]
  set lines [split $text "\n"]
  set moved 0
  set in_components 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components
              && [regexp {^(\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \).*)$} $line -> head name master x tail]
              && $master eq $victim_master && [string match $victim_pattern $name]} {
      lset lines $index "$head[expr {$x + $shift}]$tail"
      set victim_name $name
      incr moved
    }
  }
  if {$moved != 1} {
    puts "check_floorplan: the self-test found $moved macros of slot $victim_master $victim_pattern to move"
    exit 1
  }
  set text [join $lines "\n"]
  set def_file [file join $::env(BUILD) check_floorplan_column.def]
  puts "check_floorplan: self-test, $victim_name moved 5 um east off its column in $def_file"
} elseif {$self_test ne ""} {
  puts "check_floorplan: unknown self-test case '$self_test'"
  exit 1
}
if {$self_test ne ""} {
  set broken [open $def_file w]
  puts -nonewline $broken $text
  close $broken
}

# Read the layout
read_kit_lef
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Die outline of the level, long axis east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
set die_matches [expr {[$die dx] == round($target_width * $dbu) && [$die dy] == round($target_height * $dbu)}]
verdict outline [expr {$die_matches && abs($ratio - $target_aspect_ratio) < 0.001 && [$die dx] > [$die dy]}] \
  [format "die %.3f x %.3f um, %.3f:1 (target %s x %s um, %.3f:1)" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] $ratio $target_width $target_height $target_aspect_ratio]

# Utilization at the floorplan
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set floorplan [open $::env(CHECK_FLOORPLAN_DEF)]
set used_area 0.0
set in_components 0
while {[gets $floorplan line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
close $floorplan
set utilization [expr {100 * $used_area / $core_area}]
set setting_pct [expr {100 * $target_utilization}]
verdict utilization [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance_pct && abs($setting_pct - $target_utilization_pct) < 1e-6}] \
  [format "%.1f%% at the floorplan (target %.0f%% within %.0f points), core %.1f um2" \
    $utilization $target_utilization_pct $utilization_tolerance_pct $core_area]

# Macros in the level's slots, upright, with their pins toward the centre line
# of the macro block, which is the weighting strip's (the core's in the grades)
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
set macro_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lappend macro_centres [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
  }
}
if {[llength $macros] == 0} {
  puts "check_floorplan: FAIL: the layout has no macro"
  exit 1
}
set center_x [expr {([tcl::mathfunc::min {*}$macro_centres] + [tcl::mathfunc::max {*}$macro_centres]) / 2.0}]
set macro_faults {}

# Find each macro's side, its pin edge and the core edge that it is flush with
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180} || [$box dy] <= [$box dx]} {
    lappend macro_faults "$name is not upright ([$inst getOrient])"
  }
  set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$macro_x < $center_x ? "west" : "east"}]
  set macro_side($name) $side
  set pin_edge($name) [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]

  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set facing [expr {$side eq "west" ? "MY" : "R0"}]
  if {($macro_x < $center_x) != ($pin_x > $macro_x) || [$inst getOrient] ne $facing} {
    lappend macro_faults "$name has its pins away from the centre line ([$inst getOrient])"
  }

  # Allow one M4 track between a macro and its edge, since its pins must sit on the tracks
  if {abs([$box yMax] - [$core yMax]) < $m4_pitch} {
    set flush($name) north
  } elseif {abs([$box yMin] - [$core yMin]) < $m4_pitch} {
    set flush($name) south
  } else {
    set flush($name) none
  }
}

# Name each side's columns by their pin edges, the inner one nearest the centre line
set column_summary {}
foreach side {west east} {
  set edges {}
  set slot_columns {}
  foreach inst $macros {
    if {$macro_side([$inst getName]) eq $side && $pin_edge([$inst getName]) ni $edges} {
      lappend edges $pin_edge([$inst getName])
    }
  }
  foreach slot $macro_slots {
    if {[lindex $slot 2] eq $side && [lindex $slot 3] ni $slot_columns} {
      lappend slot_columns [lindex $slot 3]
    }
  }
  set edges [lsort -integer [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $edges]
  set index 0
  foreach edge $edges {
    set column_at($side,$edge) [expr {$index < 2 ? [lindex {inner outer} $index] : "extra"}]
    incr index
  }
  if {[llength $edges] != [llength $slot_columns]} {
    lappend macro_faults "[llength $edges] macro columns on the $side side, [llength $slot_columns] in its slots"
  }
  lappend column_summary "[llength $edges] $side"
}

# Match every slot to exactly one macro in its side, column and place
set stack_gap [expr {round(2 * $macro_halo * $dbu)}]
set slotted {}
foreach slot $macro_slots {
  lassign $slot master_name pattern side column placement
  set matches {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    lappend macro_faults "slot $master_name $pattern matches [llength $matches] macros"
    continue
  }
  set inst [lindex $matches 0]
  set name [$inst getName]
  set box [$inst getBBox]
  lappend slotted $name
  set found_column $column_at($macro_side($name),$pin_edge($name))
  if {$macro_side($name) ne $side || $found_column ne $column} {
    lappend macro_faults "$name stands in the $macro_side($name) $found_column column, not the $side $column"
  }

  if {$placement in {north south}} {
    if {$flush($name) ne $placement} {
      lappend macro_faults "$name is not flush with the $placement core edge"
    }
  } elseif {[llength $placement] == 2 && [lindex $placement 0] eq "on"} {
    set below {}
    foreach other $macros {
      if {[string match [lindex $placement 1] [$other getName]]} {
        lappend below $other
      }
    }
    if {[llength $below] != 1} {
      lappend macro_faults "$name stands on [lindex $placement 1], which matches [llength $below] macros"
      continue
    }
    set below_name [[lindex $below 0] getName]
    if {$macro_side($below_name) ne $macro_side($name) || $pin_edge($below_name) != $pin_edge($name)} {
      lappend macro_faults "$name is not in the column of $below_name"
    }
    set gap [expr {[$box yMin] - [[[lindex $below 0] getBBox] yMax]}]
    if {abs($gap - $stack_gap) >= $m4_pitch} {
      lappend macro_faults [format "%s stands %.3f um above %s, not two halos" $name [expr {double($gap) / $dbu}] \
        $below_name]
    }
  } else {
    lappend macro_faults "slot $master_name $pattern stands at '$placement', neither north, south nor on a macro"
  }
}
if {[llength $macros] != [llength $macro_slots]} {
  lappend macro_faults "[llength $macros] macros for [llength $macro_slots] slots"
}
foreach inst $macros {
  set count [llength [lsearch -all -exact $slotted [$inst getName]]]
  if {$count != 1} {
    lappend macro_faults "[$inst getName] fills $count slots"
  }
}

# Alternate the coefficient macros north and south where every slot stands on a core edge
if {[llength [lsearch -all -not -regexp [lmap slot $macro_slots {lindex $slot 4}] {^(north|south)$}]] == 0} {
  set coefficient_edges {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend coefficient_edges [list [[$inst getBBox] xMin] $flush([$inst getName])]
    }
  }
  set previous ""
  foreach item [lsort -integer -index 0 $coefficient_edges] {
    if {[lindex $item 1] eq $previous} {
      lappend macro_faults "coefficient macros do not alternate north and south"
    }
    set previous [lindex $item 1]
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros in [llength $macro_slots] slots, columns [join $column_summary {, }][join [lmap fault [lrange $macro_faults 0 5] {string cat ", " $fault}] {}]"

# Keep-outs: halos, hold buffer room, row segments with taps
set halo [expr {round($macro_halo * $dbu)}]
set keepout_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $halo}]
  set x_high [expr {[$box xMax] + $halo}]
  set y_low [expr {[$box yMin] - $halo}]
  set y_high [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_high && [$row_box xMax] > $x_low && [$row_box yMin] < $y_high && [$row_box yMax] > $y_low} {
      lappend keepout_faults "row [$row getName] inside the halo of [$inst getName]"
    }
  }
  set room 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage_box dx] >= round($hold_buffer_depth * $dbu) && [$blockage_box dy] == [$box dy]
        && ([$blockage_box xMin] == $x_high || [$blockage_box xMax] == $x_low)} {
      set room 1
    }
  }
  if {!$room} {
    lappend keepout_faults "[$inst getName] has no hold buffer room beside its pins"
  }
}
set tap_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tap_places [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set shortest 1e9
set farthest 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set length [expr {double([$row_box dx]) / $dbu}]
  set shortest [expr {min($shortest, $length)}]
  if {$length < $min_row_segment} {
    lappend keepout_faults "row [$row getName] is [format %.2f $length] um long"
  }
  set taps {}
  if {[dict exists $tap_places [$row_box yMin]]} {
    foreach x [dict get $tap_places [$row_box yMin]] {
      if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
        lappend taps $x
      }
    }
  }
  if {[llength $taps] == 0} {
    lappend keepout_faults "row [$row getName] has no tap"
    continue
  }

  # Every site lies within the tap distance of a tap in its own row
  set taps [lsort -integer $taps]
  set reach [expr {max([lindex $taps 0] - [$row_box xMin], [$row_box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set farthest [expr {max($farthest, double($reach) / $dbu)}]
}
if {$farthest > $tap_rule_distance} {
  lappend keepout_faults [format "a site %.1f um from its nearest tap" $farthest]
}
# Hold the cells out of the halos once they are legalized
set row_bottoms [dict create]
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set cells 0
set on_rows 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
    if {[dict exists $row_bottoms [[$inst getBBox] yMin]]} {
      incr on_rows
    }
  }
}
set legalized [expr {$on_rows == $cells}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legalized || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo
        && [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend keepout_faults "[$inst getName] inside the halo of [$macro getName]"
    }
  }
}

# Hold the spare cells off the macros, halos and hold buffer room, fixed and all present
if {$self_test eq "pin"} {
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set strip $blockage
    }
  }
  set victim [$block findInst spare_logic_0_0_INVx2]
  $victim setPlacementStatus PLACED
  $victim setLocation [[$strip getBBox] xMin] [[$strip getBBox] yMin]
  $victim setPlacementStatus FIRM
  puts "check_floorplan: self-test, [$victim getName] moved into the hold buffer room beside a macro"
}
set spare_planned 0
dict for {kind group} $spare_groups {
  incr spare_planned [expr {[lindex $group 0] * [lindex $group 1] * [llength [lindex $group 2]]}]
}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  if {![$inst isFixed]} {
    lappend keepout_faults "[$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]
        && [$box yMax] > [$keepout yMin]} {
      lappend keepout_faults "[$inst getName] in [expr {[$blockage isSoft] ? {the hold buffer room} : {a halo}}]"
    }
  }
}
if {$spare_count != $spare_planned} {
  lappend keepout_faults "$spare_count spare cells of $spare_planned planned"
}

verdict keepouts [expr {[llength $keepout_faults] == 0}] \
  [format "halo %.1f um, hold buffer room %.1f um, shortest row segment %.2f um (at least %.1f), taps at most %.1f um away (%.0f), %s, %d spare cells fixed off them%s" \
    $macro_halo $hold_buffer_depth $shortest $min_row_segment $farthest $tap_rule_distance \
    [expr {$legalized ? "no cell in a halo" : "cells not legalized yet"}] $spare_count \
    [join [lmap fault [lrange $keepout_faults 0 4] {string cat ", " $fault}] {}]]

# Pins on the west and east edges only, each interface on its side
set pin_faults {}
set side_counts [dict create west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer || $layer ni $target_supply_layers} {
          lappend pin_faults "$name on $layer"
        }
        continue
      }
      set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {[dict get $distances $side] > 0} {
        set side inside
      }
      set expected none
      foreach pattern $west_ports {
        if {[string match $pattern $name]} {
          set expected west
        }
      }
      foreach pattern $east_ports {
        if {[string match $pattern $name]} {
          set expected east
        }
      }
      if {$side ne $expected} {
        lappend pin_faults "$name on the $side side, not $expected"
      } else {
        dict incr side_counts $side
      }
      if {$layer ni $target_pin_layers} {
        lappend pin_faults "$name on $layer"
      }
    }
  }
}
foreach layer $pin_layers {
  if {$layer ni $target_pin_layers} {
    lappend pin_faults "the flow's pin layer $layer"
  }
}
verdict pins [expr {[llength $pin_faults] == 0}] \
  "[dict get $side_counts west] west, [dict get $side_counts east] east[join [lmap fault [lrange $pin_faults 0 4] {string cat ", " $fault}] {}]"

# Find the clock port of a register
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[[$pin getMTerm] getIoType] ne "OUTPUT"} {
        continue
      }
      foreach input [[$pin getInst] getITerms] {
        if {[[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Find the scan inputs and scan output a net reaches through buffers and inverters
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  for {set step 0} {$step < 32 && [llength $nets] > 0} {incr step} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Scan chains: 16, each on one clock, the configuration clock alone on one
set scan_faults {}
set chained [dict create]
set chain_summary {}
set config_chains 0
for {set index 0} {$index < $target_chain_count} {incr index} {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  if {$input_port eq "NULL" || [$input_port getNet] eq "NULL"} {
    lappend scan_faults "no scan_in\[$index\]"
    continue
  }
  set net [$input_port getNet]
  set clocks {}
  set length 0
  set ended 0
  while {1} {
    set successors [chain_successors $net]
    if {[llength $successors] != 1} {
      lappend scan_faults "chain $index forks or breaks after $length flops"
      break
    }
    set successor [lindex $successors 0]
    if {[string match "*dbBTerm*" $successor]} {
      if {[$successor getName] ne "scan_out\[$index\]"} {
        lappend scan_faults "chain $index ends at [$successor getName]"
      }
      set ended 1
      break
    }
    set flop [$successor getInst]
    if {[dict exists $chained [$flop getName]]} {
      lappend scan_faults "chain $index loops at [$flop getName]"
      break
    }
    dict set chained [$flop getName] $index
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend scan_faults "chain $index stops at [$flop getName]"
      break
    }
  }
  if {[llength $clocks] > 1} {
    lappend scan_faults "chain $index mixes clocks $clocks"
  }
  if {$scan_config_clock in $clocks} {
    incr config_chains
  }
  lappend chain_summary "$index:$length"
}
set plain_flops 0
set loose_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master_name]} {
    incr plain_flops
  } elseif {[string match SDF* $master_name] && ![dict exists $chained [$inst getName]]} {
    incr loose_flops
  }
}
if {$config_chains != 1} {
  lappend scan_faults "$scan_config_clock registers on $config_chains chains"
}
if {$plain_flops > 0} {
  lappend scan_faults "$plain_flops flops not swapped"
}
if {$loose_flops > 0} {
  lappend scan_faults "$loose_flops scan flops on no chain"
}
if {$scan_chain_count != $target_chain_count} {
  lappend scan_faults "the flow sets $scan_chain_count chains"
}
verdict scan [expr {[llength $scan_faults] == 0}] \
  "[dict size $chained] flops in chains [join $chain_summary { }][join [lmap fault [lrange $scan_faults 0 4] {string cat ", " $fault}] {}]"

# Routing layers: signals to M7, supply straps with pins on M9
set layer_faults {}
set top_level [[$tech findLayer $target_signal_top] getRoutingLevel]
if {[[$tech findLayer $signal_layer_top] getRoutingLevel] > $top_level} {
  lappend layer_faults "the flow routes signals up to $signal_layer_top"
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $grid_layers} {
          lappend grid_layers $layer
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend layer_faults "[$net getName] on [$layer getName]"
    }
  }
}
foreach layer $grid_layers {
  if {$layer ni $allowed_grid_layers} {
    lappend layer_faults "supply grid on $layer"
  }
}
foreach layer $target_supply_layers {
  if {$layer ni $grid_layers} {
    lappend layer_faults "no supply straps on $layer"
  }
}
verdict layers [expr {[llength $layer_faults] == 0}] \
  "signals $signal_layer_bottom to $signal_layer_top, supply grid on [join [lsort $grid_layers] { }][join [lmap fault [lrange $layer_faults 0 4] {string cat ", " $fault}] {}]"

# Hold the level's global placement density above the uniform density that its
# movable cells need on the rows left free, or the placer refuses to start
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + double([$row_box dx]) * [$row_box dy] / $dbu / $dbu}]
}
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set strip_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set strip_area [expr {$strip_area + double([[$blockage getBBox] dx]) * [[$blockage getBBox] dy] / $dbu / $dbu}]
  }
}
set free_area [expr {$row_area - $fixed_area - $strip_area}]
set uniform_density [expr {$movable_area / $free_area}]

# Take the density from the settings, or from the global placement log where
# the level derives it there from a margin
set density_origin "the level's setting"
if {![info exists place_density]} {
  set density_origin "derived at global placement"
  set place_density 0.0
  set log_file [file join $::env(BUILD) logs 2_1_global.log]
  if {![file exists $log_file]} {
    set density_origin "missing, since $log_file is missing"
  } else {
    set log [open $log_file]
    if {![regexp {global density ([0-9.]+) \(margin} [read $log] -> place_density]} {
      set density_origin "missing from $log_file"
    }
    close $log
  }
}
verdict density [expr {$place_density > $uniform_density && $place_density <= 1.0}] \
  [format "global placement density %.2f (%s), above the uniform %.3f of %.1f um2 of movable cells on %.1f um2 of free rows" \
    $place_density $density_origin $uniform_density $movable_area $free_area]

# Report the verdict
set failed {}
foreach result $results {
  if {![lindex $result 1]} {
    lappend failed [lindex $result 0]
  }
}
if {$self_test ne ""} {
  set must_fail [dict get {pin {pins keepouts} column {macros}} $self_test]
  set missed [lmap name $must_fail {expr {$name in $failed ? [continue] : $name}}]
  if {[llength $missed] == 0} {
    puts "check_floorplan: self-test case $self_test passed, the broken layout failed ([join $failed {, }])"
    exit 0
  }
  puts "check_floorplan: self-test case $self_test FAILED, the broken layout passed the [join $missed { and }] check"
  exit 1
}
if {[llength $failed] > 0} {
  puts "check_floorplan: FAIL ([join $failed {, }])"
  exit 1
}
puts "check_floorplan: PASS"
