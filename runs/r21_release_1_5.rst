=====================================================================
r21 The derivative fdeq_lane_compact and both grades, release 1.5
=====================================================================

Release 1.5 adds the derivative ``fdeq_lane_compact``, the lane of release
1.4 in a 263.304 x 51.03 um outline, and keeps both grades and their 1.4
changes as released. Run r20 gives the three layouts that set the
derivative's settings. This record gives the release run, which built all
three levels from one clean checkout.

The release run cloned commit 39bdf43 into an empty folder with an empty
``build/`` and ran, for each level, ``make signoff GRADE=G THREADS=6
SIGNOFF_FLAGS=--record``: the layout, its sign-off, the own checks, the
rehearsal of a metal-only change with its frozen sign-off and, in the grades,
functional change 1 with its sign-off and own checks. Then came ``make
handoff`` (and ``make handoff-base`` in the grades), the self-tests, the
reports and, for the derivative, ``make maps`` and ``signoff run
signoff/fdeq_lane_compact.toml --release -j 4``. The derivative and the
1.125 GHz grade ran side by side, and the 1.25 GHz grade after the derivative.
Later commits change documents, records, the ECO slack map's list of levels,
the tool table and the search of a level's path, none of which is an input of
a layout or a sign-off run.

The derivative
==============

Its layout (``build/fdeq_lane_compact/6_final.def``) has the SHA-256 of run
r20's attempt 3, built in the working folder from the same settings, so the
trial's readings hold for it.

.. code-block:: text

   SIGNOFF PASS fdeq_lane_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38417 die_area_um2=13436
     core_area_um2=12657 cell_area_um2=6876 wire_length_um=2.1383e+05 power_mw=90.789 period_ns=0.88889
     setup_slack_ns=0.035734 hold_slack_ns=0.009944 timed_endpoints=35160 exceptions=2
     excepted_endpoints=0 latency_spread_cycles=0
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1074 of 26222 compare points rest on 20000 random cycles

The release run of the derivative (``signoff run
signoff/fdeq_lane_compact.toml --release -j 4``, 35.7 minutes) compared the
figures that the first run had recorded:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_compact: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Targets, against the base of run r19
   :header-rows: 1
   :widths: 28 26 23 23

   * - Target
     - Specification
     - ``fdeq_lane_compact``
     - ``fdeq_lane`` (r19)
   * - Die
     - 13,436.0 to 13,436.8 um²
     - 263.304 x 51.03 um, 13,436.4 um²
     - 306.18 x 51.03 um, 15,624.4 um²
   * - Setup at SS, both modes
     - at least +25 ps
     - +35.7 ps (shift mode +6,904.9 ps)
     - +29.8 ps
   * - Hold at FF, both modes
     - at least +5 ps
     - +9.9 ps
     - +9.7 ps
   * - Static IR drop
     - 2% per rail
     - VDD 8.95 mV (1.28%), VSS 8.97 mV (1.28%), at reorder bank 3
     - VDD 1.76%, VSS 1.53%
   * - SLVT
     - at most 28% of cells
     - 16 cells, 0.04%
     - none
   * - Stage balance
     - spread within 177.8 ps
     - 127.1 ps
     - 120.8 ps
   * - Spare reach, logic and register
     - 14 and 25 um
     - 13.18 and 22.22 um
     - 13.39 and 22.27 um
   * - Utilization, floorplan and routed
     - 60% at the floorplan
     - 61.1%, 65.50%
     - 52.3%, 55.75%
   * - Placed cells, spares, synthesized
     - reported
     - 43,703, 650, 38,417
     - 43,317, 750, 38,295
   * - Hold buffers
     - reported
     - 1,263
     - 1,205
   * - Wire
     - reported
     - 213,834 um
     - 224,851 um (1.4)
   * - Workload power at TT
     - reported
     - 90.8 mW
     - 90.4 mW
   * - ``clk_cfg`` tree at the crossing registers
     - within 30 ps, at SS and FF
     - 0.5 ps at SS, 0.0 ps at FF
     - 13.9 ps at SS, 1.3 ps at FF
   * - Latency, throughput
     - at most 184 cycles, constant; 1.5 samples per cycle
     - 144 cycles in 12 of 12 runs; 1.5
     - 144; 1.5
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% of 849 lines and 441 branches; 27 of 30, 19 of 20
     - 100%, 100%; 27 of 30, 19 of 20

The area saving is 2,188.0 um² of die, 14.0%. The ``clk_cfg`` tree was
built to ``clk_core``'s insertion delay at the crossing registers: 354.3 and
354.4 ps at SS after the tree stage (0.1 ps apart), and 335.9 and 335.4 ps at
SS, 191.6 ps both at FF, at the final stage on its own parasitics. The
crossing paths (``make report-crossings``, each corner in a session of its
own) keep 107.1 ps of setup and 90.7 ps of hold into ``clk_cfg`` at SS, 131.4
and 68.8 ps into ``clk_core``, and 26.9 and 17.6 ps of hold at FF.

Own checks (``make check-own GRADE=compact``), 11 of 11:

.. code-block:: text

   check-own: eq-clone passed        check-own: check-stages passed
   check-own: eq-final passed        check-own: check-slice passed
   check-own: check-scan passed      check-own: check-latency passed
   check-own: check-xprop passed     check-own: check-spares passed
   check-own: check-slvt passed      check-own: check-floorplan passed
   check-own: supply-sources-check passed
   xprop: the matrix holds the zero reset value in all 104 registers
   # spread 127.1 ps (slowest 804.4, fastest 677.3), limit 177.8 ps
   spares: reach of the logic groups: 13.18 um (limit 14.0)
   spares: reach of the register groups: 22.22 um (limit 25.0)
   latency: PASS: 144 cycles in all 12 runs that print it, at most 184 allowed

The self-tests (``make check-own-selftest GRADE=compact``) passed 15 of 15:
those of the grades, the floorplan check's, the feed points' generator, the
design description's reuse and the maps' summary. ``make handoff
GRADE=compact`` wrote the GDS, LEF, Liberty at SS and FF (each in a session
of its own), netlist, SPEF and SDC, and the view summary passed on them; its
self-test failed on a LEF with a changed outline and on output registers
clocked a period early, as it must.

The hold buffers (``make report-hold``) number 1,263, 4.8% over the base's
1,205: 304 of them on the crossing paths, 421 on scan links, 44 at register
file inputs and 494 on data paths (3 of them on trees shared with scan
links). The feed points carry 129.7 mA on VDD,
4.05 mA on average and 10.70 mA at most, at the strap at x = 65.652 um
beside reorder bank 0 (``make report-straps``).

Rehearsal
---------

``eco/fdeq_lane_compact.rehearsal.changes`` takes the ``INVx2`` cells of
logic groups 13_1 and 14_1 onto the D net of
``u_bin_weight.u_direct_hi.product_im[18]``, the register that the 1.125 GHz
grade's rehearsal takes. The stage ran in 20 s.

.. code-block:: text

   u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D 278.9 234.5
   SIGNOFF PASS fdeq_lane_compact_metal: 30 passed; not applicable: antenna, levels, faults, record
   frozen: base_layers, pins, pin_order, outline, clock_tree, logic, layer/V7, layer/M8, layer/V8, layer/M9 pass
   cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 5

The pair costs 44.4 ps at the pin, against 31.0 ps in the 1.125 GHz grade
(r17). The five nets of the change hold 27.3 um of routed wire on M1 to M4, and no other net moved.

ECO slack map
-------------

``make eco-map ECO_MAP_RUN=r21`` timed each level's routed layout with the
parasitics of its last sign-off run, one corner a session, and wrote
``doc/eco_slack_map.rst`` with the derivative beside both grades. The costs
come from the three rehearsals of this run: C = 44.4 ps and N = 22.2 ps in the
derivative, C = 31.0 and 40.7 ps in the grades as in run r17. One spare gate
fits by metal alone in 28 of the derivative's 35 groups, against 32 and 23 of
35 in the grades; the other 7 fall in the resize class and none needs new base
layers. The derivative's tightest group is weighting stage 4 (products), at
+34.2 ps of setup at SS.

The grades
==========

Both grades ran the same steps as in run r19, with the scripts of this
release: the stages read the grade's settings from ``SETTINGS_DIR``, the
floorplan and spare checks take the grade's outline and grids from the
``Makefile``, and the feed points come from ``signoff/fdeq_lane.supply.toml``.
None of this changed a layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - ``fdeq_lane`` (1.125 GHz)
     - ``fdeq_lane_1250`` (1.25 GHz)
   * - Base sign-off
     - SIGNOFF PASS, 29 passed; setup +29.8 ps, hold +9.7 ps, 90.4 mW
     - SIGNOFF PASS, 29 passed; setup +33.6 ps, hold +10.8 ps, 101.1 mW
   * - Own checks, self-tests
     - 9 of 9; 11 of 11
     - 9 of 9; 11 of 11
   * - Rehearsal sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Functional change 1 sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Change's own checks, self-tests
     - 9 of 9; 5 of 5
     - 9 of 9; 5 of 5
   * - Hand-off views (1.4 and 1.3), view self-test
     - summary PASS on both; self-test fails as it must
     - summary PASS on both; self-test fails as it must

The checksums (``make checksums``: DEF whole, GDS without its time stamps)
of all six layouts equaled those of run r19's checksum files, 12 of 12, in
the release clone.

The release clone's folder, with its checksum files, logs and the DRC report,
was lost when the machine was shut down after the run; the figures of this
record were copied out of it before. To keep the checksums on record, a second
fresh clone, of commit 019aa8c, rebuilt the six layouts with ``make final
metal fix1 checksums GRADE=G THREADS=6``, both grades side by side in 17
minutes. The commits after 39bdf43 change no input of a layout stage, and the
stages' stamps, which hash their inputs' content, rebuilt from nothing. It
gave (``build/NAME_fix1/reports/checksums.txt``):

.. code-block:: text

   d5be109f3949f0849d0fab3f15230852bbf42f16e89ea3272e5e6d26cfb83db5  build/fdeq_lane/6_final.def
   0f61c1a9f098edfb5d4d06068cd94f3183e155e5100fb2e6554af7a7da654f2c  build/fdeq_lane_metal/6_final.def
   5a9ac7c52f6c8251c7ed11879b3a7b0b9b29f4c221163e1a3dce03e9f33e7d81  build/fdeq_lane_fix1/6_final.def
   b1f612adf050592d06bb95b84db7bfc986168d5f0cef4973366c6d329077daf6  build/fdeq_lane/6_final.gds  (111 time stamps left out)
   5ab279e484b22a025c5feda093fa51fe3c041fb73b6bae3b898ce130eee626a8  build/fdeq_lane_metal/6_final.gds  (111 time stamps left out)
   3197f2eb34c1b34db01c62d04ca3a274c01efc364badb0fe041bbbc68fdb8577  build/fdeq_lane_fix1/6_final.gds  (111 time stamps left out)
   07b9a713673465418fb9f941875439cc7c29e206d2acffe4203dd056a7327e54  build/fdeq_lane_1250/6_final.def
   9737fc3e9d0a5c7c1b3e9765319900fe3c3d1cace164669d8ead594b2c12775e  build/fdeq_lane_1250_metal/6_final.def
   731782df9f32a014b86331b8c3612b52542d26c49b456ff3ff6f5e2996d47971  build/fdeq_lane_1250_fix1/6_final.def
   71e1b3e48cc6b25e6eb965e9fcac8d530b0444687324b4555098dd70eddcf172  build/fdeq_lane_1250/6_final.gds  (155 time stamps left out)
   198b6fe77b5cd5d65597145589807d01768af69652a539ae86fdf0ab37b5318f  build/fdeq_lane_1250_metal/6_final.gds  (155 time stamps left out)
   73891140d693d08066304940925e6f1d25e022d82eee492d0909f7b3ffcbe9e1  build/fdeq_lane_1250_fix1/6_final.gds  (155 time stamps left out)

Ten of these stand in run r19's record (the bases' DEF and GDS, the
rehearsals' DEF and the changes' DEF and GDS, to 16 hex digits) and equal it.
The rehearsals' GDS checksums are not in that record; the release clone
compared them with r19's checksum files.

The derivative's layout and rehearsal were rebuilt the same way (``make final
metal GRADE=compact THREADS=6``) twice: in the clone of 019aa8c and in a fresh
clone of the release commit 39bdf43 itself. Both builds gave the same
checksums:

.. code-block:: text

   e1c700b49fc3ed8e58454c9c14e9a74e2977b15eb81ee3f669906dbb307f6c52  build/fdeq_lane_compact/6_final.def
   2a07d74fb8feb0c1e6c50241d3ca6b33a9f617febfe57643881154110e69605e  build/fdeq_lane_compact_metal/6_final.def
   0edfa64586c6ff9c7e40d89706ab188a18935f15d7ece571aedeb933d4b754a8  build/fdeq_lane_compact/6_final.gds  (126 time stamps left out)
   ebe1656fc406f265ff3164b69d7374b7ed53ac74463e647eeeb8420d087e5228  build/fdeq_lane_compact_metal/6_final.gds  (126 time stamps left out)

The release clone's own derivative checksums were compared with attempt 3's
layout but not copied out, so these two rebuilds cannot be compared with them;
they show that the release commit rebuilds the derivative to the same bytes
each time.

DRC
===

Sign-off's DRC checks 36 of the derivative's 162 windows of 10 um in each
run, and its own draw passed. Further seeds were chosen by starting sign-off
runs and reading the windows that each would draw
(``scripts/drc_seed_windows.py --target``, seeds 1 to 30), counting first the
126 windows of the macro block and the east band (columns 6 to 26). Nine of
them were drawn in full in the release clone with ``make drc-seeds
GRADE=compact``, two at once on two cores each. Every draw passed:

.. code-block:: text

   seed     verdict  checked   new  union  union %  seconds
   default  pass          36    36     36     22.2     1365
   1        pass          36    26     62     38.3     1807
   2        pass          36    20     82     50.6     1778
   4        pass          36    19    101     62.3     1682
   3        pass          36     9    110     67.9     1642
   5        pass          36     9    119     73.5     1661
   8        pass          36     9    128     79.0     1581
   20       pass          36     6    134     82.7     1295
   13       pass          36     3    137     84.6     1172
   16       pass          36     3    140     86.4     1243

   First seed to check each window ('.' for none), column 0 at the west edge
     row 5 .61.00203248213932.70420110
     row 4 .13111061.6200.780130240231
     row 3 105203.00.42446141.02150301
     row 2 300140560..0211231.51311009
     row 1 3.0036292083021323.10602453
     row 0 0.00527.6..1356.7.7.755.302

Windows never drawn: 22 of 162, as column and row.

* Over the macro columns (columns 6 to 10 and 14 to 18): (6, 3), (7, 0),
  (9, 0), (9, 2), (9, 3), (9, 4), (10, 0), (10, 2), (14, 4), (15, 0), (17, 0),
  (18, 1), (18, 2), (18, 3) and (18, 5). Most of their area is register file,
  halo or hold-buffer strip.
* In the east band: (19, 0) and (23, 0).
* In the west band: (0, 4), (0, 5), (1, 0), (1, 1) and (3, 5).

The other seeds of the screening were not drawn in the release clone. Before
seeds 13 and 16 were drawn, none of them would have added more than five
windows of the macro block and the east band.

Further draws over the 22 windows
---------------------------------

After the release clone was lost, the fresh clone of the release commit
39bdf43 that rebuilt the derivative (checksums above) screened seeds 6 to 100,
leaving out those already drawn, with the 22 windows as the target
(``scripts/drc_seed_windows.py --target``). The screening's first batch
exposed a fault in the script: it took the grades' 38 windows for the first
runs, so on the derivative's 36 it would have waited out its time limit and
then read two windows that do not exist. Commit a5cd9a8 takes the count from
each run's own die. Eight seeds (49, 21, 40, 18, 30, 95, 63, 64), chosen
greedily, reached 20 of the 22; no seed up to 100 drew window (9, 0) or
(18, 1). Counting how often each window fell in the 91 screened seeds shows
that sign-off's draw is not uniform: a window of the macro columns (columns 6
to 10 and 14 to 18) fell in 7 of the 91 seeds at the median, one of the rest
of the die in 24.5. A second
screening of seeds 101 to 300 with only those two windows as the target found
(18, 1) in seeds 119, 126, 134 and 258 and (9, 0) in 203, 214, 268 and 271.
Seeds 119 and 203 were drawn with the eight others (``make drc-seeds
GRADE=compact DRC_SEEDS="49 21 40 18 30 95 63 64 119 203"``), and every draw
passed:

.. code-block:: text

   seed     verdict  checked   new  union  union %  seconds
   49       pass          36    36     36     22.2      792
   21       pass          36    25     61     37.7      795
   40       pass          36    24     85     52.5      808
   18       pass          36    16    101     62.3      796
   30       pass          36    11    112     69.1      788
   95       pass          36     9    121     74.7      752
   63       pass          36     4    125     77.2      763
   64       pass          36     6    131     80.9      771
   119      pass          36     5    136     84.0      552
   203      pass          36     3    139     85.8      528

   First seed to check each window ('.' for none)
     row 5 1.3021.300.1214..723.1..503
     row 4 2212119211.01045.3.00042020
     row 3 204304521071506.23305453331
     row 2 2912628.4540302.43302082812
     row 1 102016530.00101.0581.724014
     row 0 001.02.0192800.631.772.007.
     0 = seed 49, 1 = seed 21, 2 = seed 40, 3 = seed 18, 4 = seed 30,
     5 = seed 95, 6 = seed 63, 7 = seed 64, 8 = seed 119, 9 = seed 203

   PASS: 10 of 10 seeds read, 139 windows checked in all of 162

Each of the 22 windows that the release clone's draws did not reach is
checked by one of these draws, so every one of the derivative's 162 windows
passed sign-off's deck in at least one draw: 140 in the release clone and the
other 22 on the rebuilt layout of the same commit. The release clone's own
layout checksums were not kept (see above), so the rebuilt layout stands in
for it by its repeatable checksums.

CI
==

A clean clone of commit c998002, whose later commits change only this
record, ran ``.ci/run`` with an empty HOME while the derivative's checksum
rebuilds ran beside it, and ended in 936 s (15.6 minutes):

.. code-block:: text

   ci: ci-signoff passed
   ci: place-ci passed
   ci: eq passed
   ci: early passed
   ci: check-floorplan passed
   ci: check-spares-placed passed
   ci: check-floorplan-selftest passed
   ci: ci-signoff@1250 passed
   ci: place-ci@1250 passed
   ci: eq@1250 passed
   ci: early@1250 passed
   ci: check-floorplan@1250 passed
   ci: check-spares-placed@1250 passed
   ci: fix1-sources-check passed
   ci: ci-signoff-fix1 passed
   ci: fix1-scope passed
   ci: ci-signoff-fix1@1250 passed
   ci: fix1-scope@1250 passed
   ci: place-ci@compact passed
   ci: eq@compact passed
   ci: early@compact passed
   ci: check-floorplan@compact passed
   ci: check-spares-placed@compact passed
   23 passed, 0 failed

   design reuse: designs/fdeq_lane_compact.json names the RTL, bench, clocks and resets of
   designs/fdeq_lane_fix1.json (24 files), and only its own layout settings (flow/fdeq_lane_compact/setup.tcl)

A second clean clone, of commit d8eb033 (after the further DRC draws; the
commit after it adds only this paragraph), ran ``.ci/run`` with an empty HOME
alone on the machine and gave the same 23 steps, 23 passed and 0 failed, in
771 s (12.9 minutes).

The derivative adds five steps and the design reuse check, which holds its
design description to functional change 1's, whose design and bench steps
CI already runs (DR-36). Its sign-off, own checks and rehearsal are left to
``make signoff GRADE=compact``, its views to ``make handoff GRADE=compact``
and the further DRC draws to ``make drc-seeds GRADE=compact``, as the README
says.
