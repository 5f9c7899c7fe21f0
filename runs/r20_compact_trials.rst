====================================================================
r20 The derivative fdeq_lane_compact, attempts 1 to 3
====================================================================

Release 1.5 adds ``fdeq_lane_compact``, the lane of release 1.4 in a
263.304 x 51.03 um outline. This run records the three layouts that decided
its settings. Each was built with ``make final GRADE=compact THREADS=8`` (6 for
attempt 3) from the committed settings of its time, judged at global placement
and global route with ``make maps GRADE=compact`` and the flow's own reports,
and then taken to the final stage. Attempt 1 was signed off for slack, power
and drop only (``signoff run ... --only slack,power,ir``), attempt 3 in full.
The derivative's settings of commit e10bf20 are those of attempt 3.

The base in the tables is the 1.125 GHz grade, ``fdeq_lane``, as released in
1.3 and 1.4 (run r19).

Floorplan
=========

The floorplan is the same in all three attempts. It measures each band's own
units in the netlist, with the scan flip-flops, and splits the length beside
the macro block so that both bands hold them at the same fill. The channels
(20 um) and the weighting strip (48 um) keep their width.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``logs/1_floorplan.log``)
     - Base
     - Derivative
   * - Die
     - 306.18 x 51.03 um
     - 263.304 x 51.03 um (5.160:1)
   * - Utilization at the floorplan
     - 52.3%
     - 61.1%
   * - Length the netlist asks for at 60%
     - (6:1 at 52%)
     - 4,920 sites, against the set 4,876
   * - West band, its own units
     - 88.2 um
     - 58.51 um, 2,252.5 um², 78.8%
   * - East band, its own units
     - 88.2 um
     - 75.03 um, 2,888.6 um², 78.8%
   * - Macro block centre
     - x = 153.090 um, the core's centre
     - x = 123.390 um, 8.26 um west of the core's centre
   * - Shortest row segment
     - 15.98 um
     - 15.98 um
   * - M9 straps a net
     - 38
     - 32

The east band's own units hold 2,888.6 um² in the 1.4 netlist, more than the
2,378 um² that the plan took from run r09's areas: the two bands are 78.8% full
of their own units, not 72%. The placer spreads both into the channels, as
the unit picture of the base shows, so global placement judges the split.

Attempt 1: the base's grid and repairs
======================================

The derivative's own outline, band split, densities and spare grids, with the
base's power grid and no SLVT aim in the ECO stage.

* Global placement (``logs/2_1_global.log``): the movable cells fill 63.4% of
  the top region at a target of 0.75. The strips of the matrix (16.2 um) and
  the output select (17.6 um) hold 75.6% and 75.2%, and the placer raises
  their target to 0.76 with a warning. Timing at SS after placement, with the
  scan flip-flops, clock gates, derates and uncertainty: +31.1 ps, 3.5% of the
  period (base +36.6 ps).
* Global route estimate after placement: 3,357 tracks over on 677 gcell edges
  at first, 11 after the extra iterations (base 2,526 on 760, then 28). The
  routing stage's global route ended with no overflow, and detailed routing
  with no violation.
* Maps (``maps/2_place_summary.txt``): placement density 66.3%, 58.1% and
  69.1% on average in the west band, the macro block and the east band,
  congestion at most 73%, 100% and 83% (99th percentile 60%, 81% and 64%).
* Flow, final stage: setup +16.3 ps at SS, hold +11.5 ps at FF.
* Sign-off, slack, power and drop: setup +21.4 ps, hold +8.8 ps, 90.44 mW.
  Static drop 12.60 mV (1.80%) on VDD at reorder bank 1, (150.4, 9.6) um,
  and 10.93 mV (1.56%) on VSS at reorder bank 3, (178.8, 40.9) um. The base
  reads 1.76% and 1.53% at the same banks (run r19).
* Spare reach (``scripts/check_spares.tcl --reach``): logic 13.23 um, register
  25.16 um, over the limit of 25 um.

Causes read from the paths and maps:

* Setup. The worst paths run from the reorder banks' ``x_hi`` registers into
  the direct high product of the weighting slice
  (``u_bin_store.x_hi[2]`` to ``u_bin_weight.u_direct_hi.common_product[23]``,
  27 cells). The launch clock arrives at 320.9 ps and the capture clock at
  267.6 ps, the same shape as the base's worst path (346.2 ps and 290.0 ps),
  which ends at +23.0 ps in the flow. The slice's multipliers sit denser
  between the inner columns, and the flow's setup fell by 6.7 ps.
* Drop. The worst spots lie beside the reorder banks in both rails, as in the
  base. The grid over the macros is the base's M5 straps alone.
* Reach. Register group column 7 falls on the east inner column's keep-out,
  4 um from its east edge, and the move rule took both of its groups 4.0 and
  6.3 um east. The hold buffers in the strip beside ``u_coef_p0_hi``'s pins,
  west of the column, were then 25.2 um from the nearest register group.

Attempt 2: the 1.25 GHz grade's grid over the macros and its SLVT aim
=====================================================================

The fixes that the readings justify for setup and drop, both taken from the
1.25 GHz grade, where they were measured:

* M6 straps of 0.16 um at a pitch of 1.08 um and M7 straps of 0.288 um at
  2.0 um over the macros, joined to M5 below and to M8 above
  (``macro_upper_straps``). They need no signal track outside the macros.
* The ECO stage moves the cells of paths under 30 ps at SS to SLVT and back
  where the slack allows (``eco_vt_aim 30``), the margin that the base keeps on
  the same wires.

Results: the routed layout started the ECO at +2.9 ps of setup, and the ECO
left +29.7 ps at SS and +10.7 ps at FF with 219 SLVT cells (0.50%). Global
routing ended with no overflow. The spares were placed as in attempt 1, and the
register reach stayed at 25.16 um.

Attempt 3: register groups on a macro column's pin side
=======================================================

The cells that the reach misses are hold buffers beside a macro's pins. A
register group that a macro column displaces now stands on the column's pin
side where that lies within the move limit, else at the nearest free place as
before (``flow/fdeq_lane_compact/global_place.tcl``). Six groups stand on a pin
side: columns 3 and 8 at 7.28 and 3.89 um, where that was the nearest place
anyway, and column 7 at 12.37 um, west of the east inner column. The move limit
of the level is 13 um in place of 12 (``spare_most_shift``, and
``move=13`` in the spare check's grid).

* Spares: 650 cells in 104 groups, 21 moved off a keep-out or tap. The
  ``clk_cfg`` groups come from the placed ``cfg_axi`` registers: grid cells
  (0, 1), (1, 1) and (2, 1) hold 14, 10 and 59 of the 87 registers and are
  chosen; (0, 0) holds 4 and is left.
* Reach: logic 13.18 um, register 22.22 um.
* Global placement and route as in attempt 2: +35.2 ps of setup at SS after
  placement; the estimate's overflow ends at 15 tracks, and the routing stage's
  global route with none. Detailed routing ended with no violation.
* Flow, final stage: setup +30.1 ps, hold +10.3 ps, 16 SLVT cells (0.04%).
* Sign-off, every check (``signoff run`` on a copy of the layout): 29 passed,
  and only ``record`` failed, since ``runs/signoff.csv`` had no row for the
  level yet. Setup +35.7 ps, hold +9.9 ps, 90.79 mW, wire 213,830 um. Static
  drop 8.95 mV (1.28%) on VDD at reorder bank 3, (178.8, 41.7) um, and 8.97 mV
  (1.28%) on VSS at the same bank.

.. list-table:: Attempts against the targets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Setup at SS, flow / sign-off
     - +16.3 / +21.4 ps
     - +29.7 ps / not signed off
     - +30.1 / +35.7 ps
   * - Hold at FF, flow / sign-off
     - +11.5 / +8.8 ps
     - +10.7 ps / not signed off
     - +10.3 / +9.9 ps
   * - Static drop VDD / VSS, sign-off
     - 1.80% / 1.56%
     - not signed off
     - 1.28% / 1.28%
   * - SLVT cells
     - 0
     - 219 (0.50%)
     - 16 (0.04%)
   * - Spare reach, logic / register
     - 13.23 / 25.16 um
     - 13.18 / 25.16 um
     - 13.18 / 22.22 um
   * - Overflow after global route
     - 0
     - 0
     - 0
   * - Design area at the final stage
     - 8,258 um², 65%
     - 8,248 um², 65%
     - 8,290 um², 65%

Maps
====

The maps step draws its pictures with OpenROAD and routes globally with its
own router, which is not the flow's; its drop estimate runs at default
activity and follows sign-off poorly. Attempt 3's estimate fell only from 9.94
to 9.57 mV on VDD where sign-off fell from 12.60 to 8.95 mV, so the grid was
judged on sign-off's figures. The congestion figures leave out the bins over a
register file, which block their own layers.

.. figure:: ../doc/images/fdeq_lane_compact_density.png

   Placement density of attempt 3 after placement, in 10 um bins.

.. figure:: ../doc/images/fdeq_lane_compact_congestion.png

   Congestion of the global route of attempt 3 after placement.

.. figure:: ../doc/images/fdeq_lane_compact_base_grid_ir_vdd.png

   Estimated VDD drop of attempt 1, the base's grid, after placement.

.. figure:: ../doc/images/fdeq_lane_compact_ir_vdd.png

   Estimated VDD drop of attempt 3, with the straps over the macros.

Checks seen to fail
===================

Each on the 1.125 GHz grade's placement of this session (rebuilt from the
scripts of commit e3b1a83) or on a copy of the derivative's settings:

* ``make check-floorplan GRADE=compact PLACED_DEF=build/fdeq_lane/2_1_global.def``
  fails the outline (306.180 x 51.030 um, 6.000:1, against 263.304 x 51.03 um,
  5.160:1), the utilization (52.3% against 60%) and the keep-outs (750 spare
  cells of 650 planned).
* The derivative's spare check on that placement fails with 97 failures,
  among them "100 spare instances are not in the inventory".
* The floorplan check with the derivative's settings but a global placement
  density of 0.60 fails its density item (0.60 against the uniform 0.674). The
  placer itself does not stop at 0.60 on this outline, as the plan's review
  expected: it warns and raises its target to the uniform 0.67.
* ``make outline-figures GRADE=compact`` finds none of the base's outline
  figures in the 54 files of the derivative's path; on the 1.125 GHz grade's
  path it finds 16, and its self-test 10 in the base's settings.

Rehearsal on attempt 3
======================

``make metal GRADE=compact`` with ``eco/fdeq_lane_compact.rehearsal.changes``
took the INVx2 cells of logic groups 13_1 and 14_1 onto the D net of
``u_bin_weight.u_direct_hi.product_im[18]``. The slack at the pin went from
278.9 to 234.5 ps at SS (44.4 ps), the five nets of the change list were
rerouted on M1 to M4, and no other net moved.

The grades with these scripts
=============================

With the level's settings folder, the floorplan and spare checks' level
figures and the supply feed points in a file of their own, both grades were
rebuilt in the working build: base, rehearsal and functional change 1 of each
gave the six DEF and GDS checksums of run r19. Run r21 repeats this from a
clean checkout.
