===============================================
r09 Sign-off from a clean checkout, release 1.0
===============================================

This run rebuilt the lane from a fresh clone of commit 7d9988a with an empty
``build/`` and ran the whole sign-off with the project's own checks. The
commands were ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` and then
``make handoff THREADS=8``. Compared with r08, the layout scripts and the
RTL are unchanged, so the layout is the same cell for cell. What changed is
the bench's throughput figure, the list of retimed registers, the proof of
the cloned netlist, the unit picture and the view summary. Each change is
described below with the figure that shows it.

Sign-off
========

The sign-off run ended in SIGNOFF PASS with 29 checks passed, in both modes
at SS, TT and FF. The whole ``make signoff`` took 24 minutes on 8 threads,
17 of them in the sign-off run, and the project's own checks followed it.
Some lines of the report::

   PASS  slack        36 of 36 items passed, 277 s
   PASS  rtl          7 of 7 items passed, 1031 s
           note: not a full proof: 1074 of 26184 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  drc          3 of 3 items passed, 699 s
           note: the deck ran on 38 of the die's 186 windows; --seed draws others
           note: 45139 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 754 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38295 die_area_um2=15624
            core_area_um2=14752 cell_area_um2=6946 power_mw=90.877 setup_slack_ns=0.022 hold_slack_ns=0.011299
   SIGNOFF PASS fdeq_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die-area goal of the frozen outline passed (15,624.4 um2, between
15,624.0 and 15,624.8). ``runs/signoff.csv`` holds the figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - setup slack, SS, both modes
     - +22.0 ps
     - +22.0 ps
   * - hold slack, FF, both modes
     - +11.3 ps
     - +11.3 ps
   * - crossing hold at FF, core to cfg and cfg to core, 30 ps skew included
     - +29.8 and +33.2 ps
     - +29.8 and +33.2 ps
   * - clock slew, port skew
     - 28.1 ps, 4.4 ps
     - 28.1 ps, 4.4 ps
   * - static IR drop, VDD and VSS
     - 1.77% and 1.54%
     - 1.77% and 1.54%
   * - power, workload at TT
     - 90.9 mW
     - 90.9 mW (69.6 mW in the register files)
   * - placed cells, routed utilization
     - 45,076, 56.8%
     - 45,076, 56.8%
   * - throughput figure
     - 1.5053
     - 1.5000
   * - cloned-netlist proof
     - no answer
     - equivalent

The project's own checks all passed (``make check-own``, 7 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``eq-clone``
     - RTL = ``2_1_global.v`` (equivalent) and ``2_1_global.v`` = ``2_2_clone.v``
       (networks are equivalent)
   * - ``check-scan``
     - all 16 chains shift, 8,345 flip-flops, 87 to 551 a chain
   * - ``check-xprop``
     - no control output unknown in cycles 8 to 199 after both resets
   * - ``check-slvt``
     - SLVT share 0.0% of 45,076 cells
   * - ``check-stages``
     - spread 120.5 ps (slowest 809.4, fastest 688.9), limit 177.8 ps
   * - ``check-slice``
     - 6 register stages, the register file read counted as one, limit 9
   * - ``check-latency``
     - 144 cycles in every run, limit 184

``make check-own-selftest`` then ran each check's self-test, with
``eq-clone-selftest`` among them.

Hand-off views
==============

``make handoff`` wrote every view into ``build/fdeq_lane/handoff/`` in 13 s
after the sign-off. The netlist and SPEF are the final stage's files, byte for
byte, and the GDS is the one that the sign-off judged. The view summary
(``scripts/view_summary.py``, run by ``make handoff``) reads the LEF and both
Liberty models as the top will, and passed. Its self-test, which gives it a LEF
with the wrong outline, fails as it must (``make check-views-selftest``).

LEF::

   LEF outline 306.18 x 51.03 um
   LEF signal pins on the east edge: 58
   LEF signal pins on the west edge: 161
   LEF signal pin layers: M4 M6
   LEF supply pin layers: M9
   LEF obstruction layers: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9

Liberty, with each value referred to the clock at the lane's registers
(setup plus the largest insertion delay, clock to output less the smallest)::

   SS core largest setup -77.9 ps at in_q1[4] (clk_core), 252.3 ps from the clock at the registers, inside 443.9 ps
   SS core largest clock to output 736.8 ps at out_q1[6] (clk_core), 449.9 ps from the clock at the registers, inside 533.9 ps
   SS axi largest setup 234.3 ps at s_axi_araddr[10] (clk_cfg), 554.9 ps from the clock at the registers, inside 977.8 ps
   SS axi largest clock to output 976.4 ps at s_axi_wready (clk_cfg), 667.3 ps from the clock at the registers, inside 977.8 ps
   FF core largest setup -50.2 ps at rst_core_n (clk_core), 146.4 ps from the clock at the registers, inside 443.9 ps
   FF core largest clock to output 478.1 ps at out_q1[2] (clk_core), 307.4 ps from the clock at the registers, inside 533.9 ps
   FF axi largest setup 123.0 ps at s_axi_araddr[10] (clk_cfg), 309.7 ps from the clock at the registers, inside 977.8 ps
   FF axi largest clock to output 484.9 ps at s_axi_wready (clk_cfg), 305.6 ps from the clock at the registers, inside 977.8 ps

Every port of the LEF has a Liberty pin, and every arc is against
``clk_core`` or ``clk_cfg`` as the interface gives it (``scan_in[0]`` and
``scan_out[0]`` on ``clk_cfg``, for chain 0). The inputs without a setup arc
are the six reserved write data bits and ``scan_en``, which the functional
mode holds at 0. The raw SS clock-to-output value of the AXI port, 976.4 ps
at the table's largest load, is close to 977.8 ps only before the insertion
delay is taken off.

Netlist: 23 register copies, 515 clock tree cells (the ``clk_cfg`` delay chain
included), 3,837 hold buffers and the 8 register files. SDC: both modes as
signed off, with ``port_skew 30`` added to the setup and hold uncertainty of
every crossing. Crossings at FF with the 30 ps (``make report-crossings``)::

   fast clk_core to clk_cfg hold: 37 endpoints, worst slack 29.8 ps, 0 negative
   fast clk_cfg to clk_core hold: 249 endpoints, worst slack 33.2 ps, 0 negative
   slow clk_core to clk_cfg setup: 37 endpoints, worst slack 114.1 ps, 0 negative
   slow clk_cfg to clk_core setup: 249 endpoints, worst slack 118.0 ps, 0 negative

Release
=======

Release 1.0 is this layout. ``signoff run signoff/fdeq_lane.toml --release``
ran in the same clone after ``make handoff``, in 19 minutes, and compared the
run with the ``runs/signoff.csv`` that the first run had recorded. It printed::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stays in a pending list. What stays open is listed at the end of this
record.

Throughput figure
=================

``FIGURE samples_per_cycle`` divided the output samples by the span from the
first to the last valid output beat. That span leaves out the idle cycles
after the last block's final beat, so r08 read 1.5053, which is above the
design's ceiling of 48 samples in 32 cycles. The bench's own check against
1.5 had the same slack of about nine cycles.

The bench now counts from the first ``out_block_start`` to one block period
(N/2 cycles) after the last, and compares the samples with 2(N-16)/N in
integers. An unbroken stream reads exactly 1.5000.

.. list-table::
   :header-rows: 1

   * - Run of ``+test=workload``
     - Figure
     - Verdict
   * - r08 bench, lane as built
     - 1.5053
     - pass
   * - r09 bench, lane as built (80 blocks, 3,840 samples in 2,560 cycles)
     - 1.5000
     - pass
   * - r09 bench, copy of the lane outside the repository whose framer grid
       lasts 33 cycles, fed one block every 33 cycles
     - 1.4551
     - fail: "3840 samples in 2639 cycles from cycle 2301, fewer than 1.5
       samples per cycle"

Fed at the normal rate of one block every 32 cycles, the same faulty copy
drops every other block start, and the bench fails first on latency and data
(block 1 at 176 cycles, block 2 at 208). The lane has no back-pressure, so
the figure measures the lane as the stream feeds it.

Cloned-netlist equivalence
==========================

The equivalence checker gave no answer on the cloned placement netlist in
any job setting of r05 and r07 (``tools/logs/eq_clone.txt``). This run
proves the cloned netlist equal to the uncloned netlist of global placement
by register correspondence, with Yosys and ABC standing in for that step
(``tools/clone_equivalence.py``, described in ``tools/README.rst``). The chain
is RTL = ``2_1_global.v`` (``make eq``) = ``2_2_clone.v`` (the new job), and
``make eq-clone`` runs both.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Inputs
     - Outputs
     - Latches
     - AND nodes
   * - ``2_1_global.v``, uncloned
     - 560
     - 1,099
     - 16,854
     - 194,083
   * - ``2_2_clone.v``, cloned
     - 560
     - 1,099
     - 16,877
     - 194,244

The cloned side has 23 more latches, one for each copy. In this run ABC's
``dsec`` paired every latch and ended with "Networks are equivalent" after
5.5 s, 97 s with the two conversions. ``make eq-clone-selftest`` moves one
copy's D pin to its scan input, and the job ended NOT EQUIVALENT, with an
output that differs in frame 38. A run of the job's other self-test
(``--self-test tie``) on the same netlists before this run, with the D pin of a
``unit_reset_n`` copy tied high, differed in frame 9.

The proof assumes that every register starts at zero in both netlists, so
that each copy starts equal to its original. The real lane reaches such a
state after one clock edge, because every copy shares its original's D, scan
enable and scan input nets and the ungated ``clk_core``. Both clocks, the
gated clocks and ``scan_en`` are free inputs of the proof, and the register
files are cut at their pins. The ``eq_clone`` row is gone from
``signoff/pending``, and the list is empty.

Retimed registers
=================

The configuration listed every ``swap_line`` and phase register of every
stage of both transforms under ``[[retimed]]``, while the clone stage copied
16 of them and ``unit_reset_n``. Each listed register leaves the rtl check's
proof, and what it feeds then rests on random cycles.

The clone stage now writes the registers it copies to
``reports/retimed.toml``, and the configuration includes the committed copy
``signoff/fdeq_lane.retimed.toml``. Sign-off's rebuilt check compares the two,
and it passed in this run. The list has 17 patterns, one for each cloned
register, with ``*`` for the brackets of its RTL name. The first form, with
``?`` for a bracket, matched no RTL register and failed the rtl check at once.

An rtl check with no ``[[retimed]]`` at all was also run on the same layout
(``signoff run --only rtl,equiv``, 38 minutes). It failed with 7,070 of 8,119
registers reported as different, because the seven copies of
``unit_reset_n``, which feeds the reset of every unit, have no partner in the
RTL. The list therefore stays, at the width of what the stage copies.

Size
====

The plan estimated about 52,000 placed cells. This layout holds 45,076
placed cells besides the eight macros, from 38,295 cells of synthesis. The
plan now states both figures, and why N stays 64 (r01: N = 128 synthesizes
to 58,184 cells, and its transforms take 76 cycles each, which puts the
latency over the limit of 184 cycles, while N = 32 gives 1.0 sample per
cycle). Nothing was added to reach the estimate.

Unit picture
============

The final stage now also draws ``6_final_units.png`` from the final DEF
(``flow/unit_picture.py``). The eight register files are outlined and named,
and the cells of seven units have their own colours. Synthesis names most
combinational cells by number, so each such cell takes the unit of the
nearest register or macro that it feeds. The README shows the picture.

The picture shows the west-to-east flow. The framer and forward transform
fill the west third, the weighting slice fills the middle between the inner
macro columns and also the channel west of them, and the inverse transform
and output select fill the east third. The output select and matrix sit
between the east macro columns and in the north-east, and the inverse
transform along the south-east.

Hold buffers
============

``make report-hold`` counts the hold buffers of the final layout by the
stage that added them and by the class of the endpoints they serve
(``flow/stages/hold_buffers.tcl``, fast corner, extracted wires). A tree is
the hold buffers below one driver net.

The report of this run (``build/fdeq_lane/reports/hold_buffers.txt``)::

   stage      class             buffers
   3_cts      crossing              282
   3_cts      crossing+data           5
   3_cts      data                  190
   3_cts      data+scan              24
   3_cts      macro                 543
   3_cts      scan                 1472
   4_route    crossing               83
   4_route    data                   81
   4_route    data+scan               9
   4_route    macro                 103
   4_route    port                    8
   4_route    scan                  354
   5_eco      crossing               11
   5_eco      data                   66
   5_eco      data+scan               7
   5_eco      macro                  68
   5_eco      scan                  531
   all        all                  3837

   class            endpoints
   crossing               122
   crossing+data            2
   data                   229
   data+scan               40
   macro                  338
   port                     8
   scan                  2063

   hold slack        trees  buffers
   under 20 ps         536      544
   20 to 30 ps        1726     2218
   30 ps or more       401     1075

Most of the repair sits where each endpoint has a net of its own.

* Scan inputs take 2,357 buffers at 2,063 ``SI`` pins. Each chain link is a
  short wire from one flip-flop to its neighbour, and the repair adds about
  one buffer for each. The same links need the buffer in shift mode, which
  has the same hold uncertainty.
* Register file inputs take 714 buffers at 338 pins. The typical-only model
  of the register files asks for 50 ps of hold at every corner, so these
  buffers rest on an estimate.
* Crossings take 376 buffers at 122 endpoints, because their hold
  uncertainty is 38 ps (8 ps and the 30 ps port skew).

91 driver nets feed more than one tree. They hold 523 buffers, and a shared
first segment could save at most 210 of them. A tree ends at 30 ps or more,
20 ps above the repair margin of 10 ps, in 401 cases with 1,075 buffers,
most of them at register file inputs (573 buffers) and crossings (368).
Each of the three repairs (clock tree, global route, ECO) works on its own
estimate of the wires and the clock tree, and none removes a buffer that a
later stage makes unnecessary. For example, the tree at ``u_cfg_core.wr_bin[1]`` has
eight buffers and ends at 48.5 ps.

The repair was not changed in this run. Sharing would save at most 210
buffers, and taking out the excess would need a removal step with its own
timing checks, which was not written. Both stay as known weaknesses, of at
most about 1,300 buffers together, under 3% of the placed cells.

Surviving mutants
=================

The same four mutants survive sign-off's mutant check (27 of 30 and 19 of
20). No output can show any of them, for the reasons below, so no test was
added. In the reasoning, ``rst_core_n`` is low in port cycles c to c'. The
unit reset acts at the edges that end cycles c+2 to c'+2, and the earliest
block after the reset starts at T = c'+1. A block reaches the forward
transform at T+12 and the inverse transform at T+74. A commutator with depth
D pairs only words of the same block (``fft_commutator.v`` lines 25 and 26),
and the swap signal in that window comes from the block's own phase, which
its first token reloads (``fft_block_phase.v`` lines 17 and 18).

* ``fft_block_phase.v`` line 16, the phase of forward stage 4 resets to 8.
  Only bit 0 of this phase is read. The clock of that step's group pulses
  only at reset edges, where bit 0 of 8 equals the original 0, and next at
  T+48, when both versions count from the same reload. The bits that differ
  in cycles c'+4 to c'+28 reach no data register.
* ``fwd_fft.v`` line 183, the ``swap_line`` of forward stage 1 is never reset.
  The line shifts its old bits out after the reset edge, so ``step_swap[2]``
  differs only in cycles c+3 to c+5. The commutator of that step is clocked
  only at reset edges until T+32, so the difference can move only data of
  blocks that the reset flushed, and no later block reads that data.
* ``inv_fft.v`` line 214, ``swap_line[3]`` of inverse stage 1 resets to 1.
  The same holds: the bit differs only while the step's clock pulses at
  reset edges, and the inverse transform's next block arrives at T+76.
* ``cfg_core.v`` line 80, the reset of ``req_low_seen`` is removed. Its only
  reader is ``act``, which also needs the reset flag clear. The flag is set
  at every reset edge and clears at the earliest three edges later, after
  the AXI side has seen it. By then ``req`` has been low at a core edge after
  the reset, so the original also holds 1 from that edge on, and ``act`` is
  0 in both versions before it.

A comparison harness outside the repository ran each survivor against the
original from different random states for 12 seeds of 500,000 cycles, with
about 650 core resets in mid-traffic, 95 configuration resets and 83,000
register accesses each. No port differed after cycle 8. The harness is
evidence, not a proof.

Stage balance
=============

``make check-stages`` times the routed layout at the slow corner on its
extracted wires. The spread of the arithmetic stages of both transforms and
the weighting slice is 120.5 ps (slowest 809.4 ps, fastest 688.9 ps), against
the limit of 177.8 ps, which is 20% of the period. Stage 3 of the slice, which
steers the register files' read data, is listed but left out of the spread.

.. list-table:: Worst path delay of each arithmetic stage at the slow corner, 6_final.odb
   :header-rows: 1

   * - Stage
     - Endpoints
     - Delay (ps)
   * - forward step 1 rotator products
     - 160
     - 809.4
   * - inverse step 2 rotator products
     - 160
     - 802.0
   * - forward step 3 rotator products
     - 160
     - 797.7
   * - inverse step 4 rotator sum
     - 48
     - 795.2
   * - weighting stage 4, products
     - 300
     - 794.6
   * - forward step 1 rotator sum
     - 48
     - 794.1
   * - inverse step 4 rotator products
     - 160
     - 793.6
   * - forward step 3 rotator sum
     - 48
     - 792.1
   * - weighting stage 5, post-adds
     - 200
     - 789.2
   * - inverse step 2 rotator sum
     - 48
     - 788.5
   * - weighting stage 6, sum and rounding
     - 47
     - 781.1
   * - inverse step 4 butterfly
     - 49
     - 769.5
   * - forward step 0 butterfly
     - 46
     - 759.6
   * - inverse step 2 butterfly
     - 49
     - 758.3
   * - inverse step 1 butterfly
     - 48
     - 758.1
   * - inverse step 0 butterfly
     - 49
     - 747.7
   * - forward step 4 butterfly
     - 46
     - 745.2
   * - forward step 5 butterfly
     - 46
     - 730.8
   * - forward step 1 butterfly
     - 46
     - 725.3
   * - forward step 2 butterfly
     - 46
     - 724.9
   * - forward step 3 butterfly
     - 46
     - 723.6
   * - inverse step 5 butterfly
     - 48
     - 700.6
   * - inverse step 3 butterfly
     - 48
     - 688.9
   * - weighting stage 3, SRAM read aside
     - 192
     - 506.6

Spread 120.5 ps between 809.4 and 688.9 ps, against 177.8 ps, 20% of the period.

Register clones
===============

The clone stage copied 17 registers into 23 copies from placed timing at the
slow corner (``build/fdeq_lane/reports/clones.rst``). Slack is the worst setup
slack of the paths into and out of the register and its copies.

.. list-table:: Register clones from placed timing at the slow corner
   :header-rows: 1

   * - Register
     - Loads
     - Span (um)
     - Copies
     - Loads per copy
     - Slack before (ps)
     - Slack after (ps)
   * - ``u_fwd_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 5.0
     - 2
     - 44/45
     - 100.3
     - 109.5
   * - ``u_fwd_fft.stage[0].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 7.3
     - 2
     - 63/34
     - 97.9
     - 154.6
   * - ``u_fwd_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 18.6
     - 2
     - 42/46
     - 94.4
     - 103.2
   * - ``u_fwd_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 15.4
     - 2
     - 46/42
     - 104.8
     - 110.9
   * - ``u_fwd_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 92
     - 13.8
     - 2
     - 46/46
     - 135.5
     - 146.3
   * - ``u_fwd_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 16.7
     - 2
     - 23/65
     - 88.2
     - 94.4
   * - ``u_fwd_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 88
     - 20.0
     - 2
     - 45/44
     - 93.0
     - 99.4
   * - ``u_fwd_fft.stage[4].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 93
     - 14.6
     - 2
     - 47/46
     - 122.5
     - 125.0
   * - ``u_inv_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 15.7
     - 2
     - 62/27
     - 77.5
     - 79.5
   * - ``u_inv_fft.stage[0].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 97
     - 10.5
     - 2
     - 46/51
     - 104.3
     - 111.2
   * - ``u_inv_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 9.7
     - 2
     - 51/38
     - 73.1
     - 76.1
   * - ``u_inv_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 9.4
     - 2
     - 45/44
     - 109.2
     - 132.2
   * - ``u_inv_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 98
     - 8.1
     - 2
     - 46/53
     - 68.9
     - 73.6
   * - ``u_inv_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 17.1
     - 2
     - 24/64
     - 67.8
     - 73.7
   * - ``u_inv_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 89
     - 9.2
     - 2
     - 52/38
     - 130.2
     - 132.3
   * - ``u_inv_fft.stage[4].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 10.1
     - 2
     - 55/42
     - 98.4
     - 103.3
   * - ``unit_reset_n$_DFF_P_``
     - 520
     - 281.6
     - 8
     - 69/68/73/68/51/65/64/62
     - 209.8
     - 272.3

Not run or open
===============

* The register files keep their typical-only Liberty view and have no
  layout, so every timing, power and IR figure through them is an estimate.
* DRC ran as sign-off draws it, on 38 of the die's 186 windows, with 45,139
  markers only in the 12 rules that stock blocks break too.
* The rtl check proves 25,110 of 26,184 compare points. The other 1,074, in
  the weighting slice's restructured multipliers, rest on 20,000 random
  cycles, and what the 17 cloned registers feed rests on the random runs.
* Four mutants survive, with the reasons above.
* The hold repair keeps the excess described above.
* The port skew limit of 30 ps can be checked only by the top's clock
  sign-off, because the lane's timing models do not show these paths.
