=====================================================================
r19 Functional change 1 in metal on both grades, release 1.4
=====================================================================

Release 1.4 changes the reset value of the I/Q matrix: after a reset of both
domains, the staged and the committed matrix read zero instead of the
identity. The change was found after the 1.3 base layers were released, so it
is made in metal and vias alone, from the spare cells of 1.3, in both grades.
This record gives the readings that chose the change lists, and the release
run that rebuilt both grades from a clean checkout and signed off the base,
the rehearsal and the change.

The release run cloned commit f337b73 into an empty folder with an empty
``build/``, and ran both grades side by side with
``make signoff GRADE=G THREADS=6 SIGNOFF_FLAGS=--record``, which builds the
base layout and signs it off, runs the own checks, builds the rehearsal and
signs it off, and then builds functional change 1, signs it off, reads its D
pins' slack on the sign-off parasitics and runs its own checks. Then came
``make handoff`` (the 1.4 views), ``make handoff-base`` (the 1.3 views), the
self-tests (``check-own-selftest``, ``check-own-fix1-selftest``,
``check-views-selftest`` on the 1.4 views), ``make fix1-picture``, the
reports, the release runs of the change configurations and the DRC draws.
The sign-off of each change first failed in that run, and the clone was
updated to commit 87a6b73 for the change's sign-off and the steps after it
(below). Later commits change documents, records, report targets, the note
that names the base in the 1.4 hand-off and the runner of CI steps, none of
which is an input of a layout or a sign-off run.

The change
==========

Only bit 10 of m00 and m11, in the staged and in the committed matrix,
changes its reset value. The RTL patch (``eco/fix1/cfg_core.patch``) sets
``13'd1024`` to ``13'd0`` in four places of ``cfg_core``::

   -            staged_m00 <= 13'd1024;
   +            staged_m00 <= 13'd0;
   -            staged_m11 <= 13'd1024;
   +            staged_m11 <= 13'd0;
   -            m00 <= 13'd1024;
   +            m00 <= 13'd0;
   -            m11 <= 13'd1024;
   +            m11 <= 13'd0;

Each grade's synthesis script synthesized the fixed RTL
(``make fix1-synth``: 38,425 cells at 1.125 GHz, 40,196 at 1.25 GHz). The
scope proof (``make fix1-scope``) compares each grade's base synthesis
netlist with its fixed one register by register. It sweeps every compare
point once, and then proves every point but the listed four with their D
pins cut to shared inputs. Both grades gave the same result, here for the
1.125 GHz grade::

   [info] [eqcheck] diagnosis: points that differ, with registers paired by name or behaviour (4):
          u_cfg_core.staged_m11[10]$_DFF_P_:data, u_cfg_core.staged_m00[10]$_DFF_P_:data,
          u_cfg_core.m00[10]$_DFF_P_:data, u_cfg_core.m11[10]$_DFF_P_:data
   [info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give,
          4 compare points seem to differ and 0 are not decided
   [info] [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
          register by register, assuming control_rule: off (glitches on clocks and resets are not looked for);
          boxes, compared at their pins alone: 8
   change equivalence: expected to differ: 4
   change equivalence: found to differ: 4
   change equivalence: every other point proved: yes
   change equivalence: PASS: the netlists differ exactly at the expected registers

The proof pairs 8,385 registers and clock gates and 17,909 compare points in
each grade. Its self-test (``make fix1-scope-selftest``) fails as it must
when a fifth register (``m01[10]``) differs too, and when one of the four
(``m11[10]``) gets its old logic back.

Slack before the change lists
=============================

The setup slack at SS and the hold slack at FF were read at the four D pins,
and at the inputs of the gates that drove them, on each grade's routed 1.3
database with the parasitics of the 1.3 sign-off (``scripts/pin_slack.tcl``,
one corner a session). In ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - D pin of
     - 1125 setup at D
     - 1125 setup, clear input
     - 1125 hold at D
     - 1250 setup at D
     - 1250 setup, clear input
     - 1250 hold at D
   * - ``staged_m00[10]``
     - 430.9
     - 430.9
     - 36.7
     - 277.5
     - 277.5
     - 37.5
   * - ``staged_m11[10]``
     - 338.8
     - 338.8
     - 38.3
     - 276.4
     - 276.4
     - 36.4
   * - ``m00[10]``
     - 370.6
     - 370.6
     - 35.4
     - 374.1
     - 374.1
     - 22.9
   * - ``m11[10]``
     - 362.0
     - 362.0
     - 33.2
     - 344.7
     - 344.7
     - 25.1

The worst path into each D pin comes from the clear term, which the reset
synchronisers drive through a long fanout. The data inputs keep 430 to 650 ps
of setup. The configuration unit's worst slack of +53.3 ps in the ECO slack
map lies elsewhere in the unit. Charged the full-reach cost of 31.0 ps
(1.125 GHz) or 40.7 ps (1.25 GHz) for one gate, every fix keeps at least
307.8 and 235.7 ps, so each of the four takes one spare gate.

The new next state, ``clear ? 0 : x``, is ``NOR2(clear, !x)``. Both terms are
already in each netlist. The clear term is a buffered copy of ``clear_all``
(``net729`` and ``net730`` at 1.125 GHz, ``net818`` and ``net3463`` at
1.25 GHz), and ``!x`` is the hold-buffered inverted request bit for the
staged rows and the staged register's ``QN`` for the committed rows. Each fix
therefore takes one ``NOR2x2``, and each logic group holds one.
``scripts/spare_choice.py`` ranked the free ``NOR2x2`` spares by their
distance from each register:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - 1125: spare, distance
     - 1250: spare, distance
   * - ``staged_m00[10]``
     - ``spare_logic_7_2``, 4.1 um
     - ``spare_logic_6_2``, 11.9 um
   * - ``staged_m11[10]``
     - ``spare_logic_8_2``, 3.5 um
     - ``spare_logic_7_2``, 4.5 um
   * - ``m00[10]``
     - ``spare_logic_10_1``, 10.3 um
     - ``spare_logic_9_2``, 4.9 um
   * - ``m11[10]``
     - ``spare_logic_10_2``, 4.0 um
     - ``spare_logic_8_2``, 6.6 um

Where two registers were nearest the same group, the assignment with the
shorter longest distance was taken: ``m00[10]`` of the faster grade goes to
group 10_1 (10.3 um) and leaves 10_2 to ``m11[10]`` (4.0 um), and
``staged_m00[10]`` of the 1.25 GHz grade goes to group 6_2 (11.9 um) and
leaves 7_2 to ``staged_m11[10]``, whose next group lies 12.8 um off. In the
1.25 GHz grade ``m11[10]`` takes its D through a hold buffer, ``hold14805``,
which stays: the list cuts the buffer's input instead of the D pin.

The change lists (``eco/fdeq_lane.fix1.changes``,
``eco/fdeq_lane_1250.fix1.changes``) hold seven lines per register, for
example::

   # staged_m00[10]: cut the OR2 _43281_ off D
   take spare_logic_7_2_NOR2x2
   net fix1_staged_m00_10
   cut u_cfg_core.staged_m00\[10\]$_DFF_P_/D _10015_
   join spare_logic_7_2_NOR2x2/A net729
   join spare_logic_7_2_NOR2x2/B net5418
   join spare_logic_7_2_NOR2x2/Y fix1_staged_m00_10
   join u_cfg_core.staged_m00\[10\]$_DFF_P_/D fix1_staged_m00_10

The gates that drove the old function (two ``OR2x2`` and two ``NAND2x1`` in
each grade) are cut off their registers and keep their inputs connected, so
their outputs drive nothing. They are not spares.

The fixed testbench
===================

The fixed testbench is the released one with ``eco/fix1/fdeq_lane_tb.patch``
(143 lines, 57 added and 7 removed), and keeps its twelve runs. Every run
but the matrix run writes both rows and commits before its first sample, so
the locked cases and their outputs hold, and each run's setup expects
MATRIX0 and MATRIX1 to read 0. The matrix run stages row 0 alone and lets
blocks 0 and 1 leave with the matrix at its reset value, expecting zero
beats on their schedule. It then commits row 0 alone, and the blocks that
copy that commit must show zero in ``out_q``. It commits row 1 before its
first case staging, and goes on as in 1.3. The core of the patch::

   +  // Give the rows that a block takes from the commits after the full reset, by the copy rule of may_advance
   +  function automatic logic [1:0] rows_taken(input int block);
   +    if (block_cycle[block] > full_commit_accept - COPY_CYCLE) return 2'b11;
   +    if (block_cycle[block] > first_commit_accept - COPY_CYCLE) return first_commit_rows;
   +    return 2'b00;
   +  endfunction
   ...
   -    // Leave an identity set to the reset value, so that the first blocks check the committed reset value
   -    if (matrix_word(0, 0) != IDENTITY_ROW0 || matrix_word(0, 1) != IDENTITY_ROW1) begin
   +    // Commit both rows before the first sample, except in the matrix run, which starts at the reset value
   +    if (test_name != "matrix") begin
          write_matrix(0, 0);
        end
   ...
   +    // Stage row 0 alone, and let the first blocks leave with the matrix at its reset value
   +    write_register(MATRIX0, matrix_word(0, 0), 0);
        fork
          play_stream();
        join_none
   +    // Commit it once block 6 has started, after blocks 0 and 1 have copied the matrix
   +    wait (blocks_played > 6);
   +    write_register(MATRIX_COMMIT, 32'h0, 0);
   +    read_expect(MATRIX1, RESET_ROW, '1);
   +    // Commit row 1 once block 7 has started, so that out_q stays zero on the blocks between
   +    write_register(MATRIX1, matrix_word(0, 1), 0);
   +    wait (blocks_played > 7);
   +    write_register(MATRIX_COMMIT, 32'h0, 0);

``make fix1-bench-demos`` shows both failures. The released testbench on the
fixed RTL fails in all twelve runs, first at the MATRIX0 read after reset;
the pairing and matrix runs also fail on their outputs, since they relied on
the identity at reset::

   ERROR at cycle 21: read of 010: got 00000000, expected 00000400 (mask ffffffff)
   ERROR at cycle 25: read of 014: got 00000000, expected 04000000 (mask ffffffff)
   ERROR at cycle 2300: block 0 (stream line 8) beat 0: got (0 0) (0 0), expected (18 5) (-94 72) (configuration 0)

The fixed testbench on the 1.3 RTL fails in all twelve runs at the same
read, and the matrix run also on the zero blocks, the one-row commit and the
MATRIX1 read after it::

   ERROR at cycle 21: read of 010: got 00000400, expected 00000000 (mask ffffffff)
   ERROR at cycle 2308: block 0 (stream line 8) beat 0: got (18 5) (-94 72), expected (0 0) (0 0) (configuration 0)
   ERROR at cycle 2372: block 2 (stream line 72) beat 0: got (68 3) (152 64), expected (68 0) (152 0) (configuration 0)
   ERROR at cycle 2345: read of 014: got 04000000, expected 00000000 (mask ffffffff)

The model takes the reset matrix as an option (``--reset-matrix identity``
or ``zero``), and ``python3 model/gen_cases.py --check`` left every locked
case unchanged. Coverage and mutants of the fixed design with the fixed
testbench, from the sign-off runs of the release run: 100% of lines and
branches, and 27 of 30 mutants caught over all modules and 19 of 20 in
control, in both grades. None of the drawn mutants lies on the four changed
lines (140, 151, 168 and 171 of the fixed ``cfg_core.v``); eight lie
elsewhere in it. The survivors are the four of release 1.3, which r09
explains. Hand-made variants of the changed lines, run with the fixed
testbench before the release run, fail as follows: a staged reset of 1024
or 1 fails all twelve runs, and a committed reset of 1024 or 2 fails the
matrix run. A committed reset of 1 passes every run, since 1/2048 of an
11-bit sample rounds to zero and no output can show it.

The release run
===============

The clone of f337b73 built both grades to the final stage, signed off each
base (SIGNOFF PASS, 29 passed), ran the base's own checks (9 of 9), and built
and signed off each rehearsal (SIGNOFF PASS, 30 passed). It then built each
change, 16 and 19 s for the stage, routed with no violation in 2 s. The
change's first sign-off run stopped with two errors in each grade::

   ERROR equiv        0 of 1 items passed, 151 s
           error run: files.synth: there is no file build/fdeq_lane_1250_fix1/synth/fdeq_lane.v
   ERROR gatesim      12 of 13 items passed, 1120 s
           error synth/build: files.synth: there is no file build/fdeq_lane_1250_fix1/synth/fdeq_lane.v

The working builds had synthesized the fixed RTL by hand before any sign-off,
so ``make signoff-fix1`` had never needed to build the netlist that the
configuration names. Commit 87a6b73 makes the target depend on it (it also
carries first drafts of the README, the review table and the integration
notes). The
drivers were stopped (their logs are kept beside the clone), the clone was
updated to 87a6b73, which changes no input of the base stages, and each grade
ran ``make signoff-fix1 GRADE=G THREADS=6 SIGNOFF_FLAGS=--record``, which
synthesized the fixed RTL, found the change layout up to date, signed it off
and ran its own checks. The steps after it ran as planned.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Step
     - ``fdeq_lane`` (1.125 GHz)
     - ``fdeq_lane_1250`` (1.25 GHz)
   * - Base sign-off in ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Base own checks
     - 9 of 9
     - 9 of 9
   * - Rehearsal sign-off
     - SIGNOFF PASS, 30 passed, frozen 10 of 10
     - SIGNOFF PASS, 30 passed, frozen 10 of 10
   * - Change sign-off (``make signoff-fix1``)
     - SIGNOFF PASS, 30 passed, frozen 9 of 9
     - SIGNOFF PASS, 30 passed, frozen 9 of 9
   * - Change own checks, self-tests
     - 9 of 9, 5 of 5
     - 9 of 9, 5 of 5
   * - ``make handoff`` (1.4), ``make handoff-base`` (1.3), view summary
     - PASS, PASS
     - PASS, PASS
   * - Base self-tests, view self-test on the 1.4 views
     - 11 of 11; PASS
     - 11 of 11; PASS
   * - ``--release`` of the change
     - 42 minutes at ``-j 4``, SIGNOFF PASS, 31 passed, record 17 of 17
     - 43 minutes at ``-j 4``, SIGNOFF PASS, 31 passed, record 17 of 17

Some lines of the change's sign-off, 1.125 GHz grade::

   PASS  frozen       9 of 9 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 1102 s
           note: compared only with scan_en = 0
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 1611 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=38417 ... wire_length_um=2.2485e+05
            power_mw=90.427 period_ns=0.88889 setup_slack_ns=0.029765 hold_slack_ns=0.009746 ...
   SIGNOFF PASS fdeq_lane_fix1: 30 passed; not applicable: antenna, levels, faults, record

and of the 1.25 GHz grade::

   PASS  frozen       9 of 9 items passed, 508 s
   PASS  equiv        6 of 6 items passed, 955 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   figures: bench_latency_cycles=144 bench_samples_per_cycle=1.5 synth_cells=40196 ... wire_length_um=2.3764e+05
            power_mw=101.13 period_ns=0.8 setup_slack_ns=0.033566 hold_slack_ns=0.010768 ...
   SIGNOFF PASS fdeq_lane_1250_fix1: 30 passed; not applicable: antenna, levels, faults, record

The frozen items are ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and ``layer/V7``, ``layer/M8``, ``layer/V8``, ``layer/M9``,
each with 0 changes, and the figures ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=18`` in both grades. The goals on
the four cell figures passed. ``equiv`` compares the changed layout's netlist
with the fixed synthesis netlist: in the 1.125 GHz grade 83 of 83 outputs,
8,589 of 8,589 registers' next states, 8,368 clocks and resets and 1,000
macro inputs proved equal. ``gatesim`` ran the fixed testbench's twelve runs
on the fixed synthesis netlist and on the changed layout's netlist, each from
three random starts and from all ones, and all 24 items passed in each grade.
``runs/signoff.csv`` now holds the changes as ``fdeq_lane_fix1`` and
``fdeq_lane_1250_fix1``; the rows of the bases and rehearsals were written
again with the same values. The release runs, each with a folder of its own,
printed::

   PASS  frozen       9 of 9 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 1337 s
   PASS  gatesim      24 of 24 items passed, 2030 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_fix1: 31 passed; not applicable: antenna, levels, faults

   PASS  frozen       9 of 9 items passed, 347 s
   PASS  equiv        6 of 6 items passed, 1765 s
   PASS  gatesim      24 of 24 items passed, 2262 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fdeq_lane_1250_fix1: 31 passed; not applicable: antenna, levels, faults

The changed layouts
===================

The slack of the changed D pins, read on each layout with its own sign-off
run's parasitics, one corner a session (``make fix1-slack
FIX_SLACK_SOURCE=signoff``), in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - D pin of
     - 1125 setup before
     - after
     - 1125 hold before
     - after
     - 1250 setup before
     - after
     - 1250 hold before
     - after
   * - ``staged_m00[10]``
     - 430.9
     - 441.6
     - 36.7
     - 14.0
     - 277.5
     - 264.2
     - 37.5
     - 20.2
   * - ``staged_m11[10]``
     - 338.8
     - 304.4
     - 38.3
     - 22.4
     - 276.4
     - 275.9
     - 36.4
     - 17.8
   * - ``m00[10]``
     - 370.6
     - 258.6
     - 35.4
     - 49.2
     - 374.1
     - 372.9
     - 22.9
     - 26.9
   * - ``m11[10]``
     - 362.0
     - 265.5
     - 33.2
     - 42.7
     - 344.7
     - 335.9
     - 25.1
     - 35.5

The committed rows of the 1.125 GHz grade lose about 100 ps of setup,
because their spares stand beside the registers on the east side of the
coefficient macro, so both inputs now cross it (``_00148_`` has 54 um of wire
and ``net730`` 50 um), where the cut NAND2 stood on the west side. The staged
rows lose up to 24 ps of hold, since one ``NOR2`` replaces an inverter and an
``OR2``. Every pin keeps more than the targets, and the whole layout keeps the
base's worst slack in both modes:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure, target
     - ``fdeq_lane_fix1`` (1.3 base)
     - ``fdeq_lane_1250_fix1`` (1.3 base)
   * - Setup at SS, at least +25 ps, func and shift
     - +29.8 ps and +6,927.8 ps (+29.8)
     - +33.6 ps and +6,934.5 ps (+33.6)
   * - Hold at FF, at least +5 ps, func and shift
     - +9.7 ps and +9.7 ps (+9.7)
     - +10.8 ps and +10.8 ps (+10.8)
   * - Static IR drop, 2% per rail
     - VDD 1.76%, VSS 1.53% (the same)
     - VDD 1.39%, VSS 1.41% (the same)
   * - Power, workload at TT
     - 90.4 mW (90.4)
     - 101.1 mW (101.1)
   * - Wire
     - 224,851 um (224,745)
     - 237,641 um (237,578)
   * - Change stage run time
     - 16 s, of which routing 2 s
     - 19 s, of which routing 2 s
   * - Nets rerouted, layers
     - 18 named, 0 others; M1 to M6 with their vias
     - 18 named, 0 others; M1 to M7 with their vias (M7 in a removed wire)
   * - Supply nets changed
     - 0
     - 0

The own checks of each changed layout (``make check-own-fix1``) passed 9 of
9: the final scope proof (the changed final netlist against the base's
differs at exactly the four registers, with 8,468 registers and clock gates
paired and 34,915 points), the four-state reset check (104 of 104 matrix
registers at zero after a full reset), scan shift through all 16 chains, the
SLVT share (0% and 1.3%), stage balance (120.8 and 93.9 ps), slice depth (6
stages), latency (144 cycles in all twelve runs with the fixed testbench),
the spare count (750 checked, the 4 taken ``NOR2x2`` used, 86 ``NOR2x2`` and
every other kind free) and the route comparison. Their self-tests
(``make check-own-fix1-selftest``) passed 5 of 5: the scope proof fails on a
fifth register and on a missing one, the stage built with a list that also
rewires ``m01[10]`` fails the final scope proof at that register, the reset
check fails the changed netlist against the identity (at exactly the four
registers), the spare count fails on the rehearsal's spares, and the bench
demonstrations fail as above.

DRC windows
===========

Sign-off's DRC runs its deck on a draw of 38 of the die's 186 windows of
10 um. ``scripts/change_windows.py`` maps every wire of the 18 touched nets,
before and after the change, and every taken spare onto those windows: 16
windows in the 1.125 GHz grade and 9 in the 1.25 GHz grade. Before the
release run, ``scripts/drc_seed_windows.py --target`` started DRC runs of
seeds 1 to 32 (1.125 GHz) and 1 to 30 (1.25 GHz) on the working build of
each change, which is byte for byte the release layout, read the windows
that each seed draws from the window layouts written before the deck starts,
and stopped them. The change's sign-off draw covered 3 and 2 of the windows,
and a greedy choice over the rest took seeds 2, 11, 14, 26, 25 and 8 for the
1.125 GHz grade and seeds 2, 14 and 4 for the 1.25 GHz grade. Each was drawn
whole in the clone (``make drc-seeds`` with ``SIGNOFF_CONFIG`` set to the
change's configuration, 2 cores a seed, 28 to 33 minutes each) and passed::

   PASS: 6 of 6 seeds read, 122 windows checked in all of 186
   PASS: 3 of 3 seeds read, 94 windows checked in all of 186

``make fix1-drc-windows`` then lists each window of the change with the runs
that drew it, here for the 1.125 GHz grade::

   # window (column,row), runs that drew it, what it holds; 31 x 6 windows
   5,4  seed11 seed2 seed25  net5418
   6,4  fdeq_lane_fix1 seed25 seed26  net5418 net729
   6,5  seed2  net5418
   7,4  seed14 seed2 seed26 seed8  _00148_ fix1_staged_m00_10 net5418 net6260 net729 spare_logic_7_2_NOR2x2 spare_logic_7_2_tie_low
   7,5  fdeq_lane_fix1 seed14  net5418 net729
   8,3  fdeq_lane_fix1 seed11 seed14  _00148_
   8,4  seed11 seed14 seed26  _00135_ _00148_ _10010_ _10015_ _18956_ _40549_ fix1_staged_m00_10 fix1_staged_m11_10 net6260 net729 net730 spare_logic_8_2_NOR2x2 spare_logic_8_2_tie_low
   8,5  seed11  net729
   9,3  seed25  _00148_
   9,4  seed14  _00135_ _18956_ _40549_ net730
   10,2  seed26  fix1_m00_10 spare_logic_10_1_NOR2x2 spare_logic_10_1_tie_low
   10,3  seed11  _00148_ fix1_m00_10 net730 spare_logic_10_1_tie_low
   10,4  seed8  _00135_ _18956_ _40549_ fix1_m00_10 fix1_m11_10 net730 spare_logic_10_2_NOR2x2 spare_logic_10_2_tie_low
   11,2  seed11 seed14  spare_logic_10_1_tie_low
   11,3  seed2 seed25  spare_logic_10_1_tie_low
   11,4  seed2 seed26 seed8  spare_logic_10_2_tie_low
   # PASS: 16 of 16 windows drawn by 7 runs

and for the 1.25 GHz grade::

   # window (column,row), runs that drew it, what it holds; 31 x 6 windows
   5,4  seed2  net14406 net14444
   6,4  fdeq_lane_1250_fix1 seed2  _00148_ fix1_staged_m00_10 net14406 net14444 net818 spare_logic_6_2_NOR2x2 spare_logic_6_2_tie_low
   6,5  seed2  net818
   7,4  seed2  _00135_ _00148_ _09616_ fix1_staged_m00_10 fix1_staged_m11_10 net14444 net818 spare_logic_7_2_NOR2x2 spare_logic_7_2_tie_low
   8,3  fdeq_lane_1250_fix1 seed14  net3463
   8,4  seed14  _00135_ _00148_ _09621_ _19298_ _42007_ fix1_m00_10 fix1_m11_10 fix1_staged_m00_10 net3463 net818 spare_logic_8_2_NOR2x2 spare_logic_8_2_tie_low spare_logic_9_2_NOR2x2 spare_logic_9_2_tie_low
   8,5  seed4  _19298_ net3463
   9,4  seed14  fix1_m00_10 net3463 spare_logic_9_2_tie_low
   9,5  seed14  _19298_ fix1_m00_10 net3463
   # PASS: 9 of 9 windows drawn by 4 runs

Every window that holds a changed net or a taken spare was drawn, by the
change's sign-off run (``fdeq_lane_fix1``, ``fdeq_lane_1250_fix1``) or a
further seed, and every draw passed.


Base layers
===========

Both bases rebuilt byte for byte. The DEF checksums are SHA-256 of the whole
file. Each GDS write puts its time into the library and structure headers,
so the GDS is compared by ``scripts/gds_checksum.py``, the SHA-256 of the
file with those time fields set to zero. The script fails on a file without
its end record, and its checksum changes with one byte of geometry (both
seen on copies of the 1.125 GHz GDS).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - r18
     - r19
   * - ``fdeq_lane/6_final.def``
     - d5be109f3949f084
     - d5be109f3949f084
   * - ``fdeq_lane/6_final.gds``, time stamps left out
     - b1f612adf050592d
     - b1f612adf050592d
   * - ``fdeq_lane_1250/6_final.def``
     - 07b9a713673465418
     - 07b9a713673465418
   * - ``fdeq_lane_1250/6_final.gds``, time stamps left out
     - 71e1b3e48cc6b25e
     - 71e1b3e48cc6b25e
   * - ``fdeq_lane_metal/6_final.def``
     - 0f61c1a9f098edfb
     - 0f61c1a9f098edfb
   * - ``fdeq_lane_1250_metal/6_final.def``
     - 9737fc3e9d0a5c7c
     - 9737fc3e9d0a5c7c

The first 16 hex digits are shown; ``make checksums`` prints them whole.
The changed layouts of the release run equal those of the working builds
that chose the change lists and read the DRC windows (``fdeq_lane_fix1``
DEF 5a9ac7c52f6c8251, GDS 3197f2eb34c1b34d; ``fdeq_lane_1250_fix1`` DEF
731782df9f32a014, GDS 73891140d693d080).

Pictures
========

``make fix1-picture`` draws each grade's change close up from the changed
DEF (``flow/change_picture.py``): ``doc/images/fdeq_lane_fix1_change.png``
and ``doc/images/fdeq_lane_1250_fix1_change.png``. The rewired registers are
blue, the taken spares red, the cut gates orange, and the wires of the 18
touched nets are coloured by layer.

CI
==

A clean clone of commit 1f39ead with an empty HOME ran ``.ci/run`` beside
the DRC draws and failed one step of 18: sign-off's mutants check could not
start one of its own bench scripts::

   ERROR mutants      0 of 1 items passed, 50 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/signoff/fdeq_lane/mutants/bench0/test=axi_order.sh: Text file busy

The kernel refuses to run a file that a process still holds open for
writing, so this is a race inside the command between writing its scripts
and starting them; the same step passed in the other CI runs of this
session. Commit 6d45743 makes ``make ci`` run a step once more when its
output holds that message, and print that it did
(``scripts/ci_step.sh``, seen to pass a step that fails once with the
message, and to fail one that fails twice or fails with another message).
A clean clone of 6d45743 then gave ``18 passed, 0 failed`` in 14 min, with
the patched sources checked against their patches, the fixed design's design
and bench checks and the scope proof in both grades. An earlier CI run, on
6e71ea1 while the release run was building, gave 18 passed in 18 min 52 s.


What was not checked
====================

* Every window of the changes was drawn, but the rest of each changed
  layout is the 1.3 layout, whose undrawn windows r18 lists.
* A committed reset value of 1 instead of 0 in m00 or m11 passes the fixed
  testbench, because no output can show one LSB of the matrix; the sign-off
  equivalence check and the scope proofs cover it.
* The first full sign-off of the change in the working build was stopped by
  the kernel for lack of memory beside the release run, so the release run
  gave the first full sign-off of each change.

