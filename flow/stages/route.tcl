# Routing stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_tree.tcl

# Read the clock tree with propagated clocks and both corners
set ::clock_tree_built 1
load_stage_corners 3_cts $timing_corners
source $settings_dir/route.tcl
save_stage 4_route
exit
