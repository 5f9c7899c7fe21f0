# fdeq_lane global placement

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains from the first placement
stitch_scan_chains $scan_chain_count $scan_config_clock $scan_config_chain $scan_column_width \
  $report_dir/scan_chains.txt
