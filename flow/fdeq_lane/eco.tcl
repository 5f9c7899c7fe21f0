# fdeq_lane ECO

# Aims of the repair, in ps, and the fill to put back
#
# Hold under 6 ps counts as a miss, because flat timing at the top can read
# hold inside the lane up to 6 ps worse than the lane's own timing does.
set eco_setup_margin 5
set eco_hold_margin 10
set eco_hold_floor 6
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules

# Read the parasitics of a sign-off run where one is named, else extract the routed wires
#
# ECO_PARASITICS names a folder with one SPEF file a corner, named by the kit's
# process corner (SS.spef, FF.spef), as the sign-off run writes them.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corner_process $corner].spef
  }
  set parasitics_source "the SPEF files in $::env(ECO_PARASITICS)"
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build_dir/5_eco_routed.spef
  read_spef $build_dir/5_eco_routed.spef
  set parasitics_source extraction
}

# List the misses: setup and hold at each corner, slew, capacitance and fanout
proc eco_misses {} {
  set misses {}
  foreach corner $::timing_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    if {$setup < 0} {
      lappend misses [format "setup at %s %.1f ps" $corner $setup]
    }
    if {$hold < $::eco_hold_floor} {
      lappend misses [format "hold at %s %.1f ps" $corner $hold]
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
      lappend misses "$count $kind violations"
    }
  }
  return $misses
}
report_corner_slack routed
set misses [eco_misses]

# Pass the database through unchanged when nothing misses
set eco_changed [expr {[llength $misses] > 0}]
if {!$eco_changed} {
  puts "eco: nothing to repair on $parasitics_source: setup, hold with $eco_hold_floor ps, slew, capacitance and fanout are met; the routed database passes through unchanged"
  return
}
puts "eco: to repair on $parasitics_source: [join $misses {, }]"

# Repair on the extracted wires with the fill taken out, and route the touched nets again
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "eco: $violations routing violations left after the repair"
}

# Fill the rows again; the final stage times the result
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "eco: repaired and routed again"
