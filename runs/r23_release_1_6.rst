=====================================================================
r23 The derivative fdeq_lane_sixmacro and all released levels, release 1.6
=====================================================================

Release 1.6 adds the derivative ``fdeq_lane_sixmacro``, the lane of release
1.4 with both coefficient pages of a bin half in one 64x64 macro, in a
247.32 x 51.03 um outline, and keeps both grades, their 1.4 changes and the
compact as released. Run r22 gives the layouts that set the derivative's
settings. This record gives the release run, which built all four levels
from one clean checkout.

The release run cloned commit 37b4b9b into an empty folder with an empty
``build/`` and ran, for each level, ``make signoff GRADE=G THREADS=T
SIGNOFF_FLAGS="--record -j 3"`` (T = 4 for the grades, 3 for the derivatives),
all four side by side: the layout, its sign-off, the own checks, the
rehearsal of a metal-only change with its frozen sign-off and, in the grades,
functional change 1 with its sign-off and own checks. Then came ``make
handoff`` (and ``make handoff-base`` in the grades), the views' and own
checks' self-tests and the checksums, and for the six-macro derivative
``signoff run signoff/fdeq_lane_sixmacro.toml --release -j 4``, the reports,
``make maps`` and ``make synth-trials``. Later commits change documents,
records, the tool table and the ECO slack map, none of which is an input of a
layout or a sign-off run.

Sign-off's lock check is not applicable in the release clone, which has no
locked limits' source folder beside it, so each base sign-off
counts 28 passed where run r21 counted 29. The lock check passed in the
working checkout with the same locked limits (run r22, 3 of 3).

The six-macro derivative
========================

Its layout (``build/fdeq_lane_sixmacro/6_final.def``) has the SHA-256 of run
r22's attempt 3, built in the working folder from the same settings, so the
trial's maps and readings hold for it.

.. code-block:: text

   SIGNOFF PASS fdeq_lane_sixmacro: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38198 die_area_um2=12621
     core_area_um2=11875 cell_area_um2=6753.6 wire_length_um=1.922e+05 power_mw=71.476 period_ns=0.88889
     setup_slack_ns=0.036662 hold_slack_ns=0.009959 timed_endpoints=34696 exceptions=2
     excepted_endpoints=0 latency_spread_cycles=0
   PASS  ir           2 of 2 items passed
         drop/VDD 1.2826 % (at most 2), 8.98 mV at u_bin_store.u_bank0.u_macro (88.328, 9.648)
         drop/VSS 1.2266 % (at most 2), 8.59 mV at u_bin_store.u_bank1.u_macro (142.36, 8.88)
   PASS  mutants      2 of 2 items passed
         all 26 of 30 caught; control 19 of 20 caught
   PASS  coverage     3 of 3 items passed
         lines 847 of 847, branches 437 of 437
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1074 of 25930 compare points rest on 20000 random cycles

The release run of the derivative (``signoff run
signoff/fdeq_lane_sixmacro.toml --release -j 4``, 57.1 minutes beside the
grades' runs) compared the figures that the first run had recorded:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_sixmacro: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The recorded rows of ``runs/signoff.csv`` replace those of run r22's attempt
2 (setup 34.3 ps, hold 9.6 ps), and the rehearsal's rows are new.

.. list-table:: Targets, against the compact of run r21
   :header-rows: 1
   :widths: 28 26 23 23

   * - Target
     - Specification
     - ``fdeq_lane_sixmacro``
     - ``fdeq_lane_compact`` (r21)
   * - Die
     - 12,620.3 to 12,621.1 um²
     - 247.32 x 51.03 um, 12,620.7 um²
     - 263.304 x 51.03 um, 13,436.4 um²
   * - Setup at SS, both modes
     - at least +25 ps
     - +36.7 ps (shift mode +6,931.1 ps)
     - +35.7 ps
   * - Hold at FF, both modes
     - at least +5 ps
     - +10.0 ps
     - +9.9 ps
   * - Static IR drop
     - 2% per rail
     - VDD 8.98 mV (1.28%) at reorder bank 0, VSS 8.59 mV (1.23%) at
       reorder bank 1
     - VDD 1.28%, VSS 1.28%
   * - SLVT
     - at most 28% of cells
     - none
     - 16 cells, 0.04%
   * - Stage balance
     - within 177.8 ps
     - spread 123.2 ps (slowest 803.0, fastest 679.8)
     - 127.1 ps
   * - Spare reach, logic and register
     - 14 and 25 um
     - 13.18 and 23.46 um
     - 13.18 and 22.22 um
   * - Utilization at the floorplan and routed
     - 60%; reported
     - 60.8%, 64.74%
     - 61.1%, 65.50%
   * - Cells placed, synthesized
     - reported
     - 42,827 (600 spares), 38,204
     - 43,703, 38,417
   * - Hold buffers
     - reported
     - 1,208
     - 1,263
   * - Wire
     - reported
     - 192,200 um
     - 213,834 um
   * - Workload power at TT
     - reported
     - 71.5 mW
     - 90.8 mW
   * - ``clk_cfg`` tree at the crossing registers
     - within 30 ps, at SS and FF
     - 1.0 ps at SS, 0.1 ps at FF
     - 0.5 ps at SS, 0.0 ps at FF
   * - Latency, throughput
     - at most 184 cycles, constant; 1.5 samples per cycle
     - 144 cycles in 12 of 12 runs; 1.5
     - 144; 1.5
   * - Coverage, mutants
     - 90%; 26 of 30, 14 of 20
     - 100% of 847 lines and 437 branches; 26 of 30, 19 of 20
     - 100%; 27 of 30, 19 of 20

The area saving is 815.7 um² of die against the compact (6.1%) and 3,003.7
um² against the base (19.2%). The workload power falls by 19.3 mW against the
compact. The power of each instance in the two sign-off runs, split by
``scripts/power_groups.py`` (as ``make report-power`` does), puts 12.4 mW of
it in the register files' own Liberty power (49.6 against 37.2 mW for two
macros fewer) and 6.0 mW in the specification's macro power, which sign-off
adds to that table (20 against 14 mW). The clock tree gives 0.7 mW (690
against 444 cells) and the logic 0.2 mW.

The drop at the coefficient macros (DR-40) lies under the worst spots at the
reorder banks, which draw the same 2 mW on a smaller footprint; sign-off
reports only the worst spot of each rail, and ``make report-straps`` gives
the current at each feed point: 102.1 mA on each net, 3.40 mA on average and
10.53 mA at most on ``VDD``, at the strap at x = 89.660 um over the west bank
pair, and 9.75 mA at most on ``VSS``, at x = 141.660 um over the east pair.

The hold buffers (``make report-hold``) number 1,208, 55 fewer than the
compact's: 276 of them on the crossing paths (3 of them on trees shared with
data paths), 239 on scan links, 47 at register file inputs and 646 on data
paths. The crossing paths (``make report-crossings``, each corner in a session
of its own) keep 112.6 ps of setup and 90.4 ps of hold into ``clk_cfg`` at SS,
210.6 and 86.7 ps into ``clk_core``, and 23.9 ps of hold into ``clk_cfg`` at
FF.

Own checks (``make check-own GRADE=sixmacro``), 14 of 14:

.. code-block:: text

   check-own: eq-clone passed          check-own: check-spares passed
   check-own: eq-final passed          check-own: check-floorplan passed
   check-own: check-scan passed        check-own: supply-sources-check passed
   check-own: check-xprop passed       check-own: check-pins passed
   check-own: check-slvt passed        check-own: check-rtl-compare passed
   check-own: check-stages passed      check-own: check-coef-unit passed
   check-own: check-slice passed
   check-own: check-latency passed
   xprop: the matrix holds the zero reset value in all 104 registers
   stages: PASS: spread 123.2 ps (slowest 803.0, fastest 679.8), limit 177.8 ps
   slice: PASS: 6 stages, at most 9 allowed
   spares: reach of the logic groups: 13.18 um (limit 14.0)
   spares: reach of the register groups: 23.46 um (limit 25.0)
   check_floorplan: PASS macros         6 macros in 6 slots, columns 2 west, 2 east
   pins: PASS: 219 signal pins as in the reference (die widths 247.320 and 263.304 um)
   rtl compare: PASS: 12 runs, 197282 cycles, every output port alike on sixmacro and compact
   coef unit: PASS, 3 seeds

The self-tests (``make check-own-selftest GRADE=sixmacro``) passed 17 of
17: those of the compact, without the design description's reuse, and those
of the pin check, the RTL comparison and the store's testbench. ``make
handoff GRADE=sixmacro`` wrote the GDS, LEF, Liberty at SS and FF (each in a
session of its own), netlist, SPEF and SDC, and the view summary passed on
them; its self-test failed on a LEF with a changed outline and on output
registers clocked a period early, as it must.

Rehearsal
---------

``eco/fdeq_lane_sixmacro.rehearsal.changes`` takes the ``INVx2`` cells of
logic groups 14_1 and 15_1 onto the D net of
``u_bin_weight.u_direct_hi.product_im[18]``, the register that the other
levels' rehearsals take.

.. code-block:: text

   u_bin_weight.u_direct_hi.product_im\[18\]$_DFF_P_/D 269.2 228.8
   SIGNOFF PASS fdeq_lane_sixmacro_metal: 29 passed; not applicable: lock, antenna, levels, faults, record
   frozen: base_layers, pins, pin_order, outline, clock_tree, logic, layer/V7, layer/M8, layer/V8, layer/M9 pass
   cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 5

The pair costs 40.4 ps at the pin, against 44.4 ps in the compact (r21). The
five nets of the change hold 28.7 um of routed wire on M1 to M5, and no other
net moved. The stage ran in 16 s.

The released levels
===================

Each rebuilt byte for byte. The checksums (``make checksums`` in the grades,
the same commands for the derivatives: DEF whole, GDS without its time
stamps) of the twelve layouts of the grades and the four of the compact equal
those of run r21's record, 16 of 16. The six-macro derivative's base DEF
equals run r22's attempt 3.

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
   e1c700b49fc3ed8e58454c9c14e9a74e2977b15eb81ee3f669906dbb307f6c52  build/fdeq_lane_compact/6_final.def
   2a07d74fb8feb0c1e6c50241d3ca6b33a9f617febfe57643881154110e69605e  build/fdeq_lane_compact_metal/6_final.def
   0edfa64586c6ff9c7e40d89706ab188a18935f15d7ece571aedeb933d4b754a8  build/fdeq_lane_compact/6_final.gds  (126 time stamps left out)
   ebe1656fc406f265ff3164b69d7374b7ed53ac74463e647eeeb8420d087e5228  build/fdeq_lane_compact_metal/6_final.gds  (126 time stamps left out)
   acfc6cffc11dce0b71bcf6626f14f8aab60996db0595c2469b2debfbed2331c9  build/fdeq_lane_sixmacro/6_final.def
   8b42a2e0bd884cd0be9e58ca2b0fbeb548e0e8ffe300e7e6dfaa937c41b48d95  build/fdeq_lane_sixmacro_metal/6_final.def
   c79fdfa81d9b94abd3b304d00f0e54501195fce8a579929f2e88460a6cd006de  build/fdeq_lane_sixmacro/6_final.gds  (116 time stamps left out)
   90fef1df5d344dfda7c0680dd6b7b4782b15804bd0aa4b74643be3249f9a623e  build/fdeq_lane_sixmacro_metal/6_final.gds  (116 time stamps left out)

Each level ran the same steps as in run r21. The sign-off figures that
``--record`` wrote to ``runs/signoff.csv`` for the grades, their changes, the
compact and its rehearsal are those of r21 row for row; only the six-macro
derivative's rows changed.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Step
     - ``fdeq_lane`` (1.125 GHz)
     - ``fdeq_lane_1250`` (1.25 GHz)
     - ``fdeq_lane_compact``
   * - Base sign-off
     - SIGNOFF PASS, 28 passed; setup +29.8 ps, hold +9.7 ps, 90.4 mW
     - SIGNOFF PASS, 28 passed; setup +33.6 ps, hold +10.8 ps, 101.1 mW
     - SIGNOFF PASS, 28 passed; setup +35.7 ps, hold +9.9 ps, 90.8 mW
   * - Own checks, self-tests
     - 9 of 9; 11 of 11
     - 9 of 9; 11 of 11
     - 11 of 11; 15 of 15
   * - Rehearsal sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Functional change 1 sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     -
   * - Change's own checks, self-tests
     - 9 of 9; 5 of 5
     - 9 of 9; 5 of 5
     -
   * - Hand-off views, view self-test
     - summary PASS on 1.4 and 1.3; self-test fails as it must
     - summary PASS on 1.4 and 1.3; self-test fails as it must
     - summary PASS; self-test fails as it must

ECO slack map
-------------

``make eco-map ECO_MAP_RUN=r23`` timed each level's routed layout with the
parasitics of its last sign-off run, one corner a session, and wrote
``doc/eco_slack_map.rst`` with the six-macro derivative beside the grades and
the compact. The costs come from the four rehearsals of this run: C = 40.4 ps
and N = 20.2 ps in the six-macro derivative, 44.4 ps in the compact and 31.0
and 40.7 ps in the grades. One spare gate fits by metal alone in 31 of the
derivative's 35 groups, against 28 in the compact and 32 and 23 in the
grades; the other 4 fall in the resize class (36.6 to 38.8 ps) and none
needs new base layers. The derivative's tightest group is inverse step 2's
rotator products, at +36.6 ps of setup at SS.

DRC
===

Sign-off's DRC checks 36 of the derivative's 150 windows (cells of 9.893 x
8.505 um) in each run, and its own draw in the release run passed. Further
seeds were chosen in the working folder on run r22's attempt 3, whose DEF is
the release layout's, by starting sign-off runs and reading the windows that
each would draw (``scripts/drc_seed_windows.py --target``, seeds 1 to 40),
counting first the 78 windows of the macro block (columns 5 to 17). The
screening ended with a Python error as its worker pool shut down, after its
report was written; the report was read, and its windows agree with the
seeds' whole runs below. Fourteen seeds, chosen greedily, were drawn in full
there with ``make drc-seeds GRADE=sixmacro``, two to six at once on two cores
each, and every draw passed:

.. code-block:: text

   seed     verdict  checked   new  union  union %  seconds
   16       pass          36    36     36     24.0     1852
   7        pass          36    28     64     42.7     1820
   11       pass          36    17     81     54.0     1738
   35       pass          36    15     96     64.0     1689
   1        pass          36    10    106     70.7     1628
   34       pass          36    11    117     78.0     1658
   19       pass          36     7    124     82.7     1822
   21       pass          36     5    129     86.0     1810
   2        pass          36     2    131     87.3     2097
   13       pass          36     2    133     88.7     2013
   24       pass          36     2    135     90.0     2065
   25       pass          36     1    136     90.7     2141
   37       pass          36     3    139     92.7     1756
   20       pass          36     2    141     94.0     1787
   PASS: 14 of 14 seeds read, 141 windows checked in all of 150

The release run's own draw reached two more, (9, 2) and (10, 2), so 143 of
the 150 windows passed sign-off's deck in at least one draw. The report
script refuses to add the release clone's draw to the others, because its GDS
differs from the working folder's in its time stamps (the checksums without
them are equal), so that union is counted by hand from the two reports.

Windows that no draw reached, as column and row: (5, 0), (9, 0), (14, 0) and
(17, 0) at the south edge of the macro columns, (6, 2) and (6, 3) over the
west coefficient macro, and (14, 3) over the east bank pair. Most of their
area is register file, halo or hold-buffer strip. No seed up to 40 draws them,
and a window of the macro columns falls in few seeds, as run r21 found for
the compact. The seeds were drawn by three overlapping ``make drc-seeds``
calls. Seeds 20 and 37 were drawn twice in full, both times passing, and
sign-off refused the second start of seeds 2, 13, 24 and 25 ("another run is
using"); the table reads each folder's last whole run.

CI
==

A clean clone of commit 49125b0, whose later commits change documents,
records and the tool table only, ran ``.ci/run`` with an empty HOME while the
release run and the further DRC draws ran beside it, and ended in 1,920 s
(32.0 minutes), 32 passed and 0 failed. The derivative adds nine steps:

.. code-block:: text

   ci: ci-signoff@sixmacro passed
   ci: place-ci@sixmacro passed
   ci: eq@sixmacro passed
   ci: early@sixmacro passed
   ci: check-floorplan@sixmacro passed
   ci: check-spares-placed@sixmacro passed
   ci: check-pins@sixmacro passed
   ci: check-floorplan-selftest@sixmacro passed
   ci: check-pins-selftest@sixmacro passed
   32 passed, 0 failed

A second clean clone, of commit 67ff1c4 (after this record's first version;
the commit after it adds only this paragraph and its figure elsewhere), ran
``.ci/run`` with an empty HOME alone on the machine and gave the same 32
steps, 32 passed and 0 failed, in 1,167 s (19.5 minutes). The derivative's
nine steps took 3.97 minutes of it (18:26:29 to 18:30:26 by their logs'
times), and 6.1 minutes of the first run under load.

Its coverage, mutants, ``check-rtl-compare``, ``check-coef-unit``, the rest
of its own checks and its rehearsal are left to ``make signoff
GRADE=sixmacro`` (DR-38), its views to ``make handoff GRADE=sixmacro`` and
the further DRC draws to ``make drc-seeds GRADE=sixmacro``, as the README
says.
