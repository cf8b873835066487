Sorter depth from the first synthesis
=====================================

The requirements plan the tile at about 23,000 cells and let ``K`` move between 12 and 20 once the first
synthesis gives the area. The tile was synthesized at the slow corner with registers kept (the project's
synthesis script, ``make query_tile-synth``) at three depths, from the RTL of commit ``b683a20`` with only
``knn_pkg::K`` changed.

.. list-table::
   :header-rows: 1

   * - ``K``
     - cells
     - logic cells
     - registers
     - cell area (um2)
     - worst slack, ideal clocks (ps)
   * - 12
     - 10,312
     - 8,204
     - 2,063
     - 1,483
     - -116
   * - 16
     - 12,134
     - 9,610
     - 2,471
     - 1,754
     - -150
   * - 20
     - 14,330
     - 11,388
     - 2,881
     - 2,045
     - -137

No depth in the range comes near 23,000 cells. Each entry adds about 550 cells to a tile (two lanes of one
51-bit entry, its comparator, its clock gate and its share of the drain window mux), so 23,000 would need about
``K`` = 36, outside the range that the architects accept. ``K`` = 20 was chosen, the depth nearest the plan,
which neither pads nor cuts the function. At ``K`` = 20 the whole block is about 16 x 14,330 + 7,500 = 237,000 cells
from synthesis, against the planned 382,000. The slack figures are the synthesis estimate before any repair;
placement closes them (the placed trial at ``K`` = 16 met 938 ps with 38 ps to spare).
