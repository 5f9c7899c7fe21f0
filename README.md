# Sucuarana-FDEQ lane

`fdeq_lane` is one lane of the frequency-domain front-end correction of a 400ZR
coherent DSP. It frames two complex samples per cycle into 64-point blocks with
a 16-sample overlap, runs a 64-point forward transform, weights every bin with
its mirror bin (Y[k] = A[k]X[k] + B[k]conj(X[N-k])), transforms back, discards
the overlap and applies a real 2x2 I/Q matrix, at a constant latency. An
AXI4-Lite port on `clk_cfg` loads the coefficient pages and the matrix. The
lane is hardened flat on ASAP7 at 1.125 GHz with eight SRAM macros, in a 6:1
outline that abuts its sister lanes to the north and south.

![Routed lane, west edge on the left](doc/images/fdeq_lane_layout.png)

The picture is drawn by `flow/picture.tcl` from the final DEF of the run in
`runs/r08_hold_floor.rst`.

## Targets and results

Every figure comes from the run that the last column names (records in `runs/`).

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 888.89 ps at SS, 0.63 V, 100 C | setup slack +22.0 ps (SS), hold +11.3 ps (FF), TNS 0, in both modes | r08 |
| Clock `clk_cfg` | `clk_core` / 2, tree within 30 ps of `clk_core` at the crossing registers | 12.4 ps apart at SS, 0.6 ps at FF | r08 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +29.8 ps (FF), setup +114.1 ps (SS) with the 30 ps | r08 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5053 | r08, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run, spread 0 | r08 |
| Weighting slice | at most 9 register stages | 6 | r08 |
| Stage balance | slowest minus fastest arithmetic stage under 177.8 ps | 120.5 ps routed (107.6 ps placed in r02) | r08, r02 |
| Outline | 6:1, east-west | die 306.18 x 51.03 um (6.000:1) | r08 |
| Starting utilization | 52% | 52.2% at the floorplan, 56.8% routed | r08 |
| Pins | sample input and AXI4-Lite west, output east, none north or south | 161 west, 58 east | r07, `make check-floorplan` |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7 | r08 |
| Static IR drop | 2% per rail | VDD 1.77%, VSS 1.54% | r08 |
| SLVT share | at most 28% of cells | 0% | r08 |
| Size | about 52,000 cells plus 8 macros | 45,076 placed cells plus 8 macros (38,295 synthesized) | r08 |
| Coverage | 90% of lines and branches | 100% and 100% | r08 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r08 |
| Register clones | from placed timing, equivalence, table with slack | 17 registers, 23 copies; sign-off equivalence passes, the project's own equivalence job gives no answer | r07 |

The macros are the kit's `fakeregfile` register files, which have a typical
timing view only and no layout. Every figure that depends on their timing or
power is an estimate. Power and IR drop count each macro at its Liberty power
plus the specified 3.0 mW (64x64) or 2.0 mW (32x46).

## Status

The lane is signed off: the whole sign-off run in both modes at SS, TT and FF
ends in SIGNOFF PASS with 28 checks passed (`runs/r08_hold_floor.rst`), and
the project's own checks pass but one. The equivalence job of the project's own on
the cloned placement gives no answer, so that item stands open in
`signoff/pending` with its evidence; sign-off's own equivalence and RTL checks
pass on the final netlist with the clones. Hold at the fast corner closes with
11.3 ps, which leaves room for the few ps that flat timing at the top can take
(see `doc/integration.rst`). The
top must deliver `clk_cfg` and `clk_core` within 30 ps of each other at the
lane's ports (`doc/interface.rst`).

The RTL is frozen; an RTL change now needs a reason from a report, a review or
a failing test. It changed once since the freeze of r06, in the configuration
side only, to stage the I/Q matrix behind a commit register (design review
DR-13, run r07). The outline did not change.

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
| `make signoff` | The whole flow, the sign-off command and the project's own checks |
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
| `flow/` | Floorplan, power grid, placement, cloning, clock tree, routing, ECO and final scripts |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, four-state reset, SLVT share, stage balance, slice depth and latency |
| `signoff/` | The locked limits, the sign-off configuration and the pending list |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | The tool layer |
