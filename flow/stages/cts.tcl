# Clock tree stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_tree.tcl
source $flow_dir/lib/ports.tcl
source $flow_dir/lib/scan_stitch.tcl

# Read the last placement, which may be a later step than placement itself
load_stage_corners $::env(PRE_CTS_STAGE) $timing_corners
source $settings_dir/cts.tcl
save_stage 3_cts
exit
