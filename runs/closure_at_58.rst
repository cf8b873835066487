Closure at 58% with the keep-out's escape
=========================================

The first signed-off layouts left four faults that no check failed: the tile's outline was sized before the
squarer was recoded and placed at 56.7%, the keep-out had no way out for the sensor's wiring, the tile's chain
budgets did not add up across a hop, and the skew check averaged early and late arrivals. This record covers the
layout runs that closed them.

Outline
-------

The outline is now computed from the frozen RTL's 2,458 um2 after the tree at 58%, with nothing added for
routing: 325 rows of 895 sites, a core of 4,241 um2 and a die of 49.410 x 88.830 um (4,389 um2, inside the
specification's 4,300 to 4,410). On the new outline the tile places 2,465 um2 after the tree with the first
budgets (58.1%) and 2,472 um2 with the final ones (58.3%), because synthesis maps the input paths a little
differently under the new budgets. Routing then adds hold buffers on top, as the plan allows.

::

    floorplan: die 49.410 x 88.830 um, core 325 rows of 895 sites
    cts ss: WNS 17.5 ps, TNS 0.0 ps, hold 19.8 ps, 16826 cells, 2472.4 um2, utilization 58.3%, SLVT 11.5%
    route ss: WNS 21.7 ps, TNS 0.0 ps, hold 28.1 ps, 17570 cells, 2525.1 um2, utilization 59.5%, SLVT 10.9%

The first tile sign-off at the new outline passed every check but the record, with hold at +4.8 ps, on scan
paths from one flop's output to the next flop's scan input. Flat timing reads hold inside a tile a few ps worse
than the tile alone, so routing now repairs hold to 12 ps (``route_hold_margin``). The flow's fast-corner hold
rose from +5.1 to +8.7 ps for 383 more cells.

Escape
------

The die shrinks to 368.226 x 300.510 um, and the keep-out moves with the spine to (137.376, 10.800) to
(169.376, 42.800) um. A 6.048 um channel under its center, from its south edge to the die's, is cut out of the
rows with the usual 1.08 um halo and barred on M1 to M7, so that neither cells nor wires of the block, supply
included, enter it. The floorplan check measures it on the placed and the final top and fails on the committed
case ``floorplan_escape``, a spine with one cell and one M4 wire in the channel::

    FAIL escape/17.0,0.0,23.0,10.0/cells: 1 instances inside
    FAIL escape/17.0,0.0,23.0,10.0/wires: 1 wire and via shapes on the layers up to M7, first rst_n on M4

On the final top: ``PASS final floorplan: 46 targets held, 0 wire and via shapes on the layers up to M7``. The
widest plain gap by the spine is 10.5 um. The bump points did not move, because every bump of the 40 um pattern
still lies on the smaller die, and the top's M8 pairs follow the tile centers by construction.

Budgets
-------

The first new budgets (every chain input 315 ps, every output 610 ps) added up for the two chains, but the
budget check, run on the first top at the new outline, found three misses::

    FAIL port budgets: least tile-to-tile cover -85 ps (drain loop-back, func), least spine-to-tile spare
    -4.6 ps (stall spine to tile, func) ...

The loop-back at a chain's far end joins a broadcast output to a drain input, and the trial split of 525 and
400 ps for the broadcast chain left it 85 ps short. The stall reached ``u_tile_15`` 454.6 ps after the tile's
mean clock arrival, against 450 ps. On the older top the broadcast head reached the chains' first tiles about
370 ps after their clocks, against 315 ps. Each of these paths had ample flat slack, so the budgets, not the
layout, were wrong. The final split gives every chain output 610 ps, the broadcast input 400 ps, the drain input
315 ps and the stall 490 ps.

.. list-table::
   :header-rows: 1

   * - hop
     - first budgets (out + in)
     - final budgets (out + in)
     - needed
   * - broadcast, tile to tile
     - 610 + 315
     - 610 + 400
     - 925
   * - drain, tile to tile
     - 610 + 315
     - 610 + 315
     - 925
   * - loop-back, broadcast out to drain in
     - 610 + 315
     - 610 + 315
     - 925
   * - stall, spine to tile (measured arrival)
     - 454.6 against 450
     - 454.6 against 490
     -

On the rebuilt layouts, with flat timing on the hand-off package's netlists and SPEF::

    PASS flat timing: func hold 9.1 ps, func setup 22.0 ps, shift hold 9.1 ps, shift setup 777.9 ps, worst stall
    142.7 ps (u_tile_15), worst chain-hop hold 64.5 ps (u_tile_3 to u_tile_2, drain_in), 10 hop classes timed in
    their own modes
    PASS port budgets: least tile-to-tile cover +0 ps (drain loop-back, func), least spine-to-tile spare +23.4 ps
    (rst_n spine to tile, func), least tile-to-spine slack 44.2 ps (drain tile to spine, func hold)
    PASS clock skew: worst 23.8 ps (clk, func slow; limit 100 ps), worst case 83.9 ps (clk, func slow, latest
    late less earliest early; limit 100 ps) ...

The worst-case skew, 83.9 ps, is close to the 100 ps limit. It takes no credit for the common part of the tree,
so it overstates the skew that any one path sees.

Not run
-------

The top's trial sign-off ran while the testbench was being extended, and failed the design check on a system
task in the synchronizer's first simulation model, the levels check because the tile's run of the same hour had
failed on a half-edited testbench, and the record. Its layout, timing, DRC and IR checks passed; without the
tile's own run the top's power and IR left out the tiles (7.06 mW). Whole sign-off of the final layouts is
recorded in runs/signoff.csv and in the table beside this file.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of ``33c6fdb`` with an empty build folder, on 8
threads, in 54 min 49 s: both flows, the hand-off text views, the tile's sign-off (14 minutes), the top's (38
minutes, DRC 37 of them) and the project's checks. Both levels ended with SIGNOFF PASS, and every own check
passed.

::

    SIGNOFF PASS query_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS alfalfa_knn: 30 passed; not applicable: frozen, antenna, faults, record
    PASS flat timing: func hold 8.9 ps, func setup 27.9 ps, shift hold 8.9 ps, shift setup 779.9 ps, worst stall
    140.6 ps (u_tile_15), worst chain-hop hold 58.9 ps (u_tile_3 to u_tile_2, drain_in), 10 hop classes ...
    PASS clock skew: worst 25.8 ps (clk, func slow; limit 100 ps), worst case 86.8 ps (clk, func slow, latest
    late less earliest early; limit 100 ps), tile clock pins 11.0 ps (target 25 ps), chain neighbors 8.9 ps ...
    PASS port budgets: least tile-to-tile cover +0 ps (drain loop-back, func), least spine-to-tile spare +20.4 ps
    (rst_n spine to tile, func), least tile-to-spine slack 39.1 ps (drain tile to spine, func hold)
    PASS tile utilization: 58.30% (2472.4 um2 of 16826 cells, 813 of them taps, in a core of 4241.0 um2), over
    the 58% target, limit 58.5%
    PASS IR drop sum: 1.628% (tile 0.216%, top 1.412%), limit 3%

.. list-table::
   :header-rows: 1

   * - figure
     - previous sign-off (``2e48169``)
     - this run (``33c6fdb``)
   * - tile outline
     - 49.896 x 89.910 um, 56.7% after the tree
     - 49.410 x 88.830 um, 58.3% after the tree
   * - die
     - 370.872 x 305.910 um
     - 368.226 x 300.510 um
   * - tile setup, hold (sign-off)
     - +18.6 ps, +6.7 ps
     - +27.0 ps, +8.9 ps
   * - top setup, hold (sign-off)
     - +73.7 ps, +8.1 ps
     - +63.2 ps, +9.0 ps
   * - flat setup, hold
     - +14.8 ps, +6.7 ps
     - +27.9 ps, +8.9 ps
   * - skew, mean arrivals and worst case
     - 27.4 ps, not measured
     - 25.8 ps, 86.8 ps
   * - IR sum
     - 1.71%
     - 1.63%
   * - power at the workload (TT)
     - 93.1 mW
     - 89.05 mW

The tile's utilization after the tree is 58.3% against the specification's 58%: the outline is the one that
58% gives on the frozen RTL's 2,458 um2, and synthesis under the final budgets maps 14 um2 more, which was
not taken out of the layout. The utilization check's limit of 58.5% allows for that.
