# Hold buffer report

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

# Read the names of the hold buffers that a stage's DEF holds
proc hold_names {def_file} {
  set names {}
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# Find the output pin of a cell
proc hold_output {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Tell whether an instance is a hold buffer
proc hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Give the loads below a hold buffer, through the hold buffers under it, and the output ports it reaches
proc hold_leaves {inst} {
  set leaves {}
  set ports {}
  set buffers [list $inst]
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set net [[hold_output $current] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        lappend buffers $load
        lappend pending $load
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers $ports]
}

# Class a load pin by the endpoint that its shortest path reaches
proc hold_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $pin_name]
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return unclocked
  }
  set path [lindex $paths 0]
  set end_name [get_full_name [get_property $path endpoint]]
  if {[string match */SI $end_name]} {
    return scan
  }
  set end_inst [[ord::get_db_block] findInst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    return macro
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  return data
}

# Open the final layout at the fast corner, where hold is repaired
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_corner_liberty [list fast]
read_sdc $::env(SDC)
read_spef $build_dir/6_final.spef

# Count the port budgets again from the clock arrivals on the extracted wires
read_sdc $::env(SDC)

# Sort the hold buffers by the stage that added them
set stage_of [dict create]
set previous {}
foreach stage {3_cts 4_route 5_eco} {
  set names [hold_names $build_dir/$stage.def]
  foreach name $names {
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
}

# Group the buffers into trees, each below the first hold buffer of a net
set block [ord::get_db_block]
set trees {}
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set driver_is_hold 0
  foreach iterm [$input_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [hold_buffer [$iterm getInst]]} {
      set driver_is_hold 1
    }
  }
  if {!$driver_is_hold} {
    lappend trees $inst
  }
}

# Count the buffers and the endpoints of each tree, by class and stage
set report_file $report_dir/hold_buffers.txt
set report [open $report_file w]
puts $report "# Hold buffers of 6_final, by the stage that added them and the class of their endpoints"
puts $report "# class: macro (register file input), scan (SI), crossing (clk_core to clk_cfg or back), port (output), data"
set counts [dict create]
set endpoint_counts [dict create]
set driver_trees [dict create]
set slack_trees [dict create]
set slack_buffers [dict create]
set tree_rows {}
foreach root $trees {
  lassign [hold_leaves $root] leaves buffers ports
  set classes {}
  if {[llength $ports] > 0} {
    lappend classes port
  }
  foreach leaf $leaves {
    lappend classes [hold_class $leaf]
  }
  set classes [lsort -unique $classes]
  set class [join $classes +]
  foreach leaf [concat $leaves $ports] {
    dict incr endpoint_counts $class
  }
  foreach buffer $buffers {
    set stage [expr {[dict exists $stage_of [$buffer getName]] ? [dict get $stage_of [$buffer getName]] : "6_final"}]
    dict incr counts "$stage $class"
  }
  set worst_slack 1e9
  foreach port $ports {
    set slack [get_property [get_ports $port] slack_min]
    if {[string is double -strict $slack]} {
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
  }
  foreach leaf $leaves {
    set pin [sta::find_pin "[[$leaf getInst] getName]/[[$leaf getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
  }
  set bucket [expr {$worst_slack < 20.0 ? "under 20 ps" : ($worst_slack < 30.0 ? "20 to 30 ps" : "30 ps or more")}]
  dict incr slack_trees $bucket
  dict incr slack_buffers $bucket [llength $buffers]
  set driver_net [[$root findITerm A] getNet]
  dict lappend driver_trees [$driver_net getName] [llength $buffers]
  lappend tree_rows [list [$root getName] [$driver_net getName] [llength $buffers] [llength $leaves] $class $worst_slack]
}

# Write the table of buffers by stage and class
puts $report ""
puts $report [format "%-10s %-16s %8s" stage class buffers]
set total 0
foreach key [lsort [dict keys $counts]] {
  lassign $key stage class
  puts $report [format "%-10s %-16s %8d" $stage $class [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts $report [format "%-10s %-16s %8d" all all $total]
puts "hold: $total hold buffers in [llength $trees] trees"

# Write the endpoint count of each class
puts $report ""
puts $report [format "%-16s %9s" class endpoints]
foreach class [lsort [dict keys $endpoint_counts]] {
  puts $report [format "%-16s %9d" $class [dict get $endpoint_counts $class]]
}

# Write how far the trees end above the repair margin of 10 ps
puts $report ""
puts $report [format "%-16s %6s %8s" "hold slack" trees buffers]
foreach bucket {"under 20 ps" "20 to 30 ps" "30 ps or more"} {
  if {[dict exists $slack_trees $bucket]} {
    puts $report [format "%-16s %6d %8d" $bucket [dict get $slack_trees $bucket] [dict get $slack_buffers $bucket]]
  }
}

# Find driver nets with several trees, where one shared segment might serve them
puts $report ""
puts $report "# driver nets that feed more than one hold tree: net, trees, buffers of each tree"
set shared 0
foreach net [lsort [dict keys $driver_trees]] {
  set sizes [dict get $driver_trees $net]
  if {[llength $sizes] > 1} {
    incr shared
    puts $report [format "%-60s %3d %s" [string map {\\ {}} $net] [llength $sizes] [join $sizes /]]
  }
}
puts "hold: $shared driver nets feed more than one hold tree"

# List the trees, longest first
puts $report ""
puts $report "# trees: first buffer, driver net, buffers, endpoints, class, worst hold slack at the fast corner in ps"
foreach row [lsort -integer -decreasing -index 2 $tree_rows] {
  lassign $row root net buffers leaves class slack
  puts $report [format "%-10s %-60s %4d %4d %-14s %6.1f" $root [string map {\\ {}} $net] $buffers $leaves $class $slack]
}
close $report
puts "hold: wrote $report_file"
