Alfalfa-KNN design review
=========================

The plan was reviewed before design work started, by reading it against the requirements and working concrete
cases through it. A second review of the plan added the cases R-14 to R-17, and a review of the first
signed-off layouts the cases R-18 to R-25, and a review of the power changes of release 1.1 the cases R-26 to
R-29. The review of release 1.1 added R-30 and R-31, and a review of the spare-cell plan of release 1.2 (by a
separate review pass with no part in the plan, given only its section Spare cells and the requirements) the cases R-32 to R-37.
The review of release 1.2 added R-38 to R-42, and a review of the spare mapping of metal revision 1 (by a
separate review pass with no part in it, given only the plan's subsection Metal revision 1 and the requirements) the case R-43.
The review of release 1.3 added R-44 to R-48, which release 1.4 answers. The speed grade 1200 was reviewed
against the plan's section Speed grade 1200 and release 1.4's figures (SG-1 to SG-5), and the review of release
1.4 added R-49 to R-52, which release 2.0 answers. The derivative K16 was reviewed against the plan's section
Derivative K16 and release 2.0's records (DK-1 to DK-5), and the review of release 2.0 added R-53 to R-56, which
release 2.1 answers.
Each row gives the failing case, its
severity, the fix that the specification now carries, and the testbench run or layout run that covers it. Runs
are named by their plusargs in the testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A drain command for beat ``c`` returns from chain depths 1, 2 and 3 after 2, 4 and 6 cycles, so in a
       three-tile chain the far tile's window for beat 4 lands in the same output beat as the near tile's window
       for beat 8.
     - serious
     - The far end loops the broadcast output into the drain input, the command's tag travels back with the data,
       each tile windows on the tag it receives, and the collector delays the two-tile chains by two cycles.
     - ``test=knn``, ``test=ball``, ``test=random``: uneven lane counts checked beat by beat
   * - DR-2
     - With the query skid buffer free, the next pass's first query is taken 35 cycles into the current pass, so
       that pass measures about 8,400 cycles, and candidates held valid through drain see about 130 stall cycles.
     - serious
     - ``query_ready`` is low from the 32nd query beat to the pass's last list beat, candidates follow the 32nd
       query beat, and back-pressure is counted from each pass's first candidate to its last.
     - ``test=workload``: ``FIGURE pass_cycles`` and ``FIGURE cand_stall_cycles``
   * - DR-3
     - ``cand_valid`` drops for one cycle, the stall rises, and because the stall also froze the head's loading,
       the head stays empty and the stall stays high.
     - serious
     - The stall freezes only what lies downstream of the broadcast head, never the intake or the head's loading.
     - ``test=random``: random ``cand_valid`` and ``query_valid`` gaps and ``list_ready`` back-pressure, with a
       watchdog
   * - DR-4
     - With exclusive start offsets, a ball-query pass whose lists total ``8m + 3`` entries ends on a beat with
       five zero slots, so the last query's count cannot be told.
     - minor
     - Record entry ``q`` is the inclusive prefix sum ``E_q``, so ``E_31`` is the total.
     - ``test=ball``: a total that is not a multiple of 8, record checked against the model
   * - DR-5
     - A kNN pass after a ball-query pass with radius squared 10,000 would keep only points within 100.
     - minor
     - The radius is used in ball-query mode only.
     - ``test=knn``: a kNN pass with a small radius in the registers
   * - DR-6
     - Software writes ``RADIUS_LO``, a pass starts before ``RADIUS_HI`` is written, and the pass runs with half of
       each value. A sample during a handshake can also mix old and new bits.
     - serious
     - Writes change working registers only. ``COMMIT`` copies a complete set, the handshake sends it from a
       holding register, and a pass takes the newest complete set at its start.
     - ``test=commit``: commits racing a pass start at 32 offsets, writes during a handshake; ``test=random``
   * - DR-7
     - ``rst_n`` alone returns the ``clk`` copy of the configuration to its defaults while the registers still read
       the set values, and the next pass runs with the defaults.
     - serious
     - When either domain leaves reset the committed set is sent again, and ``query_ready`` stays low until the
       ``clk`` side holds a set received since its own reset.
     - ``test=reset_main``: ``rst_n`` alone in each of 24 cycles after a commit and in mid-pass, then a pass against
       the model
   * - DR-8
     - With reset synchronizers, a write in the second ``hclk`` cycle after ``hresetn`` is lost, and ``rst_n``
       falling mid-stream accepts up to three beats in reset.
     - serious
     - Both resets are synchronous at the pins with port budgets, and no synchronizer is built. The edge that
       first samples ``rst_n`` low clears every ready and valid output.
     - ``test=reset_main``, ``test=reset_fabric``: an access in the first cycle after each reset, ``rst_n`` in each
       cycle of a stream transfer
   * - DR-9
     - ``rst_n`` arrives mid-pass with the per-entry sorter gates closed, so entries and counts keep the old pass's
       values.
     - serious
     - Every clock-gate enable includes the reset.
     - ``test=reset_main``: reset in mid-pass with full sorters, then a pass with fewer kept entries; the
       project's four-state reset check
   * - DR-10
     - At 2,900 um2 of synthesized cells a 4,990 um2 outline reaches 67 to 77% after the scan swap and repair,
       against 58%.
     - serious
     - Utilization is measured on placed cells after clock tree synthesis and repair, and the outline is sized
       from a trial tile taken that far.
     - the tile layout runs and the floorplan check
   * - DR-11
     - A keep-out centered in a 52 um slot leaves 22 um of plain space on each side, against the 12 um limit.
     - serious
     - The spine spans slots (2,0) and (2,1), and its logic fills the space around the keep-out.
     - the floorplan check, which measures every plain gap
   * - DR-12
     - With 25 ps between tile clock pins and 40 ps inside a tile, a chain hop needs about 93 ps of hold at FF and
       about 770 hold buffers a tile.
     - minor
     - 10 ps between neighbors on a chain, balanced port registers in the tile, and the rest of the hold repair
       budgeted in the tile's area.
     - flat timing of the chain hops at FF
   * - DR-13
     - The cycle table left out the configuration beat, and priming the candidate skid buffer during the query
       load would cost back-pressure cycles.
     - minor
     - Candidates follow the 32nd query beat, and the specification counts every stage in ``L``.
     - ``test=workload``: ``FIGURE pass_cycles`` against the exact formula
   * - R-14
     - The plan's port table called both resets asynchronous. A constraint writer who follows it puts a false path
       on them, sign-off is clean with the reset paths untimed, and in silicon the pass controller's state bits
       can leave reset in different cycles.
     - serious
     - ``rst_n`` is timed on ``clk`` (input 420 ps) and ``hresetn`` on ``hclk`` (input 1.1 ns) in ``func``, with no
       false path from either.
     - both levels' early sign-off (``sdc`` and ``constrained``), and ``test=reset_main``, ``test=reset_fabric``
   * - R-15
     - ``hresetn`` alone clears the holding set while the ``clk`` side captures it, so some bits are captured old
       and some cleared, and a torn ``PASS_LEN`` can hang the next pass.
     - serious
     - The holding register is never reset and is loaded only while the handshake is idle. ``hresetn`` clears the
       request and leaves the data stable.
     - ``test=reset_fabric``: ``hresetn`` at 16 offsets after a commit; ``test=reset_both``: both resets in each of
       12 cycles of a handshake
   * - R-16
     - After ``rst_n`` alone the ``hclk`` side sends the working registers, which hold an uncommitted
       ``RADIUS_LO`` write, so the next ball-query pass uses a radius that nobody committed.
     - serious
     - The committed set is kept apart from the working registers and is what is sent after ``rst_n``. Only
       ``hresetn`` returns it to its reset values.
     - ``test=reset_main``: an uncommitted write, then ``rst_n`` alone and a pass against the model
   * - R-17
     - A commit during a handshake has nowhere to keep its copy. Copied late it mixes a newer ``RADIUS_LO`` with
       the old ``RADIUS_HI``. Copied at once it overwrites the holding set while the first send is in flight.
     - serious
     - Every commit copies into the committed set at once, the holding register is loaded from it only when the
       handshake is idle, and a new send starts if a commit arrived meanwhile.
     - ``test=commit``: a commit and a ``RADIUS_LO`` write during a handshake, at 12 offsets
   * - R-18
     - The tile's outline was sized from a trial tile before the squarer was recoded, so the frozen RTL placed at
       56.7% after the tree in 49.896 x 89.910 um, not at the specification's 58%.
     - minor
     - The outline is sized from the frozen RTL's 2,458 um2 after the tree at 58%: 49.410 x 88.830 um. Routing's
       additions, hold buffers included, come on top. The die shrinks to 368.226 x 300.510 um.
     - sign-off goal ``die_area_um2``, the utilization check
   * - R-19
     - The keep-out is enclosed by spine cells and by M1 to M7 wires on all four sides, so the sensor and monitor
       inside it can reach the cluster only through the block's own routing.
     - serious
     - A 6.048 um escape runs from the keep-out's south edge to the die's, with no cells and no wires of the
       block on M1 to M7. The integration notes say what is reserved and what passes over it.
     - floorplan check ``escape/*`` on every placed and final top, bad case ``floorplan_escape``
   * - R-20
     - The tile's chain budgets don't close across a hop: the sender may drive an output 938 - 600 - 28 =
       310 ps after its clock, while the receiver assumes that its input arrives by 300 ps, before any wire.
       Each level closes alone and only flat timing holds the hop. The spine's broadcast head reached the
       chains' first tiles about 370 ps after their clocks, against a 315 ps input budget.
     - serious
     - Each hop's budgets add up to the period less the uncertainty plus 15 ps of wire and neighbor clock
       difference: broadcast 525 ps out and 400 ps in, drain 610 ps out and 315 ps in, output minimum -10 ps,
       shift 5 ns each.
     - budget check (bad case ``budgets_short``), flat timing by hop class
   * - R-21
     - The flat skew check averages each register's early and late arrivals, which hides the spread that OCV
       adds.
     - minor
     - The check also gives the latest late arrival less the earliest early one over every register clock pin
       of both levels, at SS and FF with the derates in, and fails over 100 ps.
     - skew check (bad case ``skew_clock_derate``)
   * - R-22
     - Four control mutants survive every run: the ball-mode term of entry 19's comparison (top 95), the LIST
       terms of a tile's drain busy and drain command enables (top 105 and 106), and the reset term of entry
       15's clock-gate enable (tile 105). The mutation tool's own proof timed out.
     - minor
     - None in the design: no test can catch them, because none changes an output. Each is proved equivalent by
       k-induction, under stated facts of its context.
     - ``make formal`` (``ball_tail``, ``entry_reset``, ``drain_busy``, ``drain_command``, ``window_idle``), bad
       case ``drain_far_command``
   * - R-23
     - Every synchronizer resolves in exactly two cycles in simulation, so a crossing that works only with that
       latency, or that tears when one bit is a cycle late, passes the bench.
     - moderate
     - The synchronizer wrapper has a simulation model that takes each input change one cycle late at random,
       from the run's seed, and every bench run uses it.
     - ``test=crossing``, ``test=random``, ``test=reset_main``, ``test=reset_fabric``, several seeds each
   * - R-24
     - The four-state reset check releases both resets together only, and the bench never applies a reset alone
       at its minimum length from a random start state.
     - moderate
     - The four-state check runs three variants from X: both resets, ``rst_n`` alone during register traffic and
       ``hresetn`` alone with the streams offered. The bench applies each reset alone and both together at their
       minimum lengths from random start states, with an access in the first cycle after each.
     - ``make check-reset check-reset-case``, ``test=crossing`` (three seeds a level)
   * - R-25
     - The configuration handshake's no-tear rule had no proof.
     - moderate
     - An unbounded proof with a bounded check to 300 steps, both clocks at any phase and ratio of 2 to 4 (2 to 3 up to release 1.4), both
       resets at their minimum lengths.
     - ``make formal-handshake``, bad case ``handshake_hold_on_commit``
   * - R-26
     - A candidate is judged for admission while the one ahead of it enters the list in the same cycle, so the
       limit it was judged against is stale; a CONFIG beat's clear in that cycle empties the list, and a
       candidate judged full would be lost.
     - serious
     - A stale limit can only be higher, and a full list or count can only stay full, so a candidate held back
       would also be dropped by the sorter. A clear or reset admits every candidate, and the sorter makes its
       own full comparison on every admitted one.
     - ``test=knn``, ``test=ball``, ``test=random``, ``test=workload``, lists checked against the model; mutants
   * - R-27
     - The coarse sum of the squares' top bits rounds each square down, so it could read below a distance that
       is beyond the limit, or above one that is within it.
     - serious
     - Each square is rounded down, so the coarse sum never exceeds the distance's top bits, and only a coarse
       sum strictly above the limit's top bits holds a candidate back. Candidates near the limit are admitted
       and left to the sorter.
     - ``test=ball`` (distances around the 32-bit boundary of the radius), ``test=knn`` (equal distances),
       ``test=random``
   * - R-28
     - One index pipeline serves both lanes, so a lane with no query, or one that holds back a candidate, could
       take the index of another candidate.
     - moderate
     - The shared pipeline loads on every CAND beat, a superset of each lane's loads, and moves on in the same
       cycles as each lane's valid bits, so a lane's sum stage always finds the index of its own candidate.
     - ``test=knn`` and ``test=ball`` (passes with disabled queries), ``test=workload``; equivalence of the
       netlist with the RTL
   * - R-29
     - The control mutant that holds the admission's beyond-the-limit term at 0 (top 90) survives every run. With
       it every candidate is admitted, which costs power and changes no output, and the mutation tool's own proof
       did not finish.
     - minor
     - None in the design: no test can catch it, and its cost is power only, which the power goal of 4.55 mW a
       tile catches (admission took the tile from 5.136 to 3.388 mW, runs/, Power recovery at the workload). It is proved equivalent: from
       reset, with free inputs, stalls, clears and resets in both modes and the limit one cycle old, a lane at
       K = 20 and a copy with that term at 0 keep the same count and listed entries (``admission_limit``), and a
       copy that admits every candidate does too (``admission_every``), so admission never holds back a
       candidate that the sorter would take. Both are k-induction proofs on z3 under the facts of the
       ``ball_tail`` proof's context (k at most K, no query before the first clear).
     - ``make formal`` (formal/mutants/admission.sv), bad case ``tests/cases/admission_off_by_one.patch``, which
       both proofs fail at step 13
   * - R-30
     - The tile's static IR drop rose from 0.22% in release 1.0 to 0.30% in 1.1 while its power fell by 35%.
     - minor
     - The cause is the grid: the last M5 pair stops 4.8 um short of the east row ends, which hang on the M1 and
       M2 rails, and 1.1 placed both distance pipelines there. A tenth pair at the east end gives 0.17%, but it
       adds a supply pin shape to the abstract, which release 1.2 keeps as 1.1's, so it waits for a release
       that may change the abstract. With the islands, 1.2 reads 0.25%.
     - runs/, Query tile IR drop (maps drawn by ``checks/ir_map.py``); tile sign-off ``ir``
   * - R-31
     - ``make ci`` took 1,329 and 1,419 s on clean clones, over its 20-minute aim.
     - minor
     - Nothing ran twice. The four parts now run side by side, the function checks at low priority so that the
       proofs keep their cores.
     - runs/, CI time on a clean clone
   * - R-32
     - The spare flops, joined after the tree to the nearest ungated leaf, hung branches of up to 22 um on leaf
       nets that also clock sorter gates, and broke sign-off's 60 ps clock slew at TT (99.5 ps at
       ``spare_r4c0_0/CLK``), and the plan still said the tree builder balanced them.
     - major
     - Each spare flop joins the clock net of its nearest flop, gated or not (at most 2.2 um away in the tile and
       5.5 um at the top), and the floorplan check holds that distance. The plan says how they are clocked.
     - tile and top sign-off ``clocks``; floorplan check ``spares/connections``
   * - R-33
     - The floorplan check ran on the placed tile only, where the spare flops' clocks are still tied, and had no
       reach target for the top.
     - major
     - ``query_tile-check-final`` holds the final tile to the same targets, utilization aside, and the top's
       targets add a reach of 30 um over the spine.
     - ``make checks`` (final floorplan), CI's placed checks
   * - R-34
     - The islands held an AOI22, which the tile uses twice and the top never, and no AO32, the design's commonest
       gate, and nothing stronger than a BUFx2.
     - minor
     - An AO32x1 replaces the AOI22 at both levels, and the tile's middle row adds a BUFx4.
     - floorplan check ``spares/mix``
   * - R-35
     - The utilization check leaves the spares out of its 58.5% bound, while sign-off's placement figure counts
       them.
     - minor
     - Kept by the block owner's rule for release 1.2: the bound holds the design's own cells as in 1.1, and the
       spares' area and the total are reported beside it (58.21% and 58.75% after the tree).
     - utilization check; README table
   * - R-36
     - No procedure says how a fix uses a spare, and the loop-back islands' names (``spare_tile0_N``) read like
       cells inside a tile.
     - minor
     - The plan's section Using a spare and the integration notes give the procedure, and the loop-back islands
       are ``loopN``.
     - floorplan check ``spares/islands``
   * - R-37
     - One tie cell holds all spares of an island (up to 28 pins in the tile), so cutting the tie net during a fix
       could leave other pins open.
     - note
     - Kept: a fix routes the whole tie net again after cutting a pin, and the floorplan check verifies every tie
       connection on each layout.
     - floorplan check ``spares/connections``
   * - R-38
     - The flat skew check printed "chain neighbors 11.5 ps (u_tile_7 and u_tile_8, target 10 ps)" on release 1.2
       and passed, while the hop budgets rest on 10 ps between neighbors. The flow's neighbor ECO judged the pair
       on its own extraction, which puts it 3 ps closer than sign-off's.
     - major
     - The skew check fails on a miss of the neighbor target or the 25 ps tile-pin target. Metal revision 1 adds
       an open-ended 40 um branch to ``u_tile_8``'s clock leaf, which brings the pair to 8.4 ps at SS.
     - flat skew check and its bad case ``tests/cases/skew_neighbors_apart``; runs/, Metal revision 1
   * - R-39
     - The tile's skew rose from 10.5 to 17.1 ps and the block's worst case from 75.3 to 86.4 ps in 1.2, and the
       rise was not traced.
     - minor
     - Traced to the tile's tree shape on the placement that the islands left (runs/, Clock skew of release 1.2).
       The fix, sizing the leaves of the latest and earliest registers, needs new base layers and waits for
       the next layout release.
     - runs/, Clock skew of release 1.2
   * - R-40
     - The top's DRC ran on sign-off's default draw of windows (230 of 1,147), so a metal change could land in a
       window that no draw checks.
     - major
     - The DRC window check holds every window that the changed wiring crosses to a passing draw on the changed
       layout, and extra draws (``make drc-draw-SEED``) cover what the default draw leaves.
     - DRC window check and its bad case ``tests/cases/drc_window_unchecked``; runs/, Metal revision 1
   * - R-41
     - Some records said who summed or measured, where a record states what was done.
     - note
     - Records of release 1.3 are written impersonally.
     - runs/
   * - R-42
     - The tile's IR strap pair (R-30) and the skew fix (R-39) need new base layers, which a metal revision
       cannot give.
     - note
     - Both wait for the next layout release, and the README's weaknesses say so.
     - README
   * - R-43
     - The plan said that ``hrdata[4]`` and ``hrdata[24]`` read 0 for ``STATUS`` and ``PARAM`` in 1.2, but bit 4 of
       ``PARAM`` reads 1 (``K`` = 20). The mapping is right only because the ``STATUS`` term is 0 on a ``PARAM``
       read. The review found no fault in the function, clocking, reset, scan or timing of the mapping
       (16,384 input values through the gate equations against the patched RTL).
     - note
     - The plan's wording is corrected.
     - sign-off ``equiv`` and ``rtl`` of the changed top; the testbench's PARAM and STATUS reads
   * - R-44
     - A ``--seed 2`` draw of mutants left five control survivors outside the register slave unanswered, and four
       hand-made mutants of ``BUS_ERROR`` were answered by reasoning alone.
     - major
     - Three bench tests kill survivors 3, 15 and 33 (a main reset inside a fabric reset, a list sink that waits
       for valid, window tails into a fourth beat). Proofs show survivor 109 (``admission_none``) and the four
       ``BUS_ERROR`` mutants equal at the ports, the reset mutant under the minimum ``hresetn`` length; each
       proof has a bad case. The interface states the valid and ready rule that the waiting sink relies on.
     - ``test=knn``, ``test=ball``, ``test=reset_fabric``; ``make formal`` in CI; runs/, Mutant survivors
       answered for release 1.4
   * - R-45
     - ``make views`` did not write a constraint view again when only the commit in its header would change, so a
       stale view could be committed.
     - minor
     - Every text view depends on a stamp of its inputs' content and its header text.
     - sign-off ``rebuilt`` in the recording and release runs; runs/, Release 1.4, section Views
   * - R-46
     - The flow judged the top's neighbor skew on its own extraction, which put a 1.2 pair 3 ps closer than
       sign-off's, so the neighbor ECO passed a pair that sign-off failed.
     - major
     - A correlation of the flow's extraction with sign-off's on every top clock net and tile clock pin
       (``make alfalfa_knn-clock-correlation``). The ECO aims 3.1 ps inside the 10 ps target, the widest offset
       measured, and sizes every leaf by cost on the routed wires.
     - flat skew check (neighbors 4.9 ps at sign-off); runs/, Release 1.4, section Top clock tree
   * - R-47
     - An own check claimed DRC windows beyond sign-off's draw from draws of another build.
     - major
     - A release without a metal change relies on sign-off's own draw, made by the run itself. The DRC window
       check runs only when a metal revision is built, and then its extra draws come from that build.
     - sign-off ``drc`` in the release run; DRC window check and its bad case
   * - R-48
     - Some records of 1.3 said who ran a step.
     - note
     - The records of release 1.4 are impersonal.
     - runs/
   * - SG-1
     - One more distance stage makes the workload's pass 4,240 cycles, which the requirement allows and the
       testbench rejects, because the interface gives a clean pass exactly 32 + PASS_LEN + ceil(T/8) + 4 + 27
       cycles.
     - serious
     - The grade keeps every cycle count of the interface. No stage is added and no insertion takes two cycles;
       the grade closed without an RTL change.
     - the testbench, unchanged, in all four sign-off configurations (``test=workload``: 4,239 cycles at k = 20)
   * - SG-2
     - The outline has 10.9 um2 under the 58.5% bound after release 1.4 (2,470.1 of 2,481.0 um2 on the 1.4
       layout). The 1.4 flow at 833 ps took the tile to 59.31%.
     - serious
     - Setup repaired to 0 ps with spare slack given back for area, hold repaired with the kit's delay cells, and
       port buffers kept: 58.35% on the grade's layout, same outline.
     - utilization check and the tile's locked die area on the grade's layout; runs/, Speed grade 1200
   * - SG-3
     - The sorter entry enables had one fix only, and Vt alone does not shrink the gate's setup or its early clock.
     - serious
     - The SLVT trial on the 1.4 tile (every cell under 105 ps of slack swapped) gained 11.9 ps of the 64.6 ps
       miss. The grade's flow closed every path class at 833 ps without RTL changes, so no restructuring of the
       enables was needed.
     - runs/, Speed grade 1200 (trial, SLVT trial, path classes before and after)
   * - SG-4
     - ``rst_n`` had no 833 ps budget and, left at 420 ps, would miss its path into the configuration receiver.
     - serious
     - ``rst_n`` takes the streams' 375 ps in the grade's locked limits, and the main ``scan_in`` ports in
       ``func`` the same.
     - sign-off's port budget items on ``alfalfa_knn_1200``
   * - SG-5
     - The handshake proof let an ``hclk`` level last two or three half ``clk`` periods, and 2,500 / 833 is 3.0.
     - medium
     - The proof lets each level last two to four half periods, with a cover of a capture at four half periods a
       level, and the grade's testbench runs take the reset and crossing tests at 833 ps.
     - ``make formal`` in CI (the proof and two cases that must fail, one of them a minimum ``rst_n`` of 8
       cycles that only the widened range catches); ``test=reset_main``, ``test=reset_fabric`` and
       ``test=crossing`` at ``+period_ns=0.833`` in the grade's sign-off
   * - R-49
     - The committed sign-off excerpts (runs/query_tile_signoff.txt, runs/alfalfa_knn_signoff.txt) were still
       those of release 1.2.
     - minor
     - Excerpts of release 2.0's recording run for all four configurations, with their notes.
     - runs/, sign-off excerpts of release 2.0
   * - R-50
     - Power rose from 60.38 to 64.99 mW in release 1.4 with +0.14 mW a tile in the lanes untraced, while the
       SLVT share rose.
     - minor
     - Traced by kind and unit: +0.252 mW internal, +0.022 switching, +0.008 leakage a tile; the clock gate
       buffers, upsized delta registers and SLVT swaps in the distance logic. The power check now reports every
       unit by kind at both clocks.
     - runs/, Query tile power from release 1.3 to 1.4; power breakdown check at both grades
   * - R-51
     - The top's hold repair pads the ``clk`` inputs against -12 ps taken from one flat run.
     - minor
     - The pad is one make variable (``AK_CLK_INPUT_HOLD_PAD``) that the route stage and the flat timing check
       both read. The check measures on every build, at FF, the early clock arrival of the flat reference of the
       ``clk`` inputs against the spine register that the top alone takes, and fails where the offset falls below
       the pad. It failed the first 2.0 layout (-13.3 ps against -12 ps), the pad went to -14 ps, and the
       released layout reads -4.0 ps at both grades.
     - flat timing check at both grades; its bad case (``make check-flat-pad-case``, an offset of -14.0 ps) in
       CI
   * - R-52
     - The README quoted tile utilization as 58.16% after the tree where the utilization check printed 58.24%.
     - note
     - Every utilization figure names its stage and its measure (the utilization check, design's own cells, after
       the tree).
     - README, runs/, Speed grade 1200
   * - DK-1
     - Column 2 holds the spine and tile (2,2). A narrower tile in a column kept at the released tile's width
       leaves channels of about 15 um beside that tile.
     - serious
     - Column 2, spine included, takes the derivative's tile width, and the spine's logic and spare islands are
       placed again around the keep-out.
     - gap check (widest channel 11.99 um) and floorplan check on the derivative's top
   * - DK-2
     - Release 1.4's flow settings at 938 ps drew 3.607 mW a tile against release 2.0's 3.414 mW, so a
       derivative on them would draw more than release 2.0.
     - serious
     - Release 2.0's repair settings aimed at 938 ps, chosen by the variant; the power goals are release 2.0's
       figures at 938 ps.
     - power breakdown check and the power goals of ``query_tile_k16`` and ``alfalfa_knn_k16``
   * - DK-3
     - Narrowing the tile alone gives a die of about 1.1 to 1.
     - serious
     - The tile shrinks in both directions at release 2.0's aspect (45.90 x 82.62 um, 1.800 to 1), for a die of
       347.4 x 281.3 um (1.235 to 1).
     - the floorplan check's new aspect item (1.15 to 1.25) on both tops, and its bad case
       ``tests/cases/floorplan_aspect``
   * - DK-4
     - With the testbench out of the lock, a K = 16 workload written with 2,048 candidates a pass would pass the
       locked cycle goal.
     - serious
     - The workload run fails unless every measured pass has 32 queries and 4,096 candidates.
     - ``test=workload``; the fault ``workload_short_pass`` of ``alfalfa_knn_k16``, which must fail the bench
   * - DK-5
     - CI would judge only the derivative's function, so its outline, channels and utilization would first be
       judged in the whole sign-off.
     - serious
     - CI runs the derivative's function checks with coverage and mutants, both levels' flow through placement
       with sign-off's early judgement, the floorplan checks, equivalence, the reset check and the K = 16 proofs.
     - ``make ci-k16`` in CI, and its recorded time in the README
   * - R-53
     - tb/pending's two tile clock tree rows quote release 1.4's tile.
     - note
     - Measured on release 2.0's tile and on the derivative's by flow/query_tile/clock_tree_figures.tcl; the rows
       give both.
     - runs/, Query tile clock tree of release 2.0; runs/, Derivative K16
   * - R-54
     - Run records name the build machine's cache folders.
     - note
     - Records name build folders relative to the repository, and the scripts that write records print relative
       paths.
     - runs/
   * - R-55
     - The flow loads only the kit's LVT sequential library, and whether sign-off reads SLVT flops and clock
       gates was not known.
     - minor
     - Sign-off reads them at every corner. At 833 ps the trim's missing gate twin costs 5.8 ps of setup, and
       SLVT flops on the worst paths gain 1.8 ps, so release 2.0's layout stays.
     - runs/, SLVT flops and clock gates in the query tile (a copy of release 2.0's tile)
   * - R-56
     - The -14 ps ``clk``-input hold pad asks for up to 10 ps more hold than the released layout needs.
     - note
     - It costs 79 hold cells and 6.2 um2 at release 2.0's top against -4 ps. The derivative takes its own pad
       from its flat measurement (-6 ps).
     - runs/, Hold cells of the clk-input pad; flat timing check of the derivative

