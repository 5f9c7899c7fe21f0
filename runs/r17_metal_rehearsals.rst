=======================================================
r17 Metal-only change rehearsals of both grades
=======================================================

Each grade's metal-only change stage was rehearsed on its routed final
database of release 1.3, with a change that leaves the function alone: an
inverter pair of spare ``INVx2`` cells inserted on a data net of the weighting
slice with more than 100 ps of setup slack at SS. Each logic group holds one
``INVx2``, so the pair takes those of two neighbouring groups, 10 um apart in
the same row. The figures are from the release run r18, where ``make
signoff`` built each rehearsal after its base (``make metal``) and signed it
off with its frozen check (``make signoff-metal``). The working builds that
chose the nets gave the same figures.

The change
==========

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``fdeq_lane``
     - ``fdeq_lane_1250``
   * - Change list
     - ``eco/fdeq_lane.rehearsal.changes``
     - ``eco/fdeq_lane_1250.rehearsal.changes``
   * - Net, and the pin moved behind the pair
     - ``_25115_``, ``u_bin_weight.u_direct_hi.product_im[18]/D``
     - ``_25538_``, ``u_bin_weight.u_mirror_hi.product_im[17]/D``
   * - Spares taken
     - ``spare_logic_16_1_INVx2``, ``spare_logic_17_1_INVx2``
     - the same
   * - Setup slack at the pin at SS, before and after
     - 278.1 ps, 247.1 ps
     - 239.6 ps, 198.9 ps
   * - Cost of the pair
     - 31.0 ps
     - 40.7 ps
   * - Delay of the two inverters at SS, wire included
     - 14.6 and 12.4 ps
     - 19.0 and 14.8 ps
   * - New wire: net to the first inverter, between them, to the pin
     - 1.9, 8.9 and 8.6 um
     - 1.0, 9.1 and 9.7 um
   * - Nets rerouted
     - 5: the net, the two new nets, the two groups' tie nets
     - 5, the same kinds
   * - Other nets whose wires moved
     - none
     - none
   * - Layers touched
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - Run time of the stage, routing of the change
     - 18 s, 3 s
     - 27 s, 4 s

The stage resolved each list against the base, cleared don't-touch on the
two inverters and their groups' tie nets, removed the wires of the five
touched nets, routed them again incrementally with no violation, and placed
no fill, since no cell moved. The route comparison of the two DEF files
(``reports/route_changes.txt``) found no wire of any other net moved and the
supply wiring unchanged. The router thus kept to the changed nets here,
although it may move neighbours in a denser change.

Against the plan's estimate
===========================

The plan estimated one spare gate 14 um away at 60 to 80 ps at SS, wire both
ways included (DR-21). The rehearsals measured the whole pair at 31.0 and
40.7 ps with about 18 to 19 um of new wire, so one ``INVx2`` with about 9 um
of wire costs 12 to 19 ps. The rest of the pair's loss, 4.0 and 6.9 ps, is the
first inverter's load on the net's driver and the edges it passes on: in the
1.25 GHz grade that driver is a full adder's sum output with a 77 ps edge.
The estimate is pessimistic for an ``INVx2`` by a factor of three or more. A
complex spare gate (``AOI22x1``, ``XNOR2x1``) at the full reach is slower than
an ``INVx2`` and was not measured, so the ECO slack map takes the whole pair's
cost as that of one gate at the reach (C = 31.0 and 40.7 ps) and half of it as
that of a gate beside the path (N = 15.5 and 20.3 ps).

Sign-off of the rehearsals
==========================

Both rehearsals end in SIGNOFF PASS with 30 checks, the frozen check among
them with 10 of 10 items: ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``clock_tree``, ``logic`` and the layers V7, M8, V8 and M9, each
with no change. Sign-off counted ``cells_added=0 cells_moved=0
cells_removed=0 cells_resized=0 nets_rerouted=5``, and the configurations'
own goals of no cell added and none moved passed. ``logic`` accepted the
inverter pair as the function of the net it sits on, and ``equiv`` proved the
changed netlist equal to the synthesized one. The first sign-off run of each
rehearsal failed on a full disk and was run again (run r18).

The ``[frozen]`` table's ``layers`` names the layers that must not change.
A first configuration listed the signal layers M1 to M7 there, as the layers
the change may touch, and its trial on the 1.125 GHz grade failed on every
layer the router had rewired (``layer/M1``: 5 changes, and so on up to
``layer/M4``). The configurations therefore freeze the supply layers from V7
up, which keeps the power grid on M8 and M9 unchanged and leaves the signal
layers to the change.
