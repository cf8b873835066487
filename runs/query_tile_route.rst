Query tile routing and sign-off at K = 20
=========================================

The ``K`` = 20 tile went through routing, fill and its views at the frozen outline (49.896 x 89.910 um) and
was signed off in both modes. Timing was met at every stage with no repair beyond the flow's own, so no ECO round
was needed. The squarer's adder tree is the critical path at the slow corner, and the worst hold paths at the
fast corner are scan shift hops between neighboring flops inside the tile.

::

    global_route ss: WNS 11.6 ps, TNS 0.0 ps, hold 22.7 ps, 16811 cells, 2475.0 um2, utilization 57.1%, SLVT 11.4%
    route ss: WNS 20.9 ps, TNS 0.0 ps, hold 24.5 ps, 16811 cells, 2475.0 um2, utilization 57.1%, SLVT 11.4%
    route_fast ff: WNS 173.0 ps, TNS 0.0 ps, hold 7.1 ps, 16811 cells, 2475.0 um2, utilization 57.1%, SLVT 11.4%
    Endpoint: g_lane[1].u_lane.u_distance.square_quarter[0][29]$_DFF_P_

Global congestion
-----------------

The first run reduced every signal layer by 0.25 for global routing and left one gcell edge on M4 one track
over its reduced capacity, near (16.5, 47.3) um in the first lane's squarer.

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    comment: capacity:15 usage:16 congestion:1

Detailed routing cleared it with no marker, but detailed routing should start from a congestion-free
global route, so the reduction is now 0.20. The global route then has no overflow, and routing and timing moved
by under 1 ps. The routing stage now deletes the previous congestion report before it routes, so a report
that is present belongs to the run that wrote it.

Hold margin
-----------

Before the squarer change, the fast corner's hold slack was 6.7 ps with the flow's 5 ps margin. A run with a
10 ps margin raised it to 9.1 ps for 20 um2 of hold buffers, which put the routed tile at 58.03%, over the
specification's 58%. 5 ps were kept. The worst hold paths are scan hops between neighboring flops inside the
tile, and flat timing with the top level must watch them, since hold inside a block can read a few picoseconds
worse there than in the block alone.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup (ps)
     - hold, fast (ps)
     - DRC
     - routed
   * - adjustment 0.25, margin 5 ps
     - 1
     - +30.4
     - +7.3
     - 0
     - 57.6%
   * - adjustment 0.20, margin 10 ps
     - 0
     - +30.9
     - +9.1
     - 0
     - 58.03%
   * - adjustment 0.20, margin 5 ps (kept)
     - 0
     - +30.9
     - +6.7
     - 0
     - 57.6%

Squarer change
--------------

The distance pipeline's squares were first written as the full square of a 32-bit word shifted right by two.
Yosys, which reads the RTL for the mutants, narrowed the operands to 16 bits, and the simulator then took a
product at or above 2^31 as negative and shifted ones into the top bits. A new kNN run of the testbench
therefore failed on that reading with no mutant inserted. Putting the RTL's own distance module back into
Yosys's reading of the tile made that run pass, which placed the fault there. Each quarter
square is now built from the half word, with every product below 2^30. The tile was taken again from
synthesis at the same outline. It is 198 cells smaller, and setup at the slow corner has 10 ps less to spare
on the new squarer, which is still the critical path.

.. list-table::
   :header-rows: 1

   * - squarer
     - synthesis cells
     - after the tree
     - routed
     - setup (ps)
     - hold, fast (ps)
     - overflow, DRC
   * - full square shifted right
     - 14,422
     - 2,481.5 um2, 57.2%
     - 2,496.4 um2, 57.6%
     - +30.9
     - +6.7
     - 0, 0
   * - quarter from the half word (kept)
     - 14,224
     - 2,458.1 um2, 56.7%
     - 2,475.0 um2, 57.1%
     - +20.9
     - +7.1
     - 0, 0

Sign-off
--------

The first layout at this outline passed every layout and timing check of sign-off in both modes (setup
+34.2 ps, hold +6.2 ps) and missed only the mutant score of the testbench, 25 of 30 (83.3%) against at least
85%. Once the testbench had its new runs, the mutants could not be judged at all, because of the squarer
fault above, and the run ended OPEN with that miss in the pending list.

The kept layout, with the new squarer, caught 30 of 30 mutants and 19 of 20 in control logic. Its first run
recorded the figures and failed only because the pending row for the mutants no longer covered a miss. With the
row removed, the next whole run gave SIGNOFF PASS.

::

    PASS  slack        30 of 30 items passed, 90 s
    PASS  drc          3 of 3 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 777 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS query_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
     - static drop
     - mutants, control
     - verdict
   * - full square shifted right, first testbench
     - +34.2
     - +6.2
     - 0.27%
     - 25 of 30, 15 of 20
     - FAIL (mutants)
   * - full square shifted right, new runs
     - +34.2
     - +6.2
     - 0.27%
     - not judged
     - OPEN (mutants)
   * - quarter from the half word (kept)
     - +18.6
     - +6.7
     - 0.22%
     - 30 of 30, 19 of 20
     - PASS

Detailed routing gave no marker, the deck found no marker beyond the stock ones, and utilization is 57.1%.
Nothing here was checked flat with the top level. A few lines of each check's report stand in the sign-off
excerpt beside this record.
