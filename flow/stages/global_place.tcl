# Global placement stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan_stitch.tcl
source $flow_dir/lib/units.tcl

load_stage 1_floorplan
source $settings_dir/global_place.tcl
save_stage 2_1_global

# Write the netlist for the equivalence check, without the taps
write_verilog -remove_cells $tap_cell $build_dir/2_1_global.v
exit
