# Crossing path report

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

# Time the final layout at one corner alone, on its extracted wires
set corner $::env(CROSSING_CORNER)
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_corner_liberty [list $corner]
read_sdc $::env(SDC)
read_spef $build_dir/6_final.spef

# Count the port budgets again on the wires just read
read_sdc $::env(SDC)

# Report the worst slack of each direction, setup and hold, and the endpoints that fail
set report_file $report_dir/crossings_$corner.txt
set report [open $report_file w]
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
  foreach check {max min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set worst_registers ""
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {[string first / [get_full_name [get_property $path startpoint]]] >= 0 \
          && ($worst_registers eq "" || $slack < $worst_registers)} {
        set worst_registers $slack
      }
      if {$slack < 0.0} {
        incr failing
      }
    }
    set kind [dict get {max setup min hold} $check]
    if {$worst eq ""} {
      puts "crossings: no $kind path from $launch to $capture at the $corner corner"
      exit 1
    }
    set line [format "%s %s to %s %s: %d endpoints, worst slack %.1f ps, %d negative; from registers %s ps" \
      $corner $launch $capture $kind [llength $paths] $worst $failing \
      [expr {$worst_registers eq "" ? "none" : [format %.1f $worst_registers]}]]
    puts $report $line
    puts "crossings: $line"
  }
}
close $report
puts "crossings: wrote $report_file"
