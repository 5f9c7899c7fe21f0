# Sucuarana-FDEQ lane

`fdeq_lane` is one lane of the frequency-domain front-end correction of a 400ZR
coherent DSP. It frames two complex samples per cycle into 64-point blocks with
a 16-sample overlap, runs a 64-point forward transform, weights every bin with
its mirror bin (Y[k] = A[k]X[k] + B[k]conj(X[N-k])), transforms back, discards
the overlap and applies a real 2x2 I/Q matrix, at a constant latency. An
AXI4-Lite port on `clk_cfg` loads the coefficient pages and the matrix. The
lane is hardened flat on ASAP7 at 1.125 GHz with eight SRAM macros, in a 6:1
outline that abuts its sister lanes to the north and south.

This is release 1.1 of the lane. It is signed off in its frozen outline, and
the hand-off views build from a clean checkout (`make signoff`, then
`make handoff`). Release 1.1 keeps the RTL and the outline of 1.0 and changes
the layout flow: fewer hold buffers, a shorter stream through the east band,
and a proof that reaches the final netlist.

![Final layout by unit, west edge on the left](doc/images/fdeq_lane_units.png)

The picture is drawn by `flow/unit_picture.py` from the final DEF of run r11.
It outlines the eight register files and colours the cells of each unit.
Samples enter on the west edge and leave on the east edge, and the stream
runs west to east: forward transform, weighting slice between the macro
columns, inverse transform, output select and matrix beside the east pins.
The routed wires of the same layout are in `doc/images/fdeq_lane_layout.png`,
drawn by `flow/picture.tcl`.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 7d9988a | r09 | First signed-off release in the frozen outline, with the hand-off views |
| 1.1 | e38def6 (layout; later commits change documents and report scripts only) | r11 | Hold repaired once on extracted wires, register files clocked ahead, scan chains stitched again after the clock tree, east band in data-flow order, final netlist proved equal to the cloned placement |

Release 1.0 rebuilds from its commit with the same commands.

## Targets and results

Every figure comes from run r11 (`runs/r11_release_1_1.rst`), a sign-off of
a fresh clone with an empty `build/`, unless the last column names another
run. The figures of release 1.0 are in `runs/r09_clean_checkout.rst`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 888.89 ps at SS, 0.63 V, 100 C | setup slack +34.6 ps (SS), hold +10.1 ps (FF), TNS 0, in both modes | r11 |
| Clock `clk_cfg` | `clk_core` / 2, tree within 30 ps of `clk_core` at the crossing registers | 2.4 ps apart at SS, 0.1 ps at FF | r11 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +25.1 ps (FF), setup +107.2 ps (SS) with the 30 ps | r11 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000, over whole block periods | r11, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r11 |
| Weighting slice | at most 9 register stages | 6 | r11 |
| Stage balance | slowest minus fastest arithmetic stage under 177.8 ps | 113.0 ps routed | r11 |
| Outline | 6:1, east-west, frozen at RTL freeze | die 306.18 x 51.03 um, 15,624.4 um2 | r11 |
| Starting utilization | 52% | 52.3% at the floorplan, 55.0% routed | r11 |
| Pins | sample input and AXI4-Lite west, output east, none north or south | 161 west, 58 east | r11 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | r11 |
| Static IR drop | 2% per rail | VDD 1.76%, VSS 1.53% | r11 |
| SLVT share | at most 28% of cells | 0% | r11 |
| Size | about 52,000 cells plus 8 macros (planning estimate) | 42,442 placed cells plus 8 macros (38,295 synthesized) | r11 |
| Coverage | 90% of lines and branches | 100% and 100% | r11 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r11 |
| Register clones | from placed timing, equivalence, table with slack | 18 registers, 27 copies; cloned and final netlists proved equal | r11 |
| Power | reported | 90.2 mW in the workload at TT | r11 |

The macros are the kit's `fakeregfile` register files, which have a typical
timing view only and no layout. Every figure that depends on their timing or
power is an estimate. Power and IR drop count each macro at its Liberty power
plus the specified 3.0 mW (64x64) or 2.0 mW (32x46).

### Release 1.1 against 1.0

| Figure | 1.0 (r09) | 1.1 (r11) | Aim of 1.1 |
|---|---|---|---|
| Every target of the specification, die-area goal included | met | met, from a clean checkout | met |
| Sign-off setup slack at SS, both modes | +22.0 ps | +34.6 ps | at least +15 ps |
| Sign-off hold slack at FF, both modes | +11.3 ps | +10.1 ps | at least +5 ps |
| Hold buffers in the final netlist | 3,837 | 1,199 | at most 1,900 |
| Placed cells | 45,076 | 42,442 | fewer |
| Workload power at TT | 90.9 mW | 90.2 mW | lower |
| Total wire length | 234,851 um | 220,879 um | lower |

The power split by group is in the record of r11.

## Status

Closed: the whole sign-off run in both modes at SS, TT and FF ends in
SIGNOFF PASS, and every project check passes, the proofs of the cloned and
the final netlist included (run r11). The release run,
`signoff run signoff/fdeq_lane.toml --release`, is quoted in the record of
r11. Nothing is pending, so the project keeps no `signoff/pending` list. The
hand-off views and the integration notes are described in
`doc/integration.rst`.

Open, and written down in the records:

* The register files' typical-only views make their timing, power and IR
  figures estimates.
* The 30 ps limit between the clock ports can be checked only by the top's
  clock sign-off.
* Four mutants survive, and r09 gives the cycle-level reason that no port
  can show any of them.
* Sign-off's rtl check leaves 1,074 compare points on random cycles. The
  chain of proofs RTL, uncloned placement, cloned placement, final netlist
  covers them with `scan_en` at 0, and the scan shift check covers the
  chains.
* Sign-off's DRC checks a draw of 38 of the die's 186 windows of 10 um.
  Twelve draws of the 1.1 layout (`make drc-seeds`) all passed and saw 158
  windows; the 28 unseen lie mostly over the register files (r11).

The RTL is frozen. It changed once since the freeze of r06, in the
configuration side only, to stage the I/Q matrix behind a commit register
(design review DR-13, run r07). The outline has not changed since r06.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
is required, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions. `tools/` holds everything that
names those tools; the rest of the repository reaches them through
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `make synth` | Synthesis into `build/fdeq_lane/synth/` |
| `make final` | Floorplan, placement, cloning, clock tree, routing, ECO and final stage, with GDS and pictures |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/fdeq_lane/handoff/` |
| `make signoff` | The whole flow, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-own` | The project's own checks: proofs of the cloned and the final netlist, scan shift, four-state reset, SLVT share, stage balance, slice depth and latency |
| `make report-crossings`, `make report-hold` | Crossing paths of each corner, and hold buffers by stage and endpoint class |
| `make readings`, `make report-power` | After `make signoff`: scan links, each repair stage's hold estimate against sign-off, the east band's units, and the power by group of cells |
| `make drc-seeds` | After `make final`: sign-off's DRC with further seeds, and the windows each one checked |
| `make sim` | The bench in the four-state simulator |
| `make cases` | Regenerates `tests/cases/` from the reference model |

Make `build` a link to a folder outside the checkout if you want the results
kept across checkouts. Stages are redone when the content of their inputs
changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification with floorplan and clocking), the interface, integration notes and the design review table |
| `rtl/`, `models/` | The lane RTL, one module per file, and the behavioural models of the two register files and the clock gate |
| `model/`, `tests/cases/` | The bit-exact reference model and the cases it generates |
| `tb/` | The self-checking testbench and its runs |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Floorplan, power grid, placement, cloning, clock tree, routing, ECO and final scripts, and the readings and hold reports of the final layout |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state reset, SLVT share, stage balance, slice depth and latency; the view summary, the power split and the DRC seed table |
| `signoff/` | The locked limits, the sign-off configuration and the list of cloned registers that the clone stage writes |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | The tool layer |
