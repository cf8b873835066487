Power recovery at the workload (release 1.1)
============================================

Release 1.0 drew 89.05 mW at TT on the workload run (``test=workload``, two back-to-back kNN passes of 32
queries and 4,096 candidates at k = 20): sixteen tiles at 5.136 mW and 6.868 mW in the top's own logic. The
goal of release 1.1 is at most 80.0 mW for the block and 4.55 mW a tile, with the function, outline, pins and
timing of 1.0 held. Every figure below is sign-off's ``power_mw`` at TT on that run, split by
``make check-power`` (checks/power_breakdown.py), which traces each cell of the power report to its unit and
class and fails above 5% unattributed.

Where the power went in 1.0
---------------------------

From the release 1.0 run (``make release`` on ``2265a32``), tile, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - register
     - combinational
     - leakage
     - total
   * - lane distance
     - 0.052
     - 1.036
     - 1.151
     - 0.007
     - 2.247
   * - sorter
     - 0.027
     - 0.445
     - 0.883
     - 0.014
     - 1.370
   * - clock tree
     - 0.677
     -
     -
     - 0.001
     - 0.678
   * - repair buffers
     -
     -
     - 0.338
     - 0.007
     - 0.345
   * - broadcast chain
     - 0.010
     - 0.143
     -
     -
     - 0.153
   * - hold buffers
     -
     -
     - 0.114
     - 0.001
     - 0.115
   * - port buffers, drain window, drain chain, configuration
     - 0.001
     - 0.028
     - 0.191
     - 0.007
     - 0.228
   * - total
     - 0.768
     - 1.652
     - 2.678
     - 0.038
     - 5.136

Leakage is under 1%, so the power is switching. The sorter's share was the surprise: its entries are gated and
rarely change, yet its combinational logic drew 0.88 mW. Every cycle the new distance reached the 20
comparators and the 20 entry multiplexers of each lane, and the buffer trees that carry it there (most of the
repair buffers), although a full kNN list takes only about k ln(4096/k), some 110, of a pass's 4,096 candidates.

Change 1: candidate admission (commit ``a06c96f``)
---------------------------------------------------

The sum stage of each lane now keeps its clock gate closed for a candidate that the sorter can no longer take,
judged from the sum of the squares' top 16 bits against the sorter's admission limit (the plan's section
Candidate admission). Layout ``make query_tile`` at 8 threads, power by
``signoff run signoff/query_tile.toml --only power``:

.. list-table::
   :header-rows: 1

   * - row
     - 1.0
     - change 1
   * - sorter, combinational
     - 0.883
     - 0.041
   * - sorter, registers
     - 0.445
     - 0.089
   * - repair buffers
     - 0.338
     - 0.107
   * - lane distance, registers
     - 1.036
     - 0.874
   * - clock tree
     - 0.677
     - 0.587
   * - tile
     - 5.136
     - 3.388 (-34.0%)

Timing improved (setup +41.7 ps after the tree, against +17.5), but the admission logic added 16 um2 of cells,
and the tile placed 2,487.8 um2 after the tree, 58.7% of the frozen outline, over the utilization check's
58.5%::

    cts ss: WNS 41.7 ps, TNS 0.0 ps, hold 20.4 ps, 17180 cells, 2487.8 um2, utilization 58.7%, SLVT 12.6%

Attempts that were not taken
----------------------------

Each was judged by a layout to the tree and, where it got that far, a power run.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - why not taken
   * - squarer from folded partial products (each bit pair once, at twice its weight)
     - synthesis 2,101 um2 against 2,071
     - synthesis already builds the square well; more area, not less
   * - clock tree of BUFx4 and BUFx6f only, without BUFx12f (the 64 BUFx12f leaves drew 0.32 mW)
     - 3.454 mW against 3.388; 2,505 um2 after the tree (59.1%), setup +33.7 ps
     - 74 more clock buffers, more hold buffers and repair, more power
   * - sink clusters of 30 within 25 um
     - 2,498 um2 after the tree (58.9%), setup +19.1 ps
     - more area and less slack; not carried to a power run

Change 2: one index pipeline for both lanes (commit ``9915753``)
-----------------------------------------------------------------

Both lanes take each candidate in the same cycle, so the tile now carries the candidate index through the delta
and square stages once, in place of a copy per lane: 31 flops fewer, each clocked on every candidate.

.. list-table::
   :header-rows: 1

   * - row
     - change 1
     - change 2
   * - lane distance, registers
     - 0.874
     - 0.790
   * - lane distance, clock gates
     - 0.018
     - 0.047
   * - clock tree
     - 0.587
     - 0.555
   * - tile
     - 3.388
     - 3.330 (-1.7%)
   * - placed area after the tree
     - 2,487.8 um2 (58.7%)
     - 2,480.7 um2 (58.49%)

This brings utilization after the tree back under the check's limit, by 0.01 points::

    PASS tile utilization: 58.49% (2480.7 um2 of 17018 cells, 813 of them taps, in a core of 4241.0 um2), over the 58% target, limit 58.5%

The top
-------

The top's RTL is unchanged. Synthesis of the top reads the tile's slow Liberty, so the new tile views changed
the top's netlist, and the pin placer then moved all 388 signal pins within their edges. The floorplan now places
every pin where the 1.0 abstract has it, from a pin plan that ``flow/alfalfa_knn/pin_plan.py`` reads off the
released abstract in views/ (commit ``e30a988``). CI fails where the plan and that abstract part, and the rebuilt
abstract and pin table equal 1.0's.

Final figures
-------------

From the recording run, ``make signoff SIGNOFF_FLAGS=--record`` on commit ``840efb5`` (SIGNOFF PASS at both
levels), in mW at TT on the workload:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - change
   * - tile
     - 5.136
     - 3.330
     - -1.807 (-35.2%)
   * - top's own logic
     - 6.868
     - 7.171
     - +0.303 (+4.4%)
   * - block, sixteen tiles and the top
     - 89.052
     - 60.446
     - -28.606 (-32.1%)
   * - goal
     -
     - at most 80.0 (block), 4.55 (tile)
     - met

The tile rows that moved most, 1.0 to 1.1 (``make check-power`` against runs/power_1.0):

.. list-table::
   :header-rows: 1

   * - row
     - 1.0
     - 1.1
   * - sorter, combinational
     - 0.883
     - 0.042
   * - sorter, registers
     - 0.445
     - 0.089
   * - lane distance, registers
     - 1.036
     - 0.790
   * - repair buffers
     - 0.338
     - 0.104
   * - clock tree
     - 0.677
     - 0.555
   * - hold buffers
     - 0.114
     - 0.092
   * - port buffers
     - 0.086
     - 0.109
   * - lane distance, combinational
     - 1.151
     - 1.158

The top's own logic rose by 0.30 mW with its RTL unchanged: its clock tree by 0.12 mW and its broadcast head by
0.25 mW, while its repair buffers fell by 0.22 mW. Synthesis and repair of the top ran anew against the new tile
views and drive the chain heads with larger registers and gates in place of buffers. Every other margin of 1.0
held or improved but for those that the README names: the stall's worst flat slack, the least tile-to-spine
slack, the tile's own IR drop and the tile's utilization after the tree. The IR sum fell from 1.63% to 1.22%.

DRC window draws
----------------

One sign-off run checks 230 of the top's 1,147 DRC windows. The top's DRC of the 1.1 layout also ran with two
more draws (``signoff run signoff/alfalfa_knn.toml --only drc --seed 2`` and ``--seed 3``, each with its own
``--out``; runs/drc_draws_1.1.txt). All three draws passed with no marker beyond the rules that stock blocks break.
Told apart by the center of their cell shapes, the draws share 104 to 106 windows pairwise and cover 453 distinct
windows together, 39% of the die's.

What limits further savings
---------------------------

The lane distance unit is now 60% of the tile (2.00 of 3.33 mW): three squarers, their adders and some 200
pipeline registers a lane that must compute every candidate's exact distance, which the function asks for. Its
registers toggle with random data on every candidate. The clock tree is the next 17%, and the two trials above
found no cheaper tree that the stock builder makes. Glitch power is not in sign-off's figure, which comes from a
simulation without cell delays, and no saving is claimed from it.
