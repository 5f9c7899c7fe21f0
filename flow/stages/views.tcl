# Hand-off views

source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/corners.tcl

# Write the LEF abstract: outline, pins and each used layer blocked over the die
if {$::env(VIEW) eq "lef"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  puts "views: wrote $::env(VIEW_FILE)"
  exit
}

# Write the Liberty model of one corner, alone in its session, on the extracted wires
set corner $::env(VIEW_CORNER)
set process [string tolower [dict get $corner_process $corner]]
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_corner_liberty [list $corner]
read_sdc $::env(SDC)
read_spef $build_dir/6_final.spef
write_timing_model -library_name ${design}_$process -cell_name $design $::env(VIEW_FILE)
puts "views: wrote $::env(VIEW_FILE) at the $corner corner"
exit
