=====================
r04 Power grid repair
=====================

Sign-off's static drop on the first routed layout, with each M9 strap fed at
its middle::

   fail drop/VDD: 3.1736 % (at most 2), 22.2 mV at u_bin_store.u_bank0.u_macro (97.67, 9.648)
   fail drop/VSS: 2.5721 % (at most 2), 18 mV at u_bin_store.u_bank3.u_macro (208.51, 40.896)

Both peaks sit on register files. Each macro's current enters through one
narrow M4 supply strip, which reached the grid through M5 straps 0.12 um
wide at a 2 um pitch, single cuts each. Above M6 the current could climb to
M7 only under the M9 straps, 8 um apart. The macro M5 straps are now
0.216 um wide at a 1.0 um pitch, and M7 straps run at half the M9 pitch.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - first grid
     - 3.17%
     - 2.57%
   * - wider macro M5 straps at 1.0 um
     - 2.33%
     - 2.03%
   * - and M7 straps at half the M9 pitch
     - 1.77%
     - 1.54%

DRC, LVS, routing and the grid check stayed clean with the new grid. The
figures count each register file at its Liberty power plus the specified
3.0 or 2.0 mW, 69.6 mW for the eight macros of the 90.8 mW total, so the
drop at the macros is pessimistic. The feed points, one at the middle of
each M9 strap, assume that the top joins each strap there.
