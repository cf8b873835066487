SLVT flops and clock gates in the query tile
============================================

The query tile's flow reads one sequential library of the kit, ``asap7sc7p5t_SEQ_LVT`` at SS, TT and FF, beside
the AO, INVBUF, OA and SIMPLE families in both LVT and SLVT. Every flop and clock gate of release 2.0's tile is
therefore LVT (2,857 SDFHx1 to SDFHx4 flops and 63 ICG gates). The flavor trim of the route stage swaps clock
buffers between LVT and SLVT, and it stopped at 10.08 ps of spread on the flow's extraction, because the latest
registers hang on ``g_lane[1].u_lane.u_window.u_offset_gate`` (an ICGx5), whose SLVT twin has no timing view in
the flow (record of speed grade 1200, section Tile clock skew). This record answers two questions. Does
sign-off read the kit's SLVT sequential Liberty, so that a layout with SLVT flops and gates is judged like any
other? And what would those cells give the 833 ps tile?

Release 2.0's layout was not changed. Every copy, configuration and study script lies in ``build/slvt_seq``,
which is not committed.

Answer
------

Yes. Sign-off reads ``asap7sc7p5t_SEQ_SLVT`` at all three corners, and a copy with 47 SLVT flops and one SLVT
clock gate was timed, counted in power, simulated at gate level, proved equal to the synthesized netlist and
passed LVS and DRC. It failed only the grade's hold goal, which the swaps themselves broke. Sign-off reads every
flavor's Liberty (RVT, LVT and SLVT) of all five families whatever the layout holds, so release 2.0's own run
had the SLVT sequential views loaded too. For the 833 ps tile the cells give little. The missing twin of the
trim narrows the spread on the flow's extraction but costs 5.8 ps of setup at sign-off, and SLVT flops on the
worst paths gain 1.8 ps of setup and cost 2.6 ps of hold at FF, which then misses the grade's 10 ps goal.

Kit views
---------

The kit ships sequential Liberty for LVT, RVT, SLVT and SRAM at SS, TT and FF, all dated 220123, as plain
``.lib`` files with 33 cells each under the same names (SDFH, DFFHQN, ICG, latches). The other families are
gzipped and dated 211120 (AO, OA, SIMPLE) or 220122 (INVBUF, whose library name inside still reads 211120).
The SLVT sequential files thus match their LVT twins in date, form and cell names, and follow the same naming
pattern as every other family. The LEF macros of the SLVT
flops and gates differ from the LVT ones only in the FOREIGN name and the threshold implant layers (SLVTN and
SLVTP for LVTN and LVTP). A swap therefore keeps footprint, pins and routed wires, as it does for the clock
buffers.

Copy and sign-off run
---------------------

A script in the router's Tcl loads a copy of ``build/query_tile/7_final.odb`` with the flow's settings and
swaps masters in the database: the offset gate of lane 1 from ICGx5 LVT to SLVT, and the 47 launch and capture
flops of the 50 worst setup paths at SS (section Setup repair on flops). It writes the database, DEF, netlist
and GDS (with the kit's LVT and SLVT cell GDS) into ``build/slvt_seq/copy``. The DEF differs from the released
one in exactly the 48 component lines. The configuration ``build/slvt_seq/query_tile_slvt.toml`` includes the
grade's locked limits and repeats the grade's modes, port budgets, scan and constant-output entries and goals,
with ``[files]`` pointing at the copy and at a copy of the synthesized netlist. Sign-off ran on it with
``--only timing,layout,decks,gatesim,equiv,structure,goals -j 2 --out build/slvt_seq/so`` at nice 10, in 27
minutes. Two more copies, one with the gate alone and one with the 47 flops alone, ran with ``-D copy=...`` and
``--only slack,clocks`` in 4 minutes each.

.. list-table::
   :header-rows: 1

   * - check
     - result on the copy
     - what shows that the SLVT cells were read
   * - slack, clocks, electrical, sdc, constrained, exceptions, corners
     - pass
     - the SEQ_SLVT files in each session's library list, and SLVT arcs in the path reports
   * - power, ir
     - pass
     - each SLVT cell has its own SLVT leakage and internal power in the instance table
   * - gatesim
     - pass, 24 of 24 runs on both netlists
     - the flattened netlist expands each swapped register and gate from its Liberty function
   * - equiv, structure
     - pass
     - the final netlist with 48 SLVT cells is proved equal to the synthesized one
   * - lvs
     - pass
     - the SLVT cells are in the GDS by name, but no device is extracted on asap7
   * - drc
     - pass
     - no marker in VT.AUX.2 (VT layers must not overlap), and the 20,749 stock markers as in the release run
   * - placement, routing, grid
     - pass
     - the swap left every cell and wire in place
   * - goals
     - fail
     - hold at FF 9.34 ps against the grade's 10 ps

Each timing session lists the file among its libraries (``timing/func/SS/sta.tcl``, shortened here)::

    set ::so::libs [list ... ".../so/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib" ...]

The sequential files are sign-off's own copies of the kit's, and they differ from them only in the ten ICG
cells, whose GCLK arcs lose their ``when`` condition so that a gate with ENA or SE held high is still timed.
The worst setup path ends on a swapped flop behind the swapped gate (``timing/func/SS/setup.rpt``)::

    15    8.3289    0.0243    0.0239    0.9756 ^ g_lane[1].u_lane.u_window.u_offset_gate.g_x1.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
                    0.0244    0.0008    0.9765 ^ g_lane[1].u_lane.u_window.next_group[6]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
                             -0.0211    0.9273   library setup time

The power instance table (``power/instances.tsv``, in watts, rounded here) gives the gate ten times the leakage
of its LVT twin in lane 0::

    g_lane[0].u_lane.u_window.u_offset_gate.g_x1.u_icg   ICGx5_ASAP7_75t_L    4.62e-07  3.65e-08  4.90e-09  5.03e-07
    g_lane[1].u_lane.u_window.u_offset_gate.g_x1.u_icg   ICGx5_ASAP7_75t_SL   6.49e-07  3.25e-08  5.01e-08  7.31e-07

The layout checks note their limits::

    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    note: the deck ran on 36 of the die's 45 windows; --seed draws others
    fail hold_slack_ns: 0.009337 (at least 0.01)

Sign-off gives no figure for the Vt mix. The project's SLVT share check counts ``_SL`` masters from the DEF,
flops included, and reads the copy's tile at 14.0% (release 13.7%) and the block with sixteen such tiles at
14.1% (13.9%), against the specification's 35%.

The trim's missing twin
-----------------------

The spread was measured as the route stage measures it, on the flow's extraction at SS over all registers
but spares, in a session of the router on a copy of the released database with ``asap7sc7p5t_SEQ_SLVT`` read
at each corner. The session reads the released tile exactly as the route stage left it (spread 10.08 ps, setup
12.2 ps, FF hold 12.4 ps). The offset gate alone went first, and then the trim went on with clock gates
allowed as candidates, down to 7.5 ps.

.. list-table::
   :header-rows: 1

   * - step (flow's extraction)
     - spread
     - setup at SS
   * - released layout
     - 10.08 ps
     - 12.2 ps
   * - ``u_offset_gate`` of lane 1, ICGx5 to SLVT
     - 9.43 ps
     - 7.0 ps
   * - a leaf buffer, then ``u_valid_gate`` of lane 0's distance unit (ICGx2) to SLVT
     - 9.14 ps
     - 7.0 ps
   * - ``u_bcast_kind_gate`` (ICGx2) and nine more leaf buffers to SLVT
     - 7.41 ps
     - 7.0 ps

One swap meets the flow's 9.5 ps target, but the tile's worst path, from ``tile_id[1]`` to
``g_lane[1].u_lane.u_window.next_group[6]``, ends on a register behind the offset gate, and the earlier clock
takes 5.2 ps from it. Sign-off on the gate-only copy reads the skew at 9.36 ps (release 9.57 ps) and setup at
8.1 ps (13.9 ps). Measured the route stage's way on sign-off's own SPEF, the spread moves only from 9.43 to
9.42 ps, because there the registers of lane 0's ``u_valid_gate`` arrive within 0.01 ps of the offset gate's
(both at 176.2 ps). The released trim already meets the 10.5 ps goal, so the twin would help only where the
capture flops of those paths are made SLVT as well.

Setup repair on flops
---------------------

The kit's Liberty at SS, read at 20 ps of clock and data slew and 2 fF of load, gives the SLVT flops about a
fifth less clock-to-output and 3 to 6 ps less setup, for ten times the leakage (the mean over states at TT).

.. list-table::
   :header-rows: 1

   * - cell
     - clock to output, LVT and SLVT
     - setup, LVT and SLVT
     - leakage at TT, LVT and SLVT
   * - SDFHx1
     - 66.9 and 54.3 ps
     - 24.1 and 20.8 ps
     - 1.3 and 13.2 nW
   * - SDFHx2
     - 69.4 and 54.9 ps
     - 24.3 and 20.8 ps
     - 1.6 and 15.8 nW
   * - SDFHx4
     - 55.8 and 45.4 ps
     - 27.8 and 21.8 ps
     - 3.0 and 30.7 nW
   * - ICGx5 (CLK to GCLK, ENA setup)
     - 24.5 and 20.5 ps
     - 51.0 and 39.9 ps
     - 2.5 and 25.9 nW

In place, the path from ``g_lane[1].u_lane.u_distance.square_quarter[1][1]`` to ``distance[24]`` gains 23.3 ps
(clock to QN 76.3 to 59.7 ps, setup 29.0 to 23.6 ps). The tile's worst paths are not of that kind, however.
They start at the ``tile_id`` and ``stall`` ports, or end on clock gate enables, so only the capture's setup
counts. In the same study session, the launch and capture flops of the 50 worst setup paths at SS (one path an
endpoint) went to SLVT, in one round and in three, with and without the clock gates at those ends.

.. list-table::
   :header-rows: 1

   * - swaps (flow's extraction)
     - cells
     - setup at SS
     - hold at FF
     - spread
     - leakage at TT
   * - released layout
     - 0
     - 12.2 ps
     - 12.4 ps
     - 10.08 ps
     - 36.0 uW
   * - flops of the 50 worst paths
     - 47
     - 15.4 ps
     - 9.6 ps
     - 10.13 ps
     - 37.5 uW
   * - the same in three rounds
     - 64
     - 15.4 ps
     - 9.1 ps
     - 10.13 ps
     - 38.2 uW
   * - flops and gates, one round
     - 61
     - 15.4 ps
     - 9.6 ps
     - 14.03 ps
     - 38.3 uW
   * - flops and gates, three rounds
     - 121
     - 20.2 ps
     - 8.2 ps
     - 14.42 ps
     - 40.6 uW
   * - offset gate and the 47 flops
     - 48
     - 10.4 ps
     - 9.6 ps
     - 9.43 ps
     - 37.5 uW

The leakage in this table is Liberty's at TT without activity, which reads lower than sign-off's figure on the
workload. Flops alone stop at 15.4 ps, since the worst path's only register is SLVT after the first round.
Gates take setup further, but each one moves the clock of its registers, and the spread then breaks the
10.5 ps goal. Hold falls on the scan hops from a swapped flop's QN to the next SI, because the SLVT flops are
also 4 to 5 ps faster at FF (SDFHx1 36.1 against 31.1 ps).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - setup at SS
     - hold at FF
     - skew
     - power (leakage)
     - SLVT share of the tile
   * - release 2.0
     - 13.93 ps
     - 11.98 ps
     - 9.57 ps
     - 3.834 mW (0.0442)
     - 13.7%
   * - offset gate to SLVT
     - 8.13 ps
     - 11.98 ps
     - 9.36 ps
     - not run
     - 13.7%
   * - 47 flops to SLVT
     - 15.74 ps
     - 9.34 ps
     - 9.63 ps
     - not run
     - 14.0%
   * - offset gate and 47 flops to SLVT
     - 11.76 ps
     - 9.34 ps
     - 9.36 ps
     - 3.847 mW (0.0457)
     - 14.0%

The 48 swapped cells add 11.4 uW of internal power and 1.5 uW of leakage on the workload (3.3% of the tile's
leakage). The hold miss at FF is ``g_lane[1].u_lane.u_distance.square_quarter[0][29]`` to ``delta[0][9]``
(SI). It would need hold repair on the scan hops, where the tile has about 11 um2 left under its utilization
bound.

What was not checked
--------------------

* The flow was not run with ``asap7sc7p5t_SEQ_SLVT`` among its libraries. Every figure comes from swaps on the
  routed tile, with no hold repair after them, so the hold miss stands as measured.
* Sign-off ran the timing, layout and deck groups, gate simulation, equivalence with the synthesized netlist,
  structure and goals. The bench, coverage, mutants, the proof against the RTL and crossings were not run on the
  copies, nor any of the project's own checks but the SLVT share. The gate-only and flops-only copies had slack
  and clocks only.
* The DRC deck ran on 36 of the 45 windows that sign-off drew. 32 of the 48 swapped cells, the gate among them,
  lie wholly inside them. LVS on asap7 cannot see a threshold implant.
* The top level was not touched. No tile timing view was written from a copy, and flat timing was not run.
