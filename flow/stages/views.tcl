# Hand-off views

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

# Write the LEF abstract: outline, pins and each used layer blocked over the die
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  puts "views: wrote $::env(VIEW_FILE)"
  exit
}
if {$::env(VIEW) ni {liberty ports}} {
  puts "views: VIEW=$::env(VIEW) is not lef, liberty or ports"
  exit 1
}

# Time one corner alone in its session, on the extracted wires
set corner $::env(VIEW_CORNER)
set process [string tolower [dict get $corner_process $corner]]
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_corner_liberty [list $corner]
read_sdc $::env(SDC)
read_spef $build_dir/6_final.spef

# Write the Liberty model of the corner
if {$::env(VIEW) eq "liberty"} {
  write_timing_model -library_name ${design}_$process -cell_name $design $::env(VIEW_FILE)
  puts "views: wrote $::env(VIEW_FILE) at the $corner corner"
  exit
}

# Give the clock input pins of the instances that hold the given pins
#
# A clock gate's clock pin counts too, since its enable captures port data.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach candidate [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $candidate direction] eq "input" && [get_property $candidate is_clock]} {
        dict set found [get_full_name $candidate] $candidate
      }
    }
  }
  return [dict values $found]
}

# Write one row per clock: register count, mean, least and most clock arrival
#
# Each register's arrival is taken midway between its early and late arrival, as
# the SDC's port budgets count it.
proc write_port_rows {table port clock_pins} {
  set arrivals {}
  foreach pin $clock_pins {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_full_name $clock] $arrival
    }
  }
  dict for {clock times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $table [format "%s\t%s\t%d\t%.2f\t%.2f\t%.2f" $port $clock [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [dict size $arrivals]
}

# Tabulate the clock at each port's own registers: the capturing ones of an input, the launching ones of an output
set table [open $::env(VIEW_FILE) w]
puts $table "port\tclock\tregisters\tmean_ps\tleast_ps\tmost_ps"
set bare {}
foreach port [all_inputs -no_clocks] {
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  if {![write_port_rows $table [get_full_name $port] [clock_pins_of $endpoints]]} {
    lappend bare [get_full_name $port]
  }
}
foreach port [all_outputs] {
  set startpoints [get_fanin -to $port -startpoints_only -flat]
  if {![write_port_rows $table [get_full_name $port] [clock_pins_of $startpoints]]} {
    lappend bare [get_full_name $port]
  }
}
close $table
puts "views: ports without a clocked register at the $corner corner: [expr {[llength $bare] ? [join $bare] : {none}}]"
puts "views: wrote $::env(VIEW_FILE) at the $corner corner"
exit
