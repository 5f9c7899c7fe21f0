====================================================================
r22 The derivative fdeq_lane_sixmacro, attempts 1 to 3
====================================================================

Release 1.6 adds ``fdeq_lane_sixmacro``, the lane of release 1.4 with both
coefficient pages of a bin half in one 64x64 macro, in a 247.32 x 51.03 um
outline. This run records the RTL checks of its new coefficient store and the
three layouts that decided its settings. Each layout was built with ``make
final GRADE=sixmacro`` (8 threads for attempt 3, 6 before) from the committed
settings of its time, judged at global placement and global route with ``make
maps GRADE=sixmacro`` and the flow's own reports, and then taken to the final
stage. Attempts 1 and 2 were signed off in full, attempt 3 in the release run
r23. The settings of commit 37b4b9b are those of attempt 3.

The compact in the tables is ``fdeq_lane_compact`` as released in 1.5 (run
r21).

Coefficient store
=================

``sixmacro/rtl/coef_store.v`` replaces ``rtl/coef_store.v``, and the rest of
the RTL is the compact's. Sign-off's design and bench checks passed on it
before any layout existed (16 of 16 bench items, latency 144 cycles, 1.5
samples per cycle).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - Result
     - Fails on
   * - ``make check-rtl-compare GRADE=sixmacro``: the 12 bench runs on both
       RTLs, every output port in every ``clk_core`` cycle
     - 197,282 cycles alike, 12 of 12 runs pass on both
     - read page from ``block_page`` (DR-37): 11 of 12 runs differ, first at
       cycle 2,301; write address with bin bit 5 kept: 12 of 12 differ
   * - ``make check-coef-unit GRADE=sixmacro``: the store alone, seeds 1 to 3
     - 3 of 3 pass, about 3,270 cycles and 51 page swaps each
     - read enable stuck high (478 failures of ``read_enable_hi``);
       ``read_loaded`` without reset (5 failures of ``stage3_hold``)
   * - ``make synth N=32 GRADE=sixmacro`` (DR-41)
     - 32,190 cells, 5,415.1 um²
     -
   * - ``make synth-trials GRADE=sixmacro``
     - N = 32 synthesizes, N = 128 stops at elaboration
     - N = 128 synthesizing
   * - First synthesis at N = 64
     - 38,204 cells, 6,468.8 um² (compact 38,417)
     -

Sign-off's draw of mutants (attempt 2) caught 26 of 30 and 19 of 20 in
control logic, against bars of 26 and 14. Coverage reached 100% of 847 lines
and 437 branches. One drawn mutant of the store survived, ``ren`` of
``u_coef_hi`` stuck at 1. A read outside the read window changes no output,
because the stage-3 registers load only when a word is in stage 2, so no test
at the lane's ports can catch it. Draws with seeds 1 to 3 gave the same
survivor on ``u_coef_lo`` and a lost reset of ``read_loaded``. Both break the
store's power contract or its stage-3 hold without reaching a port, and
``check-coef-unit`` was written to catch them. Sign-off's mutant count does
not credit that check, and the bench of the lane stays fixed.

Floorplan
=========

The floorplan is the same in all three attempts, apart from the rows above
the upper banks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``logs/1_floorplan.log``)
     - Compact
     - Derivative
   * - Die
     - 263.304 x 51.03 um (5.160:1)
     - 247.32 x 51.03 um (4.847:1)
   * - Utilization at the floorplan
     - 61.1%
     - 60.8%
   * - Length the netlist asks for at 60%
     - 4,920 sites, against the set 4,876
     - 4,606 sites, against the set 4,580
   * - Macro block
     - 125.44 um
     - 120.88 um, each column as wide as its macro
   * - Corridor over the west and east columns
     -
     - 325.8 um² each, 18.85 um deep over a coefficient macro, 9.21 um over
       a bank pair
   * - West band, its units, fill with the corridor
     - 58.51 um, 2,252.5 um², 78.8%
     - 52.72 um, 2,255.1 um², 77.7%
   * - East band
     - 75.03 um, 2,888.6 um², 78.8%
     - 69.40 um, 2,888.7 um², 77.7%
   * - M9 straps a net
     - 32
     - 30

Global placement derives its density from the outline: 6,288.9 um² of cells
on 9,769.1 um² of free rows, a least density of 0.644, plus the compact's
margin of 0.10, gives 0.75. The corridors hold 432.5 um² of cells, 66.4% of
their 651.6 um² of rows, mostly forward transform cells in the west and
inverse transform cells in the east, with buffers and clones (``make maps``,
attempt 3).

Attempts
========

1. **The compact's grid and rows.** The floorplan warned that the power grid
   gives the first row above each upper bank no via from its lower rail up to
   the straps (PDN-0257, one rail each over the west and east bank pairs).
   That row starts 2.03 um above the bank, where the macro grid's halo ends.
   Sign-off's grid check passed this layout, and its drop was VDD 1.28% at
   reorder bank 0 and VSS 1.23% at reorder bank 1 with the compact's straps.
2. **Rows 2.1 um clear of a macro.** The warning is gone, and only the row
   over each bank pair is lost. Sign-off passed (29 passed), but the own
   checks failed the spare reach: a buffer at the north edge of the corridor
   over the west bank pair stood 25.08 um from the nearest register group,
   over the limit of 25 um. The register group of that column falls 1 um
   below the top of the upper bank and stood on its pin side, 6.2 um east.
3. **A displaced register group in the corridor.** Where the corridor above
   a column's top macro is nearer than the pin side, the group stands there.
   Group 4 1 moves 3.2 um north into the corridor, and the register reach is
   23.46 um.

.. list-table:: Attempts against the targets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Setup at SS after placement (estimate)
     - +34.9 ps
     - +34.5 ps
     - +33.8 ps
   * - Overflow after global route
     - 0
     - 0
     - 0
   * - Setup at SS, flow / sign-off
     - +31.1 / +35.2 ps
     - +30.2 / +34.3 ps
     - +30.1 ps / run r23
   * - Hold at FF, flow / sign-off
     - +10.3 / +9.8 ps
     - +10.6 / +9.6 ps
     - +10.7 ps / run r23
   * - Static drop VDD / VSS, sign-off
     - 1.28% / 1.23%
     - 1.28% / 1.23%
     - run r23
   * - SLVT cells
     - 1
     - 103
     - 0
   * - ``clk_cfg`` tree at the crossing registers, SS / FF
     - 20.1 / 1.6 ps
     - 9.8 / 0.4 ps
     - 1.0 / 0.1 ps
   * - Spare reach, logic / register
     - not checked
     - 13.18 / 25.08 um
     - 13.18 / 23.46 um
   * - Cells at the final stage
     - 42,908
     - 42,768
     - 42,827

Global routing ends with no overflow on any layer in all three attempts. Its
tightest spot lies beside the west lower bank's pins at the south edge (86.6,
2.3 um), 133% of what detailed routing can fill, on 2.4% of the die, and
detailed routing ends with no violation and no pin without access.

Power grid
==========

The drop was read first with the compact's grid (attempt 1): 8.98 mV, 1.28%,
on VDD at reorder bank 0, and 8.59 mV, 1.23%, on VSS at reorder bank 1. That
leaves 0.72 points of the 2% budget, with the worst spots at the banks, whose
grid and current the derivative does not change. The straps therefore stay
as in the compact, with the M6 and M7 straps over the macros. The grid of the
later attempts is the same, and attempt 2 gave the same figures.

Maps
====

The maps step's drop estimate runs at default activity and follows sign-off
poorly, so the grid was judged on sign-off's figures. The congestion figures
leave out the bins over a register file.

.. figure:: ../doc/images/fdeq_lane_sixmacro_density.png

   Placement density of attempt 3 after placement, in 10 um bins.

.. figure:: ../doc/images/fdeq_lane_sixmacro_congestion.png

   Congestion of the global route of attempt 3 after placement.

.. figure:: ../doc/images/fdeq_lane_sixmacro_ir_vdd.png

   Estimated VDD drop of attempt 3, the compact's grid, after placement.

Checks seen to fail
===================

* The floorplan check as released in 1.5 fails the derivative's placement:
  its banks are flush with neither core edge and its coefficient macros do
  not alternate. The check now reads each level's macro slots. On the
  derivative it fails a copy with the upper west bank moved 5 um east (three
  columns on the west side) and one with it raised 1.064 um (5.096 um above
  the bank below, not two halos). The grades and the compact pass as before.
* ``make check-pins-selftest GRADE=sixmacro`` moves ``clk_cfg`` up 1 um in a
  copy of the derivative's DEF, and the pin check fails on it.
* ``make outline-figures GRADE=sixmacro`` finds none of the base's or the
  compact's outline figures in the 54 files of the derivative's path; its
  self-test finds 11 of the compact's figures in the compact's settings.

Not checked
===========

* The store's $error stops the simulator's four-state build and synthesis at
  N = 128. The two-state build that sign-off's bench uses only warns,
  because it runs with warnings not fatal. The bench never sets N.
* ``check-coef-unit`` does not run with ``scan_en`` high or at N = 32.
