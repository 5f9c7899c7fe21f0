===================
fdeq_lane interface
===================

The lane has a sample input on ``clk_core``, a corrected output on
``clk_core``, an AXI4-Lite configuration port on ``clk_cfg``, a reset for each
clock, and scan ports. The arithmetic, the latency and the internal schedule
are in the plan (fdeq_lane plan).

Both speed grades, ``fdeq_lane`` at 1.125 GHz and ``fdeq_lane_1250`` at
1.25 GHz, have the ports, the register map and the schedule of this document,
counted in cycles of their own ``clk_core``. The output latency is 144 cycles
in both, and the schedule seen at the ports is the same: page sampling at
T + 69 and the matrix copy at T + 140. The derivative ``fdeq_lane_compact``
of release 1.5 behaves as ``fdeq_lane`` of release 1.4 at every port, in a
shorter outline (The derivative fdeq_lane_compact, below).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - data path clock
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, ``clk_core`` divided by two, rising edges aligned
       within the skew limit below
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_core``
     - synchronous reset of the core side, active low, which takes effect two
       cycles after it is sampled (see Resets)
   * - ``rst_cfg_n``
     - in
     - 1
     - ``clk_cfg``
     - synchronous reset of the AXI slave, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - input beat valid
   * - ``in_block_start``
     - in
     - 1
     - ``clk_core``
     - first beat of a block, counted only with ``in_valid``
   * - ``in_i0``, ``in_q0``
     - in
     - 8 each
     - ``clk_core``
     - sample 0 of the beat (the earlier sample), two's complement
   * - ``in_i1``, ``in_q1``
     - in
     - 8 each
     - ``clk_core``
     - sample 1 of the beat
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - output beat valid
   * - ``out_block_start``
     - out
     - 1
     - ``clk_core``
     - first beat of an output block
   * - ``out_i0``, ``out_q0``
     - out
     - 10 each
     - ``clk_core``
     - corrected sample 0, zero while ``out_valid`` is low
   * - ``out_i1``, ``out_q1``
     - out
     - 10 each
     - ``clk_core``
     - corrected sample 1, zero while ``out_valid`` is low
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``clk_cfg``
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``clk_cfg``
     - write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``clk_cfg``
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_cfg``
     - write strobes, which must be 0xF
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``clk_cfg``
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``clk_cfg``
     - write response, zero while ``s_axi_bvalid`` is low
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``clk_cfg``
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``clk_cfg``
     - read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``clk_cfg``
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, zero while ``s_axi_rvalid`` is low
   * - ``s_axi_rresp``
     - out
     - 2
     - ``clk_cfg``
     - read response, zero while ``s_axi_rvalid`` is low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and test enable of every clock gate, low in
       functional operation
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs, connected by the layout flow
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, low in the RTL and connected by the layout flow

The AXI4-Lite port has no PROT signals. Responses are OKAY (0b00) and SLVERR
(0b10). Every output of the lane except ``scan_out`` comes straight from a
register.


Clocks at the ports
===================

``clk_cfg`` is ``clk_core`` divided by two at the top. Every ``clk_cfg`` rising
edge must reach the lane's port together with a ``clk_core`` rising edge, and
the top must keep the two within the following limit at every corner and in
both modes.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Limit
     - Value
     - Direction
   * - Skew between the rising edges of ``clk_cfg`` and ``clk_core`` at the
       lane's ports
     - 30 ps at most
     - either clock may be the earlier

The paths between the two clocks have no synchronizer, so this skew adds to
their timing inside the lane. The lane's SDC therefore times every path from
``clk_core`` to ``clk_cfg`` and from ``clk_cfg`` to ``clk_core`` with the
30 ps added to the clock uncertainty, for setup and for hold. The timing
models of the lane describe only its ports and do not show these paths, so the
limit must be met at the top even where the top's timing passes.


Sample stream
=============

Blocks
------

A block carries 48 new samples in 24 consecutive valid beats. The beat with
``in_block_start`` is beat 0. The 64 samples x[0..63] of a block are built as
follows.

* x[0..15] are x[48..63] of the previous accepted block, or zero for the first
  block accepted after a core reset.
* x[16+2t] is sample 0 of beat t, and x[17+2t] is sample 1 of beat t, for t in
  [0, 24).

While the stream runs, you give a block start every 32 cycles, and the eight
cycles after beat 23 carry no valid beat. A frame of 32 cycles without a block
start is idle. The lane keeps its overlap samples across idle frames.

Output
------

Every good block gives 24 output beats in consecutive cycles, with
``out_block_start`` on beat 0. Output beat t carries the corrected values of
input beat t, and it leaves a fixed latency after it (see the plan). An idle
frame or a bad block gives no valid output beat in its place. The output data
ports are zero in every cycle in which ``out_valid`` is low.

Framing rules
-------------

Let T be the cycle of the last accepted block start and d = cycle - T.
``in_block_start`` counts only in a cycle with ``in_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Cycle
     - Expected
     - Otherwise
   * - no block accepted since the core reset
     - a beat with ``in_block_start``, which is accepted and sets T
     - a valid beat without a start is ignored and not counted
   * - d in 1 to 23
     - a valid beat without a start
     - a missing beat is an error, the block is bad and the beat's samples are
       zero. A beat with a start is an off-grid start, an error, not accepted,
       and the block is bad. Its samples are used as beat d.
   * - d in 24 to 31
     - no valid beat
     - a valid beat is an error and the block is bad. A start there is not
       accepted, and the beat's samples are dropped.
   * - d of 32 or more
     - a beat with a start, which is accepted and sets T, or no valid beat
     - a valid beat without a start is an error, and no block is made bad

The framing error counter adds one for each cycle that breaks one or more of
these rules, at the ``clk_core`` edge that ends cycle n + 4 for a rule broken
in port cycle n. It stops at 0xFFFF.

A bad block is still transformed, and it updates the overlap store as received,
with zeros for its missing samples. Only its output is suppressed. After an
idle frame any start is accepted and sets a new grid.


Registers
=========

Addresses are byte addresses. Registers are 32 bits wide and little endian.
Every write needs ``s_axi_wstrb`` = 0xF. A write with any other strobe gets
SLVERR and does nothing. Reserved bits read 0, and written values in them are
ignored. The reset value is the value after a reset of both domains.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - ID
     - read only
     - 0x4644_5131
   * - 0x004
     - STATUS
     - read only, bit 3 write 1 to clear
     - 0x0000_0008
   * - 0x008
     - SWAP
     - write only, reads 0
     -
   * - 0x010
     - MATRIX0
     - read and write
     - 0, and 0x0000_0400 in release 1.3 (m00 = 1024, m01 = 0)
   * - 0x014
     - MATRIX1
     - read and write
     - 0, and 0x0400_0000 in release 1.3 (m10 = 0, m11 = 1024)
   * - 0x018
     - MATRIX_COMMIT
     - write only, reads 0
     -
   * - 0x020
     - FRAME_ERRORS
     - read only, any write clears
     - 0
   * - 0x024
     - SAT_FORWARD
     - read only, any write clears
     - 0
   * - 0x028
     - SAT_WEIGHT
     - read only, any write clears
     - 0
   * - 0x02C
     - SAT_INVERSE
     - read only, any write clears
     - 0
   * - 0x030
     - SAT_MATRIX
     - read only, any write clears
     - 0
   * - 0x800 + 8k
     - COEF_A[k]
     - write only, reads 0
     - not reset
   * - 0x804 + 8k
     - COEF_B[k]
     - write only, reads 0
     - not reset

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - Register
     - Bits
     - Field
     - Meaning
   * - STATUS
     - 0
     - ``active_page``
     - coefficient page that the weighting uses
   * - STATUS
     - 1
     - ``swap_pending``
     - a swap waits for the next block boundary of the weighting
   * - STATUS
     - 2
     - ``swap_target``
     - page of the pending swap, equal to ``active_page`` while no swap is
       pending
   * - STATUS
     - 3
     - ``core_reset``
     - set when the AXI side sees the core's reset flag, sticky until you
       write 1 to it or ``rst_cfg_n`` is asserted
   * - SWAP
     - 0
     - ``page``
     - page to activate
   * - MATRIX0
     - 12:0, 28:16
     - ``m00``, ``m01``
     - staged matrix values, two's complement, value / 1024
   * - MATRIX1
     - 12:0, 28:16
     - ``m10``, ``m11``
     - staged matrix values, two's complement, value / 1024
   * - MATRIX_COMMIT
     - 31:0
     -
     - any value, which is ignored
   * - counters
     - 15:0
     - count
     - events since the last clear, stops at 0xFFFF
   * - COEF_A[k], COEF_B[k]
     - 12:0, 28:16
     - ``re``, ``im``
     - A[k] or B[k] of the shadow page, two's complement, value / 1024

The matrix fields read back as written, 13 bits without sign extension. They
are the staged matrix, which the output uses only after a MATRIX_COMMIT write
(see Matrix update). The coefficient registers exist for k in [0, N), which is 0x800 to 0x9FC at
N = 64. The counters are specified in the plan, the framing error counter
above.

A write with ``s_axi_wstrb`` = 0xF to ID, or to STATUS with bit 3 low, is
answered OKAY and changes nothing. Every other address is an error, which
includes any address whose two low bits are not zero and the coefficient
addresses from 0x800 + 8N upward. A read of it returns 0 with SLVERR, and a
write gets SLVERR and does nothing.
Reads of SWAP, MATRIX_COMMIT and of the coefficient registers return 0 with
OKAY.


AXI behaviour
=============

A write is accepted at the ``clk_cfg`` edge of its handshake. The slave takes
one write and one read at a time, and the two channels are independent.

* ``s_axi_awready`` and ``s_axi_wready`` are high together for one cycle. They
  rise in the cycle after one in which ``s_axi_awvalid`` and ``s_axi_wvalid``
  are both high, no write is in progress and no hold below applies. Address and
  data are therefore taken at the same edge, and every write waits at least one
  cycle.
* A write that the AXI side completes alone (ID, STATUS, an error address or a
  wrong strobe) has ``s_axi_bvalid`` high in the cycle after its handshake.
* A write that needs the core side has ``s_axi_bvalid`` high one cycle later,
  in the second cycle after its handshake (see Requests to the core side).
* ``s_axi_arready`` is high in every cycle in which no read is in progress.
  ``s_axi_rvalid`` rises with the data in the cycle after the read handshake,
  and ``s_axi_arready`` rises again in the cycle after the response is taken.
  The slave thus serves at most one read every two cycles.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high, with their data, until
  ``s_axi_bready`` or ``s_axi_rready`` is high.
* Reads never need the core side. They are served whenever ``rst_cfg_n`` is
  high, also while the core is in reset.

A write is in progress from its handshake until its response is taken. Writes
that need the core side (SWAP, MATRIX0, MATRIX1, MATRIX_COMMIT, the counters,
COEF_A and COEF_B) are also held as follows. The hold depends on the address only, so a
write with a wrong strobe to such an address waits like any other and then gets
SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Writes to
     - Held while
   * - SWAP, MATRIX0, MATRIX1, MATRIX_COMMIT, counters, COEF_A, COEF_B
     - the core is in reset or its reset flag is up
   * - COEF_A, COEF_B
     - also while ``swap_pending`` is 1

The hold is decided at the ``clk_cfg`` edge that raises ``s_axi_awready``, one
cycle before the handshake. A core reset that reaches the core in that cycle
does not withdraw the ready signals, and the write then ends in SLVERR without
acting.


Requests to the core side
=========================

An accepted write that needs the core side becomes a request, a level held by
the AXI side until the core answers it. The two clocks are synchronous, so
the request and the acknowledge need no synchronizer.

1. The AXI side raises the request at the write's handshake edge, with the
   write's address and data.
2. The core acts at the next ``clk_core`` edge, half a ``clk_cfg`` cycle later,
   if the core is not in reset at that edge, its reset flag is low, it has seen
   the request low since its own reset ended and it has not yet acknowledged
   this request. It performs the write and raises the acknowledge.
3. At the next ``clk_cfg`` edge the AXI side drops the request and raises the
   response. The response is SLVERR if it sees the core's reset flag, and
   OKAY if it sees the acknowledge.
4. The core drops the acknowledge at the next ``clk_core`` edge, which is
   before the AXI side can accept another write.

The core cannot act at any later edge, because its reset flag stays up until
the AXI side has seen it. The core performs the write and raises the
acknowledge at the same edge, and the next ``clk_core`` edge is the
``clk_cfg`` edge at which the AXI side takes the acknowledge. A core reset
therefore cannot clear an acknowledge before the AXI side has seen it. A write
that ends in SLVERR has not acted, and one that ends in OKAY has acted exactly
once. This holds for a core reset as short as one ``clk_core`` cycle, at either
phase of ``clk_cfg``.

The core side keeps a sticky reset flag, which is set at every ``clk_core``
edge at which the core is in reset. For the first two ``clk_core`` edges after
its reset ends, the core ignores the clear pulse from the AXI side. After that
it clears the flag on that pulse. The AXI side sends a clear pulse of one
``clk_cfg`` cycle whenever it sees the flag high and did not send one in the
previous cycle, and it sets STATUS.core_reset each time.

Every write is idempotent, so after a core reset you repeat each write that
ended in SLVERR.


Page swap
=========

The coefficients are held in two pages. The weighting reads the active page,
and coefficient writes go to the other one, the shadow page. A SWAP write names
the page to activate.

When the core acts on a SWAP write, ``swap_target`` takes the named page.
``swap_pending`` becomes 1 if the named page differs from the active page, and
0 otherwise. A pending swap is applied at the next block boundary of the
weighting, or at the next ``clk_core`` edge if no block is in stage 1 or 2 of
the weighting slice. A block is in stage 1 or 2 in cycles T + 69 to T + 101,
where T is the cycle of its ``in_block_start`` beat at the port, so a swap
that is still pending after the last block is applied at the edge that ends
cycle T + 102. ``active_page`` then takes the target and ``swap_pending``
returns to 0. A block's weighting reads take 32 cycles, so a swap stays pending
for at most one block's reads, even if the stream stops.

The write response follows at once, without waiting for the swap to apply. If
no block is in the weighting, a STATUS read accepted after the response shows
the new active page and ``swap_pending`` low.

Every block is weighted with one page. A block's boundary is the
``clk_core`` edge that ends cycle T + 69 (stage 1 of the weighting slice in
the plan's latency table). The block uses the target of a pending swap, or
else the active page, as they stand just before that edge, and a pending swap
is applied at that edge. A SWAP write that the core acts on at the boundary
edge or later leaves the block on its old page.

After power-on the coefficient memories hold unknown values, and the active
page is 0. You load page 1, write SWAP with page 1, and then load page 0 as the
new shadow page.


Matrix update
=============

The matrix is held twice. MATRIX0 and MATRIX1 write the staged matrix, which
the output never uses. A MATRIX_COMMIT write copies all four staged values into
the committed matrix, at the ``clk_core`` edge at which the core acts on it. The
data path uses only the committed matrix.

A block copies the committed matrix that stands just before the ``clk_core``
edge that ends cycle T + 140, four cycles before its first output beat, and
uses the copy for all its beats. A commit that the core acts on at that edge or
later reaches the next block. With no block in the lane, the next block to
arrive uses the new matrix. Every block is therefore corrected with either the
whole old matrix or the whole new one, also while samples flow.

To change the matrix, you write MATRIX0 and MATRIX1 in either order, and then
MATRIX_COMMIT. Reads of MATRIX0 and MATRIX1 return the staged values, so you
can check them before the commit.

From release 1.4, the staged and the committed matrix are zero after a reset
of both domains. Every output beat is then zero, with ``out_valid`` and
``out_block_start`` on their schedule, until the core acts on the first
commit. A commit copies both staged rows, so a row that you have not written
since that reset commits as zero. You must therefore write MATRIX0 and
MATRIX1 before the first commit. A reset of one domain alone keeps both
matrices.


Resets
======

The core is in reset at a ``clk_core`` edge if ``rst_core_n`` was low two
edges earlier. If ``rst_core_n`` is low in cycle c, the core is in reset at the
edge that ends cycle c + 2. The sample input is delayed by the same two
cycles, so a beat meets the framer in the same reset state that it met at the
port. The AXI side sees the core's reset at its own edges from the same
delayed signal.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Reset
     - Effect
     - Minimum width
   * - ``rst_core_n`` alone
     - Flushes the data path, so every block in flight is lost. Clears the
       overlap store, so the next block starts from zero history. Holds
       ``out_valid`` low from cycle c + 3, where c is the first cycle in which
       ``rst_core_n`` is low, until the first good block accepted after the
       reset. Raises the core's reset flag, which sets STATUS.core_reset. Keeps
       the macro contents and the configuration state, counters included. The
       counters take every event that reaches them up to the edge that ends
       cycle c + 3, and no later event of a flushed block. SAT_MATRIX
       therefore counts exactly the beats that left the port before cycle
       c + 3. A pending request completes with SLVERR and does not act.
     - one ``clk_core`` cycle
   * - ``rst_cfg_n`` alone
     - Stops the AXI slave. All ready and valid outputs are low until the reset
       ends, and STATUS.core_reset is cleared. A write in flight gets no
       response, and it may or may not have acted. The data path runs on with
       its coefficients and matrix, and the configuration state is kept.
     - one ``clk_cfg`` cycle
   * - both
     - Clears the configuration state. The active page becomes 0, no swap is
       pending, ``swap_target`` becomes 0, the staged and the committed matrix
       become zero (the identity in release 1.3) and the five counters
       become 0. The coefficient memories are never cleared.
     - ``rst_cfg_n`` low at a ``clk_cfg`` edge, and ``rst_core_n`` low at
       that edge or at the ``clk_core`` edge before it

The configuration state is ``active_page``, ``swap_pending``,
``swap_target``, the four staged and the four committed matrix values and the
five counters. It is cleared
two ``clk_core`` cycles after the edge at which ``rst_core_n`` is sampled low.
If you hold both resets low together for at least one ``clk_cfg`` cycle, the
rule above is met. You do so at power-on, because nothing else clears the
configuration state. STATUS.core_reset then reads 1, since the AXI side sees
the core's reset flag when its own reset ends.

A swap that was pending at a core reset stays pending, and it is applied at the
first edge after the core's reset ends, because no block is then in the
weighting.

After either reset ends, a transfer or a beat can arrive in the very first
cycle.

* A beat with ``in_block_start`` in the first cycle in which ``rst_core_n`` is
  high again is accepted as a block start.
* After a core reset, reads are served as usual. Writes that need the core side
  are held until the core's reset has ended and the AXI side has cleared its
  reset flag, which takes a few ``clk_cfg`` cycles. The number of cycles is not
  part of the interface.
* The AXI side leaves reset at the first ``clk_cfg`` edge that samples
  ``rst_cfg_n`` high. ``s_axi_arready`` is high in the cycle after that edge,
  and a write presented in that cycle is accepted at the end of the next one
  unless a hold applies. After a reset of both domains the first read of
  STATUS returns 0x0000_0008, unless ``rst_core_n`` is first low at the last
  ``clk_cfg`` edge that samples ``rst_cfg_n`` low. The core is then first in
  reset at the edge at which the AXI side leaves reset, so a read accepted at
  the earliest edge returns 0x0000_0000 and later reads return 0x0000_0008.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write accepted at the same edge, to any addresses
     - They are independent. The read returns the value before the write.
   * - A read accepted at a later edge than a write
     - The read returns the value after the write. ``active_page`` and
       ``swap_pending`` change later, at a block boundary, and the counters
       count on.
   * - Two writes back to back, to any addresses
     - The second is accepted only after the first one's response is taken.
       They act in the order accepted, each exactly once. At one address the
       second value stands.
   * - COEF_A[k] and COEF_B[k] of one bin
     - Each write changes only its own half of the bin.
   * - A coefficient write while ``swap_pending`` is 1
     - The write is held until the swap is applied. It then goes to the new
       shadow page, the page that was active before the swap.
   * - A coefficient write after a SWAP write's response
     - It goes to the shadow page of the new arrangement, whether or not the
       swap has been applied yet, because it is held while the swap is
       pending.
   * - A coefficient write and the weighting's reads
     - They never meet. Writes go to the shadow page, which no block reads.
   * - A SWAP write that names the active page, with no swap pending
     - It changes nothing, and the response is OKAY.
   * - A SWAP write that names the pending target
     - It changes nothing.
   * - A SWAP write that names the active page while a swap is pending
     - It cancels the pending swap, and ``swap_pending`` returns to 0. If the
       core acts on it at the edge that applies the pending swap, the swap is
       applied and a swap back to the named page becomes pending. Either way
       the named page is active after the next block boundary.
   * - A SWAP write acted on at a block's boundary edge
     - The block uses the old page. The swap stays pending and is applied at
       the next boundary, or once the block has left stage 2 of the slice.
   * - A MATRIX0 or MATRIX1 write while blocks flow
     - It changes only the staged matrix. Every block uses the committed
       matrix until the core acts on a MATRIX_COMMIT write.
   * - A MATRIX_COMMIT write acted on at the edge at which a block copies the
       matrix
     - The block uses the old values, and the next block the new ones.
   * - A MATRIX_COMMIT write with nothing staged since the last commit
     - It changes nothing, and the response is OKAY.
   * - A MATRIX0 or MATRIX1 write after a MATRIX_COMMIT write's response
     - It changes the staged matrix only. The committed matrix keeps the
       values of the earlier commit.
   * - A counter clear and counted events at the same ``clk_core`` edge
     - The clear wins. The events that reach the counter at that edge are
       lost, and the counter counts from 0 at the next edge.
   * - A counter at 0xFFFF and a further event
     - The counter stays at 0xFFFF until it is cleared.
   * - A write of 1 to STATUS.core_reset at an edge at which the AXI side sees
       the core's reset flag
     - The bit stays set. It can be cleared only once the flag is down. A
       write of 1 accepted at the first ``clk_core`` edge of a core reset,
       when that edge is a ``clk_cfg`` edge, clears the bit, and the next
       ``clk_cfg`` edge sets it again. After that the bit stays set while the
       core is in reset.
   * - A write that needs the core side, pending across a core reset
     - SLVERR, and the write has not acted.
   * - A core reset at the ``clk_core`` edge after the core acted on a write,
       which is the edge of the write's response
     - OKAY, and the write has acted. A SWAP write stays pending across the
       reset and is applied as described under Resets.
   * - A write in flight across a reset of ``clk_cfg``
     - No response. The write may or may not have acted.

The core acts on a write at the ``clk_core`` edge between the write's
acceptance and its response. A testbench that knows the acceptance edge can
therefore predict the outcome of every case above that involves the core side,
the counters' values included where it also knows the edge at which each
event reaches its counter. The framing rules give that edge for the framing
error counter. For the saturation counters the plan gives a range of edges
for each block (Saturation counters), and the edge within it depends on the
stage and the beat at which the clamp falls.


Changes in release 1.4
======================

Release 1.4 changes one function of both grades. After a reset of both
domains, the staged and the committed matrix are zero, where release 1.3 set
them to the identity. The lane's output therefore stays zero until firmware
has committed a matrix, so the undefined contents of a coefficient page that
has not been loaded cannot reach the equalizer before then. The ports, the
register map, the addresses, the latency and the schedule are those of
release 1.3, and so is every output block once both rows have been written
and committed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After a reset of both domains
     - Release 1.3
     - Release 1.4
   * - MATRIX0, MATRIX1
     - 0x0000_0400, 0x0400_0000
     - 0, 0
   * - Output beats until the first commit
     - the weighted data through the identity
     - zero
   * - A row not written before a commit
     - commits as its identity row
     - commits as zero

ID reads 0x4644_5131 in both releases. To tell a 1.4 lane from a 1.3 lane,
you read MATRIX0 after a reset of both domains and before any write to it. It
reads 0 on a 1.4 lane and 0x0000_0400 on a 1.3 lane.

Firmware written for release 1.3 works on a 1.4 lane if it writes MATRIX0 and
MATRIX1 before its first commit. Firmware that relied on the identity at reset
gets zero outputs until it commits, and zero in a row that it has not written.


The derivative fdeq_lane_compact
================================

``fdeq_lane_compact`` (release 1.5) is the lane of release 1.4 in a shorter
outline. The module sees it differently only in its outline and in the
positions of its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``fdeq_lane``
     - ``fdeq_lane_compact``
   * - Die
     - 306.18 x 51.03 um
     - 263.304 x 51.03 um
   * - Die area
     - 15,624.4 um²
     - 13,436.4 um²
   * - M9 supply straps
     - 38 for each net
     - 32 for each net
   * - Centres of the ``VDD`` straps
     - x = 7.090 + 8k um, k = 0 to 37
     - x = 9.652 + 8k um, k = 0 to 31
   * - Centres of the ``VSS`` straps
     - x = 3.090 + 8k um, k = 0 to 37
     - x = 5.652 + 8k um, k = 0 to 31

The supply pins of the derivative are its M9 straps, 2.0 um wide, which run
north to south across the core, from y = 1.071 um to 49.959 um for ``VDD``
and from y = 0.830 um to 49.959 um for ``VSS``. Each net has a strap every
8.0 um, and the two nets alternate every 4.0 um, from a ``VSS`` strap at
x = 5.652 um to a ``VDD`` strap at x = 257.652 um. The positions are those of
``signoff/fdeq_lane_compact.supply.toml``, which sign-off uses to feed each
strap at its middle.

Everything else at the boundary is that of ``fdeq_lane``: the ports, the pins
with their edges, order, layers and heights, the port budgets, the register
map, the clocks and the modes. The latency is 144 ``clk_core`` cycles, within
the limit of 184, and the throughput is 1.5 samples per cycle. The function is
that of release 1.4, so the matrix is zero after a reset of both domains
(Changes in release 1.4), and every rule of this document holds for the
derivative. ID reads 0x4644_5131, as in both grades.


The derivative fdeq_lane_sixmacro
=================================

``fdeq_lane_sixmacro`` (release 1.6) is the lane of release 1.4 with both
coefficient pages of a bin half in one macro, in an outline shorter than the
compact's. The module sees it differently only in its outline and in the
number and positions of its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Item
     - ``fdeq_lane``
     - ``fdeq_lane_compact``
     - ``fdeq_lane_sixmacro``
   * - Die
     - 306.18 x 51.03 um
     - 263.304 x 51.03 um
     - 247.32 x 51.03 um
   * - Die area
     - 15,624.4 um²
     - 13,436.4 um²
     - 12,620.7 um²
   * - M9 supply straps
     - 38 for each net
     - 32 for each net
     - 30 for each net
   * - Centres of the ``VDD`` straps
     - x = 7.090 + 8k um, k = 0 to 37
     - x = 9.652 + 8k um, k = 0 to 31
     - x = 9.660 + 8k um, k = 0 to 29
   * - Centres of the ``VSS`` straps
     - x = 3.090 + 8k um, k = 0 to 37
     - x = 5.652 + 8k um, k = 0 to 31
     - x = 5.660 + 8k um, k = 0 to 29

The supply pins of the derivative are its M9 straps, 2.0 um wide, which run
north to south across the core, from y = 1.071 um to 49.959 um for ``VDD``
and from y = 0.830 um to 49.959 um for ``VSS``. Each net has a strap every
8.0 um, and the two nets alternate every 4.0 um, from a ``VSS`` strap at
x = 5.660 um to a ``VDD`` strap at x = 241.660 um (run r22, attempt 1). Sign-off
feeds each strap at its middle, from the points in
``signoff/fdeq_lane_sixmacro.supply.toml``.

Everything else at the boundary is that of ``fdeq_lane_compact``, and so of
``fdeq_lane``: the ports, the pins with their edges, order, layers and
heights, the port budgets, the register map, the clocks and the modes. The
latency is 144 ``clk_core`` cycles, within the limit of 184, and the
throughput is 1.5 samples per cycle. The function is that of release 1.4, so
the matrix is zero after a reset of both domains (Changes in release 1.4).
The page swap, the shadow page and every case of Requests that meet hold as
written above, since only the store's addressing inside the lane differs.
After power-on both coefficient pages hold unknown values, as in the other
levels. ID reads 0x4644_5131, as in every level, and firmware written for
the compact runs on this lane unchanged.
