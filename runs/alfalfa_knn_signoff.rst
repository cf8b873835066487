Top-level sign-off
==================

The whole sign-off of the top ran (both modes, ``signoff run signoff/alfalfa_knn.toml -j 4 --record``) on
the routed top with the ``K`` = 20 tile. It took 57 minutes and ended in FAIL, with 22 checks passed. Timing,
clocks, electrical limits, routing, LVS, power and IR drop passed at the first try::

    slack    setup/func/SS      0.084 ns (at least 0), rst_n to u_regs.u_config_receive.config_radius_sq[26]
    slack    hold/func/FF       0.008844 ns (at least 0), u_bcast_head.head_data[358] to u_pass_ctrl.phase[4]/SI
    clocks   port_skew/func/SS/clk  0.0046764 ns (at most 0.0469); 0 of 563 port registers over
    ir       drop/VDD           0.716 % (at most 2)
    routing  rules              0 violations

Seven checks failed. Four of them wanted entries in the configuration, which now has them:

* ``structure``: the 15 reserved query bits (63:49) and ``htrans[0]`` are unread, as the interface says. They
  are listed under ``[[allow]]``.
* ``equiv`` and ``rtl``: the tiles' scan inputs, tied low in the RTL, carry the chains in the layout. With
  ``scan_en`` at 0 a tile does not read them, so the comparison holds them at 0. The 59 undecided registers of
  ``rtl`` were decided once the tile inputs agreed.
* ``crossings``: the register block's two handshake synchronizers, the status synchronizers, the reset flag
  and the qualified holding set are listed as ``[[crossing]]`` entries with their schemes.

``levels`` failed because the tile was rebuilt while the top's run went on, so no run of the tile had judged
its new GDS. The top was rebuilt on the new tile, and once the tile's own run had passed on it, ``levels``
passed.

``drc`` failed two rules that no stock block breaks, both in the via stacks from the M5 straps to the M8 mesh::

    fail rule/M6.W.2: 495 of 'Max. vertical width of M6 : 640nm' at (157.09, 170.00) ...
    fail rule/V7.M7.EN.1: 63 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The stack's cut arrays ran the whole 1.6 um width of the M8 strap (20 rows on V5 and V6, 21 on V7), which left
M6 patches 1.536 um tall and the end cuts of V7 flush with their M7 patch. With the stacks stopped at six rows
(``-max_rows 6``) the M6 patch was 0.444 um tall, and V6 and V7 had the same rows, which gives V7 its 11 nm of
M7 at both ends. A sign-off run on that layout found neither rule in the 95 of 236 windows that it finished
before it was stopped, where the whole run had 245 and 56 markers in the same windows. But the static drop rose
from 0.72% to 3.70%, since the tiles draw their current through these stacks. Eight rows (an M6 patch of
0.600 um) and M8 straps at half the pitch, so twice as many stacks, brought it to 2.33% (VDD) and 2.43% (VSS),
still over the top's 2.0% share, though with the tile's own 0.27% the sum stays under the 3% that the
requirements set. An M8 pitch of 5 um left 121 markers after detailed routing, since the stacks then took too
many M6 and M7 tracks, so 10 um stayed. The layout handed on has eight-row stacks, and its DRC was not run
again.

``mutants`` failed before any mutant ran: the testbench's ``knn`` test does not pass on the RTL as Yosys reads
it, which is not a layout matter.

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - after the fixes (``--only`` runs)
   * - structure, equiv, rtl, crossings
     - FAIL
     - PASS
   * - levels
     - FAIL (tile rebuilt during the run)
     - PASS
   * - drc
     - FAIL, 558 markers in 236 of 1178 windows
     - six-row stacks: none of the two rules in 95 windows; eight-row stacks: not run
   * - ir
     - PASS, 0.716% and 0.697%
     - six-row stacks: 3.70% and 3.25%; eight-row stacks at twice the M8 density: 2.33% and 2.43%
   * - mutants
     - ERROR (bench fails on Yosys's RTL)
     - not rerun

Not run here: flat timing across the levels and the scan shift simulation, which are the project's own
scripts.
