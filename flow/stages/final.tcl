# Final stage

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_tree.tcl

# Read the last routed database with propagated clocks and both corners
set ::clock_tree_built 1
load_stage_corners 5_eco $timing_corners

# Write the database and the DEF first, since extraction drops the router's patches
save_stage 6_final

# Write the netlist without taps and fill, which have no function
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v
puts "final: wrote 6_final.v without [llength $physical_masters] physical cells"

source $settings_dir/final.tcl
exit
