Alfalfa-KNN integration notes
=============================

The cluster places one Alfalfa-KNN block per compute cluster. The block is a single hard macro, ``alfalfa_knn``,
that already contains its sixteen query tiles. This page says what cluster integration receives, how the block
is placed and fed, and what it expects from its neighbors. The ports, registers and protocols are in the
Alfalfa-KNN interface document.

Views
-----

``make`` builds every view from the repository (``make alfalfa_knn-views`` for the top's Liberty). They are not
committed. Sign-off extracts its own parasitics for each level, under ``build/signoff/NAME/parasitics/``.

.. list-table::
   :header-rows: 1

   * - view
     - top level
     - tile
   * - GDS
     - ``build/alfalfa_knn/final/alfalfa_knn.gds`` (tile GDS merged)
     - ``build/query_tile/views/query_tile.gds``
   * - LEF
     - ``build/alfalfa_knn/final/alfalfa_knn.lef``
     - ``build/query_tile/views/query_tile.lef``
   * - Liberty, per corner
     - ``build/alfalfa_knn/final/alfalfa_knn_{ss,tt,ff}.lib``
     - ``build/query_tile/views/query_tile_{ss,tt,ff}.lib``
   * - netlist
     - ``build/alfalfa_knn/final/alfalfa_knn.v``
     - ``build/query_tile/views/query_tile.v``
   * - SPEF
     - ``build/alfalfa_knn/final/alfalfa_knn.spef``
     - ``build/query_tile/views/query_tile.spef``
   * - SDC
     - ``build/alfalfa_knn/final/alfalfa_knn.sdc``, from ``constraints/alfalfa_knn.func.sdc`` and
       ``constraints/alfalfa_knn.shift.sdc``
     - ``build/query_tile/views/query_tile.sdc``, from ``constraints/query_tile.func.sdc`` and
       ``constraints/query_tile.shift.sdc``

Each Liberty view is written in a session that has only its own corner loaded, from the SDC without the
driving cells, so the fast view carries fast clock-to-output delays. The flat timing reports that the project's
checks write (``make checks``) read both levels' netlists with each tile copy's parasitics.

Placement and pins
------------------

The block is 370.872 x 305.910 um. It routes signals on M1 to M7, and M8 and M9 carry only its supply mesh.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, at the height of tile row 1
     - ``cand_*``, ``query_*``
   * - north, over column 2
     - ``list_*``
   * - east, at the height of tile row 1
     - AHB-Lite, ``hclk``, ``hresetn``
   * - south, around column 2
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``

The point buffer should sit against the west edge, because the candidate and query inputs have 420 ps of
budget outside the block. The gather unit may sit across the cluster, since the list outputs and ``list_ready``
have 470 ps.

Keep-out
--------

A 32 x 32 um area at (138.672, 10.800) to (170.672, 42.800) um holds no cell and no wire of the block on M1 to
M7. It is reserved for the die's thermal sensor and process monitor, which cluster integration places there.
The block's M8 and M9 supply straps pass over it, so the sensor's own wiring must stay on M7 or below. Spine logic
surrounds it on three sides, so the sensor sees the temperature of the block's busiest logic.

Power
-----

The supply enters through bump points on the M9 straps, which sign-off takes as ``power.sources`` in the top's
configuration: VDD and VSS each on a 40 um grid, the two rails offset by half a pitch. Each bump is a 16 um pad
centered on an M9 strap of its own rail, which it meets along 16 um of that strap. The static drop is
shared between the levels, 1.0% inside the tile and 2.0% in the top, against the 3% per rail of the
specification.

Clocks and resets
-----------------

``clk`` enters on the south edge and ``hclk`` on the east edge, and both are asynchronous to each other. The
block balances its own tree from the ``clk`` pin to every register of both levels, so the integration sees one
insertion delay at each clock pin. Both resets are synchronous and must meet their input budgets (``rst_n``
420 ps on ``clk``, ``hresetn`` 1.1 ns on ``hclk``) and their minimum lengths (32 ``clk`` and 8 ``hclk``
cycles). No false path may be set on either reset.

Scan
----

The block has 17 chains: chain ``i`` (0 to 15) runs through a share of the spine's ``clk`` registers and then
through tile ``i``'s two chains, and chain 16 holds the ``hclk`` registers. The chain lengths and their
polarities are in the flow's chain file (``build/alfalfa_knn/scan_chains.txt``). Shift runs at 10 ns on both
clocks with ``scan_en`` high, which opens every clock gate. ``scan_out`` is low whenever ``scan_en`` is low.
