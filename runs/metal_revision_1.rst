Metal revision 1
================

Release 1.3 adds ``STATUS.BUS_ERROR`` and ``PARAM.REV`` to the top's register block in metal alone, on the
spares of release 1.2, and closes the 11.5 ps gap between the clock pins of ``u_tile_7`` and ``u_tile_8`` the
same way. The plan's subsection Metal revision 1 (Spare cells) gives the mapping. This record gives what the
ECO stage did and what the runs measured.

The runs:

* Base rebuild: ``make alfalfa_knn-final THREADS=8`` on a fresh clone of ``b7f77e9`` (release 1.2's sources)
  with an empty build folder, 1 min 39 s. Its final DEF, GDS and netlist of the top, the tile's views and both
  chain files are byte for byte those of the release 1.2 run, and ``eco/rev1_base.sha256`` holds their
  SHA-256. The ECO stage runs only after ``sha256sum --check`` of that list passes on the rebuilt base
  (``make alfalfa_knn_rev1-base``), in every build.
* ECO stage: ``make alfalfa_knn_rev1`` at ``cc34bca``, 26 s (``build/alfalfa_knn/rev1/reports/``).
* Partial sign-offs of the changed top during the work (``--only`` equivalence, frozen, routing, LVS, timing,
  power and IR, on the layout of ``cc34bca``), and the recording run (``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``112454b``, 64 min, which ended with SIGNOFF PASS for ``query_tile`` (28 checks) and ``alfalfa_knn_rev1`` (32 checks), every own check passing but the DRC window check, which passed once the three extra draws below had ended (runs/checks_1.3.txt)).

Base and change
---------------

The stage reads the base's final database, fill included, and joins eight spares:

.. list-table::
   :header-rows: 1

   * - island
     - spares used
     - role
   * - ``spiner0c1``
     - ``_9`` SDFHx1, ``_4`` NOR2x1, ``_6`` AO32x1, ``_5`` OAI22x1, ``_1`` INVx2, ``_7`` AO22x1
     - the ``BUS_ERROR`` register, its next state, and bit 4 of ``hrdata``
   * - ``spiner1c1``
     - ``_4`` NOR2x1, ``_7`` AO22x1
     - bit 24 of ``hrdata`` (``REV``)

It routes 25 nets again. Sixteen are 1.2 nets whose pins changed (the taps of the plan's table, both islands'
tie nets, ``hold[21]``'s output and ``ABORTED``'s scan-enable leaf), eight are new, and one,
``clknet_leaf_10_clk``, keeps its wire and gains the 40 um branch on M3 and M4. No other net moved: the DEF
outside the NETS section is the base's line for line, and inside it only these 25 nets differ. The shapes that
differ lie on M1, V1, M2, V2, M3, V3 and M4 (``alfalfa_knn.change.tsv`` of the hand-off package).

Sign-off's frozen check against the rebuilt base (recording run):

::

    PASS  frozen       16 of 16 items passed, 262 s
    ports, pins, pin_order, outline, base_layers, clock_tree: 0 changes
    layer/V4, M5, V5, M6, V6, M7, V7, M8, V8, M9: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

Timing of the changed paths
---------------------------

The ECO stage reports every path through the change before and after, on its own extraction, with both modes'
paths in one session (``rev1_paths_before.rpt`` and ``rev1_paths.rpt``). Slacks in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - check
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``hrdata[4]``
     - setup
     - 745.4
     - 659.2
     - 1,009.5
     - 964.0
   * - ``hrdata[24]``
     - setup
     - 837.2
     - 703.2
     - 1,054.2
     - 988.3
   * - ``hrdata[4]``
     - hold
     - 370.2
     - 376.0
     - 193.5
     - 197.0
   * - ``hrdata[24]``
     - hold
     - 253.0
     - 270.2
     - 131.4
     - 143.2
   * - ``ABORTED``'s scan input
     - hold
     - 46.0
     - 49.7
     - 18.1
     - 20.9
   * - ``BUS_ERROR`` register, D
     - setup
     -
     - 928.7
     -
     - 1,098.0
   * - ``BUS_ERROR`` register, worst of D and SI
     - hold
     -
     - 44.1 (SI)
     -
     - 17.0 (SI)

The read paths lose 86 and 134 ps of their 745 and 837 ps at SS to the AO22x1 and the detour to the islands.
The block's worst setup and hold do not move (stage summary: setup +71.6 ps and hold +23.1 to +23.2 ps at SS,
hold +7.2 ps at FF).

Sign-off's timing of the whole top in the recording run: setup +77.3 ps (1.2: +77.4 ps) and hold +8.0 ps at FF
(1.2: +8.0 ps), both on ``clk`` paths that the change does not reach. The flat check across both levels gives
setup +25.0 ps (unchanged) and hold +5.2 ps (1.2: +6.0 ps). The flat hold path is the one of 1.2, from
``scan_in[8]`` into ``u_drain_collect.short_early[188]``: the top's port constraints count from the register
whose clock arrival is nearest the mean, and with ``u_tile_8`` later that register changes, so the port's
reference moves by 0.8 ps. Sign-off's equivalence (``equiv`` against the synthesis of the patched RTL and
``rtl`` against the patched RTL), the testbench on the RTL and both netlists (``gatesim``) and the four faults
all passed on the changed top.

Neighbor skew
-------------

The flat skew check of the recording run, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - ``u_tile_7`` and ``u_tile_8``
     - 11.5 ps (a miss of the 10 ps target)
     - 8.4 ps
   * - worst pair of neighbors
     - 11.5 ps
     - 8.4 ps (the same pair)
   * - tile clock pins
     - 13.0 ps
     - 11.8 ps
   * - mean arrivals over every register
     - 30.5 ps
     - 29.2 ps
   * - worst case, latest late less earliest early
     - 86.4 ps
     - 85.3 ps

The branch is the first of the three attempts that the record of the 1.2 skew (runs/, Clock skew of release
1.2) weighs, and it restored the target, so the other two (a longer wire in series, a spare buffer or a moved
pin) were not built. The hop budgets rest on 10 ps again: at 8.4 ps the drain hop from ``u_tile_8`` into
``u_tile_7`` covers the period with 1.6 ps more than its sum needs, and the flat hold slacks of the hops at
``u_tile_8`` at FF are 63.7 ps (drain 8 to 7), 74.3 ps (broadcast 7 to 8) and 70.1 ps (drain 9 to 8). The router's own
wiring check counts six dead ends on the leaf net, the ends of the open branch, which is what an open-ended
branch is; sign-off's routing and LVS checks passed on it.

DRC of the changed windows
--------------------------

The changed wiring crosses 23 of the top's 1,147 DRC windows (the DRC window check, on the changed layout
against the rebuilt base, with the wires of the 25 nets that changed, removed wires included). The recording
run's default draw held 19 of them, all in the east spine and one of the clock branch's five. Draws of seeds
1, 4 and 6 (``make drc-draw-SEED``, ``--only drc``, each on the same GDS, about 100 minutes at two jobs beside
the recording run) hold the other four, (24, 15) and (24, 17), (24, 19) and (24, 18), and every draw passed::

    PASS drc windows: 23 of 23 changed windows checked and passed

The four draws checked 920 windows, of which the changed 23 lie in the list of the check's report
(build/checks/drc_windows.rpt).

Review of the mapping
---------------------

A reviewer with no part in the plan read its mapping with the requirements before the release runs: the
function of every tap, traced to its registers in the 1.2 netlist, all 16,384 values of the 14 inputs through
the gate equations against the patched RTL, the clock leaf, the reset, the chain insertion and the read data
outside a legal read. It found one fault, in the plan's wording only (bit 4 of ``PARAM`` reads 1 in 1.2, so
the OR on ``hrdata[4]`` is correct only because the ``STATUS`` term is 0 on a ``PARAM`` read); the plan was
corrected (design review R-43). The review ran after the ECO stage had first been built during the work, not
before: the stage's mapping was then already the plan's.

Not checked
-----------

* The stage was first built during the work before the mapping's review ended. The review found no fault in
  the mapping that the stage carries, and every later run, the recording and release runs included, ran after
  it.
* No formal proof compares the changed netlist with the 1.2 netlist outside the change; the frozen check holds
  every cell and base layer, and sign-off's equivalence proves the changed netlist equal to the patched RTL.
* Four hand-made mutants of the new register (a clear that wins over a set, a set on the second ERROR cycle or
  on ``hresp``, no reset while ``error_first`` is high) change nothing at the ports under the bus's rules and
  are answered by reasoning, not by a proof. A review draw of mutants with ``--seed 2`` left five control
  survivors, none in the register slave, which are not answered.
* The tile is 1.2's (its GDS, netlist and views are held to 1.2's digests), so its skew rise of 1.2 stands;
  its fix waits for a layout release (runs/, Clock skew of release 1.2).
