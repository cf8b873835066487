Clock skew of release 1.2
=========================

Release 1.2 raised the tile's own skew from 10.5 to 17.1 ps and the block's worst case from 75.3 to 86.4 ps of
the 100 ps limit. The spare flops did not cause it. The tile's clock tree came out with another shape on the
placement that the fixed islands left, and two branches below one first-level buffer now set both ends of the
spread. At the top the pair ``u_tile_7`` and ``u_tile_8`` is 11.5 ps apart, over the 10 ps neighbor target of
the plan (Alfalfa-KNN plan, Clock trees), and the neighbor ECO of the flow left it because the flow's extraction
puts the pair 3 ps closer than sign-off's does.

1.2 figures come from the release 1.2 run (runs/release_1.2.txt), 1.1 figures from the sign-off, flat check
and layout folders of the release 1.1 run. Arrivals are the mean of the early and late rising arrival at the
slow corner, with sign-off's parasitics, unless a row says otherwise. The traces and trials ran on copies of the
release databases, and no flow file was changed for them.

Inside the tile
---------------

Timed alone with sign-off's parasitics, the tile's 2,842 design registers span 143.58 to 154.09 ps in 1.1 and
142.82 to 159.96 ps in 1.2, which is sign-off's figure in both releases::

    1.1 query_tile report.json   "clock_skew_ns": 0.010496999999999979
    1.2 query_tile report.json   "clock_skew_ns": 0.01714199999999999

The flat check sees the same 17.1 ps inside every tile, since all sixteen are one layout. The late end rose by
5.9 ps and the early end fell by 0.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - latest register
     - ``g_lane[0].u_lane.u_sorter.g_entry[2].index_q[10]``, 154.1 ps
     - ``g_lane[0].u_lane.u_sorter.g_entry[3].index_q[10]``, 160.0 ps
   * - earliest register
     - ``g_lane[1].u_lane.u_sorter.g_entry[1].valid_q``, 143.6 ps
     - ``g_lane[0].u_lane.u_sorter.g_entry[9].distance_q[13]``, 142.8 ps
   * - mean arrival over the design registers
     - 148.1 ps
     - 151.0 ps
   * - tree builder's own skew estimate, before the spare flops joined
     - 10.6 ps, every register five cells below the pin
     - 14.6 ps, four to five cells
   * - root buffer ``clkbuf_0_clk``
     - 5 first-level buffers over 66.7 um
     - 9 first-level buffers over 100.6 um
   * - arrival at the first-level buffers
     - 38.4 to 41.3 ps
     - 42.6 to 48.2 ps
   * - leaves that drive registers
     - 176, 16.1 registers and 32.1 um of wire each on average
     - 165, 17.3 registers and 35.4 um each
   * - leaves of lane 0's sorter entries 0 to 4
     - 21 (5, 3, 7, 3 and 3)
     - 15 (3 each)
   * - leaf of the latest register
     - BUFx6f, 6 registers over 21.6 um
     - BUFx6f ``clkbuf_leaf_0__02849_``, 11 registers and one spare flop over 42.1 um

The late end is the index registers of lane 0's sorter entries 0 to 4, 155.5 to 160.0 ps. They sit from the
west edge (x = 0.6 um) to x = 24 um at y = 45 to 62 um, and in 1.2 each entry's index bits hang on a single
leaf near x = 16 um (``clkbuf_leaf_0__02846_`` to ``clkbuf_leaf_0__02850_``, four BUFx6f and one BUFx12f), so
every leaf drives 10 or 11 registers over 42 to 50 um of wire. The same register, ``g_entry[3].index_q[10]``,
arrives 10.6 ps later than in 1.1. Of that, 7.4 ps accrue up to the output of the first-level buffer, most of
it on the root's longer net, and 4.2 ps in the wider leaf, while its gate and gate buffer are 1.0 ps faster.

The early end is the 51 registers of lane 0's sorter entry 9. Their clock gate, an ICGx5, hangs directly on the
first-level buffer ``clkbuf_leaf_5_clk`` and drives its two leaves without a buffer of its own, so this branch
is one cell shorter than every other in the tile. Its leaf ``clkbuf_leaf_1__02855_`` (BUFx12f, 35 registers)
reaches 142.8 to 144.7 ps, 3.2 ps ahead of the next leaf. Entry 3 hangs on the same first-level buffer, so the
whole 17.1 ps opens below it: 65.1 ps through entry 9's gate and leaf, 82.3 ps through entry 3's gate, gate
buffer and leaf.

The tree builder is bounded at 40 ps, the plan's target inside a tile, and both trees are well within it. The
same script on the 1.2 placement gives the released tree exactly (routed setup +19.3 ps and hold +24.3 ps,
17,697 cells), so the shape follows from the placement alone.

The candidates were checked as follows.

* Spare flops joined to leaves after the tree. They join after the builder's 14.6 ps estimate. With the
  clock pins of all 15 taken off their nets, the spread moves from 17.40 to 17.33 ps (the flow's extraction),
  the latest register by 0.33 ps, and no register by more than 1.1 ps (the count registers of lane 0, whose
  gate drives the spare of island r2c1 directly and which sit mid-range).
* The tree bending round the islands. An island is one row pair high and 2.7 to 4.3 um wide, 23 um2 of the
  core's 4,241 um2 in all. Five clock buffers abut an island and the root buffer stands 0.5 um above island
  r2c0, 1.6 um east of its 1.1 place. The islands changed the tree through the placement, because they are
  fixed before global placement.

Block figures
-------------

.. list-table::
   :header-rows: 1

   * - flat skew check, slow corner
     - 1.1
     - 1.2
   * - spread of mean arrivals over every register
     - 19.6 ps
     - 30.5 ps
   * - between the tile clock pins
     - 9.0 ps
     - 13.0 ps
   * - worst case, latest late less earliest early
     - 75.3 ps
     - 86.4 ps
   * - of it, between the two tiles' clock pins
     - 39.4 ps (``u_tile_6`` late, ``u_tile_15`` early)
     - 43.2 ps (``u_tile_13`` late, ``u_tile_8`` early)
   * - of it, inside those two tiles
     - 35.9 ps
     - 43.2 ps
   * - chain neighbors
     - 8.9 ps (``u_tile_7`` and ``u_tile_8``)
     - 11.5 ps (the same pair)

The flat skew check's worst-case lines::

    1.1 func_slow clk: worst case 75.3 ps from early 312.1 ps (u_tile_15/g_lane[1].u_lane.u_sorter.g_entry[1].valid_q$_DFF_P_/CLK)
        to late 387.4 ps (u_tile_6/g_lane[0].u_lane.u_sorter.g_entry[2].index_q[10]$_DFF_P_/CLK)
    1.2 func_slow clk: worst case 86.4 ps from early 316.2 ps (u_tile_8/g_lane[0].u_lane.u_sorter.g_entry[9].distance_q[13]$_DFF_P_/CLK)
        to late 402.6 ps (u_tile_13/g_lane[0].u_lane.u_sorter.g_entry[3].index_q[10]$_DFF_P_/CLK)

Both worst cases run from the tile's earliest register in the earliest tile to its latest register in the
latest tile, so 7.3 ps of the 11.1 ps rise is the tile's own tree and 3.8 ps the top's tree.

Neighbors ``u_tile_7`` and ``u_tile_8``
---------------------------------------

The pair is the first hop of the chain ``u_tile_7``, ``u_tile_8``, ``u_tile_9``. ``u_tile_7`` arrives at
223.6 ps and ``u_tile_8`` at 212.1 ps (mean register arrivals 362.5 and 351.3 ps, 11.2 ps apart). At the fast
corner the pins are 5.2 ps apart. The difference comes from the fourth level of the top's tree:
``clkbuf_4_3__f_clk``, a BUFx6f, drives ``u_tile_7``'s leaf and one other over 107 um (99 um of it on M7),
while ``clkbuf_4_4__f_clk``, a BUFx12f, drives ``u_tile_8``'s leaf and two others over 162 um. Their outputs
differ by 9.9 ps in late arrival. Both leaves are BUFx6f. ``u_tile_7``'s sits at its pin (1.3 um), and
``u_tile_8``'s stands across the 11.9 um channel at (240.68, 153.09) um with 10.8 um of wire.

The flow's neighbor ECO judges pairs on the flow's extraction. There the pair is 9.2 ps apart in late
arrivals on the final database (8.5 ps in mean arrivals), and the ECO, which runs on the routed database with
a 9.0 ps aim, left it. Sign-off's extraction gives 12.3 and 11.5 ps. It gives ``clknet_4_3__f_clk`` 15.9 fF
against the flow's 14.0 fF, while ``clknet_4_4__f_clk`` gets 16.4 fF against 16.9 fF. Sign-off's via
resistance is not the cause, because an extraction by the same rules without it still puts the pair 12.1 ps
apart.

The hop budgets of the plan (Alfalfa-KNN plan, Tile port budgets) at 11.5 ps in place of 10 ps:

.. list-table::
   :header-rows: 1

   * - hop
     - budget sum at 11.5 ps
     - flat slack, setup at SS and hold at FF
   * - broadcast ``u_tile_7`` to ``u_tile_8``, receiver earlier
     - 610 + 400 = 1010 ps against 938 - 28 + 5 + 11.5 = 926.5 ps, +83.5 ps (+85 ps at 10 ps)
     - 468.4 ps and 76.3 ps (1.1: 461.7 and 74.7 ps)
   * - drain ``u_tile_8`` to ``u_tile_7``, receiver later
     - 610 + 315 = 925 ps against 926.5 ps, -1.5 ps (+0 ps at 10 ps)
     - 226.3 ps and 61.8 ps, the block's thinnest chain-hop hold (1.1: 242.4 and 60.6 ps)
   * - hold of either hop
     - 8 - (-10) - 0 = 18 ps against 11.5 ps, +6.5 ps (+8 ps at 10 ps)
     -

The drain sum falls short only where a drain receiver is the earlier tile. On this pair the drain receiver is
``u_tile_7``, the later tile, so its setup gains the difference. The hold sums are judged at the fast corner,
where the pair is 5.2 ps apart.

Metal-only trials
-----------------

Release 1.3 changes only metal and via layers, and the 7 to 8 difference arises in the M6 and M7 trunks and in
cells, which stay. What can change is ``u_tile_8``'s leaf net ``clknet_leaf_10_clk``. The wire trials were
timed by the flat check's own sessions on the 1.2 netlists, with the top's parasitics either extracted as
sign-off extracts them or edited for this one net. The cell trials were timed in the top alone on placement
estimates.

.. list-table::
   :header-rows: 1

   * - trial on ``u_tile_8``'s clock
     - ``u_tile_8`` pin, SS
     - 7 and 8, SS and FF
     - 8 and 9, SS and FF
     - tile clock pins, worst case
   * - none (release 1.2)
     - 212.1 ps
     - 11.5, 5.2 ps
     - 6.1, 6.0 ps
     - 13.0, 86.4 ps
   * - open-ended M3 branch of 39.3 um, routed, sign-off's extraction
     - 215.2 ps
     - 8.4, 3.6 ps
     - 3.0, 4.3 ps
     - 11.8, 85.3 ps
   * - open-ended branch of 40 um, added to the net's parasitics
     - 214.7 ps
     - 8.9, 3.8 ps
     - 3.5, 4.6 ps
     - 11.8 ps
   * - longer wire, 40, 60 or 80 um more in series, added to the net's parasitics
     - 213.4, 214.5, 215.6 ps
     - 10.2, 9.1, 8.0 ps at SS
     - 4.8, 3.7, 2.6 ps at SS
     - 11.8 ps
   * - spare BUFx2 of island spiner2c1 or loop9 between the leaf and the pin, placement estimate
     - 113 or 160 ps later
     -
     -
     - rejected
   * - pin moved to ``u_tile_9``'s or ``u_tile_7``'s leaf net, placement estimate
     - 29 ps later, the other tile 9 or 10 ps later
     -
     -
     - rejected

The open-ended branch was routed on M2 to M4 towards a temporary load about 40 um north of the leaf in the
channel, which was then removed. It runs on M3 at x = 240.345 um from y = 153.80 to 193.11 um and takes the
net from 10.8 to 51.0 um (M2 0.18, M3 39.91, M4 10.95 um). The router reported no violation. In series the
same metal delays less, because its resistance shields the tile's input from the leaf. The nearest spare
buffers are 84 um or more away (the spine's islands beyond ``u_tile_7``, the loop-back island at the east die
edge), and a buffer stage alone is about twice the gap.

With the routed branch the flat setup stays at 25.0 ps and the chain hops at ``u_tile_8`` move by 2 to 5 ps:
broadcast 7 to 8 setup 472.8 ps and hold 74.1 ps, drain 8 to 7 221.5 and 63.9 ps, drain 9 to 8 213.7 and
69.9 ps, broadcast 8 to 9 480.7 and 67.3 ps, stall into ``u_tile_8`` 157.3 ps. The flat hold falls from 6.0 to
4.8 ps on the port path from ``scan_in[8]`` into ``u_drain_collect.short_early[188]``. The top's port
constraints count from the register whose clock arrival is nearest the mean, and with ``u_tile_8`` later that
register is a ``u_tile_13`` flop instead of ``u_bcast_head.head_data[39]``, whose early arrival at FF is 1.2 ps
earlier. On the flow's extraction the slew at ``u_tile_8``'s clock pin rises from 15.7 to 22.1 ps.

Fix at the next layout release
------------------------------

The fix below needs new base layers, so release 1.3 carries it only in writing.

* In the tile, after routing, step the leaf buffers of the latest registers one size up and those of the
  earliest one size down, choosing the leaves by their arrivals, and route the touched nets again. On the 1.2
  tile five leaves (``clkbuf_leaf_0__02847_`` to ``clkbuf_leaf_0__02850_`` up to BUFx12f,
  ``clkbuf_leaf_1__02855_`` down to BUFx6f) take the spread from 17.4 to 14.5 ps on the flow's extraction,
  with setup +19.3 ps, hold +24.3 ps at SS and +9.1 ps at FF as before.
* Do not tighten the tree builder's bound instead. At 20 ps (12 ps gives the same tree) the spread is
  10.1 ps, but the tree takes 430 buffers instead of 214, insertion rises from 152 to 169 ps and utilization
  after the tree from 58.21% to 58.89%, over the 58.5% limit. A limit on cluster span (20, 15 or 12 um) gave
  18.3, 15.4 and 21.7 ps with 459 to 679 buffers.
* At the top, judge the neighbor ECO on sign-off's extraction, or on the flat session's arrivals, instead
  of the flow's, which puts this pair 3 ps closer.

Not checked
-----------

* None of the trials ran through sign-off. No DRC, LVS or antenna check ran on the routed branch, whose end
  still carries the via stack down to M1 where the temporary load stood.
* Routing ``clknet_leaf_10_clk`` again on M2 to M4 removes its 0.58 um M5 jog and two V4 cuts at
  x = 251.29 um. Keeping M5 and V4 as they are needs the branch added to the existing wire instead, which was
  not tried.
* The shift sessions were not rerun for the trials, and the top's own sign-off hold on ``scan_in[8]`` with the
  branch is unknown.
* The tile trials were timed on the flow's extraction, and the leaf step on one layout only.
