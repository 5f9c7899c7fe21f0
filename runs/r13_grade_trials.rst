=======================================
r13 Trials toward the 1.25 GHz grade
=======================================

Run r12 read the grade built with the 1.1 flow (trial A here) and decided the
directions: keep the RTL, buy setup margin with SLVT on extracted wires, hold
the two clock trees within 8 ps at the crossing, and strengthen the grid over
the reorder banks. Each trial below was a whole layout of ``make final
GRADE=1250`` (``THREADS=4`` or ``THREADS=8``, which gave the same layouts) in a
build folder of its own, judged by the flow's final report on extracted wires
and, where named, by sign-off. The drop estimates come from an analysis of the
router's power grid solver with each instance's power from A's sign-off run
and the specified macro figures; it read 0.36 points under sign-off on A, so
only its differences count. The release layout is r14.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Trial
     - Change against the one before
     - What it showed
   * - A
     - The 1.1 flow with the grade's constraints, synthesis at 800 ps
     - Setup +15.3 ps at SS, hold +10.2 ps at FF; 46,175 placed cells, no
       SLVT. Sign-off: setup +19.5, hold +9.7, power 101.5 mW, drop 1.955%
       on VDD and 1.706% on VSS (run r12).
   * - B
     - The ECO stage's SLVT step, at an aim of 15 ps
     - No cell moved, since A ended at +15.3 ps: the step acts only under its
       aim. The layout equals A's.
   * - C
     - The grade's macro grid: M6 straps of 0.16 um at 1.08 um and M7 straps
       of 0.288 um at 2.0 um over every macro and its halo
     - The drop estimate fell from 1.60 to 1.37% on VDD and from 1.56 to
       1.44% on VSS, still peaking over the reorder banks. Setup +15.7 ps,
       44,634 cells. The straps are kept.
   * - D
     - Instead of C: the core's M7 straps at 2.0 um in place of 4.0 um
     - Failed. M7 is the top signal layer, and the first global routes
       overflowed on 1,192 gcell edges (3,180 tracks); setup fell to
       -24.0 ps at global route and -15.8 ps routed. The SLVT step then moved
       501 cells, and fill stopped, since its list held no SLVT filler
       (DPL-0050). The grade's fill list now has the kit's SLVT fillers. D
       was not carried further.
   * - E
     - C with the crossing trim: the clk_cfg chain's end is resized or
       lengthened with BUFx2 to BUFx6f cells until the trees meet within
       8 ps at SS
     - At the clock tree stage the gap was 9.0 ps at SS before the trim and
       0.2 ps after it (the last BUFx4 became a BUFx4f), -6.0 ps at FF; on
       extracted wires 3.8 and -4.1 ps, at the final stage 3.9 and -4.0 ps.
       The chain is 6 BUFx4 and a BUFx4f. A copy with a limit of 0.5 ps
       printed FAIL at the clock tree (8.2 ps), routing (11.3 ps) and final
       (11.5 ps) stages, and the final stage stopped with an error.
   * - F
     - E with the SLVT step at an aim of 25 ps
     - 94 SLVT cells (0.2%), setup +25.0 ps.
   * - G
     - E with the SLVT step at an aim of 35 ps
     - 375 SLVT cells (0.8%), setup +34.8 ps; core to cfg setup rose from
       +20.4 to +46.8 ps, since the step moved the crossing paths' cells too.
   * - H
     - E with the SLVT step at 30 ps, the margin that release 1.1 kept on
       extracted wires (+29.1 ps in r11); commit f15f054
     - 216 SLVT cells (0.5%), setup +29.8 ps, hold +11.3 ps, 44,642 cells.
       Sign-off passed every check but the record, which had no rows of the
       grade yet: setup +33.9 ps at SS, hold +10.9 ps at FF, drop 1.39% on
       VDD and 1.41% on VSS, power 100.9 mW. H is the layout of the release
       (r14), byte for byte. The grade's 8 own checks and 8
       self-tests passed (stage spread 75.2 ps against 160), and so did the
       hand-off views.

Each flow change left the 1.125 GHz grade's ``6_final.def`` equal byte for
byte to r11's (``cmp``, after ``make final THREADS=8``), since every new
setting acts only where the grade sets it.

Sign-off read the drop of H 0.56 points lower on VDD than A's (1.955 to
1.39%), where the estimate of C had shown 0.23 points. H also holds trials E
and the SLVT step, which move little power; why sign-off's figure fell further
than the estimate was not examined. The SLVT trials give the price of margin:
94, 216 and 375 cells for 25, 30 and 35 ps, each under 1% of the cells.
