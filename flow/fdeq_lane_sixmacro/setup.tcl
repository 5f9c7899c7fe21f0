# fdeq_lane_sixmacro block settings: both coefficient pages of a bin half in one
# macro, six macros in all, in a shorter outline than the compact's

# Outline
#
# The derivative keeps the base's height, which the module's stack pitch fixes,
# and its core margins, and takes the length that 60% starting utilization
# gives at that height for the base's first-synthesis areas less the two
# coefficient macros that it no longer carries:
#   cells 5,650.5 um2 + scan flops 597.3 um2 + macros 1,344.9 um2 = 7,592.7 um2
#   less two 64x64 macros of 8.36 x 28.0 um (468.2 um2): 7,124.5 um2
#   core area 7,124.5 / 0.60 = 11,874.2 um2, over a core 48.87 um high
#   core length 242.98 um, rounded up to whole sites: 4,500 sites of the core
#   and 80 of the margins, 4,580 sites of 0.054 um
#   die 247.32 x 51.03 um (about 4.8:1), core 243.00 x 48.87 um
# The length is this level's own setting; the floorplan log gives the length
# that the netlist it reads asks for beside it.
set target_utilization 0.60
set row_height 0.27
set site_width 0.054
set die_height 51.03
set die_sites 4580
set die_width [expr {$die_sites * $site_width}]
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
# The weighting logic sits between the inner macro columns, and two columns
# stand on each side of it with their pin edges toward it (west columns
# mirrored, east columns unmirrored). The four reorder banks stand in the
# inner columns, stacked in pairs, so that the mirror-pair read steering
# reaches all four within the strip's width; the two coefficient macros stand
# alone in the outer columns. The lower macro of each column is flush with the
# south core edge and the upper bank stands on it, two halos above. Each
# column takes its own macro's width. The channels between the outer and
# inner columns and the weighting strip keep the base's widths, since a row
# segment under 14 um loses its taps.
#
# The rows above the columns form a corridor along the north edge, about
# 18.6 um deep over a coefficient column and 9.3 um over a bank column, from
# the west band to the east band. The macro block does not sit on the core's
# centre line: the bands beside it share the rest of the core so that both
# hold their own units at the same fill, each with the corridor over its own
# side's columns counted to it. The floorplan measures each band's units in
# the netlist it reads and moves the block to that split.
# Units of the west band: the input framer, the forward transform and the
# configuration units; of the east band: the inverse transform, the output
# select and the matrix. The weighting slice and the stores stay in the middle.
set west_band_units {u_framer u_fwd_fft u_cfg_axi u_cfg_core}
set east_band_units {u_inv_fft u_out_select u_iq_matrix}

set macro_halo 2.0

# Over an upper bank the first row would start 2.03 um above the macro, and the
# power grid leaves that row's lower rail without a via up to the straps, so
# the rows keep 2.1 um clear of a macro above and below. Over a coefficient
# macro the first row starts 2.22 um above it either way.
set row_halo_y 2.1
set weight_half_width 24.0
set column_channel 20.0
set hold_buffer_depth 4.0
set min_row_segment 14.0
# Macro slots: master, instance, side, column, and where the macro stands in its
# column: flush with the south core edge, or on the named macro, two halos above
set macro_slots {
  {fakeregfile_64x64 *u_coef_lo* west outer south}
  {fakeregfile_32x46 *u_bank0*   west inner south}
  {fakeregfile_32x46 *u_bank2*   west inner {on *u_bank0*}}
  {fakeregfile_32x46 *u_bank1*   east inner south}
  {fakeregfile_32x46 *u_bank3*   east inner {on *u_bank1*}}
  {fakeregfile_64x64 *u_coef_hi* east outer south}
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

# Straps of the macro grid on M6 and M7 (width and pitch of each)
#
# The static drop map of the base's grid on this outline (run r20, attempt 1)
# peaks beside the reorder banks, which draw 2 mW each on 6 by 17 um, as in
# both grades; the 1.25 GHz grade's M6 and M7 straps over the macros took its
# estimate down by 0.2 points there, and this level takes them too.
set macro_upper_straps {0.16 1.08 0.288 2.0}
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
# The base's grid spacing on this core: a logic group every 10 um of core
# length, rounded to whole groups, three rows high, and a register group every
# 20 um, two rows high. The core of 243.00 um gives 24 by 3 logic groups, about
# 10 by 16 um apart (243.00 / 24 = 10.13 um), so that every cell lies within
# about 14 um (Manhattan) of one, and 12 by 2 register groups, about 20 by 24
# um apart (20.25 um), 600 cells in all. A group's cells stand side by side in one
# row, its tie cells among them. A group whose grid point falls on a macro,
# its halo or a hold-buffer strip moves to the nearest free place, or to the
# column's pin side (global_place.tcl).
set spare_groups {
  logic {24 3 {INVx2 NAND2x2 NOR2x2 TIELOx1 AOI22x1 XNOR2x1}}
  register {12 2 {SDFHx1 BUFx2 OAI22x1 TIELOx1 TIEHIx1 AO22x1 SDFHx1}}
}
set spare_flavour L

# A group on a keep-out moves at most this far, as on the compact's outline,
# where a register group displaced from a column to its pin side moves up to
# 12.4 um (global_place.tcl)
set spare_most_shift 13.0

# Register groups whose second flop takes clk_cfg
#
# They are chosen after global placement from where cfg_axi's registers, the
# only ones on clk_cfg, were placed: each cell of the register grid that holds
# at least this many of them (the base's fewest in one of its five cells).
set spare_config_unit u_cfg_axi
set spare_config_least_registers 8

# Units kept in strips beside the east pins, from the edge inward
#
# Each strip is as wide as its unit's cell area needs at the strip density,
# which is the level's global placement density, so that the strips hold
# their units no denser than the rest of the core.
set output_units {u_iq_matrix u_out_select}

# Placement; SLVT cells stay out of repairs until timing repair holds their share
#
# The global placement density is derived from this outline at the start of
# global placement: the cells' area over the rows left beside the macros,
# halos and hold-buffer strips, which is the placer's least feasible density,
# plus this margin, rounded up to a hundredth (global_place.tcl). The margin
# is the compact's, whose set density stood 0.106 above its least feasible
# 0.644 (run r20), so that the placer may spread the logic without running out
# of room. The strips beside the east pins take the same density.
set place_density_margin 0.10
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Setup margin of the placement repair, in ps, for the clock tree and routing still to come
set place_setup_margin 20

# Threshold flavours: the specification's SLVT cap, in percent of the cells
#
# Every repair places LVT cells. Where a grade names an aim, the ECO stage moves
# cells of the paths under it to SLVT and back where the slack allows.
set slvt_limit_pct 28

# As in the compact, whose weighting slice, placed denser than in the base,
# left the routed layout 16 ps of setup at SS (run r20, attempt 1): SLVT on
# the paths under 30 ps, the margin that the base keeps on the same wires
set eco_vt_aim 30
set eco_vt_restore_margin 12
set eco_vt_room_pct 3

# Level: the derivative runs at the base's 1.125 GHz with its clock plan
set grade sixmacro
set grade_name [expr {[info exists ::env(GRADE_NAME)] ? $::env(GRADE_NAME) : "fdeq_lane_sixmacro"}]

# Crossing balance: limit at SS in ps, and whether a miss stops the final stage
set crossing_limit 30
set crossing_limit_stops_flow 0

# Trim of the delay chain's end: its cells, the corner it aims at, and the gap there that starts it
#
# As in the base: a BUFx4 of the chain is about 27 ps at SS and 15 ps at FF,
# and each ps at FF costs hold buffers on the clk_cfg to clk_core paths, while
# at SS the crossing paths keep over 100 ps of setup. The chain's end is then
# trimmed toward balance at FF, with SS held within the limit.
set crossing_trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L}
set crossing_trim_corner fast
set crossing_trim_aim 1
