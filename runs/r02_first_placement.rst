=====================
r02 First placement
=====================

The first placement of the full netlist (``make synth place THREADS=8``,
commit eb99a25) missed setup at the slow corner by 112 ps.

The worst endpoints, grouped by start and end register (slack in ps, count
of failing endpoints)::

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

Per-stage worst path at the slow corner on the placed and cloned database
(``make check-stages CHECK_STAGE=2_2_clone``, estimated wires, ideal
clocks). Every arithmetic stage lies between 698 and 806 ps, so the stage
cuts planned in the specification stand and no cut moved.

::

   stage                                   ends  delay_ps
   inverse step 2 rotator sum                48     805.8
   weighting stage 5, post-adds             200     804.8
   weighting stage 4, products              300     801.5
   forward step 3 rotator sum                48     799.8
   inverse step 4 rotator products          160     799.6
   forward step 1 rotator products          160     798.0
   forward step 3 rotator products          160     796.0
   inverse step 2 rotator products          160     795.5
   forward step 1 rotator sum                48     792.7
   inverse step 4 rotator sum                48     789.5
   weighting stage 6, sum and rounding       47     788.7
   inverse step 4 butterfly                  49     764.7
   inverse step 2 butterfly                  49     742.3
   inverse step 0 butterfly                  49     736.4
   forward step 1 butterfly                  46     731.1
   forward step 4 butterfly                  46     729.5
   inverse step 5 butterfly                  48     724.8
   forward step 2 butterfly                  46     722.8
   forward step 5 butterfly                  46     722.3
   forward step 0 butterfly                  46     718.7
   inverse step 3 butterfly                  48     713.5
   forward step 3 butterfly                  46     708.3
   inverse step 1 butterfly                  48     698.2
   weighting stage 3, SRAM read aside       192     405.1
   # spread 107.6 ps (slowest 805.8, fastest 698.2), limit 177.8 ps
