# Sucuarana-FDEQ lane

`fdeq_lane` is one lane of the frequency-domain front-end correction of a 400ZR
coherent DSP. It frames two complex samples per cycle into 64-point blocks with
a 16-sample overlap, runs a 64-point forward transform, weights every bin with
its mirror bin (Y[k] = A[k]X[k] + B[k]conj(X[N-k])), transforms back, discards
the overlap and applies a real 2x2 I/Q matrix, at a constant latency. An
AXI4-Lite port on `clk_cfg` loads the coefficient pages and the matrix. The
lane is hardened flat on ASAP7 at 1.125 GHz with eight SRAM macros, in a 6:1
outline that abuts its sister lanes to the north and south.

This is release 1.2 of the lane. It comes in two speed grades built from one
commit and one RTL: `fdeq_lane` at 1.125 GHz, as released in 1.1, and
`fdeq_lane_1250` at 1.25 GHz, in the same outline, pins and port budgets, so
that either grade drops into the same stack. You choose the grade at build
time: `make signoff` and `make handoff` build the 1.125 GHz grade into
`build/fdeq_lane`, and `make signoff GRADE=1250` and `make handoff GRADE=1250`
build the 1.25 GHz grade into `build/fdeq_lane_1250`. Both are signed off in
the frozen outline from a clean checkout.

![Final layout by unit, west edge on the left](doc/images/fdeq_lane_units.png)

The picture is drawn by `flow/unit_picture.py` from the final DEF of the
1.125 GHz grade, run r14 (equal to that of r11); the 1.25 GHz grade's is in
`doc/images/fdeq_lane_1250_units.png`.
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
| 1.2 | 92af0a6 (both layouts; later commits change documents and the crossing report only) | r14 | The 1.25 GHz grade `fdeq_lane_1250` beside the unchanged 1.125 GHz grade: synthesis at each grade's period, SLVT on the slowest paths, the crossing trees within 8 ps, M6 and M7 straps over the register files, port values referred to each port's own registers |

Releases 1.0 and 1.1 rebuild from their commits with the same commands.

## Targets and results

Every figure comes from run r14 (`runs/r14_release_1_2.rst`), a sign-off of
both grades from a fresh clone with an empty `build/`, unless the last column
names another run. The 1.125 GHz grade's layout is byte for byte that of
release 1.1, so its figures equal those of r11. The figures of release 1.0 are
in `runs/r09_clean_checkout.rst`.

### `fdeq_lane`, 1.125 GHz

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 888.89 ps at SS, 0.63 V, 100 C | setup slack +34.6 ps (SS), hold +10.1 ps (FF), TNS 0, in both modes | r14 |
| Clock `clk_cfg` | `clk_core` / 2, tree within 30 ps of `clk_core` at the crossing registers | 2.4 ps apart at SS, 0.1 ps at FF | r14 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +25.1 ps (FF), setup +116.7 ps (SS) with the 30 ps | r14 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000, over whole block periods | r14, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r14 |
| Weighting slice | at most 9 register stages | 6 | r14 |
| Stage balance | slowest minus fastest arithmetic stage under 177.8 ps | 113.0 ps routed | r14 |
| Outline | 6:1, east-west, frozen at RTL freeze | die 306.18 x 51.03 um, 15,624.4 um2 | r14 |
| Starting utilization | 52% | 52.3% at the floorplan, 55.0% routed | r11 |
| Pins | sample input and AXI4-Lite west, output east, none north or south | 161 west, 58 east | r14 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | r14 |
| Static IR drop | 2% per rail | VDD 1.76%, VSS 1.53% | r14 |
| SLVT share | at most 28% of cells | 0% | r14 |
| Size | about 52,000 cells plus 8 macros (planning estimate) | 42,442 placed cells plus 8 macros (38,295 synthesized) | r14 |
| Coverage | 90% of lines and branches | 100% and 100% | r14 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r14 |
| Register clones | from placed timing, equivalence, table with slack | 18 registers, 27 copies; cloned and final netlists proved equal | r11 |
| Power | reported | 90.2 mW in the workload at TT | r14 |

### `fdeq_lane_1250`, 1.25 GHz

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 800.0 ps at SS, 0.63 V, 100 C; aim +10 ps | setup slack +33.9 ps (SS), hold +10.9 ps (FF), TNS 0, in both modes | r14 |
| Clock `clk_cfg` | `clk_core` / 2, trees within 8 ps at SS at the crossing registers | 3.9 ps apart at SS, 4.0 ps at FF | r14 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +21.5 ps (FF), setup +38.0 ps (SS, from the port `scan_in[0]`; +220.5 ps from registers) with the 30 ps | r14 |
| Port budgets | the 1.1 budgets in ps | met; view summary passes at SS and FF | r14 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000 | r14, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r14 |
| Weighting slice | at most 9 register stages | 6 | r14 |
| Stage balance | slowest minus fastest arithmetic stage under 160 ps | 75.2 ps routed | r14 |
| Outline, pins, layers | as 1.1 | die 306.18 x 51.03 um, 161 west, 58 east, signals M2 to M7, supply pins on M9; LEF equal to 1.1's but for its obstructions | r14 |
| Static IR drop | 2% per rail, register files at 3.34 and 2.23 mW | VDD 1.39%, VSS 1.41% | r14 |
| SLVT share | at most 28% of cells | 0.48% (216 cells) | r14 |
| Size | reported | 44,642 placed cells plus 8 macros (40,123 synthesized) | r14 |
| Coverage, mutants | as 1.1 | 100% and 100%; 27 of 30, 19 of 20 | r14 |
| Power | reported | 100.9 mW in the workload at TT | r14 |

The macros are the kit's `fakeregfile` register files, which have a typical
timing view only and no layout. Every figure that depends on their timing or
power is an estimate. Power and IR drop count each macro at its Liberty power
plus the specified figure of the grade.

### Release 1.2 against 1.1

| Figure | 1.1 (r11) | 1.2 grade 1250 (r14) |
|---|---|---|
| Sign-off setup slack at SS, both modes | +34.6 ps at 888.89 ps | +33.9 ps at 800 ps |
| Sign-off hold slack at FF, both modes | +10.1 ps | +10.9 ps |
| Synthesized cells, placed cells | 38,295, 42,442 | 40,123, 44,642 |
| SLVT share | 0% | 0.48% |
| Hold buffers | 1,199 | 1,203 |
| Total wire length | 220,879 um | 237,415 um |
| Workload power at TT | 90.2 mW | 100.9 mW |
| Leakage of the cells at SS | 0.468 mW | 0.508 mW |
| Static IR drop, VDD and VSS | 1.76%, 1.53% | 1.39%, 1.41% |

The power split by group, the SLVT share by unit and the crossing slack both
ways are in the record of r14. The readings that decided the grade's flow are
in r12 and its trials in r13. The 1.125 GHz grade of 1.2 is the layout of 1.1.

## Status

Closed: the whole sign-off run of each grade, in both modes at SS, TT and FF,
ends in SIGNOFF PASS, and every project check passes, the proofs of the cloned
and the final netlist included (run r14). The release runs,
`signoff run signoff/fdeq_lane.toml --release` and
`signoff run signoff/fdeq_lane_1250.toml --release`, are quoted in the record
of r14. Nothing is pending, so the project keeps no `signoff/pending` list.
The hand-off views and the integration notes of both grades are described in
`doc/integration.rst`.

Open, and written down in the records:

* The register files' typical-only views make their timing, power and IR
  figures estimates.
* The 30 ps limit between the clock ports can be checked only by the top's
  clock sign-off.
* Three mutants of 30 and one of 20 survive, and r09 gives the cycle-level
  reason that no port can show any of them.
* Sign-off's rtl check leaves about 1,070 compare points of each grade on
  random cycles. The chain of proofs RTL, uncloned placement, cloned
  placement, final netlist covers them with `scan_en` at 0, and the scan
  shift check covers the chains.
* Sign-off's DRC checks a draw of 38 of the die's 186 windows of 10 um in each
  run. Twelve draws of each grade (`make drc-seeds`) all passed and saw 158
  windows of the 1.125 GHz layout (r11) and 159 of the 1.25 GHz layout
  (r14). The windows never drawn lie mostly over the register files, where
  the 1.25 GHz grade adds M6 and M7 straps.

The RTL is frozen and shared by both grades. It changed once since the freeze
of r06, in the configuration side only, to stage the I/Q matrix behind a
commit register (design review DR-13, run r07). The outline has not changed
since r06.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
is required, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions. `tools/` holds everything that
names those tools; the rest of the repository reaches them through
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both grades: sign-off lock, design and bench checks (with coverage and mutants for the 1.125 GHz grade; the RTL is the same), the flow through global placement with its checks, equivalence of the placed netlist, the early sign-off run and the floorplan check |
| `GRADE=1250` | Added to any target below, builds and checks the 1.25 GHz grade in `build/fdeq_lane_1250/` with `signoff/fdeq_lane_1250.toml` |
| `make synth` | Synthesis into `build/fdeq_lane/synth/` |
| `make final` | Floorplan, placement, cloning, clock tree, routing, ECO and final stage, with GDS and pictures |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/fdeq_lane/handoff/` |
| `make signoff` | The whole flow, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-own` | The project's own checks: proofs of the cloned and the final netlist, scan shift, four-state reset, SLVT share, stage balance, slice depth and latency |
| `make report-crossings`, `make report-hold` | Crossing paths of each corner, and hold buffers by stage and endpoint class |
| `make readings`, `make report-power`, `make report-straps` | After `make signoff`: scan links, each repair stage's hold estimate against sign-off, the east band's units, the power by group of cells, and the current of each M9 feed point |
| `make grade-readings` | Setup readings of a layout at the grade's period (`READING_STAGE`, `READING_SPEF_DIR`, `READING_REPAIR=1` for the trials of LVT sizing and SLVT moves), and the leakage at SS |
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
| `signoff/` | The locked limits of each grade, the sign-off configurations and the lists of cloned registers that the clone stage writes |
| `designs/` | The design description of the 1.25 GHz grade, whose clocks differ from `design.json`'s |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | The tool layer |
