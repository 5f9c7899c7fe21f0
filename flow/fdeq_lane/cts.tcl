# fdeq_lane clock tree

# Tree cells and bounds
#
# Clock wires are estimated on M5 (read_kit_wires sets that), where a 300 um
# trunk stays fast. BUFx12 drives the trunk along the lane's long axis, and the
# leaves take BUFx4 to BUFx12 by load. The skew bound keeps the registers at
# the ports well within 30 ps of the mean arrival, which sign-off allows.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set core_clock_name clk_core
set config_clock_name clk_cfg
set macro_clock_pin_names {rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# Tree levels above the registers' leaf buffers that clock the register files
#
# A register file input needs 50 ps of hold in the typical-only model, and its
# paths have over 170 ps of setup slack at SS. A macro clock that comes ahead of
# the registers' clock gives that hold for free, where the registers' depth took
# about two hold buffers for each input; the read paths out of the macros have
# over 360 ps of setup slack and 180 ps of hold to lose.
set macro_clock_levels_up 2

# Trunk rule: double spacing on the clock layers
#
# The kit's width tables leave no double width for these layers, so the router
# would draw it as taper; the rule keeps the width and doubles the spacing.
set trunk_rule clock_trunk
set trunk_layers {M4 M5 M6 M7}

# Balance of the configuration clock at the crossing registers
#
# A chain of buffers at the clk_cfg port delays its small tree to the latency
# of the clk_core tree. This stage sets the chain on placement estimates, and
# the routing stage sets its final length on extracted wires. The limit and the
# cells that trim the chain's end are the grade's (setup.tcl).
set crossing_delay_cell BUFx4_ASAP7_75t_L
set crossing_most_buffers 24

# Buffer for inputs that meet logic at their pins
set port_buffer BUFx2_ASAP7_75t_L

# Setup margin of the repair in ps, for routing still to come
#
# Hold is repaired once, by the ECO stage on extracted wires: placement
# estimates read the register file inputs up to 43 ps more hopeful than
# sign-off (readings of r09), so a repair here only added buffers that later
# stages padded again.
set cts_setup_margin 15

# Buffer the inputs that meet logic directly, but the clocks, which get the tree,
# and scan_en, which both modes hold
set unbuffered_inputs {scan_en}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend unbuffered_inputs [get_full_name $source]
  }
}
buffer_bare_inputs $port_buffer $unbuffered_inputs

# Find the crossing registers while the clocks are still ideal
set crossing [crossing_clock_pins $core_clock_name $config_clock_name]
puts [format "cts: crossing registers, %d on %s and %d on %s" \
  [llength [dict get $crossing $core_clock_name]] $core_clock_name [llength [dict get $crossing $config_clock_name]] $config_clock_name]

# Take the macros off the tree
set macro_clocks [disconnect_macro_clocks $kit_macro_masters $macro_clock_pin_names]

# Build both trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr none
report_cts

# Hang the macros on the register tree of their clock
reconnect_macro_clocks $macro_clocks $core_clock_name $macro_clock_buffer $macro_clock_levels_up

# Stitch the chains again leaf group by leaf group
#
# The chains of global placement follow location alone, and every scan link
# that took a hold buffer in r09 joined two leaf groups; no link inside one did.
restitch_scan_chains $scan_chain_count $scan_config_chain $scan_column_width $report_dir/scan_chains.txt \
  $report_dir/scan_chains_cts.txt

# Give the trunk nets the wide rule, leaf nets keep the default one
set block [ord::get_db_block]
set trunk_rule_pairs {}
foreach layer $trunk_layers {
  lappend trunk_rule_pairs $layer *2
}
create_ndr -name $trunk_rule -spacing $trunk_rule_pairs
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_count
  }
}
puts "cts: $trunk_count trunk nets on the rule $trunk_rule"

# Delay the configuration clock to the core clock's latency at the crossing
estimate_parasitics -placement
set core_crossing [clock_latency_summary [dict get $crossing $core_clock_name] slow]
set config_port [$block findBTerm $config_clock_name]
set port_pin [lindex [$config_port getBPins] 0]
set port_box [$port_pin getBBox]
set core_box [$block getCoreArea]
set delay_location [list [expr {[microns [$core_box xMin]] + 2.0}] [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
delay_clock_root $config_clock_name $crossing_delay_cell [dict get $crossing $config_clock_name] \
  [lindex $core_crossing 1] slow $crossing_most_buffers $delay_location

# Legalize the tree
detailed_placement

# Time with propagated clocks, port budgets at the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slack cts

# Repair slew and load, then setup with both corners loaded, the spare flops kept out
hold_spare_flops
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose
release_spare_flops
estimate_parasitics -placement
report_corner_slack cts

# Trim the chain's end where whole buffers leave the grade's trim corner over its aim
#
# Legalization and the repair move the gap by a few ps, so the trim comes after
# them, and the stage ends on the gap that it aimed at.
set config_pins [dict get $crossing $config_clock_name]
set core_pins [dict get $crossing $core_clock_name]
if {abs([dict get [crossing_gaps $config_pins $core_pins] $crossing_trim_corner]) > $crossing_trim_aim} {
  trim_delay_chain $config_clock_name $crossing_trim_cells $config_pins $core_pins $crossing_trim_corner $crossing_limit
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_corner_slack cts
}

# Report both clocks and the paths between them
set gaps [write_clock_report $report_dir/3_cts_clocks.txt cts $core_clock_name $config_clock_name $crossing \
  [macro_clock_pins $kit_macro_masters $macro_clock_pin_names] $crossing_limit]
check_crossing_gap cts $gaps slow $crossing_limit
write_crossing_report $report_dir/3_cts_crossings.txt cts $core_clock_name $config_clock_name
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_design_area
