Query tile clock tree of release 2.0
====================================

The two pending rows of the tile's clock tree, equal cell depth on every branch and leaves bounded in fanout
and wire, quoted the figures of release 1.4's tile. We measured the same figures on release 2.0's final tile,
``build/query_tile/7_final.odb`` of the release build, whose DEF equals the digest in
``eco/release_2.0.sha256``.

Method
------

The figures come from flow/query_tile/clock_tree_figures.tcl, which runs like any stage script of the flow.
``TREE_DESIGN`` names a final database or a DEF (a DEF also needs ``FLOW_PLATFORM`` for the kit's LEF files),
and ``TREE_REPORT`` the report, which ends with one line for each leaf. The script walks the netlist from the
``clk`` port through every buffer, inverter and clock gate (by its ``CLK`` pin) down to the register clock
pins, and counts each cell on the way as one level. The fifteen registers of the spare islands are left out,
as the clock trim leaves them out. A leaf is the cell whose output net reaches register clock pins. Its wire
is the routed length of that net, and its span is the half perimeter of the box round its register clock pins.

To check the method, the script was run on release 1.4's final tile, rebuilt on a fresh clone of the release
1.4 commit with its own build folder, whose tile DEF and GDS equal ``eco/release_1.4.sha256``. It gave every
figure of the record of that tree (Query tile clock tree of release 1.4, Release build): 357 and 2,485
registers at six and seven cells, 165 leaves, 17.2 and 33 registers per leaf, 27.4 and 46.9 um of wire per
leaf, 327 tree cells of which 267 are buffers. On release 2.0 the database and the view's DEF
(``build/query_tile/views/query_tile.def``) gave the same report, line for line.

Results
-------

The report on release 2.0's final tile::

    registers by cell depth
      5 cells: 1
      6 cells: 2841

    registers on the tree: 2842 (15 spare registers left out)
    tree cells above registers: 331 (271 buffers and inverters, 60 clock gates)
    leaves that drive registers: 171
    registers per leaf: mean 16.6, max 36 (clkbuf_leaf_0__02843_)
    routed wire per leaf: mean 27.6 um, max 78.2 um (clkbuf_0__02891_)
    register pin span per leaf: mean 22.4 um, max 59.1 um (clkbuf_0__02891_)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - registers by cell depth
     - 6 cells: 357, 7 cells: 2,485
     - 5 cells: 1, 6 cells: 2,841
   * - tree cells above registers, clock gates included
     - 327 (267 buffers)
     - 331 (271 buffers)
   * - leaves that drive registers
     - 165
     - 171
   * - registers per leaf, mean and max
     - 17.2 and 33
     - 16.6 and 36
   * - routed wire per leaf, mean and max
     - 27.4 and 46.9 um
     - 27.6 and 78.2 um
   * - register pin span per leaf, mean and max
     - 22.8 and 43.3 um
     - 22.4 and 59.1 um
   * - sign-off ``clock_skew_ns``
     - 9.35 ps
     - 9.57 ps

Every gated branch of release 2.0 holds six cells from the port to the register. The one register at five
cells is the tile's reset register (``reset$_DFF_P_``), the only register with no clock gate above it, which
hangs alone on a BUFx4 leaf (``clkbuf_leaf_18_clk``) below the root and three buffers. In release 1.4 the
lone-leaf step of the tree stage had put a buffer ahead of this leaf. In 2.0 it added none, and the stage's
log has no lone-leaf line.

The leaves are still bounded only by the tree builder's own clustering. Four leaves hold more than the 33
registers of 1.4, the largest being the two of 36 under the drain gate (``u_drain_gate.g_x4.u_icg``). Ten
leaves have more than 46.9 um of wire. The longest are the first buffers below the index square and index
delta gates (``u_index_square_gate``, ``u_index_delta_gate``), each driving 16 registers directly over 78.2
and 77.3 um of wire. Both largest figures lie within the explicit bound that was tried on release 1.4 (36
sinks and an 80 um diameter), which built a tree of 12.4 ps of skew there.

Not checked
-----------

The figures are structural and were read on the final database alone. No arrival was timed here, so the
reset register's place in the spread and the effect of the long leaves on skew rest on sign-off's 9.57 ps.
