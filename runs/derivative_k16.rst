Derivative K16
==============

The derivative is the released design with the sorter depth ``K`` at 16 and nothing else changed in function:
ports, registers, pin sides and pin order stay, a pass at a given ``k`` takes the same cycles, ``PARAM`` reads
K = 16 and the ``K`` register saturates at 16. Both levels are laid out anew at their own outlines, closed at
938 ps under the 1,066 MHz constraints, and signed off as ``query_tile_k16`` and ``alfalfa_knn_k16``. One source
tree serves both variants: ``make VARIANT=k16 TARGET`` builds the derivative into ``build/query_tile_k16`` and
``build/alfalfa_knn_k16``, and the released K = 20 levels still rebuild to the twelve digests of
``eco/release_2.0.sha256``. This record gives the trial and the outline it sets, the floorplan, each closure
attempt with its figures, the aims against their figures, power by unit against release 2.0, the scan hold
cells, and the answers to the review of release 2.0.

Runs were made in the repository's build folder at 8 threads. Attempts were judged by sign-off runs of the
timing and layout groups (``signoff run ... --only timing,layout --out build/so_k16_*``) and by the project's
checks on those runs (``make VARIANT=k16 CHECKS_TILE_OUT=... CHECKS_TOP_OUT=...``). The figures of the signed-off
layout come from the recording run ``make VARIANT=k16 signoff SIGNOFF_FLAGS=--record THREADS=8
AK_SIGNOFF_JOBS=8`` on ``c1c16e0`` (45 min 38 s), which ended with SIGNOFF PASS at both configurations. Every
own check passed in it but the bad case of the DRC window check, whose probe wire is drawn across the released
die (37 windows at its height, 35 on the derivative's), and which since runs with the released checks alone; the
release run repeats every figure (runs/release_2.1.txt).

Function at K = 16
------------------

``rtl/knn_pkg.sv`` takes ``K`` from ``KNN_K``, 20 unless the build defines it. Every width of the RTL is
written in ``K`` or in fixed field widths (``K_W`` of 5 bits holds 16 and 20 alike), and none broke at 16. The
synthesis script, the equivalence reference and the simulator take a variant's macros from ``RTL_DEFINES``, and
the derivative's design descriptions set ``KNN_K`` to 16. The model writes the derivative's cases into
``tests/cases_k16`` (``make cases-check`` writes both case folders again and compares them byte for byte), and
the testbench reads ``tests/cases`` at K = 20 and ``tests/cases_k16`` otherwise. Its workload run now fails a
measured pass of other than 32 queries and 4,096 candidates, and the fault ``workload_short_pass`` of the top's
configuration (a workload written with 2,048 candidates a pass) shows it failing. The testbench's diff against
release 2.0 is runs/bench_k16.diff, and it only adds lines, apart from the case paths, which read the same
files at K = 20. runs/function_k16.rst gives the function checks at K = 16, the mutant survivors and their
answers, and the runs that show ``PARAM`` and the saturating ``K`` register.

Trial and outline
-----------------

The trial ran the flow through the clock tree at the plan's estimate of 2,130 um2 of cells after the tree
(``make VARIANT=k16 QT=build/query_tile_k16_trial FLOW_TILE_CELL_AREA=2130 query_tile-cts``). Synthesis at K = 16
gave 12,187 cells of 1,769.4 um2 (worst -144.2 ps on ideal clocks at 938 ps). The utilization check on the
trial's tree read::

    PASS tile utilization: 57.61% (2118.0 um2 of 14298 cells, 756 of them taps, in a core of 3676.6 um2),
    within the 58% target, limit 58.5%; spares 20.3 um2 in 156 cells, 58.16% with them

The outline follows from the design's own cells after the tree, 2,118.0 um2 with taps and without spares,
by the rule of the released tile (setup.tcl), with its core aspect of 105 to 58 and its core margins of ten
sites and two rows:

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - core area at 58%
     - 2,118.0 / 0.58 = 3,651.7 um2
   * - rows
     - sqrt(3,651.7 x 105 / 58) = 81.31 um, 301.1 rows of 0.27 um, rounded up to 302 rows (81.54 um)
   * - sites
     - 3,651.7 / 81.54 = 44.78 um, 829.3 sites of 0.054 um, rounded up to 830 sites (44.82 um)
   * - die
     - 44.82 + 1.08 by 81.54 + 1.08 = 45.90 x 82.62 um, 3,792.3 um2 (goal 3,650 to 3,950 um2)

The die keeps release 2.0's aspect (82.62 / 45.90 = 1.800 against 88.83 / 49.41 = 1.798). The plan's estimate
of 45.4 x 84.2 um has an aspect of 1.855, taller than the released tile's, and the derivative follows the
released aspect, with 28 um2 less die.

Floorplan
---------

The tile keeps its pins on their edges in release 2.0's order, each chain pin level with its partner on the
other edge and the clock and stall at mid-height, spread over the shorter edges by the released floorplan
script, and it keeps its supply straps, two scan chains, clock gating and fifteen spare islands on a 3 by 5 grid. Each
island holds one gate fewer than the released tile's (no XNOR2), so the tile carries 141 spares and 15 tie
cells, 1.0% of its cells after the tree, with every point of the core within 11.0 um of an island.

The top keeps its slot grid with the spine in slots (2,0) and (2,1), column 2 at the tile's width (DK-1), the
keep-out with its escape, the pin sides, the seventeen chains and the clock tree topology. Its geometry follows
from the tile's outline as in release 2.0 (grid.tcl):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - derivative
   * - die
     - 368.226 x 300.510 um (1.225 to 1)
     - 347.436 x 281.340 um (1.235 to 1)
   * - slot pitch, channels
     - 61.344 x 99.360 um, 11.934 x 10.530 um
     - 57.888 x 92.880 um, 11.988 x 10.260 um
   * - keep-out
     - 137.376 to 169.376, 10.8 to 42.8 um
     - 128.736 to 160.736, 10.8 to 42.8 um (center at 41.7% of the width, north edge at 15.2% of the height)
   * - escape
     - 150.336 to 156.384 um
     - 141.696 to 147.744 um
   * - strips beside the keep-out
     - 8.7 um
     - 6.9 and 7.0 um
   * - top synthesis
     - 7,410 cells
     - 7,366 cells

The top's pins are mapped from the released plan by flow/alfalfa_knn/pin_plan_variant.py: each pin keeps its
edge, layer and order, and its distance from the nearer end of the region that it belongs to (row 1 on the west
and east edges, the spine on the north edge, the spine's strips west and east of the keep-out on the south
edge), moved to the next track away from that end, since the grids of 0.432 and 2.16 um are not whole numbers of
the M6 and M7 pitch of 0.064 um. The mapping of the released tile returns the released plan exactly, and it
fails on a tile too narrow for the south pins (``make check-pin-plan-case``). The spine's logic and its spare
islands are placed again around the keep-out by the released rules: the spine fill is 0.174, the fourteen
islands hold 106 spares and 14 ties, and the floorplan check holds all 100 targets of the placed top, with the
die's aspect (1.15 to 1.25) and the keep-out's place (center 40% to 44% of the width, north edge in the lower
fifth) now among them. Pictures: runs/query_tile_k16_layout.png (the tile's cells) and
runs/alfalfa_knn_k16_layout.png (the routed top, M3 to M7).

Closure attempts
----------------

Closure uses release 2.0's repair settings with synthesis and repair aimed at 938 ps (setup repaired to 0 ps
with spare slack given back, hold repaired with the kit's delay cells, port buffers kept), chosen by the
variant. Figures are sign-off's, from the named out folder, and flat figures are the project's checks on them.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - tile (setup SS, hold FF, skew, power)
     - top (setup, hold, power) and flat checks
     - verdict
   * - T1 and A1 (``so_k16_t1``, ``so_k16_a1``)
     - the released flow at the new outline, pad -14 ps
     - +21.0 ps, +12.5 ps, 9.29 ps, 3.281 mW; utilization 58.04%; 15,559 cells routed
     - +105.3 ps, +18.1 ps, 7.37 mW; flat setup +19.9 ps, worst case 73.1 ps, clk-input offset -1.2 ps
     - flat setup under the 25 ps aim of release 1.4, which the derivative does not carry (below)
   * - T2 and A2 (``so_k16_t2``, ``so_k16_a2``)
     - chains ordered by clock leaf after the tree; pad -6 ps from A1's offset
     - +20.7 ps, +13.6 ps, 8.96 ps, 3.249 mW; utilization 57.80%; 14,570 cells routed
     - +121.9 ps, +16.9 ps, 7.17 mW; worst case 81.8 ps
     - worst case over the 80 ps aim
   * - A3 (``so_k16_a3``)
     - the spine's earliest registers held back to 18 ps before the latest tile register
     - as T2
     - +121.1 ps, +17.2 ps, 7.10 mW; worst case 74.7 ps, clk-input offset +1.1 ps
     - every aim met; signed off

The flat setup aim of 25 ps is release 1.4's, no worse than release 1.3, and it belongs to the released tile,
which is repaired at 833 ps. The derivative's goals set hold alone (+10 ps at FF), so its flat setup is held
to the specification's positive slack, and the tile gives what it has beyond 0 ps back for area and power.

A2's worst case came from the spine: its registers spread about 70 ps by themselves, and the earliest, in
the broadcast head, came 55 ps before the tiles' earliest. Release 2.0's pull-in only moves the spine's latest
registers. The derivative's tree stage also holds the earliest back: a clock cell above the earliest spine
register that feeds no tile steps to its LVT twin or one drive size down (no smaller than BUFx8), and a step is
kept if the spine's latest register stays where it is and the shortfall under the target falls. 45 steps
took the spine's earliest late arrival from 410.8 to 421.1 ps on placement estimates, and the flow's spread of
both levels from 80.6 to 73.1 ps on the routed top.

The clk-input hold pad comes from the derivative's own flat measurement. A1 read the flat reference 1.2 ps
early against the spine's, and the pad of -6 ps keeps a guard of 4.8 ps on that. The signed-off layout reads
+1.1 ps, so the guard there is 7.1 ps. On the derivative's tree, a pad of -14 ps would have cost 9 more hold cells in the route stage
than -6 ps (1,680 against 1,671, 126.4 against 125.3 um2), and 0 ps 13 fewer (runs/clk_input_pad.rst).

Aims and figures
----------------

Every target of the specification and every aim of the derivative, from the recording run and its checks.

.. list-table::
   :header-rows: 1

   * - target
     - bound or aim
     - derivative
     - release 2.0 at 938 ps
     - check
   * - setup at SS with OCV and uncertainty
     - positive slack
     - tile +20.7 ps, top +121.1 ps, flat +20.6 ps
     - tile +107.0 ps, top +147.6 ps, flat +124.2 ps
     - tile and top sign-off, flat timing check
   * - stall register to every tile endpoint
     - positive slack
     - +172.2 ps worst (``u_tile_14``)
     - +252.4 ps
     - flat timing check
   * - hold at SS and FF
     - goal +10 ps at FF
     - tile +13.6 ps, top +17.2 ps, flat +13.6 ps (FF)
     - tile +12.0 ps, top +16.3 ps, flat +12.0 ps
     - tile and top sign-off, flat timing check
   * - pass of 32 queries and 4,096 candidates at k = K
     - under 4,186 + 4k cycles (4,250 at k = 16)
     - 4,223 cycles, no candidate stall
     - 4,239 cycles at k = 20
     - testbench ``test=workload``
   * - tile clock skew
     - goal 10.5 ps
     - 8.96 ps
     - 9.57 ps
     - tile sign-off
   * - block skew
     - 100 ps; aims worst case 80 ps, chain neighbors 10 ps, tile clock pins 25 ps
     - 16.5 ps in mean arrivals, worst case 74.7 ps, neighbors 3.9 ps, tile clock pins 7.5 ps
     - 20.2 ps, 73.9 ps, 3.8 ps, 6.3 ps
     - flat skew check
   * - ``clk``-input reference against the pad
     - at or above the pad
     - +1.1 ps against -6 ps
     - -4.0 ps against -14 ps
     - flat timing check
   * - SLVT share
     - at most 35% at each level and over the block
     - tile 10.7%, top 14.3%, block 10.9%
     - tile 13.7%, top 17.1%, block 13.9%
     - SLVT check
   * - static IR drop
     - 1.0% tile, 2.0% top, 3% in all
     - tile 0.119%, top 0.703%, sum 0.822%
     - tile 0.106%, top 0.631%, sum 0.738%
     - tile and top sign-off, IR sum check
   * - tile utilization after the tree
     - 58%, bound 58.5%
     - 57.80% (2,112.2 of 3,654.6 um2)
     - 58.35%
     - utilization check
   * - die of the tile
     - 3,650 to 3,950 um2
     - 3,792.3 um2
     - 4,389.1 um2
     - tile sign-off, goal
   * - outline of the top
     - about 1.2 times as wide as tall
     - 347.4 x 281.3 um, 1.235 to 1
     - 368.2 x 300.5 um, 1.225 to 1
     - floorplan check
   * - channels and gaps
     - at most 12 um
     - widest channel 11.99 um, widest gap by the spine 10.7 um
     - 11.93 um, 10.9 um
     - gap check
   * - tile port budgets
     - every hop 5 ps over its allowances
     - least tile-to-tile cover +8 ps, spine-to-tile +80.2 ps, tile-to-spine 31.2 ps
     - +8 ps, +68.3 ps, 33.0 ps
     - budget check
   * - power at the workload, TT
     - goals under release 2.0's (3.414 mW a tile, 62.16 mW in all)
     - 3.249 mW a tile, 7.10 mW in the top, 59.07 mW in all
     - 3.414 mW, 7.54 mW, 62.16 mW
     - tile and top sign-off, power breakdown check
   * - size
     - 25,000 cells a tile, 15,000 in the top (twice the plan)
     - 12,184 a tile, 7,347 in the top, 202,291 in all
     - 14,827, 7,391, 244,623
     - sign-off size check
   * - scan
     - two tile chains, seventeen top chains
     - 2 x 1,217 flops a tile; shifted through on the final netlists of both levels
     - 2 x 1,421 flops
     - scan shift check
   * - four-state reset
     - no unknown after reset
     - 0 unknown samples in all three variants at 938 ps
     - the same
     - reset check
   * - DRC, LVS, equivalence, gate-level simulation
     - clean
     - clean at both levels
     - clean
     - tile and top sign-off

Power by unit against release 2.0
---------------------------------

The power check compares each level's breakdown with release 2.0's tables (runs/power_2.0), both at TT on the
workload at 938 ps. The tile's sorter and its repair buffers give most of the saving: four entries fewer a
lane, and no repair at 833 ps behind the tree. The lanes' distance logic, which K does not size, stays.

.. list-table::
   :header-rows: 1

   * - tile unit
     - release 2.0 (mW)
     - derivative (mW)
     - change
   * - lane distance
     - 2.037
     - 2.052
     - +0.015
   * - clock tree
     - 0.637
     - 0.637
     - 0.000
   * - sorter
     - 0.173
     - 0.121
     - -0.052
   * - broadcast chain
     - 0.163
     - 0.144
     - -0.019
   * - repair buffers
     - 0.118
     - 0.063
     - -0.055
   * - port buffers
     - 0.098
     - 0.087
     - -0.011
   * - drain window
     - 0.063
     - 0.058
     - -0.005
   * - drain chain
     - 0.050
     - 0.038
     - -0.013
   * - hold buffers
     - 0.041
     - 0.019
     - -0.022
   * - configuration, reset and spares
     - 0.033
     - 0.030
     - -0.003
   * - tile
     - 3.414
     - 3.249
     - -0.165

.. list-table::
   :header-rows: 1

   * - top unit
     - release 2.0 (mW)
     - derivative (mW)
     - change
   * - sixteen tiles
     - 54.622
     - 51.977
     - -2.645
   * - clock tree
     - 2.041
     - 1.936
     - -0.104
   * - repair buffers
     - 1.468
     - 1.185
     - -0.283
   * - broadcast head
     - 1.301
     - 1.265
     - -0.035
   * - drain collector, list output, prefix sum
     - 1.876
     - 1.894
     - +0.018
   * - intake, registers, pass control, stall, reset
     - 0.670
     - 0.658
     - -0.012
   * - hold buffers and spares
     - 0.183
     - 0.156
     - -0.027
   * - block
     - 62.161
     - 59.073
     - -3.088

Scan hold cells
---------------

Release 2.0's tile carries 1,670 hold delay cells, 1,469 of them on scan hops between two clock leaves. A hop
between leaves loses 4 to 7 ps of hold to the derates on the clock path that its two flops do not share, and
stitching by location crosses a leaf on 72% of the hops (runs/scan_hold.rst). The derivative's tree stage
stitches the chains again leaf by leaf (flow/lib/scan_hold.tcl): the leaves are split south to north into two
chains of 1,217 flops, ordered down the clock tree along a short walk, and the flops of a leaf along a short
path. The order by location stays in ``scan_chains.txt`` for the placed tile's checks, and the order from the
tree on is ``scan_chains_cts.txt``, which the top, the hand-off package and the shift check read. The floorplan
check holds both chains and the shift check passes through every flop of both levels. Counted by
flow/query_tile/hold_cells.tcl:

.. list-table::
   :header-rows: 1

   * - mode
     - hop class
     - release 2.0, after the tree
     - release 2.0, final
     - derivative, after the tree
     - derivative, final
   * - shift
     - scan hop, one leaf
     - 0
     - 0
     - 0
     - 2
   * - shift
     - scan hop, two leaves
     - 285
     - 1,469
     - 1
     - 79
   * - shift
     - port input
     - 2
     - 4
     - 2
     - 5
   * - func
     - register to register
     - 5
     - 23
     - 0
     - 177
   * - func
     - port input
     - 77
     - 174
     - 79
     - 175
   * - func
     - port output
     - 0
     - 0
     - 0
     - 1
   * - all
     - total
     - 369
     - 1,670
     - 82
     - 439

Of the derivative's 2,432 scan hops, 2,294 stay on one leaf. The register-to-register cells rose from 23 to
177, as they did on the trial of the same stitching on release 2.0's tile (166): they come in the hold repair
on extracted wires, ahead of the index pipeline and the sorter entries' registers, whose inputs read at least
13.4 ps just before that repair against its 12 ps margin. We have not found why the repair inserts them; they
cost 0.019 mW of the tile's 3.249 mW together with the other hold cells.

Findings of the review of release 2.0
-------------------------------------

.. list-table::
   :header-rows: 1

   * - finding
     - answer
   * - tb/pending's two tile clock tree rows quote release 1.4's tile
     - Measured by flow/query_tile/clock_tree_figures.tcl (runs/tile_clock_tree_2.0.rst). Release 2.0's tile: 2,841
       of 2,842 registers six cells below the clock port and the ungated reset register five; 171 leaves of at
       most 36 registers and 78.2 um of routed wire. The derivative's: 2,431 of 2,434 six cells deep and three
       seven (below lane 1's valid gate); 139 leaves of at most 39 registers and 72.1 um. Both rows stay
       pending with these figures.
   * - run records name the build machine's cache folders
     - Every record under runs/ names build folders relative to the repository, and the sign-off excerpt and
       the DRC window check print relative paths.
   * - the flow loads only the LVT sequential library
     - Sign-off reads the kit's SLVT flop and clock-gate views at every corner: a copy of release 2.0's tile
       with 47 SLVT flops and one SLVT gate was timed, counted in power, simulated and passed LVS and DRC
       (runs/slvt_sequential.rst). At 833 ps the trim's missing twin meets the flow's 9.5 ps but costs 5.8 ps
       of setup, and SLVT flops on the 50 worst paths gain only +1.8 ps at sign-off, since those paths start
       at ports or end on clock-gate enables. Release 2.0's layout is unchanged.
   * - the -14 ps clk-input pad asks for more hold than needed
     - Release 2.0: 1,858 hold cells in the route stage at -14 ps against 1,779 at -4 ps, 79 cells and 6.2 um2
       (runs/clk_input_pad.rst). The derivative takes -6 ps from its own measurement: 9 cells fewer than -14 ps
       would have cost.

What was not run
----------------

The derivative has no 1,200 MHz grade. The attempts were judged by partial sign-off runs, and only the
recording run and the release run ran every check. The spine push-out is judged on placement estimates after
the tree, and only the flat skew check confirms it on the routed layout.
