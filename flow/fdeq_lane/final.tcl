# fdeq_lane final reports

set extraction_rules $platform_dir/rcx_patterns.rules
set core_clock_name clk_core
set config_clock_name clk_cfg

# Extract the routed wires and time both corners on them
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corner_slack final
puts [format "final: %d slew, %d capacitance and %d fanout violations" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/6_final_hold_$corner.txt
}
puts "final: the ten worst paths of each clock and corner are in $report_dir/6_final_setup_*.txt and 6_final_hold_*.txt"

# Report both clocks at the crossing registers and the macros, and the paths between them
set crossing [crossing_clock_pins $core_clock_name $config_clock_name]
set gaps [write_clock_report $report_dir/6_final_clocks.txt final $core_clock_name $config_clock_name $crossing \
  [macro_clock_pins $kit_macro_masters {rclk wclk}] $crossing_limit]
set crossing_within [check_crossing_gap final $gaps slow $crossing_limit]
write_crossing_report $report_dir/6_final_crossings.txt final $core_clock_name $config_clock_name

# Count the cells by threshold voltage, taps and fill aside
set block [ord::get_db_block]
set cell_count 0
set macro_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
puts [format "final: %d cells and %d macros, %d SLVT cells (%.1f%%, limit %d%%)" $cell_count $macro_count \
  $slvt_count [expr {100.0 * $slvt_count / $cell_count}] $slvt_limit_pct]
report_design_area
report_wire_length -summary

# Stop where the grade holds its crossing limit, once every report is written
if {!$crossing_within && $crossing_limit_stops_flow} {
  error "final: the crossing registers are over the limit of $crossing_limit ps at slow"
}
