Spare cells of release 1.2
==========================

Release 1.2 places islands of spare cells in both levels for metal-only fixes, with the function, outline,
pins and abstracts of release 1.1. The plan (Floorplan, Spare cells) gives the grid, the mix and the rules. This
record gives what the islands did to the layouts, and the three layouts of the tile that led to the clocking of
the spare flops. Unless a row names another run, 1.2 figures come from the recording run ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` on commit ``1225c1c`` and 1.1 figures from the release 1.1
run (runs/release_1.1.txt).

Islands
-------

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spares and tie cells
     - area
     - reach
   * - tile
     - 15, on a grid of 3 by 5 over the core
     - 156 and 15 (10 a island, 12 in the middle row)
     - 23.0 um2, 0.54% of the core
     - every point of the core within 12.0 um of an island
   * - top
     - 6 on a grid of 2 by 3 over the spine, 2 beside the keep-out, 6 at the loop-backs
     - 106 and 14
     - 14.4 um2
     - every point of the spine above the keep-out within 27.9 um; loop-back islands 4.1 to 4.2 um from the
       middle of their tile's loop-back pins

The floorplan check (``make query_tile-check``, ``query_tile-check-final``, ``alfalfa_knn-check`` and the final
top in ``make checks``) held every island's mix, ties, open outputs, fixed state, extent and reach on the placed
and the final layouts, and found no spare flop on a scan chain::

    PASS spares/count: 156 spares, target 150 to 160
    PASS spares/grid/r*: 15 islands in 3 columns and 5 rows, target 3 by 5
    PASS spares/reach: every point within 12.0 um of an island, farthest at (33, 36), target at most 15.0 um
    PASS scan/spares: 0 spare flops on a chain
    PASS final floorplan: 99 targets held, 0 wire and via shapes on the layers up to M7

Clocking the spare flops
------------------------

Three tile layouts were built before the one released, each judged at the clock tree and in sign-off.

.. list-table::
   :header-rows: 1

   * - spare flops' clock pins
     - tile clock tree
     - sign-off
     - taken
   * - on ``clk`` from the floorplan, taken as sinks by the tree builder (two flops an island, then one)
     - 235 buffers against 220 in 1.1, one leaf buffer for nearly every spare flop; clock tree power 0.653 mW
       against 0.555 (+18%, power breakdown check), tile 3.456 mW
     - PASS but for the record (power 3.8% over 1.1's)
     - no
   * - tied through the tree, then joined to the nearest ungated leaf
     - 219 buffers; branches of up to 22.6 um, on leaves that also clock sorter gates
     - ``clocks`` FAIL: slew at TT 99.5 ps at ``spare_r4c0_0/CLK`` (limit 60), 16 of 2,857 pins over
     - no
   * - tied through the tree, then joined to the clock net of the nearest flop, gated or not
     - 219 buffers; branches of 0.4 to 2.2 um (tile), 0.6 to 5.5 um (top)
     - PASS
     - yes

The second layout followed from the first, since a flop that joins an existing leaf costs one pin load. Its
failure came from the tile's own logic: nearly every flop of the tile sits behind a clock gate, so the ungated
leaves drive clock gates and are few (26 of 219), and the branches ran across the tile. The third joins a
spare flop to its nearest flop's net. A spare used by a fix that needs another clock is moved to a leaf nearby
in metal.

Effect on the layouts
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - tile setup, hold in sign-off
     - +41.3, +10.5 ps
     - +25.2, +8.8 ps
   * - top setup, hold in sign-off
     - +69.9, +9.1 ps
     - +77.4, +8.0 ps
   * - flat setup, hold
     - +39.2, +9.1 ps
     - +25.0, +6.0 ps
   * - tile clock skew (sign-off), block skew in mean arrivals, worst case
     - 10.5 ps; 19.6 ps, 75.3 ps
     - 17.1 ps; 30.5 ps, 86.4 ps
   * - tile utilization after the tree: own cells, spares, total
     - 58.49%
     - 58.21%, 23.0 um2, 58.75%
   * - tile cells and area in sign-off (spares included)
     - 16,984, 2,515.4 um2
     - 16,884, 2,515.5 um2
   * - hold buffers, tile clock tree and routing stages
     - 457, 779
     - 430, 672
   * - global routing congestion, tile and top
     - no overflow reported, no congestion report written
     - the same
   * - power at the workload: tile, top's own, block
     - 3.330, 7.17, 60.45 mW
     - 3.325, 7.17, 60.38 mW
   * - tile IR drop
     - 0.30%
     - 0.25%

The islands took fixed sites out of the rows before global placement, and placement, the tree and repair came
out differently from 1.1. The tile's worst setup paths are the same squarer paths of the distance pipeline as
in 1.1 (``delta`` to ``square_quarter``), 16 ps closer to the clock. The worst of them runs 21 um through 25
cells, none of them an island's, and its nearest island is 4.6 um away, so the loss comes from how that
squarer was placed and repaired, not from a detour round a spare. The thinnest hold is a top-level port path,
``scan_in[8]`` into the first spine flop of chain 8 (6.0 ps in flat timing, 8.0 ps in the top's sign-off). The
skews rose with the new trees, and were not traced further. Power stayed within 0.2% of 1.1.

Not checked
-----------

- No spare was used in a real fix, so no metal-only change was routed or signed off with ``[frozen]``.
- The skew rise (tile 10.5 to 17.1 ps, block worst case 75.3 to 86.4 ps) was not traced to its registers.
- Other island grids or mixes were not laid out; the mix changed once, after the review of the plan (design
  review R-34).
