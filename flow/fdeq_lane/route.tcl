# fdeq_lane routing

# Setup margin of the repair in ps, kept on the global routes for detailed routing
#
# Hold is repaired once, by the ECO stage on extracted wires. The global routes
# read the configuration clock 26 to 33 ps earlier than extraction does at the
# crossing registers, against the core clock, and the register file inputs up
# to 38 ps more hopeful than sign-off (r09 and the trials of run r10), so a
# hold repair here padded paths that the ECO stage then found well over its aim.
set route_setup_margin 10
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Balance of the configuration clock at the crossing registers, as in the tree stage
set core_clock_name clk_core
set config_clock_name clk_cfg
set crossing_delay_cell BUFx4_ASAP7_75t_L
set crossing_most_buffers 24

# Route globally on M2 to M7 with each layer's full capacity; any overflow
# stops the stage here
#
# The congestion map's tightest gcells lie in the channels beside the macro
# pins, at about 120% of the tracks after the first routes, and rip-up clears
# them; no layer needs a lower capacity.
global_route -congestion_report_file $report_dir/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Count the port budgets again from the clock arrivals on the global routes,
# since the database was read with no wires and its arrivals were early
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_corner_slack global_route

# Repair setup on the global routes, the spare flops kept out
global_route -start_incremental
hold_spare_flops
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
detailed_placement
release_spare_flops
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack global_route

# Check antennas on the global routes
set antenna_count [check_antennas -report_file $report_dir/4_route_antennas.txt]
puts "route: $antenna_count antenna violations on the global routes"

# Route in detail
detailed_route -output_drc $report_dir/4_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# Route the changed delay chain again and read its extracted wires; returns the violations left
proc route_chain_again {} {
  detailed_route -output_drc $::report_dir/4_route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after routing the new chain"
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/4_route_balance.spef
  read_spef $::build_dir/4_route_balance.spef
  return $violations
}

# Balance the configuration clock's delay chain against the core clock on
# extracted wires, since the estimates of the tree stage price the long core
# clock trunk higher than extraction does
set crossing [crossing_clock_pins $core_clock_name $config_clock_name]
set config_pins [dict get $crossing $config_clock_name]
set core_pins [dict get $crossing $core_clock_name]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/4_route_balance.spef
read_spef $build_dir/4_route_balance.spef
set chain [clock_delay_chain $config_clock_name]
if {[llength $chain] > 0} {
  lassign [[lindex $chain 0] getLocation] chain_x chain_y
  set chain_location [list [microns $chain_x] [microns $chain_y]]
  global_route -start_incremental
  set chain_changed [balance_delay_chain $config_clock_name $crossing_delay_cell $config_pins $core_pins \
    $chain_location $crossing_most_buffers]
  if {$chain_changed} {
    detailed_placement
  }
  global_route -end_incremental
  if {$chain_changed} {
    set violations [route_chain_again]
  }

  # Trim the chain's end where whole buffers leave the grade's trim corner over its aim
  if {abs([dict get [crossing_gaps $config_pins $core_pins] $crossing_trim_corner]) > $crossing_trim_aim} {
    global_route -start_incremental
    trim_delay_chain $config_clock_name $crossing_trim_cells $config_pins $core_pins $crossing_trim_corner $crossing_limit
    detailed_placement
    global_route -end_incremental
    set violations [route_chain_again]
  }
}

# Check the crossing on the extracted wires
set gaps [crossing_gaps $config_pins $core_pins]
dict for {corner gap} $gaps {
  puts [format "route: %s, %s %.1f ps from %s at the crossing registers" $corner $config_clock_name $gap $core_clock_name]
}
check_crossing_gap route $gaps slow $crossing_limit

if {$violations > 0} {
  error "route: $violations routing violations left"
}

# Fill every row, keeping the taps
filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area
