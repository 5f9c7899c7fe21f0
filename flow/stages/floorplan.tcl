# Floorplan stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan_swap.tcl

# Read the kit and the netlist
read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design $design
read_kit_wires

# Lay out the outline, macros, pins and taps
source $settings_dir/floorplan.tcl

# Swap the flops for scan flops
swap_scan_flops $scan_flop_pattern $scan_enable_port

# Report the utilization at the floorplan
set core_box [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set used_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells, taps and macros %.1f um2 of %.1f um2, utilization %.1f%% (target %.0f%%)" \
  $used_area $core_area [expr {100 * $used_area / $core_area}] [expr {100 * $target_utilization}]]

# Build the power grid
source $settings_dir/pdn.tcl

save_stage 1_floorplan
exit
