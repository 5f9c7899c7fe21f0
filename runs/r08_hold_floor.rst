==================
r08 ECO hold floor
==================

The lane of r07 closed fast-corner hold with 5.7 ps. Flat timing of a top
can read hold inside a block 4 to 6 ps worse than the block's own timing,
so that margin could vanish at the top. The ECO stage
(``flow/fdeq_lane/eco.tcl``) repaired only negative slack. It now treats
hold under 6 ps at any corner as a miss and repairs it to a margin of 10 ps
on the extracted routed wires, then routes the touched nets again. Nothing
before the ECO stage changed, so ``make final`` redid only the ECO and final
stages.

The ECO log of the run::

   routed: fast setup worst slack 239.3 ps, TNS 0.0 ps; hold worst slack 5.4 ps, TNS 0.0 ps
   eco: to repair on extraction: hold at fast 5.4 ps
   eco: repaired and routed again
   final: fast setup worst slack 239.3 ps, TNS 0.0 ps; hold worst slack 11.9 ps, TNS 0.0 ps

The repair found 47 endpoints under the margin and added 683 hold buffers.
The routing stayed clean, and the whole sign-off run
(``signoff run signoff/fdeq_lane.toml --record``) ended in SIGNOFF PASS with
28 checks passed. The project's own checks (scan shift, four-state reset,
SLVT share, stage balance, slice depth and latency) passed on the new layout.
``eq-clone`` was not run again, since the ECO leaves the clone stage's
netlist unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup slack, SS (both modes)
     - +22.0 ps
     - +22.0 ps
   * - hold slack, FF (both modes)
     - +5.7 ps
     - +11.3 ps
   * - worst hold path at FF
     - ``u_cfg_core.wr_bin[3]`` to a register file's ``waddr_in[3]``
     - a forward commutator register to a butterfly register
   * - crossing hold at FF, ``clk_core`` to ``clk_cfg`` and back (30 ps
       port skew included)
     - +6.3 and +33.2 ps
     - +29.8 and +33.2 ps
   * - placed cells, routed utilization
     - 44,393, 56.4%
     - 45,076, 56.8%
   * - cell area (sign-off)
     - 6,893 um2
     - 6,946 um2
   * - power, workload at TT
     - 90.8 mW
     - 90.9 mW
   * - static IR drop, VDD and VSS
     - 1.77% and 1.54%
     - 1.77% and 1.54%
   * - stage balance, routed spread (limit 177.8 ps)
     - 120.5 ps
     - 120.5 ps

Coverage (100% of lines and branches), mutants (27 of 30 and 19 of 20), clock
slew (28.1 ps) and latency (144 cycles) are as in r07. The DRC deck ran on
38 of the 186 windows, with 45,139 markers in the 12 rules that stock blocks
break too. The register files' typical-only views still make every figure
that passes through them an estimate.
