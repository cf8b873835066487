Speed grade 1200
================

Release 2.0 closes one layout of each level at 833 ps (1.2 GHz) and signs it off under both speed grades' limits,
with release 1.4's RTL, testbench, outline, pins and pin order. The plan's section Speed grade 1200 gives the
grade's clocks and budgets. This record gives the trial that started the work, the attempts and their figures,
and the layout that release 2.0 signs off.

Trial runs were made in the build folder (``build/trial_938``, ``build/trial_833``) and the setting trials
in a scratch folder ``exp`` beside it, all at 8 threads unless a row says otherwise. Utilization figures are those
of the utilization check: the design's own cells and taps after the clock tree and its repair, spares and fill
left out, over the tile's core of 4,241.0 um2 (bound 58.5%, 2,481.0 um2). The figures of the released layout
come from ``make release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of ``22df542`` (runs/release_2.0.txt),
whose figures equal those of the recording run ``make -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8
AK_SIGNOFF_JOBS=8`` on ``a9242a4`` (the same sources), and the project's checks of both grades in that release
run (runs/checks_2.0.txt). Figures of the first 2.0 layout (tile skew 10.68 ps, block worst case 84.9 ps) come
from its recording runs on ``ca7f9d6`` (tiles) and ``b0683cd`` (tops).

Trial
-----

The release 1.4 flow was run on release 1.4's RTL with the grade's constraints, from synthesis through the
clock tree (``trial_833``), beside the same flow at 938 ps (``trial_938``), which rebuilds release 1.4's tile
exactly: its layout equals the digests of eco/release_1.4.sha256.

.. list-table::
   :header-rows: 1

   * - stage
     - 1.4 flow at 938 ps
     - 1.4 flow at 833 ps
   * - synthesis: cells, area
     - 14,514, 2,059.2 um2 (worst -119.9 ps)
     - 14,830, 2,079.3 um2 (worst -156.0 ps)
   * - placement, repaired: WNS, area, SLVT
     - +41.5 ps, 2,400.1 um2, 13.4%
     - +28.8 ps, 2,423.8 um2, 13.9%
   * - tree built, before repair: WNS
     - +13.7 ps
     - -27.0 ps
   * - after the tree's repair: WNS, hold at FF, SLVT
     - +39.7 ps, +5.6 ps, 15.5%
     - +25.7 ps, +6.4 ps, 13.8%
   * - utilization check
     - 58.24% (2,470.1 um2), passes
     - 59.31% (2,515.3 um2), fails the 58.5% bound

Timing was not what held the grade back: the 1.4 flow met 833 ps with margin after the tree. Area was. The
tile had 10.9 um2 left under the bound after release 1.4 (the 14.5 um2 of the plan's first estimate counted the
README's 58.16%, an earlier stage than the check's), and the 833 ps trial spent 45.2 um2: about 20 um2 more in
synthesis, 4 in placement repair, 12 in setup repair behind the tree (30 ps of margin, +0.7% of area against
+0.2% at 938 ps) and 451 hold buffers (+1.4%), most of them on scan hops from QN to the next SI.

Worst path classes
------------------

Worst setup slack by class (``make query_tile-path-classes``, flow/query_tile/path_classes.tcl), under the
grade's constraints. The first column times release 1.4's tile after its tree at 833 ps, the second the 833 ps
trial after its tree, and the third the released layout, routed and extracted.

.. list-table::
   :header-rows: 1

   * - class
     - 1.4 tile at 833 ps
     - trial at 833 ps
     - release 2.0, routed
   * - sorter entry gate enables
     - -64.6 ps (``distance[2]`` to entry 19's gate, lane 0)
     - +40.6 ps (``stall``)
     - +18.4 ps (``stall`` to entry 13's gate)
   * - distance pipeline (squarers and adder tree)
     - -62.5 ps (``delta[0][0]`` to ``square_quarter[0][29]``)
     - +38.1 ps
     - +16.1 ps (``square_quarter[1][1]`` to ``distance[24]``)
   * - sorter entries
     - -21.1 ps
     - +53.3 ps
     - +64.1 ps
   * - drain window, reset and identity ports
     - -55.5 ps (``tile_id[1]`` to ``next_group[6]``)
     - +28.6 ps
     - +12.2 ps (the same path)
   * - stall
     - -14.6 ps
     - +40.6 ps
     - +18.4 ps
   * - broadcast input hop
     - +152.7 ps
     - +159.7 ps
     - +158.8 ps
   * - drain input hop
     - +50.6 ps
     - +44.4 ps
     - +69.6 ps
   * - chain output hop
     - -6.3 ps
     - +32.5 ps
     - +33.3 ps

SLVT trial
----------

``make query_tile-slvt-trial QT=build/trial_938`` swaps every LVT cell with an SLVT twin whose worst slack at
938 ps is under 105 ps, on release 1.4's tile after its tree, and times the tile again at 833 ps::

    slvt_trial_before ss: WNS 40.4 ps, TNS 0.0 ps, hold 17.6 ps, 17080 cells, 2493.1 um2, SLVT 15.5%
    slvt trial: 683 of 10555 cells with an SLVT twin lie under 105 ps of slack at the release clock
    slvt_trial_grade_before ss: WNS -64.6 ps, TNS -4188.5 ps, hold 17.6 ps, SLVT 15.5%
    slvt_trial_grade_after ss: WNS -52.7 ps, TNS -1644.2 ps, hold 3.3 ps, SLVT 19.4%

Vt alone gained 11.9 ps of the 64.6 ps miss for 3.9 points of SLVT share, about 3 ps a point, and took 14 ps of
hold. Most cells on the worst cones were SLVT already, and the flops, the clock gates' setup and their early
clock do not change with Vt. The grade therefore could not rest on Vt swaps.

Attempts
--------

Each attempt below ran the tree and its repair again on the trial's placement (rows v1 to v9) or the whole flow
(the last rows), and is judged by the utilization check after the tree and the slack that the flow reports
there, on placement estimates.

.. list-table::
   :header-rows: 1

   * - attempt
     - change against the 1.4 flow at 833 ps
     - WNS after the tree
     - utilization check
   * - trial
     - none (setup margin 30 ps)
     - +25.7 ps
     - 59.31%
   * - v1
     - setup repaired to 10 ps
     - +17.4 ps
     - 58.96%
   * - v2
     - v1, hold repaired with the kit's delay cells (HB1xp67 to HB4xp67), which the general list bars
     - +17.4 ps
     - 58.66%
   * - v3
     - v1, slack beyond the target given back for area (``set_opt_config -spend_slack 1``)
     - +14.5 ps
     - 58.88%
   * - v4
     - v2 and v3
     - +14.5 ps
     - 58.58%
   * - v5
     - v4, then power recovery on all paths with slack
     - +4.8 ps
     - 58.58% (SLVT 8.7%: recovery swapped Vt, it did not shrink cells)
   * - v6
     - v4 with setup repaired to 0 ps
     - +4.7 ps
     - 58.54%
   * - v7
     - v6, then power recovery without Vt swaps
     - +4.7 ps
     - 58.54%
   * - v9
     - v6, area priced higher against period (``-area_per_period 0.5``)
     - +5.5 ps
     - 58.52%
   * - v8
     - v6, and slack given back for area in the placement repair too
     - +5.4 ps
     - 58.34%, passes
   * - s938
     - synthesis at 938 ps, layout at 833 ps
     - +26.6 ps
     - about 60.2% (placement repair spent more than synthesis saved)

The grade's flow takes v8: setup repaired to 0 ps behind the tree with spare slack given back for area in both
repairs, hold repaired with the delay cells in every stage, and every port buffer kept. The first whole build
with it failed sign-off's port buffer item (``tile_id[0]`` met logic with no buffer: the repair that gives slack
back had taken out a port buffer that gained no time), so every stage now keeps port buffers
(``set_opt_config -keep_port_buffers 1``). The released tile uses 1,670 delay cells for hold, 1,597 of them
HB1xp67.

No RTL was changed. Every path class meets 833 ps on the routed tile with the flow's changes alone (table above),
so neither the distance pipeline's registers nor the sorter entries' enables had a path named by the 833 ps
reports, and each change would have cost area that the outline does not have (one register stage of 70 flops
is 25 um2).

Tile clock skew
---------------

The grade's aim for the tile's own skew is release 1.4's 10.5 ps (sign-off's ``clock_skew_ns``, the spread of
every register's clock arrival). The repairs at 833 ps move more cells after the tree than at 938 ps, and the
leaves trimmed on placement estimates drifted.

.. list-table::
   :header-rows: 1

   * - attempt
     - tile skew at sign-off
   * - leaf trim band 3.5 ps after the tree, as in 1.4 (first whole build)
     - 12.49 ps
   * - band 2.5 ps
     - 11.33 ps
   * - band 2.5 ps, and the leaves trimmed again on global routes
     - 10.68 ps (first 2.0 layout)
   * - the global-route trim at 2.0 or 1.5 ps; a second trim after the tree's repair; the builder's skew bound at 0;
       setup repair without its clock tree changes (``-skip_last_gasp``)
     - no better on the flow's extraction (spread 11.4 to 11.9 ps against 11.4 ps for the first 2.0 layout)
   * - leaves trimmed on the routed tile's extracted wires
     - dropped: resizing a cell on a routed database drops its nets' wires from the extraction, so a leaf read
       up to 7 ps early after any size change, and the trim moved FF hold to +8.8 ps
   * - the leaves and the cells above them at both ends tried in every size, each trial routed again and
       extracted before it was timed
     - none narrower: every trial widened the spread, from 11.4 ps to between 11.8 and 37.0 ps on the flow's
       extraction, because routing the resized branch again moved its wires as much as the size did
   * - clock cells at the spread's ends swapped between LVT and SLVT on the routed wires (flavor trim, below)
     - 9.57 ps (released layout)

On the first 2.0 layout the two ends of the spread were the reset register (the only one with no clock gate
above it, on a branch of two buffers, 4.7 ps early) and ``k[4]`` of the configuration registers (behind
``u_config_gate``, 6.8 ps late), both on the same first-level buffer, and with them whole leaves within a
picosecond: the sorter entry 15 leaf of lane 1 at the early end, the query registers of lane 1 and the
configuration registers at the late end. Every try so far changed a cell's size, and a size changes the cell's
pins, so the routed wires had to be routed again and moved as much as the size did.

The seventh try changes no pin. An LVT clock cell and its SLVT twin share footprint and pins (their LEF
macros differ only in the threshold implant), so after the last extraction the route stage swaps the leaf or
gate buffer of one of the latest registers to SLVT, or of one of the earliest from SLVT to LVT, extracts again
and keeps the swap only if the spread of all registers' late arrivals narrows (``trim_leaf_flavors`` in
flow/lib/clock_trim.tcl). Each cell is tried once, clock gates are passed to their gate buffer (the flow loads
no SLVT clock gate view), and the trim stops at 9.5 ps on the flow's extraction, which read the released
layout 0.5 to 0.8 ps wider than sign-off's. A prototype on the routed tile of the first layout, timed on
sign-off's own parasitics, narrowed the spread from 10.94 to 10.67 ps with the first two swaps. Run without a
target on the flow's extraction, it went on through 16 swaps to 7.41 ps, but setup at 833 ps fell from +13.6 to
+10.0 ps, since every leaf made earlier takes time from the paths that end on it: hence the trim stops at the
target.

.. list-table::
   :header-rows: 1

   * - step of the flavor trim (route stage, flow's extraction at SS)
     - spread
   * - before the trim
     - 11.41 ps
   * - ``clkbuf_leaf_0__02900_`` (configuration registers) BUFx6f LVT to SLVT
     - 10.89 ps
   * - ``clkbuf_leaf_1__02897_`` (lane 1 query registers) BUFx12f LVT to SLVT
     - 10.66 ps
   * - ``clkbuf_leaf_0__02897_`` (lane 1 query registers) BUFx12f LVT to SLVT
     - 10.08 ps
   * - five more late leaves and three gate buffers at the early end, each tried and not kept
     - 10.08 ps (no narrower)

The latest registers left are those of ``u_offset_gate`` in lane 1's drain window, which hang on the clock gate
itself. At sign-off the tile's skew is 9.57 ps at both grades (goal 10.5 ps; release 1.4: 9.35 ps), with tile
setup +107.0 ps at 938 ps and +13.9 ps at 833 ps (+107.6 and +14.6 ps before), hold +12.0 ps at FF and power
3.414 and 3.834 mW as before (three clock buffers of 18,583 cells changed flavor).

Top level
---------

The top's flow closed 833 ps at once (flow WNS +78.8 ps after the final stage, hold +17.5 ps at FF), but the
first recording run failed the final floorplan check at both grades: the hclk spare flop of the island
``spiner1c1`` joined a clock net whose nearest flop stood 13.7 um away (reach 8 um), because the AHB-Lite
register block had moved on the new placement. The islands stay at release 1.4's places, so the hclk flops
were fenced instead.

.. list-table::
   :header-rows: 1

   * - try
     - hclk flops
     - final floorplan check
   * - recording run
     - placed freely with the spine
     - ``spiner1c1`` hclk spare 13.7 um from its net's nearest flop
   * - one box between the two east islands, east half of the spine
     - all 211 crowded the box's north end, by the AHB-Lite pins
     - ``spiner0c1`` hclk spare 26.9 um away; clk spares of both east islands 8.4 and 9.1 um away
   * - a box about each east island, east half of the spine
     - split between the boxes
     - hclk spares within reach; clk spares 8.9 and 9.3 um away, the clk flops pushed west
   * - a box east of each east island (released)
     - split between the boxes, the clk flops keep the island's west side
     - 100 targets held

With the fence the list output's scan hops lost 10 ps of hold in detailed routing (flow 9.9 ps at FF against
the 20 ps margin of the repair on global routes), so the top's route stage now repairs hold once more on the
extracted wires, to 12 ps, and routes the touched nets again. A margin of 20 ps there added about 1,000
buffers.

The fence reshaped the top's tree, and on that layout the flat checks missed two aims: the block's worst-case
skew read 84.9 ps (aim 80 ps) and the flat reference of the clk inputs led the spine's register by 13.3 ps at FF,
past the -12 ps pad of the route stage's hold repair. In flat timing the spine's registers arrived 15 ps after
the tiles' mean (393.1 ps against 378.4 ps at SS on the arrivals' mid values), and the tiles' earliest registers
at 372 ps, so the worst case ran from a tile's earliest register to the spine's latest. The cause is the tree
builder's insertion for a tile: it takes the tile view's ``max_clock_tree_path``, the latest register, 166.1 ps
at the middle slew against a flat mean of 147.9 ps from the tile's clock pin, and delays the spine's registers
to match it. On the routed top, the spine's registers hung on 11 levels of clock cells, with weak BUFx4 and
BUFx6f cells at levels 7 and 8 that only delay.

The spine pull-in (``pull_spine_registers`` in flow/lib/clock_trim.tcl, run in the top's tree stage) swaps the
clock cells that feed spine registers alone, no tile clock pin below them, from LVT to SLVT: on the latest
spine register's path, nearest the root first, each kept if the latest arrival does not grow and the mean falls,
until the latest spine register arrives no later than the mean tile clock pin plus the tile view's
``min_clock_tree_path`` (middle entry) plus the tile's skew aim of 10.5 ps. On placement estimates it moved the
latest spine register from 425.4 to 407.0 ps and their mean from 423.8 to 404.4 ps with 13 swaps (four BUFx24,
two BUFx16f, three BUFx6f and four BUFx4, on levels 5 to 9 of the tree). With the pad set to -14 ps in the
same run, the flat checks on the new layout read a worst case of 73.9 ps (mean arrivals 20.2 ps, tile clock pins
6.3 ps, neighbors on a chain 3.8 ps) and a clk-input reference offset of -4.0 ps against the -14 ps pad; flat hold
stays +12.0 ps and flat setup rose to +124.2 ps at 938 ps and +19.2 ps at 833 ps. The top's own setup rose from
+63.0 to +92.6 ps at 833 ps, since the spine's earlier clock gives its paths into the tiles more time; its hold
fell from +18.0 to +16.3 ps at FF.

Released layout
---------------

The layout that release 2.0 signs off under both grades, at sign-off (release run) and in the project's
checks:

.. list-table::
   :header-rows: 1

   * - figure
     - at 938 ps
     - at 833 ps
   * - tile setup, hold (FF)
     - +107.0 ps, +12.0 ps
     - +13.9 ps, +12.0 ps
   * - top setup, hold (FF)
     - +147.6 ps, +16.3 ps
     - +92.6 ps, +16.3 ps
   * - flat setup, hold (FF), stall
     - +124.2 ps, +12.0 ps, +252.4 ps
     - +19.2 ps, +12.0 ps, +147.4 ps
   * - tile skew (sign-off), block skew worst case (flat check)
     - 9.57 ps, 73.9 ps
     - the same
   * - clk-input reference against the -14 ps pad (flat check, FF)
     - -4.0 ps
     - the same
   * - utilization after the tree (check), SLVT share
     - 58.35%; tile 13.7%, top 17.1%, block 13.9%
     - the same
   * - static IR drop, tile and top
     - 0.106%, 0.631% (sum 0.738%)
     - 0.120%, 0.709% (sum 0.829%)
   * - power at the workload, TT
     - 62.16 mW (tile 3.414, top's own 7.54)
     - 69.77 mW (tile 3.834, top's own 8.43)

Sign-off ends PASS under the release bars at all four configurations in the release run, the bench with its
reset and crossing runs at 833 ps under the grade's configurations, gate-level simulation, equivalence, mutants,
DRC on sign-off's own draw of windows, IR drop, the goals (the tile's skew among them) and the record included.
The project's own checks pass at both grades (runs/checks_2.0.txt).

Notes from the release run (runs/*_signoff.txt): the equivalence of the tile is not a full proof on 81 of
8,731 compare points of the distance outputs, which rest on 20,000 random cycles; the tile's DRC deck ran on 36
of its 45 windows and the top's on 230 of 1,147, as sign-off draws them, with 20,749 markers in the tile in nine
rules and 110,706 in the top in 14 rules that stock blocks break too (not judged); the tile's control mutant
survivor 106 and the top's 90, 96, 107 and 108 of sign-off's draw are those that the mutant proofs answer in CI;
the RTL simulation took 33 to 35 s a configuration.

Aims against figures
--------------------

.. list-table::
   :header-rows: 1

   * - aim of the grade
     - figure
     - met
   * - setup at SS with OCV and uncertainty, 833 ps: tile, top, flat
     - +13.9, +92.6, +19.2 ps
     - yes
   * - hold at FF at least +10 ps: tile, top, flat
     - +12.0, +16.3, +12.0 ps
     - yes
   * - every cycle count of the interface
     - 4,239 cycles a clean pass at k = 20, the locked bench passing in all four configurations
     - yes
   * - area for all repair, restructuring and hold cells (10.9 um2 to the 58.5% bound)
     - 4.7 um2 spent: 2,474.8 of 2,481.0 um2, 58.35%
     - yes
   * - tile skew at most 10.5 ps
     - 9.57 ps
     - yes
   * - SLVT at most 35% at each level and over the block
     - tile 13.7%, top 17.1%, block 13.9%
     - yes
   * - block skew 100 ps; aims: worst case 80 ps, chain neighbors 10 ps, tile clock pins 25 ps
     - 73.9 ps worst case, 3.8 ps, 6.3 ps
     - yes
   * - hop budgets with 5 ps spare at each grade
     - least cover +8 ps at both grades
     - yes
   * - channels at most 12 um; IR drop shares 1.0% and 2.0%
     - 11.93 um; tile 0.120%, top 0.709% at 833 ps
     - yes
   * - power at the workload: 4.55 mW a tile, 80.0 mW the block
     - 3.834 and 69.77 mW at 833 ps; 3.414 and 62.16 mW at 938 ps
     - yes
   * - outline, die, pins, pin order, abstracts and pin table of release 1.4; every spare island as in 1.4, free
     - equal byte for byte; 15 islands a tile and 14 at the top at their places, all free
     - yes

Power at both clocks
--------------------

Power at the workload by unit and kind comes from the power breakdown check at both grades (``--kinds``,
build folder ``checks`` and ``checks_1200``). The tile draws 3.414 mW at 938 ps against release 1.4's
3.607 mW: internal 1.908 mW, switching 1.462 mW, leakage 0.044 mW (1.4: 2.102, 1.461, 0.044), since the grade's
flow leaves fewer SLVT cells (13.7% against 15.0%), repairs hold with delay cells and keeps no 30 ps of setup
margin behind the tree, which in 1.4 upsized the distance registers (runs/, Query tile power from release 1.3 to
1.4). At 833 ps the tile draws 3.834 mW (internal 2.146, switching 1.644, leakage 0.044), 12.3% more for 12.6% more
cycles a second, and the block 69.77 mW against the 80.0 mW goal. The top's own logic draws 7.54 mW at 938 ps and
8.43 mW at 833 ps (1.4: 7.28 mW at 938 ps; first 2.0 layout 7.46 and 8.33 mW), with the hold buffers of its
second repair on extracted wires and the spine pull-in's 13 SLVT clock cells.

What was not run
----------------

* No RTL attempt was run (distance pipeline registers, sorter entry enables), since no path class missed at
  833 ps once the flow's area settings were in (table above).
* The flavor trim was not given SLVT clock gate views, which would let it swap the gate of the latest
  registers left; it met the goal without them.
* No sign-off was run on the rebuilt earlier releases. Release 1.4's layouts were rebuilt from ``b3b36e2`` in
  the work on the first 2.0 layout and equal its digests; release 1.3's tile was rebuilt from ``4f8e832`` and
  equals its base digests; release 1.2's layouts, rebuilt from ``3b2d00f`` after the release run, equal the
  digests that 1.3 took of them, and releases 1.1 and 1.0 were rebuilt through their final layouts (README,
  Release 2.0).
