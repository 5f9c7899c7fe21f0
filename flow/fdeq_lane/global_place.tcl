# fdeq_lane global placement

# Keep the matrix beside the east pins and the output select beside it, so that
# the stream runs west to east: the inverse transform then falls between them
# and the weighting slice
set offset 0.0
foreach unit $output_units {
  set offset [expr {$offset + [unit_edge_region $unit $unit east $output_region_density $offset]}]
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Place the spare groups on their grids and fix them
insert_spares $spare_groups $spare_flavour $spare_config_groups clk_cfg clk_core $scan_enable_port $spare_most_shift \
  $report_dir/spares.tsv

# Stitch the scan chains from the first placement
stitch_scan_chains $scan_chain_count $scan_config_clock $scan_config_chain $scan_column_width \
  $report_dir/scan_chains.txt
