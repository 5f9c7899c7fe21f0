=====================
r02 First placement
=====================

The first placement of the full netlist (``make synth place THREADS=8``,
commit eb99a25) missed setup at the slow corner by 112 ps.

::

   worst slack max -112.3
   tns max -14279.7
   -112.3    22 rst_core_n -> u_out_select.sel_s1
   -111.0     9 u_inv_fft.stage[2]...hi_cosine_held -> ...u_hi_rotator.re_cosine
    -97.2    16 u_bin_store.x_lo -> u_bin_weight.u_direct_lo.common_product
    -79.3     3 rst_core_n -> u_iq_matrix.sat_events

Half of the failing endpoints started at ``rst_core_n``. Its 445 ps input
budget left 444 ps to reach every control register along the 306 um lane,
the farthest in ``u_out_select`` and ``u_iq_matrix`` at the east edge. No
placement can close that. The rest were multiplier stages of the rotators
and the weighting slice, which placement had not sized.

Two fixes followed. The core reset is registered twice before it fans out,
and the sample input passes two registers to stay aligned with it (commits
a40cdfe and 3a50e22), which moves the latency from 142 to 144 cycles. The
placement stage gained a setup repair on placed wires with a 20 ps margin.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Utilization after placement
   * - before, commit eb99a25
     - -112.3
     - -14,279.7
     - 52.9%
   * - reset pipelined per unit, setup repair
     - +38.2
     - 0
     - 53.6%
   * - one second-stage reset register, commit 3a50e22
     - +30.6
     - 0
     - 53.6%

Hold was not judged at this stage, since the clocks are still ideal.
