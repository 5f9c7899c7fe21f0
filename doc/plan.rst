==============
fdeq_lane plan
==============

``fdeq_lane`` is one lane of the frequency-domain front-end correction of a
400ZR coherent DSP. The lane takes two complex samples per cycle from the west
edge, frames them into 64-point blocks that overlap by 16 samples, transforms
each block, weights every bin together with its mirror bin, transforms back,
discards the overlap and applies a real 2x2 I/Q matrix. Corrected samples leave
on the east edge at a constant latency. The module DSP stacks 96 identical
lanes, 48 per polarization.

The lane is hardened flat on ASAP7 at 1.125 GHz. It holds about 52,000 cells
and eight SRAM macros. The data path runs on ``clk_core``, and only the
AXI4-Lite slave runs on ``clk_cfg``.

This plan is the lane's specification, with its floorplan and clocking. The
ports, the stream rules and the registers are specified in the interface
document (``interface.rst``).


Size parameter
==============

The transform size is the top-level parameter ``N``. It is 64 in every build
and every test. The values 32 and 128 are legal for trial synthesis, which
checks their size and timing. Throughput is 2(N-16)/N samples per cycle, which
is 1.5 at N = 64. The macro depths fit N = 128. The arithmetic definitions
below are written for N = 64.


Stream contract
===============

A block carries 48 new samples in 24 consecutive valid beats of two samples
each, with ``in_block_start`` on the first beat. While the stream runs, block
starts are exactly 32 cycles apart, and both transforms run back to back at
two samples per cycle. The 16 samples ahead of the new ones are the last 16
samples of the previous accepted block, or zero after a core reset. A frame of 32 cycles with
no block start is idle, and the output shows an idle frame at the same place.

Output follows the same shape, 24 consecutive valid beats with
``out_block_start`` on the first. A block that broke the stream rules is
transformed as received but shows no valid output beat. The framing rules and
the error counter are specified in the interface document.


Units and pipeline
==================

Every unit takes its block phase from a ``first`` token that travels with the
data, and a ``bad`` token travels beside it. A token raised at relative cycle c
of a block leaves a unit at relative cycle c of that block, after exactly the
unit's latency. No phase or bin counter fans out along the long axis. The first
tokens of two blocks are at least 32 cycles apart, and every unit transforms
each block correctly for any spacing of 32 cycles or more.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 10 10

   * - Unit
     - Module
     - Function
     - Planned cycles
     - Measured cycles
   * - Input framer
     - ``in_framer``
     - Input registers, overlap store and first-half store, so that the first
       butterfly sees x[n] and x[n+32] together
     - 9
     - set at integration
   * - Forward transform
     - ``fwd_fft``
     - Two-parallel radix-2² feedforward FFT, decimation in frequency
     - 51
     - set at integration
   * - Reorder store
     - ``bin_store``
     - Writes each output pair as one word and reads the word with its mirror
       word
     - 18
     - set at integration
   * - Weighting slice
     - ``bin_weight``, ``coef_store``
     - Six register stages from the read address to the inverse transform's
       input register
     - 6
     - set at integration
   * - Inverse transform
     - ``inv_fft``
     - Two-parallel radix-2² feedforward IFFT, decimation in time
     - 51
     - set at integration
   * - Output select
     - ``out_select``
     - Pairs to consecutive samples, discard of the first 16 samples, own
       output register, suppression of bad blocks
     - 25
     - set at integration
   * - I/Q matrix
     - ``iq_matrix``
     - Real 2x2 matrix on each sample, output registers at the ports
     - 4
     - set at integration
   * - Configuration
     - ``cfg_axi``, ``cfg_core``
     - AXI4-Lite slave on ``clk_cfg`` and its agent on ``clk_core``
     - 
     - 

The SRAM macros and the clock gate sit behind the wrappers
``sram_64x64_1r1w``, ``sram_32x46_1r1w`` and ``lane_clock_gate``. The forward
and inverse transforms must each stay within 51 cycles.


Number formats
==============

A complex value is packed as ``{re, im}``, with the real part in the upper half,
and each component is two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Bits per component
     - Value
   * - Input sample
     - 8
     - integer
   * - Transform data (both transforms and the weighting output)
     - 11
     - integer
   * - Twiddle factor
     - 10
     - integer / 256 (s1.8)
   * - Coefficients A and B
     - 13
     - integer / 1024 (s2.10, range [-4, 4))
   * - Matrix values m00, m01, m10, m11
     - 13
     - integer / 1024
   * - Output sample
     - 10
     - integer


Rounding and saturation
=======================

Every operation result is rounded where it has fraction bits, then saturated to
its output width, before anything else uses it. This holds for each component
of each result.

Rounding is half to even in exact integer arithmetic. RHE(v, s) divides v by
2^s. With q = floor(v / 2^s), r = v - q·2^s and h = 2^(s-1), the result is
q + 1 if r > h, q + (q AND 1) if r = h, and q otherwise.

SAT(v, w) clamps v to [-2^(w-1), 2^(w-1) - 1]. A clamp that changes the value
is one saturation event.


Scaling schedule
================

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Point
     - Operation
     - Result width
   * - Input
     - u[n] = 8·x[n], exact
     - 11
   * - Forward butterfly (six ranks)
     - SAT(RHE(a ± b, 1), 11)
     - 11
   * - Forward twiddle (ranks at M = 64 and 16)
     - SAT(RHE(product, 8), 11)
     - 11
   * - Weighting
     - SAT(RHE(sum of products, 10), 11)
     - 11
   * - Inverse twiddle
     - SAT(RHE(product, 8), 11)
     - 11
   * - Inverse butterfly (six ranks)
     - SAT(a ± b, 11), exact sum
     - 11
   * - I/Q matrix
     - SAT(RHE(sum of products, 11), 10)
     - 10

Without clamps the forward transform gives X = DFT(u)/64 and the inverse gives
y = 64·IDFT(Y), the unnormalized sum. With A = 1024 (1.0), B = 0 and the
identity matrix, the output is 4·x for the new samples.


Forward transform
=================

The forward transform is radix-2² with decimation in frequency. It works on
the array a[0..63] = u[0..63] in block sample order. For M = 64, 16 and 4 in
that order, and for each group base g = 0, M, 2M and so on below 64, it applies
four steps.

1. Butterfly A with span M/2. For i in [0, M/2), p = g + i and q = p + M/2,
   a[p] becomes SAT(RHE(a[p] + a[q], 1), 11) and a[q] becomes
   SAT(RHE(a[p] - a[q], 1), 11), both from the old values and for each
   component.
2. Trivial rotation. Each position p in [g + 3M/4, g + M) is multiplied by -j,
   so (re, im) becomes (im, -re), then saturated to 11 bits. Only -re can
   clamp, when re is -1024.
3. Butterfly B with span M/4. Within each half h in {0, M/2}, for i in
   [0, M/4), p = g + h + i and q = p + M/4, the butterfly of step 1 is applied.
4. Twiddle, only for M > 4. Position p = g + (M/2)k1 + (M/4)k2 + n3, with n3 in
   [0, M/4), is multiplied by W_M^e with e = n3·(k1 + 2·k2). The twiddle
   integers are c = round(256·cos(2πe/M)) and s = round(-256·sin(2πe/M)), each
   rounded half to even. The result is re = SAT(RHE(ar·c - ai·s, 8), 11) and
   im = SAT(RHE(ar·s + ai·c, 8), 11). For e = 0 the step is an exact identity.

After the last rank, position p holds X[bitrev6(p)]. Word j, for j in [0, 32),
is the pair {X[j], X[j+32]}, which sits at positions 2m and 2m+1 with
j = bitrev5(m). The transform emits word bitrev5(m) at relative cycle m of the
block, with X[j] on the low lane and X[j+32] on the high lane.


Weighting
=========

For every bin k in [0, 64) the weighting computes

::

   Y[k] = SAT(RHE(A[k]·X[k] + B[k]·conj(X[(64 - k) mod 64]), 10), 11)

for each component. With X[k] = (xr, xi), the partner P = X[(64 - k) mod 64] =
(pr, pi), A = (ar, ai) and B = (br, bi), the exact sums before rounding are

::

   re = ar·xr - ai·xi + br·pr + bi·pi
   im = ar·xi + ai·xr + bi·pr - br·pi

Pre-adds and three-multiplier forms can be used, as long as the exact sums are
the same. A and B come from the page that the block samples at the start of its
weighting.

The weighting computes two bins per cycle, Y[j] and Y[j+32]. It reads word j
and the mirror word that holds the partners of both bins, and the pairing rule
fixes which lane meets which.

* Word 0 uses its own lanes straight. Y[0] pairs X[0] with itself, and Y[32]
  pairs X[32] with itself.
* Every other word j, word 16 included, uses the mirror word 32 - j, crossed.
  The partner of X[j] is X[64-j], the mirror word's high lane. The partner of
  X[j+32] is X[32-j], the mirror word's low lane.
* Words 0 and 16 are their own mirror words. Each is read once, and that one
  read serves as both the word and its mirror.


Inverse transform
=================

The inverse transform is radix-2² with decimation in time, the transpose of the
forward transform with conjugate twiddles. It starts from b[p] = Y[bitrev6(p)]
for p in [0, 64), which is the words in the order the forward transform emitted
them. For M = 4, 16 and 64 in that order, and for each group base g, it applies
four steps.

1. Twiddle, only for M > 4. The positions and exponents are those of forward
   step 4, multiplied by conj(W_M^e), so (c, -s) replaces (c, s). Rounding and
   saturation are as in the forward twiddle.
2. Butterfly B' with span M/4, on the pairs of forward step 3. The results
   a + b and a - b are exact and saturated to 11 bits.
3. Trivial rotation by +j on [g + 3M/4, g + M), so (re, im) becomes (-im, re),
   saturated to 11 bits.
4. Butterfly A' with span M/2, on the pairs of forward step 1, exact and
   saturated to 11 bits.

After the last rank, position n holds y[n] in natural order. The transform
emits the pair {y[c], y[c+32]} at relative cycle c of the block.


Output select and I/Q matrix
============================

The output samples of a block are y[16] to y[63], and the first 16 are
discarded. They leave as 24 beats in consecutive cycles. Beat t, for t in
[0, 24), carries y[16+2t] as sample 0 and y[17+2t] as sample 1, and beat 0
carries ``out_block_start``. The output select suppresses every beat of a bad
block.

The matrix is applied to each sample (yi, yq)::

   out_i = SAT(RHE(m00·yi + m01·yq, 11), 10)
   out_q = SAT(RHE(m10·yi + m11·yq, 11), 10)

The identity matrix is m00 = m11 = 1024 and m01 = m10 = 0. A block uses the
matrix values held when its first beat enters ``iq_matrix``, so a block never
mixes two sets.


Saturation counters
===================

Four 16-bit counters add the saturation events of their unit. Each clamped
component of each operation result is one event, counted on valid block data
only, so data of idle cycles never counts. A counter stops at 0xFFFF. Bad
blocks are processed and counted like good ones.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Events counted
   * - Forward
     - butterflies, trivial rotations and twiddles of the forward transform
   * - Weighting
     - the four output components Y of each cycle
   * - Inverse
     - twiddles, butterflies and trivial rotations of the inverse transform
   * - Matrix
     - the four output components of each beat

The framing error counter is the fifth counter. Its rule and the registers of
all five are in the interface document.


Weighting slice
===============

The weighting slice runs from the read address of the reorder banks to the
inverse transform's input register. Its depth is limited to nine register
stages, SRAM read included, and the plan uses six. The stage numbers are fixed,
because the mirror read schedule and the page swap are aligned to them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Registers
     - Work ahead of the register
   * - 1
     - read address of ``bin_store`` and of ``coef_store``
     - read order j = bitrev5(m) from the block token, bank select, page
       sample at the block's first read
   * - 2
     - macro read
     - read of the word's bank, the mirror word's bank and the coefficient
       macros
   * - 3
     - mirror steering and page select
     - choice of the word's bank and the mirror word's bank, straight or
       crossed lanes, choice of the page's A and B
   * - 4
     - arithmetic
     - pre-adds with the conjugation folded into their sign, first partial
       products
   * - 5
     - arithmetic
     - compression of the partial products
   * - 6
     - inverse transform input
     - final sums, rounding and saturation

The arithmetic of four complex multipliers with pre-adds is about 2.1 ns of
logic at the slow corner, so stages 4, 5 and 6 are filled evenly. The cuts
inside the arithmetic are settled from placed timing during trial synthesis. A
seventh stage can be added only as a transport register toward the east band,
if placed timing shows the need, and this table then records it.

The forward transform writes word j of block parity b into bank {b, j >= 16}
at address j mod 16. A word and its mirror word therefore lie in different
banks, except words 0 and 16. The mirror of a word can be written up to 15
cycles after the word's own turn, so the first read comes at least 16 cycles
after the block's first write. No address is ever read and written at the same
clock edge.


Latency
=======

The latency is the number of ``clk_core`` cycles from the input beat that
carries sample x[16+2t] of a block to the output beat that carries its
corrected value. Beat t of a block enters at cycle T + t, where T is the cycle
of its ``in_block_start`` beat, and leaves at cycle T + L + t. The latency L is
therefore the same for every sample. It must not exceed 184 cycles.

The first token of a block reaches each unit boundary at a fixed cycle after T.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Boundary
     - Cycle
     - Reason
   * - first pair {x[0], x[32]} at the forward transform input
     - T + 9
     - x[32] arrives in beat 8, and the input register adds one cycle
   * - word 0 at the forward transform output
     - T + 60
     - 51 cycles of forward transform
   * - stage 1 of the weighting slice
     - T + 79
     - 16 cycles are the least that the mirror order allows, and 3 are left
       for write and transport registers along the middle band
   * - stage 6, the inverse transform input
     - T + 84
     - five more slice stages
   * - pair {y[0], y[32]} at the inverse transform output
     - T + 135
     - 51 cycles of inverse transform
   * - beat 0 at the output select output
     - T + 160
     - beat 7 needs y[31], which leaves the inverse transform at T + 166, one
       cycle before beat 7 leaves at T + 167
   * - beat 0 at the output ports
     - T + 164
     - four cycles of matrix

The planned latency is 164 cycles. The framer may take 10 cycles instead of 9
if placed timing needs a transport register after the input pins, and the
latency is then 165. The testbench measures the latency of every sample and
fails if two samples differ. The measured figure is in the integration notes.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 8 32 40

   * - Macro
     - Count
     - Instances
     - Contents
   * - ``fakeregfile_64x64``
     - 4
     - ``u_coef_p0_lo``, ``u_coef_p0_hi``, ``u_coef_p1_lo``, ``u_coef_p1_hi``
     - At address j, the lo macro of a page holds bin j and the hi macro bin
       j+32. Bits 12:0 hold A.re, 25:13 A.im, 38:26 B.re and 51:39 B.im. Bits
       63:52 are written as zero.
   * - ``fakeregfile_32x46``
     - 4
     - ``u_bank0`` to ``u_bank3``
     - One forward transform word per address. Bits 43:22 hold X[j] and bits
       21:0 hold X[j+32]. Bits 45:44 are written as zero.

Both macros have a read port and a write port with a bit write mask, and both
ports run on ``clk_core``. Read data is available one cycle after the read
address. A coefficient write uses the mask, so writing A leaves B in place and
writing B leaves A in place.

The kit ships only a typical Liberty view for these macros and a model with the
wrong ports. The project uses its own behavioural models, and timing through
the macros is derated by 10%. Every figure that depends on their timing is an
estimate.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 888.89 ps
     - the whole data path, ``cfg_core`` and the macros
   * - ``clk_cfg``
     - 1777.78 ps
     - ``cfg_axi``, divided from ``clk_core`` by two at the top, rising edges
       aligned at the lane's ports

Paths between the two clocks are synchronous and timed by the SDC, with no
synchronizer. The ``clk_cfg`` tree is built to the insertion delay of
``clk_core`` at the crossing registers, within 30 ps, and the clock tree stage
reports both latencies. A crossing path has one ``clk_core`` period in the
worst case.

``rst_core_n`` and ``rst_cfg_n`` are synchronous and active low, one for each
clock. Control registers (tokens and state) are reset, and pure datapath
registers are not. The configuration state survives a reset of either domain
alone and is cleared only while both resets are asserted. The interface
document specifies each reset, the request handshake across the two clocks and
the minimum widths.


Scan and clock gating
=====================

Scan is full scan with 16 chains, stitched by the layout flow. The RTL has the
ports ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with ``scan_out``
tied low. The ``clk_cfg`` registers have a chain of their own, so no chain mixes
clocks. ASAP7 scan flip-flops have only an inverted output, so chains invert,
and the shift simulation allows for that. Scan shift runs both clocks at
100 MHz.

Clock gates are instances of ``lane_clock_gate``, which holds the kit's
integrated clock gate ``ICGx1_ASAP7_75t_L``. Its test enable is ``scan_en``.
A gate is enabled while its reset is asserted, so that the synchronous reset
reaches the registers behind it. Gates are placed only on large register banks
(the framer stores, the transform pipelines while no block is in flight and
the configuration registers). The RTL has no other clock gating.


Floorplan
=========

Outline
-------

The core is sized for 52% utilization, cells and macros together. The die is a
6:1 rectangle with its long axis east to west, and the core is derived inside
it with a margin of 2 um on every side. Rows are 0.27 um high.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan
     - At RTL freeze
   * - Macro area (four 8.36 x 28.0 um, four 6.08 x 16.8 um)
     - 1,345 um²
     - 1,345 um²
   * - Cell area (52,000 cells at 0.135 um² on average)
     - 7,020 um²
     - set at integration
   * - Core area, (cells + macros) / 0.52
     - 16,090 um²
     - set at integration
   * - Die height H, solved from (6H - 4)(H - 4) = core area
     - 54.1 um
     - set at integration
   * - Core height, rounded up to whole rows
     - 50.22 um (186 rows)
     - set at integration
   * - Die, 6:1 around that core
     - 325.3 x 54.2 um
     - set at integration
   * - Core
     - 321.3 x 50.2 um
     - set at integration
   * - Utilization at the planned cell area
     - 51.8%
     - set at integration

The first synthesis with scan flip-flops gives the cell area, and the outline
is frozen from it at RTL freeze. The plan's average cell area allows for about
one cell in six being a scan flip-flop of 0.36 um².

Bands
-----

The data flows west to east through three bands.

* The west band holds the input pins, the framer, the forward transform, the
  AXI slave and ``cfg_core``.
* The middle band holds the weighting logic along the core's centre line, with
  the four reorder banks west of it and the four coefficient macros east of it.
* The east band holds the inverse transform, the output select, the matrix and
  the output pins.

The width of each band follows the cell area of its units from the first
synthesis.

Macro placement
---------------

* Every macro stands upright, its long side north to south, against the north
  or the south core edge.
* Its M4 signal pins face the weighting logic. A macro west of the logic is
  mirrored (MY), and a macro east of it is in R0.
* The reorder banks form two columns, ``u_bank0`` north and ``u_bank1`` south
  in the first, ``u_bank2`` north and ``u_bank3`` south in the second.
* A 64x64 macro is 28 um tall, more than half the core, so the coefficient
  macros alternate between the north and south edges at different x
  positions, in the order ``u_coef_p0_lo`` (north), ``u_coef_p0_hi`` (south),
  ``u_coef_p1_lo`` (north) and ``u_coef_p1_hi`` (south).
* Every macro keeps a placement halo of 2 um, and its hold buffers are placed
  in the rows next to the halo.
* A row segment between two macros must be at least 14 um long after the
  halos, or it is blocked for placement. A shorter segment gets no tap cell,
  and every cell must lie within 30 um of a tap along both of its wells.

Pins
----

Pins are placed only on the west and east edges, on M4 and M6, because sister
lanes abut the north and south edges. The west edge carries the sample input,
the AXI4-Lite port, the clocks, the resets, ``scan_en`` and ``scan_in``. The
east edge carries the corrected output and ``scan_out``. The integration notes
give the pin count of each edge. Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails on the rows, straps on M5 and M6, and straps on M8
and M9. The M5 straps also reach the macros' M4 supply pins. The M9 straps are
the lane's supply pins. The strap pitch is set from the static IR-drop
analysis, whose budget and macro power figures are in the integration notes.


Timing plan
===========

Stage budget
------------

At the slow corner (SS, 0.63 V, 100 °C) a register stage has the following
budget. The flip-flop figures are those of the kit's LVT scan flip-flop at
moderate slew and load.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period of ``clk_core``
     - 888.9
   * - Setup uncertainty
     - -27
   * - 5% derates, early and late, on about 150 ps of clock tree that launch
       and capture do not share
     - -15
   * - Setup of the scan flip-flop
     - -40
   * - Latest arrival at a register input
     - 807
   * - Clock to output of the scan flip-flop
     - -75
   * - Logic and wires with the 5% late derate
     - 732
   * - Logic and wires before the derate (732 / 1.05)
     - 697

A stage therefore holds about 700 ps of logic. A butterfly with its rounding
and saturation fills about one stage, and a twiddle multiplier about two. A
macro read takes about 240 ps from the clock (the typical 218 ps with the 10%
derate), which leaves stage 3 about 560 ps for the mirror steering and the page
select. Hold is closed at SS and FF with 8 ps of uncertainty.

Stage balance
-------------

The stage balance table lists the worst path delay (clock to output plus logic,
derated) of every arithmetic stage of both transforms and of the weighting
slice, SRAM reads aside, from routed SS timing. The slowest and the fastest must
differ by less than 20% of the period, which is 178 ps. Every such stage is
planned between 660 and 800 ps. That spread of 140 ps leaves 38 ps for the
change from placed to routed timing. A short stage is balanced by moving a
cut, never by adding delay.

Long paths
----------

The long axis places control and configuration registers far from their loads.
Block tokens travel with the data, so the transforms need no phase counter
across the die. High-fanout control registers are cloned from placed timing,
not duplicated in the RTL, and the cloned netlist passes equivalence. The
matrix values and the page select leave ``cfg_core`` in the west band and
reach ``iq_matrix`` in the east band and ``coef_store`` in the middle band
within one cycle.

Threshold voltage
-----------------

LVT is the base threshold voltage. SLVT is used only where timing repair needs
it, and is planned at 20% of cells or less, against the limit of 28%.
