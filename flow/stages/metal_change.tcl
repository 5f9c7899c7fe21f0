# Metal-only change stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

set base_build $::env(BASE_BUILD)
set change_file $::env(CHANGE_LIST)
set extraction_rules $platform_dir/rcx_patterns.rules
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Read the release's routed database and its wires with both corners
set ::clock_tree_built 1
puts "metal: reading $base_build/6_final.odb, the base layers of the release"
read_db $base_build/6_final.odb
read_corner_liberty $timing_corners
read_sdc $::env(SDC)
read_spef $base_build/6_final.spef
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Read the change list: take, net, cut and join lines
proc change_lines {file} {
  if {![file exists $file]} {
    error "metal: no change list $file"
  }
  set lines {}
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    set counts {take 2 net 2 cut 3 join 3}
    if {![dict exists $counts $verb] || [llength $words] != [dict get $counts $verb]} {
      close $channel
      error "metal: $file line $number is not a change: $line"
    }
    lappend lines [list $number {*}$words]
  }
  close $channel
  return $lines
}

# Find an instance pin written as INSTANCE/PIN
proc change_pin {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 $split-1]]
  if {$split < 1 || $inst eq "NULL"} {
    error "metal: no instance for the pin $name"
  }
  set iterm [$inst findITerm [string range $name $split+1 end]]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin [string range $name $split+1 end]"
  }
  return $iterm
}

proc change_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

# Resolve the whole list against the base before any edit
set changes [change_lines $change_file]
set taken {}
set new_nets {}
set cut_pins {}
foreach change $changes {
  lassign $change number verb first second
  switch $verb {
    take {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "metal: line $number takes $first, which is missing"
      }
      if {![spare_cell $inst]} {
        error "metal: line $number takes $first, which is not a spare cell"
      }
      lappend taken $first
    }
    net {
      if {[$block findNet $first] ne "NULL" || $first in $new_nets} {
        error "metal: line $number makes the net $first, which exists"
      }
      lappend new_nets $first
    }
    cut {
      set iterm [change_pin $first]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $second} {
        error "metal: line $number cuts $first from $second, which it is not on"
      }
      lappend cut_pins $first
    }
    join {
      set iterm [change_pin $first]
      set inst [$iterm getInst]
      if {$second ni $new_nets} {
        change_net $second
      }
      if {[spare_cell $inst]} {
        if {[$inst getName] ni $taken} {
          error "metal: line $number joins $first, a spare that no line takes"
        }
      } elseif {$first ni $cut_pins} {
        error "metal: line $number joins $first, which is no spare and no line cuts"
      }
    }
  }
}
puts "metal: [llength $changes] changes in $change_file resolved: [llength $taken] spares taken, [llength $new_nets] new nets, [llength $cut_pins] pins cut"

# Note the setup slack at each pin that is cut, at the slow corner, before the change
set slack_before [dict create]
foreach pin $cut_pins {
  dict set slack_before $pin [get_property [sta::find_pin $pin] slack_max]
}

# Edit the connections within an incremental routing session
set edit_start [clock milliseconds]
global_route -start_incremental
set touched [dict create]
foreach name $taken {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach change $changes {
  lassign $change number verb first second
  switch $verb {
    net {
      odb::dbNet_create $block $first
    }
    cut {
      set iterm [change_pin $first]
      dict set touched $second 1
      $iterm disconnect
    }
    join {
      set iterm [change_pin $first]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [change_net $second]
      dict set touched $second 1
    }
  }
}

# Keep every taken spare whole: no open input, and a load on its output
foreach name $taken {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "metal: the input [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
    if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2)} {
      error "metal: the output [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
    }
  }
}

# Remove the wires of the touched nets and route them again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal: [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental
detailed_route -output_drc $report_dir/metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "metal: $violations routing violations after the change"
}
puts [format "metal: routed again in %.0f s with no violation" [expr {([clock milliseconds] - $edit_start) / 1000.0}]]

# Fill and connect the supplies; no cell moved, so the fill stays as it was
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
filler_placement $filler_cells
global_connect
set fill_after [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
puts "metal: fill cells $fill_before before and $fill_after after the fill step"
check_placement -verbose

# Write the changed database, its DEF and its netlist
save_stage 6_final
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# Time the changed paths on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_sdc $::env(SDC)
report_corner_slack metal
file delete $report_dir/metal_paths.txt
set report [open $report_dir/metal_change.txt w]
puts $report "# Setup slack at the slow corner of each pin cut, in ps, before and after the change"
foreach pin $cut_pins {
  set after [get_property [sta::find_pin $pin] slack_max]
  set line [format "%s %.1f %.1f" $pin [dict get $slack_before $pin] $after]
  puts $report $line
  puts "metal: slack at $pin [format %.1f [dict get $slack_before $pin]] ps before, [format %.1f $after] ps after"
  report_checks -path_delay max -through [sta::find_pin $pin] -fields {slew capacitance} -digits 1 \
    -format full_clock_expanded >> $report_dir/metal_paths.txt
}
puts $report "# nets touched: [join [lsort [dict keys $touched]] { }]"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
  puts $report [format "# routed wire of %s: %.2f um" $name $length]
  puts [format "metal: routed wire of %s %.2f um" $name $length]
}
puts $report [format "# stage time %.0f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
close $report
puts "metal: the changed paths are in $report_dir/metal_paths.txt"
exit
