Top level on the K = 16 trial tile
==================================

The top went from synthesis to a routed, filled and merged layout on the views of the ``K`` = 16 trial tile
(45.738 x 82.350 um), before the ``K`` = 20 tile existed, to shake out the new stages: scan stitching at the
top, the clock trees, routing, fill and the GDS merge. The whole flow takes under two minutes on four
threads, because the top's own logic is only about 7,400 cells beside the sixteen tile macros.

The first routed top met timing (slow corner +44.2 ps, fast hold +6.9 ps, no router marker), but sign-off's
early run failed the check ``constrained``::

    fail endpoints/func: 26 endpoints are unconstrained: u_tile_0/scan_in[1], u_tile_1/drain_in_kind[0],
        u_tile_1/scan_in[1], u_tile_10/scan_in[1], u_tile_11/drain_in_kind[0] and 21 more

Both causes lie in the tile's timing view. The view is written under the tile's functional case analysis
(``scan_en`` at 0), so its ``scan_out`` pins have no arc, and the top's hop from a tile's ``scan_out[0]`` to its
own ``scan_in[1]`` is not timed in either mode. And ``drain_out_kind[0]`` is tied low inside the tile and has
no arc either, so the drain input of its upstream neighbor is left open in the ten tiles that are not at a
chain's far end.

The flow now writes the tile's timing views at the top (``flow/alfalfa_knn/tile_views.tcl``) from the tile's final
database with extracted wires, without driving cells and without the case analysis. Their clock-tree latency
agrees with the tile's own views, and ``scan_out`` gets its arcs from ``clk`` and ``scan_en``. The top's
constraints hold ``u_tile_*/drain_out_kind[0]`` at 0, which is what the tile drives. The early run then
passed all five of its checks.

A run of sign-off's layout and timing checks on the routed trial top failed one item, ``port_buffers``,
because the scan outputs were driven by their AND gates directly. Each scan output now has a buffer after
its gate.

.. list-table::
   :header-rows: 1

   * - run
     - slow setup (ps)
     - fast hold (ps)
     - early sign-off
     - layout and timing checks
   * - tile flow's views
     - +44.2
     - +6.9
     - FAIL, 26 open endpoints
     - not run
   * - top's own tile views, scan output buffers missing
     - +73.1
     - +8.5
     - PARTIAL, no failure
     - 8 passed, ``electrical:port_buffers`` failed
