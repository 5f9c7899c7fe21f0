================================================
r11 Sign-off from a clean checkout, release 1.1
================================================

This run rebuilt the lane from a fresh clone of commit e38def6 with an empty
``build/`` and the threads pinned, and ran the whole sign-off with the
project's own checks: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then
``make handoff THREADS=8``, the reports (``make readings``, ``report-hold``,
``report-crossings``, ``report-power``), the self-tests
(``make check-own-selftest``, ``check-views-selftest``), the DRC seeds and
``signoff run signoff/fdeq_lane.toml --release``, all in the same clone. The
RTL and the outline are those of release 1.0 (r09). The layout flow is the
one that the trials of r10 ended with (trial F), and later commits change
only documents and report scripts.

Sign-off
========

``make signoff`` took 28 minutes on 8 threads and ended in SIGNOFF PASS with
29 checks passed, in both modes at SS, TT and FF. Every own check passed
(``check-own: 8 passed, 0 failed``). Some lines of the report::

   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  drc          3 of 3 items passed, 824 s
           note: the deck ran on 38 of the die's 186 windows; --seed draws others
           note: 46096 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 912 s
   PASS  rtl          7 of 7 items passed, 1216 s
           note: not a full proof: 1074 of 26196 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38295 die_area_um2=15624
            core_area_um2=14752 cell_area_um2=6691.5 wire_length_um=2.2088e+05 power_mw=90.185
            setup_slack_ns=0.034625 hold_slack_ns=0.010103
   SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die-area goal of the frozen outline passed (15,624.4 um2).
``runs/signoff.csv`` holds the figures of this run.

The release run in the same clone, ``signoff run signoff/fdeq_lane.toml
--release``, took 24 minutes and printed::

   PASS  drc          3 of 3 items passed, 1009 s
   PASS  rtl          7 of 7 items passed, 1403 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane: 30 passed; not applicable: frozen, antenna, levels, faults

The record check held this run's figures to the ``runs/signoff.csv`` that
``make signoff`` had just written, and all 17 matched.

Release 1.1 against release 1.0
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r09)
     - 1.1 (r11)
     - Aim of 1.1
   * - Every target of the specification, die-area goal included
     - met
     - met, from a clean checkout
     - met
   * - Sign-off setup slack at SS, func and shift
     - +22.0 ps
     - +34.6 ps
     - at least +15 ps
   * - Sign-off hold slack at FF, func and shift
     - +11.3 ps
     - +10.1 ps
     - at least +5 ps
   * - Hold buffers in the final netlist
     - 3,837
     - 1,199
     - at most 1,900
   * - Placed cells (macros aside)
     - 45,076
     - 42,442
     - fewer
   * - Workload power at TT
     - 90.9 mW
     - 90.2 mW
     - lower
   * - Total wire length
     - 234,851 um
     - 220,879 um
     - lower
   * - Cell area, routed utilization
     - 6,946.0 um2, 56.7%
     - 6,691.5 um2, 55.0%
     -
   * - Vias
     - 394,727
     - 383,693
     -
   * - Crossing hold at FF, core to cfg and cfg to core, 30 ps skew included
     - +29.8 and +33.2 ps
     - +30.3 and +25.1 ps
     -
   * - Crossing setup at SS, core to cfg and cfg to core
     - +114.1 and +118.0 ps
     - +107.2 and +196.2 ps
     -
   * - Clock slew (TT), port register skew (SS)
     - 28.1 ps, 4.4 ps
     - 30.8 ps, 11.5 ps
     - limits 60 ps and 44.4 ps
   * - Static IR drop, VDD and VSS
     - 1.77% and 1.54%
     - 1.76% and 1.53%
     - 2%
   * - Stage balance, routed
     - 120.5 ps
     - 113.0 ps
     - under 177.8 ps
   * - Registers cloned, copies
     - 17, 23
     - 18, 27
     -

Every 1.1 figure is from this run's sign-off report or the flow's reports of
this build. The clock skew that sign-off reports grew from 20.7 to 52.0 ps
because the register files are now clocked about 27 ps ahead of the
registers on purpose; the port registers, which the limit holds, stay within
11.5 ps of their mean.

Power by group
==============

``make report-power`` on the instance tables of both runs, in mW at TT.
Sign-off's totals add 20.0 mW that the specification gives the register
files (``power.macro_mw``), which the tables do not list.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - register files (table)
     - 8
     - 49.644
     - 8
     - 49.609
   * - registers
     - 8,368
     - 10.385
     - 8,372
     - 10.330
   * - logic
     - 32,316
     - 6.428
     - 32,251
     - 6.288
   * - clock tree
     - 555
     - 3.923
     - 620
     - 3.815
   * - hold buffers
     - 3,837
     - 0.496
     - 1,199
     - 0.143
   * - all in the table
     -
     - 70.877
     -
     - 70.185
   * - sign-off total
     -
     - 90.877
     -
     - 90.185

The saving is 0.69 mW: 0.35 mW in hold buffers, 0.14 mW in logic, 0.11 mW
in the clock tree, 0.06 mW in registers and 0.04 mW in the register files,
from fewer cells and 14,000 um less wire (switching power 7.66 to 7.41 mW). Three quarters of the power is the
register files' estimate, and the registers' 10.3 mW is mostly their clock
pins, which only the RTL's clock gating changes. The explicit power recovery
pass of r10 (trial E) changed no cell, so 1.1 has none.

Hold buffers
============

``make report-hold`` counts every ``hold*`` instance of the final netlist by
the stage that added it and the class of the endpoint its tree reaches.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 buffers (endpoints)
     - 1.1 buffers (endpoints)
   * - scan inputs
     - 2,357 (2,063)
     - 339 (263)
   * - register file inputs
     - 714 (338)
     - 2 (2)
   * - crossings
     - 376 (122)
     - 336 (113)
   * - data path
     - 337
     - 522 (349)
   * - port
     - 8
     - 0
   * - all
     - 3,837
     - 1,199

In 1.1 the ECO stage added 1,188 of them, the routing stage's setup repair 8
and the clock tree stage 3. The ECO's first step, which takes out earlier
hold buffers that keep over 30 ps, found none to take out in this run
(``eco: 0 hold buffers taken out``), since the earlier stages no longer
repair hold. 13 driver nets feed more than one tree. 203 trees
with 579 buffers end 30 ps or more above zero at FF: 331 of those buffers sit
on crossing paths, whose 38 ps of hold uncertainty a BUFx4 meets in steps of
14 to 20 ps, and the ECO repairs both corners at once. The data path takes
more buffers than in 1.0 (522 against 337), since the earlier stages no
longer pad it, but its paths end nearer the aim.

Readings of this layout
=======================

``make readings`` against this run's fast-corner parasitics.

Scan links: the clock tree stage stitched the chains again into 15 core
chains of 534 to 565 flops and the configuration clock's chain of 87, against
about 552 each at global placement, and cut the links between leaf groups
from 3,996 to 440 (clock tree log). At sign-off parasitics, 7,663 links stay
inside one leaf group and take no hold buffer. Of the 417 links between leaf
groups, 244 take 284 buffers (median skew +0.4 ps, largest +17.7 ps) and 173
take none. The scan shift check passed on all 16 chains of the final
netlist; the floorplan and scan check still judges the chains of global
placement, in CI.

Correlation: for the 13,700 endpoints under 40 ps at sign-off, extraction
reads hold at most 3.7 ps more hopeful than sign-off (95th percentile
1.2 ps), so the ECO's 10 ps aim left 10.1 ps at sign-off. The global routes
are now at most 8.1 ps off and placement 22.4 ps, because the register
files, clocked ahead, no longer sit on the edge of their hold.

East band: the units' centroids run west to east, weighting slice at
x = 145.9 um, inverse transform 233.5 um, output select 279.1 um, matrix
296.0 um, against 136.6, 264.2, 242.7 and 192.7 um in r09.

.. list-table:: Stream nets, routed length
   :header-rows: 1

   * - Nets
     - r09 nets, um
     - r11 nets, um
   * - weighting slice to inverse transform
     - 60, 982
     - 55, 2,155
   * - inverse transform to output select
     - 74, 2,213
     - 57, 1,385
   * - output select to matrix
     - 62, 1,506
     - 87, 589
   * - matrix to the east pins
     - 42, 3,760
     - 54, 4,391

The stream nets themselves hold under 10,000 um either way; the gain is in
the units' own wires, which shrink with the units kept together, and in the
whole layout's 14,000 um. The matrix's nets to the east pins stay about 80 um
long on average, because the output pins spread over the east edge's northern
part while the matrix fills the whole strip. The 52 nets from the
configuration registers to the matrix's coefficients grew from 62.7 to
210.2 um on average (10,931 um), which their static values allow.

Equivalence
===========

The chain of proofs now reaches the final netlist, and every link passed in
this run (``make eq-final`` within ``make check-own``):

.. list-table::
   :header-rows: 1

   * - Proof
     - Tool
     - Result
   * - RTL against ``2_1_global.v``
     - the equivalence checker
     - equivalent
   * - ``2_1_global.v`` against ``2_2_clone.v``
     - Yosys and ABC (``dsec``)
     - the networks are equivalent
   * - ``2_2_clone.v`` against ``6_final.v``
     - the equivalence checker
     - equivalent, 8,412 registers and clock gates paired, 34,691 compare
       points, 3 s

The last proof holds ``scan_en`` at 0 and leaves ``scan_out`` out, since the
chains are stitched again after the clock tree; the scan shift check passed
on all 16 chains of the final netlist. Its self-tests (``make
eq-final-selftest``) moved a register's D pin and a hold buffer's input,
which both ended not equivalent, and reversed the scan order, which stayed
equivalent. Sign-off's rtl check still leaves 1,074 compare points on random
cycles; the chain above proves them through the three netlists with
``scan_en`` at 0.

DRC over the die
================

Sign-off's drc check cuts the die into 186 windows of about 10 um and runs
the deck on a draw of 38 of them, a fifth; ``--seed`` draws others. On this layout ``make drc-seeds
DRC_SEEDS="default 1 2 3 4 5 6 7 8 9 10 11" DRC_SEEDS_AT_ONCE=4
DRC_SEED_CORES=3`` ran the check twelve times side by side, each into its own
folder, in 44 minutes (``build/fdeq_lane/reports/drc_seeds.txt``). Every draw
passed with no judged marker.

.. list-table::
   :header-rows: 1

   * - Seed
     - Verdict
     - Windows
     - New
     - Union
     - Share of the die
   * - default (as ``make signoff``)
     - pass
     - 38
     - 38
     - 38
     - 20.4%
   * - 1
     - pass
     - 38
     - 27
     - 65
     - 34.9%
   * - 2
     - pass
     - 38
     - 24
     - 89
     - 47.8%
   * - 3
     - pass
     - 38
     - 17
     - 106
     - 57.0%
   * - 4
     - pass
     - 38
     - 16
     - 122
     - 65.6%
   * - 5
     - pass
     - 38
     - 10
     - 132
     - 71.0%
   * - 6
     - pass
     - 38
     - 4
     - 136
     - 73.1%
   * - 7
     - pass
     - 38
     - 7
     - 143
     - 76.9%
   * - 8
     - pass
     - 38
     - 6
     - 149
     - 80.1%
   * - 9
     - pass
     - 38
     - 4
     - 153
     - 82.3%
   * - 10
     - pass
     - 38
     - 2
     - 155
     - 83.3%
   * - 11
     - pass
     - 38
     - 3
     - 158
     - 84.9%

The deck has seen 158 of the 186 windows of the 1.1 layout. The 28 it has
not seen lie mostly over the register files (grid columns 9, 12, 13, 18, 20
and 21, counted from the west edge in steps of 9.9 um), which are black
boxes with few wires, and along the south edge. Each further seed adds
fewer new windows, 2 to 4 for the last four::

   row 0 (0.0-8.5 um): columns 9 10 12 13 17 18 19 20 23
   row 1 (8.5-17.0 um): columns 10 21 26
   row 2 (17.0-25.5 um): columns 10 21 26
   row 3 (25.5-34.0 um): columns 9 18
   row 4 (34.0-42.5 um): columns 0 9 18 25
   row 5 (42.5-51.0 um): columns 0 9 12 13 18 20 21

On the 1.0 layout the default draw and seeds 1 to 8 had all passed as well,
and seen 153 windows. ``make drc-seeds-selftest`` fails on copies of a seed's
folder with a failing verdict, no report, no windows, a window too few or
another layout.

Stage balance of this layout
============================

Written by ``make check-stages`` (``build/fdeq_lane/reports/stage_balance.rst``)
from the routed database at the slow corner; the 24 arithmetic stages, worst
path delay in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Delay
   * - forward step 1 rotator products
     - 160
     - 799.0
   * - inverse step 4 rotator sum
     - 48
     - 796.9
   * - forward step 3 rotator products
     - 160
     - 796.3
   * - weighting stage 4, products
     - 300
     - 796.1
   * - inverse step 4 rotator products
     - 160
     - 795.9
   * - inverse step 2 rotator products
     - 160
     - 795.5
   * - forward step 1 rotator sum
     - 48
     - 791.7
   * - forward step 3 rotator sum
     - 48
     - 790.1
   * - inverse step 2 rotator sum
     - 48
     - 787.9
   * - weighting stage 5, post-adds
     - 200
     - 785.7
   * - weighting stage 6, sum and rounding
     - 47
     - 785.4
   * - inverse step 4 butterfly
     - 49
     - 782.2
   * - inverse step 0 butterfly
     - 49
     - 762.3
   * - forward step 0 butterfly
     - 46
     - 755.7
   * - forward step 5 butterfly
     - 46
     - 747.4
   * - forward step 3 butterfly
     - 46
     - 745.2
   * - forward step 2 butterfly
     - 46
     - 742.7
   * - inverse step 2 butterfly
     - 49
     - 738.5
   * - forward step 4 butterfly
     - 46
     - 728.7
   * - forward step 1 butterfly
     - 46
     - 712.8
   * - inverse step 1 butterfly
     - 48
     - 707.8
   * - inverse step 5 butterfly
     - 48
     - 691.0
   * - inverse step 3 butterfly
     - 48
     - 686.0
   * - weighting stage 3, SRAM read aside
     - 192
     - 454.9

Spread 113.0 ps between 799.0 and 686.0 ps, against 177.8 ps. The SRAM read
stage is left out of the spread, as in r09.

Clone table of this layout
==========================

Written by the clone stage (``build/fdeq_lane/reports/clones.rst``), setup
slack at the slow corner on placed wires.

.. list-table:: Register clones from placed timing at the slow corner
   :header-rows: 1

   * - Register
     - Loads
     - Span (um)
     - Copies
     - Loads per copy
     - Slack before (ps)
     - Slack after (ps)
   * - ``u_coef_store.block_page$_SDFF_PP0_``
     - 284
     - 81.0
     - 5
     - 54/48/68/69/45
     - 264.6
     - 392.8
   * - ``u_fwd_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 13.8
     - 2
     - 23/66
     - 114.3
     - 123.2
   * - ``u_fwd_fft.stage[0].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 8.4
     - 2
     - 45/51
     - 130.8
     - 138.3
   * - ``u_fwd_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 22.1
     - 2
     - 59/29
     - 103.2
     - 113.2
   * - ``u_fwd_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 21.3
     - 2
     - 46/43
     - 81.6
     - 87.5
   * - ``u_fwd_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 92
     - 21.3
     - 2
     - 47/46
     - 104.0
     - 133.0
   * - ``u_fwd_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 15.9
     - 2
     - 45/44
     - 110.3
     - 126.1
   * - ``u_fwd_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 88
     - 16.6
     - 2
     - 43/46
     - 94.8
     - 98.9
   * - ``u_fwd_fft.stage[4].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 93
     - 17.3
     - 2
     - 44/49
     - 115.5
     - 122.5
   * - ``u_inv_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 11.3
     - 2
     - 45/44
     - 112.9
     - 125.3
   * - ``u_inv_fft.stage[0].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 97
     - 11.6
     - 2
     - 46/51
     - 110.3
     - 123.3
   * - ``u_inv_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 12.2
     - 2
     - 60/28
     - 60.3
     - 60.6
   * - ``u_inv_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 14.6
     - 2
     - 44/45
     - 127.0
     - 137.1
   * - ``u_inv_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 98
     - 9.2
     - 2
     - 45/53
     - 71.2
     - 86.9
   * - ``u_inv_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 10.0
     - 2
     - 55/33
     - 59.7
     - 77.8
   * - ``u_inv_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 89
     - 24.8
     - 2
     - 45/45
     - 130.3
     - 138.5
   * - ``u_inv_fft.stage[4].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 10.0
     - 2
     - 56/41
     - 103.1
     - 102.9
   * - ``unit_reset_n$_DFF_P_``
     - 520
     - 283.7
     - 8
     - 58/84/54/69/66/73/52/65
     - 237.7
     - 303.6

Hand-off views
==============

``make handoff`` wrote every view into ``build/fdeq_lane/handoff/``, and the
view summary passed; its self-test failed on a wrong outline, as it must.
The LEF keeps the outline of 306.18 x 51.03 um, 161 signal pins west and 58
east on M4 and M6, supply pins on M9. The Liberty models' clock insertion
ranges now start at the register files, which are clocked ahead: 191.8 to
292.2 ps at SS and 113.2 to 174.1 ps at FF on ``clk_core``. The summary
refers each port's largest value to the earliest of them, so its figures
for ``out_*`` (511.3 ps at SS, inside 533.9 ps) read about 90 ps more than
the output registers' own clock-to-output; sign-off's slack check holds the
real paths with their budgets.

Open items
==========

- The register files have typical-only views and no layout, so their
  timing, power and IR figures are estimates.
- The 30 ps limit between the clock ports can be checked only by the top.
- The same four mutants survive (27 of 30, 19 of 20); r09 gives why.
- 203 hold trees with 579 buffers end 30 ps or more above zero at FF, most
  on crossing paths (see Hold buffers).
