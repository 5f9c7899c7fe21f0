#!/usr/bin/env tclsh
# Spare cell inventory and reach

# Start again inside the router when called from the shell, as
# check_spares.tcl [--reach] [--taken CHANGES] [--self-test remove|move|reach] ODB PLAN CHAINS REPORT
if {[info commands ord::get_db] eq ""} {
  if {![info exists ::env(LAYOUT_ROUTER)]} {
    puts "spares: LAYOUT_ROUTER is not set; run it from make"
    exit 1
  }
  set ::env(SPARES_REACH) 0
  set ::env(SPARES_DAMAGE) ""
  set ::env(SPARES_TAKEN) ""
  set files {}
  for {set index 0} {$index < [llength $argv]} {incr index} {
    set argument [lindex $argv $index]
    if {$argument eq "--reach"} {
      set ::env(SPARES_REACH) 1
    } elseif {$argument eq "--self-test"} {
      incr index
      set ::env(SPARES_DAMAGE) [lindex $argv $index]
    } elseif {$argument eq "--taken"} {
      incr index
      set ::env(SPARES_TAKEN) [lindex $argv $index]
    } else {
      lappend files $argument
    }
  }
  if {[llength $files] != 4 || $::env(SPARES_DAMAGE) ni {"" remove move reach}} {
    puts "spares: usage: check_spares.tcl \[--reach\] \[--taken CHANGES\] \[--self-test remove|move|reach\] ODB PLAN CHAINS REPORT"
    exit 2
  }
  lassign $files ::env(SPARES_DATABASE) ::env(SPARES_PLAN) ::env(SPARES_CHAINS) ::env(SPARES_REPORT)
  set ::env(FLOW_DIR) $::env(LAYOUT_FLOW)
  set ::env(DESIGN) $::env(LAYOUT_DESIGN)
  set ::env(SETTINGS_DIR) $::env(LAYOUT_SETTINGS)
  set ::env(BUILD) [file dirname $::env(SPARES_DATABASE)]
  if {[catch {exec {*}$::env(LAYOUT_ROUTER) [info script] <@ stdin >@ stdout 2>@ stderr} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    exit [expr {[string is integer -strict $status] && $status > 0 ? $status : 1}]
  }
  exit 0
}

source $::env(FLOW_DIR)/lib/kit.tcl

# Inventory of the specification: cells of each kind of group, and the level's
# grid columns and rows and the farthest move of a group off a keep-out, in um,
# from make (SPARE_GRID, as logic=COLUMNSxROWS register=COLUMNSxROWS move=UM)
set group_cells {
  logic {INVx2 NAND2x2 NOR2x2 AOI22x1 XNOR2x1 TIELOx1}
  register {SDFHx1 SDFHx1 BUFx2 OAI22x1 AO22x1 TIELOx1 TIEHIx1}
}
if {![info exists ::env(SPARE_GRID)] || $::env(SPARE_GRID) eq ""} {
  puts "spares: FAIL: SPARE_GRID is not set; run it from make with the level's spare grids"
  exit 1
}
set inventory {}
set most_move ""
foreach item [split $::env(SPARE_GRID)] {
  if {$item eq ""} {
    continue
  }
  if {[regexp {^move=([0-9.]+)$} $item -> most_move]} {
    continue
  }
  if {![regexp {^(logic|register)=([0-9]+)x([0-9]+)$} $item -> kind columns rows] || [dict exists $inventory $kind]} {
    puts "spares: FAIL: SPARE_GRID item $item is not logic=CxR or register=CxR, once each"
    exit 1
  }
  dict set inventory $kind [list $columns $rows [dict get $group_cells $kind]]
}
if {[dict size $inventory] != 2 || $most_move eq ""} {
  puts "spares: FAIL: SPARE_GRID $::env(SPARE_GRID) does not give both kinds of group and the move"
  exit 1
}
set cell_suffix _ASAP7_75t_L

# Reach limits of the specification, Manhattan, in um
set reach_limit {logic 14.0 register 25.0}


set database $::env(SPARES_DATABASE)
set damage $::env(SPARES_DAMAGE)
set reach_only [expr {$::env(SPARES_REACH) eq "1" || $damage eq "reach"}]
set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
  if {[llength $::failures] <= 40} {
    puts "spares: FAIL: $message"
  }
}

proc note {line} {
  lappend ::lines $line
  puts "spares: $line"
}

note "inventory: [join [lmap {kind group} $inventory {format "%s %d by %d" $kind [lindex $group 0] [lindex $group 1]}] {, }], moves up to $most_move um"

proc dbu_of {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Read the layout
foreach file [list $database $::env(SPARES_PLAN) $::env(SPARES_CHAINS)] {
  if {![file exists $file]} {
    puts "spares: FAIL: $file is missing"
    exit 1
  }
}

# Read the spares that a change list takes, which count as used
set taken {}
if {$::env(SPARES_TAKEN) ne ""} {
  if {![file exists $::env(SPARES_TAKEN)]} {
    puts "spares: FAIL: $::env(SPARES_TAKEN) is missing"
    exit 1
  }
  set channel [open $::env(SPARES_TAKEN)]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[lindex $words 0] eq "take"} {
      lappend taken [lindex $words 1]
    }
  }
  close $channel
  if {[llength $taken] == 0} {
    puts "spares: FAIL: $::env(SPARES_TAKEN) takes no spare"
    exit 1
  }
}
set used {}
puts "spares: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# Name the cells of each group, with a count for a cell held twice
proc group_cells {cells} {
  set names {}
  foreach cell $cells {
    if {[llength [lsearch -all -exact $cells $cell]] > 1} {
      set index [llength [lsearch -all -glob $names ${cell}_*]]
      lappend names [list ${cell}_$index $cell]
    } else {
      lappend names [list $cell $cell]
    }
  }
  return $names
}

# Damage a copy in memory for the self-test
proc destroy_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}

if {$damage eq "remove"} {
  set victim [$block findInst spare_register_7_1_BUFx2]
  puts "spares: self-test: removing [$victim getName]"
  destroy_spare $victim
} elseif {$damage eq "move"} {
  set victim [$block findInst spare_logic_14_1_NAND2x2]
  lassign [$victim getLocation] x y
  puts "spares: self-test: moving [$victim getName] two sites east"
  $victim setPlacementStatus PLACED
  $victim setLocation [expr {$x + 108}] $y
  $victim setPlacementStatus FIRM
} elseif {$damage eq "reach"} {
  foreach inst [$block getInsts] {
    if {[string match spare_logic_14_* [$inst getName]]} {
      destroy_spare $inst
    }
  }
  puts "spares: self-test: removed the logic groups of column 14"
}

# Read the plan that the placement stage wrote
set plan [dict create]
set channel [open $::env(SPARES_PLAN)]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 11} {
    close $channel
    puts "spares: FAIL: unparsed plan line: $line"
    exit 1
  }
  lassign $line name kind column row cell x y grid_x grid_y orient clock
  dict set plan $name [list $x $y $orient $clock]
}
close $channel

# Read the chain members
set chained [dict create]
set channel [open $::env(SPARES_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+(\S+)$} $line -> index clock name]} {
    dict set chained $name $clock
  }
}
close $channel

# Find the port behind a pin through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[[$pin getMTerm] getName] in {CLK A}} {
        set net [$pin getNet]
      }
    }
  }
  return ""
}

# Give the instance that drives a pin's net
proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Count the loads on an output pin
proc pin_loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Collect the keep-outs and the fixed cells that are not spares
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst isFixed] && ![string match spare_* [$inst getName]]} {
    lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Check every group of the inventory
set checked 0
set moved 0
set group_centres {logic {} register {}}
dict for {kind group} $inventory {
  lassign $group columns rows cells
  set names [group_cells $cells]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set prefix spare_${kind}_${column}_$row
      set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($columns)}]
      set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / double($rows)}]
      set members {}
      foreach entry $names {
        lassign $entry name cell
        set inst [$block findInst ${prefix}_$name]
        incr checked
        if {$inst eq "NULL"} {
          fail "${prefix}_$name is missing"
          continue
        }
        lappend members $inst
        if {[[$inst getMaster] getName] ne "$cell$cell_suffix"} {
          fail "${prefix}_$name is a [[$inst getMaster] getName], not $cell$cell_suffix"
        }

        # Hold it to its planned place
        if {![$inst isFixed]} {
          fail "${prefix}_$name is [$inst getPlacementStatus], not fixed"
        }
        if {![dict exists $plan ${prefix}_$name]} {
          fail "${prefix}_$name is not in the plan"
          continue
        }
        lassign [dict get $plan ${prefix}_$name] plan_x plan_y plan_orient plan_clock
        lassign [$inst getLocation] x y
        if {abs([microns $x] - $plan_x) > 0.0005 || abs([microns $y] - $plan_y) > 0.0005 || [$inst getOrient] ne $plan_orient} {
          fail [format "%s stands at (%.3f, %.3f) %s, planned at (%.3f, %.3f) %s" ${prefix}_$name [microns $x] \
            [microns $y] [$inst getOrient] $plan_x $plan_y $plan_orient]
        }

        # Hold a taken spare to a driven input on every pin and a load on its output
        if {[$inst getName] in $taken} {
          lappend used [$inst getName]
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
              continue
            }
            if {[$iterm isInputSignal] && [pin_driver $iterm] eq ""} {
              fail "${prefix}_$name/[$mterm getName] is taken and left undriven"
            } elseif {[$iterm isOutputSignal] && [pin_loads $iterm] == 0} {
              fail "${prefix}_$name/[$mterm getName] is taken and drives nothing"
            }
          }
          continue
        }

        # Hold its connections to its kind
        set is_flop [string match SDFH* $cell]
        set is_tie [string match TIE* $cell]
        if {$is_flop} {
          if {[$inst isDoNotTouch]} {
            fail "${prefix}_$name is don't-touch, which stops the clock tree and the scan restitch"
          }
          set clock [source_port [$inst findITerm CLK]]
          if {$clock ne $plan_clock || ($name eq "SDFHx1_0" && $clock ne "clk_core")} {
            fail "${prefix}_$name is clocked from '$clock', planned on $plan_clock"
          }
          set driver [pin_driver [$inst findITerm D]]
          if {$driver eq "" || [$driver getName] ne "${prefix}_TIELOx1"} {
            fail "${prefix}_$name has D off its group's TIELOx1"
          }
          if {[source_port [$inst findITerm SE]] ne "scan_en"} {
            fail "${prefix}_$name has SE off scan_en"
          }
          if {[pin_driver [$inst findITerm SI]] eq "" && [source_port [$inst findITerm SI]] eq ""} {
            fail "${prefix}_$name has no scan input"
          }
          if {[pin_loads [$inst findITerm QN]] == 0} {
            fail "${prefix}_$name has no scan output load"
          }
          if {![dict exists $chained [$inst getName]]} {
            fail "${prefix}_$name is in no chain of [file tail $::env(SPARES_CHAINS)]"
          } elseif {[dict get $chained [$inst getName]] ne $clock} {
            fail "${prefix}_$name is in a chain of [dict get $chained [$inst getName]], clocked from $clock"
          }
          continue
        }
        if {![$inst isDoNotTouch]} {
          fail "${prefix}_$name is not don't-touch"
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$iterm isInputSignal]} {
            set driver [pin_driver $iterm]
            if {$driver eq "" || ![regexp "^${prefix}_TIE(LO|HI)x1\$" [$driver getName]]} {
              fail "${prefix}_$name/[$mterm getName] is not tied by its group"
            }
          } elseif {[$iterm isOutputSignal] && !$is_tie && [pin_loads $iterm] > 0} {
            fail "${prefix}_$name/[$mterm getName] drives [pin_loads $iterm] loads, its output must be open"
          }
        }
      }
      if {[llength $members] == 0} {
        continue
      }

      # Hold the group to its grid point, or off a keep-out near it
      set x0 1e12
      set y0 1e12
      set x1 -1e12
      set y1 -1e12
      foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      set centre_x [expr {($x0 + $x1) / 2.0}]
      set centre_y [expr {($y0 + $y1) / 2.0}]
      dict lappend group_centres $kind [list $centre_x $centre_y]
      if {[overlaps [list $x0 $y0 $x1 $y1] $keepouts]} {
        fail "group $prefix overlaps a macro, halo or hold-buffer strip"
      }
      set distance [microns [expr {abs($centre_x - $grid_x) + abs($centre_y - $grid_y)}]]
      if {abs($centre_x - $grid_x) > [dbu_of 1.0] || abs($centre_y - $grid_y) > ($y1 - $y0)} {
        set half_width [expr {($x1 - $x0) / 2.0}]
        set half_height [expr {($y1 - $y0) / 2.0}]
        set nominal [list [expr {$grid_x - $half_width}] [expr {$grid_y - $half_height}] \
          [expr {$grid_x + $half_width}] [expr {$grid_y + $half_height}]]
        if {![overlaps $nominal $keepouts] && ![overlaps $nominal $fixed_cells]} {
          fail [format "group %s stands %.2f um from its grid point, which is free" $prefix $distance]
        } elseif {$distance > $most_move} {
          fail [format "group %s stands %.2f um from its grid point, over %.1f um" $prefix $distance $most_move]
        } else {
          incr moved
        }
      }
    }
  }
}

# Count spares that the inventory does not hold
set extra 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr extra
  }
}
set extra [expr {$extra - ($checked - [llength [lsearch -all -glob $failures "*is missing"]])}]
if {$extra != 0} {
  fail "$extra spare instances are not in the inventory"
}
note "$checked spares of the inventory checked in [file tail $database], $moved groups moved off a keep-out or tap"

# Count the spare flops by clock, and hold each clk_cfg spare flop within the
# register reach of a register that clk_cfg clocks, so that a change on that
# clock finds its spare beside the configuration unit
set spare_clocks [dict create]
set config_spares {}
set config_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[string match spare_* [$inst getName]]} {
    dict incr spare_clocks [expr {$clock eq "" ? "no clock" : $clock}]
    if {$clock eq "clk_cfg"} {
      lappend config_spares [list [$inst getName] {*}$place]
    }
  } elseif {$clock eq "clk_cfg"} {
    lappend config_registers $place
  }
}
note "spare flops by clock: [join [lmap {clock count} $spare_clocks {format "%d on %s" $count $clock}] {, }]"
if {[llength $config_spares] == 0} {
  fail "no spare flop takes clk_cfg"
}
set register_limit [dict get $reach_limit register]
foreach spare $config_spares {
  lassign $spare name x y
  set nearest 1e12
  foreach place $config_registers {
    set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
  }
  if {[microns $nearest] > $register_limit} {
    fail [format "%s takes clk_cfg %.2f um from the nearest clk_cfg register, over %.1f um" $name [microns $nearest] \
      $register_limit]
  }
}
note [format "%d clk_cfg spare flops, each within %.1f um of one of %d clk_cfg registers" [llength $config_spares] \
  $register_limit [llength $config_registers]]

# Mark the taken spares used, and count the free ones of each kind
foreach name $taken {
  if {$name ni $used} {
    fail "$name is taken by [file tail $::env(SPARES_TAKEN)] but is no spare of the inventory"
  }
}
if {[llength $taken] > 0} {
  note "[llength $used] spares used by [file tail $::env(SPARES_TAKEN)]: [join [lsort $used] {, }]"
  set free [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used} {
      dict incr free [string map [list $cell_suffix {}] [[$inst getMaster] getName]]
    }
  }
  foreach kind [lsort [dict keys $free]] {
    note "free spares: [dict get $free $kind] $kind"
  }
}

# Measure the reach: the farthest standard cell from a group of each kind
if {$reach_only} {
  set farthest {logic {0 ""} register {0 ""}}
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match spare_* [$inst getName]]} {
      continue
    }
    incr cell_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict for {kind centres} $group_centres {
      set nearest 1e12
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex [dict get $farthest $kind] 0]} {
        dict set farthest $kind [list $nearest [$inst getName] [microns $x] [microns $y]]
      }
    }
  }
  dict for {kind entry} $farthest {
    lassign $entry distance name x y
    set limit [dict get $reach_limit $kind]
    note [format "reach of the %s groups: %.2f um (limit %.1f), farthest %s at (%.2f, %.2f), of %d cells" $kind \
      [microns $distance] $limit $name $x $y $cell_count]
    if {[microns $distance] > $limit} {
      fail [format "%s at (%.2f, %.2f) is %.2f um from the nearest %s group, over %.1f um" $name $x $y \
        [microns $distance] $kind $limit]
    }
  }
}

# Write the report and the verdict
set report [open $::env(SPARES_REPORT) w]
foreach line $lines {
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts $report "$verdict: [llength $failures] failures"
close $report
puts "spares: $verdict, [llength $failures] failures, report in $::env(SPARES_REPORT)"

# Pass a self-test only where the damaged copy failed
if {$damage ne ""} {
  if {$damage eq "reach"} {
    set failures [lsearch -all -inline -glob $failures "*from the nearest*"]
  }
  if {[llength $failures] == 0} {
    puts "spares: self-test $damage FAILED: the damaged copy passed"
    exit 1
  }
  puts "spares: self-test $damage passed: the damaged copy failed"
  exit 0
}
exit [expr {[llength $failures] == 0 ? 0 : 1}]
