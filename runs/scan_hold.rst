Scan hold by clock leaf
=======================

The tile stitches its two scan chains by location at global placement, before the clock tree exists, and the
released tile of release 2.0 carries 1,670 hold delay cells. This record counts them by mode and hop class,
shows why the scan hops need them, and gives a trial of a chain order by clock leaf that is set up once the
tree is built. The trial ran on a copy of release 2.0's placed tile (``K`` = 20) in ``build/scanhold/``.

Counting hold cells
-------------------

``flow/query_tile/hold_cells.tcl`` reads a tile database and counts every instance of the kit's delay cells
(``HB*xp67``), which only the hold repair may use, and every buffer that the repair named ``hold*``. The repair
also resizes some port buffers into delay cells, and these keep their port name, so the table gives them
apart as resized. Each cell is classified by what lies behind and ahead of it through buffers and inverters.
A cell ahead of a scan input belongs to shift mode, and is a scan hop when a flop's QN drives it, with the
hop's two flops on one clock leaf (the same net on both clock pins) or on two. Cells on ``scan_en`` and the
scan ports are shift mode too. The rest is functional, and a cell behind logic takes the start of the worst
early path through it to tell a port input from a register. The script runs like a stage, with the Makefile's
``FLOW_*`` settings::

    FLOW_IN=build/query_tile/7_final.odb $(PNR_RUN) flow/query_tile/hold_cells.tcl

Release 2.0's tile
------------------

::

    hold cells: mode   class                 leaf        inserted  resized  total
    hold cells: shift  scan hop              one leaf           0        0      0
    hold cells: shift  scan hop              two leaves      1469        0   1469
    hold cells: shift  port input            -                  2        2      4
    hold cells: shift  port output           -                  0        0      0
    hold cells: func   register to register  -                 23        0     23
    hold cells: func   port input            -                107       67    174
    hold cells: func   port output           -                  0        0      0
    hold cells: total                                                        1670
    hold cells: 2840 scan hops, 801 of them on one clock leaf
    hold cells: 1417 scan hops carry delay cells, 0 of them on one clock leaf

After the tree (``5_cts.odb``, margin 5 ps) the tile holds 369 cells, 285 of them on scan hops. The rest come
in routing, which repairs to 12 ps on global routes and again on extracted wires. Every delay cell on a scan
hop sits on a hop between two leaves. We timed every hop of the tree before any hold repair (the leaf-trimmed
tree, placement estimates, the worse of both corners):

.. list-table::
   :header-rows: 1

   * - hops
     - count
     - least hold slack
     - under 5 ps
     - under 12 ps
   * - on one leaf
     - 801
     - 13.7 ps
     - 0
     - 0
   * - between two leaves
     - 2,039
     - -3.3 ps
     - 59
     - 953

The skew of a hop alone does not explain this, since the trimmed leaves lie within a few ps of each other and
the hops whose capture is later than the launch are about half on either kind. The difference is the
unshared clock path. A hop on one leaf shares its clock path down to the leaf, so the 5% derates cancel on
it. Most hops between leaves part high in the tree, with 90 to 130 ps of unshared path at the fast corner
(both sides together), and the derates take 4 to 7 ps of hold slack from them. The order by
location crosses a leaf boundary on 72% of its hops, because a serpentine over the rows cuts through the
leaves' clusters.

Order by clock leaf
-------------------

``scan_hold_restitch`` in ``flow/lib/scan_hold.tcl`` runs in the clock tree stage, after the leaf trim and
before any repair. It traces both chains from their scan inputs, groups all their flops by the cell that
drives their clock pin, and parts the leaves from south to north into two chains of 1,421 flops, so that
only the leaf at the middle is split. Each chain then starts at its scan input and ends at its output gate,
which stay where they are. The leaves follow the tree: the subtrees under the root, then under each clock gate,
and so on down, each level ordered along a short walk (nearest neighbor, then two-opt) between the previous
group and the next. Inside a leaf the flops follow a short path in the same way. The scan inputs are then
connected anew, buffers and inverters that no longer drive anything are removed, and the chain file is
written in the format of the stitch at global placement.

The order is off by default. With the setting unset, the clock tree stage with the new lines wrote a database
equal byte for byte to release 2.0's ``5_cts.odb``, and the same ``cts``, ``cts_fast`` and ``cts_tree``
reports.

We also tried, on a model of the orders over the tree's placement (``build/scanhold/proto.py``), to order the flops inside a leaf by falling
clock arrival. It doubled the hop length (13,841 against 6,780 um for the same walk with short paths inside
the leaves) and raised the hops captured more than 1 ps late from 83 to 113, because each hop into the next
leaf then runs from the earliest flop of one leaf to the latest of the next. A walk over the leaves by
location alone, without the tree's levels, left 164 hops between leaves with over 50 ps of unshared clock
path, against 87 with them, at 6,780 against 6,497 um.

Trial
-----

The clock tree stage ran on a copy of release 2.0's ``4_place.odb`` with the Makefile's settings (4 threads),
from a copy of the stage script with the order enabled, followed by the routing and final stages unchanged
(``build/scanhold/trial/``). The order itself reported::

    scan hold: before, 2840 hops, 801 on one clock leaf, 544 captured over 1 ps late, 13609 um of hops
    scan hold: after, 2840 hops, 2670 on one clock leaf, 70 captured over 1 ps late, 6559 um of hops, 19 idle buffers and inverters removed

Hop lengths are between cell centers and include the port and the output gate at each end. The 19 removed
cells were inverters on scan hops, 15 of them from placement repair. On the same tree before any repair, the
170 hops between leaves had at least 5.4 ps of hold slack and 30 of them under 12 ps, and the 2,670 hops on one
leaf at least 12.4 ps.

.. list-table:: Hold cells by mode and class
   :header-rows: 1

   * - mode
     - class
     - 2.0, after tree
     - trial, after tree
     - 2.0, final
     - trial, final
   * - shift
     - scan hop, one leaf
     - 0
     - 0
     - 0
     - 8
   * - shift
     - scan hop, two leaves
     - 285
     - 2
     - 1,469
     - 103
   * - shift
     - port input
     - 2
     - 2
     - 4
     - 4
   * - func
     - register to register
     - 5
     - 4
     - 23
     - 166
   * - func
     - port input
     - 77
     - 77
     - 174
     - 207
   * - func
     - port output
     - 0
     - 0
     - 0
     - 14
   * - all
     - total
     - 369
     - 85
     - 1,670
     - 502
   * - shift
     - scan hops that carry cells
     - 285
     - 2
     - 1,417
     - 106

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - release 2.0
     - trial
   * - cells and utilization after the tree
     - 17,309, 58.9%
     - 17,015, 58.3%
   * - cells and utilization, final
     - 18,583, 60.8%
     - 17,394, 59.0%
   * - setup slack, flow, final (SS)
     - 12.2 ps
     - 12.6 ps
   * - hold slack, flow, final (FF)
     - 12.4 ps
     - 14.5 ps
   * - detailed routing markers
     - 0
     - 0
   * - sign-off setup and hold slack at 833 ps
     - 13.9 ps, 12.0 ps
     - 13.0 ps, 14.4 ps
   * - sign-off setup slack at 938 ps
     - 107.0 ps
     - 116.7 ps
   * - sign-off clock skew
     - 9.57 ps
     - 9.97 ps

Sign-off figures of the trial come from ``--only slack,clocks`` on the 1,200 MHz grade's configuration and
``--only slack,electrical`` on the 1,066 MHz grade's, each with ``-D tile=build/scanhold/trial`` and its own
``--out`` folder, and all four checks passed. Release 2.0's come from its sign-off excerpts in ``runs/``.

The floorplan check (with ``CHECK_PLACEMENT_TARGETS=0``) passed on the trial's tree and final databases with
the new chain file, and found both chains of 1,421 flops from their scan inputs to their outputs, every scan
flop on a chain, no spare flop on one, and the file in the order of the netlist. The scan shift bench of the
checks ran in the simulator on the trial's final netlist::

    scan shift: 0 of 2 chains and 0 of 34104 flop states differ from the chain file, over 18473 shift cycles

With release 2.0's chain file on the same netlist it failed as it should, with 15,724 flop states differing.

Open points
-----------

The scan hops lost 1,358 delay cells, but the functional register-to-register class grew from 23 to 166, and
137 of these came in the repair on extracted wires. About a third sit on the index pipeline (``index_delta``
to ``index_square`` to ``distance_index``), which has no logic between its registers, and most of the rest
ahead of the sorter entries' distance and index registers. Every one of those register inputs read at least
13.4 ps of hold slack on the extracted wires just before that repair, against its 12 ps margin (timed on a
database saved at that point by a copy of the routing stage, ``build/scanhold/snap_trial/``). The repair
reported 3 endpoints under the margin and inserted 227 cells. We have not found why it pads paths that met
the margin.

The routed clock spread after the flavor trim was 10.85 ps in the flow's extraction against 10.08 ps for
release 2.0, and 9.97 ps at sign-off against 9.57. It stays under the aim of 10.5 ps, with less room.

Not run on the trial: a whole sign-off, the top level with the new tile chain file (its head lines, and so its
stitching, are unchanged), flat timing, and equivalence. The trial is release 2.0's tile at ``K`` = 20, and no
other sorter depth was built.
