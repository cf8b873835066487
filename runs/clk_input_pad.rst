Hold cells of the clk-input pad
===============================

The top's route stage repairs hold on the clk inputs against a minimum input delay of
``AK_CLK_INPUT_HOLD_PAD``, which release 2.0 sets to -14 ps. On the released layout the flat timing check
reads the offset between the flat reference and the spine's at -4.0 ps, so the pad asks for about 10 ps more
hold on these inputs than flat timing needs. We counted the hold cells that this costs.

Method
------

The route stage was run again on copies of release 2.0's tree database (``build/alfalfa_knn/alfalfa_knn_cts.odb``)
with the pad at -14, -8, -4 and 0 ps, each in its own folder ``build/review/ak_pad14``, ``ak_pad8``,
``ak_pad4`` and ``ak_pad0``. Each folder also holds copies of the release's slow and fast tile views
(``tile_views/query_tile_ss.lib`` and ``query_tile_ff.lib``, equal to ``eco/release_2.0.sha256``). The stage
script ``flow/alfalfa_knn/route.tcl`` was called directly, with the variables of alfalfa_knn.mk that it
reads: ``TOP_RESULTS`` set to the run's folder, ``TOP_FLOW_DIR=flow/alfalfa_knn``,
``TOP_SDC=constraints/alfalfa_knn_1200.func.sdc``, ``TILE_LIB_SLOW`` and ``TILE_LIB_FAST`` on the copied
views, ``PLATFORM_DIR`` on the kit, ``TOP_THREADS=4`` and ``TOP_CLK_INPUT_HOLD_PAD``. Each run took about
16 s.

The hold repair names each cell it inserts ``hold<N>``. The two delay cells that the tree stage puts on
``rst_n`` (``hold_spine_rst_n_*``) are the flow's own and are counted apart. The count is
flow/alfalfa_knn/hold_cells.tcl, run like a stage script with ``HOLD_DB`` on the database and
``HOLD_REPORT`` on the report. It gives the repair's cells by master with their area, and those on the logic
from each input port to the first registers. With ``HOLD_EARLIER`` on the report of an earlier stage's
database, it also counts the cells added since. Here the earlier database is the tree stage's, which already
holds 110 repair cells (8.63 um2).

The run at -14 ps is the control. It gave the released routed top exactly: the same 1,968 repair cells by
name, and the same stage reports::

    route ss: WNS 90.8 ps, TNS 0.0 ps, hold 44.3 ps, 33181 cells, 72827.4 um2, utilization 65.8%, SLVT 8.2%
    route_fast ff: WNS 205.2 ps, TNS 0.0 ps, hold 17.3 ps, 33181 cells, 72827.4 um2, utilization 65.8%, SLVT 8.2%

Results
-------

.. list-table::
   :header-rows: 1

   * - pad
     - hold cells added by the route stage
     - their area
     - on input port paths
     - inserted on global routes, on extracted wires
     - top's hold at FF, setup at SS
     - cell area after routing
   * - -14 ps (release 2.0)
     - 1,858
     - 140.70 um2
     - 98
     - 1,675, 183
     - +17.3 ps, +90.8 ps
     - 72,827.4 um2
   * - -8 ps
     - 1,797
     - 135.96 um2
     - 57
     - 1,625, 172
     - +16.8 ps, +90.3 ps
     - 72,822.4 um2
   * - -4 ps
     - 1,779
     - 134.53 um2
     - 42
     - 1,605, 174
     - +17.4 ps, +91.3 ps
     - 72,820.2 um2
   * - 0 ps
     - 1,775
     - 134.00 um2
     - 38
     - 1,596, 179
     - +18.3 ps, +91.6 ps
     - 72,819.3 um2

Every hold cell is a BUFx2 or BUFx4 in LVT. Hold and setup are the top's own, on the flow's extraction, after
the constraints are read again with the specification's input delay of 0. Cells on the paths of input ports
are counted in the whole routed database, the tree stage's nine on ``scan_in`` included. By port, at -14 and
at -4 ps::

    -14 ps: cand_data 20, list_ready 20, query_data 11, query_valid 1, rst_n 18, scan_in 40
     -4 ps: cand_data 1,  list_ready 10, query_data 1,  query_valid 1, rst_n 6,  scan_in 25

The pad of -14 ps costs 79 hold cells and 6.2 um2 against -4 ps, under 0.01% of the top's cell area. Of
these, 56 sit on the paths of the clk inputs and the other 23 elsewhere. From -4 to 0 ps only four more go.
The top's hold and setup differ by less than 1.5 ps between the runs.

Derivative K16
--------------

The derivative's route stage was run the same way on copies of its tree database
(``build/alfalfa_knn_k16/alfalfa_knn_cts.odb`` of attempt A2, before the spine push-out of A3) in
``build/review/k16_pad14``, ``k16_pad6`` and ``k16_pad0``, with its own constraints
(``constraints/alfalfa_knn.func.sdc``) and tile views. The run at -6 ps, the derivative's pad, wrote a database
equal to the flow's own. Its tree stage holds 40 repair cells (3.00 um2).

.. list-table::
   :header-rows: 1

   * - pad
     - hold cells added by the route stage
     - their area
     - on input port paths
     - top's hold at FF, setup at SS
   * - -14 ps
     - 1,680
     - 126.41 um2
     - 45
     - +17.0 ps, +106.0 ps
   * - -6 ps (derivative)
     - 1,671
     - 125.29 um2
     - 27
     - +17.3 ps, +122.2 ps
   * - 0 ps
     - 1,658
     - 124.37 um2
     - 22
     - +17.0 ps, +120.9 ps

On the derivative a pad of -14 ps would cost 9 hold cells and 1.1 um2 over its own pad, and -6 ps costs 13 cells
over 0 ps. Its flat reference reads +1.1 ps on the signed-off layout, so the pad keeps 7.1 ps of guard there.

Not checked
-----------

The runs stop at the route stage. None was taken through the ECO and final stages or through sign-off, and
the flat timing check did not run on them. The offset that the check reads can move with the layout, and a
pad of -4 ps would leave no margin against the -4.0 ps of release 2.0, while -8 ps leaves 4 ps for 18 cells
more.
