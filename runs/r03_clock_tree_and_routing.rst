================================
r03 Clock tree and first routing
================================

The placed lane (commit 3a50e22) was taken through the clock tree, routing
and the final stage with the new back-end scripts, then through a whole
sign-off run. Detailed routing stopped at once: the router found no access
point on any of the 1,384 register file pins (``tools/logs/route_macro_pins.txt``).

The floorplan placed each macro flush with its core edge, at y = 1.080,
21.950 and 33.150 um. The register files' M4 pins sit on a 0.048 um grid
from the macro origin, so at those origins none of the 1,384 pins lay on an
M4 track. The macros now sit on the M4 pitch as close to their edge as it
allows (1.104, 21.936 and 33.120 um), and the floorplan check accepts one M4
pitch between a macro and its edge. Routing then finished with no violation.

The clock tree stage hangs the macros' clock pins on the register tree and
builds ``clk_cfg`` with a delay chain at its port to ``clk_core``'s
insertion delay at the crossing registers. Before repair, hold missed by
36 ps at SS and 25 ps at FF; repair with both corners loaded added 2,082
hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Other
   * - clock tree, before repair
     - +9.8 / +265.6
     - -36.2 / -24.6
     -
   * - clock tree, after repair
     - +23.6 / +283.9
     - +26.0 / +9.8
     - 2,082 hold buffers
   * - global route
     - +19.1 / +293.0
     - +29.3 / +10.0
     - overflow 1,961 tracks at first, 0 at the end; tightest gcell 118%
   * - detailed route
     -
     -
     - 0 violations
   * - final, extracted
     - +24.9 / +305.8
     - +28.4 / +8.4
     - 43,964 cells, 0 slew, capacitance or fanout violations

Clock insertion delay at the crossing registers after routing
(``build/fdeq_lane/reports/6_final_clocks.txt``)::

   # set corner count mean least most spread
   clk_core_crossing slow 193 328.3 322.0 340.0 18.0
   clk_cfg_crossing slow 79 335.9 334.3 337.4 3.1
   crossing_gap slow 7.6 (limit 30)
   clk_core_crossing fast 193 192.9 188.3 199.7 11.4
   clk_cfg_crossing fast 79 191.9 190.5 194.0 3.5
   crossing_gap fast -1.0 (limit 30)

The sign-off run on this layout passed everything but static IR drop, which
read 3.17% on VDD and 2.57% on VSS, worst at a register file. Record r04
covers the grid change.
