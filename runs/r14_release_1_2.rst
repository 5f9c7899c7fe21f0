==============================================================
r14 Sign-off of both grades from a clean checkout, release 1.2
==============================================================

This run rebuilt both grades from a fresh clone of commit 92af0a6 with an empty
``build/`` and the threads pinned. The two grades ran side by side in the same
clone, the 1.25 GHz one started five minutes after the other, each with
``make signoff GRADE=G THREADS=8 SIGNOFF_FLAGS=--record``, then
``make handoff``, the reports (``report-power``, ``report-straps``,
``report-hold``, ``report-crossings``, ``readings``) and the self-tests
(``check-own-selftest``, ``check-views-selftest``,
``report-straps-selftest``). The release runs, ``signoff run
signoff/fdeq_lane.toml --release`` and ``signoff run
signoff/fdeq_lane_1250.toml --release``, followed in the same clone, each with
``-j 7`` and a folder of its own. The grade readings (``make grade-readings
READING_STAGE=6_final``) read each final layout with its sign-off parasitics
for the leakage at SS. Commit 65eecd5 changed only the crossing report, which
was run again in the clone (below); later commits change only documents.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ``fdeq_lane`` (1.125 GHz)
     - ``fdeq_lane_1250`` (1.25 GHz)
   * - ``make signoff``
     - 33 minutes, SIGNOFF PASS, 29 passed
     - 37 minutes, SIGNOFF PASS, 29 passed
   * - Own checks, self-tests
     - 8 of 8, 8 of 8
     - 8 of 8, 8 of 8
   * - ``make handoff``, view summary
     - PASS
     - PASS
   * - ``--release``
     - 25 minutes, SIGNOFF PASS, 30 passed, record 17 of 17
     - 32 minutes, SIGNOFF PASS, 30 passed, record 17 of 17

Some lines of the grade's sign-off::

   PASS  slack        36 of 36 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 726 s
   PASS  drc          3 of 3 items passed, 976 s
           note: the deck ran on 38 of the die's 186 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1003 s
   PASS  rtl          7 of 7 items passed, 1509 s
           note: not a full proof: 1061 of 26379 compare points rest on 20000 random cycles (...)
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=40123 die_area_um2=15624
            core_area_um2=14752 cell_area_um2=6975.1 wire_length_um=2.3742e+05 power_mw=100.88 period_ns=0.8
            setup_slack_ns=0.033919 hold_slack_ns=0.010914 timed_endpoints=35088 exceptions=2
            excepted_endpoints=0 latency_spread_cycles=0
   SIGNOFF PASS fdeq_lane_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release runs printed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rtl          7 of 7 items passed, 1909 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check held the run's figures to the ``runs/signoff.csv`` that the
grade's ``make signoff`` had just written.

The 1.125 GHz grade rebuilt the layout of release 1.1: its ``6_final.def``
equals r11's byte for byte, and ``--record`` left its 15 rows of
``runs/signoff.csv`` unchanged. The grade's 15 rows were added by its own
``--record``, so the file holds both names.

The two grades against each other
=================================

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (r11, rebuilt here)
     - 1.2 grade 1250
   * - Period of ``clk_core``
     - 888.89 ps
     - 800.0 ps
   * - Setup slack at SS, both modes
     - +34.6 ps
     - +33.9 ps
   * - Hold slack at FF, both modes
     - +10.1 ps
     - +10.9 ps
   * - Synthesized cells (sign-off's count)
     - 38,295
     - 40,123
   * - Placed cells, macros aside
     - 42,442
     - 44,642
   * - SLVT cells
     - 0
     - 216 (0.48%)
   * - Hold buffers in the final netlist
     - 1,199
     - 1,203
   * - Cell area, utilization
     - 6,691.5 um², 55.0%
     - 6,975.1 um², 56.9%
   * - Total wire length
     - 220,879 um
     - 237,415 um
   * - Workload power at TT
     - 90.2 mW
     - 100.9 mW
   * - Leakage at SS, cells (register files' Liberty 1.031 mW apart)
     - 0.468 mW
     - 0.508 mW
   * - Static drop VDD, VSS
     - 1.76%, 1.53%
     - 1.39%, 1.41%
   * - Current per M9 feed point, mean and most (VDD)
     - 3.39 and 8.24 mA
     - 3.79 and 11.78 mA
   * - Clock skew, port skew, clock slew at TT
     - 52.0 ps, 11.5 ps, 30.8 ps
     - 40.7 ps, 15.8 ps, 35.2 ps
   * - Trees at the crossing registers, SS and FF
     - 2.4 and -0.1 ps apart (limit 30)
     - 3.9 and -4.0 ps apart (limit 8)
   * - Stage spread, routed at SS
     - 113.0 ps (limit 177.8)
     - 75.2 ps (limit 160.0)
   * - Latency, throughput
     - 144 cycles, 1.5
     - 144 cycles, 1.5
   * - Scan chains (1 to 15, and the clk_cfg chain 0)
     - 534 to 565, 87
     - 536 to 565, 87
   * - Coverage, mutants
     - 100% and 100%; 90% and 95%
     - 100% and 100%; 90% and 95%

.. list-table:: Workload power at TT by group, in mW (``make report-power``)
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1
     - 1250 cells
     - 1250
   * - register files, Liberty tables
     - 8
     - 49.609
     - 8
     - 54.958
   * - registers
     - 8,372
     - 10.330
     - 8,376
     - 11.555
   * - logic
     - 32,251
     - 6.288
     - 34,566
     - 7.671
   * - clock tree
     - 620
     - 3.815
     - 497
     - 4.251
   * - hold buffers
     - 1,199
     - 0.143
     - 1,203
     - 0.162
   * - register files, specified figures
     -
     - 20.0
     -
     - 22.28
   * - all
     -
     - 90.2
     -
     - 100.9

.. list-table:: SLVT cells of the grade by unit, after the ECO stage
   :header-rows: 1

   * - Unit
     - SLVT
     - Cells
     - Share
   * - ``bin_weight``
     - 169
     - 9,353
     - 1.8%
   * - ``inv_fft``
     - 21
     - 10,862
     - 0.2%
   * - ``fwd_fft``
     - 19
     - 10,989
     - 0.2%
   * - ``cfg_axi``
     - 4
     - 624
     - 0.6%
   * - ``iq_matrix``
     - 3
     - 4,223
     - 0.1%
   * - all
     - 216
     - 44,642
     - 0.48%

Every other unit has none. The SLVT step also moved hold buffers on the
``scan_in[0]`` path into ``cfg_axi``, the grade's worst path into ``clk_cfg``
registers, since their path was under 30 ps of setup.

Crossings
=========

The clock tree stage of the grade trimmed the end of the ``clk_cfg`` delay
chain (the last BUFx4 became a BUFx4f) and left the trees 0.2 ps apart at SS
and -6.0 ps at FF on placement estimates. At the final stage they are 3.9 and
-4.0 ps apart. The crossing paths, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Path, check
     - After the clock tree (``3_cts_crossings.txt``)
     - Final, all paths (``crossings_*.txt``)
     - Final, from registers
   * - clk_core to clk_cfg, setup at SS
     - +197.8
     - +38.0
     - +220.5
   * - clk_core to clk_cfg, hold at FF
     - -50.0
     - +21.5
     - +21.5
   * - clk_cfg to clk_core, setup at SS
     - +64.8
     - +80.6
     - +80.6
   * - clk_cfg to clk_core, hold at FF
     - -32.1
     - +24.6
     - +24.6

Hold is repaired only in the ECO stage, so the clock tree stage's hold figures
are before any repair. The worst path from ``clk_core`` into ``clk_cfg``
registers starts at the port ``scan_in[0]``, whose input delay counts from
``clk_core``, and sign-off times it at +36.8 ps; the paths from ``clk_core``
registers keep +220.5 ps. The 1.1 figure of +107.2 ps at 888.89 ps, which the
plan of the grade scaled to about +18 ps, was that same port path, read
before the report counted the port budgets on the extracted wires; counted
again it is +116.7 ps for 1.1 (+430.3 ps from registers). The crossing
report reads the SDC again after the SPEF since commit 65eecd5, and the
figures above come from it.

Hold and correlation
====================

``make readings`` on the grade (with its sign-off's FF parasitics): the
extracted wires read every endpoint under 40 ps of hold within 4.8 ps of
sign-off (4.3 ps in 1.1), placement estimates up to 39.8 ps and global routes
up to 28.9 ps more hopeful at the register file inputs. The ECO's aim of
10 ps therefore keeps sign-off's hold at 5 ps or more, and it ended at
+10.9 ps. Of the 8,005 scan links, 156 took hold buffers (197 buffers), all
across leaf groups.

Drop and supply current
=======================

The grade's drop is 1.39% on VDD and 1.41% on VSS, against 1.955% and
1.706% with the 1.1 grid (run r12), with the M6 and M7 straps over the
macros. Each M9 feed point delivers 0.99 to 11.78 mA on VDD (mean 3.79 mA,
144.1 mA in all) and 0.82 to 11.01 mA on VSS (``make report-straps``); the
highest are the straps over the register file columns.

Views
=====

``make handoff GRADE=1250`` wrote the grade's GDS, LEF, Liberty at SS and FF,
netlist, SPEF and SDC into ``build/fdeq_lane_1250/handoff/``, the SDC with
``set core_period 800``. The view summary passed at both corners, each port
referred to the clock at its own registers and each arc read at 4 fF, a
60 ps clock edge and the BUFx2 driver's input edge (34 ps at SS, 17 ps at
FF). At SS the grade's ``out_*`` clock-to-output is 220.2 ps from its
registers' clock against 445.0 ps inside, and its ``in_*`` setup 234.0 ps
against 355.0 ps.

Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Cover in this run
   * - DR-14
     - No stage was added, so the grade's schedule is 1.1's. Sign-off's bench
       check passed all 16 items at 800 ps, ``+test=matrix`` and
       ``+test=swap`` among them, and the latency is 144 cycles in every run
       of both grades.
   * - DR-15
     - The trees met within 3.9 ps at SS (limit 8), and the crossing slack
       both ways is in the table above, after the clock tree and at the end.
       Sign-off's ``crossings`` and ``slack`` checks passed in both modes.
   * - DR-16
     - The readings of r12 covered every endpoint under 89 ps in r11; the
       grade closed at +33.9 ps with 216 SLVT cells.
   * - DR-17
     - No cut; the grade's stage spread is 75.2 ps, routed at SS, against
       160 ps (``check-stages``).
   * - DR-18
     - Sign-off's ``ir`` check passed at 1.39% and 1.41%; the power split
       and the current of each feed point are above.

Open
====

* DRC ran on a draw of 38 of the 186 windows for each grade. The grade's
  macro grid adds M6 and M7 straps over the register files, where the draws
  of 1.1 seldom fell (r11). Twelve draws of the grade's layout in the same
  clone (``make drc-seeds GRADE=1250 DRC_SEEDS="default 1 ... 11"``, four at
  once on 3 cores each) all passed and saw 159 of the 186 windows. The 27
  unseen windows lie mostly over the register file columns (columns 9, 10,
  12, 13, 17, 18, 20 and 21 of the report's grid), so the new straps there
  are checked only where a window reached them. The vias they use are the
  ones the core grid uses everywhere else.
* The register files' typical-only views make every figure that touches them
  an estimate, as in 1.1.
* Sign-off's rtl check leaves 1,061 compare points of the grade on random
  cycles, covered by the chain of proofs with ``scan_en`` at 0.
