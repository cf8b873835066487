Query tile IR drop from release 1.0 to 1.1
==========================================

Sign-off's static IR drop of the tile rose from 0.22% in release 1.0 to 0.30% in release 1.1, while the tile's
power at the workload fell from 5.136 to 3.330 mW. The cause is the tile's supply grid, and the 1.1 placement
only exposed it. The nine M5 strap pairs start 0.3 um inside the west edge of the core on a 5.4 um pitch, so
the last pair stops 4.6 um (VDD) and 4.8 um (VSS) short of the east row ends. Those row ends are fed from one
side only, over the 0.018 um M1 and M2 followpins. In 1.1 the placer put both lanes' distance pipelines into
that east band, and the worst node of each rail moved there. With one more strap pair in the band the tile
reads 0.17%, under 1.0's figure.

Figures are from the sign-off folders of the two releases (``ir/VDD.log``, ``ir/VSS.log``,
``power/instances.tsv``) unless a row names another run.

Where the drop sits
-------------------

.. list-table::
   :header-rows: 1

   * - rail
     - 1.0 worst node
     - 1.1 worst node
   * - VDD
     - 1.511 mV at (3.83, 56.43) um, between the straps at 1.03 and 6.43 um
     - 1.745 mV at (47.95, 48.33) um, 3.72 um east of the last strap (44.23 um)
   * - VSS
     - 1.459 mV at (3.89, 56.70) um, between the straps at 0.84 and 6.24 um
     - 2.126 mV at (47.82, 39.42) um, 3.78 um east of the last strap (44.04 um)

The rows run from 0.54 to 48.87 um. In 1.0 the worst node is in the interior, beside two clock leaf buffers
(``clkbuf_leaf_0__02923_``, a BUFx12f at 15 uW, and ``clkbuf_leaf_1__02875_``, a BUFx6f at 11 uW). In 1.1 it
is at the east row ends, beside the flops of ``g_lane[0].u_lane.u_distance.square_quarter``. The interior of
the 1.1 tile is better than 1.0's: its worst drop between two pairs is 1.29 mV on either rail, against 1.51 mV.
The average drop fell with the power (VDD 0.144 to 0.106 mV).

::

    1.0 VSS  Worstcase IR drop: 1.46e-03 V   Percentage drop  : 0.21 %
    1.1 VSS  Worstcase IR drop: 2.13e-03 V   Percentage drop  : 0.30 %

Which cells draw there
----------------------

The cell power of every instance east of the last VDD strap (x over 44.23 um, 9.5% of the row
length) was summed and split by unit with the rules of ``checks/power_breakdown.py``, in uW:

.. list-table::
   :header-rows: 1

   * - unit in the east band
     - 1.0
     - 1.1
   * - lane distance, lane 0
     -
     - 286.1
   * - lane distance, lane 1
     -
     - 184.4
   * - sorter, lane 0
     - 73.4
     - 8.5
   * - port buffers
     - 42.0
     - 32.0
   * - clock tree
     - 20.3
     - 31.4
   * - other
     - 9.2
     - 23.8
   * - band total
     - 145 (2.8% of the tile)
     - 566 (17.0% of the tile)

In 1.0 the distance pipelines sat in the west half of the tile and the band held lane 0's sorter, which
candidate admission has since made nearly idle. In 1.1 the distance pipelines, whose registers toggle on every
candidate, fill the east and south-east of the tile (see the power maps below). The current maps agree. Across
x = 44.3 um the VSS followpins carry 0.60 mA in 1.1 against 0.15 mA in 1.0, and the worst one (y = 39.42 um)
carries 37 uA against 16 uA for the worst one there in 1.0.

The other candidates were checked, and none explains the rise on its own:

- Local density is not higher. Within 5 um of the worst node, cells draw 240 uW in 1.0 and 149 uW (VDD) or
  154 uW (VSS) in 1.1. The worst row segment draws 35 uW in 1.0 and 23 to 26 uW in 1.1.
- No clock root or clock gate is near the worst node. Two BUFx12f leaves of 16 uW each are in the band
  (``clkbuf_leaf_1__02899_`` at (44.55, 39.42) and ``clkbuf_leaf_2__02899_`` at (45.58, 48.06) um). The first
  is on the worst VSS row but 0.5 um from its strap.
- The clock tree as a whole drew less in 1.1 (0.555 mW against 0.677 mW).

What differs is the length of the feed. A row segment loaded evenly and fed from one end over a length L
drops by about J L^2 / 2, and one fed from both ends over a span S by J S^2 / 8. With L = 4.8 um and S = 5.4 um
the east row ends see about three times the drop of an interior segment at the same current per micron. So a
band of 9.5% of the row length that holds 17% of the power gives the worst drop of the tile.

Fix: a tenth strap pair at the east end
---------------------------------------

``flow/query_tile/pdn.tcl`` gets one more M5 pair, placed two thirds of the way into the east gap and on the M5
track pitch of 0.048 um. The script derives it from the core width, so it follows the outline. In this tile the
new straps are at 47.256 um (VSS) and 47.448 um (VDD). Every cell is then within 1.7 um of a strap of its own
rail, and the nine existing pairs, the signal pins, the outline and the netlist stay as they were. The tile's
supply pins gain one shape a rail, which the top's grid reaches by query like the others.

The layout flow repeats only at a fixed thread count, so both layouts were built at 4 threads from clones of
``85d1130`` with empty build folders, one unchanged and one with the new pair (``make query_tile THREADS=4``).
The unchanged one gave a DEF identical byte for byte to the release 1.1 DEF, so its sign-off figures are those
of 1.1. Power and IR came from ``signoff run signoff/query_tile.toml --only power,ir -j 4`` (folders ``so_base``
and ``so_fix``), timing, grid and routing of the fix from ``--only slack,grid,routing`` (``so_fix_slack``),
DRC and the electrical checks from ``--only drc,electrical`` (``so_fix_drc``), and utilization from
``make check-utilization``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1 (= 4-thread baseline)
     - east pair
   * - ``ir_drop_pct``
     - 0.216
     - 0.304
     - 0.173
   * - worst drop, VDD and VSS (mV)
     - 1.511, 1.459
     - 1.745, 2.126
     - 1.173, 1.212
   * - worst node (um)
     - (3.8, 56.4) and (3.9, 56.7)
     - (48.0, 48.3) and (47.8, 39.4)
     - (36.5, 29.4) and (24.4, 41.6)
   * - power at the workload (mW)
     - 5.136
     - 3.330
     - 3.356
   * - setup and hold slack in sign-off (ps)
     - +27.0, +8.9
     - +41.3, +10.5
     - +52.0, +10.3
   * - utilization after the tree
     - 58.30%
     - 58.49%
     - 58.49%
   * - wire length (um)
     - 95,321
     - 95,359
     - 95,564
   * - DRC markers in the rules that stock blocks break (36 of 45 windows)
     -
     - 13,020
     - 13,558

::

    PASS  ir           2 of 2 items passed, 378 s
            note: static, with ideal supplies: VDD over its 10 pin shapes on M5; VSS over its 10 pin shapes on M5
    PASS  grid         7 of 7 items passed, 68 s
    PASS  routing      6 of 6 items passed, 106 s
    PASS  slack        30 of 30 items passed, 132 s
    PASS  electrical   13 of 13 items passed, 125 s
    PASS  drc          3 of 3 items passed, 460 s
    PASS tile utilization: 58.49% (2480.6 um2 of 17016 cells, 813 of them taps, in a core of 4241.0 um2), over the 58% target, limit 58.5%

With the pair in place the worst node of each rail is back in the interior, between two regular pairs, and no
node of the east band drops more than 0.82 mV. Placement is unchanged up to the clock tree, which came out 2 cells and
0.1 um2 smaller. Routing then changed, and power rose by 0.026 mW (0.8%). Most of that is the internal power of
flops spread over the tile (21.6 uW), not of cells in the band, so it is taken for the usual difference between
two routings, though it was not traced further. The tile stays under its 4.55 mW goal. DRC found no
violation, and the markers in the rules that stock blocks break rose by 538 (4%), which were not sorted by
place.

Release 1.2
-----------

The east pair is not in release 1.2. Release 1.2 keeps the tile's abstract exactly as 1.1's, and the pair adds
one M5 supply pin shape a rail to it (the pin list of ``PIN VDD`` and ``PIN VSS`` in the LEF). It waits for a
release that may change the abstract, and the tested change is kept as runs/query_tile_ir_east_pair.patch. The 1.2 tile, with its spare islands,
reads 0.248% in its recording run (``make signoff SIGNOFF_FLAGS=--record`` on ``1225c1c``), and its worst nodes
are again at the east row ends, so the cause stands:

::

    1.2 VDD: worst 1.627 mV (0.232%) at (47.547, 32.670) um, 3.31 um from the nearest of 9 straps
    1.2 VSS: worst 1.736 mV (0.248%) at (48.006, 48.060) um, 3.97 um from the nearest of 9 straps
    1.2: 3.325 mW placed, 0.534 mW (16.1%) east of x = 44.232 um

.. image:: query_tile_ir_1.2.png

Maps
----

.. image:: query_tile_ir_1.0_1.1.png

.. image:: query_tile_ir_fix.png

The pictures are generated by ``checks/ir_map.py`` from sign-off output folders. The top row holds one panel a
rail and run, with the worst drop in each 1 um bin, the M5 straps of that rail as white lines and the worst
node marked. The bottom row holds the cell power in each bin, one panel a run. Both rows keep one scale across
all panels. They were drawn with::

    python3 checks/ir_map.py --run 1.0=REL10/signoff/query_tile --run 1.1=REL11/signoff/query_tile \
        --east 44.232 --out runs/query_tile_ir_1.0_1.1.png
    python3 checks/ir_map.py --run BASE=so_base --run FIX=so_fix --east 44.232 --out runs/query_tile_ir_fix.png
    python3 checks/ir_map.py --run 1.1=REL11/signoff/query_tile --run 1.2=build/signoff/query_tile \
        --east 44.232 --out runs/query_tile_ir_1.2.png

where REL10 and REL11 are the build folders of the two releases. The script also prints each worst node, its
distance to the nearest strap and, with ``--east``, the power east of that x. It exits 1 on a folder that it
cannot read, as seen on an empty ``VDD.voltage.csv`` and on a ``--run`` without a label.

Not checked
-----------

- The top was not rebuilt on the tile with the new pair. Its grid will add M5 to M8 via stacks on the new
  straps, and the top's routing, DRC and IR were not run with them.
- Of the fix's sign-off only power, IR, slack, grid, routing, DRC and electrical checks ran, not the whole
  sign-off, LVS, antennas or the record. DRC saw the default draw of 36 windows only. The fix was not built at
  8 threads, the thread count of the recorded runs.
- The placer's reason for moving the distance pipelines east in 1.1 was not looked into. The fix does not
  depend on it.
- Centering the nine pairs in the core (an offset of about 2.5 um) would also shorten the east feed, but it
  moves every supply pin. It was not tried.
