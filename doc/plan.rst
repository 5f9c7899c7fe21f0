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

The lane is hardened flat on ASAP7 at 1.125 GHz, with eight SRAM macros. It
was planned at about 52,000 placed cells, and the signed-off layout of
release 1.1 holds 42,442 placed cells besides the macros (38,295 from
synthesis, run r11); release 1.0 held 45,076, 3,837 of them hold buffers.
The data path runs on ``clk_core``, and only the AXI4-Lite slave runs on
``clk_cfg``.

This plan is the lane's specification, with its floorplan and clocking. The
ports, the stream rules and the registers are specified in the interface
document (fdeq_lane interface).


Size parameter
==============

The transform size is the top-level parameter ``N``. It is 64 in every build
and every test. The values 32 and 128 are legal for trial synthesis, which
checks their size and timing. Throughput is 2(N-16)/N samples per cycle, which
is 1.5 at N = 64. The macro depths fit N = 128. The arithmetic definitions
and the cycle counts below are written for N = 64.

N stays 64 after the trial synthesis of run r01. N = 128 synthesized to 58,184
cells, and its transforms take 76 cycles each in place of 41, which puts the
latency well over the limit of 184 cycles. N = 32 synthesized to 32,151 cells
and gives only 1.0 sample per cycle. N = 64 is the one legal size that meets
both the throughput of 1.5 samples per cycle and the latency limit. The
52,000 cells of the plan are an estimate made before any RTL. The lane is
neither padded toward it nor cut to fit it, so the measured count stands.


Stream contract
===============

A block carries 48 new samples in 24 consecutive valid beats of two samples
each, with ``in_block_start`` on the first beat. While the stream runs, block
starts are exactly 32 cycles apart, and both transforms run back to back at
two samples per cycle. The 16 samples ahead of the new ones are the last 16
samples of the previous accepted block, or zero after a core reset. A frame of
32 cycles with no block start is idle, and the output shows an idle frame at
the same place.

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
   :widths: 18 22 50 10

   * - Unit
     - Module
     - Function
     - Cycles
   * - Input registers
     - ``fdeq_lane``
     - Two registers on the sample input, which delay it as far as the core
       reset pipeline delays the reset
     - 2
   * - Input framer
     - ``in_framer``
     - Input register, overlap store and first-half store, so that the first
       butterfly sees x[n] and x[n+32] together
     - 10
   * - Forward transform
     - ``fwd_fft``
     - Two-parallel radix-2² feedforward FFT, decimation in frequency
     - 41
   * - Reorder store
     - ``bin_store``
     - Writes each output pair as one word and reads it back with its mirror
       word
     - 16
   * - Weighting slice
     - ``bin_store``, ``coef_store``, ``bin_weight``
     - Stage 1 (read address) to stage 6 (the inverse transform's input
       register)
     - 5
   * - Inverse transform
     - ``inv_fft``
     - Two-parallel radix-2² feedforward IFFT, decimation in time
     - 41
   * - Output select
     - ``out_select``
     - Pairs to consecutive samples, discard of the first 16 samples, own
       output register, suppression of bad blocks
     - 25
   * - I/Q matrix
     - ``iq_matrix``
     - Real 2x2 matrix on each sample, output registers at the ports
     - 4
   * - Configuration
     - ``cfg_axi``, ``cfg_core``
     - AXI4-Lite slave on ``clk_cfg`` and its agent on ``clk_core``
     -

The SRAM macros and the clock gate sit behind the wrappers
``sram_64x64_1r1w``, ``sram_32x46_1r1w`` and ``lane_clock_gate``. Each
transform must stay within 51 cycles.


Number formats
==============

On the data path between units a complex value is packed as ``{re, im}``,
with the real part in the upper half. The coefficient registers and the
coefficient macro words hold the real part in the lower field (see Memories
and the interface's register fields). Each component is two's complement.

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
identity matrix, the output of the new samples is close to 4·x but not equal
to it, because the forward transform rounds at every butterfly and twiddle. The
model's self-test (``python3 model/fdeq_model.py --self-test``) finds a
deviation of about 2 LSB rms on random blocks.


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

A halved sum always fits in 11 bits. A halved difference clamps only when it is
2047, since RHE(2047, 1) = 1024, so forward butterflies can count saturation
events.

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
the same. A and B come from the page that the block samples at stage 1 of the
weighting slice.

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

The identity matrix is m00 = m11 = 1024 and m01 = m10 = 0. ``cfg_core`` holds
a staged matrix, which MATRIX0 and MATRIX1 write, and a committed matrix, which
takes all four staged values at once on a MATRIX_COMMIT write. ``iq_matrix``
copies the committed values at the clock edge that takes a block's first beat,
and uses that copy for the whole block. A block therefore never mixes two
matrices, and never sees a matrix that firmware has only half written.


Saturation counters
===================

Four 16-bit counters add the saturation events of their unit. Each clamped
component of each operation result is one event, counted on valid block data
only, so data of idle cycles never counts. A counter stops at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Counter
     - Events counted
     - Count per cycle
     - Edges that end cycle
   * - Forward
     - butterfly differences, trivial rotations and twiddles of the forward
       transform
     - 6 bits
     - T + 34 to T + 86
   * - Weighting
     - the four output components Y of each cycle
     - 3 bits
     - T + 75 to T + 106
   * - Inverse
     - twiddles, butterflies and trivial rotations of the inverse transform
     - 6 bits
     - T + 77 to T + 148
   * - Matrix
     - the four output components of each beat
     - 3 bits
     - T + 145 + t for beat t, one cycle after the beat leaves the port

The last column gives the ``clk_core`` edges at which a block's events can
reach the counter, where T is the cycle of its ``in_block_start`` beat at the
port. The schedule fixes them. Each unit registers the count of a cycle's
events: the weighting and the matrix in the cycle in which the results that
carry them stand in their registers, the transforms one cycle later.
``cfg_core`` registers the count once more, so an event reaches its counter at
the edge that ends the cycle after the one in which the unit's count register
holds it.

* Forward: the results of the first twiddle stage stand in cycles T + 32 to
  T + 63, and those of the last butterfly in T + 53 to T + 84. The two
  butterfly ranks ahead of the first twiddle cannot clamp, because their
  operands come from u = 8·x in [-1024, 1016].
* Weighting: stage 6 holds the block in cycles T + 74 to T + 105.
* Inverse: the results of the first butterfly stand in cycles T + 75 to
  T + 106, and those of the last in T + 115 to T + 146. Every rank can clamp.
* Matrix: beat t stands in the output registers in cycle T + 144 + t.

Within a range, the edge of an event depends on the stage and the word in
which the clamp falls.

A bad block is transformed and weighted like a good one, so its forward,
weighting and inverse events are counted. It never reaches the matrix, so it
adds no matrix events.

The framing error counter is the fifth counter. Its rule and the registers of
all five are in the interface document, with the outcome of a clear that meets
an event.


Weighting slice
===============

The weighting slice runs from the read address of the reorder banks to the
inverse transform's input register. Its depth is limited to nine register
stages, SRAM read included, and the RTL uses six. The stage numbers are fixed,
because the mirror read schedule and the page swap are aligned to them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Stage
     - Registers
     - Work ahead of the register
   * - 1
     - read address and bank enables of ``bin_store``, with ``rd_first``
     - read order j = bitrev5(m) from the block token, bank select. The
       coefficient macros take the same word address, and the page enable is
       chosen from ``page_next`` in the block's first read cycle.
   * - 2
     - macro read, lane selects of ``bin_store``
     - read of the word's bank, the mirror word's bank and the block's two
       coefficient macros
   * - 3
     - mirror steering (``bin_store``), page select (``coef_store``)
     - choice of the word's bank and the mirror word's bank, straight or
       crossed lanes, choice of the page's A and B
   * - 4
     - three products of each of the four complex multipliers
     - pre-adds, with the conjugation of the partner folded into the sign of
       the sample pre-add, and the multiplies
   * - 5
     - complex products
     - post-adds
   * - 6
     - inverse transform input
     - sum of the direct and mirror products, rounding and saturation

A seventh stage can be added only as a transport register toward the east band,
if placed timing shows the need, and this table then records it.

The forward transform writes word j of block parity b into bank
2b + (j >= 16) (``u_bank0`` to ``u_bank3``) at address j mod 16. A word and
its mirror word therefore lie in different banks, except words 0 and 16, which
are read from one bank only. The mirror of a word can be written up to 15
cycles after the word's own turn, which sets the reorder store's delay. No
address is ever read and written at the same clock edge.


Latency
=======

The latency is the number of ``clk_core`` cycles from the input beat that
carries sample x[16+2t] of a block to the output beat that carries its
corrected value. Beat t of a block is at the input port in cycle T + t, where
T is the cycle of its ``in_block_start`` beat, and leaves in cycle T + L + t,
so the latency L is the same for every sample. It must not exceed 184 cycles.

The first token of a block reaches each boundary in a fixed cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Boundary
     - Cycle
     - Reason
   * - beat 0 at the framer
     - T + 2
     - the input registers
   * - first pair {x[0], x[32]} at the forward transform input
     - T + 12
     - x[32] arrives in beat 8, then passes the framer's input and output
       registers
   * - word 0 at the forward transform output
     - T + 53
     - forward transform
   * - stage 1 of the weighting slice (``rd_first``)
     - T + 69
     - the least delay that the mirror order allows
   * - stage 6, the inverse transform input
     - T + 74
     - five more slice stages
   * - pair {y[0], y[32]} at the inverse transform output
     - T + 115
     - inverse transform
   * - beat 0 at the output select output (``sel_first``)
     - T + 140
     - beat 7 needs y[31], which leaves the inverse transform in cycle
       T + 146, one cycle before beat 7 leaves in cycle T + 147
   * - beat 0 at the output ports
     - T + 144
     - matrix

The latency is therefore 144 cycles. The testbench measures the latency of
every block of every run, fails if two blocks differ, and prints it as
``FIGURE latency_cycles`` in every run that carries samples.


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
       within 30 ps of ``clk_core`` at the lane's ports

Paths between the two clocks are synchronous and timed by the SDC, with no
synchronizer. The ``clk_cfg`` tree is built to the insertion delay of
``clk_core`` at the crossing registers, within 30 ps at SS, and the clock tree
stage reports both latencies. A delay chain of BUFx4 cells at the ``clk_cfg``
port sets the balance. Its cells step by about 27 ps at SS and 15 ps at FF,
so from release 1.3 on the chain's end is trimmed with BUFx2 to BUFx6f cells
toward balance at FF, where each ps costs hold buffers on the 249
``clk_cfg`` to ``clk_core`` paths, while SS stays within the 30 ps. A
crossing path has one ``clk_core`` period in the worst case.

The top cannot deliver the two clocks with their edges exactly together, so
the interface allows up to 30 ps of skew between them at the ports, in either
direction. The SDC adds these 30 ps to the uncertainty of every crossing path,
which gives 57 ps for setup and 38 ps for hold in both directions. The lane's
own balance at the crossing registers is timed on top of that from the
extracted clock tree. On the routed database of run r06 the crossing
paths kept 177.8 ps of setup slack at the slow corner, so the allowance costs
only hold buffers (run r07).

The register files hang on the ``clk_core`` tree two buffer levels above the
leaf buffer nearest to each, so their clock comes about 27 ps ahead of the
registers' mean at FF. Their typical-only model asks 50 ps of hold at every
input, and their input paths keep over 170 ps of setup slack at SS, so the
earlier clock gives that hold where release 1.0 spent 714 hold buffers. Their
read paths keep over 180 ps of hold to lose (run r10).

``rst_core_n`` and ``rst_cfg_n`` are synchronous and active low, one for each
clock. Control registers (tokens and state) are reset, and pure datapath
registers are not.

``rst_core_n`` is registered at the west edge and registered again before it
fans out to the units, to ``cfg_core`` and to ``cfg_axi``. The sample input
passes two registers as well, so every beat reaches the framer in the same
cycle as the reset state that it met at the port. ``rst_cfg_n`` resets
``cfg_axi`` directly, and a copy registered on ``clk_cfg`` tells ``cfg_core``
that the AXI side is in reset. The configuration state survives a reset of
either domain alone and is cleared only when both are asserted together. The
interface document gives each reset's exact timing, the request handshake
across the two clocks and the minimum widths.


Scan and clock gating
=====================

Scan is full scan with 16 chains. The layout flow stitches them by location
at the first placement, and stitches them again once the clock tree is built,
leaf group by leaf group: the core clock's flops are grouped by the leaf net
that clocks them, the groups are cut into 15 bands of about equal length from
north to south, and each chain runs west to east group by group from its
``scan_in`` pin to its ``scan_out`` pin. A link inside one leaf group has no
clock skew to repair, and in release 1.0 every scan link that took a hold
buffer joined two leaf groups (run r10). The RTL has the ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_out`` tied low. The ``clk_cfg`` registers form
chain 0 on their own, so no chain mixes clocks. The spare flops join the
chains of their clock like any other flop (Spare cells and metal-only
changes). ASAP7 scan flip-flops have only
an inverted output, so chains invert, and the shift simulation allows for that.
Scan shift runs both clocks at 100 MHz.

Clock gates are instances of ``lane_clock_gate``, which holds the kit's
integrated clock gate ``ICGx1_ASAP7_75t_L``. Its test enable is ``scan_en``.
A gate in front of reset registers is enabled while that reset is asserted, so
that the synchronous reset reaches them. Gates stand only in front of register
banks, as follows.

* The framer's stores, one gate for each stored beat.
* Each pair of steps of both transforms, while no block is in them.
* The steering registers of ``bin_store``, the page select registers of
  ``coef_store`` and the arithmetic registers of ``bin_weight``, while no word
  is in the slice.
* The block's matrix copy in ``iq_matrix``.
* The request and read data registers of ``cfg_axi``, and the staged matrix,
  committed matrix and coefficient write registers of ``cfg_core``.

The RTL has no other clock gating.


Floorplan
=========

Outline
-------

The core is sized for 52% utilization, cells and macros together, from the
first synthesis with its flip-flops counted as scan flip-flops. The die is a
6:1 rectangle with its long axis east to west, and the core is derived inside
it with margins of 2.16 um (40 sites) east and west and 1.08 um (4 rows) north
and south. Rows are 0.27 um high. The outline was frozen from these figures at
RTL freeze, and the specification's limits hold the die area to 15,624.4 um²
from then on.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure
     - Value
   * - Cell area of the first synthesis
     - 5,650.5 um²
   * - Added by the swap to scan flip-flops
     - 597.3 um²
   * - Macro area (four 8.36 x 28.0 um, four 6.08 x 16.8 um)
     - 1,344.9 um²
   * - Core area, their sum / 0.52
     - 14,601.4 um²
   * - Die height H, solved from (6H - 4.32)(H - 2.16) = core area
     - 50.78 um
   * - Die height rounded up to whole rows
     - 51.03 um (189 rows)
   * - Die
     - 306.18 x 51.03 um (15,624.4 um²)
   * - Core
     - 301.86 x 48.87 um (181 rows)
   * - Utilization at the floorplan with the current netlist, taps included
     - 52.2%

The floorplan stage prints the area of the netlist it reads and warns when the
fixed die height is more than four rows from the height that the netlist asks
for.

Bands
-----

The data flows west to east through three bands.

* The west band holds the input pins, the framer, the forward transform, the
  AXI slave and ``cfg_core``.
* The middle band holds the weighting logic along the core's centre line, in a
  48 um strip between the inner macro columns, with two macro columns on each
  side of it.
* The east band holds the inverse transform, the output select, the matrix and
  the output pins.

The west and middle bands are not fenced: the pins and the macro columns
anchor them, and timing-driven placement places each unit between them. In
the east band, global placement keeps the matrix in a strip along the core's
east edge and the output select in the strip west of it, each wide enough for
its unit's cell area at 75%, so that the stream runs west to east: weighting
slice, inverse transform, output select, matrix, output pins. The strips are
inclusive regions, found from the units' instance names; a cell that synthesis
named by number belongs to the unit of the cells it feeds. Without them the
output select and the matrix fell between the east macro columns, west of the
inverse transform, and the stream ran east, back west and east again (run
r10).

Macro placement
---------------

Every macro stands upright against the north or the south core edge, and its
signal pins face the centre line. The kit puts every signal pin of these
macros on the west edge, so the macros west of the centre line are mirrored
(MY) and those east of it are in R0. Each column holds one coefficient macro
and one reorder bank, flush with opposite core edges, so the coefficient
macros alternate north and south from west to east.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Column
     - North edge
     - South edge
   * - west outer
     - ``u_coef_p0_lo``
     - ``u_bank0``
   * - west inner
     - ``u_bank2``
     - ``u_coef_p1_lo``
   * - east inner
     - ``u_coef_p0_hi``
     - ``u_bank1``
   * - east outer
     - ``u_bank3``
     - ``u_coef_p1_hi``

The pin edge of an inner column lies 24 um from the centre line, and the outer
column of each side leaves a channel of 20 um to the inner one. A column's two
macros and their halos fill the core's height, so no row runs between them.

* Every macro keeps a placement halo of 2 um.
* A strip of 4 um beside each macro's pin edge is kept free in global
  placement for the hold buffers of its inputs. Since release 1.1 the
  register files are clocked ahead of the registers (Clocks and resets), and
  their inputs need almost no hold buffers, but the strip stays.
* A row segment under 14 um after the halos gets no tap cell, so the tap step
  drops it, which blocks it for placement. The shortest segment left is
  15.98 um.
* Taps stand every 25 um, so every site lies within 25 um of a tap in its own
  row, under the kit's rule of 30 um.

Pins
----

Pins are placed only on the west and east edges, alternating between M4 and
M6, because sister lanes abut the north and south edges. The integration notes
give each edge's pins and their order. Signals route on M2 to M7, since M1
holds the cells' pins and rails, and the clock trees on M4 to M7.

Power grid
----------

The grid is built by ``flow/fdeq_lane/pdn.tcl`` from the widths and pitches in
``flow/fdeq_lane/setup.tcl``. The pitch of a strap layer is that of one VDD and
VSS pair.

.. list-table::
   :header-rows: 1
   :widths: 14 28 16 16 26

   * - Layer
     - Shape
     - Width
     - Pitch
     - Direction
   * - M1, M2
     - rails on the row edges
     - 0.018 um
     - two rows
     - east to west
   * - M5
     - straps
     - 0.12 um
     - 2.7 um
     - north to south
   * - M6
     - straps
     - 0.16 um
     - 2.7 um
     - east to west
   * - M7
     - straps under the M9 straps, joining M6 to M8
     - 0.288 um
     - 8.0 um
     - north to south
   * - M8
     - straps
     - 1.6 um
     - 5.4 um
     - east to west
   * - M9
     - straps, the lane's supply pins
     - 2.0 um
     - 8.0 um
     - north to south

The M7 and M9 straps are centred on the core, with 38 M9 straps for each
net. Over every macro
and its halo, M5 straps of 0.12 um at a pitch of 2.0 um reach the macro's M4
supply pins and join the M6 straps. The pitches come from the static IR drop at
placement, with each M9 strap fed at its middle. The budget and the macro power
figures are in the integration notes.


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
select. Hold is closed at SS and FF with 8 ps of uncertainty, and 38 ps on
the crossing paths.

Hold is repaired once, in the ECO stage on extracted wires, to 10 ps at
every endpoint. Extraction reads every register and register file input
under 40 ps of hold within 4.3 ps of sign-off, so the aim keeps sign-off's
hold at 5 ps or more, while placement and global-route estimates were up to
43 and 38 ps more hopeful at the register file inputs (run r10). Release 1.0
repaired at the clock tree, at global route and in the ECO, each stage with
its own margin on its own estimate, and ended with 3,837 hold buffers.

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
committed matrix values and ``page_next`` leave ``cfg_core`` in the west band and reach
``iq_matrix`` in the east band and ``coef_store`` in the middle band within one
cycle.

The core reset leaves only 444 ps after its input delay, too little to reach
about 8,000 registers along the lane. It is therefore registered twice, and the
layout flow clones the second register from placed timing. ``rst_cfg_n`` has
an input delay of 800 ps, which leaves a path into ``cfg_core`` only 89 ps
before the next ``clk_core`` edge, so ``cfg_core`` reads the registered
copy.

Threshold voltage
-----------------

LVT is the base threshold voltage. SLVT is used only where timing repair needs
it, and is planned at 20% of cells or less, against the limit of 28%. The
1.125 GHz grade uses none. The 1.25 GHz grade moves cells of its slowest paths
to SLVT in the ECO stage (The 1.25 GHz grade).


The 1.25 GHz grade
==================

The module DSP has a faster grade for a higher symbol rate: the same 96 lanes,
stacked at the same pitch, with ``clk_core`` at 1.25 GHz. That grade of the
lane is ``fdeq_lane_1250``. It keeps the outline, the pins and the port
budgets of release 1.1, so that either grade drops into the same stack, and
every figure of this plan that the table below does not change holds for it.
The 1.125 GHz grade, ``fdeq_lane``, stays as released in 1.1.

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - ``fdeq_lane_1250``
   * - ``clk_core``
     - 1.25 GHz (800.0 ps) at SS, 0.63 V, 100 °C; setup uncertainty 27 ps,
       hold 8 ps; hold also at FF
   * - ``clk_cfg``
     - 625 MHz (1,600 ps), ``clk_core`` divided by two at the top,
       synchronous, with the 30 ps port skew allowance of 1.1
   * - Scan shift
     - 100 MHz; full scan, synchronous reset and clock gating as in 1.1
   * - Port budgets
     - unchanged in ps, since they come from the column's wiring: sample
       inputs 445 ps, outputs 355 ps, AXI4-Lite 800 ps in and out on
       ``clk_cfg``, the other ports as in 1.1
   * - Outline, pins, layers
     - unchanged: die 306.18 x 51.03 um, inputs and AXI4-Lite west, outputs
       east, none north or south, signals M1 to M7, power M8 and M9
   * - Static IR drop
     - within 2% per rail, with the register files at 3.34 mW (64x64) and
       2.23 mW (32x46), the 1.125 GHz figures scaled by the clock ratio
   * - SLVT
     - at most 28% of cells; LVT unrestricted
   * - Function
     - latency constant and at most 184 cycles, weighting slice at most 9
       register stages, 1.5 samples per cycle, bit-exact against the model
   * - Stage balance
     - slowest minus fastest arithmetic stage under 20% of the period,
       160 ps, routed at SS

The limits are locked as ``signoff/fdeq_lane_1250.limits.toml``, which
``signoff/fdeq_lane_1250.toml`` includes. You choose the grade at build time:
``make signoff GRADE=1250`` builds into ``build/fdeq_lane_1250``, and the
default build stays the 1.125 GHz grade in ``build/fdeq_lane``. The grade's
design description, ``designs/fdeq_lane_1250.json``, gives the clocks, and
make passes the period to every SDC reader as ``CORE_PERIOD_PS``.

Closure
-------

The grade has the RTL, the floorplan, the data-flow order and the clock plan
of release 1.1. The readings of run r12 decided what changes.

* The 1.1 layout timed at 800 ps misses by 54.8 ps, with 662 endpoints
  failing in 17 of the 24 arithmetic stages and in the control registers of
  ``iq_matrix``, ``inv_fft`` and ``cfg_core``. Its paths are 21 cells long,
  almost all cell delay, at drive strength 1 or 2. LVT sizing alone gains
  6.8 ps. SLVT on 2,058 cells (4.9%) closes every endpoint to 10 ps.
* Synthesized at its own period, the grade holds 40,131 cells (38,303 at
  888.89 ps) and misses by 7.6 ps at global placement in 14 register
  endpoints. The placement stage's LVT repair closes it, and the 1.1 flow as
  it stands ends at +19.5 ps of setup at SS in sign-off.
* No stage therefore needs a cut, and the grade keeps the RTL as released.
  The schedule seen at the ports (page sampling at T + 69, matrix copy at
  T + 140) and the latency of 144 cycles are those of 1.1 (DR-14, DR-17).

The layout flow then differs from 1.1 in four settings of the grade, all in
the grade's block of ``flow/fdeq_lane/setup.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Setting
     - Grade 1250
   * - Synthesis
     - at 800 ps, LVT, as every repair
   * - SLVT
     - the ECO stage moves the slowest cells of every path under 30 ps at SS
       on extracted wires to SLVT, then moves back to LVT each one with over
       42 ps of slack, and again to SLVT what a path then needs. 30 ps is the
       setup margin that release 1.1 kept on the same wires. The cap leaves
       3% of the cells in hand, and every stage reports the SLVT share by
       unit.
   * - Crossing balance
     - the ``clk_cfg`` delay chain is trimmed with BUFx2 to BUFx6f cells
       until the two trees meet within 8 ps at SS at the crossing registers,
       and the final stage stops on a larger gap (DR-15). The clock tree and
       final stages report the crossing slack both ways.
   * - Macro grid
     - M6 straps of 0.16 um at a 1.08 um pitch and M7 straps of 0.288 um at
       a 2.0 um pitch over every macro and its halo, joined to M5 below and
       to the core's M8 above (DR-18)

The register files keep their clock two tree levels ahead of the registers.
At 800 ps their inputs keep over 150 ps of setup at SS and their read paths
over 380 ps of setup and 150 ps of hold (run r12), so the lead of about 27 ps
at FF still costs nothing. Hold is repaired once, in the ECO stage, to
10 ps: on the grade's layout extraction reads every endpoint under 40 ps of
hold within 4.8 ps of sign-off (run r14), as 1.1's did within 4.3 ps.


Spare cells and metal-only changes
==================================

From release 1.3 on, a functional fix found after the base layers are
released can be made as a change of metal and vias alone. Both grades carry
the same spare cells at the same places, since they share the outline, the
floorplan and the RTL.

Spare groups
------------

Spare cells stand in two kinds of group, on grids that follow from the
outline alone. Each grid cuts the core into equal cells, and a group stands at
the centre of each. Its cells stand side by side in one row, its tie cells
among them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 44 26

   * - Group
     - Grid
     - Cells (``_ASAP7_75t_L``)
     - Typical use
   * - logic, 90
     - 30 columns by 3 rows, 10.06 by 16.29 um apart
     - ``INVx2``, ``NAND2x2``, ``NOR2x2``, ``TIELOx1``, ``AOI22x1``,
       ``XNOR2x1``
     - control terms, two-way selects, a data bit change or a compare
   * - register, 30
     - 15 columns by 2 rows, 20.12 by 24.44 um apart
     - ``SDFHx1``, ``BUFx2``, ``OAI22x1``, ``TIELOx1``, ``TIEHIx1``,
       ``AO22x1``, ``SDFHx1``
     - new state, a repeater or a delay on a hold path

The 750 spare cells cover 99.3 um², 1.5% of the standard cell area
(6,807.9 um² in the 1.125 GHz grade) and 0.67 points of utilization. The logic grid keeps every standard cell within 14 um (Manhattan)
of a logic group, and the register grid within 25 um of a register group. A
grid point whose group would fall on a macro, its halo or the hold-buffer
strip beside a macro's pins moves to the nearest free place on the rows, at
most 12 um away, and so does one that would overlap a tap. Twenty groups move
so.

Spare instances are named ``spare_<kind>_<column>_<row>_<cell>``, with
columns counted from the west and rows from the south, and the two flops of a
register group as ``SDFHx1_0`` and ``SDFHx1_1`` (``spare_logic_16_1_INVx2``,
``spare_register_6_0_SDFHx1_1``). The layout flow places and fixes them right
after global placement, before detailed placement, and writes their places to
``reports/spares.tsv``.

* Every input of a spare gate is tied to its group's ``TIELOx1``, and every
  output is left open. A register group's ``TIEHIx1`` drives nothing until a
  fix takes it.
* The spare gates, ties and tie nets are don't-touch, so that no repair step
  moves, sizes, removes or uses them.
* The spare flops are not don't-touch, because the clock tree and the scan
  restitch reconnect their clock and scan pins. The repair steps skip them by
  name instead. Each flop's D input is tied low and its SE input is on
  ``scan_en``. The first flop of every register group and the second flop of
  the groups outside the configuration unit are sinks of the ``clk_core``
  tree. The second flop of the five register groups over ``cfg_axi``, in the
  north row's five west columns, is a sink of the ``clk_cfg`` tree. Each flop
  is stitched into a chain of its clock, so that a fix that takes one disturbs
  neither the tree nor the chains.
* No cleanup step removes a spare, and every stage of the flow counts them and
  stops on a loss.

The project's own checks hold the spares to this plan.
``make check-spares`` checks the inventory after the placement, clock tree,
routing and final stages: every spare of the plan at its grid point or where
the move rule put it, at its planned place and fixed, with its master, its
ties, don't-touch on gates and ties, and each flop on its clock, on
``scan_en`` and in a chain. It also measures the reach on the final layout.
The floorplan check in CI holds the spares off the macros, halos and
hold-buffer strips.

Metal-only changes
------------------

A metal-only change is a stage of its own on the routed final database of a
grade. The base's RTL, scripts and database stay as they are, and make builds
the change into ``build/NAME_metal``.

1. Write the change list, ``eco/NAME.CHANGE.changes``. Each line is one of
   the following, with instance pins written as ``INSTANCE/PIN`` in the
   database's names.

   .. list-table::
      :header-rows: 1
      :widths: 30 70

      * - Line
        - Meaning
      * - ``take SPARE``
        - The change uses this spare cell: don't-touch is cleared on it and
          its tie net, and its inputs leave the tie net as lines join them.
      * - ``net NAME``
        - A new net.
      * - ``cut PIN NET``
        - The pin leaves the net it is on.
      * - ``join PIN NET``
        - The pin joins the net. A pin of a cell that is not a spare may only
          join a net after a ``cut`` line has taken it off its old one.

   The stage resolves the whole list against the base first, and refuses a
   missing name, a taken cell that is not a spare and a spare pin that no
   line takes.
2. Run ``make metal CHANGE_LIST=eco/NAME.CHANGE.changes`` (with
   ``GRADE=1250`` for the 1.25 GHz grade). The stage edits the connections,
   removes the wires of every touched net, routes them again incrementally,
   fills, writes the database, DEF, netlist and GDS, times the cut pins
   before and after on extracted wires (``reports/metal_change.txt``) and
   lists the nets whose wires moved with their layers
   (``reports/route_changes.txt``).
3. Sign off the change with ``make signoff-metal``. Its configuration,
   ``signoff/NAME_metal.toml``, includes the grade's locked limits and a
   ``[frozen]`` table that starts from the base's final DEF and keeps the base
   layers, pins, pin order, outline, clock tree and logic, and the supply
   layers from V7 up. Its own goals are no cell added and no cell moved. A
   functional fix also changes ``files.synth`` to the synthesized patched RTL,
   with the RTL and test patches in ``eco/``, which make applies to a copy.

``make signoff`` runs the rehearsal of each grade after its base. The
rehearsal, ``eco/NAME.rehearsal.changes``, inserts an inverter pair of the
spare ``INVx2`` cells of two neighbouring logic groups on a data net of the
weighting slice, which leaves the function alone.

ECO slack map
-------------

A fix inside an arithmetic stage must fit that stage's slack, since the
latency is fixed. The map below gives, for each arithmetic stage and control
group of both grades and of the derivative ``fdeq_lane_compact``, the worst
setup slack at SS and hold slack at FF of the release's routed layout, and
whether a fix with one spare gate fits by metal alone, with resizing, or needs
new base layers. The cost of a gate comes from each level's rehearsal.
``make eco-map`` generates the map after the sign-off runs of all three
levels.

.. include:: eco_slack_map.rst


Functional change 1 (release 1.4)
=================================

Release 1.4 changes the function of both grades for the first time since the
RTL freeze. The rest of this plan describes release 1.3, which stays the base
of 1.4, and holds for 1.4 wherever this section does not say otherwise. The
interface document gives the change as firmware sees it.

In release 1.3 a reset of both domains sets the staged and the committed
matrix to the identity, so the output carries the weighted data from the
reset on. The coefficient pages are never cleared, so a page that firmware has
not yet loaded and swapped reaches the equalizer at full scale. From release
1.4 that reset sets both matrices to zero. Every output beat is then zero, with
``out_valid`` and ``out_block_start`` on their schedule, until the core acts
on the first commit. A commit copies both staged rows, so a row that firmware
has not written since the reset commits as zero. A reset of one domain alone
keeps both matrices, as in 1.3.

Only bit 10 of m00 and m11, in the staged and in the committed matrix, changes
its reset value, in four registers of ``cfg_core``. No register is added or
removed, and the ports, the register map, the latency and the schedule stay as
in 1.3. The change is made in metal and vias alone on the base layers of
release 1.3 (Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Item
     - Release 1.3
     - Release 1.4
   * - RTL
     - ``rtl/``
     - ``rtl/`` with ``eco/fix1/cfg_core.patch``, which gives
       ``eco/fix1/rtl/cfg_core.v``
   * - Testbench
     - ``tb/fdeq_lane_tb.sv``
     - the same with ``eco/fix1/fdeq_lane_tb.patch``, which gives
       ``eco/fix1/tb/fdeq_lane_tb.sv``
   * - Model
     - ``--reset-matrix identity``, the default
     - ``--reset-matrix zero``
   * - Sign-off configuration
     - ``signoff/NAME.toml``
     - ``signoff/NAME_fix1.toml``

``rtl/`` and ``tb/`` keep release 1.3, because the base layers are rebuilt from
them. ``make fix1-sources`` writes the two patched files, and ``make
fix1-sources-check`` fails where a committed copy differs from its patch.

The fixed testbench keeps the twelve runs and the committed cases, which the
model generates with the 1.3 reset value. Every run except the matrix run
writes both rows and commits before its first sample, so its cases hold
unchanged, and the setup of every run expects MATRIX0 and MATRIX1 to read 0.
The matrix run stages row 0 alone and lets blocks 0 and 1 leave with zero
beats. It then commits row 0, and the blocks that copy that commit must show
zero in ``out_q``. It commits row 1 before the case's first staging, and goes
on as in 1.3. ``make fix1-bench-demos`` shows that the release 1.3 testbench
fails on the fixed RTL and the fixed testbench on the 1.3 RTL, each in every
run at the MATRIX0 read after the reset.


Derivative fdeq_lane_compact (release 1.5)
==========================================

The module DSP stacks 96 lanes at a fixed pitch, so the length of a lane from
west to east sets the width of its column. Release 1.5 adds a derivative,
``fdeq_lane_compact``, that does the job of release 1.4 in a shorter outline.
Its die is 263.304 um long in place of 306.18 um, so a column of derivative
lanes is 42.9 um narrower and each lane takes 14% less area. Everything else
that the module sees is kept: the function of release 1.4 (the matrix resets
to zero), ``clk_core`` at 1.125 GHz, the ports, the pins, the port budgets,
the clocks and modes, the register map, the latency and the throughput. Both
grades stay as released in 1.4. In this section the base is the 1.125 GHz
grade, ``fdeq_lane``, and the rest of this plan holds for the derivative
wherever this section does not say otherwise.

The level is ``fdeq_lane_compact``, and its top module is ``fdeq_lane`` as in
both grades. Its RTL is that of ``rtl/`` with the fixed configuration unit of
release 1.4 (``eco/fix1/rtl/cfg_core.v``), and its testbench is the fixed
testbench, both named in ``designs/fdeq_lane_compact.json``. The derivative
therefore carries functional change 1 from synthesis on and has no change of
its own. Its layout settings are in ``flow/fdeq_lane_compact/``, where
``setup.tcl``, ``floorplan.tcl`` and ``global_place.tcl`` are its own and the
other stages are the base's. ``make signoff GRADE=compact`` builds it into
``build/fdeq_lane_compact`` and signs it off with
``signoff/fdeq_lane_compact.toml``, which includes the locked limits in
``signoff/fdeq_lane_compact.limits.toml``.

Run r20 holds the trial layouts of the derivative, attempts 1 to 3, of
which attempt 3 has the committed settings. Run r21 is the release run.

Transform size
--------------

The transform size stays 64. N = 128 was considered for the derivative and set
aside, for two reasons (DR-27, DR-28).

* Latency. Each transform takes 76 cycles at N = 128 (run r01). Counted from
  the RTL's parameters, a block's first new sample then reaches the output
  after about 262 cycles, against the limit of 184 that the timing-recovery
  loop budgets. The wait for x[64], the reorder delay and the commutator
  delays of the two transforms alone take about 181 cycles, so no pipelining
  brings it within the limit.
* Area. The trial synthesis at N = 128 holds 9,925 um² of cells and macros
  (run r01), and about 1,041 um² more once its registers are scan
  flip-flops. At 52% that needs a core of about 21,100 um², 431.5 um long at
  the base's height, so the die would be about 436 x 51.03 um (8.5:1). It
  would cost about 12,700 um² of die per sample per cycle, against 10,400 um²
  for the base and 9,000 um² for the derivative, and it would widen the
  column by 130 um.

Outline
-------

The die keeps the base's height of 51.03 um (189 rows), because the stack
pitch is fixed, and the base's core margins, so the core stays 48.87 um high.
The length is what 60% starting utilization gives at that height, from the
figures of the base's first synthesis (Floorplan, Outline).

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure
     - Value
   * - Cells, scan flip-flop swap and macros of the base's first synthesis
     - 7,592.7 um²
   * - Core area, their sum / 0.60
     - 12,654.5 um²
   * - Core length at 48.87 um
     - 258.94 um
   * - Die length with margins of 2.16 um, rounded up to whole sites of
       0.054 um
     - 4,876 sites, 263.304 um
   * - Die
     - 263.304 x 51.03 um (13,436.4 um², about 5.2:1)
   * - Core
     - 258.984 x 48.87 um (12,656.5 um², 181 rows)
   * - Utilization at the floorplan with the derivative's own netlist, taps
       included (run r20)
     - 61.1%

The length is an explicit setting of the level, 4,876 sites in its
``setup.tcl``, and not a rule. Both grades keep the 6:1 rule that gave their
die. A shared rule, with the height fixed and the length from utilization,
would give the base a die of 303.10 um at 52%, which breaks its die area and
its rebuild byte for byte (DR-34). The floorplan stage prints, beside the set
length, the length that the netlist it reads asks for, and warns when the two
are more than 100 sites apart. The derivative's own netlist (5,708.9 um² of
cells and 608.4 um² for the scan flip-flops) asks for 4,920 sites (run r20).
The outline was fixed at the start, since it is the purpose of the level, and
the specification's limits hold the die area to 13,436.4 um².

Bands and macro columns
-----------------------

The three bands of the base carry over with their units and in data-flow
order. The west band holds the input and AXI pins, the framer, the forward
transform and both configuration units. The middle band holds the weighting
slice and the stores, with the four macro columns around it. The east band
holds the inverse transform, the output select, the matrix and the output
pins.

The macro columns keep their order, their macros, their orientation, the halo
of 2 um and the hold-buffer strip of 4 um. The channels of 20 um between the
outer and the inner columns, and the weighting strip of 48 um between the
inner columns, also keep their width. The rows of a channel are only about
16 um long after the halos (15.98 um at the shortest, in the base and in run
r20), and a row segment under 14 um loses its taps and with them its cells.
A cut in proportion to the length would leave the channels at about 13.3 um
and block about 1,300 um² more (DR-32). The macro
block is therefore 125.44 um wide in both, outer halos included, and the
42.9 um come out of the west and east bands.

In the base the macro block stands on the core's centre line, and each band
is 88.2 um long. In the derivative the floorplan measures the units of each
band in the netlist that it reads, with the scan flip-flops counted, and
splits the length left beside the macro block so that both bands hold their
own units at the same fill. The units of the middle band hold 1,176.1 um²
(run r20).

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Band
     - Length, base
     - Length, derivative
     - Own units
     - Fill
   * - west
     - 88.2 um
     - 58.51 um
     - 2,252.5 um²
     - 78.8%
   * - east
     - 88.2 um
     - 75.03 um
     - 2,888.6 um²
     - 78.8%

The west band gives up 29.70 um and the east band 13.18 um, so the macro
block moves 29.70 um west. Its centre line, the middle of the weighting strip,
stands at x = 123.390 um, against 131.652 um at the core's centre (run r20).

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Column
     - Macros, north and south
     - Pin edge, base
     - Pin edge, derivative
   * - west outer
     - ``u_coef_p0_lo``, ``u_bank0``
     - x = 100.710 um
     - x = 71.010 um
   * - west inner
     - ``u_bank2``, ``u_coef_p1_lo``
     - x = 129.114 um
     - x = 99.414 um
   * - east inner
     - ``u_coef_p0_hi``, ``u_bank1``
     - x = 177.066 um
     - x = 147.366 um
   * - east outer
     - ``u_bank3``, ``u_coef_p1_hi``
     - x = 205.470 um
     - x = 175.770 um

The pins are placed as in the base, and since the die has the same height,
each pin has the same edge, layer, order and height. The floorplan places
161 pins on the west edge at 0.301 um and 58 on the east edge at 0.845 um
(run r20).

Placement density
-----------------

The derivative's cells are denser beside the macros than the base's. In
global placement the placer reports a least feasible density of 0.644 over
the free rows (5,149 um² of cells in 7,993 um², run r20), so the base's
global density of 0.60 cannot serve (DR-30). The derivative sets its own.

* The global placement density is 0.75. It stands above the final fill, so
  the placer may spread the logic without running out of room.
* The strips beside the east pins hold the matrix along the east edge and the
  output select west of it, as in the base. Each strip is as wide as its
  unit's cell area needs at the global density, 16.2 um for the matrix
  (593.9 um²) and 17.6 um for the output select (646.8 um², run r20), so the
  strips hold their units no denser than the rest of the core.
* The strips' units fill slightly more than 0.75 of them, and the placer
  raises the target to 0.76 in both on its own (run r20).

The maps of the placed layout (``make maps GRADE=compact``) give the density
in 10 um bins and the global router's congestion, leaving out the bins over
a register file. The estimate of global routing after placement leaves 15
tracks over on 15 gcell edges, and the routing stage's global route ends with
none, before detailed routing starts. Placement ends at 63.5% utilization, and
the final stage at 65.5% (run r20, attempt 3).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 21 21

   * - Band (run r20, attempt 3)
     - Density, mean
     - Densest bin
     - Congestion, worst
     - Congestion, 99%
   * - west band
     - 66.4%
     - 82.5%
     - 70.3%
     - 60.0%
   * - macro block
     - 58.0%
     - 83.6%
     - 91.9%
     - 77.8%
   * - east band
     - 69.1%
     - 79.0%
     - 77.1%
     - 63.9%

Power grid
----------

The derivative builds the base's grid, with the base's layers, widths and
pitches (Floorplan, Power grid), from its own ``setup.tcl``. The M9 straps,
which are the lane's supply pins, run north to south and are centred on the
core at a pitch of 8.0 um for each net. The shorter core therefore holds 32
straps a net in place of 38. The lane draws the same workload power as the
base, 90.4 mW at TT (run r20, attempt 1, and run r19), so each strap carries
about 19% more current.

Over every macro and its halo, the derivative adds the M6 and M7 straps of
the 1.25 GHz grade: M6 straps of 0.16 um at a pitch of 1.08 um and M7 straps
of 0.288 um at a pitch of 2.0 um, joined to the M5 straps below and to the
core's M8 above. The drop with the base's grid was read first. At sign-off it
came to 1.80% on VDD at ``u_bank1`` and 1.56% on VSS at ``u_bank3`` (run r20,
attempt 1), against 1.76% and 1.53% in the base (run r19). That passes, but
leaves the top only 0.20% of the shared 2%. The worst drop sits beside the
reorder banks, whose current and local grid the shorter outline does not
change, so the grid over the macros is the one to strengthen (DR-33). The
1.25 GHz grade has these straps over the base's grid, and its VDD drop came to
1.39% with them against 1.955% without them (runs r12 and r14). With them,
the derivative's drop at sign-off is 8.95 mV (1.28%) on VDD and 8.97 mV
(1.28%) on VSS, both beside reorder bank 3 at (178.8, 41) um (runs r20,
attempt 3, and r21).

Sign-off feeds each rail at the middle of each M9 strap. The feed points are
generated, not typed. ``make supply-sources GRADE=compact`` runs
``scripts/supply_sources.py`` on the floorplan's strap report
(``reports/supply_straps.txt``) and writes
``signoff/fdeq_lane_compact.supply.toml``, 32 points a net, at y = 25.515 um
for VDD and 25.395 um for VSS. Sign-off's rebuilt check compares the committed
file with the copy that the build writes from its own straps, so a change of
the straps fails sign-off until the file is written again. The base's feed
points would miss every strap of the derivative by 2.56 um, and five of them
would lie beyond its die (DR-31).

Spare cells
-----------

The derivative carries spare cells on the base's grid rule and with the base's
groups, at the base's spacing. The core is shorter, so the grids have fewer
columns.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 14 26

   * - Group
     - Grid
     - Spacing
     - Groups
     - Cells
   * - logic
     - 26 columns by 3 rows
     - 9.96 by 16.29 um
     - 78
     - 468
   * - register
     - 13 columns by 2 rows
     - 19.92 by 24.44 um
     - 26
     - 182

The 650 spare cells cover 86.1 um² (run r20). The reach limits of 14 um to a
logic group and 25 um to a register group are the base's, and a group on a
keep-out moves at most 13 um, in place of 12 um.

In the base, the second flop of the five register groups in the north row's
five west columns takes ``clk_cfg``. In the shorter core those fixed places
put one of these groups in the west channel and another on a coefficient
macro (DR-35). The derivative therefore chooses them after global placement,
from where the registers of ``cfg_axi``, the only registers on ``clk_cfg``,
were placed. Every cell of the register grid that holds at least 8 of them,
the fewest in one of the base's five cells, gets a group whose second flop
takes ``clk_cfg``. In run r20 three cells qualify, with 14, 10 and 59 of the
87 registers, and a fourth holds 4. The derivative then has 3 spare flops on
``clk_cfg`` and 49 on ``clk_core``, and chain 0 holds 90 flops.

A register group whose grid point falls on a macro column's keep-out (halo,
macro, halo and hold-buffer strip) stands on the column's pin side when that
lies within 13 um of the grid point. Elsewhere it moves to the nearest free
place, as in the grades. The cells beside a macro's pins are its hold
buffers, which are the cells farthest from a register group. Without this
rule the strip beside the pins of ``u_coef_p0_hi`` in the east inner column
lay 25.2 um from the nearest register group, over the reach of 25 um (run
r20, attempt 2). With it, six register groups stand on a pin side, 3.89 to
12.37 um from their grid points, and 21 groups move in all (run r20,
attempt 3). On that layout, which the release run r21 rebuilt byte for
byte, the farthest cell lies 13.18 um from a logic group and 22.22 um from a
register group.

The metal-only change stage, its rehearsal
(``eco/fdeq_lane_compact.rehearsal.changes``) and its frozen sign-off
(``signoff/fdeq_lane_compact_metal.toml``) are those of the grades.
``make check-spares GRADE=compact`` holds the derivative's spares to its own
grids, counts the spare flops by clock and holds each ``clk_cfg`` spare flop
within 25 um of a ``clk_cfg`` register.

Compared with the base
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``fdeq_lane``
     - ``fdeq_lane_compact``
   * - Function
     - release 1.4, made in metal on the 1.3 base layers
     - the same, synthesized from the fixed RTL
   * - Ports, pins, port budgets, register map
     - as in the interface document
     - the same, with each pin at the same edge, layer, order and height
   * - Clocks, modes, latency, throughput, weighting slice
     - 1.125 GHz, 144 cycles, 1.5 samples per cycle, 6 stages
     - the same
   * - Macros, signal and supply layers
     - eight macros, signals on M2 to M7, supply pins on M9
     - the same
   * - Limits
     - IR drop 2% a rail, SLVT at most 28%, setup at least +25 ps at SS and
       hold at least +5 ps at FF
     - the same
   * - Outline
     - 6:1 around the netlist at 52%, die 306.18 x 51.03 um (15,624.4 um²)
     - 4,876 sites at the base's height from 60%, die 263.304 x 51.03 um
       (13,436.4 um²)
   * - West and east bands
     - 88.2 um each
     - 58.51 and 75.03 um, each 78.8% full of its own units
   * - Macro columns, channels, weighting strip
     - pin edges from x = 100.710 to 205.470 um, channels 20 um, strip 48 um
     - pin edges from x = 71.010 to 175.770 um, channels and strip the same
   * - Global placement density
     - 0.60, east strips at 0.75
     - 0.75, east strips at 0.75 (0.76 by the placer)
   * - M9 straps
     - 38 a net
     - 32 a net
   * - Grid over the macros
     - M5 straps
     - M5 straps, with the M6 and M7 straps of the 1.25 GHz grade
   * - Supply feed points
     - ``signoff/fdeq_lane.supply.toml``
     - ``signoff/fdeq_lane_compact.supply.toml``
   * - Spare cells
     - 750, logic 30 by 3, register 15 by 2, 5 ``clk_cfg`` flops at fixed
       places, moves up to 12 um
     - 650, logic 26 by 3, register 13 by 2, ``clk_cfg`` flops chosen from
       placement (3 in run r20), pin-side rule, moves up to 13 um
   * - SLVT
     - none
     - the ECO stage moves the cells of paths under 30 ps at SS to SLVT, as
       in the 1.25 GHz grade
   * - Build
     - ``make signoff``
     - ``make signoff GRADE=compact``

The SLVT aim comes from the denser slice. Without it the flow ended at
+16.3 ps of setup at SS (run r20, attempt 1). With it the flow ends at
+30.1 ps with 16 SLVT cells, 0.04% of the cells (run r20, attempt 3).


Derivative fdeq_lane_sixmacro (release 1.6)
===========================================

At N = 64 a coefficient page holds 32 words in each bin half, so each
64x64 coefficient macro of the base and the compact uses only half of its
words. Release 1.6 adds a derivative, ``fdeq_lane_sixmacro``, that puts both
pages of a bin half into one ``fakeregfile_64x64``, which it then fills
exactly. The lane carries six macros, two coefficient macros and the four
reorder banks, with 876.7 um² of macro area in place of 1,344.9 um², and the
freed area is given back as a shorter outline. The read data no longer passes
the page select multiplexer. The cost is the depth headroom for N = 128, which
the derivative gives up. The product stays at N = 64, because N = 128 breaks
the latency budget (Derivative fdeq_lane_compact, Transform size).

Everything that the module sees is that of ``fdeq_lane_compact`` except the
length: the function of release 1.4, ``clk_core`` at 1.125 GHz, the ports, the
port budgets, the clocks and modes, the pins with their edges, layers, order
and heights, the register map, the signal and supply layers, the IR budget,
the SLVT cap, the throughput, the latency and the depth of the weighting
slice. The die is 247.32 um long, so a column of these lanes is 15.98 um
narrower than a column of compact lanes. The grades and the compact stay as
released. In this section the compact is ``fdeq_lane_compact`` as released
in 1.5 (run r21), and the rest of this plan, its section on the compact
included, holds for the derivative wherever this section does not say
otherwise.

The level is ``fdeq_lane_sixmacro``, and its top module is ``fdeq_lane``.
Its RTL is the compact's with one unit replaced. The coefficient store is
``sixmacro/rtl/coef_store.v``, a file of the derivative's own, so
``rtl/coef_store.v`` and every released level are built as before. The
design description ``designs/fdeq_lane_sixmacro.json`` names this RTL and the
fixed testbench of release 1.4. The layout settings are in
``flow/fdeq_lane_sixmacro/``, where ``setup.tcl``, ``floorplan.tcl`` and
``global_place.tcl`` are the derivative's own and the other stages are the
base's. ``make signoff GRADE=sixmacro`` builds it into
``build/fdeq_lane_sixmacro`` and signs it off with
``signoff/fdeq_lane_sixmacro.toml``, which includes the locked limits in
``signoff/fdeq_lane_sixmacro.limits.toml``. Clock, mode, reset, port and scan
names are those of the base.

Run r22 holds the derivative's layouts. Its attempt 1 is the first placement
of the derivative, and the floorplan figures below come from it.

Coefficient store
-----------------

The store keeps the ports, the stages and the cycle timing of the base's
store. Each macro holds one bin half, and the page is the top address bit.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Instance (``fakeregfile_64x64``)
     - Bins
     - Page 0
     - Page 1
   * - ``u_coef_store.u_coef_lo``
     - j = 0 to 31
     - bin j at address j
     - bin j at address 32 + j
   * - ``u_coef_store.u_coef_hi``
     - 32 + j, j = 0 to 31
     - bin 32 + j at address j
     - bin 32 + j at address 32 + j

Every word has the layout of the base's words. The write masks of the RTL
give each register its own bits, so writing A leaves B in place and writing
B leaves A in place.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Bits
     - Content
     - Written by
   * - 25:0
     - A pair, A.re in 12:0 and A.im in 25:13
     - COEF_A[k]
   * - 51:26
     - B pair, B.re in 38:26 and B.im in 51:39
     - COEF_B[k]
   * - 63:52
     - zero
     - every coefficient write

A write of COEF_A[k] or COEF_B[k] goes to the macro that ``wr_bin[SLOT_BITS]``
chooses, ``u_coef_lo`` for k below N/2 and ``u_coef_hi`` for the rest, as the
base chooses between its lo and hi macros. The write address is
``{wr_page, wr_bin[SLOT_BITS-1:0]}``, so a write lands in its own page's half
of the macro and never on a word of the other page.

Both macros are read at ``{read_page, rd_word[SLOT_BITS-1:0]}``, with the
read enable ``read_active`` for the 32 cycles of a block's reads.
``read_page`` is the base's own signal. It is ``page_next`` in the
``rd_first`` cycle and ``block_page`` after it, because ``block_page`` takes
the new page only at the end of that cycle. The first word of a block after a
swap or a core reset is therefore read from the block's page, like the rest
(DR-37). The read data goes straight to the clock-gated stage 3 registers,
which order each pair as {re, im}. Stage 3 no longer chooses a page. The
weighting slice keeps its six stages and its schedule, and the latency stays
144 cycles.

A coefficient write and a block's read can reach one macro in the same cycle
through its two ports. They address words of different pages, because writes
go to the shadow page, which no block reads, so the interface's rules for
requests that meet hold unchanged.

Transform size
--------------

Both pages of a bin half fit in one 64-word macro only while N/2 is 32 or
less. The store accepts N up to 64 and addresses with ``SLOT_BITS``, so N = 32
stays legal for trial synthesis, with each page in 16 words and the upper 32
words of each macro unused (DR-41). Above 64 the store stops elaboration with
an error that names N. N = 128 is therefore not a legal size of this level.

Macro power
-----------

The base reads only the block's page, so each of its two active coefficient
macros is read in every cycle of the read window, and the two shadow macros
take only writes. A merged macro is read at exactly that rate and adds only
the shadow page's writes. The specification's figures therefore apply
unchanged, 3.0 mW for each 64x64 macro and 2.0 mW for each 32x46 macro, and
the locked limits hold them (DR-40). The six macros count 14 mW in the IR
analysis, against 20 mW for the eight of the compact.

Outline
-------

The die keeps the height of 51.03 um and the core its 48.87 um, because the
stack pitch is fixed. The length is what the compact's 60% starting
utilization gives for the base's first-synthesis areas less the two
coefficient macros that the derivative no longer carries.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure
     - Value
   * - Cells, scan flip-flop swap and macros of the base's first synthesis
     - 7,592.7 um²
   * - Less two 64x64 macros of 8.36 x 28.0 um
     - 7,592.7 - 468.2 = 7,124.5 um²
   * - Core area, their sum / 0.60
     - 11,874.2 um²
   * - Core length at 48.87 um
     - 242.98 um
   * - Core length rounded up to whole sites of 0.054 um
     - 4,500 sites, 243.00 um
   * - Die length with margins of 2.16 um (80 sites)
     - 4,580 sites, 247.32 um
   * - Die
     - 247.32 x 51.03 um (12,620.7 um², about 4.8:1)
   * - Core
     - 243.00 x 48.87 um (11,875.4 um², 181 rows)
   * - Utilization at the floorplan with the derivative's own netlist, taps
       included (run r22, attempt 1)
     - 60.8%

The die is 6.1% smaller than the compact's 13,436.4 um² and 19.2% smaller
than the base's 15,624.4 um². The length is an explicit setting of the
level, 4,580 sites in its ``setup.tcl``, and the locked limits hold the die
area to 12,620.7 um². The derivative's own netlist (5,680.5 um² of cells,
608.4 um² for the scan flip-flops and 876.7 um² of macros) asks for 4,606
sites, 26 from the set length, so the floorplan stage gives no warning (run
r22, attempt 1).

Bands and macro columns
-----------------------

The three bands keep their units and their data-flow order. The four
reorder banks stand in the two inner columns beside the weighting strip,
stacked in pairs, so that the mirror-pair read steering reaches all four
within the strip's width. The two coefficient macros stand alone in the outer
columns. In every column the lower macro is flush with the south core edge,
on the first M4 track at y = 1.104 um, and the upper bank stands on the lower
one at y = 21.936 um, two halos (4 um) above it, rounded up to the M4 track.
West columns are mirrored and east columns are in R0, so every macro's pins
face the strip as before.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Column
     - Macros, from south
     - Pin edge, compact
     - Pin edge, derivative
     - Corridor above
   * - west outer
     - ``u_coef_lo``
     - x = 71.010 um
     - x = 65.286 um
     - 18.85 um, 69 rows
   * - west inner
     - ``u_bank0``, ``u_bank2``
     - x = 99.414 um
     - x = 91.368 um
     - 9.21 um, 34 rows
   * - east inner
     - ``u_bank1``, ``u_bank3``
     - x = 147.366 um
     - x = 139.320 um
     - 9.21 um, 34 rows
   * - east outer
     - ``u_coef_hi``
     - x = 175.770 um
     - x = 165.402 um
     - 18.85 um, 69 rows

The rows above the columns form a corridor along the north edge, from the
west band to the east band. Its depth over a column runs from the top of the
upper macro's halo to the north core edge. The coefficient macro's south halo
falls outside the core, so a coefficient column leaves 18.85 um, which holds
69 whole rows, and a bank column leaves 9.21 um (run r22, attempt 1). Over
a bank pair the first row would start 2.03 um above the upper bank, where the
power grid gives its lower rail no via up to the straps, so the rows keep
2.1 um clear of a macro above and below, and 33 rows stand over a bank pair.
Over a coefficient macro the first row starts 2.22 um above it either way. The floorplan log gives the corridor over each column's width
with its halos, 232.9 um² over a coefficient column and 92.9 um² over a bank
column, 325.8 um² a side.

Each column takes its own macro's width, so the bank columns are 6.08 um wide
in place of 8.36 um, and the channels of 20 um and the weighting strip of
48 um keep their width for the reasons given for the compact. The macro block,
outer halos included, is 120.88 um wide (60.44 um a side) against 125.44 um,
a saving of 4.56 um. Its columns, halos and hold-buffer strips block about
2,100 um² of the core, against about 3,200 um² in the compact, where every
column spans the core's height. The shortest row segment is 15.93 um, and
the tap step keeps all 699 segments (run r22, attempt 1).

The floorplan measures each band's own units in the netlist that it reads,
with the scan flip-flops counted, and counts the corridor over each side's
columns to the band that it adjoins. It then splits the length beside the
macro block so that both bands hold their units at the same fill.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 18 16

   * - Band
     - Length, compact
     - Length, derivative
     - Corridor counted
     - Own units
     - Fill
   * - west
     - 58.51 um
     - 52.72 um
     - 325.8 um²
     - 2,255.1 um²
     - 77.7%
   * - east
     - 75.03 um
     - 69.40 um
     - 325.8 um²
     - 2,888.7 um²
     - 77.7%

The units of the middle band hold 1,145.1 um², and the middle of the
weighting strip stands at x = 115.344 um, 8.32 um west of the core's centre
(run r22, attempt 1). Together the bands are 11.42 um shorter than the
compact's, which is 558.1 um² of rows. At the bands' fill, about 435 um² of
their cells, or of the channel cells that they displace, must therefore stand
in the corridor, which they fill to about 67% of its 651.6 um² (DR-42). The
corridor is not fenced. Timing-driven placement can also use it for the
long-axis registers of the known risks (block phase, bin index, page) and
their clones, between the bands.

Pins
----

The pins are placed as in the compact. The floorplan places 161 pins on the
west edge at 0.301 um and 58 on the east edge at 0.845 um, as in the compact
(run r22, attempt 1). Every signal pin must keep the name, layer, edge, height
and width that it has in the compact. A check of the derivative's own compares
every signal pin of its layout with the compact's, and it must fail once on a
layout with one pin moved.

Placement density
-----------------

The global placement density is derived from the level's outline at the start
of global placement, not set. The movable cells' area over the rows left
beside the macros, halos and hold-buffer strips, taps taken out, is the least
density at which the placer can run. The level adds the margin of the
compact, whose density stood 0.106 above its least density of 0.644 (run r20),
and rounds up to a hundredth. The margin is 0.10 in ``setup.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run r22, attempt 1)
     - Value
   * - Movable cells at global placement
     - 6,288.9 um²
   * - Free rows
     - 9,774.6 um²
   * - Least density
     - 0.643
   * - Global placement density, 0.643 + 0.10 rounded up
     - 0.75

The strips beside the east pins take the global density. The matrix strip
along the east edge is 16.2 um wide for its 3,841 cells (594.1 um²), and the
output select strip west of it is 17.7 um wide for 3,205 cells (647.7 um²).
Both units fill slightly more than 0.75 of their strips, and the placer
raises the target to 0.76 in both on its own. Outside the strips, global
placement ends with 5,120.5 um² of cells on 8,136.3 um² of free area, after
its timing-driven repairs added 73.5 um² (run r22, attempt 1).

The maps of the placed layout (``make maps GRADE=sixmacro``) give the
density in 10 um bins and the global router's congestion, and the cells in
the corridor by unit. In run r22, attempt 3, the corridors hold 432.5 um² of
cells, 66.4% of their rows, mostly forward transform cells in the west and
inverse transform cells in the east with buffers and clones, and global
routing ends with no overflow on any layer before detailed routing starts.

Power grid
----------

The derivative starts from the compact's grid, with the base's layers, widths
and pitches (Floorplan, Power grid) and the M6 and M7 straps of the 1.25 GHz
grade over every macro and its halo (M6 straps of 0.16 um at a pitch of
1.08 um, M7 straps of 0.288 um at a pitch of 2.0 um), from its own
``setup.tcl``. The M9 straps, which are the lane's supply pins, are centred
on the core at a pitch of 8.0 um for each net. The core of 243.00 um holds 30
straps a net, against 32 in the compact and 38 in the base. They alternate
every 4.0 um from a ``VSS`` strap at x = 5.66 um to a ``VDD`` strap at
x = 241.66 um (run r22, attempt 1).

Sign-off feeds each rail at the middle of each M9 strap. ``make supply-sources
GRADE=sixmacro`` writes ``signoff/fdeq_lane_sixmacro.supply.toml`` from the
floorplan's strap report, 30 points a net, at y = 25.515 um for ``VDD`` and
25.395 um for ``VSS``. Sign-off's rebuilt check compares the committed file
with the copy that the build writes from its own straps.

The IR map is read first with the compact's grid, in the derivative's
sign-off, with the workload's activity and each register file at its Liberty
power plus the specified figure. The compact's worst drop sat beside a
reorder bank (run r21), and the derivative stacks the banks in pairs, so the
map is read at the bank columns and at the coefficient macros. Strap widths
and pitches change only where that map shows the need, with the signal
routing's share of M5 to M7 in mind. ``make report-straps GRADE=sixmacro``
gives the current at each feed point.

With the compact's grid, sign-off's drop is 8.98 mV (1.28%) on ``VDD`` at
reorder bank 0 and 8.59 mV (1.23%) on ``VSS`` at reorder bank 1 (run r22,
attempt 1). That leaves 0.72 points of the budget, with the worst spots at the
banks, whose grid and current the derivative does not change, so the straps
stay as in the compact.

Spare cells
-----------

The derivative carries spare cells on the base's grid rule, a logic group
every 10 um and a register group every 20 um of core length, rounded to whole
groups, with the base's groups. The core of 243.00 um therefore holds fewer
columns than the compact's.

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 14 26

   * - Group
     - Grid
     - Spacing
     - Groups
     - Cells
   * - logic
     - 24 columns by 3 rows
     - 10.13 by 16.29 um
     - 72
     - 432
   * - register
     - 12 columns by 2 rows
     - 20.25 by 24.44 um
     - 24
     - 168

The 600 spare cells cover 79.4 um² (run r22, attempt 1). The reach limits of
14 um to a logic group and 25 um to a register group, the move of at most
13 um off a keep-out and the pin-side rule are the compact's. A register
group on the top macro of a column stands in the corridor above it instead
when that is nearer than the pin side. On the pin side of the upper west
bank, 6.24 um east of its grid point, group 4 1 left the north edge of the
corridor over that bank 25.08 um from a register group (run r22, attempt 2).
In the corridor, 3.24 um north of its grid point, it brings the register
reach to 23.46 um (attempt 3). 13 groups move off a keep-out or a tap, and
four register groups stand on a column's pin side, 0.41 to 6.24 um from
their grid points.

The register groups whose second flop takes ``clk_cfg`` are chosen after
global placement, as in the compact, from the cells of the register grid that
hold at least 8 of the 87 ``cfg_axi`` registers. In run r22, attempt 3, five
cells qualify, with 18, 23, 19, 13 and 10 registers, and one holds 4. The
derivative then has 5 spare flops on ``clk_cfg`` and 43 on ``clk_core``, and
chain 0 holds 92 flops.

The metal-only change stage, its rehearsal and its frozen sign-off are those
of the grades, with the derivative's own change list and configuration.
``make check-spares GRADE=sixmacro`` holds the spares to the derivative's own
grids, counts the spare flops by clock and holds each ``clk_cfg`` spare flop
within 25 um of a ``clk_cfg`` register.

Floorplan check
---------------

Each level's ``setup.tcl`` lists its macro slots in ``macro_slots``. A slot
gives the macro's master and instance, its side, its column, and where it
stands in the column (flush with a core edge, or on another macro, two halos
above). The floorplan check reads the slots of the level that it checks and
fails when a slot matches no macro or several, when a macro fills no slot,
or when a macro stands in another column or place. The rule that the
coefficient macros alternate north and south applies where every slot stands
on a core edge. The grades and the compact keep their eight slots and their
rules, and the derivative has six (DR-39). The check's self-test must fail
once on a copy of the layout with a macro moved 5 um off its column, besides
its pin case.

Clocks, timing and checks
-------------------------

The clock plan is the compact's. Only ``cfg_axi`` runs on ``clk_cfg``, the
``clk_cfg`` tree is built to the insertion delay of ``clk_core`` at the
crossing registers within 30 ps, and the margins of the grades apply: setup
at SS at least +25 ps and hold at FF at least +5 ps in both modes, with SLVT
within 28% of cells. The ECO stage moves the cells of paths under 30 ps at SS
to SLVT, as in the compact.

The derivative runs the locked fixed testbench of release 1.4 unchanged. Its
RTL differs from the compact's in one unit, so it has its own design and bench
checks. CI runs its lock, design and bench checks, and its placement,
equivalence, early sign-off, floorplan, spare and pin steps. Its coverage and
mutants, and ``check-rtl-compare``, run in ``make signoff GRADE=sixmacro``, so
that CI stays within its aim (DR-38). ``check-rtl-compare`` runs the 12 runs
of the testbench on the derivative's RTL and on the compact's, and compares
every output port cycle by cycle. Its self-test must fail on a copy of the
store that reads at ``block_page`` in the ``rd_first`` cycle. The release
record gives the CI time of the release commit.

The derivative must pass sign-off with ``--release``, its own checks, its
rehearsal and its hand-off views. Both grades, their 1.4 changes and the
compact rebuild byte for byte from the same commit, which the release run
shows by their checksums.

In the release run r23 the derivative keeps +36.7 ps of setup at SS and
+10.0 ps of hold at FF in both modes, with no SLVT cell, a stage spread of
123.2 ps and the ``clk_cfg`` tree 1.0 ps from ``clk_core`` at the crossing
registers at SS (0.1 ps at FF). The workload draws 71.5 mW at TT, 19.3 mW
less than the compact, mostly the two register files that it no longer
carries.

Compared with the compact
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``fdeq_lane_compact``
     - ``fdeq_lane_sixmacro``
   * - Function, ports, pins, port budgets, register map
     - release 1.4, as in the interface document
     - the same, with each pin at the same edge, layer, order and height
   * - Clocks, modes, latency, throughput, weighting slice
     - 1.125 GHz, 144 cycles, 1.5 samples per cycle, 6 stages
     - the same
   * - Coefficient store
     - ``rtl/coef_store.v``, four macros, one for each page and bin half,
       page select at stage 3
     - ``sixmacro/rtl/coef_store.v``, two macros, one for each bin half,
       with the page as the top address bit and no page select
   * - Macros
     - eight, 1,344.9 um²
     - six, 876.7 um²
   * - Transform size
     - 64, with 32 and 128 legal for trial synthesis
     - 64, with 32 legal for trial synthesis, elaboration stopped above 64
   * - Macro power in the IR analysis
     - 20 mW
     - 14 mW
   * - Outline
     - 4,876 sites, die 263.304 x 51.03 um (13,436.4 um²)
     - 4,580 sites, die 247.32 x 51.03 um (12,620.7 um²)
   * - Macro columns
     - a coefficient macro and a bank in each column, flush with opposite
       core edges, all columns 8.36 um wide
     - a coefficient macro alone in each outer column, two stacked banks in
       each inner column, each column its own width, a corridor above
   * - Macro block
     - 125.44 um, pin edges from x = 71.010 to 175.770 um
     - 120.88 um, pin edges from x = 65.286 to 165.402 um
   * - West and east bands
     - 58.51 and 75.03 um, each 78.8% full of its own units
     - 52.72 and 69.40 um with 325.8 um² of corridor each, each 77.7% full
       of its own units
   * - Global placement density
     - 0.75, set
     - least density plus 0.10, 0.75 in run r22
   * - M9 straps
     - 32 a net
     - 30 a net
   * - Grid over the macros
     - M5 straps with the M6 and M7 straps of the 1.25 GHz grade
     - the same to start with
   * - Supply feed points
     - ``signoff/fdeq_lane_compact.supply.toml``
     - ``signoff/fdeq_lane_sixmacro.supply.toml``
   * - Spare cells
     - 650, logic 26 by 3, register 13 by 2, 3 ``clk_cfg`` flops in run r20
     - 600, logic 24 by 3, register 12 by 2, 5 ``clk_cfg`` flops in run r22
   * - Floorplan check
     - eight slots, coefficient macros alternating north and south
     - six slots from its ``setup.tcl``, upper banks on the lower ones
   * - CI
     - placement, equivalence, early sign-off, floorplan and spare steps,
       with the design and bench result of functional change 1
     - its own lock, design and bench checks, and placement, equivalence,
       early sign-off, floorplan, spare and pin steps
   * - ``make signoff``
     - sign-off, own checks and rehearsal
     - the same, with coverage, mutants and ``check-rtl-compare``
   * - Build
     - ``make signoff GRADE=compact``
     - ``make signoff GRADE=sixmacro``
