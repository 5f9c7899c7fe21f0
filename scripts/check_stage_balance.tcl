#!/usr/bin/env tclsh
# Stage balance table

# Start again inside the router when called from the shell, as check_stage_balance.tcl [--self-test] ODB SDC TABLE
if {[info commands ord::get_db] eq ""} {
  if {![info exists ::env(LAYOUT_ROUTER)]} {
    puts "stages: LAYOUT_ROUTER is not set; run it from make"
    exit 1
  }
  set ::env(STAGES_SELF_TEST) 0
  set files {}
  foreach argument $argv {
    if {$argument eq "--self-test"} {
      set ::env(STAGES_SELF_TEST) 1
    } else {
      lappend files $argument
    }
  }
  if {[llength $files] != 3} {
    puts "stages: usage: check_stage_balance.tcl \[--self-test\] ODB SDC TABLE"
    exit 2
  }
  lassign $files ::env(STAGES_DATABASE) ::env(STAGES_SDC) ::env(STAGES_TABLE)
  set ::env(FLOW_DIR) $::env(LAYOUT_FLOW)
  set ::env(DESIGN) $::env(LAYOUT_DESIGN)
  set ::env(SETTINGS_DIR) $::env(LAYOUT_SETTINGS)
  set ::env(BUILD) [file dirname $::env(STAGES_DATABASE)]
  if {[catch {exec {*}$::env(LAYOUT_ROUTER) [info script] <@ stdin >@ stdout 2>@ stderr} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    exit [expr {[string is integer -strict $status] && $status > 0 ? $status : 1}]
  }
  exit 0
}

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(SETTINGS_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/stage_names.tcl

# Limit of the specification, a share of the clk_core period
set spread_share 0.20
set self_test [expr {$::env(STAGES_SELF_TEST) eq "1"}]
set database $::env(STAGES_DATABASE)
set table_file $::env(STAGES_TABLE)

# Read the layout and its timing setup
if {![file exists $database]} {
  puts "stages: FAIL: $database is missing"
  exit 1
}
puts "stages: reading $database"
read_db $database
read_kit_liberty

# Propagate the clocks of a layout from the clock tree stage on
set stage_number 0
regexp {^(\d+)_} [file tail $database] -> stage_number
if {$stage_number >= 3} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGES_SDC)
read_kit_wires
set block [ord::get_db_block]

# Group the register inputs by stage
set groups [dict create]
set counted [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set stage [stage_of $name]
  if {$stage eq "" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  lassign $stage label in_spread
  dict lappend groups $label [sta::find_pin "[$inst getName]/D"]
  dict set counted $label $in_spread
}
if {[dict size $groups] == 0} {
  puts "stages: FAIL: no register of an arithmetic stage found"
  exit 1
}

# Move one register of the first butterfly 250 um away for the self-test
if {$self_test} {
  set moved ""
  foreach inst [$block getInsts] {
    if {[string match {u_fwd_fft.stage\[0\].u_butterfly.sum_out*} [string map {\\ {}} [$inst getName]]]} {
      set moved $inst
      break
    }
  }
  if {$moved eq ""} {
    puts "stages: the self-test found no register of the first butterfly"
    exit 1
  }
  lassign [$moved getLocation] x y
  set core [$block getCoreArea]
  set distance [expr {round(250.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set far_x [expr {$x + $distance < [$core xMax] ? $x + $distance : $x - $distance}]
  $moved setLocation $far_x $y
  puts "stages: self-test, [$moved getName] moved 250 um east or west"
}

# Take extracted wires from a routed layout, else estimate them from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "stages: extracting the routed wires"
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "stages: estimating wires from the placement"
  estimate_parasitics -placement
}
set period [get_property [get_clocks clk_core] period]
puts [format "stages: %d stages, clk_core period %.2f ps" [dict size $groups] $period]

# Give the clock arrival at the register or macro that starts a path, in ps
proc launch_clock_arrival {path_end} {
  set start [get_property [$path_end startpoint] instance]
  foreach pin [get_pins -of_objects $start] {
    if {[get_property $pin is_register_clock] || [regexp {/(CLK|rclk)$} [get_full_name $pin]]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  error "no clock pin on [get_full_name $start]"
}

# Find the longest path into each stage, from the clock pin of its start to the data pin
# The launch is one period ahead of the capture. Behind a clock tree the launch
# register's clock arrival is taken off too; ideal clocks arrive at the edge.
set propagated [expr {$stage_number >= 3}]
set rows {}
dict for {label pins} $groups {
  set worst -1
  set worst_path {}
  foreach path_end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
    if {[get_name [$path_end source_clk]] ne "clk_core"} {
      continue
    }
    set launch [expr {[$path_end target_clk_time] * 1e12 - $period}]
    set latency [expr {$propagated ? [launch_clock_arrival $path_end] : 0.0}]
    set delay [expr {[$path_end data_arrival_time] * 1e12 - $launch - $latency}]
    if {$delay > $worst} {
      set worst $delay
      set worst_path [list [get_full_name [$path_end startpoint]] [get_full_name [[$path_end path] pin]]]
    }
  }
  if {$worst < 0} {
    puts "stages: FAIL: no timed path into $label"
    exit 1
  }
  lappend rows [list $label [llength $pins] $worst [dict get $counted $label] {*}$worst_path]
}

# Print the table, slowest first
set rows [lsort -real -decreasing -index 2 $rows]
set table [open $table_file w]
set header [format "%-38s %5s %9s  %s" stage ends delay_ps "worst path"]
puts $table "# Worst path delay of each arithmetic stage, clock pin to data pin without setup, slow corner"
puts $table "# Layout [file tail $database], [expr {$routed ? {extracted} : {estimated}}] wires, clk_core period [format %.2f $period] ps"
puts $table $header
puts "stages: $header"
set delays {}
foreach row $rows {
  lassign $row label ends delay in_spread start end
  set line [format "%-38s %5d %9.1f  %s -> %s" $label $ends $delay $start $end]
  puts $table $line
  puts "stages: $line"
  if {$in_spread} {
    lappend delays $delay
  }
}

# Judge the spread
set slowest [tcl::mathfunc::max {*}$delays]
set fastest [tcl::mathfunc::min {*}$delays]
set spread [expr {$slowest - $fastest}]
set limit [expr {$spread_share * $period}]
set summary [format "spread %.1f ps (slowest %.1f, fastest %.1f), limit %.1f ps" $spread $slowest $fastest $limit]
puts $table "# $summary"
close $table

# Write the table for the run record
set record [open [file rootname $table_file].rst w]
puts $record ".. list-table:: Worst path delay of each arithmetic stage at the slow corner, [file tail $database]"
puts $record "   :header-rows: 1"
puts $record ""
puts $record "   * - Stage"
puts $record "     - Endpoints"
puts $record "     - Delay (ps)"
foreach row $rows {
  lassign $row label ends delay
  puts $record "   * - $label"
  puts $record "     - $ends"
  puts $record [format "     - %.1f" $delay]
}
puts $record ""
puts $record "Spread [format %.1f $spread] ps between [format %.1f $slowest] and [format %.1f $fastest] ps, against [format %.1f $limit] ps, [format %.0f [expr {$spread_share * 100}]]% of the period."
close $record
puts "FIGURE stage_spread_ps [format %.1f $spread]"
puts "stages: table in $table_file"
set passed [expr {$spread < $limit}]
if {$self_test} {
  if {$passed} {
    puts "stages: self-test FAILED: the moved register left the $summary"
    exit 1
  }
  puts "stages: self-test passed: the moved register gave a $summary"
  exit 0
}
if {$passed} {
  puts "stages: PASS: $summary"
  exit 0
}
puts "stages: FAIL: $summary"
exit 1
