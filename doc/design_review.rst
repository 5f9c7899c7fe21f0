=======================
fdeq_lane design review
=======================

The plan was checked against worked cases before design work began, and then
fixed. Each row gives a fault that was shown with a failing case, the fix now
in the plan, and the testbench run or flow check that covers it. Testbench runs
are named by their plusarg. DR-11 to DR-13 come from a second check of the plan
against worked cases, made after the first sign-off. Each of them was run on
the design as it then stood, and run r07 records the outcome. DR-14 to DR-18
come from a check of the plan of the 1.25 GHz grade, ``fdeq_lane_1250``,
against the requirements and the records of release 1.1. Runs r12 to r14
record their cover. DR-19 to DR-22 come from a check of the plan of spare cells
and metal-only changes of release 1.3 against the requirements, the flow
scripts and records of release 1.2, and sign-off's rules for frozen designs
and equivalence. Runs r15 to r18 record their cover. DR-23 to DR-26 come
from a check of the plan of functional change 1 of release 1.4 against the
requirements, the 1.3 RTL, testbench, change stage and ECO slack map, and
sign-off's rules for benches, equivalence and frozen checks. Run r19 records
their cover. DR-27 to DR-29 come from a check of a first plan of the
derivative of release 1.5 at N = 128, which was then set aside. DR-30 to
DR-36 come from a check of the plan of the compact derivative,
``fdeq_lane_compact``, against the requirements, the plan, the built base,
its flow settings and its own checks. Runs r20 and r21 record their cover.
DR-37 to DR-42 come from a check of the plan of the six-macro derivative,
``fdeq_lane_sixmacro``, against the requirements, the released coefficient
store, the compact's floorplan scripts, the floorplan check and CI. Runs r22
and r23 record their cover.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 27 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Words 0 and 16 are their own mirror words. The bank rule sent two reads
       to one bank or read an unwritten word, and crossed lanes gave
       Y[0] = A[0]X[0] + B[0]conj(X[32]), wrong whenever B[0] is not zero.
     - serious
     - Words 0 and 16 are read once and serve as their own mirror. Word 0 takes
       its lanes straight, every other word crossed.
     - ``+test=pairing`` weights tones at bins 0, 16, 32 and 48 with three
       coefficient sets whose B is not zero at those bins, and
       ``+test=workload`` has B not zero at every bin. Every block of both is
       checked bit-exact.
   * - DR-2
     - A core reset of 3 cycles during a shadow-page load returned the active
       page to 0. Blocks were then weighted with a half-loaded page, and the
       remaining writes overwrote the only good page.
     - serious
     - The configuration state survives a reset of either domain alone and is
       cleared only while both resets are asserted. STATUS shows the active
       page, a pending swap and a sticky core-reset flag.
     - ``+test=load_reset`` resets the core in the middle of a block while the
       shadow page is loaded, then checks STATUS, the matrix and the output
       bit-exact with the committed page.
   * - DR-3
     - A swap written before the stream starts, or during idle frames, waited
       for a block boundary that never came. The bus hung, or the next
       coefficient writes went into the page about to go live.
     - serious
     - The swap names its page and is applied at the next block boundary or at
       once when no block is in the weighting. The write completes when the
       core acts on it. Coefficient writes are held while a swap is pending.
     - ``+test=swap`` swaps before the first block, during idle frames and on
       a block's last beat, each followed at once by a coefficient write, and
       once more with the stream stopped.
   * - DR-4
     - After power-on or a core reset, the first block's x[0..15] came from an
       overlap store that nothing cleared, so all 48 outputs of the block were
       unknown. The beats of the block cut by the reset also counted as
       framing errors.
     - serious
     - ``rst_core_n`` clears the overlap store, and the model restarts from
       zero history at every core reset. Valid beats before the first block
       start after a core reset are ignored and not counted.
     - ``+test=core_reset`` resets the core three times in mid-traffic, checks
       the first block after each reset bit-exact and the framing error
       counter after the first. The sign-off gate-level runs repeat every
       testbench run on the netlists from random start states.
   * - DR-5
     - A nine-stage weighting slice gave whole stages to saturation (about
       180 ps), rounding (about 330 ps) and the post-add (about 540 ps), while
       a twiddle stage is near 750 ps. The spread was over 500 ps against the
       limit of 178 ps.
     - serious
     - A six-stage slice with the arithmetic in three stages (products,
       post-adds, and the final sum with rounding and saturation) and the
       conjugation folded into the pre-add. Stage cuts of both transforms are
       settled from placed timing.
     - The per-stage table from placed SS timing in run r02 (spread 107.6 ps)
       and from routed SS timing in run r05 (spread 118.9 ps), both under
       the limit of 177.8 ps.
   * - DR-6
     - Output beat 7 needs y[31], which leaves the inverse transform in the
       same cycle in which the beat had to leave with 24 cycles of output
       select.
     - minor
     - 25 cycles of output select with the unit's own output register.
     - Every testbench run that carries samples prints
       ``FIGURE latency_cycles``, which equals the schedule in the plan in
       all twelve runs.
   * - DR-7
     - The core served a swap at ``clk_core`` edge 2k, which is also a
       ``clk_cfg`` edge. A one-cycle ``rst_core_n`` at edge 2k+1 cleared its
       acknowledge. The AXI side, sampling at edges 2k and 2k+2, saw neither
       and kept its request, so the core served it twice.
     - minor
     - A sticky core-reset flag held until the AXI side has seen it. The core
       acts only at the ``clk_core`` edge after a write's acceptance, and the
       AXI side takes the acknowledge at the next ``clk_cfg`` edge, so a
       request that meets a core reset ends in SLVERR without acting. The core
       ignores a request until it has seen it low.
     - ``+test=reset_pulse`` pulses ``rst_core_n`` for one cycle 0 to 10
       ``clk_core`` cycles after a coefficient, MATRIX0, MATRIX_COMMIT or SWAP
       write is presented, at both phases of ``clk_cfg``. A reset at the edge
       before the acceptance, at the acceptance or at the edge after it must
       end in SLVERR, and the bench checks that the write did not act. Every
       other pulse must end in OKAY, and the write acted exactly once. Each
       commit trial is followed by a block, which shows on the stream whether
       the commit acted.
   * - DR-8
     - A 6.08 um bank between two macros, with 5 um channels and 2 um halos,
       left a 12.1 um row segment. Segments under 14 um get no taps, so hold
       buffers placed there broke the tap rule.
     - minor
     - Macros stand in two columns on each side of the weighting band, with
       20 um channels between the columns. Every row segment between macros
       is at least 14 um long after the halos, or the tap step drops it.
     - The keepouts check of ``scripts/check_floorplan.tcl`` in CI on the
       placed design, the tap rule of the early sign-off run in CI, and the
       placement check at sign-off.
   * - DR-9
     - The ``clk_core`` tree has about 300 ps of insertion delay, and a
       ``clk_cfg`` tree for a few hundred registers near the west edge less
       than 100 ps. With edges aligned only at the ports, the crossing paths
       lost 200 to 400 ps of setup and needed hold buffers on every bit.
     - minor
     - The ``clk_cfg`` tree is built to the insertion delay of ``clk_core`` at
       the crossing registers, within 30 ps.
     - The clock tree stage's report of both insertion delays at the crossing
       registers and their difference, and sign-off timing of the crossing
       paths in both modes. Run r03 records both insertion delays, and run
       r06 the routed figures (8.9 ps apart at SS) with sign-off timing.
   * - DR-10
     - A 6:1 core with 2 um margins gave a die of 304 by 54 um, which is 5.6:1.
     - minor
     - The die is 6:1, and the core is derived inside it.
     - The outline and pins checks of ``scripts/check_floorplan.tcl`` in CI
       hold the die to 6:1 along the east-west axis and the pins to the west
       and east edges.
   * - DR-11
     - The top derives ``clk_cfg`` from ``clk_core`` by a divider and its own
       tree, so the two edges reach the ports some ps apart, while the lane
       was timed with them exactly together. With ``clk_cfg`` 30 ps early, the
       routed lane of run r06 missed hold at the fast corner by up to 14.9 ps
       on 84 crossing endpoints, at any clock frequency. The lane's timing
       models do not show these paths, so the top's timing passes as well.
     - serious
     - The interface limits the skew between the two clock ports to 30 ps,
       either clock the earlier. The SDC adds the 30 ps to the setup and hold
       uncertainty of every crossing path in both directions and in both modes.
     - Sign-off setup and hold in both modes at the slow and fast corners with
       that SDC (run r07).
   * - DR-12
     - A core agent that registers the request first and acts one
       ``clk_core`` edge later raises its acknowledge at a ``clk_cfg`` edge.
       A one-cycle core reset at the next edge clears the acknowledge, the AXI
       side sees only the reset flag and answers SLVERR, and the pending swap
       that survived the reset is still applied. Firmware that trusts SLVERR
       then writes the wrong shadow page.
     - serious
     - Already met by the design. The core acts and acknowledges at the first
       ``clk_core`` edge after the write's acceptance, and the next edge is the
       ``clk_cfg`` edge at which the AXI side takes the acknowledge, so no
       reset can clear an acknowledge unseen. The interface now states this and
       the outcome of a reset at the response edge.
     - ``+test=reset_pulse`` pulses ``rst_core_n`` 0 to 10 cycles after a SWAP
       write and checks STATUS after each response. A copy of the design with
       the action one edge later failed this run: a SWAP with the core in
       reset at the third edge after its acceptance was answered SLVERR and
       applied (run r07).
   * - DR-13
     - MATRIX0 and MATRIX1 acted at once. Changing rows (1,0) and (0,1) to
       (0,1) and (1,0) while samples flow left both rows at (0,1) between the
       two writes, so every block in that window carried Q on both outputs.
     - serious
     - MATRIX0 and MATRIX1 write a staged matrix. A MATRIX_COMMIT write copies
       all four values at once into the committed matrix, which each block
       copies as its first beat enters ``iq_matrix``. The model holds the same
       rule.
     - ``+test=matrix`` makes that change with the two staging writes blocks
       apart, and checks every block bit-exact against the whole old or the
       whole new matrix.
   * - DR-14
     - The stages that fail at 800 ps (rotators, weighting stages 4 to 6) lie
       upstream of ``iq_matrix``. A pipeline stage added there moves the
       block's matrix copy from T + 140 to T + 141 and the latency from 144 to
       145. The interface specifies the copy at T + 140, the locked bench
       holds it there, and the matrix run fails.
     - serious
     - A stage added for the grade keeps every schedule seen at the ports
       (page sampling at T + 69, matrix copy at T + 140), with its strobes
       taken from a token the right number of cycles earlier, and only the
       output latency may change. The readings of run r12 called for no
       stage: the grade synthesized at its own period and closed in layout
       with the RTL as released, so both grades share one RTL, one schedule
       and a latency of 144 cycles.
     - The locked bench, ``+test=matrix`` and ``+test=swap`` among its runs,
       passes at the grade's period in sign-off's ``bench`` check and in CI
       (``ci-signoff@1250``), and the grade's sign-off records the latency
       (run r14).
   * - DR-15
     - Core-to-cfg setup was +107.2 ps at 888.89 ps with ``clk_cfg`` 2.4 ps
       from ``clk_core``, which leaves about +18 ps at 800 ps. The clock tree
       stage accepted up to 30 ps between the two trees at the crossing
       registers, and its delay chain stops within half a BUFx4 step (14 to
       20 ps at FF, more at SS). A legal tree 15 to 30 ps off ends at +3 to
       -12 ps.
     - serious
     - At the grade the two trees are balanced within 8 ps at SS at the
       crossing registers. The clock tree and routing stages trim the end of
       the ``clk_cfg`` delay chain with smaller buffers where a whole buffer
       is too coarse, the final stage stops on a gap over 8 ps, and the clock
       tree and final stages report the crossing slack both ways.
     - The crossing reports of the clock tree and final stages
       (``reports/3_cts_crossings.txt``, ``6_final_crossings.txt``) in runs
       r13 and r14, a run with a limit of 0.5 ps that stopped at every stage
       (run r13), and sign-off's ``crossings`` and ``slack`` checks in both
       modes.
   * - DR-16
     - The slowest path of release 1.1 (799.0 ps) had +34.6 ps of slack at
       888.89 ps, so at 800 ps every endpoint with less than 89 ps fails:
       16 of the 24 arithmetic stages, 18 with a +10 ps aim, and control
       registers such as the inverse transform's swap lines.
     - serious
     - The readings cover every endpoint with less than 89 ps in release
       1.1, control registers included, and the decision on an added stage
       is taken from that count.
     - Run r12 tables the endpoints of the 1.1 layout timed at 800 ps by
       unit and stage (662 fail, 736 under the aim), the SLVT cells that
       would close them (2,058, 4.9%), and the grade's own layout before any
       change. The grade's stage balance table is in run r14.
   * - DR-17
     - A rotator's two stages hold about 1,440 ps of logic. Split three ways,
       each holds about 555 ps, while the other stages close at 735 to
       745 ps, so the spread is 180 to 190 ps against the limit of 160 ps.
     - serious
     - A cut chosen for the grade is rebalanced by moving logic across
       neighbouring stages, and the 160 ps spread is checked at placement
       before the cut is kept. No cut was needed (DR-14), so the grade keeps
       the stages of release 1.1.
     - The stage balance check at the grade's period on the routed layout,
       ``check-stages`` in the grade's own checks (run r14).
   * - DR-18
     - Every power group scales with the clock (cells 20.6 mW, register file
       tables 49.6 mW, the specified macro figures 20.0 to 22.3 mW), about
       100 mW before SLVT leakage, which puts the drop near 1.96% on VDD
       against the limit of 2%.
     - minor
     - The grade's grid is strengthened below M9 where the drop map shows the
       need: the drop peaked over the reorder banks, so the grade's macro
       grid adds M6 and M7 straps over the register files. The integration
       notes give the drop and the current per M9 strap of each grade.
     - Sign-off's ``ir`` check of the grade, the power split by group and the
       current per feed point (``make report-power``, ``make report-straps``)
       in runs r12 to r14.
   * - DR-19
     - Spare flip-flops marked don't-touch right after global placement, like
       the spare gates, are also clock tree sinks and chain members. The tree
       builder must move each sink's clock pin to a leaf net and stops on a
       don't-touch flop, and the scan restitch after the tree reconnects every
       chain flop's scan input and meets the same guard, so the clock tree
       stage stops in both grades.
     - serious
     - Only the spare gates and ties are don't-touch. The spare flops are
       fixed in place and held from each repair by name
       (``hold_spare_flops``), and freed again for the tree and the restitch.
       The change stage clears don't-touch on the cells it takes.
     - The final stage of both grades with spares (runs r15 and r18), the
       spare inventory after the clock tree and final stages, which also
       fails on a don't-touch spare flop (``make check-spares``), and the scan
       shift check through every chain with the spare flops in it
       (``check-scan``).
   * - DR-20
     - The restitch after the clock tree ends with a sweep that removes every
       buffer whose output drives nothing. Each register group's spare
       ``BUFx2`` has an open output on purpose, so all 30 would be removed on
       every build (or the stage would stop on them as don't-touch), and the
       frozen check could not see it, since its start database would lack
       them too.
     - serious
     - The sweep skips spare and don't-touch cells, no cleanup step removes a
       spare, and every stage counts the spares and stops on a loss.
     - The spare count of every stage's log and the spare inventory after
       the placement, clock tree, routing and final stages of both grades,
       seen to fail once on a database with one spare removed and once with
       one moved (``make check-spares``, ``check-spares-selftest``, run r15).
   * - DR-21
     - The data path's latency is fixed, so a fix must fit its stage. With
       cells up to 22 um from a group, one gate adds about 45 um of wire and
       80 to 100 ps at SS, against the worst slack of the arithmetic stages
       of +34 to +148 ps at the two grades, so a one-gate fix fails in most
       stages of the 1.25 GHz grade and the slower half of the other.
     - serious
     - Logic groups at about half the pitch (30 by 3, reach about 14 um),
       with x2 drive for the common gates, and an ECO slack map in the
       specification that gives every stage's and control group's worst
       slack in each grade against the cost of one spare gate measured in the
       rehearsal.
     - The spare reach of each grade in ``make check-own`` (13.4 um to a
       logic group and 22.3 um to a register group, limits 14 and 25), the
       rehearsal's measured cost (runs r17 and r18), and the generated map
       ``doc/eco_slack_map.rst`` (``make eco-map``).
   * - DR-22
     - With a centred pitch near 20 um, register grid columns at x = 133.0
       and 173.2 um fall in the strips beside the inner macros' pins (131.1
       to 135.1 um and 171.1 to 175.1 um) that are kept free for their input
       hold buffers. A move rule that avoids only macros and halos leaves four
       groups there.
     - minor
     - The move rule treats the hold-buffer strips as keep-outs too, and
       moves a group to the nearest free rows within 12 um.
     - The floorplan check's keep-out assertion over the spares in CI, seen
       to fail on a spare moved into a strip
       (``check-floorplan-selftest``), and the inventory check, which holds
       every moved group off the keep-outs (20 groups moved, run r15).
   * - DR-23
     - The released testbench already has twelve runs, the most that
       sign-off's design check accepts, so a new run for the zero outputs
       after reset fails the design check of both changed layouts. If every
       run instead commits the identity before its first sample, no run sees
       the committed matrix's reset value, and a lost reset on it survives as
       a mutant.
     - serious
     - The zero-output checks go into the patch of an existing run. The
       matrix run lets its first blocks pass with the reset matrix and expects
       zero outputs, valid on their schedule, before it commits.
     - The fixed testbench's twelve runs (design check 14 of 14), its
       coverage (100% of lines and branches) and mutants (27 of 30, 19 of 20)
       on the fixed design, and the fixed testbench seen to fail on the 1.3
       RTL in all twelve runs (``make fix1-bench-demos``, run r19).
   * - DR-24
     - The ECO slack map gives the configuration unit +53.3 ps at SS in the
       1.25 GHz grade, and one gate at the full reach costs 40.7 ps. An
       inverter and a NOR2 in series can cost about 81 ps, so a fix on a D
       pin near the unit's worst slack fails setup.
     - serious
     - The setup slack at each of the four D pins is read in both grades
       before the change lists are written, each gate in series is charged
       the full-reach cost, one NOR2 on the clear term and an inverted data
       bit already in the netlist is preferred, and a fix that does not fit
       is reported, not forced.
     - The readings before the change lists (276 to 431 ps at SS at the four
       D pins, so one NOR2 each), and the slack of each changed D pin before
       and after the change in both grades (``make fix1-slack``, run r19).
   * - DR-25
     - After a full reset, firmware writes MATRIX0 alone and commits. In 1.3
       the unwritten row held the identity, so the Q outputs carried the
       sample. In 1.4 that row commits as zero, so every Q output is zero,
       while the plan claimed that every block after a commit matches 1.3.
     - serious
     - The interface states that a row not written since a full reset
       commits as zero, so firmware writes both rows before its first commit,
       and the patched runs stage both rows.
     - The matrix run's one-row commit check in the fixed testbench, and the
       interface's matrix update section and its section on release 1.4.
   * - DR-26
     - The plan called the gate that drove the old function a new spare once
       its inputs were tied. The flow knows spares by name, so a later change
       list that takes it stops, and tying its inputs needs a tie cell that
       the change list takes.
     - minor
     - The cut gate is not counted as a spare. Its inputs stay connected and
       its output drives nothing, as each change list records.
     - The spare count of each changed layout with the taken spares marked
       used (``fix1-spares``: 86 free ``NOR2x2``, no other kind used), and
       the change lists' comments.
   * - DR-27
     - At N = 128, counted from the RTL's parameters, a block's first new
       sample reaches the output after about 262 cycles, against the 184 that
       the timing-recovery loop budgets. The wait for x[64], the reorder
       delay and the commutator delays of the two transforms alone take about
       181 cycles, so no pipelining reaches the budget.
     - serious
     - No derivative at N = 128. The derivative keeps N = 64 and its latency
       of 144 cycles.
     - The plan's derivative section (Derivative fdeq_lane_compact,
       Transform size), which says why N = 128 was set aside.
   * - DR-28
     - At N = 128 the cells of run r01, their scan flip-flops and the macros
       (10,966 um²) need a core of 21,088 um² at 52%, a die of 435.8 x
       51.03 um (8.5:1) at the base's height. That is about 12,700 um² per
       sample per cycle against 10,400 at N = 64, and the column widens by
       130 um.
     - serious
     - As DR-27. The derivative keeps every figure that the module sees and
       shortens the lane instead.
     - As DR-27.
   * - DR-29
     - The bench patch for N = 128 was too narrow. The released bench's
       latency limit of 184, its matrix copy cycle of 140, its expected-beat
       depth of 16,384 lines (the reset-pulse case needs 16,744) and its
       configuration depth of 1,024 words (the AXI ordering case needs
       1,088) all fail at N = 128.
     - minor
     - None needed, since N = 128 was set aside.
     - None needed. The derivative uses the bench of release 1.4 unchanged.
   * - DR-30
     - About 6,290 um² of cells reach global placement, and the derivative's
       rows hold about 10,355 um² once the macros, halos and taps are out, a
       uniform density of 0.61, or 0.65 with the hold-buffer strips blocked.
       With the base's density of 0.60 the derivative's first CI placement
       fails.
     - serious
     - The derivative has its own global placement density of 0.75, above
       its final fill.
     - ``place_density 0.75`` in ``flow/fdeq_lane_compact/setup.tcl``, the
       derivative's placement in CI (``place-ci@compact``) and its floorplan
       check (``check-floorplan@compact``), whose density item holds the
       level's setting above the uniform density of its placement (0.75
       against 0.672) and was seen to fail at 0.60 (run r20). On this
       machine the placer does not stop at 0.60: it warns and raises its
       target to the uniform 0.67.
   * - DR-31
     - Base outline figures are fixed in several checks and settings. The
       spare check expects 30 by 3 and 15 by 2 groups (750 cells) where the
       derivative has 26 by 3 and 13 by 2 (650). The base's feed points miss
       each of the derivative's 32 straps a net by 2.56 um, and five lie
       beyond its die. The view summary holds a width of 306.18 um, so
       ``make handoff`` of the derivative fails, and the floorplan check
       holds 6:1 and 52%.
     - serious
     - Every figure that follows from the outline is a setting of the level
       or is derived from its own layout, and the checks read them from the
       level.
     - The level table of the ``Makefile`` (outline, utilization, spare
       grids, supply file); the spare check, seen to fail on the base's 750
       spare cells; the feed points generated from the derivative's straps
       (``make supply-sources``) and held by sign-off's rebuilt check; the
       hand-off view summary and its self-test at 263.304 um; the floorplan
       check, seen to fail on the base's outline (run r20).
   * - DR-32
     - A channel between macro columns has rows about 16 um long, and a
       segment under 14 um loses its taps and its cells. A cut of 17% in
       proportion leaves the channels at about 13.3 um, blocks about
       1,300 um² more and raises the fill to about 82%. With the channels
       kept, the east band is the dense spot.
     - serious
     - The channels and the 48 um weighting strip keep their width, and the
       43 um come out of the west and east bands, split so that both hold
       their own units at the same fill.
     - The band split in ``flow/fdeq_lane_compact/floorplan.tcl`` (58.51 and
       75.03 um, each 78.8% full of its own units), and the density and
       congestion maps of run r20 (``make maps``).
   * - DR-33
     - The plan scaled the base's IR drop of 1.76% by an area ratio that it
       misstated, and counted 33 M9 straps a net where the pitch gives 32.
       The worst drop sits at the reorder banks, whose current and local grid
       do not change, so a scaling by area is the wrong model.
     - minor
     - The derivative's drop is read with the base's grid first, and its
       grid is set from that reading.
     - The IR figures of run r20 with the base's grid (attempt 1, sign-off:
       VDD 1.80% at reorder bank 1, VSS 1.56% at reorder bank 3) and with the
       grid of the release (attempt 3 and run r21, sign-off: 1.28% on each
       rail at reorder bank 3).
   * - DR-34
     - A shared outline rule, with the height fixed and the length from
       utilization, would give the base a die of 303.10 um at 52%, which
       misses its die area and its rebuild byte for byte.
     - minor
     - The derivative's length is an explicit setting of its level
       (4,876 sites), and both grades keep their 6:1 rule.
     - The checksums of both grades' layouts against run r19, in run r21.
   * - DR-35
     - The register groups whose spare flop takes ``clk_cfg`` stand at fixed
       grid positions. In the shorter core one falls in the west channel,
       23 um east of the west band, and another on a coefficient macro.
     - minor
     - Those groups are chosen after global placement, from the cells of the
       register grid that hold at least 8 ``cfg_axi`` registers.
     - The ``clk_cfg`` register groups chosen from the placed ``cfg_axi``
       registers (global placement log, run r20), and the spare check, which
       counts the spare flops by clock and holds each ``clk_cfg`` spare flop
       within 25 um of a ``clk_cfg`` register.
   * - DR-36
     - The derivative's RTL and bench are those of functional change 1, so a
       design and bench step of its own repeats one that CI already runs,
       and six more steps take CI from 14 to 19 minutes to about 19 to 25.
     - minor
     - CI reuses the design and bench result of functional change 1 for the
       derivative and adds only its placement, equivalence, early sign-off,
       floorplan and spare checks.
     - ``ci-signoff-fix1``, held to the derivative's design description by
       ``design-reuse-check``, and the derivative's ``place-ci``, ``eq``,
       ``early``, ``check-floorplan`` and ``check-spares-placed`` steps in
       CI; the CI time of the release commit in run r21.
   * - DR-37
     - The merged coefficient macros alias the pages. A write address of
       {write page, bin} on six bits keeps ``wr_bin[5:0]``, so a write of
       COEF_A[40] to shadow page 0 lands on word 40 of ``u_coef_hi``, which
       is live A[40] of page 1, and the shadow page never gets it. A read at
       {block page, word} with the ``block_page`` register weights word 0 of
       the first block after a swap, or after a core reset with page 1
       active, from the old page, because ``block_page`` takes the new page
       only at the end of the ``rd_first`` cycle.
     - serious
     - The macro is chosen by ``wr_bin[SLOT_BITS]``, the write address is
       ``{wr_page, wr_bin[SLOT_BITS-1:0]}``, and the read address is
       ``{read_page, rd_word[SLOT_BITS-1:0]}`` with the base's
       ``read_page``, which is ``page_next`` in the ``rd_first`` cycle.
     - ``+test=swap``, ``+test=core_reset`` and ``+test=pairing`` of the
       fixed testbench on the derivative's RTL, and ``check-rtl-compare``,
       which compares every output port of the 12 runs cycle by cycle with
       the compact's RTL, with its self-test, which must fail on a store that
       reads at ``block_page`` in the ``rd_first`` cycle.
   * - DR-38
     - CI takes 771 s (run r21) and already runs coverage and mutants once.
       A second coverage and mutants step for the derivative (the mutants
       check alone took 672 s in run r09) and six layout and pin steps bring
       it to about 20 to 25 minutes or more, over its aim of 20.
     - serious
     - CI runs the derivative's lock, design and bench checks and its
       placement, equivalence, early sign-off, floorplan, spare and pin
       steps. Its coverage, mutants and ``check-rtl-compare`` run in ``make
       signoff GRADE=sixmacro``.
     - The CI time of the release commit in run r23: 32 steps, 32 passed,
       in 1,167 s alone on the machine (1,920 s with the release run
       beside it).
   * - DR-39
     - The plan stood every macro against the south core edge, which the
       upper bank of a stacked pair cannot do. The floorplan check of every
       level fails a macro flush with neither core edge, requires the coefficient
       macros to alternate north and south and requires eight macros, so the
       derivative's check fails at its first run. Loosening those rules
       would drop them from the released levels' checks.
     - serious
     - The lower macro of each column is flush with the south edge and the
       upper bank stands on it, two halos above. Each level's settings list
       its macro slots (``macro_slots``), the floorplan check reads them, and
       the grades and the compact keep their eight slots and their rules.
     - The floorplan check reading each level's macro slots, on the
       derivative's placement in CI, and its self-test, which fails on a
       macro moved 5 um off its column. The check as released in 1.5 fails
       the derivative's placement (run r22). The checks of the grades and the
       compact pass on their eight slots.
   * - DR-40
     - The plan counted each merged macro at 6.0 mW, since it does the work
       of two. The base reads only the block's page, so an active base macro
       is already read in every cycle of the read window, and a merged macro
       adds only the shadow page's writes.
     - minor
     - The specification's 3.0 mW for each 64x64 macro applies unchanged in
       the locked limits, 14 mW for the six macros.
     - The derivative's sign-off drop with 14 mW of macros: 1.28% on VDD
       and 1.23% on VSS, whose worst spots lie at reorder banks 0 and 1, not
       at the coefficient macros (run r23).
   * - DR-41
     - The top accepts N of 32, 64 and 128, and at N = 32 both pages fit in
       one macro, but an assertion of N = 64 stops the derivative's trial
       synthesis at N = 32.
     - minor
     - The store accepts N up to 64, addresses with ``SLOT_BITS`` and stops
       elaboration above 64.
     - The derivative's trial synthesis at N = 32 (32,190 cells, run r22),
       and ``make synth-trials GRADE=sixmacro``, which fails unless N = 128
       stops at elaboration with the store's message.
   * - DR-42
     - The plan asked for 560 um² of band units in the corridor, which is
       band area and not cell area, and would fill its roughly 605 um² of
       rows to 93%. It gave the coefficient column's corridor as 16.9 um,
       where the macro's south halo falls outside the core and leaves about
       18.6 um of rows.
     - minor
     - About 400 to 480 um² of cells go to the corridor at the bands' fill.
       The floorplan counts the corridor over each side's columns to the band
       beside it, and the plan takes the corridor's depth from the floorplan
       (18.85 um and 69 rows over a coefficient column, run r22).
     - The band fill at the floorplan (77.7% in both bands) and the cells
       in the corridor after placement, 432.5 um² or 66.4% of its rows (run
       r22, attempt 3, ``make maps``).
