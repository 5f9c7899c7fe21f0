=========================================================
r10 Readings of the 1.0 layout, and the trials toward 1.1
=========================================================

Release 1.0 (r09) signs off, but its final netlist holds 3,837 hold buffers,
8.5% of its 45,076 placed cells, and its east band runs out of data-flow
order. This run reads the causes from the r09 layout before any change, and
then records each trial layout of the changed flow with what it showed. The
release layout itself is r11.

What was read
=============

Every reading below was made on the r09 layout of the clean checkout of
commit 7d9988a, with the fast corner's parasitics of that sign-off run
(``parasitics/FF.spef``). The readings come from ``make readings``
(``flow/stages/readings.tcl``), which times the final layout at the fast
corner in a session of its own. The hold buffer counts come from
``make report-hold``, and the power split from ``make report-power``. The
trial layouts were built with ``make final THREADS=6`` or ``THREADS=8`` in
build folders outside the repository, one folder a trial.

Scan links
==========

The chains are stitched at global placement by location, before the clock
tree exists. The reading follows each scan input back through its hold
buffers to the flop that launches it. The skew is the capture clock's
arrival minus the launch clock's, at FF, so a positive skew eats hold.

.. list-table:: Scan links of r09 at FF, skew in ps
   :header-rows: 1

   * - Link class
     - Links
     - Median skew
     - 95th percentile
     - Largest
     - Hold buffers
   * - across leaf groups, with hold buffers
     - 2,039
     - +0.1
     - +5.0
     - +11.4
     - 2,326
   * - across leaf groups, without
     - 1,908
     - -0.1
     - +1.0
     - +8.3
     - 0
   * - inside one leaf group
     - 4,049
     - 0.0
     - +0.4
     - +1.5
     - 0

Every link that took a hold buffer joins flops on two different leaf nets,
and no link inside one leaf group took any. The skew across leaf groups is
small (median +0.1 ps), though. A link inside one group keeps 13.9 to 29.6 ps
of hold at sign-off with no buffer (5th percentile 14.9 ps), and the repairs
aimed at 10 ps on their own estimates. So a few ps of skew, or of estimate
error, pushed a link across leaf groups under the aim. The fix is therefore
twofold: keep the links inside leaf groups, and take the margin from the
correlation below.

Correlation of each repair stage with sign-off
==============================================

The same final netlist of r09 was timed at FF with each wire model that a
repair stage uses, and compared endpoint by endpoint with sign-off's
parasitics. The endpoints are the data and scan inputs of every register and
the inputs of every register file. The table gives each model's estimate
minus sign-off's slack, in ps, for the 13,852 endpoints under 40 ps at
sign-off. A positive value is an estimate more hopeful than sign-off.

.. list-table:: Hold slack at FF, estimate minus sign-off, endpoints under 40 ps
   :header-rows: 1

   * - Wire model (stage)
     - Class
     - Endpoints
     - Median
     - 95th percentile
     - Largest
   * - placement (clock tree)
     - scan
     - 8,190
     - +0.4
     - +1.8
     - +8.6
   * - placement (clock tree)
     - register file
     - 331
     - +10.2
     - +34.6
     - +42.7
   * - placement (clock tree)
     - data
     - 5,331
     - +0.5
     - +2.3
     - +9.7
   * - global routes (routing)
     - scan
     - 8,190
     - +0.2
     - +1.5
     - +9.0
   * - global routes (routing)
     - register file
     - 331
     - +2.5
     - +23.8
     - +38.5
   * - global routes (routing)
     - data
     - 5,331
     - +0.2
     - +1.5
     - +7.0
   * - extraction (ECO)
     - scan
     - 8,190
     - +0.3
     - +1.0
     - +2.7
   * - extraction (ECO)
     - register file
     - 331
     - +1.0
     - +2.7
     - +3.6
   * - extraction (ECO)
     - data
     - 5,331
     - +0.4
     - +1.3
     - +4.3

Placement and global-route estimates read the register file inputs up to 43
and 38 ps more hopeful than sign-off, while extraction reads every endpoint
within 4.3 ps. The 1.0 flow repaired hold three times, at the clock tree on
placement estimates, at global route and in the ECO, each with a 10 ps margin
on its own estimate, so each stage padded paths that the next then found
above its aim. The margin that 1.1 takes from this table is one repair, on
extracted wires, aiming at 10 ps: sign-off's 5 ps target plus the largest
hopeful error of extraction (4.3 ps), rounded up.

A first trial also showed that the global routes read the configuration
clock 26 to 33 ps earlier at the crossing registers, against the core clock,
than extraction did after detailed routing (trial B below: -11.5 ps at FF and
-6.6 ps at SS on the global routes, +14.2 and +26.0 ps on extracted wires).
Crossing paths repaired on the global routes were therefore repaired against
a gap that the routed delay chain no longer had.

Register file inputs
====================

The register files' typical-only model asks 50 ps of hold at every input,
and they were clocked from a buffer at the registers' depth, 10 ps after the
registers' mean at FF (3_cts clock report of r09). The inputs' paths and the
read paths had room to give, at sign-off parasitics:

.. list-table:: Register file pins in r09, worst slack in ps
   :header-rows: 1

   * - Pins
     - Setup at SS
     - Hold at FF
   * - 984 inputs
     - +170.1
     - +15.8, with 714 hold buffers
   * - 440 outputs (read paths)
     - +368.3
     - +182.6 at SS, +190.6 at FF

A clock that reaches the register files ahead of the registers gives their
inputs hold for nothing, and the read paths have over 180 ps of hold to lose.

East band
=========

.. list-table:: Unit centroids of r09 and the stream's nets, routed lengths
   :header-rows: 1

   * - Unit
     - Cell area um2
     - Centroid x um
     - Span x um
   * - weighting slice (``u_bin_weight``)
     - 738.7
     - 136.6
     - 80.9 to 166.3
   * - inverse transform (``u_inv_fft``)
     - 1,328.1
     - 264.2
     - 81.7 to 303.5
   * - output select (``u_out_select``)
     - 613.3
     - 242.7
     - 219.6 to 262.8
   * - matrix (``u_iq_matrix``)
     - 436.8
     - 192.7
     - 87.0 to 277.7

.. list-table::
   :header-rows: 1

   * - Stream nets
     - Nets
     - Routed um
     - Mean um
   * - weighting slice to inverse transform
     - 60
     - 982
     - 16.4
   * - inverse transform to output select
     - 74
     - 2,213
     - 29.9
   * - output select to matrix
     - 62
     - 1,506
     - 24.3
   * - matrix to the east pins
     - 42
     - 3,760
     - 89.5

The stream ran east through the inverse transform (centroid 264 um), back
west to the output select (243 um) and the matrix (193 um), and east again to
the pins at 306 um. A cell that synthesis named by number takes the unit of
the cells it feeds, as in the unit picture.

Power of r09 by group
=====================

``make report-power`` on the r09 instance table. Sign-off's total of 90.9 mW
adds 20.0 mW that the specification gives the eight register files
(``power.macro_mw``), which the instance table does not list.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - register files (table)
     - 8
     - 49.64
   * - registers
     - 8,368
     - 10.39
   * - logic
     - 32,316
     - 6.43
   * - clock tree
     - 555
     - 3.92
   * - hold buffers
     - 3,837
     - 0.50
   * - register files (``power.macro_mw``)
     - 8
     - 20.00

Leakage is 1.09 mW of the 90.9, 1.03 of it in the register files. The cells
that a flow can change (registers' clock pins aside) hold about 11 mW.

Trials
======

Each trial is one build of the whole flow on the frozen outline; the
figures are the flow's own final report (extracted wires) unless the row
names a sign-off run. Hold buffers are counted by ``make report-hold``.

.. list-table:: Trial layouts toward 1.1
   :header-rows: 1

   * - Trial
     - Change
     - Outcome
   * - A0
     - Matrix and output select in one strip at the east edge at 50%
       density; their inverters left out of the group
     - Stopped at the clock tree: placement missed setup by 266.9 ps. The
       matrix's adder chains had their inverters outside the strip and the
       strip spread thin, so each adder drove 4 to 5 fF of wire.
   * - A
     - One strip at 75% with the inverters; register files two tree levels
       ahead; no hold repair at the clock tree; global-route repair at
       12 ps; ECO aim 10 ps
     - Placement +36.2 ps. Final: setup +25.4 ps at SS, hold +10.4 ps at
       FF, 2,860 hold buffers (1,961 scan, 417 crossing, 55 register file).
       Every one of the 1,664 scan links with a hold buffer crossed leaf
       groups.
   * - B
     - A, with the chains stitched again after the tree, the port budgets
       read again on the global routes, and the delay chain balanced there
     - 1,564 hold buffers (297 scan, 469 crossing, 130 register file). All
       469 crossing buffers sat in trees that ended 30 ps or more above zero
       at FF: the global routes read the clock gap 26 ps off extraction.
   * - C
     - B, with hold repaired only in the ECO, which first takes out buffers
       over 30 ps
     - 1,210 hold buffers. The final netlist's proof failed: the new scan
       step had rewired a buffer that fed both ``scan_out[2]`` and logic.
       Sign-off's workload run on that netlist failed as well. The step now
       keeps any buffer that also feeds logic.
   * - D
     - C with that fix, and the matrix and the output select in two strips,
       matrix at the edge
     - Whole sign-off: 28 passed, electrical and record failed. The
       ``port_buffers`` item found four ``s_axi_wstrb`` inputs without a
       buffer: the setup repair at the tree had taken theirs out. Setup
       +35.1 ps, hold +10.1 ps, 42,412 cells, 220,989 um of wire,
       90.19 mW (record failed only on the changed cell area and wire
       length).
   * - E
     - D with a power recovery pass after setup repair on the global routes
     - The pass changed no cell (42,408 cells against 42,412, from the
       legaliser); not kept.
   * - F
     - D with the port buffers kept from later repairs, and without the
       delay chain balance on the global routes, which no longer feeds a
       repair
     - Setup +29.1 ps, hold +10.4 ps (flow), 42,442 cells, 1,199 hold
       buffers (339 scan, 336 crossing, 2 register file, 522 data). The
       final netlist's proof passed, and the scan shift check passed on all
       16 chains. This is the flow of release 1.1 (r11).

What was not done
=================

- Sharing one repair segment where a driver feeds several register file
  inputs: with the register files clocked ahead, their inputs take 2 hold
  buffers in trial F, against 714 in r09, so there is nothing left to share.
  Across all classes, 13 driver nets feed more than one hold tree in F.
- Power recovery on paths with slack: the power table shows that the cells a
  flow can change hold about 11 mW, and the router's sizing before detailed
  routing already sizes every cell for area. The explicit recovery pass of
  trial E changed nothing. The power that 1.1 saves comes from the hold
  buffers, the shorter wires and the smaller cell area (r11).
- The crossing paths still take about 3 buffers each: their 38 ps of hold
  uncertainty (the 30 ps port skew of the interface plus 8 ps) is the
  specification's, and the trees end 23.7 ps and more above zero at FF
  because one BUFx4 adds 14 to 20 ps there.
