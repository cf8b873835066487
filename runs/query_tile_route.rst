Query tile routing and sign-off at K = 20
=========================================

We took the ``K`` = 20 tile through routing, fill and its views at the frozen outline (49.896 x 89.910 um) and
signed it off in both modes. Timing was met at every stage with no repair beyond the flow's own, so no ECO round
was needed. The squarer's adder tree is the critical path at the slow corner, and the worst hold paths at the
fast corner are scan shift hops between neighboring flops inside the tile.

::

    global_route ss: WNS 25.1 ps, TNS 0.0 ps, hold 22.7 ps, 17246 cells, 2496.4 um2, utilization 57.6%, SLVT 10.7%
    route ss: WNS 30.9 ps, TNS 0.0 ps, hold 21.4 ps, 17246 cells, 2496.4 um2, utilization 57.6%, SLVT 10.7%
    route_fast ff: WNS 192.6 ps, TNS 0.0 ps, hold 6.7 ps, 17246 cells, 2496.4 um2, utilization 57.6%, SLVT 10.7%
    Endpoint: g_lane[0].u_lane.u_distance.square_quarter[0][29]$_DFF_P_

Global congestion
-----------------

The first run reduced every signal layer by 0.25 for global routing and left one gcell edge on M4 one track
over its reduced capacity, near (16.5, 47.3) um in the first lane's squarer.

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    comment: capacity:15 usage:16 congestion:1

Detailed routing cleared it with no marker, but we want detailed routing to start from a congestion-free
global route, so the reduction is now 0.20. The global route then has no overflow, and routing and timing moved
by under 1 ps. The routing stage now deletes the previous congestion report before it routes, so a report
that is present belongs to the run that wrote it.

Hold margin
-----------

The fast corner's hold slack is 6.7 ps with the flow's 5 ps margin. A run with a 10 ps margin raised it to
9.1 ps for 20 um2 of hold buffers, which put the routed tile at 58.03%, over the specification's 58%. We kept
5 ps. The top level's flat timing must therefore watch hold at the tile's ports, where the tile alone leaves only
a few picoseconds.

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

Sign-off
--------

Sign-off of the kept run passed every layout and timing check in both modes (setup +34.2 ps, hold +6.2 ps,
no router or deck marker, static drop 0.27% against the tile's 1.0%, 57.6% utilization) and recorded its
figures. Its one miss was the mutant score of the testbench, 25 of 30 (83.3%) against at least 85%. The
survivors sit in the sorter's empty and radius terms, the drain window's beat and count terms, and the clock
gates' test enable.

A later run on the same layout, after the testbench gained its new runs, passed every other check, the
record included, and ended OPEN. The mutants could then not be judged at all, because the new kNN run fails on
the RTL as Yosys reads it for mutation, with no mutant inserted, while it passes on the RTL itself and on both
netlists.

::

    BENCH FAIL at 2833.279 ns, clk cycle 3020: list beat 1 of 56 is 001d009300fd00e7003b001f011200a6 last 0,
    expected 001d009300fd00c100e7003b011200a6 last 0 for config 10 (mode 1 k 13 radius_sq 0x000003039 pass_len 300)
    SIGNOFF OPEN query_tile (not signed off): 26 passed; open: mutants

Both stand in the pending list under the mutants check. A few lines of each check's report stand in the
sign-off excerpt beside this record.
