Query tile outline at K = 20
============================

The specification measures tile utilization on the placed cells after the clock tree and its repair, taps
included and fill left out, so the ``K`` = 20 tile went through the clock tree at a provisional outline, and
the final one was sized from what it placed. The provisional core came from 2,450 um2, which is the synthesized
2,045 um2 grown by the 19.6% that the ``K`` = 16 trial added between synthesis and the clock tree.

::

    make QT=build/tile_flow/k20 FLOW_TILE_CELL_AREA=2450 query_tile-cts

    floorplan: die 49.410 x 88.560 um, core 324 rows of 895 sites
    place ss: WNS 42.8 ps, TNS 0.0 ps, hold 8.3 ps, 16318 cells, 2401.9 um2, utilization 56.8%, SLVT 13.1%
    cts ss: WNS 24.0 ps, TNS 0.0 ps, hold 20.2 ps, 16943 cells, 2484.9 um2, utilization 58.8%, SLVT 12.6%

The trial placed 2,484.9 um2 after the clock tree, 0.8 points over the target. On the ``K`` = 16 trial, repair
at global route then added another 0.8% of area (57.8% after the tree, 58.3% routed), which would have put the
routed tile over 58% even at an outline sized exactly for 58%. The core is therefore sized for 2,485 um2 at 58%
with 1.2% of room for that growth, which is the default in the tile's settings (``tile_cell_area`` and
``route_growth``). The aspect stays at the plan's 105 to 58 and the margins at 10 sites and 2 rows.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - core (um2)
     - area after the tree (um2)
     - after the tree
     - routed
   * - provisional, 2,450 um2
     - 49.410 x 88.560
     - 4,227.9
     - 2,484.9
     - 58.8%
     - not routed
   * - frozen, 2,485 um2 and 1.2%
     - 49.896 x 89.910
     - 4,336.3
     - 2,481.5
     - 57.2%
     - 57.6%

The frozen tile is 49.896 x 89.910 um (329 rows of 904 sites), and its abstract in the tile's views gives the
top level that size. The routed tile came out at 57.6%. A later change of the squarer in the distance pipeline
took the tile to 2,458.1 um2 after the tree (56.7%) and 57.1% routed, and the outline stayed as it was.
