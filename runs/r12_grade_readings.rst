==============================================
r12 Readings of the lane at the 1.25 GHz grade
==============================================

The 1.25 GHz grade, ``fdeq_lane_1250``, runs ``clk_core`` at 800 ps. Before
the flow changed, this run timed the released 1.1 layout at 800 ps and ran the
1.1 flow as it stood with the grade's constraints, and read what fails, what
the failing paths are made of, what LVT sizing and SLVT would gain, the paths
at the ports, the power and the drop. Run r13 records the trials that
followed, and r14 the release.

What was read
=============

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layout
     - How it was made and read
   * - 1.1 at 800 ps
     - The r11 layout of commit e38def6 (``6_final.odb``) with the SS and FF
       parasitics of its sign-off run, timed with the grade's SDC
       (``CORE_PERIOD_PS=800``)
   * - A, global placement
     - The 1.1 flow of commit 8da668f with the grade's build choice of commit
       01263cb (``make final GRADE=1250``): synthesis at 800 ps, then the
       stages of 1.1 unchanged. ``2_1_global.odb``, placement estimates, ideal
       clocks.
   * - A, final
     - The same run's ``6_final.odb``, with the SS and FF parasitics of a
       sign-off run on it (``signoff run signoff/fdeq_lane_1250.toml --only
       slack,clocks,electrical,sdc,power,ir,corners,parasitics``)

The readings come from ``make grade-readings`` (``flow/stages/grade_readings.tcl``
of commit f15f054) with ``READING_REPAIR=1`` for the two trials, which change
only the copy in memory. Endpoints are register and register file inputs and
ports; a stage is named from the endpoint register. The aim is 10 ps of setup
at SS. The power split comes from ``make report-power``
(``scripts/power_groups.py``), the current per feed point from
``scripts/strap_currents.py``.

The 1.1 layout at 800 ps
========================

Worst setup at SS is -54.8 ps and the total negative slack -20,436.7 ps. 662
endpoints fail, and 736 are under the aim: every endpoint that had less than
about 89 ps in r11.

.. list-table:: Endpoints under 10 ps at SS, by stage (r11 layout at 800 ps)
   :header-rows: 1

   * - Stage
     - Under 10 ps
     - Failing
     - Worst (ps)
     - TNS (ps)
   * - weighting stage 4, products
     - 166
     - 159
     - -54.8
     - -5,882.7
   * - inverse step 4 rotator products
     - 46
     - 42
     - -54.4
     - -1,345.7
   * - ``iq_matrix``, control and matrix registers
     - 65
     - 56
     - -52.7
     - -1,713.7
   * - forward step 3 rotator products
     - 49
     - 44
     - -50.3
     - -1,327.5
   * - forward step 1 rotator products
     - 44
     - 40
     - -49.3
     - -1,335.8
   * - weighting stage 6, sum and rounding
     - 13
     - 13
     - -48.1
     - -358.4
   * - inverse step 2 rotator products
     - 46
     - 42
     - -47.8
     - -1,192.8
   * - inverse step 4 rotator sum
     - 48
     - 46
     - -47.6
     - -1,709.9
   * - inverse step 2 rotator sum
     - 44
     - 43
     - -46.6
     - -1,340.6
   * - forward step 1 rotator sum
     - 47
     - 47
     - -44.5
     - -1,522.2
   * - forward step 3 rotator sum
     - 44
     - 44
     - -36.7
     - -1,329.7
   * - inverse step 2 butterfly
     - 34
     - 34
     - -35.2
     - -622.1
   * - inverse step 4 butterfly
     - 13
     - 12
     - -34.3
     - -312.6
   * - weighting stage 5, post-adds
     - 27
     - 19
     - -33.7
     - -272.4
   * - ``inv_fft``, control registers
     - 2
     - 1
     - -19.5
     - -19.5
   * - ``cfg_core``, registers
     - 14
     - 10
     - -17.2
     - -70.8
   * - forward step 0 butterfly
     - 8
     - 4
     - -16.1
     - -54.8
   * - inverse step 0 butterfly
     - 12
     - 2
     - -14.8
     - -21.1
   * - forward step 3 butterfly
     - 6
     - 3
     - -1.5
     - -4.0
   * - forward step 2 butterfly
     - 2
     - 1
     - -0.5
     - -0.5
   * - forward step 5 butterfly
     - 6
     - 0
     - 0.3
     - 0.0

By unit, ``inv_fft`` holds 222 failing endpoints, ``bin_weight`` 191,
``fwd_fft`` 183, ``iq_matrix`` 56 and ``cfg_core`` 10. 17 of the 24
arithmetic stages fail, one more than the plan's estimate (DR-16).

What the failing paths are made of. The 662 failing paths hold 21.2 cells
each; the cells give 99% of the delay after the clock pin and the wires 1%.
The cells' nets have a median fanout of 2 (95th percentile 7, most 43). 69%
of the cells are of drive strength 1 and 30% of strength 2, and all 14,006
are LVT. So the misses are logic depth at small drive, not wire or fanout.

.. list-table:: Trials on the r11 layout at 800 ps, setup at SS
   :header-rows: 1

   * - Trial
     - Worst (ps)
     - TNS (ps)
     - Under 10 ps
   * - As timed
     - -54.8
     - -20,436.7
     - 736
   * - LVT sizing alone (no buffers, no moves)
     - -48.0
     - -17,948.7
     - 719
   * - SLVT moves, then moves back where the slack allows
     - +10.1
     - 0.0
     - 0

.. list-table:: SLVT cells that close the r11 layout at 800 ps to 10 ps, by unit
   :header-rows: 1

   * - Unit
     - SLVT cells
     - Cells
     - Share
   * - ``bin_weight``
     - 934
     - 7,939
     - 11.8%
   * - ``inv_fft``
     - 458
     - 10,622
     - 4.3%
   * - ``fwd_fft``
     - 402
     - 10,664
     - 3.8%
   * - ``iq_matrix``
     - 238
     - 4,074
     - 5.8%
   * - ``cfg_core``
     - 21
     - 981
     - 2.1%
   * - ``bin_store``, ``coef_store``
     - 5
     - 1,524
     - 0.3%
   * - all
     - 2,058
     - 42,442
     - 4.85%

Paths at the ports and between the clocks of the r11 layout at 800 ps, worst
setup at SS and hold at FF: clk_core to clk_cfg +29.4 and +29.0 ps, clk_cfg
to clk_core +97.5 and +23.8, sample inputs +134.8 and +18.4, core reset
+132.6 and +27.4, configuration reset +296.0 and +19.1, AXI4-Lite inputs
+214.6 and +15.4, sample outputs +177.8 and +44.3, AXI4-Lite outputs +571.2
and +25.0, register file inputs +115.2 and +26.5, register file outputs
+392.6 and +142.7. The crossing setup keeps 29.4 ps, more than the 18 ps that
the plan estimated, since the clk_cfg tree of r11 happened to sit near the
core tree. Leakage at SS is 1.499 mW, 1.031 of it the register files'
Liberty figure and 0.468 mW in the cells.

The grade built with the 1.1 flow (A)
=====================================

Synthesis at 800 ps gives 40,131 cells and 7,140.3 um² (38,303 and 6,942.9 at
888.89 ps, ``tools/logs/synthesis_1250.txt``).

At global placement the worst register endpoint misses by 7.6 ps (weighting
stage 4, with 42 endpoints under 10 ps and 13 failing; inverse step 2 rotator
products -7.5 ps). 14 register endpoints fail, and the port ``scan_out[0]``,
which reads -91.7 ps there and +161 ps in sign-off, once the later stages
have repaired it. The failing paths are all LVT, 19.1 cells a path at
strength 1 (64%) and 2 (36%). The placement stage's LVT
repair (sizing, buffering, cell moves) took the worst slack from -13.7 to
+21.4 ps against its 20 ps margin, and the 1.1 flow ended with 46,175 placed
cells and no SLVT cell. The trial of SLVT moves at global placement needed
112 cells (0.27%); LVT sizing alone there left the port path at -79.4 ps.

.. list-table:: Sign-off of A (partial run: slack, clocks, power, drop)
   :header-rows: 1

   * - Figure
     - A at 800 ps
     - r11 at 888.89 ps
   * - Setup at SS (ps)
     - +19.5
     - +34.6
   * - Hold at FF (ps)
     - +9.7
     - +10.1
   * - Workload power at TT (mW)
     - 101.5
     - 90.2
   * - Drop VDD / VSS
     - 1.955% / 1.706%
     - 1.76% / 1.53%
   * - Leakage at SS (mW, cells)
     - 0.513
     - 0.468 (r11 layout read at SS)

.. list-table:: Power of A at TT by group, in mW (``make report-power``)
   :header-rows: 1

   * - Group
     - r11 cells
     - r11
     - A cells
     - A
   * - register files (table)
     - 8
     - 49.609
     - 8
     - 54.954
   * - registers
     - 8,372
     - 10.330
     - 8,375
     - 11.492
   * - logic
     - 32,251
     - 6.288
     - 35,779
     - 7.919
   * - clock tree
     - 620
     - 3.815
     - 680
     - 4.684
   * - hold buffers
     - 1,199
     - 0.143
     - 1,341
     - 0.174
   * - specified macro figures
     -
     - 20.0
     -
     - 22.28
   * - all
     -
     - 90.2
     -
     - 101.5

Every group rose with the clock, by 11 to 26%, and the drop with them, by
0.2 points on VDD (DR-18). The drop peaked at the reorder banks (32x46), each
of which draws about 9 mW on 6 by 17 um: 13.7 mV at ``u_bank1`` and
``u_bank0`` on VDD, against 9.4 mV at the worst standard cell. Each M9 feed
point delivered 1.0 to 9.2 mA on VDD (mean 3.8, 145 mA in all).

Paths at the ports of A, final, at SS and FF: clk_core to clk_cfg +31.3 and
+26.8 ps, clk_cfg to clk_core +112.6 and +24.2, sample inputs +83.9 and
+27.2, core reset +99.1 and +30.0, AXI4-Lite inputs +217.2 and +16.2, sample
outputs +158.5 and +52.9, register file inputs +155.2 and +19.3, register file
outputs +386.3 and +157.9.

What the readings decided
=========================

* No stage needs a cut. The grade synthesized at its own period closes with
  LVT repairs, and the 1.1 layout itself would close with 4.85% SLVT, far
  under the cap of 28%. The RTL stays as released (DR-14, DR-16, DR-17).
* SLVT is cheap where it is needed: it buys the setup margin of 1.1 for a few
  hundred cells, a step in the ECO stage on extracted wires (run r13).
* The crossing kept 29 to 31 ps of setup at SS, but only because the trees
  happened to meet within a few ps. The flow had accepted 30 ps, so the grade
  needs its own balance limit (DR-15).
* The drop is the reorder banks' local grid: strengthen the grid over the
  macros, below M9 (DR-18).
* The register files' clock lead stays: their inputs keep over 115 ps of
  setup at SS even on the 1.1 layout at 800 ps, and their read paths over
  380 ps of setup and 140 ps of hold.
