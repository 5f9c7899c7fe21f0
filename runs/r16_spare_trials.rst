=====================================================
r16 Hold buffers with spare cells, trials A to F
=====================================================

The first layout with spare cells (run r15) signed nothing off yet, but its
flow report already missed one target of release 1.3: it held 1,345 hold
buffers in the 1.125 GHz grade, 12% over the 1,199 of release 1.2, against
the aim of 5%. The 1.25 GHz grade held 1,256, 4.4% over its 1,203. Each trial
below rebuilt both grades from the floorplan, and the figures are from the
final stage's report and ``make report-hold``.

Readings
========

The hold buffers of trial A, split by the class of their endpoints, against
release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class, 1.125 GHz grade
     - 1.2 (r14)
     - Trial A
     - Trial F
   * - Crossing paths
     - 336
     - 425
     - 304
   * - Scan links
     - 339
     - 383
     - 375
   * - Data paths, register file inputs, mixed trees
     - 524
     - 537
     - 526
   * - All
     - 1,199
     - 1,345
     - 1,205

* The crossings took most of the growth. The ``clk_cfg`` delay chain is
  balanced on extracted wires to the smaller of the two corners' gaps, and
  its BUFx4 cells step by 26.7 ps at SS and 15.1 ps at FF. Trial A's chain
  of 6 left ``clk_cfg`` 2.1 ps ahead at SS and 7.9 ps ahead at FF, so the
  249 ``clk_cfg`` to ``clk_core`` paths, which carry 38 ps of hold
  uncertainty, lost 7.9 ps of hold at FF. Release 1.2 had happened to end
  0.1 ps apart at FF.
* The spare flops' own scan links took 16 buffers in trial C (7 into a
  spare's scan input, 9 from a spare's output). The rest of the scan growth follows the
  ``clk_core`` tree, which came out one level deeper (r15).
* 199 hold trees with 576 buffers ended 30 ps or more over zero at FF: the
  repair steps in whole BUFx2 and BUFx4 cells of 14 to 20 ps at FF, and a
  tree sized at one corner ends over the aim at both.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 8 50 21 21

   * - Trial
     - Change
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - A
     - spares alone
     - 1,345; gap SS -2.1, FF -7.9 ps
     - 1,256
   * - B
     - the 1.125 GHz grade trims the chain's end with BUFx2 to BUFx6f toward
       balance at FF once FF is over 3 ps, SS held within its 30 ps
     - 1,265; gap SS +6.9, FF -2.2 ps
     - 1,256
   * - C
     - as B, trimming once FF is over 1 ps
     - 1,262; gap SS +13.9, FF +1.3 ps
     - 1,256
   * - D
     - as C, and the ECO stage takes the first buffer out of every tree over
       30 ps at its output and repairs hold again
     - 1,238
     - 1,265
   * - E
     - as D, over 40 ps
     - 1,264
     - 1,302
   * - F
     - as C, and the ECO stage takes the first buffer out of every tree over
       40 ps, with no second repair unless an endpoint falls under the aim
     - 1,205; worst hold 10.6 ps
     - 1,230; worst hold 11.1 ps

Trials D and E show that a second hold repair adds buffers of its own at
endpoints that the first one left near the aim, more than the removal saves.
Trial F removes one buffer from 57 trees of the 1.125 GHz grade and 26 of the
1.25 GHz grade. A buffer's output keeps its tree's slack, and a BUFx2 or
BUFx4 of a hold tree delays well under 30 ps at SS, so each of these trees
stays over the aim of 10 ps: the worst hold of the stage was the same before
and after the removal, and no second repair ran. Trees ending 30 ps or more
over zero fell to 162 with 468 buffers in the 1.125 GHz grade.

Two diagnostic builds, not kept, bound the effect of the spare flops. With
the five ``clk_cfg`` spare flops clocked from ``clk_core`` instead, the
1.125 GHz grade ended with 1,132 hold buffers, and with every spare flop
taken off the tree builder's sinks and hung on its nearest leaf net after the
tree, 1,383 (r15). The count swings by about 10% with the shape of the tree,
which the placement sets.

Kept
====

Trials C and F are in the flow (commit 660fb63): the 1.125 GHz grade's
crossing trim at FF (``crossing_trim_corner``, ``crossing_trim_aim`` in
``flow/fdeq_lane/setup.tcl``) and the ECO stage's removal of one buffer from
each tree over 40 ps (``eco_hold_excess``). The 1.25 GHz grade keeps its trim
at SS within 8 ps. Setup at SS in the flow's report stayed at +23.0 ps in the
1.125 GHz grade and +29.5 ps in the 1.25 GHz grade through the trials.
