Neighbor skew on the chains
===========================

The clock tree balances each tile's clock pin against the spine's registers by the tile's own clock-tree
latency, which its timing view gives. Its skew limit covers all registers, not the pairs of neighbors on a
broadcast chain, whose hops are short and set hold at the fast corner. The aim is 10 ps between neighbors. On
extracted wires the slow corner gave 11.2 ps between ``u_tile_6`` and ``u_tile_5`` in one run, so the flow
now ends with a scripted ECO on the routed database (``flow/alfalfa_knn/eco_neighbors.tcl``).

Each tile's clock pin has a leaf buffer of its own. The first ECO made the later tile's buffer one size
stronger, from BUFx6f to BUFx12f. That made the later tile later still (12.0 ps), because the stronger buffer's
input loads the branch above it. The ECO now makes the earlier tile's buffer one size weaker, which delays only
that tile, and it acts on every pair over 9 ps.

.. list-table::
   :header-rows: 1

   * - ECO
     - worst pair, slow corner (ps)
     - spread of the tile pins (ps)
     - setup / hold (ps)
   * - none
     - 11.2 (``u_tile_6``, ``u_tile_5``)
     - 14.1
     - +38.2 / +6.7
   * - later tile's buffer to BUFx12f
     - 12.0 (``u_tile_6``, ``u_tile_5``)
     - 14.9
     - +38.2 / +6.7
   * - earlier tile's buffer to BUFx4
     - 8.5 (``u_tile_1``, ``u_tile_0``)
     - 15.9
     - +38.2 / +6.7

In the runs after the list strip was fenced (see `Top level at K = 20: list port paths and routing`), no pair
was over 9 ps, and the ECO changed nothing.
