Alfalfa-KNN integration notes
=============================

Alfalfa-KNN is one hard macro, ``alfalfa_knn``, that already holds its sixteen query tiles (``query_tile``,
``u_tile_0`` to ``u_tile_15``) around the spine logic of the top level. A cluster places one block. It is built on
ASAP7, runs its AHB-Lite registers on ``hclk`` at 2.5 ns, and has two sign-off modes, ``func`` and ``shift``. One
layout is signed off in two speed grades, which differ only in the datapath clock ``clk``: 938 ps in the
1,066 MHz grade and 833 ps in the 1,200 MHz grade. The ports, registers and protocols are specified in the
Alfalfa-KNN interface document. This page gives what integration receives and what the cluster must provide.
Budgets and figures are those of the 1,066 MHz grade, and section Speed grade 1,200 MHz gives what changes in a
cluster that runs ``clk`` at 1.2 GHz. The derivative K16, a smaller block with a 16-entry sorter for the entry
product, has notes of its own (Alfalfa-KNN derivative K16 integration notes).

Figures that follow a layout run carry the label of that run (H1, S1 and S2 for release 2.0 at 938 ps, H2, S3 and
S4 for the same layout in the 1,200 MHz grade), and Runs behind the figures at the end says which run each label
stands for. Release 2.2 keeps the tile and lays the top out again, and section Release 2.2 gives the top's new
figures.

Hand-off package
----------------

``make handoff`` builds both levels from the checkout and writes the package to ``build/handoff`` (or to the
folder given as ``HANDOFF=``). It holds these files, under ``alfalfa_knn/`` and ``query_tile/``:

.. list-table::
   :header-rows: 1

   * - view
     - top level
     - tile
   * - layout
     - ``alfalfa_knn.gds``, with the tiles' GDS merged in
     - ``query_tile.gds``
   * - abstract
     - ``alfalfa_knn.lef``
     - ``query_tile.lef``
   * - timing views, 1,066 MHz
     - ``alfalfa_knn_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``query_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - timing views, 1,200 MHz
     - ``alfalfa_knn_1200_ss.lib``, ``_1200_tt.lib``, ``_1200_ff.lib``
     - ``query_tile_1200_ss.lib``, ``_1200_tt.lib``, ``_1200_ff.lib``
   * - final netlist, scan stitched
     - ``alfalfa_knn.v`` (instantiates ``query_tile``)
     - ``query_tile.v``
   * - parasitics
     - ``alfalfa_knn.spef``
     - ``query_tile.spef``
   * - constraints, 1,066 MHz
     - ``alfalfa_knn.func.sdc``, ``alfalfa_knn.shift.sdc``
     - ``query_tile.func.sdc``, ``query_tile.shift.sdc``
   * - constraints, 1,200 MHz
     - ``alfalfa_knn_1200.func.sdc``, ``alfalfa_knn_1200.shift.sdc``
     - ``query_tile_1200.func.sdc``, ``query_tile_1200.shift.sdc``
   * - scan chains
     - ``alfalfa_knn.scan.tsv``, ``alfalfa_knn.scan_order.tsv``
     - ``query_tile.scan.tsv``, ``query_tile.scan_order.tsv``
   * - pin table
     - ``alfalfa_knn.pins.rst``
     - ``query_tile.pins.rst``
   * - spare cells
     - ``alfalfa_knn.spares.tsv``, with any spares that a metal revision uses marked (none in 2.0)
     - ``query_tile.spares.tsv``
   * - change list, for a metal revision only
     - ``alfalfa_knn.change.tsv``: used spares, nets routed again and the layers whose shapes changed
     -

Both grades are one layout, so the layout, abstract, netlist, parasitics, scan chains, pin table and spare
cells serve both. The constraints and timing views come once for each grade. The 1,066 MHz grade's files keep
the names of release 1.4, and the 1,200 MHz grade's carry ``_1200`` after the design's name. Both grades have
the same shift mode, so their ``shift`` constraints differ only in the header.

``timing/`` holds the flat timing of both levels in the 1,066 MHz grade (``flat_timing.rpt``, ``clock_skew.rpt``
and, for each mode and corner, ``flat/MODE_CORNER/`` with the worst paths, the stall paths and the worst path of
each hop class), and the clock insertion at each corner (``clock_ss.tsv``, ``clock_tt.tsv``, ``clock_ff.tsv``).
``timing_1200/`` holds the same reports of the 1,200 MHz grade, timed with that grade's constraints of the top.
``manifest.tsv`` lists every file with its size and SHA-256, and the commit that the package was built from, with
any uncommitted change.

Each timing view is written in a session that has only its own corner loaded, because with several corners loaded
the fast view takes the slow corner's clock-to-output and hides hold misses. A grade's views are written from that
grade's constraints. The tile's views are written with ``scan_en`` free, as the top reads the tile when it is
signed off, so that they hold the arcs of both modes, and the top's views read the tiles by their view of the same
grade and corner. The constraints stand alone. They were written after the clock tree, with every port budget
counted from a named register clock pin (the one nearest the mean clock arrival at SS and FF), so they source no
file of the sign-off installation, and their driving cells name no library, so they serve every corner. Their
header gives the source SDC, the database, the corners and the commit.

The text views of both levels and both grades (abstracts, timing views, constraints and the top's pin table) are
also committed under ``views/``. ``make views`` copies them there from a package, and sign-off compares the
committed copies with the ones just built. The GDS, netlists and SPEF are built, not committed.

Placement and pins
------------------

The block is 368.226 x 300.510 um (H1). It routes signals on M1 to M7, and M8 and M9 carry only its supply mesh.
The pins on the west and east edges are on M6, and those on the north and south edges on M7.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um, H1)
   * - west
     - M6
     - ``cand_*``, ``query_*``
     - y 105.872 to 194.576, most of them from 161 to 176
   * - north
     - M7
     - ``list_*``
     - x 161.424 to 178.064
   * - east
     - M6
     - AHB-Lite, ``hclk``, ``hresetn``
     - y 105.872 to 170.640
   * - south, west of the keep-out
     - M7
     - ``scan_in[16:0]``, ``clk``, ``scan_en``, ``rst_n``
     - x 128.784 to 137.360
   * - south, east of the keep-out
     - M7
     - ``scan_out[16:0]``
     - x 176.016 to 178.064

The point buffer should sit against the west edge, because the candidate and query inputs have 420 ps of budget
outside the block. The gather unit may sit across the cluster, since the list outputs and ``list_ready`` have
470 ps. The pin placer orders the pins within each edge, so bus bits are not in index order. The table below is
generated from the abstract and gives every signal pin.

.. include:: ../views/alfalfa_knn/alfalfa_knn.pins.rst

Keep-out and its escape
-----------------------

The keep-out is the 32 x 32 um square from (137.376, 10.800) to (169.376, 42.800) um (H1). It holds no cell and
no wire of the block on M1 to M7, and it is reserved for the die's thermal sensor and process monitor, which
cluster integration places. The sensor's wiring leaves it through an escape channel from the keep-out's south
edge to the die's south edge, (150.336, 0.000) to (156.384, 10.800) um, 6.048 um wide. The channel holds no cell
of the block and none of its wires on M1 to M7, supply rails and straps included, and the floorplan check
measures both areas on every layout. The block's M8 and M9 straps pass over the keep-out and the escape, so the
sensor's own wiring must stay on M7 or below. Spine logic surrounds the keep-out on three sides, so the sensor
sees the temperature of the block's busiest logic.

Clocks
------

``clk`` enters on the south edge just west of the keep-out (M7, x = 137.104 um), and ``hclk`` on the east edge
(M6, y = 170.640 um) (H1). The two are asynchronous. The block builds one balanced tree from the ``clk`` pin to
every register of both levels, tile registers included, and a tree of its own from the ``hclk`` pin to the 210
registers of the register block.

.. list-table:: Insertion delay from the pin, both levels flat (H1)
   :header-rows: 1

   * - clock, corner
     - mean over every register
     - mean over the spine's registers
     - spread of the registers' means
     - earliest to latest with 5% OCV
   * - ``clk``, SS
     - 367.4 ps
     - 360.1 ps
     - 22.3 ps
     - 329.1 to 404.8 ps
   * - ``clk``, TT
     - 280.3 ps
     - 278.8 ps
     - 13.1 ps
     - 254.1 to 308.4 ps
   * - ``clk``, FF
     - 230.8 ps
     - 233.5 ps
     - 15.0 ps
     - 207.8 to 255.3 ps
   * - ``hclk``, SS
     - 163.3 ps
     - 163.3 ps
     - 2.1 ps
     - 149.6 to 177.2 ps
   * - ``hclk``, TT
     - 128.5 ps
     - 128.5 ps
     - 2.1 ps
     - 117.8 to 139.3 ps
   * - ``hclk``, FF
     - 108.1 ps
     - 108.1 ps
     - 2.2 ps
     - 99.1 to 117.2 ps

All stream and AHB-Lite port registers are in the spine, and the port budgets count from the mean arrival at
the spine's registers, which the constraints name as a reference pin. The cluster's tree must therefore deliver
``clk`` to the block's pin earlier than to its own registers on the block's interfaces by the block's insertion
delay, about 360 ps at SS and 234 ps at FF (the spine's mean; release 1.4: 373 and 232 ps), and likewise
``hclk`` by about 163 ps and 108 ps. The timing views
carry the block's tree as the ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, so a tree
builder that reads them balances the pin by itself. Any difference that remains between the cluster's interface
registers and the block's mean arrival comes out of the port budgets for setup. For hold, every minimum budget is
0, so a cluster register clocked earlier than the block's mean arrival must make up the difference in its own
path. The block is closed with 28 ps of setup and 8 ps of hold uncertainty on ``clk``
(75 ps and 8 ps on ``hclk``), and the jitter of the cluster's clocks must stay within them.

Resets
------

Both resets are active low and synchronous at the pins. The block has no reset synchronizer, so each reset must
come from a register of its own clock in the cluster, meet its port budget, and be timed like data. No false path
may be set on either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - budget outside (func, max and min)
     - minimum length
     - alone, it
   * - ``rst_n``
     - ``clk``
     - 420 ps, 0
     - 32 ``clk`` cycles
     - clears every ``clk`` register, abandons a pass in progress (``STATUS.ABORTED`` is set) and keeps every
       stream port from accepting until the ``clk`` side has received the committed configuration again
   * - ``hresetn``
     - ``hclk``
     - 1.1 ns, 0
     - 8 ``hclk`` cycles
     - returns the registers to their reset values, with ``hreadyout`` high and ``hresp`` low throughout, while
       the ``clk`` side finishes its pass and then takes the reset configuration

Inside the block ``rst_n`` runs through a reset pipeline, so the tiles' registers enter and leave reset three
``clk`` cycles after the pin. ``query_ready`` rises within 8 ``hclk`` plus 8 ``clk`` cycles after ``rst_n``
rises, and the first edge that samples ``hresetn`` high can take an AHB-Lite address phase.

Port budgets
------------

The budgets are the time allowed outside the block, counted from the mean clock arrival at the spine's
registers. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func (max, min)
     - shift (max, min)
   * - ``cand_valid``, ``cand_data``, ``query_valid``, ``query_data``, ``rst_n``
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
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input 1.1 ns, 0
     - input 3 ns, 0
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - output 1.1 ns, 0
     - output 3 ns, 0
   * - ``scan_in[15:0]``
     - ``clk``
     - input 420 ps, 0
     - input 3 ns, 0
   * - ``scan_in[16]``
     - ``hclk``
     - input 1.1 ns, 0
     - input 3 ns, 0
   * - ``scan_out[15:0]``, ``scan_out[16]``
     - ``clk``, ``hclk``
     - held at 0
     - output 3 ns, 0
   * - ``scan_en``
     -
     - held at 0
     - held at 1

In ``func`` both clocks run at their own periods, and in ``shift`` both run at 10 ns with 75 ps of setup
uncertainty. Inside the block every path between ``clk`` and ``hclk`` goes through the configuration handshake
or a status synchronizer, and is bounded to one ``clk`` period with no hold relation, so the cluster must not
relate the two clocks. The ``clk`` budgets of the 1,200 MHz grade are given in section Speed grade 1,200 MHz.

Scan
----

The block has 17 chains and shifts at 100 MHz (10 ns on both clocks). Chain ``i`` (0 to 15) runs from
``scan_in[i]`` through 124 or 125 of the spine's ``clk`` registers and then through both chains of tile ``i``
(1,421 registers each) to ``scan_out[i]``. Chain 16 holds the 211 ``hclk`` registers of releases 1.3 to 2.0
(210 in 1.2). No chain crosses
between the clocks.

.. list-table:: Chains (H1)
   :header-rows: 1

   * - chains
     - clock
     - length
     - scan_out gives scan_in
   * - 0 to 15, except 3 and 11
     - ``clk``
     - 2,966
     - as entered
   * - 3 and 11
     - ``clk``
     - 2,967
     - inverted
   * - 16
     - ``hclk``
     - 211 (210 in 1.2)
     - inverted (as entered in 1.2)

The scan flop ``SDFHx1`` has only an inverting output, so the registers along a chain alternate in polarity.
``alfalfa_knn.scan.tsv`` lists each chain's ports, length and inversion, and ``alfalfa_knn.scan_order.tsv`` lists
every register of every chain in shift order, tile registers by their full path, with whether it holds the value
that entered at ``scan_in`` inverted.

``scan_en`` high selects the scan input of every scan flop and holds every clock gate open, and ``scan_en`` low
forces every ``scan_out`` to 0. It is a static pin. Sign-off holds it by case analysis, 0 in ``func`` and 1 in
``shift``, so its own transitions are never timed and no capture cycle is timed at speed. The tester should
change ``scan_en`` only with the clocks stopped, and the cluster must hold it low in functional operation.

Spare cells
-----------

Both levels hold islands of spare cells for metal-only fixes: 15 islands in each tile (156 spares) and 14 at the
top (106 spares), named ``spare_ISLAND_N`` with one tie cell ``spare_ISLAND_tie`` each. ``query_tile.spares.tsv``
and ``alfalfa_knn.spares.tsv`` list every spare and tie cell with its island, cell, location and orientation. All
spare inputs are tied low through the island's tie cell, and all outputs are open. Spare flops (``SDFHx1``) are
clocked, on the clock net of their nearest flop, and on no scan chain until a fix uses them. Spare clock gates have all inputs tied.
The spares are fixed and inside the released outline, and their area (23.0 um2 a tile, 14.4 um2 at the top) is
in the abstracts' obstructions like any cell.

Every spare is free in release 2.0 as in 1.4, at the counts, mix and places of release 1.2: the new register of metal
revision 1 is an ordinary cell of the base now. A metal-only fix is made by the block team on the released
routed database, with the base layers frozen: it
lifts a spare's dont_touch, cuts the inputs it needs off the tie net, joins them and the output to the logic,
and routes the touched nets and the island's tie net again. The plan (Spare cells, Using a spare) gives the
rules for flops and clock gates. Such a fix changes no cell, place or pin of the abstract, and the release
that carries it comes with new timing views, netlists and SPEF.

Release 2.2
-----------

Release 2.2 repairs the register block (the interface document gives the repaired behaviour in sections
Registers, Configuration commit and Resets) and lays the top out again with it. The tile, the outline, pins, pin
order, keep-out, escape, bumps and both abstracts are release 2.0's, so the block keeps its place in the cluster.
What changes for the cluster: the top's netlist, GDS, SPEF, timing views and constraints (new placement and
tree; the same budgets), and the top's figures below. ``STATUS.MAIN_RESET`` now resets to 1 and reads 1 after
``hresetn`` until its synchronizer has seen the ``clk`` domain, and ``PARAM.REV`` reads 2 (1 in releases 1.3 to
2.1), so that software can tell which ``STATUS`` it reads. The other figures of this page, the insertion
delays (H1) among them, are release 2.0's, whose tile 2.2 keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.0
   * - top setup, 938 and 833 ps
     - +140.8 ps, +85.8 ps
     - +147.6 ps, +92.6 ps
   * - top hold at FF
     - +17.4 ps
     - +16.3 ps
   * - flat setup and hold, 938 ps
     - +124.2 ps, +12.0 ps
     - +124.2 ps, +12.0 ps
   * - worst-case skew, mean arrivals spread
     - 75.5 ps, 22.4 ps
     - 73.9 ps, 20.2 ps
   * - power at the workload, 938 and 833 ps
     - 61.75 mW, 69.31 mW
     - 62.16 mW, 69.77 mW
   * - static IR drop of the top, 938 and 833 ps
     - 0.621%, 0.697%
     - 0.631%, 0.709%

The figures come from release 2.2's release run (README, Release 2.2).

Release 2.0
-----------

Release 2.0 lays the block out again, closed at 833 ps, with release 1.4's function, outline, pins, pin order,
keep-out and escape; its abstracts and the top's pin table equal 1.4's byte for byte, so it drops into the same
place in the cluster. It is signed off in both grades (``make release`` on a fresh clone: SIGNOFF PASS at
``query_tile``, ``alfalfa_knn``, ``query_tile_1200`` and ``alfalfa_knn_1200``), and its package (``make handoff``
on release 2.0's sources) serves both: it is the hand-off of the 1,066 MHz grade in place of release 1.4 and of
the 1,200 MHz grade. What changes for the cluster at 938 ps against 1.4: the timing views and constraints (new
extraction and tree; the same budgets), the block's insertion delay at SS (the spine's mean 360 ps against
373 ps), and power (62.16 against 64.99 mW at the workload). The figures of this page are release 2.0's.

Release 1.4
-----------

Release 1.4 is a new mask set of every layer. Its function is release 1.3's: ``STATUS.BUS_ERROR`` and
``PARAM.REV``, which reads 1 in 1.3 and 1.4 alike, because ``REV`` counts changes of what software sees and a
re-spin of the same function keeps it (the interface document, section Registers). Software that must tell
the mask sets apart reads the chip's own identification.

For the integrator the block's outline, pins, pin order, keep-out and escape are release 1.3's, and so is the
top's abstract but for its header. The tile's abstract, which the package also carries, gains supply shapes
only: its M5 straps stand every 2.7 um instead of 5.4 um, ten more shapes on each of ``VDD`` and ``VSS``, with
every signal pin and the obstructions as before. The open-ended clock branch of 1.3 is gone, the chain-neighbor
and tile-pin skews are met by the top's tree, and the block's clock insertion, timing views, netlists, SPEF and
constraints are new (figures below). Chain 16 holds the ``BUS_ERROR`` register in the order that the base
layout gives (``alfalfa_knn.scan_order.tsv``).

Release 1.3 remains metal revision 1 of release 1.2: it added the same function on eight spares of 1.2, with
new masks for M1 to M4 and V1 to V3 only.

Power
-----

Sign-off feeds the block through bumps on its M9 straps, and the cluster's bumps should follow the same pattern.
Each rail has 63 bumps on a 40 um pitch: VDD at x = 10 + 40i and y = 20 + 40j um, VSS at x = 40 + 40i and
y = 40 + 40j um, for i = 0 to 8 and j = 0 to 6, measured from the block's lower left corner. Each bump is a 16 um
pad centered on an M9 strap of its own rail, which it meets along 16 um of that strap, and sign-off takes it as
nine points 1.8 um apart along the strap.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload, TT (0.70 V)
     - 62.16 mW in all, the sixteen tiles included (release 1.4: 64.99 mW, release 1.0: 89.05 mW)
     - S2
   * - current at the workload, TT
     - 88.8 mA at 0.70 V
     - S2
   * - power of one tile at the workload
     - 3.41 mW (release 1.4: 3.61 mW)
     - S1
   * - static IR drop, tile (share 1.0%)
     - 0.106% (release 1.4: 0.117%), with M5 straps every 2.7 um
     - S1
   * - static IR drop, top (share 2.0%)
     - 0.631% (release 1.4: 0.656%)
     - S2

The 3% static drop of each rail is shared between the levels, 1.0% inside the tile and 2.0% in the top, because
their drops add. The workload is the testbench's sustained run, two back-to-back passes of 32 queries and 4,096
candidates.

Timing the cluster
------------------

The block is closed at both levels, and its own paths need not be timed again. The cluster must time flat, with
propagated clocks, 5% OCV, setup at SS and hold at FF:

* every path across the block's boundary in both modes, with the block's clock tree taken from its timing views
  or from its netlists and SPEF, and the cluster's real arrival at its interface registers;
* both resets as data on their own clocks;
* the scan inputs and outputs at 10 ns in ``shift``;
* the clock distribution to both pins, balanced against the insertion delays above.

The block's own flat timing, on the package's netlists and SPEF with every tile copy annotated, is in
``timing/`` (H1).

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (H1)
   * - setup, ``func``, SS
     - +121.1 ps
   * - hold, ``func``, FF
     - +12.4 ps
   * - setup, ``shift``, SS
     - +771.8 ps
   * - hold, ``shift``, FF
     - +12.4 ps
   * - stall register to every clock-gate enable of every tile (60 a tile, spare gates aside), SS
     - +252.8 ps (``u_tile_9``)
   * - hold of a hop between neighboring tiles, FF
     - +62.7 ps (``u_tile_6`` to ``u_tile_5``, broadcast)
   * - hold of a hop from a tile into the spine, FF
     - +35.6 ps (``u_tile_6`` drain into the collector)
   * - skew over every ``clk`` register, SS
     - 22.3 ps in mean arrivals, 75.7 ps worst case (latest late less earliest early, 5% OCV)

The sign-off run's own flat timing, on sign-off's extraction, gave setup +124.2 ps at SS and hold +12.0 ps at FF in
``func``, and a worst-case skew of 73.9 ps (flat timing and skew checks) (S2).

Speed grade 1,200 MHz
---------------------

The 1,200 MHz grade is the same layout, signed off a second time under the limits of the faster clock
(``query_tile_1200`` and ``alfalfa_knn_1200``). Function, outline, pins, pin order, keep-out, scan chains,
resets and the AHB-Lite side are those of the 1,066 MHz grade, so the block takes the same place in the cluster.
Every ``clk`` budget of this grade leaves the block less time than the 1,066 MHz one, so a die that meets this
grade's timing meets the other's as well. A cluster that runs ``clk`` at 1.2 GHz reads the ``_1200`` files of
the package (section Hand-off package) and gives the block the budgets below.

``clk`` runs at 833 ps with the same uncertainty (28 ps setup, 8 ps hold), and ``hclk`` stays at 2.5 ns. The
ratio of the two periods is then 3.0 instead of 2.67, and one ``hclk`` level (1.25 ns) can span four ``clk``
edges. The configuration handshake is proved for ``hclk`` levels that last two to four half ``clk`` periods at
any phase, which covers both grades (Alfalfa-KNN plan, section Verification). Paths between the two clocks are
bounded to 833 ps in this grade, still with no hold relation, and the cluster must not relate the clocks. Scan
shift runs at 10 ns as before. The block's clock tree does not change with the grade, so ``timing_1200/`` gives
the same insertion delays as ``timing/``.

A pass takes the same number of cycles in both grades (4,239 at k = 20 for 32 queries against 4,096
candidates), so it finishes in 3.53 us instead of 3.98 us.

Block budgets
~~~~~~~~~~~~~

The point buffer, the gather unit and the reset controller are closed for 1.2 GHz too, so each keeps about the
same share of the shorter cycle (420/938 of 833 ps is 373 ps). The ``hclk`` ports, the shift mode and every
minimum budget (0) are unchanged.

.. list-table:: Budgets outside the block in ``func``, counted from the mean clock arrival at the spine's registers
   :header-rows: 1

   * - ports
     - clock
     - 1,066 MHz
     - 1,200 MHz
   * - ``cand_valid``, ``cand_data``, ``query_valid``, ``query_data``, ``rst_n``
     - ``clk``
     - input 420 ps
     - input 375 ps
   * - ``scan_in[15:0]``
     - ``clk``
     - input 420 ps
     - input 375 ps
   * - ``list_ready``
     - ``clk``
     - input 470 ps
     - input 420 ps
   * - ``cand_ready``, ``query_ready``, ``list_valid``, ``list_data``, ``list_last``
     - ``clk``
     - output 470 ps
     - output 420 ps
   * - AHB-Lite inputs and ``hresetn``, ``scan_in[16]``
     - ``hclk``
     - input 1.1 ns
     - input 1.1 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - ``hclk``
     - output 1.1 ns
     - output 1.1 ns

The point buffer must therefore stay against the west edge, and the gather unit's paths to and from the north
edge must fit in 420 ps.

Tile budgets
~~~~~~~~~~~~

The tiles are inside the block, and their budgets matter only to a team that times a tile by itself with
``query_tile_1200.func.sdc``. The drain input passes the window logic before its register, so the 105 ps that the
shorter cycle takes from each chain hop come mostly out of the sending tile, whose chain outputs are a register and
a buffer. A hop's output and input budgets must add up to at least the period less the setup uncertainty, plus
15 ps for the channel wire and the clock difference between neighbors, which is 820 ps at 833 ps. A drain hop
has 580 + 250 = 830 ps, and a broadcast hop 580 + 400 = 980 ps.

.. list-table:: Tile budgets in ``func``, maximum (the minimum is 0 on inputs and -10 ps on outputs)
   :header-rows: 1

   * - ports
     - 1,066 MHz
     - 1,200 MHz
   * - ``bcast_out_*``, ``drain_out_*``, ``scan_out*``
     - output 610 ps
     - output 580 ps
   * - ``drain_in_*``
     - input 325 ps
     - input 250 ps
   * - ``bcast_in_*``, ``scan_in*``
     - input 400 ps
     - input 400 ps
   * - ``stall``
     - input 490 ps
     - input 490 ps
   * - ``rst_n``, ``tile_id*``
     - input 450 ps
     - input 450 ps

Timing and power
~~~~~~~~~~~~~~~~

The flat timing of this grade, on the package's netlists and SPEF with every tile copy annotated, is in
``timing_1200/``.

.. list-table::
   :header-rows: 1

   * - check
     - worst slack (H2)
   * - setup, ``func``, SS
     - +16.1 ps
   * - hold, ``func``, FF
     - +12.4 ps
   * - stall register to every clock-gate enable of every tile, SS
     - +147.8 ps (``u_tile_9``)
   * - skew over every ``clk`` register, SS
     - 22.3 ps in mean arrivals, 75.7 ps worst case (sign-off's parasitics: 20.2 and 73.9 ps)

At the same activity per cycle the block's dynamic power rises with the clock, by 938/833 (12.6%), and the SLVT
cells that close the shorter cycle add leakage. The power goals of release 1.1 apply to this grade too: 4.55 mW a
tile and 80.0 mW for the block at the workload. The bumps, the 3% static drop and its shares between the levels
(1.0% in the tile, 2.0% in the top) are unchanged.

.. list-table:: Power at 833 ps
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at the workload, TT (0.70 V)
     - 69.77 mW
     - S4
   * - current at the workload, TT
     - 99.7 mA
     - S4
   * - power of one tile at the workload
     - 3.834 mW
     - S3
   * - static IR drop, tile (share 1.0%)
     - 0.120%
     - S3
   * - static IR drop, top (share 2.0%)
     - 0.709%
     - S4

Known weaknesses
----------------

* Hold margins are +12.0 ps at FF in the tile's sign-off (S1), +16.3 ps in the top's (S2) and +12.0 ps in
  flat timing (S2). The top's own flow pads its ``clk`` inputs for the flat view, in which they count from a tile
  register.
* The worst-case skew, which takes no credit for the common part of the tree, is 73.9 ps at SS (75.7 ps on the
  package's extraction), below the 100 ps limit by about a quarter.
* Every surviving mutant of both levels is answered by a test or by a proof that it changes no output, the
  proofs under facts of their context (and the minimum ``hresetn`` length) that are stated rather than proved
  at the top level.
* The handshake proof covers ``hclk`` levels of two to four half ``clk`` periods, which is ``hclk`` at 2 to 4
  times the period of ``clk``, and late synchronizer resolution is simulated, not proved.
* The supply mesh on M8 and M9 passes over the keep-out and its escape, so the sensor's own wiring must stay on
  M7 or below.
* The abstract obstructs the whole outline on every layer except the keep-out and its escape on M1 to M7. It
  gives every M9 strap as a supply pin shape, besides the cell rails and the M8 stubs at the edges.
* ``scan_en`` is never timed as a switching signal, and no capture mode is signed off.
* The package's SPEF is the layout flow's extraction. Sign-off extracts its own, with via resistances of its
  own, so the flat figures on the package differ from sign-off's by a few picoseconds.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1

   * - label
     - run
   * - H1
     - ``make handoff`` on the release 2.0 layouts (commit ``84b6976``, whose flow and sources are those of
       ``22df542``), in the build of the recording run on ``a9242a4``, whose layouts equal the release run's
       digests (``eco/release_2.0.sha256``): tile 49.41 x 88.83 um with 15 spare islands, die 368.226 x
       300.510 um with the keep-out's escape and 14 spare islands, the same pins and pin order as releases 1.4 to
       1.0; figures on the layout flow's extraction, in ``timing/``
   * - S1
     - the tile's whole sign-off under ``query_tile`` in ``make release`` on a fresh clone of ``22df542``,
       SIGNOFF PASS under the release bars (29 checks)
   * - S2
     - the top's whole sign-off under ``alfalfa_knn`` in the same run, SIGNOFF PASS under the release bars (32
       checks, four faults among them), and the project's checks on it
   * - H2
     - the same ``make handoff`` as H1, ``timing_1200/``, with the 1,200 MHz grade's constraints of the top
   * - S3
     - the tile's whole sign-off under ``query_tile_1200`` in the same release run, SIGNOFF PASS under the
       release bars (29 checks)
   * - S4
     - the top's whole sign-off under ``alfalfa_knn_1200`` in the same release run, SIGNOFF PASS under the
       release bars (31 checks), and the project's checks of the grade on it
