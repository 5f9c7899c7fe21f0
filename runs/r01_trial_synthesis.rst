===================================
r01 Trial synthesis and size choice
===================================

The full RTL was synthesized at the slow corner (SS LVT) with scan-ready
flops, clock gates and every register kept, at each legal transform size.
The command was ``make synth synth-trials THREADS=8`` on the RTL of commit
426d0da.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Registers
     - Area (um2, macros included)
     - Throughput (samples per cycle)
   * - 32
     - 32,151
     - 5,636
     - 5,830
     - 1.0
   * - 64
     - 38,763
     - 8,222
     - 6,896
     - 1.5
   * - 128
     - 58,184
     - 14,325
     - 9,925
     - 1.75

The planned 52,000 cells are counted as placed. At N = 64 placement adds
1,810 endcaps, 641 taps and about 1,000 repair buffers, and the clock tree,
hold repair and fill come on top, so N = 64 lands near the estimate. At
N = 128 each transform takes 76 cycles in place of 41, which puts the
latency well over the limit of 184 cycles. N stays 64.

Synthesis reported a worst slack of -191 ps by ideal clocks. The path ran
from ``rst_cfg_n``, with its 800 ps input budget on ``clk_cfg``, into
``u_cfg_core.sat_inverse`` on ``clk_core``, which left 89 ps for the
configuration clear. ``cfg_axi`` now registers the reset on ``clk_cfg``
and the core clears its configuration from that register (commit eb99a25).
The next synthesis reported -93 ps, on a multiplier path of the weighting
slice that placement repair closes.
