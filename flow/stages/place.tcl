# Placement stage

source $::env(FLOW_DIR)/lib/stage.tcl

load_stage 2_1_global
source $settings_dir/place.tcl

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report_dir/2_place_paths.txt
puts "place: the ten worst paths of each clock in full are in $report_dir/2_place_paths.txt"

save_stage 2_place

# Estimate congestion and static drop on the saved placement
source $settings_dir/place_estimates.tcl
exit
