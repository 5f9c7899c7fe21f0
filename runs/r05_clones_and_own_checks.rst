==============================
r05 Register clones and checks
==============================

The clone stage (``make clone``) reads the placed lane, picks control
registers whose loads exceed 32 or spread over 100 um and whose slack is
under a third of the period, copies each by location and repairs the split
trees. The clock tree now starts from its database. The table is
``build/fdeq_lane/reports/clones.txt`` of the layout in r06 (slack in ps,
worst of the paths into and out of the register and its copies).

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - Copies
     - Before
     - After
   * - ``unit_reset_n`` (281 um span)
     - 443
     - 7
     - 140.1
     - 187.6
   * - forward phase, stages 0, 2 and 4
     - 92 to 102
     - 2 each
     - 112.4, 114.8, 109.5
     - 115.2, 130.5, 122.9
   * - inverse phase, stages 0, 2 and 4
     - 97 to 101
     - 2 each
     - 86.9, 108.5, 82.0
     - 96.3, 124.3, 86.5
   * - forward ``swap_line``, stages 0 to 4
     - 88
     - 2 each
     - 94.5, 107.9, 120.6, 88.0, 100.6
     - 102.2, 111.3, 124.0, 104.0, 110.4
   * - inverse ``swap_line``, stages 0 to 4
     - 88 to 89
     - 2 each
     - 115.5, 93.2, 112.3, 71.8, 99.7
     - 128.4, 89.4, 120.0, 74.1, 113.0

Only the inverse stage 1 ``swap_line`` lost slack (3.8 ps). The page select
(``u_coef_store.block_page``, 281 loads) and the bin index of the reorder
store kept 390 ps and more, above the selection limit, and were not cloned.
Clock-gated registers are never cloned, since a copy behind a gate could
start apart from its original. Every copy shares its original's data,
clock, scan enable and scan input, so it holds the same value in every mode
and stays off the chains.

The project's equivalence job gives no answer on the cloned netlist: it
finds the designs apart from some power-up state and equal after a reset,
and asks for the reset to be named (``tools/logs/eq_clone.txt``).
With both resets named it reports a difference at
``u_bin_store.u_bank3.u_macro.wdata_in[39]``. The copies start from a free
power-up state that the job cannot pair, and they steer commutator data
registers that have no reset into the bank's write data while the bank is
not written. The uncloned netlist proves equal in 20 s. The cloned netlist
passed all 12 bench runs in the four-state simulator and 20,000 random
cycles beside the RTL with random resets (two seeds) with no difference at
any output or macro pin, and sign-off's ``equiv`` and ``rtl`` checks on the
final netlist, which holds the copies, pass (r06). The job stays a listed
miss (``eq_clone`` in ``signoff/pending``).

The project's own checks on the routed layout of r06 (``make check-own``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - scan shift, all 16 chains
     - pass (chain 0 on ``clk_cfg`` 86 flops, the others 547 or 548)
     -
   * - four-state reset
     - no control output unknown from cycle 8 to 199
     -
   * - SLVT share
     - 0.0%
     - 28%
   * - stage balance
     - spread 118.9 ps (805.7 forward step 3 rotator products, 686.7 inverse step 1 butterfly)
     - 177.8 ps
   * - weighting slice depth
     - 6 stages
     - 9
   * - latency
     - 144 cycles in all 12 runs
     - 184
   * - equivalence of the cloned placement
     - no answer (above)
     - pass

Stage balance from routed slow-corner timing with extracted wires
(``build/fdeq_lane/reports/stage_balance.txt``)::

   stage                                   ends  delay_ps
   forward step 3 rotator products          160     805.7
   forward step 3 rotator sum                48     805.2
   inverse step 2 rotator products          160     804.2
   weighting stage 4, products              300     801.6
   inverse step 2 rotator sum                48     797.9
   inverse step 4 rotator products          160     797.8
   forward step 1 rotator products          160     797.6
   forward step 1 rotator sum                48     793.4
   inverse step 4 rotator sum                48     790.6
   weighting stage 5, post-adds             200     786.1
   weighting stage 6, sum and rounding       47     781.8
   inverse step 4 butterfly                  49     755.9
   forward step 1 butterfly                  46     740.6
   inverse step 0 butterfly                  49     734.2
   inverse step 2 butterfly                  49     730.8
   forward step 0 butterfly                  46     729.3
   forward step 4 butterfly                  46     725.1
   inverse step 5 butterfly                  48     714.9
   forward step 2 butterfly                  46     713.6
   forward step 5 butterfly                  46     712.2
   forward step 3 butterfly                  46     701.4
   inverse step 3 butterfly                  48     700.0
   inverse step 1 butterfly                  48     686.7
   weighting stage 3, SRAM read aside       192     405.9
   # spread 118.9 ps (slowest 805.7, fastest 686.7), limit 177.8 ps
