=======================================
r07 Port skew, matrix commit, sign-off
=======================================

A second check of the plan against worked cases gave three faults (DR-11 to
DR-13 in the design review). Each was run on the design of r06 before any
change. Two were real and were fixed. The third was already met by the
design, and the run below shows the test that guards it. The RTL change lifts
the freeze of r06 for ``cfg_axi`` and ``cfg_core`` only; the outline and the
floorplan are unchanged.

The layout was rebuilt with ``make final THREADS=8`` (synthesis to GDS in
about 3 minutes) and judged with ``signoff run signoff/fdeq_lane.toml
--record``, which ended in SIGNOFF PASS with 28 checks passed. The project's
own checks, each run by its make target, passed except ``eq-clone``, which
stays open as in r05.

Port skew between the clocks (DR-11)
====================================

The lane was timed with ``clk_cfg`` and ``clk_core`` rising exactly together
at the ports. The interface now allows 30 ps between them, either clock the
earlier, and both SDC files add the 30 ps to the setup and hold uncertainty of
every crossing path in both directions. ``make report-crossings`` times the
crossing paths of the final layout, each corner in its own session.

Before the layout was rebuilt, the same report on the routed database of r06
with the new SDC gave::

   fast clk_core to clk_cfg hold: 37 endpoints, worst slack 0.8 ps, 0 negative
   fast clk_cfg to clk_core hold: 196 endpoints, worst slack -14.9 ps, 84 negative

The router's hold repair then took the new uncertainty into account. After
it (``build/fdeq_lane/reports/crossings_*.txt``):

.. list-table::
   :header-rows: 1

   * - Crossing, check
     - r06 layout, new SDC
     - r07 layout
   * - ``clk_core`` to ``clk_cfg``, setup at SS
     - +147.8 ps
     - +114.1 ps
   * - ``clk_cfg`` to ``clk_core``, setup at SS
     - +173.6 ps
     - +119.5 ps
   * - ``clk_core`` to ``clk_cfg``, hold at FF
     - +0.8 ps
     - +6.3 ps
   * - ``clk_cfg`` to ``clk_core``, hold at FF
     - -14.9 ps (84 endpoints)
     - +33.2 ps

Sign-off's slack check reads the same SDC, so these paths are judged with the
30 ps in both modes at SS, TT and FF. The clock tree report gives the lane's
own balance at the crossing registers as 12.4 ps at SS and 0.6 ps at FF
(limit 30), which comes on top of the allowance.

Reset at a write's response (DR-12)
===================================

The case assumes a core agent that registers the request and acts one
``clk_core`` edge later, at a ``clk_cfg`` edge. A one-cycle core reset at the
next edge then clears the acknowledge unseen, and a SWAP answered SLVERR is
still applied. The design acts at the first ``clk_core`` edge after the
acceptance, so the AXI side takes the acknowledge at the next edge and no
reset falls between. ``+test=reset_pulse`` now expects SLVERR exactly for a
reset from the edge before the acceptance to the edge after it, and checks
STATUS after every swap trial. On the design it passes::

   write to 008 accepted 4 cycles after it was presented, core in reset at edge 1 of the acceptance: SLVERR
   write to 008 accepted 4 cycles after it was presented, core in reset at edge 2 of the acceptance:   OKAY
   write to 008 accepted 4 cycles after it was presented, core in reset at edge 3 of the acceptance:   OKAY

To show that the run catches the case, a copy of the design outside the
repository was given the agent of the case (``act`` from a registered
request, one edge later). The run failed with 11 errors, among them::

   write to 008 accepted 4 cycles after it was presented, core in reset at edge 3 of the acceptance: SLVERR
   ERROR at cycle 7291: read of 004: got 00000008, expected 00000005 (mask 00000007)

The SWAP was answered SLVERR, and STATUS shows page 0 active where page 1
should have stayed. The design was left as it was.

Matrix commit (DR-13)
=====================

MATRIX0 and MATRIX1 acted at once, so a matrix change in mid-traffic went
through a half-written matrix. They now write a staged matrix, and the new
register MATRIX_COMMIT copies all four values into the committed matrix,
which ``iq_matrix`` takes as a block's first beat enters it. The model holds
the same rule, and the cases take their configurations from it.

``+test=matrix`` changes rows (1,0) and (0,1) to (0,1) and (1,0) with the two
staging writes five blocks apart, reads the staged values back, and commits
so that the core acts at the edge at which block 18 copies the matrix. Every
block matched one whole matrix bit-exact, and the change came exactly where
the model puts it::

   block 19 (stream line 616, start cycle 2741) leaves at cycle 2885 under configuration 1, accepted at cycle 2849
   run matrix: 54 blocks checked, 0 dropped by core resets, 0 writes repeated after SLVERR, 4223 cycles
   BENCH PASS

Copies of the bench and the case generator with one fault each (commit
skipped, new matrix expected one block early, the model's update point at the
second staging write, a commit that ends in SLVERR counted as acted) each
failed their run. The committed matrix adds 52 registers and one clock gate
to ``cfg_core``, and MATRIX_COMMIT one request register to ``cfg_axi``.

Stage balance
=============

``make check-stages`` times the routed layout at the slow corner with its
extracted wires and gives the worst path delay of each arithmetic stage of
both transforms and of the weighting slice. The spread is 120.5 ps (slowest
809.4 ps, fastest 689.0 ps), against the limit of 177.8 ps. Stage 3 of the
slice, which steers the register files' read data, is listed but left out of
the spread. The table is ``build/fdeq_lane/reports/stage_balance.rst`` of this
run.

.. list-table::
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
     - 769.3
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
     - 747.8
   * - forward step 4 butterfly
     - 46
     - 745.1
   * - forward step 5 butterfly
     - 46
     - 730.7
   * - forward step 1 butterfly
     - 46
     - 725.3
   * - forward step 2 butterfly
     - 46
     - 724.8
   * - forward step 3 butterfly
     - 46
     - 723.4
   * - inverse step 5 butterfly
     - 48
     - 700.4
   * - inverse step 3 butterfly
     - 48
     - 689.0
   * - weighting stage 3, SRAM read aside
     - 192
     - 506.5

Spread 120.5 ps between 809.4 and 689.0 ps, against 177.8 ps, 20% of the period.

Register clones
===============

The clone stage picked 17 registers and made 23 copies on this layout. The
table is ``build/fdeq_lane/reports/clones.rst`` of this run (slack in ps at
the slow corner on placed wires, worst of the paths into and out of the
register and its copies). Copies counts the original.

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - Span (um)
     - Copies
     - Slack before
     - Slack after
   * - ``u_fwd_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 5.0
     - 2
     - 100.3
     - 109.5
   * - ``u_fwd_fft.stage[0].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 7.3
     - 2
     - 97.9
     - 154.6
   * - ``u_fwd_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 18.6
     - 2
     - 94.4
     - 103.2
   * - ``u_fwd_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 15.4
     - 2
     - 104.8
     - 110.9
   * - ``u_fwd_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 92
     - 13.8
     - 2
     - 135.5
     - 146.3
   * - ``u_fwd_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 16.7
     - 2
     - 88.2
     - 94.4
   * - ``u_fwd_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 88
     - 20.0
     - 2
     - 93.0
     - 99.4
   * - ``u_fwd_fft.stage[4].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 93
     - 14.6
     - 2
     - 122.5
     - 125.0
   * - ``u_inv_fft.stage[0].control.swap_line$_SDFF_PP0_``
     - 88
     - 15.7
     - 2
     - 77.5
     - 79.5
   * - ``u_inv_fft.stage[0].control.u_phase.phase[0]$_SDFFE_PP0P_``
     - 97
     - 10.5
     - 2
     - 104.3
     - 111.2
   * - ``u_inv_fft.stage[1].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 9.7
     - 2
     - 73.1
     - 76.1
   * - ``u_inv_fft.stage[2].control.swap_line$_SDFF_PP0_``
     - 88
     - 9.4
     - 2
     - 109.2
     - 132.2
   * - ``u_inv_fft.stage[2].control.u_phase.phase[2]$_SDFFE_PP0P_``
     - 98
     - 8.1
     - 2
     - 68.9
     - 73.6
   * - ``u_inv_fft.stage[3].control.swap_line[3]$_SDFF_PP0_``
     - 88
     - 17.1
     - 2
     - 67.8
     - 73.7
   * - ``u_inv_fft.stage[4].control.swap_line$_SDFF_PP0_``
     - 89
     - 9.2
     - 2
     - 130.2
     - 132.3
   * - ``u_inv_fft.stage[4].control.u_phase.phase[4]$_SDFFE_PP0P_``
     - 96
     - 10.1
     - 2
     - 98.4
     - 103.3
   * - ``unit_reset_n$_DFF_P_``
     - 520
     - 281.6
     - 8
     - 209.8
     - 272.3

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - setup slack, SS (both modes)
     - +29.0 ps
     - +22.0 ps
   * - hold slack, FF (both modes)
     - +3.5 ps
     - +5.7 ps
   * - clock slew at TT (limit 60 ps)
     - 27.2 ps
     - 28.1 ps
   * - registers on port paths, from the mean arrival (limit 30 ps)
     - 7.7 ps
     - 4.4 ps
   * - synthesized cells (sign-off's count)
     - 38,245
     - 38,295
   * - placed cells, routed utilization
     - 43,449, 55.7%
     - 44,393, 56.4%
   * - stage balance, routed spread (limit 177.8 ps)
     - 118.9 ps
     - 120.5 ps
   * - static IR drop, VDD and VSS
     - 1.77% and 1.54%
     - 1.77% and 1.54%
   * - power, workload at TT
     - 90.6 mW
     - 90.8 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 100% of 849, 100% of 441
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path moved to the weighting slice's products
(``u_bin_store.x_lo[11]`` to ``u_bin_weight.u_direct_lo.common_product[17]``),
and the worst hold path is a coefficient write address into a register file
(``u_cfg_core.wr_bin[3]`` to ``u_coef_store.u_coef_p0_hi.u_macro/waddr_in[3]``),
not a crossing.

Not checked or open
===================

- The project's own equivalence job on the cloned placement again gives no
  answer (``eq_clone`` in ``signoff/pending``). Four more settings were tried
  on this layout: registers allowed to settle, a named reset with another
  rule for the power-up of registers that no reset sets, and both of these against the
  uncloned netlist of global placement in place of the RTL. None gave an
  answer within its budget (``tools/logs/eq_clone.txt``). Sign-off's
  ``equiv`` and ``rtl`` checks pass on the final netlist with the copies.
- The four surviving mutants are the same as in r06 and stay without a test,
  since no output shows them.
- The skew limit is checked at the top only by the top's own clock sign-off.
  The lane's timing models cannot show it.
- The register files keep their typical-only timing view, so paths through
  them, power and IR drop are estimates. The DRC deck ran on 38 of the 186
  windows, with 45,121 markers in the 12 rules that stock blocks break too.
