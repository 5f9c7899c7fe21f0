================================================
r15 Spare cells at placement and the clock tree
================================================

This run placed the 1.125 GHz grade with the spare cells of release 1.3
(commit b72d296) through detailed placement, the register clones and the
clock tree, and compared it with the same stages of release 1.2 (run r14).
The 1.25 GHz grade was built the same way. It then ran sign-off's early
checks on the global placement and the logic checks on the final netlist
with spares, before any full sign-off run, so that any entry the spares need
would be known first. Every figure below is from the flow's own logs and
reports unless it names sign-off.

Placement
=========

The spare groups are placed and fixed right after global placement. Their
750 cells (99.3 um²) cover 777 cells of the global placement (135.8 um²),
which detailed placement moves aside. Twenty groups moved off a macro, its
halo, a hold-buffer strip or a tap, the farthest 9.4 um (Manhattan) from its
grid point: the logic groups of columns 9, 12, 17 and 20 and the register
groups of columns 4 and 10, whose points lay on the macro columns, and the
register groups of columns 6 and 8, whose points at 133.0 and 173.2 um lay in
the inner macros' hold-buffer strips (DR-22).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, 1.125 GHz grade
     - 1.2 (r14)
     - With spares
   * - Cell area after placement and repair
     - 7,920 um², 54%
     - 7,981 um², 54%
   * - Displacement in detailed placement, total and most
     - 10,356.5 um, 34.3 um
     - 10,538.1 um, 34.3 um
   * - Setup slack at SS after placement (estimate)
     - +38.6 ps
     - +36.6 ps
   * - Cell area after the clones
     - 7,934 um²
     - 7,993 um²
   * - Static drop at placement, VDD and VSS
     - 0.99%, 1.16%
     - 0.99%, 1.18%

In the 1.25 GHz grade the spares cover 858 placed cells (146.8 um²), the
displacement grows from 10,719.1 to 10,892.5 um, and placed setup goes from
+24.5 to +25.6 ps.

Clock tree and chains
=====================

The spare flops are clock tree sinks: 55 on ``clk_core`` (8,336 sinks
against 8,285) and 5 on ``clk_cfg`` (92 against 87). The tree builder stopped
on none of them (DR-19), and the restitch kept all 30 spare ``BUFx2`` cells
(DR-20). The ``clk_core`` tree came out one level deeper near the root, with
its insertion at SS 37 ps longer on average (331.9 against 294.6 ps), and the
hold estimate after the tree grew with it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, 1.125 GHz grade, clock tree stage
     - 1.2 (r14)
     - With spares
   * - ``clk_core`` insertion at SS, mean and range
     - 294.6 ps, 279.3 to 329.3
     - 331.9 ps, 321.3 to 368.0
   * - Hold estimate at SS, worst and TNS
     - -39.7 ps, -707.4 ps
     - -78.4 ps, -1,287.8 ps
   * - Hold estimate at FF, worst and TNS
     - -36.1 ps, -2,630.4 ps
     - -57.5 ps, -3,229.4 ps
   * - Chain lengths after the restitch
     - 534 to 565, and 87 on ``clk_cfg``
     - 535 to 574, and 92 on ``clk_cfg``
   * - Scan links between leaf groups, before and after the restitch
     - 3,996 and 440
     - 3,958 and 434

A trial that took the spare flops off the tree builder's sinks and hung
them on the nearest leaf net after the tree gave an even deeper tree (9
levels, 341.3 ps at SS) and 1,383 hold buffers, so the tree's shape follows
the placement that the spares displace, not the spare sinks themselves. The
flops stay sinks of the builder. The first build with spares ended with
1,345 hold buffers against 1,199, and run r16 gives the two changes that
followed.

Sign-off before the first full run
==================================

``signoff run signoff/fdeq_lane.toml --early build/fdeq_lane/2_1_global.def``
on the global placement with spares::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
           note: only taps were judged, by the rows and by the 39903 of 40095 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  constrained  19 of 19 items passed, 247 s
   PASS  sdc          21 of 21 items passed, 248 s

``signoff run signoff/fdeq_lane.toml --only structure,equiv,crossings,constrained``
on the first final layout with spares::

   PASS  structure    7 of 7 items passed, 29 s
           note: unread inputs that are listed: 6
   PASS  crossings    2 of 2 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 259 s
           note: compared only with scan_en = 0
   PASS  constrained  19 of 19 items passed, 770 s
   SIGNOFF PARTIAL fdeq_lane (not signed off): 4 passed

Sign-off took the spares with no entry: no unread input, constant output or
extra register was reported for the tied gates, the open outputs or the spare
flops. The project's own proof of the global placement against the RTL
(``make eq``) also passed with the spare flops in it (EQUIVALENT, exit 0) in
both grades.

Checks of the spares
====================

``make check-spares`` passed after the placement, clock tree, routing and
final stages, with the reach on the final layout 13.39 um to a logic group
(limit 14) and 22.27 um to a register group (limit 25). Its self-tests each
failed as they must: one spare removed (``spare_register_7_1_BUFx2 is
missing``), one moved two sites (``spare_logic_14_1_NAND2x2 stands at
(147.042, 25.380) R0, planned at (146.934, 25.380) R0``), and the logic
groups of one column removed (a cell 18.06 um from the nearest logic group).
The floorplan check's self-test moved ``spare_logic_0_0_INVx2`` into the
hold-buffer room beside a macro, and its keep-out assertion failed.
