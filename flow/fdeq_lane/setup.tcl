# fdeq_lane block settings

# Outline
#
# The core holds the scan netlist and the macros at 52% utilization, and the die
# is a 6:1 rectangle around it. From the first synthesis (the floorplan log
# prints these figures for the netlist it reads):
#   cells 5,650.5 um2 + scan flops 597.3 um2 + macros 1,344.9 um2 = 7,592.7 um2
#   core area 7,592.7 / 0.52 = 14,601.4 um2
#   (6 H - 2 * 2.16) * (H - 2 * 1.08) = 14,601.4 gives H = 50.78 um,
#   rounded up to 189 rows of 0.27 um: die 306.18 x 51.03 um, core 301.86 x 48.87 um
set target_utilization 0.52
set die_aspect_ratio 6
set row_height 0.27
set site_width 0.054
set die_height 51.03
set die_width [expr {$die_aspect_ratio * $die_height}]
set core_margin_x 2.16
set core_margin_y 1.08
set place_site asap7sc7p5t

# Layers; signals start on M2, since M1 holds the cells' pins and rails
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set clock_layer_top M7
set pin_layers {M4 M6}
set supply_pin_layer M9

# Macro columns
#
# The weighting logic sits on the core's vertical centre line. Two columns of
# macros stand on each side of it with their pin edges toward it: west columns
# are mirrored (MY), east columns unmirrored (R0), since the kit puts every
# signal pin on the macro's west edge. Each column holds one coefficient macro
# and one reorder bank, flush with opposite core edges, so the coefficient
# macros alternate north and south from west to east.
#
# The strip beside each macro's pins is left free in global placement for the
# hold buffers of its inputs, about five each. A row segment under 14 um gets no
# tap, so the taps step drops it, which blocks it for placement.
set macro_halo 2.0
set weight_half_width 24.0
set column_channel 20.0
set hold_buffer_depth 4.0
set min_row_segment 14.0
set macro_slots {
  {fakeregfile_64x64 *u_coef_p0_lo* west outer north}
  {fakeregfile_32x46 *u_bank0*      west outer south}
  {fakeregfile_64x64 *u_coef_p1_lo* west inner south}
  {fakeregfile_32x46 *u_bank2*      west inner north}
  {fakeregfile_64x64 *u_coef_p0_hi* east inner north}
  {fakeregfile_32x46 *u_bank1*      east inner south}
  {fakeregfile_64x64 *u_coef_p1_hi* east outer south}
  {fakeregfile_32x46 *u_bank3*      east outer north}
}

# Pins, listed north to south along each edge
set west_pin_groups {
  {axi {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}}
  {clocks {clk_cfg rst_cfg_n clk_core rst_core_n}}
  {sample {in_valid in_block_start in_i0* in_q0* in_i1* in_q1*}}
  {scan {scan_en scan_in*}}
}
set east_pin_groups {
  {output {out_valid out_block_start out_i0* out_q0* out_i1* out_q1*}}
  {scan {scan_out*}}
}
set pin_corner_space 1.0

# Taps, which the tap cell also serves as end caps
#
# A tap distance of 25 um puts every site within 25 um of a tap in its own row,
# under the kit's rule of 30 um.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_rule_distance 30.0
set tap_distance 25.0

# Power grid
#
# The pitches come from the static drop at placement, with each M9 strap fed at
# its middle and the cells at default activity (the placement log reports it).
# The lower straps set most of the drop through their via stacks, so M5 and M6
# are narrow at a fine pitch, and M8 and M9, which carry no signals, are dense.
set supply_voltage 0.7
set ir_drop_limit 0.02
set macro_power_mw {fakeregfile_64x64 3.0 fakeregfile_32x46 2.0}
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.16
set m6_strap_pitch 2.7
set m7_strap_width 0.288
set m8_strap_width 1.6
set m8_strap_pitch 5.4
set m9_strap_width 2.0
set m9_strap_pitch 8.0
set m7_strap_pitch [expr {$m9_strap_pitch / 2.0}]
set macro_m5_strap_width 0.216
set macro_m5_strap_pitch 1.0
set macro_m5_strap_offset 0.4
set m6_m7_cut_pitch {0.34 0.08}

# Straps of the macro grid on M6 and M7 (width and pitch of each), none in this grade
set macro_upper_straps ""
set m8_m9_cut_pitch 0.114

# Scan
set scan_chain_count 16
set scan_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$}
set scan_config_clock clk_cfg
set scan_config_chain 0
set scan_column_width 5.0
set scan_enable_port scan_en

# Spare cells
#
# Logic groups stand 30 by 3 on the core, about 10 by 16 um apart, so that every
# cell lies within about 14 um (Manhattan) of one; register groups stand 15 by 2,
# about 20 by 24 um apart. A group's cells stand side by side in one row, its
# tie cells among them. A group whose grid point falls on a macro, its halo or
# a hold-buffer strip moves to the nearest free place, at most 12 um away.
set spare_groups {
  logic {30 3 {INVx2 NAND2x2 NOR2x2 TIELOx1 AOI22x1 XNOR2x1}}
  register {15 2 {SDFHx1 BUFx2 OAI22x1 TIELOx1 TIEHIx1 AO22x1 SDFHx1}}
}
set spare_flavour L
set spare_most_shift 12.0

# Register groups over the configuration unit, whose second flop takes clk_cfg
#
# The clk_cfg registers of cfg_axi fill the north row's five west cells of the
# register grid (87 registers in release 1.2, 8 to 30 in each of these cells).
set spare_config_groups {{0 1} {1 1} {2 1} {3 1} {4 1}}

# Units kept in strips beside the east pins, from the edge inward, and the strips' density
set output_units {u_iq_matrix u_out_select}
set output_region_density 0.75

# Placement; SLVT cells stay out of repairs until timing repair holds their share
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Setup margin of the placement repair, in ps, for the clock tree and routing still to come
set place_setup_margin 20

# Threshold flavours: the specification's SLVT cap, in percent of the cells
#
# Every repair places LVT cells. Where a grade names an aim, the ECO stage moves
# cells of the paths under it to SLVT and back where the slack allows.
set slvt_limit_pct 28
set eco_vt_aim ""
set eco_vt_restore_margin 12
set eco_vt_room_pct 3

# Speed grade
#
# Every value above is the 1.125 GHz grade's. The 1.25 GHz grade keeps the
# outline, pins, grid pitches and clock plan, and changes only what follows.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
set grade_name [expr {[info exists ::env(GRADE_NAME)] ? $::env(GRADE_NAME) : "fdeq_lane"}]

# Crossing balance: limit at SS in ps, and whether a miss stops the final stage
set crossing_limit 30
set crossing_limit_stops_flow 0

# Trim of the delay chain's end: its cells, the corner it aims at, and the gap there that starts it
#
# A BUFx4 of the chain is about 27 ps at SS and 15 ps at FF, so whole buffers
# can leave the clocks 8 ps apart at FF. There each ps costs hold buffers on the
# 249 clk_cfg to clk_core paths, which carry 38 ps of hold uncertainty, while
# at SS the crossing paths keep over 100 ps of setup. The chain's end is then
# trimmed toward balance at FF, with SS held within the limit.
set crossing_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L}
set crossing_trim_corner fast
set crossing_trim_aim 1
if {$grade eq "1250"} {
  set macro_power_mw {fakeregfile_64x64 3.34 fakeregfile_32x46 2.23}

  # Synthesis at 800 ps and LVT repairs met the period with 15 ps on extracted
  # wires; SLVT on the paths under 30 ps, the margin that release 1.1 kept on
  # the same wires, costs a few hundred cells (trials of run r13)
  set eco_vt_aim 30

  # The drop peaked over the reorder banks, which draw 9 mW each on 6 by 17 um;
  # M6 and M7 straps of their own there took the estimate down by 0.2 points
  set macro_upper_straps {0.16 1.08 0.288 2.0}

  # The crossing paths keep about 18 ps of setup at 800 ps, less than one BUFx4
  # of the delay chain at SS, so the chain's end is trimmed with smaller cells
  set crossing_limit 8
  set crossing_limit_stops_flow 1
  set crossing_trim_corner slow
  set crossing_trim_aim $crossing_limit
}
