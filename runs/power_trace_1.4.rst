Query tile power from release 1.3 to 1.4
========================================

The query tile drew 3.325 mW at TT on the workload in release 1.3 and 3.607 mW in release 1.4, which with
sixteen tiles is 4.51 mW of the block's rise from 60.38 to 64.99 mW (the top's own logic gave the other
0.11 mW). The tile's RTL did not change. Nearly all of the rise is internal power (0.252 mW) and switching
(0.022 mW) of cells that the 1.4 flow added, upsized or swapped to SLVT, and 0.008 mW is leakage. By our
estimate the SLVT swaps cost six to nine times more in internal power than in leakage.

Both tiles were measured the same way: sign-off's power check on the tile layout, then
``checks/power_breakdown.py`` with its ``--kinds`` option, which splits each unit's power into switching,
internal and leakage and counts cells and leakage by threshold voltage. Traced cells are shared between the
units they reach, as in the class table. Switching power is charged to the cell that drives the net, so a
larger input pin shows up on the cell ahead of it.

.. list-table:: Tile power at TT on the workload, in mW: switching, internal and leakage
   :header-rows: 1

   * - unit
     - 1.3
     - 1.4
     - change
     - total 1.3, 1.4, change
   * - lane distance
     - 0.850, 1.165, 0.007
     - 0.872, 1.261, 0.010
     - +0.022, +0.096, +0.003
     - 2.022, 2.142, +0.120
   * - clock tree
     - 0.330, 0.235, 0.001
     - 0.337, 0.333, 0.001
     - +0.007, +0.099, +0.000
     - 0.566, 0.672, +0.106
   * - hold buffers
     - 0.018, 0.070, 0.001
     - 0.025, 0.116, 0.002
     - +0.008, +0.046, +0.001
     - 0.088, 0.143, +0.055
   * - sorter
     - 0.028, 0.131, 0.015
     - 0.029, 0.129, 0.016
     - +0.001, -0.002, +0.001
     - 0.174, 0.174, 0.000
   * - drain window
     - 0.036, 0.026, 0.000
     - 0.043, 0.025, 0.001
     - +0.007, -0.001, +0.000
     - 0.062, 0.068, +0.006
   * - broadcast and drain chains
     - 0.044, 0.153, 0.004
     - 0.039, 0.157, 0.007
     - -0.005, +0.003, +0.003
     - 0.201, 0.202, +0.001
   * - configuration and reset
     - 0.011, 0.015, 0.000
     - 0.015, 0.015, 0.000
     - +0.004, +0.000, +0.000
     - 0.026, 0.031, +0.004
   * - port buffers
     - 0.074, 0.033, 0.001
     - 0.048, 0.040, 0.002
     - -0.026, +0.006, +0.001
     - 0.107, 0.090, -0.018
   * - repair buffers
     - 0.049, 0.021, 0.005
     - 0.053, 0.023, 0.005
     - +0.004, +0.003, -0.000
     - 0.075, 0.081, +0.007
   * - spare cells and scan output gating
     - 0.000, 0.003, 0.000
     - 0.000, 0.004, 0.000
     - +0.000, +0.001, +0.000
     - 0.003, 0.004, +0.001
   * - tile
     - 1.439, 1.851, 0.036
     - 1.461, 2.102, 0.044
     - +0.022, +0.252, +0.008
     - 3.325, 3.607, +0.282

The README's +0.14 mW for the distance units was taken against the tables of release 1.1. The 1.2 layout,
which 1.3 carries, had already added 0.019 mW there, so against 1.3 the rise is 0.120 mW.

Lane distance units
-------------------

The repair behind the tile's clock tree aims setup at 30 ps in 1.4, where 1.3 had no margin. After the tree
the SLVT share went down in 1.3 and up in 1.4 (stage reports of the two layouts)::

    1.3  cts_tree ss: WNS 7.8 ps, ... SLVT 12.7%     cts ss: WNS 17.4 ps, ... SLVT 10.3%
    1.4  cts_tree ss: WNS 13.7 ps, ... SLVT 13.5%    cts ss: WNS 39.7 ps, ... SLVT 15.5%

The repair upsized the registers that feed the squarers. Of the distance unit's 519 flops, 93 are larger in
1.4. After placement 28 delta registers in 1.3 and 34 in 1.4 were SDFHx4, and in the final layouts 16 and 64.
The flow reads the LVT flop library alone, so setup repair can only make a flop larger. The delta registers
take a new value with every valid candidate and each bit fans out across its squarer, and a larger flop draws
more internal power on every clock edge and data change. The named cells of the unit, compared instance by
instance:

.. list-table:: Lane distance, both lanes, in mW
   :header-rows: 1

   * - cells
     - count
     - 1.3
     - 1.4
     - change
   * - flops upsized (SDFHx2 to x4: 42, x1 to x4: 21, x1 to x2: 30)
     - 93
     - 0.215
     - 0.293
     - +0.078 (internal +0.072)
   * - other flops (416 of the same cell)
     - 426
     - 0.599
     - 0.593
     - -0.006
   * - clock gates
     - 12
     - 0.055
     - 0.061
     - +0.006
   * - traced logic
     - 2,738 and 2,725
     - 1.153
     - 1.194
     - +0.041

The traced logic of the distance units stayed at the same size (synthesis 480.8 and 477.9 um2, final 520.6
and 526.0 um2 with flops), but its SLVT cells went from 574 to 966. Most are full adders of the squarers and
their sum (FAx1 in SLVT 120 to 278 of 533 and 548) and inverters. Its power rose by 0.019 mW switching,
0.020 mW internal and 0.003 mW leakage.

Clock tree and hold buffers
---------------------------

The clock tree rose by 0.106 mW, nearly all internal power. The 60 buffers ahead of the clock gates drew
0.234 mW (0.116 switching, 0.118 internal) and took the gates' clock pins off the leaves, and the rest of the
tree fell from 0.566 to 0.437 mW. The branch to each gate has one more buffer that toggles every cycle. The
builder sized 44 of the 60 gate buffers in SLVT.

The tile has 638 more hold buffers (1,091 to 1,729), all LVT. The second hold repair on the extracted wires
at the routing stage added 231 cells (``route_first_fast`` 18,139 cells, ``route`` 18,370), and the rest came
from the earlier repairs on the new tree and placement, which was not traced further. On scan paths, 911
became 1,486, but they drew only 0.031 and 0.041 mW because most scan paths toggle rarely in function mode.
The rise is at the data inputs of the broadcast chain, whose registers take a candidate every cycle: 144
buffers drew 0.049 mW, and 200 now draw 0.088 mW. In front of them the ``bcast_in_data`` input buffers fell
from 0.035 to 0.013 mW switching, since they now drive the nearby first hold buffer, not the wire to the
register. That is most of the port buffers' fall of 0.018 mW.

SLVT cells and leakage
----------------------

From the breakdown with ``--kinds`` (total rows, fill and taps left out)::

           switching   internal    leakage  leak SLVT   leak LVT    cells    SLVT     LVT
    1.3       1.4391     1.8506     0.0356     0.0158     0.0198  16884.0  1752.0 15132.0
    1.4       1.4608     2.1021     0.0440     0.0242     0.0198  17557.0  2639.0 14918.0

That is 10.4% and 15.0% of the cells, the shares in the README's SLVT row. The 887 new SLVT cells are in the
lane distance units (+392), the drain chain's logic (+226), the sorter (+138), the port buffers (+103) and the
clock gate buffers (+44), with 17 fewer among the repair buffers. Leakage of the LVT cells stayed at 0.020 mW,
so the swaps added 0.008 mW of leakage, 3% of the rise.

An SLVT cell also draws more internal power than its LVT twin for the same edge. Sign-off gives no figure for
that part, so we estimated it from the kit's TT Liberty. For every SLVT instance, its internal power from the
run was divided by the ratio of the SLVT cell's internal power tables to the LVT twin's. By the median of the
entrywise ratios (1.15 to 1.4 for most cells) the SLVT cells drew 0.029 mW over their twins in 1.3 and
0.078 mW in 1.4. By the mean of the tables, which weights slow edges, they drew 0.059 and 0.138 mW. So the new
swaps cost about 0.05 to 0.08 mW of internal power, six to nine times their leakage. About half of it is in
the distance units (0.024 to 0.039 mW), of the order of their traced logic's whole rise (0.041 mW). The swaps
can account for that rise, but synthesis and placement changed the same logic, and the two cannot be told
apart here. Most of the rest is in the clock gate buffers (0.020 to 0.031 mW).

Where the 0.282 mW went
-----------------------

.. list-table::
   :header-rows: 1

   * - cause
     - mW
   * - buffer ahead of every clock gate, one more cell that toggles every cycle
     - +0.106
   * - delta and square registers upsized by the setup repair at 30 ps
     - +0.078
   * - distance logic with more SLVT cells, leakage +0.003 of it
     - +0.041
   * - more hold buffers, less the port buffers that they relieve
     - +0.037
   * - drain window, configuration, repair buffers, chains and the rest
     - +0.020

Note that the speed grade at 833 ps scales switching and internal power by 938/833 at the same workload, and
leakage does not change. SLVT cells and upsizing for setup margin therefore cost more there, relative to their
leakage, than at 1.066 GHz.

Runs
----

Release 1.3 (commit ``4f8e832``) was cloned afresh, with a build folder of its
own, and ``make query_tile THREADS=4`` built its tile in 55 s. The tile's GDS, DEF, netlist, LEF and chain
file equal the digests of the release 1.2 base that the commit keeps (``eco/rev1_base.sha256``). Its power ran
from the clone with the commit's own configuration::

    signoff run signoff/query_tile.toml --only power --out ../power_1.3 -j 4
    PASS  power        3 of 3 items passed, 432 s
    figures: power_mw=3.3253

Release 1.4's tile is the rebuild in ``build/trial_938``, whose GDS, DEF, netlist, LEF and chain file equal
``eco/release_1.4.sha256``::

    signoff run signoff/query_tile.toml --only power -D tile=build/trial_938 --out build/h3/power_1.4 -j 4
    PASS  power        3 of 3 items passed, 391 s
    figures: power_mw=3.6069

Each breakdown ran as ``make check-power`` runs it, on the power run's own ``layout/final.v``, with
``--kinds``. The 1.4 breakdown was compared with the 1.3 table. Both passed with 0.0% unattributed, and the
instance sums equal the reports' switching, internal and leakage figures. The cell counts by unit and
threshold voltage, the instance-by-instance comparison of named cells and the SLVT estimate came from short
scripts in the build folder that use the breakdown's rules. They are not part of the repository.
``make check-power-case`` still fails its bad case as expected with the new option in the script.

Not checked
-----------

* Power ran at TT only, the corner of sign-off's check. Leakage at SS 100 C or at FF, where SLVT cells leak far
  more, was not computed.
* The internal power of SLVT cells over LVT is an estimate from Liberty tables. No layout with the swaps undone
  was built or simulated.
* Glitch power is not counted, since the activity comes from a simulation without cell delays.
* The top's own rise from 7.17 to 7.28 mW was not traced.
* The distance logic was synthesized anew under the 325 ps drain input budget, so its traced cells are not
  the same instances in both releases, and only their sums by cell family are compared.
