=====================
fdeq_lane integration
=====================

``fdeq_lane`` is one hardened lane of the frequency-domain front-end
correction. The module DSP stacks 96 of them in a column, and each lane is
built flat on ASAP7 and handed over as a macro. The ports and registers are
specified in the interface document (fdeq_lane interface), and the outline and
timing plan in the plan (fdeq_lane plan).


Abutment
========

The lane is a 6:1 rectangle with its long axis east to west. Sister lanes abut
its north and south edges at the fixed pitch of the stack, so these long edges
carry no pins and the top routes no signals over the lane. Inputs arrive on the
west edge and corrected samples leave on the east edge, toward the dispersion
equalizer that abuts the lane.

A sister lane can be placed in R0 or mirrored north to south (MX) at the same
x position. The lane's supply straps on M9 run north to south, so they line up
from lane to lane in either orientation.


Pins
====

Signal pins alternate between M4 and M6 and are spread evenly along each edge,
with one empty slot between two groups. Their exact positions are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Groups, north to south
     - Pins
     - Pitch
   * - west
     - the AXI4-Lite port (``s_axi_*``), then ``clk_cfg``, ``rst_cfg_n``,
       ``clk_core`` and ``rst_core_n``, then the sample input (``in_*``),
       then ``scan_en`` and ``scan_in[15:0]``
     - 161
     - 0.301 um
   * - east
     - the corrected output (``out_*``), then ``scan_out[15:0]``
     - 58
     - 0.845 um
   * - north, south
     - none
     - 0
     -

The supply pins are the lane's M9 straps, 2.0 um wide and running north to
south across the core, 38 for ``VDD`` and 38 for ``VSS``. They alternate every
4.0 um, from a ``VSS`` strap centred at x = 3.09 um to a ``VDD`` strap centred
at x = 303.09 um.


Clocks
======

``clk_cfg`` is ``clk_core`` divided by two at the top. Their rising edges
must reach the lane's ports within 30 ps of each other, at every corner and in
both modes, with either clock the earlier. The lane's SDC defines each clock on
its own port, times the paths between them as synchronous paths, and adds the
30 ps to the uncertainty of every crossing path for setup and for hold. The
tightest crossing path has one ``clk_core`` period.

The lane's timing models show only its ports, so a top whose own timing passes
can still break this limit. Check it with the insertion delays of both clocks
at the lane's ports, in every corner, as part of the top's clock tree sign-off.
Inside the lane, the ``clk_cfg`` tree is built to the insertion delay of
``clk_core`` at the crossing registers, and that balance is timed in the
lane's own sign-off on top of the 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk_core``
     - ``clk_cfg``
     - Use
   * - functional
     - 888.89 ps
     - 1777.78 ps
     - normal operation
   * - scan shift
     - 10 ns
     - 10 ns
     - shift through the 16 scan chains, ``scan_en`` high

The layout stitches the 16 scan chains again after the clock tree, leaf
group by leaf group. Chain 0 holds the 92 ``clk_cfg`` flops and chains 1 to
15 hold 535 to 574 ``clk_core`` flops each in the 1.125 GHz grade, and 541 to
568 in the 1.25 GHz grade (run r18). These counts include the 60 spare flops
(Spare cells). The order that your
test patterns need is written by ``make final`` to
``build/fdeq_lane/reports/scan_chains_cts.txt``, one line a flop with its
chain, clock, position from ``scan_in`` and instance. The flops invert, so a
chain of odd length inverts its pattern.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Hold is
also checked at the fast corner, where the signed-off lane keeps 9.7 ps of
hold slack and 29.8 ps of setup slack at the slow corner (run r18). The
lane's hold repair aims at 10 ps on its own extraction, which read every
endpoint within 3.7 ps of sign-off in r11. A flat timing run of the top can
read hold inside a block a few ps worse than the block alone, so time the
lane flat with its SPEF before you rely on that margin.

The register files are clocked about 27 ps ahead of the lane's registers at
FF (two buffer levels higher in the ``clk_core`` tree), on purpose: it gives
their inputs the 50 ps of hold that their model asks. The clock insertion
range of the Liberty models therefore starts at the register files.

Both SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which refers each port
budget to the mean clock arrival at the lane's port registers. Your timing
setup must provide that procedure, or replace each call with the mean
arrival that your clock tree gives the lane.


Resets
======

Both resets are synchronous to their own clocks. The lane registers
``rst_core_n`` twice before it acts, so the core side enters and leaves reset
two ``clk_core`` cycles after the port. The configuration state is cleared only
when both resets are asserted together, so the top must hold both low for at
least one ``clk_cfg`` cycle at power-on. The interface document gives the exact
rules.


Port budgets
============

Each delay is the time outside the lane, counted from the mean clock arrival
at the lane's port registers. The minimum delay is 0 ps for every port. Every
input is driven by a ``BUFx2_ASAP7_75t_L``, and every output drives 4 fF.

The Liberty models give setup and clock-to-output times from the clock ports,
so they include the lane's clock insertion delay. The view summary of
``make handoff`` (``build/NAME/reports/views.txt``) reads each arc at the
conditions that the top gives: 4 fF on each output beyond the pin's own
capacitance, a 60 ps edge at the clock ports (sign-off's limit for ASAP7 clock
pins) and the edge of the specified BUFx2 driver at the inputs, 34 ps at SS
and 17 ps at FF. It refers each port's value to the clock arrival at that
port's own registers, which a views session of each corner tables
(``reports/port_clocks_ss.tsv``, ``_ff.tsv``), and compares it with what the
budget leaves inside the lane. Releases 1.0 and 1.1 referred every value to
the earliest clock in the model, that of the register files, which read
``out_*`` about 90 ps pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Largest value from the port's own registers, run r18
     - 1125 SS
     - 1125 FF
     - 1250 SS
     - 1250 FF
     - Left inside, 1125 and 1250
   * - ``in_*`` and ``rst_core_n`` setup
     - 193.8 ps
     - 100.8 ps
     - 164.9 ps
     - 95.9 ps
     - 443.9 and 355.0 ps
   * - ``out_*`` clock to output
     - 207.2 ps
     - 104.8 ps
     - 213.3 ps
     - 107.9 ps
     - 533.9 and 445.0 ps
   * - ``s_axi_*`` setup
     - 520.2 ps
     - 281.6 ps
     - 514.9 ps
     - 276.9 ps
     - 977.8 and 800.0 ps
   * - ``s_axi_*`` clock to output
     - 433.0 ps
     - 204.0 ps
     - 419.2 ps
     - 190.7 ps
     - 977.8 and 800.0 ps

Sign-off's slack check holds the real paths to their budgets in both grades.
``scan_en`` has no budget: the functional constraints hold it at 0 and the
scan shift constraints at 1, so it is constant in each mode, and no path from
it is timed by the lane's sign-off.
The port budgets are the same in ps for both grades, since they come from the
column's wiring.

.. list-table::
   :header-rows: 1
   :widths: 38 16 23 23

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``in_*`` (from the distributor at the far end of the column)
     - ``clk_core``
     - 445 ps
     -
   * - ``out_*`` (into the abutting equalizer)
     - ``clk_core``
     -
     - 355 ps
   * - ``s_axi_*``, ``rst_cfg_n``
     - ``clk_cfg``
     - 800 ps
     - 800 ps
   * - ``rst_core_n``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 445 ps
     - 355 ps
   * - every port but ``scan_en``, scan shift mode
     - both
     - 2.5 ns
     - 2.5 ns


Power and IR drop
=================

The static IR drop must stay within 2% of the supply on each rail, from the
chip's supply to the cells. The lane and the top share it, because their drops
add. The lane's sign-off holds the lane alone to the full 2%, so the top's
share is what the lane leaves.

The lane's analysis feeds each rail at the middle of each of its 38 M9 straps
per rail, with the workload's activity. Each register file counts at its
Liberty power plus the specified figure: 3.0 mW (64x64) or 2.0 mW (32x46) at
1.125 GHz, 3.34 and 2.23 mW at 1.25 GHz. That makes the figures near the
macros pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (run r18)
     - 1125 ``VDD``
     - 1125 ``VSS``
     - 1250 ``VDD``
     - 1250 ``VSS``
   * - Static IR drop of the lane, from the middle of its M9 straps
     - 1.76%
     - 1.53%
     - 1.39%
     - 1.41%
   * - Share left to the top, from the chip's supply to those points
     - 0.24%
     - 0.47%
     - 0.61%
     - 0.59%
   * - Current per M9 feed point, mean
     - 3.38 mA
     - 3.38 mA
     - 3.77 mA
     - 3.78 mA
   * - Current per M9 feed point, most
     - 8.24 mA
     - 8.69 mA
     - 11.78 mA
     - 11.01 mA
   * - Current of the lane
     - 128.4 mA
     - 128.6 mA
     - 143.4 mA
     - 143.6 mA

The lane's power in the functional workload at the typical corner is 90.4 mW
at 1.125 GHz and 101.1 mW at 1.25 GHz (run r18), 69.6 and 77.2 mW of it in
the eight register files as counted above. The records of r11, r14 and r18
split it by group of cells. The current of each feed point comes from the segment
currents of sign-off's drop analysis (``make report-straps``, which writes
``build/NAME/reports/strap_currents.txt`` with a row for each strap). The
feed points over the register file columns carry the most. The 1.25 GHz
grade's grid has M6 and M7 straps of its own over the register files, so its
drop is lower than the slower grade's, while its current is higher: size the
top's grid for the 1.25 GHz figures where the two grades share a column. If
your top feeds the M9 straps anywhere other than near their middles, rerun
the lane's drop with your feed points (``[power]`` in
``signoff/fdeq_lane.toml`` or ``signoff/fdeq_lane_1250.toml``).


Hand-off views
==============

``make signoff`` and then ``make handoff`` build every view of release 1.4
from a clean checkout into ``build/fdeq_lane_fix1/handoff/``, and with
``GRADE=1250`` into ``build/fdeq_lane_1250_fix1/handoff/``. These are the
views of functional change 1, made in metal on the base layers of release 1.3
(Functional change 1, below), and ``base.txt`` beside them names that base
with the checksums of its final DEF and GDS. ``make handoff-base`` writes the
views of the 1.3 base into ``build/fdeq_lane/handoff/`` and
``build/fdeq_lane_1250/handoff/``. Both sets have the file names
``fdeq_lane.gds``, ``fdeq_lane.lef``, ``fdeq_lane_ss.lib``,
``fdeq_lane_ff.lib``, ``fdeq_lane.v``, ``fdeq_lane.spef``,
``fdeq_lane.func.sdc`` and ``fdeq_lane.shift.sdc``. The GDS, netlist and SPEF
are not kept in the repository. Each Liberty model is written in a session
with its corner alone, on the extracted wires of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of the routed lane, with each SRAM macro as an empty cell of the
       macro's name
   * - LEF
     - outline, pins, supply pins on M9 and routing obstructions
   * - Liberty
     - timing model of the lane at SS (0.63 V, 100 °C) and at FF (0.77 V,
       0 °C)
   * - Netlist
     - Verilog netlist of the routed lane, scan chains stitched, macros as
       instances; proved equal to the cloned placement netlist, and through
       it to the RTL, with ``scan_en`` at 0 (``make eq-final``)
   * - SPEF
     - parasitics extracted from the routed lane, for flat timing at the top
   * - SDC
     - the lane's constraints, functional and scan shift modes, with the
       grade's period written in (``set core_period 800`` at 1.25 GHz); an
       environment variable ``CORE_PERIOD_PS`` still overrides it, so keep
       that name out of your top's environment


Spare cells
===========

From release 1.3 on, both grades carry 750 spare cells at the same places, so
that a functional fix found after the base layers are released can be made in
metal and vias alone. The spares are part of the hand-off views: they are in
the netlist, the GDS and the SPEF, and the LEF's obstructions cover them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 26

   * - Group
     - Count
     - Cells (``_ASAP7_75t_L``)
     - Reach of a standard cell
   * - logic
     - 90 (30 by 3)
     - ``INVx2``, ``NAND2x2``, ``NOR2x2``, ``AOI22x1``, ``XNOR2x1``,
       ``TIELOx1``
     - at most 14 um
   * - register
     - 30 (15 by 2)
     - two ``SDFHx1``, ``BUFx2``, ``OAI22x1``, ``AO22x1``, ``TIELOx1``,
       ``TIEHIx1``
     - at most 25 um

The spare inputs are tied low and their outputs are open, so they draw only
leakage. The spare flops are clocked, 55 by ``clk_core`` and 5 by ``clk_cfg``,
with their D input tied low, and they sit in the scan chains: each chain's
length in the chain order file (``reports/scan_chains_cts.txt``) counts
them. A fix does not change the chain order, the clock tree or the pins.

The plan (Spare cells and metal-only changes) gives the rule, the change
stage and the ECO slack map, which tells you for each arithmetic stage and
control group of each grade whether a one-gate fix fits in metal alone. A
metal-only release keeps the LEF and the Liberty models' pins, and changes
the GDS, the netlist and the SPEF.


Functional change 1
===================

Release 1.4 changes the reset value of the I/Q matrix. After a reset of both
domains, the staged and the committed matrix are zero, where release 1.3 set
them to the identity, so the lane outputs zero beats on their schedule until
firmware commits a matrix. The interface document (Changes in release 1.4)
gives the rule, and how firmware tells a 1.4 lane from a 1.3 lane: MATRIX0
reads 0 after a reset of both domains on a 1.4 lane and 0x0000_0400 on a 1.3
lane.

Bring a 1.4 lane up in this order:

#. Hold ``rst_core_n`` and ``rst_cfg_n`` low together for at least one
   ``clk_cfg`` cycle, then release them.
#. Load the coefficient page (COEF_A and COEF_B) and swap it in (SWAP).
#. Write MATRIX0 and MATRIX1, then write MATRIX_COMMIT. Write both rows
   before the first commit, because a row that is not written since the reset
   commits as zero.
#. Start the sample stream, or leave it running: until the commit takes
   effect, every output beat is zero.

The change is made in metal and vias alone. The outline, the pins, the pin
order, the clock tree, the scan chains, the supply straps and every cell and
its place are those of release 1.3, so the LEF and the Liberty models' pins
are unchanged, and the GDS, the netlist and the SPEF change. Each grade's
change rewires the D inputs of four registers to four spare ``NOR2x2`` cells
(``eco/fdeq_lane.fix1.changes``, ``eco/fdeq_lane_1250.fix1.changes``). The
gates that drove the old function stay in place with their inputs connected
and their outputs open, and they are not spares. The spare inventory of each
grade then holds 86 free ``NOR2x2`` cells and every other kind in full.


SRAM macros
===========

The eight macros are the kit's ``fakeregfile_64x64`` and
``fakeregfile_32x46`` abstracts. They have a LEF and a typical-only Liberty
view, and no layout. In the lane's GDS they are black boxes, which the chip team
replaces with memories of the same size, pins and timing.

Timing through the macros rests on the typical view, derated by 10% at every
corner. The lane's slack figures, its Liberty views, its power and its IR drop
are therefore estimates wherever a macro takes part.


Latency
=======

A sample's delay from its input beat to its corrected output beat is constant.
The downstream timing-recovery loop budgets it, and the top merges all lanes on
a fixed schedule.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - Plan
     - Measured
   * - Latency, ``clk_core`` cycles, both grades
     - 184
     - 164
     - 144

The measured figure is the testbench's ``FIGURE latency_cycles``: the
``clk_core`` cycles from the input beat with ``in_block_start`` to the output
beat with ``out_block_start`` of the same block. The bench fails a run in
which two blocks differ, and sign-off runs it on the RTL and on the final
netlist. ``make check-latency`` runs the bench on the RTL and reads the figure
of every run (runs r09, r11 and, for both grades, r14 and r18). The two grades share
the RTL, so the latency is 144 cycles of their own ``clk_core`` in each:
160.0 ns at 1.125 GHz and 115.2 ns at 1.25 GHz. It equals the
schedule in the plan. The plan's figure dates from before the RTL, whose
transforms take fewer cycles than planned.

Throughput is one block of 48 new samples every 32 cycles, 1.5 samples per
cycle. The workload run measures it from the first output block start to one
block period after the last, and reads exactly 1.5000 (runs r09 and r11).


The 1.25 GHz grade
==================

``fdeq_lane_1250`` is the lane for the faster symbol rate, with ``clk_core`` at
800 ps and ``clk_cfg`` at 1,600 ps. It has the outline, the pins, the pin
order, the supply straps and the port budgets of ``fdeq_lane``, so either
grade drops into the same stack and the same column wiring. The top chooses
one grade for a whole column. The plan (The 1.25 GHz grade) gives the
specification and how the layout closes.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure (run r18)
     - ``fdeq_lane``
     - ``fdeq_lane_1250``
   * - ``clk_core``, ``clk_cfg``
     - 888.89 ps, 1,777.78 ps
     - 800.0 ps, 1,600.0 ps
   * - Latency
     - 144 cycles (160.0 ns)
     - 144 cycles (115.2 ns)
   * - Setup slack at SS, hold slack at FF
     - +29.8 ps, +9.7 ps
     - +33.6 ps, +10.8 ps
   * - Clock insertion delay at SS, ``clk_core`` (model)
     - 230.8 to 329.8 ps
     - 212.2 to 337.3 ps
   * - Trees apart at the crossing registers, SS and FF
     - 13.9 ps, 1.3 ps
     - 0.3 ps, 2.7 ps
   * - Workload power at TT
     - 90.4 mW
     - 101.1 mW
   * - Static IR drop, VDD and VSS
     - 1.76%, 1.53%
     - 1.39%, 1.41%
   * - Current per M9 feed point, mean and most
     - 3.38 and 8.69 mA
     - 3.78 and 11.78 mA
   * - SLVT cells
     - none
     - 605 (1.3%)
   * - Spare cells, at the same places
     - 750
     - 750

The grade's ``clk_cfg`` tree is held within 8 ps of ``clk_core`` at the
crossing registers at SS, against 30 ps in the slower grade, whose chain is
trimmed toward balance at FF instead. The port skew allowance of 30 ps
between the two clock ports is the same. The views of
each grade are written from its own layout: do not mix the LEF of one grade
with the Liberty of the other, although the LEFs differ only in their
obstructions.


The derivative fdeq_lane_compact
================================

``fdeq_lane_compact`` (release 1.5) is the lane of release 1.4 in a die of
263.304 x 51.03 um, 42.9 um shorter than the grades' 306.18 um. A column
built from derivative lanes is therefore about 43 um narrower, and each lane
takes 14% less area. The plan (Derivative fdeq_lane_compact) gives its
floorplan and why it has this length.

A derivative lane drops into the same stack as ``fdeq_lane``. Its height,
its pins (edge, layer, order and height, as in Pins above), its port budgets,
its clocks and modes and its latency of 144 cycles are those of
``fdeq_lane``, and so is the function of release 1.4 with the bring-up order
of Functional change 1. In the trial layout of run r20 (attempt 3) each of
the 219 signal pins has the layer, height and shape that it has in
``fdeq_lane``. Only the east edge, with the output pins, lies 42.9 um closer
to the west edge.

The supply straps sit at other positions. The derivative has 32 M9 straps for
each net, in place of 38, at the same pitch of 8.0 um. Its ``VDD`` straps are
centred at x = 9.652 um to 257.652 um and its ``VSS`` straps at x = 5.652 um
to 253.652 um, against 7.090 um and 3.090 um for the first straps of the
grades. Each ``VDD`` strap of the derivative lies 2.56 um from a grade's
``VDD`` strap, and each of its ``VSS`` straps overlaps the place of a grade's
``VDD`` strap by 0.56 um. The module's grid must therefore feed the
derivative's own straps, which the LEF and the interface document (The
derivative fdeq_lane_compact) give, and a grid drawn for the grades' straps
must not be reused over derivative lanes. The straps still run north to
south across the core and line up from lane to lane, in R0 or MX, in a column
of derivative lanes.

The derivative's grid has the M6 and M7 straps of the 1.25 GHz grade over its
register files. Its static drop, fed at the middle of its straps, is 1.28%
on each rail at sign-off (run r21), so 0.72% of the 2% budget is left to the
module's grid above the lane's straps. ``make report-straps GRADE=compact`` gives the current at each
feed point after its sign-off.

The derivative carries 650 spare cells, 78 logic and 26 register groups. Three
of its spare flops are on ``clk_cfg`` and 49 on ``clk_core``, so chain 0
holds 90 ``clk_cfg`` flops (run r20). The chain order file of its build
(``build/fdeq_lane_compact/reports/scan_chains_cts.txt``) gives the order
that your test patterns need.

Build and hand-off
------------------

``make signoff GRADE=compact`` builds the derivative from a clean checkout
into ``build/fdeq_lane_compact`` and signs it off with its own checks and its
rehearsal. ``make handoff GRADE=compact`` then writes its views into
``build/fdeq_lane_compact/handoff/``. The derivative carries functional
change 1 from its RTL, so these views come from its own final layout, not
from a change in metal, and no base is named beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - File
   * - GDS
     - ``fdeq_lane.gds``
   * - LEF
     - ``fdeq_lane.lef``, with the 263.304 x 51.03 um outline and the
       derivative's M9 supply pins
   * - Liberty
     - ``fdeq_lane_ss.lib`` and ``fdeq_lane_ff.lib``, at SS and at FF, each
       written in a session with its corner alone
   * - Netlist
     - ``fdeq_lane.v``
   * - SPEF
     - ``fdeq_lane.spef``
   * - SDC
     - ``fdeq_lane.func.sdc`` and ``fdeq_lane.shift.sdc``

The view summary (``build/fdeq_lane_compact/reports/views.txt``) reads the
263.304 um outline from the LEF and the port values against the budgets
above. The views name the cell ``fdeq_lane``, as those of the grades do. Do
not mix the views of the derivative with those of a grade, and rename the
cell of one kind in all its views if your top holds both kinds of lane.


The derivative fdeq_lane_sixmacro
=================================

``fdeq_lane_sixmacro`` (release 1.6) is the lane of release 1.4 with both
coefficient pages of a bin half in one ``fakeregfile_64x64``, so it holds six
SRAM macros in place of eight, in a die of 247.32 x 51.03 um. It is 15.98 um
shorter than the compact's 263.304 um and 58.86 um shorter than the grades'
306.18 um, and each lane takes 6.1% less area than a compact lane and 19.2%
less than a grade's. The plan (Derivative fdeq_lane_sixmacro) gives its
coefficient store, its floorplan and why it has this length.

A lane of this kind drops into the same stack as the other levels. Its height,
its pins (edge, layer, order and height, as in Pins above), its port budgets,
its clocks and modes and its latency of 144 cycles are those of the compact,
and so is the function of release 1.4 with the bring-up order of Functional
change 1. The floorplan places 161 pins on the west edge at 0.301 um and 58
on the east edge at 0.845 um, as in the compact (run r22). Only the east edge, with the output pins, lies 15.98 um closer
to the west edge than in the compact. A check of the derivative's own compares
each signal pin of its layout with the compact's, so that a pin that moves in
a later build fails it.

The derivative has 30 M9 straps for each net, in place of 32, at the same
pitch of 8.0 um. Its ``VDD`` straps are centred at x = 9.660 um to 241.660 um
and its ``VSS`` straps at x = 5.660 um to 237.660 um (run r22, attempt 1), the
positions of the interface document (The derivative fdeq_lane_sixmacro). Each
lies 0.008 um east of the strap of the same net and index in the compact, and
the compact's two easternmost straps of each net have no counterpart. The
module's grid must therefore feed the derivative's own straps, which its LEF
gives, and a grid drawn for the compact or for the grades must not be reused
over these lanes. In a column of derivative lanes the straps line up from lane
to lane, in R0 or MX.

The derivative's grid starts as the compact's, with the M6 and M7 straps of
the 1.25 GHz grade over its register files. Its IR analysis counts 3.0 mW for
each of its two 64x64 macros and 2.0 mW for each of its four 32x46 macros,
14 mW in place of 20, because a merged macro is read as often as an active
coefficient macro of the other levels and adds only the shadow page's writes.
Sign-off feeds the lane at the middle of each of its straps. The lane's
static drop is 8.98 mV (1.28%) on ``VDD`` and 8.59 mV (1.23%) on ``VSS``, both
at reorder banks, which leaves 0.72 points of the 2% budget to the module's
grid above the lane's straps (run r23). ``make
report-straps GRADE=sixmacro`` gives the current at each feed point after its
sign-off.

The derivative carries 600 spare cells, 72 logic and 24 register groups. Five
of its spare flops are on ``clk_cfg`` and 43 on ``clk_core``, so chain 0 holds
92 ``clk_cfg`` flops (run r22, attempt 3). The chain order file of its build
(``build/fdeq_lane_sixmacro/reports/scan_chains_cts.txt``) gives the order
that your test patterns need.

Build and hand-off
------------------

``make signoff GRADE=sixmacro`` builds the derivative from a clean checkout
into ``build/fdeq_lane_sixmacro`` and signs it off with its own checks and its
rehearsal. Its sign-off includes the testbench's coverage and mutants on the
derivative's RTL, and ``check-rtl-compare``, which runs the 12 testbench runs
on the derivative's RTL and on the compact's and compares every output port
cycle by cycle. ``make handoff GRADE=sixmacro`` then writes its views into
``build/fdeq_lane_sixmacro/handoff/``. The derivative carries functional
change 1 from its RTL, so these views come from its own final layout, and no
base is named beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - File
   * - GDS
     - ``fdeq_lane.gds``, with the six SRAM macros as empty cells
   * - LEF
     - ``fdeq_lane.lef``, with the 247.32 x 51.03 um outline and the
       derivative's 30 M9 supply pins a net
   * - Liberty
     - ``fdeq_lane_ss.lib`` and ``fdeq_lane_ff.lib``, at SS and at FF, each
       written in a session with its corner alone
   * - Netlist
     - ``fdeq_lane.v``
   * - SPEF
     - ``fdeq_lane.spef``
   * - SDC
     - ``fdeq_lane.func.sdc`` and ``fdeq_lane.shift.sdc``

The view summary (``build/fdeq_lane_sixmacro/reports/views.txt``) reads the
247.32 um outline from the LEF and the port values against the budgets above.
The views name the cell ``fdeq_lane``, as those of the other levels do. Do not
mix the views of this derivative with those of the compact or of a grade, and
rename the cell of each kind in all its views if your top holds more than one
kind of lane.

CI runs the derivative's lock, design and bench checks on every landing,
besides its placement, equivalence, early sign-off, floorplan, spare and pin
steps. Its coverage, its mutants and ``check-rtl-compare`` run only in ``make
signoff GRADE=sixmacro``, so a CI pass alone does not show that the
derivative's ports behave as the compact's. Take its views from a build whose
``make signoff`` has passed.
