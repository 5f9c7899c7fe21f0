# Sucuarana-FDEQ lane

`fdeq_lane` is one lane of the frequency-domain front-end correction of a 400ZR
coherent DSP. It frames two complex samples per cycle into 64-point blocks with
a 16-sample overlap, runs a 64-point forward transform, weights every bin with
its mirror bin (Y[k] = A[k]X[k] + B[k]conj(X[N-k])), transforms back, discards
the overlap and applies a real 2x2 I/Q matrix, at a constant latency. An
AXI4-Lite port on `clk_cfg` loads the coefficient pages and the matrix. The
lane is hardened flat on ASAP7 at 1.125 GHz with eight SRAM macros, in a 6:1
outline that abuts its sister lanes to the north and south.

This is release 1.0 of the lane. It is signed off in its frozen outline, and
the hand-off views build from a clean checkout (`make signoff`, then
`make handoff`).

![Final layout by unit, west edge on the left](doc/images/fdeq_lane_units.png)

The picture is drawn by `flow/unit_picture.py` from the final DEF of run r09.
It outlines the eight register files and colours the cells of each unit.
Samples enter on the west edge and leave on the east edge. The routed wires of
the same layout are in `doc/images/fdeq_lane_layout.png`, drawn by
`flow/picture.tcl`.

## Targets and results

Every figure comes from run r09 (`runs/r09_clean_checkout.rst`), a sign-off
of a fresh clone of commit 7d9988a with an empty `build/`, unless the last
column names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 888.89 ps at SS, 0.63 V, 100 C | setup slack +22.0 ps (SS), hold +11.3 ps (FF), TNS 0, in both modes | r09 |
| Clock `clk_cfg` | `clk_core` / 2, tree within 30 ps of `clk_core` at the crossing registers | 12.4 ps apart at SS, 0.6 ps at FF | r09 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +29.8 ps (FF), setup +114.1 ps (SS) with the 30 ps | r09 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000, over whole block periods | r09, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r09 |
| Weighting slice | at most 9 register stages | 6 | r09 |
| Stage balance | slowest minus fastest arithmetic stage under 177.8 ps | 120.5 ps routed | r09 |
| Outline | 6:1, east-west, frozen at RTL freeze | die 306.18 x 51.03 um, 15,624.4 um2 | r09 |
| Starting utilization | 52% | 52.2% at the floorplan, 56.8% routed | r09 |
| Pins | sample input and AXI4-Lite west, output east, none north or south | 161 west, 58 east | r09 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | r09 |
| Static IR drop | 2% per rail | VDD 1.77%, VSS 1.54% | r09 |
| SLVT share | at most 28% of cells | 0% | r09 |
| Size | about 52,000 cells plus 8 macros (planning estimate) | 45,076 placed cells plus 8 macros (38,295 synthesized) | r09 |
| Coverage | 90% of lines and branches | 100% and 100% | r09 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r09 |
| Register clones | from placed timing, equivalence, table with slack | 17 registers, 23 copies, cloned netlist proved equal | r09 |
| Power | reported | 90.9 mW in the workload at TT | r09 |

The macros are the kit's `fakeregfile` register files, which have a typical
timing view only and no layout. Every figure that depends on their timing or
power is an estimate. Power and IR drop count each macro at its Liberty power
plus the specified 3.0 mW (64x64) or 2.0 mW (32x46).

## Status

Closed: the whole sign-off run in both modes at SS, TT and FF ends in
SIGNOFF PASS, and every project check passes, the proof of the cloned
netlist included (run r09). The release run,
`signoff run signoff/fdeq_lane.toml --release`, printed
`SIGNOFF PASS fdeq_lane: 30 passed; not applicable: frozen, antenna, levels, faults`. Nothing is pending, so the project keeps no
`signoff/pending` list. The hand-off
views, integration notes and the release run are described in
`doc/integration.rst` and in the record of r09.

Open, and written down in the records:

* The register files' typical-only views make their timing, power and IR
  figures estimates.
* The 30 ps limit between the clock ports can be checked only by the top's
  clock sign-off.
* Four mutants survive, and r09 gives the cycle-level reason that no port
  can show any of them.
* The hold repair leaves more buffers than the final timing needs (r09).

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
| `make check-own` | The project's own checks: cloned-netlist proof, scan shift, four-state reset, SLVT share, stage balance, slice depth and latency |
| `make report-crossings`, `make report-hold` | Crossing paths of each corner, and hold buffers by stage and endpoint class |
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
| `signoff/` | The locked limits, the sign-off configuration and the list of cloned registers that the clone stage writes |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | The tool layer |
