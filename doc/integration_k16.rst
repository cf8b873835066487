Alfalfa-KNN derivative K16 integration notes
============================================

The derivative K16 is Alfalfa-KNN with a sorter depth ``K`` of 16 instead of 20, for the accelerator's entry
product. It is one hard macro, ``alfalfa_knn``, holding sixteen query tiles (``query_tile``, ``u_tile_0`` to
``u_tile_15``) around the spine, as in release 2.0. Function, ports, protocols, pin sides, pin order, resets,
constraints and the AHB-Lite side are release 2.0's, and a pass at a given ``k`` takes the same number of cycles.
Both levels are laid out anew at smaller outlines and closed for the 1,066 MHz grade alone (``clk`` at 938 ps,
``hclk`` at 2.5 ns). There is no 1,200 MHz grade of the derivative.

This page gives what differs from release 2.0. Everything else, including the resets, the sign-off modes and
what the cluster must time, is as the Alfalfa-KNN integration notes give it for the 1,066 MHz grade.

Figures that follow a layout run carry a label (D1 for the derivative's package, D2 and D3 for its sign-off),
and Runs behind the figures at the end says which run each label stands for. Release 2.2 repairs the register
block and lays the derivative's top out again. Its tile, outline, pins and abstracts stay, and so do the figures
labelled here, but for the top's: setup +126.6 ps (release 2.1: +121.1 ps), hold +17.9 ps (+17.2 ps), power at
the workload 58.97 mW (59.07 mW), worst-case skew 68.5 ps (74.7 ps), flat setup and hold +20.6 and +13.6 ps (the
same), static IR drop of the top 0.703% (the same), from release 2.2's release run. The top's ``clk``-input hold
pad is -14 ps, against which the new layout reads its flat reference at -5.0 ps. ``PARAM`` reads 0x0210_2010.

Hand-off package
----------------

``make VARIANT=k16 handoff`` writes the derivative's package to ``build/handoff_k16`` (or to the folder given
as ``HANDOFF=``), from the layouts in ``build/query_tile_k16`` and ``build/alfalfa_knn_k16``. It has the same
kinds of files as release 2.0's package, and each file name carries the variant.

.. list-table::
   :header-rows: 1

   * - view
     - top level, in ``alfalfa_knn_k16/``
     - tile, in ``query_tile_k16/``
   * - layout
     - ``alfalfa_knn_k16.gds``, with the tiles' GDS merged in
     - ``query_tile_k16.gds``
   * - abstract
     - ``alfalfa_knn_k16.lef``
     - ``query_tile_k16.lef``
   * - timing views
     - ``alfalfa_knn_k16_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``query_tile_k16_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - final netlist, scan stitched
     - ``alfalfa_knn_k16.v`` (instantiates ``query_tile``)
     - ``query_tile_k16.v``
   * - parasitics
     - ``alfalfa_knn_k16.spef``
     - ``query_tile_k16.spef``
   * - constraints
     - ``alfalfa_knn_k16.func.sdc``, ``alfalfa_knn_k16.shift.sdc``
     - ``query_tile_k16.func.sdc``, ``query_tile_k16.shift.sdc``
   * - scan chains
     - ``alfalfa_knn_k16.scan.tsv``, ``alfalfa_knn_k16.scan_order.tsv``
     - ``query_tile_k16.scan.tsv``, ``query_tile_k16.scan_order.tsv``
   * - pin table
     - ``alfalfa_knn_k16.pins.rst``
     - ``query_tile_k16.pins.rst``
   * - spare cells
     - ``alfalfa_knn_k16.spares.tsv``
     - ``query_tile_k16.spares.tsv``

``timing/`` holds the flat timing of both levels (``flat_timing.rpt``, ``clock_skew.rpt`` and ``flat/``) and the
clock insertion at each corner (``clock_ss.tsv``, ``clock_tt.tsv``, ``clock_ff.tsv``). ``manifest.tsv`` lists
every file with its size and SHA-256, and the commit that the package was built from. The views are written as
release 2.0's are: each timing view in a session with only its corner loaded, the tile's with ``scan_en`` free,
and the constraints after the clock tree with every port budget counted from a named register clock pin, so
that they stand alone. Their headers name the derivative.

The text views (abstracts, timing views, constraints and the top's pin table) are committed under
``views/alfalfa_knn_k16`` and ``views/query_tile_k16``. ``make VARIANT=k16 views`` copies them there from the
package, and the derivative's sign-off compares the committed copies with the ones just built.

Names
-----

Only the file names carry the variant. Inside the files every module, cell and library keeps the design's name:
the LEF macros and GDS cells are ``alfalfa_knn`` and ``query_tile``, the Liberty cells are ``alfalfa_knn`` and
``query_tile`` in libraries such as ``alfalfa_knn_ss``, the netlists define modules ``alfalfa_knn`` and
``query_tile``, and the SPEF and constraints name the same designs. A product carries one variant, so a cluster
reads either release 2.0's package or this one.

Note that the two variants therefore cannot sit in one library, netlist or GDS without a renaming step. A flow
that needs both, for example to compare them, must rename every view of one variant consistently (LEF, GDS,
Liberty, netlist, SPEF and SDC, the tile's cell inside the top's views included) before reading them together.

Outline and pins
----------------

The block is 347.436 x 281.340 um, against 368.226 x 300.510 um for release 2.0, and keeps its aspect of about
1.2 to 1. The tile is 45.90 x 82.62 um (release 2.0: 49.41 x 88.83 um). Signals are routed on M1 to M7, and M8
and M9 carry only the supply mesh. Every pin keeps its edge, layer and order along the edge, so only the
positions move. The pins on the west and east edges are on M6, and those on the north and south edges on M7.

.. list-table:: Pin spans of the derivative and of release 2.0 (um, along each edge from its lower or left end)
   :header-rows: 1

   * - edge
     - pins
     - derivative K16
     - release 2.0
   * - west
     - ``cand_*``, ``query_*``
     - y 99.408 to 181.840, 117 of the 132 from 146.8 to 161.6
     - y 105.872 to 194.576
   * - north
     - ``list_*``
     - x 150.992 to 167.632
     - x 161.424 to 178.064
   * - east
     - AHB-Lite, ``hclk``, ``hresetn``
     - y 99.408 to 160.208
     - y 105.872 to 172.944
   * - south, west of the keep-out
     - ``scan_in[16:0]``, ``clk``, ``scan_en``, ``rst_n``
     - x 121.872 to 128.720
     - x 128.784 to 137.360
   * - south, east of the keep-out
     - ``scan_out[16:0]``
     - x 165.584 to 167.632
     - x 176.016 to 178.064

``clk`` enters on the south edge at x = 128.464 um, just west of the keep-out, and ``hclk`` on the east edge at
y = 146.896 um. The point buffer should again sit against the west edge, because the candidate and query inputs
have 420 ps outside the block. The table below is generated from the derivative's abstract and gives every signal
pin.

.. include:: ../views/alfalfa_knn_k16/alfalfa_knn_k16.pins.rst

The keep-out is the 32 x 32 um square from (128.736, 10.800) to (160.736, 42.800) um. Its escape channel runs
from the keep-out's south edge to the die's, from (141.696, 0.000) to (147.744, 10.800) um, 6.048 um wide as in
release 2.0. Both hold no cell and no wire of the block on M1 to M7, and the M8 and M9 straps pass over them, so
the sensor's own wiring must stay on M7 or below.

Registers
---------

The register map is release 2.0's. Two registers show the depth.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - derivative K16
     - release 2.0
   * - 0x004
     - ``K``
     - reset 16. A write of 0 stores 1, 1 to 16 are stored as written, and 17 to 31 store 16.
     - reset 20, and 21 to 31 store 20
   * - 0x018
     - ``PARAM``
     - 0x0210_2010: ``K`` = 16, 32 lanes, 16 tiles, ``REV`` = 2
     - 0x0210_2014: ``K`` = 20

The clamp acts on the field bits ``hwdata[4:0]`` alone, as in release 2.0, so a write of 0x20 stores 1 and a
write of 0x31 stores 16. ``PARAM.REV`` reads the same in both variants (2 from release 2.2), because the registers behave as the
Alfalfa-KNN interface document specifies for any ``K``. Software tells the variants apart by ``PARAM.K``.

Lists and pass length
---------------------

A pass still takes 32 queries and at most ``k`` neighbors a query, with ``k`` from 1 to 16. One pass therefore
sends at most ``LANES`` x ``K`` = 32 x 16 = 512 list positions, each a 16-bit candidate index, in at most 64 list
beats of 128 bits, followed by the four beats of the offset record. The offsets reach at most 512. A gather unit
that buffers a whole pass needs 68 beats (1,088 bytes), against 84 beats in release 2.0.

.. list-table:: A pass of 32 queries and 4,096 candidates at ``k`` = ``K``, with no gaps
   :header-rows: 1

   * -
     - derivative K16
     - release 2.0
   * - list positions, at most
     - 512
     - 640
   * - list beats and record beats
     - 64 and 4
     - 80 and 4
   * - cycles (32 + 4,096 + list beats + 4 + 27)
     - 4,223
     - 4,239
   * - requirement (under 4,186 + 4k)
     - under 4,250
     - under 4,266
   * - time at 938 ps
     - 3.96 us
     - 3.98 us

A pass at the same ``k`` takes the same cycles in both variants, so software that runs ``k`` of 16 or less sees
no difference in timing.

Port budgets
------------

The derivative is closed under the 1,066 MHz grade's constraints of release 2.0, so its port budgets are exactly
those of that grade. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF, and the
budgets count from the mean clock arrival at the spine's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func (max, min)
     - shift (max, min)
   * - ``cand_valid``, ``cand_data``, ``query_valid``, ``query_data``, ``rst_n``, ``scan_in[15:0]``
     - ``clk``
     - input 420 ps, 0
     - input 3 ns, 0
   * - ``list_ready``
     - ``clk``
     - input 470 ps, 0
     - input 3 ns, 0
   * - ``cand_ready``, ``query_ready``, ``list_valid``, ``list_data``, ``list_last``
     - ``clk``
     - output 470 ps, 0
     - output 3 ns, 0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``,
       ``scan_in[16]``
     - ``hclk``
     - input 1.1 ns, 0
     - input 3 ns, 0
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - output 1.1 ns, 0
     - output 3 ns, 0
   * - ``scan_out[16:0]``
     - ``clk``, ``hclk``
     - held at 0
     - output 3 ns, 0
   * - ``scan_en``
     -
     - held at 0
     - held at 1

The tiles' own budgets are also those of the 1,066 MHz grade (outputs 610 ps, ``drain_in_*`` 325 ps,
``bcast_in_*`` and ``scan_in*`` 400 ps, ``stall`` 490 ps, ``rst_n`` and ``tile_id*`` 450 ps).

Clocks
------

The block builds one balanced ``clk`` tree to every flop of both levels, 41,178 in all (1,994 in the spine),
and an ``hclk`` tree of its own to the register block. The cluster's tree must deliver each
clock to the block's pin earlier than to its own interface registers by the spine's mean insertion delay, which
the timing views also carry for a tree builder to read.

.. list-table:: Insertion delay from the pin, both levels flat (D1)
   :header-rows: 1

   * - clock, corner
     - mean over every register
     - mean over the spine's registers
     - spread of the registers' means
     - earliest to latest with 5% OCV
   * - ``clk``, SS
     - 381.6 ps
     - 373.1 ps
     - 20.2 ps
     - 343.6 to 419.4 ps
   * - ``clk``, TT
     - 289.2 ps
     - 283.2 ps
     - 16.5 ps
     - 260.7 to 318.5 ps
   * - ``clk``, FF
     - 236.3 ps
     - 232.3 ps
     - 16.1 ps
     - 211.8 to 261.5 ps
   * - ``hclk``, SS
     - 154.3 ps
     - 154.3 ps
     - 1.9 ps
     - 141.1 to 167.3 ps
   * - ``hclk``, TT
     - 121.3 ps
     - 121.3 ps
     - 2.2 ps
     - 111.1 to 131.7 ps
   * - ``hclk``, FF
     - 102.2 ps
     - 102.2 ps
     - 2.3 ps
     - 93.7 to 110.9 ps

Scan and spare cells
--------------------

The block has 17 chains and shifts at 100 MHz, as release 2.0. Chain ``i`` (0 to 15) runs through 124 or 125 of
the spine's ``clk`` registers and then through both chains of tile ``i``, which hold 1,217 registers each at
``K`` = 16.

.. list-table:: Chains (D1)
   :header-rows: 1

   * - chains
     - clock
     - length
     - scan_out gives scan_in
   * - 0 to 15, except 3 and 11
     - ``clk``
     - 2,558
     - as entered
   * - 3 and 11
     - ``clk``
     - 2,559
     - inverted
   * - 16
     - ``hclk``
     - 211
     - inverted

Each tile holds 141 spares in 15 islands, one cell an island fewer than release 2.0's 156, and the top holds 106
spares in 14 islands, as in release 2.0 (D1). Each island has its own tie cell. All are free, and the spare
tables of the package list them as release 2.0's do.

Timing the cluster
------------------

The cluster times the block as it times release 2.0 (Alfalfa-KNN integration notes, section Timing the cluster).
The block's own flat timing, on the package's netlists and SPEF with every tile copy annotated, is in ``timing/``.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (D1)
   * - setup, ``func``, SS
     - +16.0 ps
   * - hold, ``func``, FF
     - +13.7 ps
   * - setup, ``shift``, SS
     - +763.1 ps
   * - hold, ``shift``, FF
     - +13.7 ps
   * - stall register to every clock-gate enable of every tile (52 a tile), SS
     - +175.4 ps (``u_tile_9``)
   * - hold of a hop between neighboring tiles, FF
     - +59.6 ps (``u_tile_14`` to ``u_tile_13``, drain)
   * - hold of a hop from a tile into the spine, FF
     - +35.1 ps (``u_tile_1`` drain into the collector)
   * - skew over every ``clk`` register, SS
     - 20.2 ps in mean arrivals, 75.8 ps worst case (latest late less earliest early, 5% OCV)

Release 2.0 was closed at 833 ps, and at 938 ps its flat setup is +124.2 ps in sign-off and +121.1 ps on its own
package. The derivative is closed at 938 ps and gives spare slack back for area, so its flat setup margin is
small by design.

Power
-----

Sign-off feeds the block through bumps on its M9 straps in release 2.0's pattern: VDD at x = 10 + 40i and
y = 20 + 40j um for i = 0 to 8 and j = 0 to 6 (63 bumps), VSS at x = 40 + 40i and y = 40 + 40j um for i = 0 to 7
and j = 0 to 5 (48 bumps), measured from the block's lower left corner. The smaller die drops one column and one
row of VSS bumps. The 3% static drop is shared as in release 2.0, 1.0% in the tile and 2.0% in the top. The
derivative's goals are below release 2.0's figures at 938 ps, and its sign-off meets every one of them.

.. list-table:: Power, IR drop and flat timing from the derivative's sign-off
   :header-rows: 1

   * - figure
     - value
     - goal
     - run
   * - power at the workload, TT (0.70 V)
     - 59.07 mW in all, the sixteen tiles included (7.10 mW in the top's own logic)
     - below 62.16 mW
     - D3
   * - current at the workload, TT
     - 84.4 mA at 0.70 V, computed from the power because sign-off reports no supply current
     -
     - D3
   * - power of one tile at the workload
     - 3.249 mW
     - below 3.414 mW
     - D2
   * - static IR drop, tile (share 1.0%)
     - 0.119%
     - 1.0%
     - D2
   * - static IR drop, top (share 2.0%)
     - 0.703%
     - 2.0%
     - D3
   * - static IR drop, both levels added
     - 0.822%
     - 3%
     - D3
   * - flat setup, hold and stall on sign-off's extraction, worst-case skew
     - setup +20.6 ps at SS, hold +13.6 ps at FF, stall +172.2 ps (``u_tile_14``), skew 74.7 ps
     - positive, and 80 ps
     - D3

Known weaknesses
----------------

* Flat setup at SS is +20.6 ps in sign-off (D3) and +16.0 ps on the package (D1), far thinner than release
  2.0's. Flat hold at FF is +13.6 ps in sign-off and +13.7 ps on the package.
* The worst-case ``clk`` skew, which takes no credit for the common part of the tree, is 74.7 ps at SS in
  sign-off (D3) and 75.8 ps on the package (D1), below the 80 ps aim that the derivative keeps from release 2.0
  by about 5 ps.
* The derivative has no 1,200 MHz grade.
* The package's names are shared with release 2.0 inside every file (section Names).

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - label
     - run
   * - D1
     - ``make VARIANT=k16 handoff`` with the sources of commit ``33122f5``, whose flow and RTL are those of
       ``c1c16e0``, on the final layouts in ``build/query_tile_k16`` and ``build/alfalfa_knn_k16`` (die 347.436 x
       281.340 um, tile 45.90 x 82.62 um). These are the layouts that D2 and D3 signed off, and the package's GDS
       files have the digests that sign-off read. Its figures are on the layout flow's extraction and are kept
       in ``build/handoff_k16/timing``. The package's flat timing and skew checks pass, and its ``manifest.tsv``
       is written.
   * - D2
     - the tile's whole sign-off under ``query_tile_k16`` in the recording run ``make VARIANT=k16 signoff
       SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` on commit ``c1c16e0``, SIGNOFF PASS (28 checks),
       report in ``build/signoff/query_tile_k16``
   * - D3
     - the top's whole sign-off under ``alfalfa_knn_k16`` in the same run, SIGNOFF PASS (31 checks, five faults
       among them), report in ``build/signoff/alfalfa_knn_k16``, and the project's checks on it in
       ``build/checks_k16``. Each of the project's checks passed but the bad case of the DRC window check, which
       was drawn for the released die and since runs with the released checks alone.
