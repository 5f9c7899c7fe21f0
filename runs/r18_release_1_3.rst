==============================================================
r18 Sign-off of both grades from a clean checkout, release 1.3
==============================================================

This run rebuilt both grades from a fresh clone of commit 53c83d5 with an empty
``build/`` and the threads pinned. The grades ran side by side in the same
clone, the 1.25 GHz one started a minute after the other, each with
``make signoff GRADE=G THREADS=7 SIGNOFF_FLAGS=--record``, which builds the
layout, signs it off, runs the project's own checks, builds the rehearsal of
the metal-only change and signs that off. Then came ``make handoff``, the
self-tests (``check-own-selftest``, ``check-views-selftest``), the reports
(``report-hold``, ``report-crossings``, ``report-power``,
``report-straps``), the spare inventory of the global placement
(``check-spares-placed``), ``make eco-map`` and the release runs,
``signoff run signoff/NAME.toml --release``. Later commits change only
documents, the feed point report and the DRC seed tools.

Two things went wrong on the way and were mended in the same clone.

* The disk filled up for a few minutes while both rehearsals were in their
  sign-off runs, because the window layouts of stopped DRC seed trials
  (below) took 41 GB. The first rehearsal sign-off of each grade failed on
  write errors (``No space left on device``), and a second one of the
  1.25 GHz grade was stopped by the kernel for lack of memory with five
  sign-off runs side by side. Nothing else was touched: the bases had
  already signed off, and the rehearsal databases were complete. Each
  rehearsal was then signed off again with
  ``make signoff-metal GRADE=G SIGNOFF_FLAGS=--record``.
* ``make report-straps`` stopped, since it read the feed points only from
  the configuration itself, and they had moved into the included
  ``signoff/fdeq_lane.common.toml``. Commit 0a2c65a makes it follow
  the includes, and the report was run again in the clone with that script.

Both layouts are byte for byte the working builds that chose the rehearsal
nets and the DRC seeds (the same ``6_final.def`` in each grade).

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ``fdeq_lane`` (1.125 GHz)
     - ``fdeq_lane_1250`` (1.25 GHz)
   * - Base sign-off in ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Own checks, self-tests
     - 9 of 9, 11 of 11
     - 9 of 9, 11 of 11
   * - Rehearsal sign-off (``make signoff-metal``), run again
     - SIGNOFF PASS, 30 passed, frozen 10 of 10
     - SIGNOFF PASS, 30 passed, frozen 10 of 10
   * - ``make handoff``, view summary
     - PASS
     - PASS
   * - ``--release``
     - 35 minutes, SIGNOFF PASS, 30 passed, record 17 of 17
     - 41 minutes, SIGNOFF PASS, 30 passed, record 17 of 17

Some lines of the 1.125 GHz grade's base sign-off::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38295 die_area_um2=15624
            core_area_um2=14752 cell_area_um2=6807.9 wire_length_um=2.2474e+05 power_mw=90.427 period_ns=0.88889
            setup_slack_ns=0.029765 hold_slack_ns=0.009746 timed_endpoints=35176 exceptions=2
            excepted_endpoints=0 latency_spread_cycles=0
   SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

and of the 1.25 GHz grade's::

   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=40123 die_area_um2=15624
            core_area_um2=14752 cell_area_um2=7058.4 wire_length_um=2.3758e+05 power_mw=101.13 period_ns=0.8
            setup_slack_ns=0.033566 hold_slack_ns=0.010768 timed_endpoints=35192 exceptions=2
            excepted_endpoints=0 latency_spread_cycles=0
   SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rehearsals' sign-off runs printed, for the 1.125 GHz grade::

   PASS  frozen       10 of 10 items passed, 747 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS fdeq_lane_metal: 30 passed; not applicable: antenna, levels, faults, record

and for the 1.25 GHz grade::

   PASS  frozen       10 of 10 items passed, 619 s
   SIGNOFF PASS fdeq_lane_1250_metal: 30 passed; not applicable: antenna, levels, faults, record

The frozen items in both are ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``clock_tree``, ``logic`` and ``layer/V7``, ``layer/M8``,
``layer/V8``, ``layer/M9``, each with 0 changes. Their figures are
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=5``, and the goals ``cells_added`` and ``cells_moved`` (at most
0) passed. The rehearsals keep their base's slack (+29.8 and +33.6 ps of
setup at SS, +9.7 and +10.8 ps of hold at FF), since the changed paths keep
over 190 ps. ``runs/signoff.csv`` now holds the rehearsals too, as
``fdeq_lane_metal`` and ``fdeq_lane_1250_metal``.

The release runs, each with ``-j 7`` and a folder of its own, printed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rtl          7 of 7 items passed, 2423 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 against 1.2
=======================

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1125, 1.2 (r14)
     - 1125, 1.3
     - 1250, 1.2 (r14)
     - 1250, 1.3
   * - Placed cells
     - 42,442
     - 43,317
     - 44,642
     - 45,465
   * - Spare cells, area
     - none
     - 750, 99.3 um²
     - none
     - 750, 99.3 um²
   * - Utilization routed
     - 54.96%
     - 55.75%
     - 56.88%
     - 57.45%
   * - Sign-off setup slack at SS
     - +34.6 ps
     - +29.8 ps
     - +33.9 ps
     - +33.6 ps
   * - Sign-off hold slack at FF
     - +10.1 ps
     - +9.7 ps
     - +10.9 ps
     - +10.8 ps
   * - Hold buffers
     - 1,199
     - 1,205
     - 1,203
     - 1,230
   * - Total wire length
     - 220,879 um
     - 224,745 um
     - 237,415 um
     - 237,578 um
   * - Workload power at TT
     - 90.2 mW
     - 90.4 mW
     - 100.9 mW
     - 101.1 mW
   * - Static IR drop, VDD and VSS
     - 1.76%, 1.53%
     - 1.76%, 1.53%
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - Spare reach, logic and register groups
     - none
     - 13.39, 22.27 um
     - none
     - 13.39, 22.17 um
   * - SLVT cells
     - none
     - none
     - 216
     - 605
   * - Stage spread, routed at SS
     - 113.0 ps
     - 120.8 ps
     - 75.2 ps
     - 93.9 ps
   * - Register clones, copies
     - 18, 27
     - 17, 23
     - 18, 27
     - 18, 27

Every target of the release is met in both grades: setup at SS at least
+25 ps, hold at FF at least +5 ps, IR drop within 2%, utilization up by at
most one point (0.79 and 0.57 points), wire within 3% (+1.75% and +0.07%) and
hold buffers within 5% (+0.5% and +2.2%). The 1.125 GHz grade lost 4.8 ps of
setup against release 1.2, which kept +34.6 ps by the luck of its tree; the
clock tree is one level deeper with spares (r15), and the slowest paths now
end at the repair steps' margins.

The crossing report (``make report-crossings``) gives, with the 30 ps of
port skew:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - ``fdeq_lane``
     - ``fdeq_lane_1250``
   * - Trees apart at SS and FF
     - 13.9 ps, 1.3 ps
     - 0.3 ps, -2.7 ps
   * - Hold at FF, worst of both directions
     - +20.0 ps
     - +25.0 ps
   * - Setup at SS, from an input port and from registers
     - +83.1 ps, +126.1 ps
     - +36.8 ps, +100.7 ps

The power split by group at the sign-off power corner (``make
report-power``), in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - ``fdeq_lane``
     - ``fdeq_lane_1250``
   * - Register files (Liberty power alone)
     - 49.61
     - 54.96
   * - Registers, spare flops included
     - 10.42
     - 11.60
   * - Logic, spare gates included
     - 6.31
     - 7.61
   * - Clock tree
     - 3.95
     - 4.52
   * - Hold buffers
     - 0.14
     - 0.16

The spares draw leakage alone, since their inputs are tied.

ECO slack map
=============

``make eco-map ECO_MAP_RUN=r18`` timed both grades' final layouts with this
run's sign-off parasitics, one corner a session, and wrote
``doc/eco_slack_map.rst``, which the plan includes. With the rehearsals'
costs (C = 31.0 and 40.7 ps, N = 15.5 and 20.3 ps, run r17), a one-gate fix
fits in metal alone in 32 of the 35 groups of the 1.125 GHz grade and in 23
of the 35 of the 1.25 GHz grade. The others (weighting stage 4 and the
inverse transform's step 4 rotator sum and ``u_iq_matrix`` in the slower
grade, the rotators, weighting stages 4 and 5, a forward butterfly and
``u_iq_matrix`` in the faster one) keep 29.4 to 37.1 ps, where a gate fits
only beside the path or with cells resized. No group needs new base layers
for one gate. The map's hold column covers data pins and clock gate enables;
sign-off's worst hold (9.7 and 10.8 ps) lies at scan inputs, which a fix
does not touch.

DRC windows
===========

Sign-off's DRC checks a draw of 38 of the die's 186 windows of 10 um in each
run. Each grade's 1.3 layout was drawn again with further seeds
(``make drc-seeds``) in the same clone, on 2 to 3 cores a seed, until the time
of the session ran out. Every draw passed.

The seeds were chosen before they ran. Sign-off writes all window layouts of
a seed before its deck starts, so ``scripts/drc_seed_windows.py`` started
sign-off runs of seeds 1 to 60 on the working build of each grade, which is
byte for byte the release layout, read the windows of each, stopped it, and
a greedy choice then took the seeds that add the most unseen windows over the
macro columns first, then the most unseen windows. The whole runs drew
exactly the windows that their trials had read (checked for seeds 58, 20 and
44 of both grades). On the layout, the windows over the register files hold
the fewest cells, and the draw favours windows with many.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``fdeq_lane``
     - ``fdeq_lane_1250``
   * - Draws, all passed
     - 18: default, 58, 20, 44, 41, 25, 51, 40, 17, 13, 27, 21, 5, 49, 1,
       4, 39, 43
     - 17: default, 58, 20, 44, 51, 3, 49, 41, 40, 13, 17, 25, 5, 21, 39,
       9, 7
   * - Windows drawn
     - 179 of 186
     - 181 of 186
   * - Time of one draw
     - 1,062 to 3,063 s on 2 or 3 cores, with the machine shared
     - 1,446 to 2,579 s on 2 cores

Windows never drawn, with what they hold (columns of 9.877 um from the west
edge, rows of 8.505 um from the south edge):

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Grade
     - Column, row
     - Content
   * - both
     - 20, 0
     - ``u_coef_p1_hi`` and 9 cells (27 in the 1.25 GHz grade)
   * - both
     - 18, 4
     - ``u_coef_p0_hi``, 4 cells (7) and the logic spare group 18_2
   * - 1125
     - 24, 0
     - 153 cells of the inverse transform at the south edge
   * - 1125
     - 10, 2
     - ``u_bank0``, ``u_coef_p0_lo``, 118 cells and the logic spare group 10_1
   * - 1125
     - 20, 2
     - ``u_coef_p1_hi``, 72 cells and the logic spare group 19_1
   * - 1125
     - 6, 5
     - 198 cells of the forward transform at the north edge
   * - 1125
     - 10, 5
     - ``u_coef_p0_lo`` and 33 cells
   * - 1250
     - 9, 0
     - ``u_bank0`` and 19 cells
   * - 1250
     - 18, 1
     - ``u_bank1``, 55 cells and the logic spare groups 17_0 and 18_0
   * - 1250
     - 23, 5
     - 63 cells of the inverse transform at the north edge

The 1.25 GHz grade's list of chosen seeds was drawn whole, and its five
windows left were drawn by none of its 26 screened seeds. The 1.125 GHz
grade's seeds 3, 59 and 9, which its screening gives the windows 24,0, 10,2,
20,2, 6,5 and 10,5, were not drawn before the session's time ran out, and
windows 20,0 and 18,4 were drawn by none of its 60 screened seeds. The
screening runs are no checks: only the whole draws above checked any window.
The cap of 40 draws a grade was not reached.
