# Sucuarana-FDEQ lane

`fdeq_lane` is one lane of the frequency-domain front-end correction of a 400ZR
coherent DSP. It frames two complex samples per cycle into 64-point blocks with
a 16-sample overlap, runs a 64-point forward transform, weights every bin with
its mirror bin (Y[k] = A[k]X[k] + B[k]conj(X[N-k])), transforms back, discards
the overlap and applies a real 2x2 I/Q matrix, at a constant latency. An
AXI4-Lite port on `clk_cfg` loads the coefficient pages and the matrix. The
lane is hardened flat on ASAP7 at 1.125 GHz with eight SRAM macros, in an
outline that abuts its sister lanes to the north and south: 6:1 in both speed
grades, 14% shorter in the compact derivative and 19% shorter in the
six-macro derivative.

This is release 1.6 of the lane. It adds the derivative `fdeq_lane_sixmacro`,
which holds both coefficient pages of a bin half in one 64x64 macro, so that
the lane carries six SRAM macros in place of eight, in a 247.32 x 51.03 um
outline: 6.1% less area than the compact and 19.2% less than the grades. It
keeps everything that the module sees except the length: function, clocks,
ports, pins, port budgets, layers, latency and throughput. It gives up the
macros' depth for N = 128, which the product does not use. `make signoff
GRADE=sixmacro` and `make handoff GRADE=sixmacro` build it into
`build/fdeq_lane_sixmacro`. The compact and both speed grades stay as
released.

Release 1.5 added the derivative `fdeq_lane_compact`, the lane of release 1.4
at 1.125 GHz in a 263.304 x 51.03 um outline, 14% less area, for a column of
lanes about 43 um narrower. `make signoff GRADE=compact` and `make handoff
GRADE=compact` build it into `build/fdeq_lane_compact`.

The speed grades come from one commit and one RTL: `fdeq_lane` at 1.125 GHz and `fdeq_lane_1250` at
1.25 GHz, in the same outline, pins and port budgets, so that either grade
drops into the same stack. You choose the grade at build time: `make signoff`
and `make handoff` build the 1.125 GHz grade into `build/fdeq_lane` and its
release 1.4 change into `build/fdeq_lane_fix1`, and `make signoff GRADE=1250`
and `make handoff GRADE=1250` build the 1.25 GHz grade into
`build/fdeq_lane_1250` and `build/fdeq_lane_1250_fix1`. Both are signed off in the frozen outline
from a clean checkout. From release 1.3 on, both grades carry 750 spare cells
at the same places, so that a functional fix found after the base layers are
released can be made in metal and vias alone, and each grade's metal-only
change stage has been rehearsed under sign-off's frozen check. Release 1.4
is the first such fix: after a reset of both domains the I/Q matrix now reads
zero instead of the identity, so the lane outputs zeros until firmware commits
a matrix. It is made in metal and vias alone on the 1.3 base layers of both
grades, and `make handoff` delivers the changed layouts.

Firmware note: write MATRIX0 and MATRIX1 before the first MATRIX_COMMIT after
a full reset, because a row that is not written commits as zero. MATRIX0 reads
0 after a full reset on a 1.4 lane and 0x0000_0400 on a 1.3 lane
(`doc/interface.rst`, Changes in release 1.4).

![Final layout by unit, west edge on the left](doc/images/fdeq_lane_units.png)

The picture is drawn by `flow/unit_picture.py` from the final DEF of the
1.125 GHz grade, run r18; the 1.25 GHz grade's is in
`doc/images/fdeq_lane_1250_units.png`.
It outlines the eight register files and colours the cells of each unit.
Samples enter on the west edge and leave on the east edge, and the stream
runs west to east: forward transform, weighting slice between the macro
columns, inverse transform, output select and matrix beside the east pins.
The routed wires of the same layout are in `doc/images/fdeq_lane_layout.png`,
drawn by `flow/picture.tcl`. The close-up pictures of functional change 1,
`doc/images/fdeq_lane_fix1_change.png` and
`doc/images/fdeq_lane_1250_fix1_change.png`, are drawn by
`flow/change_picture.py` from the changed DEFs of run r19 (`make
fix1-picture`), with the rewired registers, the taken spares, the cut gates
and the touched wires marked.

![The derivative fdeq_lane_compact by unit, west edge on the left](doc/images/fdeq_lane_compact_units.png)

![The derivative fdeq_lane_sixmacro by unit, west edge on the left](doc/images/fdeq_lane_sixmacro_units.png)

The six-macro derivative's picture is drawn the same way from its final DEF
of run r23 (`doc/images/fdeq_lane_sixmacro_units.png`), with its routed wires
in `doc/images/fdeq_lane_sixmacro_layout.png`. The reorder banks stand in
pairs in the inner columns, and the coefficient macros alone in the outer
ones, each flush with the south core edge. The rows above the columns form a
corridor along the north edge, which the forward transform fills in the west
and the inverse transform in the east. The maps that judged its placement are
in the record of run r22.

The compact derivative's picture is drawn the same way from its final DEF of run r21
(`doc/images/fdeq_lane_compact_units.png`), with its routed wires in
`doc/images/fdeq_lane_compact_layout.png`. Its macro block stands 8.3 um west
of the core's centre, so that the west and east bands hold their own units at
the same fill. The placement density, congestion and drop maps that decided
its floorplan are in the record of run r20.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 7d9988a | r09 | First signed-off release in the frozen outline, with the hand-off views |
| 1.1 | e38def6 (layout; later commits change documents and report scripts only) | r11 | Hold repaired once on extracted wires, register files clocked ahead, scan chains stitched again after the clock tree, east band in data-flow order, final netlist proved equal to the cloned placement |
| 1.2 | 92af0a6 (both layouts; later commits change documents and the crossing report only) | r14 | The 1.25 GHz grade `fdeq_lane_1250` beside the unchanged 1.125 GHz grade: synthesis at each grade's period, SLVT on the slowest paths, the crossing trees within 8 ps, M6 and M7 straps over the register files, port values referred to each port's own registers |
| 1.3 | 53c83d5 (both layouts and rehearsals; later commits change documents, the feed point report and the DRC seed tools only) | r18 | 750 spare cells in both grades, the metal-only change stage with its frozen sign-off and a rehearsal in each grade, the ECO slack map, the `clk_cfg` chain of the 1.125 GHz grade trimmed toward balance at FF, excess hold buffers taken out |
| 1.4 | 87a6b73 (both bases, rehearsals and changes; later commits change documents, records, report targets, the hand-off's base note and the CI step runner only) | r19 | Functional change 1: the I/Q matrix resets to zero, made in metal on the 1.3 base layers of both grades from four spare `NOR2x2` cells, with the fixed RTL and testbench as patches, scope proofs, and the changes' own sign-off configurations |
| 1.5 | 39bdf43 (all three levels; later commits change documents, records, the ECO slack map's levels, the tool table and the search of a level's path only) | r20, r21 | The derivative `fdeq_lane_compact` in a 263.304 x 51.03 um outline: each level's settings folder and outline figures, the macro block placed by the bands' fill, a global density of 0.75, the 1.25 GHz grade's straps over the macros and SLVT aim, 650 spares with the `clk_cfg` groups chosen from placement, generated supply feed points; both grades rebuilt byte for byte |
| 1.6 | 37b4b9b (all four levels; later commits change documents, records, the tool table and the ECO slack map only) | r22, r23 | The derivative `fdeq_lane_sixmacro`: both coefficient pages of a bin half in one macro (`sixmacro/rtl/coef_store.v`), six macros in a 247.32 x 51.03 um outline, stacked reorder banks with a corridor above the columns, each level's macro slots read by the floorplan check, the pin check against the compact, the RTL port comparison with the compact and the store's own testbench; the compact's placement comment corrected; the grades and the compact rebuilt byte for byte |

Releases 1.0 to 1.3 rebuild from their commits with the same commands.

## Targets and results

### Release 1.6, the derivative `fdeq_lane_sixmacro`

Run r23 (`runs/r23_release_1_6.rst`) built all four levels from a fresh clone
of commit 37b4b9b with an empty `build/`, signed each off with its own checks
and its rehearsal, and released the six-macro derivative with `--release`. Its
layout is byte for byte that of attempt 3 of run r22
(`runs/r22_sixmacro_trials.rst`). The compact's figures are those of run r21,
the base's those of the 1.125 GHz grade in run r19.

| Target | Specification | `fdeq_lane_sixmacro` (r23) | `fdeq_lane_compact` (r21) | `fdeq_lane` (r19) |
|---|---|---|---|---|
| Outline | 247.32 x 51.03 um, die area 12,620.3 to 12,621.1 um2 | 247.32 x 51.03 um, 12,620.7 um2, 4.847:1 | 263.304 x 51.03 um, 13,436.4 um2 | 306.18 x 51.03 um, 15,624.4 um2 |
| Area saving | 6% less than the compact | 815.7 um2 less than the compact (6.1%), 3,003.7 um2 less than the base (19.2%) | 2,188.0 um2 less than the base (14.0%) | |
| Macros | both coefficient pages of a bin half in one 64x64 macro | six, 876.7 um2; 14 mW in the IR analysis | eight, 1,344.9 um2; 20 mW | eight |
| Function | release 1.4; every output port as the compact's | the fixed testbench passes on the RTL and in gate simulation; 197,282 cycles of the 12 runs alike at every port with the compact's RTL | passes | passes, made in metal |
| Sign-off | SIGNOFF PASS and `--release` PASS | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed, record 17 of 17 | SIGNOFF PASS, 29 passed; `--release` 30 passed | SIGNOFF PASS, 29 passed (1.3 base) |
| Setup at SS | at least +25 ps, both modes | +36.7 ps | +35.7 ps | +29.8 ps |
| Hold at FF | at least +5 ps, both modes | +10.0 ps | +9.9 ps | +9.7 ps |
| Static IR drop | 2% per rail | VDD 1.28%, at reorder bank 0; VSS 1.23%, at reorder bank 1; the compact's grid | VDD 1.28%, VSS 1.28% | VDD 1.76%, VSS 1.53% |
| SLVT share | at most 28% of cells | none | 16 cells, 0.04% | none |
| Stage balance | within 20% of the period, 177.8 ps | spread 123.2 ps | 127.1 ps | 120.8 ps |
| `clk_cfg` tree | within 30 ps of `clk_core` at the crossing registers, at SS and FF | 1.0 ps at SS, 0.1 ps at FF (final stage) | 0.5 ps, 0.0 ps | 13.9 ps, 1.3 ps |
| Latency, throughput | constant, at most 184 cycles; 1.5 samples per cycle | 144 cycles in all 12 runs; 1.5 | 144; 1.5 | 144; 1.5 |
| Weighting slice | at most 9 register stages | 6 | 6 | 6 |
| Utilization | 60% at the floorplan; routed reported | 60.8% at the floorplan, 64.74% routed | 61.1%, 65.50% | 52.3%, 55.75% |
| Spare cells, reach | a group every 10 and 20 um of core; at most 14 and 25 um | 600 cells (24 by 3 and 12 by 2 groups), 79.4 um2; 13.18 and 23.46 um | 650 cells; 13.18 and 22.22 um | 750 cells; 13.39 and 22.27 um |
| Cells | about 52,000 planned, reported | 42,827 placed, 600 of them spares; 38,204 synthesized | 43,703; 38,417 | 43,317; 38,295 |
| Hold buffers | reported | 1,208 | 1,263 | 1,205 |
| Wire | reported | 192,200 um | 213,834 um | 224,851 um (1.4) |
| Power | reported, workload at TT | 71.5 mW | 90.8 mW | 90.4 mW |
| Scan | 16 chains, stitched after the tree, spares in their clock's chains | 16 chains shifted in simulation; 5 spare flops on `clk_cfg` in chain 0 | 16; 3 on `clk_cfg` | 16; 5 on `clk_cfg` |
| Pins | every signal pin as the compact's | 219 of 219 alike in name, layer, edge, height and size | | |
| Metal-only change | rehearsal signs off with the frozen check, no cell added or moved | SIGNOFF PASS, 29 passed, frozen 10 of 10; no cell added, moved, removed or resized; 5 nets rerouted; the inverter pair costs 40.4 ps | SIGNOFF PASS; 44.4 ps | SIGNOFF PASS; 31.0 ps |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% (847 lines) and 100% (437 branches); 26 of 30, 19 of 20; the store's two survivors caught by its own testbench | 100%, 100%; 27 of 30, 19 of 20 | 100%, 100%; 27 of 30, 19 of 20 |
| Own checks | proofs, scan, reset, SLVT, stages, slice, latency, spares, floorplan, pins, RTL comparison | 14 of 14, with the floorplan check by slots, the feed points, the pin check, the RTL comparison and the store's testbench | 11 of 11 | 9 of 9 |
| DRC | sign-off's draw, and further draws over the macro columns and the corridor first | 143 of the 150 windows passed in at least one draw: sign-off's own draw in the release clone and 14 further seeds on the same layout in the working folder; 7 windows over the macro columns never drawn (r23) | all 162 windows in at least one draw | see r18 |

### Release 1.5, the derivative `fdeq_lane_compact`

Run r21 (`runs/r21_release_1_5.rst`) built the derivative from a fresh clone
with an empty `build/`, signed it off, ran its own checks and its rehearsal,
and released it with `--release`; its layout is byte for byte that of the
decisive trial, attempt 3 of run r20 (`runs/r20_compact_trials.rst`). The
base's figures are those of the 1.125 GHz grade in run r19.

| Target | Specification | `fdeq_lane_compact` (r21) | `fdeq_lane` (r19) |
|---|---|---|---|
| Outline | 263.304 x 51.03 um, die area 13,436.0 to 13,436.8 um2 | 263.304 x 51.03 um, 13,436.4 um2, 5.160:1 | 306.18 x 51.03 um, 15,624.4 um2, 6:1 |
| Area saving | 14% less than the base | 2,188.0 um2 less, 14.0% | |
| Function | release 1.4, matrix zero after a full reset | the fixed testbench passes on the RTL and in gate simulation of the synthesis and final netlists | the same, made in metal |
| Sign-off | SIGNOFF PASS and `--release` PASS | SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed, record 17 of 17 | SIGNOFF PASS, 29 passed (1.3 base) |
| Setup at SS | at least +25 ps, both modes | +35.7 ps | +29.8 ps |
| Hold at FF | at least +5 ps, both modes | +9.9 ps | +9.7 ps |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.28%, both at reorder bank 3 (the base's grid: 1.80%, 1.56%, r20) | VDD 1.76%, VSS 1.53% |
| SLVT share | at most 28% of cells | 16 cells, 0.04% | none |
| Stage balance | within 20% of the period, 177.8 ps | spread 127.1 ps | 120.8 ps |
| `clk_cfg` tree | within 30 ps of `clk_core` at the crossing registers, at SS and FF | 0.5 ps at SS, 0.0 ps at FF (final stage) | 13.9 ps at SS, 1.3 ps at FF |
| Latency, throughput | constant, at most 184 cycles; 1.5 samples per cycle | 144 cycles in all 12 runs; 1.5 | 144; 1.5 |
| Weighting slice | at most 9 register stages | 6 | 6 |
| Utilization | 60% at the floorplan; routed reported | 61.1% at the floorplan, 65.50% routed | 52.3%, 55.75% |
| Spare cells, reach | 26 by 3 and 13 by 2 groups; at most 14 and 25 um | 650 cells, 86.1 um2; 13.18 and 22.22 um | 750 cells, 99.3 um2; 13.39 and 22.27 um |
| Cells | about 52,000 planned, reported | 43,703 placed, 650 of them spares; 38,417 synthesized | 43,317 placed; 38,295 synthesized |
| Hold buffers | reported | 1,263 | 1,205 |
| Wire | reported | 213,834 um | 224,851 um (1.4) |
| Power | reported, workload at TT | 90.8 mW | 90.4 mW |
| Scan | 16 chains, stitched after the tree, spares in their clock's chains | 16 chains shifted in simulation; 3 spare flops on `clk_cfg` in chain 0 | 16 chains; 5 spare flops on `clk_cfg` |
| Metal-only change | rehearsal signs off with the frozen check, no cell added or moved | SIGNOFF PASS, 30 passed, frozen 10 of 10; no cell added, moved, removed or resized; 5 nets rerouted; the inverter pair costs 44.4 ps | SIGNOFF PASS, 31.0 ps |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 100% (849 lines) and 100% (441 branches); 27 of 30, 19 of 20 | 100% and 100%; 27 of 30, 19 of 20 |
| Own checks | proofs, scan, reset, SLVT, stages, slice, latency, spares, floorplan | 11 of 11, with the floorplan check and the feed points | 9 of 9 |
| DRC | sign-off's draw, and further draws over the macro columns and the east band first | every one of the 162 windows passed in at least one draw: sign-off's own and 9 further seeds in the release clone (140 windows), and 10 more seeds over the other 22 on the rebuilt layout of the release commit (r21) | see r18 |

Release 1.4 is functional change 1 in metal on the 1.3 base layers, so its
layouts are the 1.3 layouts with four registers rewired. Its table comes from
run r19 (`runs/r19_functional_change_1.rst`), which rebuilt both grades from a
fresh clone with an empty `build/`, signed off each base, its rehearsal and
its change, and released the changes with `--release`. The tables of the 1.3
bases come from run r18 (`runs/r18_release_1_3.rst`) unless the last column
names another run. Run r19 rebuilt both bases byte for byte, and their
sign-off figures did not change. The figures of releases 1.0 to 1.2 are in
the records of r09, r11 and r14.

### Release 1.4, both grades

| Target | Specification | `fdeq_lane` (1.125 GHz) | `fdeq_lane_1250` (1.25 GHz) |
|---|---|---|---|
| Function | matrix zero after a full reset, outputs zero until the first commit | fixed testbench passes on RTL, synthesis netlist and final netlist | the same |
| Sign-off | SIGNOFF PASS and `--release` PASS, frozen against the 1.3 base | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed, record 17 of 17 | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed, record 17 of 17 |
| Frozen base | base layers, pins, pin order, outline, clock tree, V7 to M9 unchanged | 9 of 9 items, 0 changes | 9 of 9 items, 0 changes |
| Cells | none added, moved, removed or resized | 0, 0, 0, 0; 18 nets rerouted | 0, 0, 0, 0; 18 nets rerouted |
| Scope | the netlists differ at the next state of four registers alone | synthesis and final netlists: exactly the four | the same |
| Setup at SS | at least +25 ps, both modes | +29.8 ps (1.3: +29.8) | +33.6 ps (1.3: +33.6) |
| Hold at FF | at least +5 ps, both modes | +9.7 ps (1.3: +9.7) | +10.8 ps (1.3: +10.8) |
| Changed D pins, setup at SS | reported, before and after | worst 338.8 ps before, 258.6 ps after | worst 276.4 ps before, 264.2 ps after |
| Changed D pins, hold at FF | reported, before and after | worst 33.2 ps before, 14.0 ps after | worst 22.9 ps before, 17.8 ps after |
| Static IR drop | 2% per rail | VDD 1.76%, VSS 1.53% | VDD 1.39%, VSS 1.41% |
| Power | reported, workload at TT | 90.4 mW | 101.1 mW |
| Wire | reported | 224,851 um (1.3: 224,745) | 237,641 um (1.3: 237,578) |
| Spares taken | nearest `NOR2x2` to each register, one gate each | 4; 86 `NOR2x2` and every other kind left free | the same |
| Change stage | scripted, run time | 16 s, routed in 2 s with no violation | 19 s, routed in 2 s with no violation |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100% and 100%; 27 of 30, 19 of 20 | 100% and 100%; 27 of 30, 19 of 20 |
| DRC | sign-off's draw and further draws over every window of the change | 16 windows, all drawn by sign-off's draw and 6 seeds; every draw passed | 9 windows, all drawn by sign-off's draw and 3 seeds; every draw passed |
| Own checks | scope, reset value, scan, SLVT, stages, slice, latency, spares, routes | 9 of 9; self-tests 5 of 5 | 9 of 9; self-tests 5 of 5 |

### 1.3 base, `fdeq_lane`, 1.125 GHz

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 888.89 ps at SS, 0.63 V, 100 C; aim +25 ps in 1.3 | setup slack +29.8 ps (SS), hold +9.7 ps (FF), TNS 0, in both modes | r18 |
| Clock `clk_cfg` | `clk_core` / 2, tree within 30 ps of `clk_core` at the crossing registers | 13.9 ps apart at SS, 1.3 ps at FF (trimmed toward FF) | r18 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +20.0 ps (FF), setup +83.1 ps (SS, from an input port; +126.1 ps from registers) with the 30 ps | r18 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000, over whole block periods | r18, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r18 |
| Weighting slice | at most 9 register stages | 6 | r18 |
| Stage balance | slowest minus fastest arithmetic stage under 177.8 ps | 120.8 ps routed | r18 |
| Outline | 6:1, east-west, frozen at RTL freeze | die 306.18 x 51.03 um, 15,624.4 um2 | r18 |
| Utilization | 52% at the floorplan; at most 1 point over 1.2 routed | 52.3% at the floorplan, 55.75% routed (1.2: 54.96%) | r18 |
| Pins | sample input and AXI4-Lite west, output east, none north or south | 161 west, 58 east | r18 |
| Layers | signals M1 to M7, power M8 and M9 | signals M2 to M7, supply pins on M9 | r18 |
| Static IR drop | 2% per rail | VDD 1.76%, VSS 1.53% | r18 |
| SLVT share | at most 28% of cells | 0% | r18 |
| Size | about 52,000 cells plus 8 macros (planning estimate) | 43,317 placed cells, 750 of them spares, plus 8 macros (38,295 synthesized) | r18 |
| Spare cells | 90 logic and 30 register groups, reach at most 14 and 25 um | 750 cells, 99.3 um2; reach 13.39 and 22.27 um | r18 |
| Metal-only change | rehearsal signs off with the frozen check, no cell added or moved | SIGNOFF PASS, inverter pair costs 31.0 ps | r17, r18 |
| Hold buffers, wire | within 5% and 3% of 1.2 | 1,205 (1.2: 1,199), 224,745 um (1.2: 220,879) | r18 |
| Coverage | 90% of lines and branches | 100% and 100% | r18 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r18 |
| Register clones | from placed timing, equivalence, table with slack | 17 registers, 23 copies; cloned and final netlists proved equal | r18 |
| Power | reported | 90.4 mW in the workload at TT | r18 |

### 1.3 base, `fdeq_lane_1250`, 1.25 GHz

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 800.0 ps at SS, 0.63 V, 100 C; aim +25 ps in 1.3 | setup slack +33.6 ps (SS), hold +10.8 ps (FF), TNS 0, in both modes | r18 |
| Clock `clk_cfg` | `clk_core` / 2, trees within 8 ps at SS at the crossing registers | 0.3 ps apart at SS, 2.7 ps at FF | r18 |
| Port skew allowance | crossings timed with up to 30 ps between the clock ports, either way | crossing hold +25.0 ps (FF), setup +36.8 ps (SS, from an input port; +100.7 ps from registers) with the 30 ps | r18 |
| Port budgets | the 1.1 budgets in ps | met; view summary passes at SS and FF | r18 |
| Throughput | 1.5 samples per cycle at N = 64 | 1.5000 | r18, bench `+test=workload` |
| Latency | constant, at most 184 cycles | 144 cycles in every run | r18 |
| Weighting slice | at most 9 register stages | 6 | r18 |
| Stage balance | slowest minus fastest arithmetic stage under 160 ps | 93.9 ps routed | r18 |
| Outline, pins, layers | as 1.1 | die 306.18 x 51.03 um, 161 west, 58 east, signals M2 to M7, supply pins on M9 | r18 |
| Utilization | at most 1 point over 1.2 routed | 57.45% routed (1.2: 56.88%) | r18 |
| Static IR drop | 2% per rail, register files at 3.34 and 2.23 mW | VDD 1.39%, VSS 1.41% | r18 |
| SLVT share | at most 28% of cells | 1.3% (605 cells) | r18 |
| Size | reported | 45,465 placed cells, 750 of them spares, plus 8 macros (40,123 synthesized) | r18 |
| Spare cells | as the 1.125 GHz grade, at the same places | 750 cells, 99.3 um2; reach 13.39 and 22.17 um | r18 |
| Metal-only change | rehearsal signs off with the frozen check, no cell added or moved | SIGNOFF PASS, inverter pair costs 40.7 ps | r17, r18 |
| Hold buffers, wire | within 5% and 3% of 1.2 | 1,230 (1.2: 1,203), 237,578 um (1.2: 237,415) | r18 |
| Coverage, mutants | as 1.1 | 100% and 100%; 27 of 30, 19 of 20 | r18 |
| Power | reported | 101.1 mW in the workload at TT | r18 |

The macros are the kit's `fakeregfile` register files, which have a typical
timing view only and no layout. Every figure that depends on their timing or
power is an estimate. Power and IR drop count each macro at its Liberty power
plus the specified figure of the grade.

### Release 1.3 against 1.2

| Figure | 1.2 grade 1125 (r14) | 1.3 grade 1125 (r18) | 1.2 grade 1250 (r14) | 1.3 grade 1250 (r18) |
|---|---|---|---|---|
| Placed cells, spares among them | 42,442 | 43,317, 750 | 44,642 | 45,465, 750 |
| Spare cell area | none | 99.3 um2 | none | 99.3 um2 |
| Utilization routed | 54.96% | 55.75% | 56.88% | 57.45% |
| Sign-off setup slack at SS | +34.6 ps | +29.8 ps | +33.9 ps | +33.6 ps |
| Sign-off hold slack at FF | +10.1 ps | +9.7 ps | +10.9 ps | +10.8 ps |
| Hold buffers | 1,199 | 1,205 | 1,203 | 1,230 |
| Total wire length | 220,879 um | 224,745 um | 237,415 um | 237,578 um |
| Workload power at TT | 90.2 mW | 90.4 mW | 100.9 mW | 101.1 mW |
| Static IR drop, VDD and VSS | 1.76%, 1.53% | 1.76%, 1.53% | 1.39%, 1.41% | 1.39%, 1.41% |
| Spare reach, logic and register groups | none | 13.39, 22.27 um | none | 13.39, 22.17 um |

Every target of release 1.3 is met in both grades: setup at least +25 ps,
hold at least +5 ps, IR drop within 2%, utilization up by at most one point,
wire within 3% and hold buffers within 5%. The placement with spares and the
checks before the first full sign-off are in r15, the hold buffer trials in
r16, the rehearsals in r17, and the ECO slack map, generated from r18, in the
plan.

## Metal-only changes

A fix after release is made on a grade's released final database, with its
base layers unchanged, and signed off with a frozen check. Functional change 1
of release 1.4 was made this way, and its files show each step.

1. Fix the RTL and the testbench as patches in `eco/` (`eco/fix1/*.patch`),
   which `make fix1-sources` applies to copies, and keep `rtl/` and `tb/` as
   the base. Give the model an option for the new behaviour. Show that the
   released testbench fails on the fixed RTL and the fixed testbench on the
   base RTL (`make fix1-bench-demos`).
2. Synthesize the fixed RTL with the grade's own script (`make fix1-synth`).
   That netlist is the reference of the changed layout.
3. Prove the base netlist against the fixed one (`make fix1-scope`). The
   proof must fail at exactly the registers that the fix changes.
4. Read the slack at those registers' D pins and on the paths into them
   (`scripts/pin_slack.tcl`), charge every spare gate in series the full-reach
   cost of the ECO slack map, and choose the nearest spares from the
   inventory (`scripts/spare_choice.py`). Report a fix that does not fit in
   metal instead of forcing it.
5. Write one change list per grade, since the grades' gate and net names
   differ, as described below.
6. Build the change on the base (`make fix1`), read the slack before and
   after (`make fix1-slack`), and sign it off (`make signoff-fix1`), which
   also runs the own checks of the changed layout (`make check-own-fix1`).

A change list has four verbs: `take` a spare, make a `net`, `cut` a pin off
its net and `join` a pin to a net (see the plan, Metal-only changes). `make
metal CHANGE_LIST=eco/NAME.FIX.changes` runs the stage into
`build/NAME_metal/` with its GDS, the setup slack before and after at each
pin cut (`reports/metal_change.txt`) and the nets whose wires moved
(`reports/route_changes.txt`). `make fix1` runs the same stage with the
grade's list of functional change 1 into `build/NAME_fix1/`.

The sign-off configuration of a change holds the grade's locked limits and a
`[frozen]` table against the base's final DEF that keeps the base layers,
pins, pin order, outline, clock tree and the supply layers from V7 up, with
goals of no cell added or moved. A change that keeps the function, such as
the rehearsal (`signoff/NAME_metal.toml`), also keeps the logic. A functional
change (`signoff/NAME_fix1.toml`) leaves the logic out,
names the fixed design description (`designs/NAME_fix1.json`) and takes the
fixed netlist as `files.synth`, so that sign-off's equivalence check proves
the change and its gate simulation runs the fixed testbench. Its goals also
hold the cells removed and resized at zero.

`make signoff` signs off each grade's base, then its rehearsal, an inverter
pair on a data net, and then functional change 1.

## Status

Release 1.6, from commit 37b4b9b (run r23): the derivative
`fdeq_lane_sixmacro` ends in SIGNOFF PASS (28 passed) and `--release` SIGNOFF PASS (29 passed, record 17 of 17),
inside the 247.32 x 51.03 um outline, with every own check passing (14 of 14)
and every self-test failing its broken input as it must (17 of 17). Its rehearsal ends in SIGNOFF PASS under the frozen check, with no cell added or moved. In the same clean-checkout
run both grades' bases, rehearsals and functional change 1 and the compact
with its rehearsal rebuilt byte for byte against run r21, and each ended in
SIGNOFF PASS. Sign-off's lock check is not applicable in the release clone,
which has no locked limits' source folder beside it; it passed in the working
checkout (run r22). No figure of the derivative misses its target, so no miss is listed;
its three layouts and their causes are in run r22. CI passes its 32 steps
in 1,167 s (r23). DRC: 143 of the derivative's 150 windows passed sign-off's deck in at least one draw, the release clone's own and 14 further seeds on the same layout; the 7 windows that no draw reached lie over the macro columns and are listed in run r23.

Release 1.5, from commit 39bdf43 (run r21): the derivative `fdeq_lane_compact`
ends in SIGNOFF PASS (29 passed) and `--release` SIGNOFF PASS (30 passed, record 17 of 17), inside the 263.304 x
51.03 um outline, with every own check passing (11 of 11). Its rehearsal
ends in SIGNOFF PASS under the frozen check, with no cell added or moved. In the same clean-checkout run both grades' bases, rehearsals
and functional change 1 rebuilt byte for byte against run r19 and each of the six ended in SIGNOFF PASS (29, 30 and 30 passed per grade), with 12 of 12 checksums equal to r19's.
No figure of the derivative misses its target, so no miss is listed; its three
layouts and their causes are in run r20. DRC: every one of the derivative's 162 windows passed sign-off's deck in at least one draw. The release clone's own draw and 9 further seeds reached 140; 10 more seeds, chosen by screening for the other 22, were drawn on the derivative rebuilt from the release commit (run r21).

Release 1.4: functional change 1 of each grade ends in SIGNOFF PASS and in
`signoff run signoff/NAME_fix1.toml --release` PASS, with its frozen check
against the 1.3 base, no cell added, moved, removed or resized, and every own
check of the changed layout passing (run r19). In the same clean-checkout run
each 1.3 base rebuilt byte for byte, signed off again with SIGNOFF PASS, and
its rehearsal did too. The first sign-off of each change in that run failed,
because the make target did not yet build the fixed netlist that it reads;
the record of r19 gives the fix and the second run. Nothing is pending, so
the project keeps no `signoff/pending` list. The hand-off views of release 1.4
and the bring-up order for firmware are described in `doc/integration.rst`.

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
  run. Further draws of the 1.3 layouts (`make drc-seeds`), chosen to reach
  the windows over the macro columns first, all passed: 18 draws saw 179
  windows of the 1.125 GHz grade and 17 draws 181 of the 1.25 GHz grade. The
  7 and 5 windows never drawn hold few cells, most of them over the register
  files, and are listed with their content in the record of r18.
* Every window of the 1.4 changes was drawn by sign-off's DRC, in its own
  draw or a further seed, and passed (r19). The windows of the 1.3 bases that
  no draw reached are listed in r18.
* The committed matrix's reset value of m00 or m11 at 1 instead of 0 (one
  LSB) would pass the fixed testbench, since 1/2048 of a sample rounds to
  zero and no output can show it (r19). The sign-off equivalence check and
  the scope proofs cover the reset values.
* The sign-off command once failed to start one of its own bench scripts in
  its mutants check ("Text file busy", a race inside the command, seen in a
  CI run of r19). `make ci` runs a step that meets this fault once more and
  prints that it did (`scripts/ci_step.sh`); a second failure fails the step.
* The derivative: 22 of its DRC windows were drawn on a rebuild of the
  release commit rather than in the release clone, whose layout checksums
  were lost with its folder; the rebuild repeats to the same bytes (r21).
  The drop map that `make maps` draws comes from the router's own
  analysis at default activity and follows sign-off's figure poorly (r20), so
  only sign-off's drop decides. A comment in
  `flow/fdeq_lane_compact/setup.tcl` put about 6,300 um2 of cells on about
  9,700 um2 of free rows at global placement, where the placer reported
  5,149 um2 of cells on 7,993 um2 (r20). Release 1.6 corrects it, and the
  compact's layout rebuilt to the same bytes (r23).
* The six-macro derivative: sign-off's draw of mutants left one mutant of
  its coefficient store alive (the read enable of a macro stuck high), and
  further draws a lost reset of `read_loaded`. Neither changes an output
  port, so the fixed testbench cannot catch them; `make check-coef-unit
  GRADE=sixmacro` tests the store alone and catches both, and sign-off's
  count does not credit it (r22). The store's stop above N = 64 stops
  synthesis and the four-state simulator, but the two-state build of the
  testbench only warns (r22). The drop map of `make maps` follows sign-off
  poorly here too, so only sign-off's drop decided the grid.
* The rehearsals measured the cost of an `INVx2` pair only. A complex spare
  gate at the full reach is slower and unmeasured, so the ECO slack map takes
  the whole pair's cost for one gate (r17).

The RTL in `rtl/` is frozen and shared by both grades, and stays the 1.3
base; the derivative synthesizes it with the fixed configuration unit of
`eco/fix1/`. It changed once since the freeze of r06, in the configuration side only,
to stage the I/Q matrix behind a commit register (design review DR-13, run
r07). Release 1.4 changes the function by a patch in `eco/fix1/` that a later
full build of a derivative takes into `rtl/`. The grades' outline has not
changed since r06; each derivative's is its own, 4,876 sites long for the
compact and 4,580 for the six-macro lane. The six-macro lane replaces one
unit, the coefficient store, with `sixmacro/rtl/coef_store.v`, and `rtl/`
stays as it is.

## Building and testing

You need the installed `signoff` command, which is the project's sign-off and
is required, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions. `tools/` holds everything that
names those tools; the rest of the repository reaches them through
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make ci` | The test command, for both grades: sign-off lock, design and bench checks (with coverage and mutants for the 1.125 GHz grade; the RTL is the same), the flow through global placement with its checks, equivalence of the placed netlist, the early sign-off run, the floorplan check and the spare inventory of the placement; for functional change 1, the patched sources against their patches, the fixed design's design and bench checks and the scope proof of each grade (its coverage, mutants and layout are left to `make signoff`); for the derivative, whose RTL and testbench are functional change 1's, its design description held to the change's (`design-reuse-check`), then its placement, equivalence, early sign-off, floorplan check and spare inventory (its sign-off, own checks and rehearsal are left to `make signoff GRADE=compact`); for the six-macro derivative, whose coefficient store is its own, its lock, design and bench checks, then its placement, equivalence, early sign-off, floorplan check, spare inventory and pin check with the self-tests of the last two (its sign-off with coverage and mutants, `check-rtl-compare`, `check-coef-unit`, its other own checks and its rehearsal are left to `make signoff GRADE=sixmacro`) |
| `GRADE=1250`, `GRADE=compact`, `GRADE=sixmacro` | Added to any target below, builds and checks the 1.25 GHz grade in `build/fdeq_lane_1250/` with `signoff/fdeq_lane_1250.toml`, the compact derivative in `build/fdeq_lane_compact/` with `signoff/fdeq_lane_compact.toml`, or the six-macro derivative in `build/fdeq_lane_sixmacro/` with `signoff/fdeq_lane_sixmacro.toml` |
| `make synth` | Synthesis into `build/fdeq_lane/synth/` |
| `make final` | Floorplan, placement, cloning, clock tree, routing, ECO and final stage, with GDS and pictures |
| `make handoff` | Release 1.4: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of functional change 1 in `build/fdeq_lane_fix1/handoff/`, with `base.txt` naming the 1.3 base; `make handoff-base` writes the 1.3 views into `build/fdeq_lane/handoff/`; with `GRADE=compact` or `GRADE=sixmacro`, the derivative's own views in its build folder's `handoff/` |
| `make signoff` | The whole flow, the sign-off command and the project's own checks of the base, then the rehearsal of a metal-only change and, in the grades, functional change 1, each with its sign-off (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make fix1`, `make signoff-fix1`, `make check-own-fix1` | Functional change 1 from `eco/NAME.fix1.changes` on the final database into `build/NAME_fix1/`, its sign-off with the fixed design, and its own checks (`check-own-fix1-selftest` for their self-tests) |
| `make fix1-sources`, `make fix1-synth`, `make fix1-scope`, `make fix1-bench-demos` | The patched RTL and testbench from their patches, the fixed RTL's synthesis, the scope proof of the base against the fixed netlist, and each testbench failing on the other RTL |
| `make fix1-slack`, `make fix1-picture`, `make fix1-drc-windows`, `make checksums` | The changed D pins' slack before and after (`FIX_SLACK_SOURCE=signoff` on sign-off's parasitics), the close-up picture, the DRC windows of the change and the runs that drew them, and the checksums of the layouts |
| `make check-own` | The project's own checks: proofs of the cloned and the final netlist, scan shift, four-state reset, SLVT share, stage balance, slice depth, latency, and the spare inventory and reach; for the derivatives also the floorplan check and the feed points against their straps, and for the six-macro derivative the pin check against the compact's floorplan (`check-pins`), the comparison of every output port with the compact's RTL over the 12 testbench runs (`check-rtl-compare`) and the coefficient store's own testbench (`check-coef-unit`) |
| `make maps` | Placement density, global route congestion and static drop estimate of a placed stage (`MAP_STAGE`, `2_place` by default), drawn by OpenROAD, with a summary by band in `build/NAME/maps/` |
| `make supply-sources`, `make outline-figures` | The sign-off feed points of the level from its floorplan's M9 straps (`supply-sources-check` compares them), and the search of the level's path for the base's outline figures, and for the six-macro derivative also the compact's |
| `make report-crossings`, `make report-hold` | Crossing paths of each corner, and hold buffers by stage and endpoint class |
| `make readings`, `make report-power`, `make report-straps` | After `make signoff`: scan links, each repair stage's hold estimate against sign-off, the east band's units, the power by group of cells, and the current of each M9 feed point |
| `make grade-readings` | Setup readings of a layout at the grade's period (`READING_STAGE`, `READING_SPEF_DIR`, `READING_REPAIR=1` for the trials of LVT sizing and SLVT moves), and the leakage at SS |
| `make drc-seeds` | After `make final`: sign-off's DRC with further seeds (`DRC_SEEDS`), and the windows each one checked; `scripts/drc_seed_windows.py` finds which windows a seed will draw |
| `make metal`, `make signoff-metal` | A metal-only change from a change list in `eco/` (`CHANGE_LIST`, the grade's rehearsal by default) on the final database, into `build/NAME_metal/`, and its sign-off with the frozen check |
| `make check-spares`, `make eco-map` | The spare inventory after each stage and the spare reach; the ECO slack map of both grades and both derivatives after their sign-off runs |
| `make synth-trials` | Synthesis at N = 32 and 128; for the six-macro derivative N = 128 must stop at elaboration |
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
| `flow/` | The stages (floorplan, power grid, placement with spare cells, cloning, clock tree, routing, ECO, final and metal-only change), their library, each level's settings folder (`flow/fdeq_lane/` for both grades, `flow/fdeq_lane_compact/` and `flow/fdeq_lane_sixmacro/` for the derivatives), the maps, and the readings and hold reports of the final layout |
| `scripts/` | The project's own checks: floorplan and scan targets by each level's macro slots, the pin check against the compact, scan shift, four-state reset, SLVT share, stage balance, slice depth, latency and the spare inventory; the view summary, the power split, the ECO slack map, the route comparison of a change and the DRC seed tools |
| `eco/` | The change lists of metal-only changes (each grade's rehearsal and functional change 1), the broken lists of the self-tests, the RTL and testbench patches of functional change 1 with the files they give, and its make targets |
| `signoff/` | The locked limits of each level, the sign-off configurations of each level, its rehearsal and, in the grades, functional change 1, their shared settings, the supply feed points generated from each outline's straps, and the lists of cloned registers that the clone stage writes |
| `designs/` | The design descriptions of the 1.25 GHz grade, whose clocks differ from `design.json`'s, of functional change 1 in each grade, and of both derivatives |
| `sixmacro/` | The six-macro derivative's coefficient store (`rtl/`), its own testbench and the tracer of the port comparison (`tb/`), the comparison's script (`check/`) and their make targets |
| `runs/` | The run table and a record of each run that decided something |
| `tools/` | The tool layer |
