# ECO stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

# Read the routed database with propagated clocks and both corners
set ::clock_tree_built 1
load_stage_corners 4_route $timing_corners
source $settings_dir/eco.tcl

# Write the repaired database, or pass the routed one through as it is
if {$eco_changed} {
  save_stage 5_eco
} else {
  foreach extension {odb def} {
    file copy -force $build_dir/4_route.$extension $build_dir/5_eco.$extension
    file mtime $build_dir/5_eco.$extension [clock seconds]
  }
  puts "stage: 4_route.odb and 4_route.def passed through as 5_eco.odb and 5_eco.def"
}
exit
