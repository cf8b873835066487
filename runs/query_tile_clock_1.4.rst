Query tile clock tree of release 1.4
====================================

Release 1.4 builds the tile's clock tree again, with the function, outline, pins, pin order and the fifteen
spare islands of 1.3. The cause is the one traced in the record of the 1.2 skew (Clock skew of release 1.2,
Inside the tile): on the placement that the fixed islands leave, the tree builder hangs the largest sorter
gates of lane 0 straight on a first-level buffer, one cell short of every other branch, while the index
registers of lane 0's first sorter entries at the west edge hang on wide leaves. On the 1.4 placement (with
the east M5 strap pair of the supply grid) the same shape came back with entries 9 and 11::

    clkbuf_0_clk:BUFx12f clkbuf_leaf_3_clk:BUFx12f g_entry[11].u_gate.g_x2.u_icg:ICGx5 clkbuf_leaf_1__02857_:BUFx12f
    pattern root, buffer, gate, leaf: 102 registers, arrival 146.23 to 149.76 ps, mean 147.65 ps
    pattern root, buffer, buffer, gate, leaf: 1418 registers, mean 153.94 ps

Arrivals here are the mean of the early and late rising arrival at the slow corner, as sign-off counts them,
read on the routed database with the flow's extraction unless a row names the placement estimate. The trials
ran on the placement of commit 3d4349e at 8 threads, each in its own folder of a scratch
area outside the repository, and the section Release build gives the tree that release 1.4 signs
off, on the placement of the final sources.

Fix
---

The tree is built in three steps, all in the clock tree stage.

* Before the tree, every clock gate gets a BUFx4 on its clock input. The builder sizes these buffers as part of
  the tree (from BUFx2 to BUFx12f, some in SLVT), and no gate is left on a first-level buffer. Every branch then
  holds six cells from the clock port to the register, ICG and gate buffer counted, except one gate of three
  registers (below).
* After the tree, the estimates follow the extraction rules. They place a leaf within 0.9 ps (standard
  deviation, worst 2.5 ps) of its routed arrival, against 1.2 ps (worst 3.1 ps) with the layer values alone.
* Every leaf whose registers reach more than 3.5 ps past the mean on one side only is stepped one drive size
  towards the mean, and the step is kept only if the leaf ends nearer the mean. Two leaves were stepped::

    leaf trim: g_lane[0].u_lane.u_sorter.u_count_gate.g_x1.u_icg from ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L, 4.9 to 3.7 ps off the mean
    leaf trim: clkbuf_leaf_24_clk from BUFx4_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, 4.0 to 2.9 ps off the mean

The repair behind the tree now aims setup at 30 ps. Hold at the fast corner had ended at 9.1 ps on the
extracted wires against the routing stage's 12 ps margin, on scan hops from QN straight to the next SI, so
the routing stage repairs hold once more on the extracted wires and routes the touched nets again (227 hold
buffers on 31 endpoints, no router violation)::

    route_first_fast ff: WNS 180.6 ps, TNS 0.0 ps, hold 9.1 ps, 18062 cells
    route_fast ff: WNS 180.6 ps, TNS 0.0 ps, hold 12.4 ps, 18289 cells

Results on the trial placement
------------------------------

Before is commit 3d4349e built unchanged (``base_qt``, sign-off ``so_0`` and ``so_0c``), after is the
trial's scripts (``final_qt``, sign-off ``so_2``). Sign-off ran with ``--only slack,clocks``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - registers by cell depth
     - 4 cells: 102, 5 cells: 2,740
     - 6 cells: 2,839, 7 cells: 3
   * - leaves that drive registers
     - 160
     - 160
   * - registers per leaf, mean and max
     - 17.8, 37
     - 17.8, 36
   * - routed wire per leaf, mean and max
     - 36.2, 78.4 um
     - 36.6, 76.5 um
   * - tree buffers
     - 206
     - 264 (204 from the builder, 60 gate input buffers)
   * - insertion, sign-off ``clock_latency_ns``
     - 153.0 ps
     - 161.6 ps
   * - skew on the flow's extraction
     - 14.13 ps (146.23 to 160.37 ps)
     - 9.39 ps (158.41 to 167.79 ps)
   * - skew on the placement estimate after the tree's repair
     - 14.17 ps (layer values)
     - 9.14 ps (extraction rules)
   * - sign-off ``clock_skew_ns``
     - 14.30 ps
     - 9.64 ps
   * - sign-off setup, SS
     - +20.0 ps
     - +48.5 ps
   * - sign-off hold, FF
     - +9.9 ps
     - +11.3 ps
   * - sign-off hold, SS
     - +25.4 ps
     - +30.7 ps
   * - utilization after the tree, design cells (limit 58.5%)
     - 57.97%
     - 58.36%

The worst setup path moved from the ``tile_id`` port into ``u_window.next_group`` to the gate enable of lane 0's
sorter entry 19 and the distance squares. The worst hold paths at FF are still scan hops, now 11.3 ps. The
floorplan check on the final tile passed (spare islands, tie connections, chains and pins), and the DEF's die
area, pin section and spare instances are the same as before, byte for byte. Sign-off's ``equiv`` proved the
final netlist equal to the RTL (``so_2e``, with ``scan_en`` at 0 and the scan outputs left out, as it always
compares the tile).

Release build
-------------

The release's sources differ from the trial's in the tile's drain input budget (315 to 325 ps, runs/, Release
1.4) and the supply straps (every 2.7 um), and the placement and tree came out otherwise. On that placement
the tree of the trial reached 12.66 ps at sign-off (``so_tile1``), and its early end was the tile's reset
register, the only register with no clock gate above it, alone on a branch of two buffers and 10.5 ps ahead
of the mean::

    mean 191.9 reset 181.4            (late arrivals at SS, placement estimate after the tree)
    ungated leaf clkbuf_leaf_22_clk 1 regs 181.4

No size of its two cells brought it back, so the trim gained two steps. An early leaf of one or two registers
gets a buffer ahead of it, of the size that brings it nearest the mean, and the trim then runs again. A
smaller leaf is usually later, but on a light leaf its smaller input speeds the net above, so each trim tries
the other way too. In the release build the reset leaf went from 10.5 ps early to 1.2 ps off the mean::

    lone leaf: clkbuf_leaf_22_clk gets a BUFx6f_ASAP7_75t_L ahead, 10.5 to 6.4 ps off the mean
    leaf trim: clkbuf_leaf_22_clk from BUFx4_ASAP7_75t_L to BUFx4f_ASAP7_75t_L, 6.4 to 1.2 ps off the mean

A second trim on the extracted wires after routing was tried and left out. A resized cell drops the
parasitics of its nets, so each step had to be judged on a new extraction, and once routed again the spread
came out wider, not narrower (13.97 ps on the flow's extraction).

.. list-table::
   :header-rows: 1

   * - figure (release build)
     - value
     - run
   * - registers by cell depth
     - 6 cells: 357, 7 cells: 2,485
     - tree figures of the final database
   * - leaves, registers per leaf mean and max
     - 165, 17.2 and 33
     - the same
   * - routed wire per leaf, mean and max
     - 27.4 and 46.9 um
     - the same
   * - tree cells above registers, clock gates included
     - 327 (267 buffers)
     - the same
   * - skew on the flow's extraction
     - 9.87 ps (171.86 to 181.73 ps)
     - the same
   * - sign-off ``clock_skew_ns``, ``clock_latency_ns``
     - 9.35 ps, 174.8 ps
     - ``so_tile3`` and the recording run
   * - sign-off setup, hold at FF
     - +50.9 ps, +11.4 ps
     - the same
   * - utilization after the tree, design cells
     - 58.16%
     - ``make check-utilization``

The 357 registers at six cells sit behind gates that drive their leaf directly. They are the latest of the
tile, not the earliest, so the split in depth costs no skew.

Tried and rejected
------------------

Each row is one flow run from the same placement. Skew is on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - trial (folder)
     - skew
     - tree buffers
     - utilization
     - why rejected
   * - leaves bounded to 20 sinks and 40 um (``c20_d40``); 24 and 35 um (``c24_d35``); 16 and 30 um
       (``c16_d30``)
     - 13.98, 17.44, 14.60 ps
     - 299, 311, 343
     - 58.48, 58.35, 58.32%
     - the short branch stays, and depth goes to 6 and 7 cells
   * - builder bound 20 ps (``ms20``), 20 ps with 24 sinks (``ms20_c24``)
     - 9.10, 8.37 ps
     - 426, 395
     - 58.93, 58.71%
     - over the utilization limit, insertion up by about 25 ps
   * - builder bound 22 to 30 ps (``ms22``, ``ms24``, ``ms25``, ``ms30``)
     - 16.54 ps
     - 206
     - 58.26%
     - the same tree as at 40 ps
   * - buffer added after the tree on the two short gates only, BUFx4 or BUFx6f (``gin_BUFx4``, ``gin_BUFx6f``)
     - 27.77, 15.66 ps
     - 208
     - 58.32, 58.24%
     - those branches turn from 6.5 ps early to 17 to 28 ps late
   * - gate input buffers kept dont_touch through the builder (``pregin_dt_a``)
     - 13.97 ps
     - 294
     - 59.09%
     - depth 7 to 9 cells, insertion about 185 ps
   * - gate input buffers alone (``pregin_dta_a``, sign-off ``so_1``)
     - 11.25 ps (sign-off 11.41 ps)
     - 264
     - 58.49%
     - hold at FF +9.8 ps, utilization at the limit
   * - gate input buffers with leaves bounded to 20 sinks and 40 um, 30 um, 35 um, or 28 sinks
       (``pregin_dta_b``, ``pregin_d30``, ``pregin_d35``, ``pregin_c28``)
     - 14.66, 13.44, 11.34, 17.05 ps
     - 349, 380, 351, 288
     - 58.59, 58.49, 58.59, 58.91%
     - worse skew, and three of them over the limit
   * - gate input buffers with the builder bound at 20 ps (``pregin_ms20``)
     - 12.80 ps
     - 286
     - 58.83%
     - over the limit
   * - builder on the extraction rules, with and without gate input buffers (``cur_rules``, ``base_rules``)
     - 21.15, 9.84 ps
     - 234, 191
     - 58.55, 58.39%
     - the first over the limit, the second with 97 registers one cell deeper
   * - leaf steps within BUFx4, BUFx6f and BUFx12f only (``pregin_leaf3``)
     - 11.25 ps
     - 264
     - 58.49%
     - every step overshot (BUFx12f to BUFx6f moved long leaves by 3 to 5 ps past the mean), none was kept
   * - a buffer on every gate's output as well (``trim_out``)
     - 13.27 ps
     - 190
     - 58.48%
     - depth 5 to 7 cells
   * - the fix with setup repaired to 0 ps or 41 ps (``trim_b35_p2``, ``trim_sm41``)
     - 9.05, 10.99 ps
     - 264
     - 57.94, 58.31%
     - routed setup 19.0 and 39.1 ps (the 41 ps repair stopped at 15.2 ps)

Open points
-----------

* On the trial placement, three registers (``g_lane[1].u_lane.u_distance.u_valid_gate``, a gate that drives
  its three registers directly) sit seven cells below the port. The builder pads that light branch with two buffers where other
  small gates get one. Moving one of them below the gate (``trim_depth``) kept the count at seven, and
  removing one would take about 20 ps off the branch, which no size step can give back. The three arrive at
  167.4 ps, inside the spread.
* The leaves are bounded only by the builder's own limits (33 registers and 46.9 um of routed wire at most in
  the release build). Every explicit bound on cluster size or span tried above gave more skew and more
  buffers, and one at the release build's own limits (36 registers, 80 um) gave 12.42 ps.
* The trial runs ran only ``slack``, ``clocks`` and ``equiv``. The release build's tile passed the whole
  sign-off in the recording and release runs.
