Alfalfa-KNN plan
================

Alfalfa-KNN is the ball-query and kNN unit of the lidar accelerator. It loads 32 query points, streams a pass of
candidates past all of them at one candidate per cycle, and returns each query's neighbor list, packed with no
empty slots and followed by an offset record. It is hardened on ASAP7 at 938 ps (1.066 GHz) in two levels: the
top ``alfalfa_knn`` and the partition ``query_tile``, which the top places sixteen times as ``u_tile_0`` to
``u_tile_15``. There are no memories. What is visible at the ports and registers is in the Alfalfa-KNN interface
document; this plan is the specification of how the block is built.

Size
----

The sorter depth ``K`` is 20, the largest that the architects accept. The first synthesis at that depth gave
about 14,400 cells a tile and 7,500 in the top, about 238,000 in all, and the plan now takes these as the
block's size, in place of the 23,000 a tile and 382,000 in all that were first estimated. No depth from 12 to 20
comes nearer the first estimate (runs/, Sorter depth from the first synthesis), and the function is neither
padded nor cut to meet it. Sign-off's size check holds each level to twice these figures.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty (setup, hold)
     - use
   * - main
     - ``clk``
     - 938 ps
     - 28 ps, 8 ps
     - every datapath register, both levels
   * - fabric
     - ``hclk``
     - 2.5 ns
     - 75 ps, 8 ps
     - AHB-Lite registers only, asynchronous to ``clk``

The sign-off modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en`` held at 1, both clocks at
10 ns). Both resets are synchronous at the pins and timed like the other inputs of their clock, so the block has
no reset synchronizer. Every register has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous one.

* ``rst_n`` is sampled by the three stream handshake registers (``cand_ready``, ``query_ready``,
  ``list_valid``) directly, and by one spine register that starts the reset pipeline. The pipeline has one more
  register for each tile chain, and each tile registers its ``rst_n`` pin once more before it fans out. A tile's
  registers therefore enter and leave reset three cycles after the port.
* Every clock-gate enable includes the reset, so a gated register is cleared even while its function is idle.
* The register block's ``clk`` side and its synchronizers use ``rst_n`` directly.
* ``hresetn`` reaches every ``hclk`` register directly.

Tile interface
--------------

A tile has two lanes (global lane ``2 * tile_id + lane``), a broadcast stage and a drain stage. Every tile port
except ``stall``, ``rst_n`` and ``tile_id`` is registered inside the tile on the side where it enters or leaves.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge (unmirrored)
     - use
   * - ``clk``
     - in
     - 1
     - west
     - main clock
   * - ``rst_n``
     - in
     - 1
     - west
     - pipelined main reset, synchronous
   * - ``tile_id``
     - in
     - 4
     - west
     - tied at the top
   * - ``stall``
     - in
     - 1
     - west
     - global stall, to clock-gate enables only
   * - ``bcast_in_kind``, ``bcast_in_data``
     - in
     - 3, 64
     - west
     - broadcast beat from the spine side
   * - ``bcast_out_kind``, ``bcast_out_data``
     - out
     - 3, 64
     - east
     - broadcast beat to the next tile
   * - ``drain_in_kind``, ``drain_in_tag``, ``drain_in_data``
     - in
     - 3, 7, 128
     - east
     - drain beat from the next tile, or the loop-back
   * - ``drain_out_kind``, ``drain_out_tag``, ``drain_out_data``
     - out
     - 3, 7, 128
     - west
     - drain beat to the spine side
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - west
     - two scan chains

Broadcast beats
~~~~~~~~~~~~~~~

The kinds are in ``knn_pkg``. A beat of kind IDLE carries nothing.

.. list-table::
   :header-rows: 1

   * - kind
     - data
     - lane action
   * - CONFIG (1)
     - 33:0 radius squared, 38:34 ``k``, 40 mode
     - load the pass configuration and clear the sorter
   * - QUERY (2)
     - 47:0 coordinates, 48 enable, 60:56 global lane number
     - the lane whose number matches loads the query
   * - CAND (3)
     - the candidate beat as received
     - compute the distance and insert
   * - COUNT (4)
     - 6:0 tag (0 or 1)
     - a drain command, see below
   * - OFFSET (5)
     - 47:0 four 12-bit start offsets, 49:48 beat number ``j``
     - tile ``t`` with ``t / 4 = j`` loads field ``t mod 4`` (bits ``12i+11:12i``) as its first lane's start
   * - LIST (6)
     - 6:0 list beat number
     - a drain command, see below

A tile's second lane starts at its first lane's start plus the first lane's count.

Drain beats and the loop-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drain commands go out on the broadcast chain like any beat. At the far end of a chain the top ties the last
tile's ``drain_in_kind`` to its ``bcast_out_kind``, ``drain_in_tag`` to ``bcast_out_data[6:0]`` and
``drain_in_data`` to zero, so the command turns round and comes back through the drain stages. Each tile passes
kind and tag through its drain register and ORs its own window into the data:

* COUNT with tag ``t``: lane ``L`` with ``L / 16 = t`` puts its count, zero-extended, into bits
  ``8 (L mod 16) + 7 : 8 (L mod 16)``.
* LIST with tag ``b``: for slot ``s``, the lane whose list holds position ``p = 8b + s`` puts that entry's index
  into the slot. The lane with start ``O`` and count ``c`` holds positions ``O`` to ``O + c - 1``.

A lane's count is the number of valid sorter entries in ball-query mode, and that number capped at ``k`` in kNN
mode. A disabled lane has count 0. The drain register's clock gate opens only for COUNT and LIST beats and for
the cycle that clears it, so the drain chain does not toggle while candidates stream.

Tile timing contract
~~~~~~~~~~~~~~~~~~~~

Cycles are counted at edges where ``stall`` was low. At an edge where ``stall`` was high every tile register
holds, so all tiles and the spine stay in step.

.. list-table::
   :header-rows: 1

   * - event
     - latency
   * - ``bcast_in`` to ``bcast_out``
     - 1 cycle
   * - ``drain_in`` to ``drain_out``
     - 1 cycle
   * - CONFIG, QUERY or OFFSET in the broadcast register to the lane's register
     - 1 cycle
   * - CAND in the broadcast register to its insertion, seen by a COUNT or LIST on ``drain_in``
     - ``LANE_DEPTH`` cycles (``knn_pkg``)
   * - last OFFSET in the broadcast register to the first LIST on ``drain_in``
     - at least ``OFFSET_GAP`` cycles (``knn_pkg``)

Candidate admission
~~~~~~~~~~~~~~~~~~~

Once a lane's list is full, most candidates of a pass cannot enter it: in kNN mode a random pass of 4,096
candidates at ``k`` = 20 changes the list about k ln(4096/k), or some 110 times. The distance pipeline
therefore asks the sorter, one stage ahead, whether the candidate may enter at all, and holds back those
that cannot. The sorter gives an admission limit (the radius squared in ball-query mode, the last entry's
distance in a full kNN list), a flag that every candidate is admitted (after a clear or reset, and while a kNN
list is not full) and a flag that none is (a full ball-query list). In the square stage the lane adds the top
16 bits of the three squares (bits 33:18 of the distance) and compares that coarse sum with the limit's top
bits. A coarse sum above them proves the distance beyond the limit, and the sum stage then keeps its clock
gate closed and passes an invalid beat to the sorter, whose comparators and entry multiplexers see no new
value.

The sorter still makes its own full comparison on every admitted candidate, so admission only removes
candidates that the sorter would also have dropped. The limit it is judged against is one cycle old: the
candidate ahead of it may enter in the same cycle. That can only lower the limit, fill a kNN list or raise a
ball-query count, all of which would drop the held-back candidate as well, so the lists are the same as without
admission. A clear in that cycle empties the list, which is why a clear or reset admits everything. Two
k-induction proofs on a lane at K = 20 show it (formal/, ``admission_every`` and ``admission_limit``): from
reset, with free inputs, a lane that admits every candidate, and one whose beyond-the-limit term is 0, keep the
same count and listed entries as the real one.

Both lanes of a tile take each candidate in the same cycle, so the candidate index travels through the delta
and square stages once for the tile, loaded on every CAND beat, and each lane's sum stage takes it from there.

Register block interface
------------------------

``knn_regs`` holds the AHB-Lite slave, the working, committed and holding sets, and both sides of the
handshake. Its ``clk`` side gives the top the newest received set.

.. list-table::
   :header-rows: 1

   * - signal
     - dir (from ``knn_regs``)
     - width
     - meaning
   * - ``config_valid``
     - out
     - 1
     - a set has arrived since ``rst_n``
   * - ``config_mode``, ``config_k``, ``config_radius_sq``, ``config_pass_len``
     - out
     - 1, 5, 34, 17
     - the newest received set, stable between arrivals
   * - ``pass_busy``
     - in
     - 1
     - a pass is in progress
   * - ``pass_start``
     - in
     - 1
     - one-cycle pulse when the first query beat of a pass is taken
   * - ``pass_done``
     - in
     - 1
     - one-cycle pulse when a pass ends

The handshake is a four-phase request and acknowledge with two-register synchronizers behind the ``knn_sync``
wrapper. The ``clk`` side captures the holding register in the cycle after its synchronized request rises, so
the data is qualified by a synchronizer of the same domain. ``pass_busy`` and the ``clk`` reset flag cross as
levels. While the ``hclk`` side sees the reset flag high, a send stays due and none starts, and a request in
flight is withdrawn, so the first set sent after ``rst_n`` is the last one committed. The reset flag's
synchronizer resets to 1 with ``hresetn``, so no send starts before the ``hclk`` side has seen the ``clk`` domain
out of reset.

Pass ends and aborts are decided in the ``clk`` domain, at the edge where they happen. A pass end is the edge of
``pass_done``. An abort is the first edge that samples ``rst_n`` low, when ``pass_busy`` or ``pass_start`` is
high there and ``pass_done`` is not. Each flips a toggle of its own, and the ``hclk`` side counts a flip once,
when it has passed a synchronizer and one more register. The toggles, their synchronizers and those registers
have no reset, so neither reset flips a toggle or loses one in flight. In a four-state simulation they stay
unknown, so ``PASSES`` stays 0 and ``ABORTED`` never sets there; every other simulation starts them from a
random or all-ones state, which the registers behind them follow while ``hresetn`` is low.

Tile port budgets
-----------------

Every chain hop runs from a register in one tile to a register in its neighbor, so the budgets split the period
between the sending tile, the wire and the receiving tile. Delays count from the mean clock arrival at the tile's
registers. The broadcast input goes straight into a register at the tile's west edge, while the drain input
passes the window logic first, so the broadcast hop leaves the sender the larger share and the drain hop the
receiver. The spine's broadcast head needs that share to reach the first tile of every chain, up to 150 um away
in row 2. A hop between neighbors crosses at most 12 um of channel, about 5 ps with the sender's port buffer
driving it, and the two tiles' mean clock arrivals may differ by up to 10 ps (the neighbor skew target in Clock
trees). So a hop's two budgets must add up to the period less the setup uncertainty plus 15 ps:
``output + input >= 938 - 28 + 15 = 925 ps``. Every hop keeps at least 5 ps on top of that sum. The broadcast hop
has 610 + 400 = 1010 ps, 85 ps over it. Up to release 1.3 the drain hop had 610 + 315 = 925 ps and nothing to
spare, so release 1.4 moves 10 ps to the drain input, 610 + 325 = 935 ps: the placed 1.3 tile met its drain
input paths with 68 ps and its drain outputs with 77 ps to spare, so the input side can give up 10 ps. On the
hold side each level keeps its own 8 ps of uncertainty, and the output's minimum of -10 ps makes the sender
cover the neighbor clock difference too: ``8 - (-10) - 0 = 18 ps >= 10 ps``, 8 ps over.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (max, min)
     - left inside the tile at 938 ps with 28 ps uncertainty
     - what the outside path holds
   * - ``bcast_in_*``
     - input 400 ps, 0
     - 510 ps
     - the spine's broadcast head and up to 150 um of wire to a chain's first tile, or a neighbor's output
       register, its buffer, the channel wire and the clock difference
   * - ``bcast_out_*``
     - output 610 ps, -10 ps
     - 300 ps
     - the wire and the next tile's input register
   * - ``drain_in_*``
     - input 325 ps, 0
     - 585 ps
     - the neighbor's output register, its buffer, the channel wire and the clock difference
   * - ``drain_out_*``
     - output 610 ps, -10 ps
     - 300 ps
     - the wire and the neighbor's window logic ahead of its drain register, or the spine's collector
   * - ``stall``
     - input 490 ps, 0
     - 420 ps
     - the stall register's clock to output and up to 360 um of wire from the spine
   * - ``rst_n``, ``tile_id``
     - input 450 ps, 0
     - 460 ps
     - the spine's reset pipeline register and its wire, or a tie cell
   * - ``scan_in``, ``scan_out`` (func)
     - as the broadcast chain
     - as the broadcast chain
     - the spine or the tile's other chain
   * - every input, every output (shift)
     - 5 ns each, output min -10 ps
     - 4.925 ns at 10 ns with 75 ps uncertainty
     - scan wiring in the spine and the channels

The spine-to-tile hops (the broadcast head into each chain's first tile, ``stall`` and ``rst_n``) and the
tile-to-spine hops (each chain's first tile's ``drain_out`` into the collector, and the scan hops) have the top
on one side. The top times them with the tile's own timing views, so its sign-off already holds them exactly;
the budget check also holds the top's latest arrival at every tile input, at SS and taken from the receiving
tile's mean clock arrival, to that input's budget. Flat timing across both levels stays the final check, and its
report gives the worst slack of each hop class, setup at SS and hold at FF. ``tile_id`` comes from tie cells and
has no timing.

Scan enable is held by case analysis in both modes and has no budget.

Speed grade 1200
----------------

The point buffer's next bin runs its command clock at 1.2 GHz, and the same design is offered on that clock as a
second speed grade. One layout of each level serves both grades: it is closed at 833 ps and signed off twice,
under the 1,066 MHz limits (``query_tile``, ``alfalfa_knn``) and under the 1,200 MHz limits (``query_tile_1200``,
``alfalfa_knn_1200``). Function, pins, outline and every cycle count of the interface are the same, so a clean
pass still takes exactly 4,239 cycles at k = 20, now 3.53 us instead of 3.98 us.

.. list-table::
   :header-rows: 1

   * - item
     - 1,066 MHz grade
     - 1,200 MHz grade
   * - ``clk`` period, uncertainty (setup, hold)
     - 938 ps; 28 ps, 8 ps
     - 833 ps; 28 ps, 8 ps
   * - ``hclk``, scan shift
     - 2.5 ns, 10 ns
     - the same
   * - ``cand_*``, ``query_*``, ``rst_n`` and the main ``scan_in`` ports in ``func``: input
     - 420 ps
     - 375 ps
   * - ``cand_ready``, ``query_ready``: output
     - 470 ps
     - 420 ps
   * - ``list_*``: input and output
     - 470 ps
     - 420 ps
   * - AHB-Lite and ``hresetn``
     - 1.1 ns
     - 1.1 ns
   * - bound on paths between ``clk`` and ``hclk``
     - 938 ps
     - 833 ps

The cluster gives each neighbor the same share of the shorter cycle, rounded towards the block. With ``hclk``
unchanged the clock ratio goes from 2.67 to 3.0, so an ``hclk`` level can hold four ``clk`` edges. The
handshake proof lets each level last two to four half ``clk`` periods, and the grade's testbench runs take the
reset and crossing tests at 833 ps through the testbench's period argument.

The tile's port budgets are derived again at 833 ps. A hop now needs ``output + input >= 833 - 28 + 15 = 820 ps``
and keeps 5 ps on top. The broadcast input stays at 400 ps, because the spine's broadcast head needs it to reach
the chains' first tiles (its latest arrival at 938 ps was 345 ps). The 105 ps that the shorter cycle takes from each
hop come mostly off the outputs, which are a register and a port buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (max, min) at 833 ps
     - left inside the tile
     - hop sum against 825 ps
   * - ``bcast_in_*``, ``scan_in`` (func)
     - input 400 ps, 0
     - 405 ps
     - 580 + 400 = 980 ps
   * - ``drain_in_*``
     - input 250 ps, 0
     - 555 ps
     - 580 + 250 = 830 ps
   * - ``bcast_out_*``, ``drain_out_*``, ``scan_out`` (func)
     - output 580 ps, -10 ps
     - 225 ps
     -
   * - ``stall``
     - input 490 ps, 0
     - 315 ps
     -
   * - ``rst_n``, ``tile_id``
     - input 450 ps, 0
     - 355 ps
     -

Every budget of the grade leaves the block less time than the 1,066 MHz one, so a layout that meets the grade's
constraints meets the 1,066 MHz constraints too. The hold side is unchanged.

Area is what limits the grade. At the 58.5% bound the tile's core of 4,241.0 um2 holds 2,481.0 um2 of the design's
own cells after the tree, and release 1.4 used 2,470.1 um2 there (58.24%, the utilization check on the 1.4
layout), so all repair, restructuring and hold cells of the grade must fit in 10.9 um2. The 1.4 flow at 833 ps
closed setup but spent 45 um2, mostly in hold buffers on the scan hops and in setup repair with 30 ps of margin.
The grade's flow repairs setup to 0 ps and gives slack beyond it back for area, repairs hold with the kit's
delay cells, and keeps every port buffer (runs/, Speed grade 1200). Power rises with the clock, to about 73 mW
at the workload, within release 1.1's goal of 80 mW.

Derivative K16
--------------

The accelerator's entry product keeps at most 16 neighbors a query and runs its point buffer on the 1,066 MHz
command clock. The derivative K16 is this design with ``K`` at 16 and nothing else changed in function: the
ports, registers, pin sides and pin order stay, a pass at a given ``k`` takes the same cycles (a clean pass of
32 queries and 4,096 candidates at k = 16 takes 32 + 4,096 + 64 + 4 + 27 = 4,223 cycles, under 4,250),
``PARAM`` reads K = 16 and the ``K`` register saturates at 16. Both levels are laid out anew at their own
outlines and signed off as ``query_tile_k16`` and ``alfalfa_knn_k16`` at 938 ps. Module and cell names stay the
design's, because a product carries one variant, and the hand-off package names its files by variant.

One source tree serves both. The package takes ``K`` from the macro ``KNN_K``, 20 unless the build defines it,
and ``make VARIANT=k16`` builds the derivative into folders of its own with its own constraints for the flow
(the 1,066 MHz ones), its outline and its settings (flow/query_tile/k16.tcl, flow/alfalfa_knn/k16.tcl). The
released levels are built without a variant and keep their layouts exactly.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0 (K = 20)
     - derivative (K = 16)
   * - ``clk``
     - 938 and 833 ps grades, one layout
     - 938 ps; 28 ps, 8 ps uncertainty
   * - ``hclk``, shift, port and chain budgets, corners, OCV, SLVT share, skew, channels, IR shares
     - as the requirements; chain budgets derived for each grade
     - the same, with release 1.4's chain budgets at 938 ps
   * - list entries a pass
     - 32 x 20 = 640
     - 32 x 16 = 512
   * - tile outline
     - 49.41 x 88.83 um
     - 45.90 x 82.62 um, from the derivative's trial through the tree at 58%
   * - top die
     - 368.2 x 300.5 um
     - 347.4 x 281.3 um

Floorplan. The tile shrinks in both directions at release 2.0's aspect, so the die stays about 1.2 times as
wide as tall. The top keeps its slot grid, with the spine in slots (2,0) and (2,1) and column 2 at the tile's
width, the keep-out (32 x 32 um, its center near 42% of the die width, in the lower fifth) and its escape,
the pin sides, and the chain and clock tree topology. The strips beside the keep-out narrow to about 7 um, and
the spine's logic and spare islands are placed again around it. The top's pins keep their edges, layers and
order, and each keeps its distance from the nearer end of its region (row 1 on the west and east edges, the
spine on the north, the spine's strips on the south), on the next track away from that end. The floorplan
check holds the die's aspect (1.15 to 1.25) and the keep-out's place on both variants.

Closure. The derivative uses the released repair settings (setup repaired to 0 ps with spare slack given back,
hold repaired with the kit's delay cells, port buffers kept), aimed at 938 ps, because release 1.4's settings
drew more power. It keeps the released clock aims (tile skew 10.5 ps, block worst case 80 ps, chain neighbors
10 ps, tile clock pins 25 ps) and +10 ps of hold at FF at every level. Its flat setup is held to positive
slack, since the tile gives what it has beyond 0 ps back for power. Two steps differ from the released flow.
After the tile's tree its chains are stitched again leaf by leaf, because a hop between two leaves loses 4 to
7 ps of hold to the derates on the clock path that its flops do not share, and the hold repair pads it. After
the top's tree the spine's earliest registers are held back, by LVT twins and smaller drives of the clock cells
that feed no tile, to 18 ps before the latest tile register on late arrivals, because the derivative's spine
spreads about 70 ps and its earliest registers set the block's worst case. The ``clk``-input hold pad is
release 2.0's -14 ps. Release 2.1 took -6 ps from the -1.2 ps that the derivative's first layout read, but its top
laid out again with release 2.2's register block read -8.1 ps.

Function and testbench. The testbench replays case files that the model writes at the package's ``K``, and its
workload requires k = K, so the K = 20 cases cannot test a K = 16 block. The model writes the derivative's cases
into a folder of their own, and the testbench picks its case folder by ``K``. The workload run also fails unless
every pass it measures has 32 queries and 4,096 candidates, so a case file cannot shorten the measured pass.

Stall budget
------------

The stall is the one single-cycle path that crosses the whole die. It leaves the spine's ``stall`` register and
reaches only clock-gate enables inside the tiles.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - ``stall`` clock to output at SS
     - 90
   * - spine to the farthest tile pin, about 360 um on M6 and M7 with repeaters
     - 210
   * - tile pin to the clock-gate enables (one gate per sorter entry, about 40 a tile)
     - 120
   * - clock-gate setup at SS
     - 57
   * - clock gates sit earlier in the tile's tree than its registers
     - 100
   * - skew between tile clock pins
     - 25
   * - uncertainty and 5% OCV
     - 70
   * - total
     - 672 of 938

IR drop
-------

The 3% static drop per rail is shared between the levels, because their drops add: 1.0% inside the tile, from its
M5 supply pins to its cells, and 2.0% in the top, from the M9 bumps to the tiles' M5 pins and the spine's rails.

The bump pitch comes from the workload's power. At the workload a tile takes 5.38 mW and the top's own cells
7.21 mW (typical corner), so the block takes about 16 x 5.38 + 7.2 = 93 mW, or 0.82 W/mm2 over its 0.113 mm2.
That is half the density at which a 50 um pitch read 2.7% with one point a bump on ASAP7's thin M9, so the grid starts
from 40 um per rail, the two rails offset by half a pitch: 63 VDD bumps of about 1.5 mA each. Each bump is a
16 um pad on an M9 strap of its own rail, and sign-off takes it as nine points along that strap. The M9 mesh is
1.6 um straps on a 20 um pitch, and the M8 straps run in VDD and VSS pairs on a tenth of the row pitch, placed so
that each tile row's center line lies midway in a pair, because the tiles' 0.12 um M5 straps between that line
and the nearest via stack carried most of the drop (runs/, Top supply grid at the tile centers).

Inside the tile the M5 straps stand every 2.7 um (release 1.4), with one more pair two thirds into the gap that
the regular pitch leaves at the east row ends. At 5.4 um the drop of the thin M1 and M2 rails midway between
straps set the tile's worst node wherever the placer packed a busy pipeline, 0.23% on the 1.4 placement.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured, release 1.4 (recording runs)
   * - tile, M5 pins to cells
     - 1.0%
     - 0.117%
   * - top, bumps to tile pins and spine rails
     - 2.0%
     - 0.656%
   * - sum
     - 3.0%
     - 0.773%

Pass latency
------------

A pass takes ``32 + PASS_LEN + ceil(T / 8) + 4 + L`` cycles with back-to-back streams and ``list_ready`` high
(the interface document's pass length). ``L`` is 27, counted from the edge that accepts the last candidate to the
edge that loads the first list beat into the output register. The first list beat's own transfer is counted in
``ceil(T / 8)``. With ``T`` = 0 the first record beat takes that place, so ``L`` does not change.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - total
   * - intake port register to skid stage
     - 1
     - 1
   * - skid stage to the broadcast head (last CAND in the head)
     - 1
     - 2
   * - last CAND to COUNT tag 0 in the head (``LANE_DEPTH`` = 4, three IDLE beats)
     - 4
     - 6
   * - COUNT tag 0 out and back over a three-tile chain into the count registers
     - 7
     - 13
   * - prefix sums of the first count group into the offset register
     - 1
     - 14
   * - OFFSET beat 0 into the head
     - 1
     - 15
   * - OFFSET beats 1 to 3
     - 3
     - 18
   * - ``OFFSET_GAP`` = 1, LIST beat 0 into the head
     - 1
     - 19
   * - LIST beat 0 out and back into the collector register
     - 7
     - 26
   * - list output register
     - 1
     - 27

At ``K`` = 20, ``k`` = 20 and 4,096 candidates a full pass (``T`` = 640) takes 4,239 cycles, 26 under the
requirement's 4,265. The configuration beat and the two intake stages overlap the query load, so they add nothing.

Floorplan
---------

The die is a grid of six columns and three rows of slots, counted from the south-west corner. Sixteen slots hold
tiles, and slots (2,0) and (2,1) together form the spine, which holds every top-level cell and the 32 x 32 um
keep-out in its lower part. Tiles are numbered row by row, skipping the spine, and tile ``n`` is ``u_tile_n``.

.. list-table::
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
     - column 3
     - column 4
     - column 5
   * - 2
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 1
     - 5
     - 6
     - spine
     - 7
     - 8
     - 9
   * - 0
     - 0
     - 1
     - spine, keep-out
     - 2
     - 3
     - 4

The six broadcast chains run from the spine outward. Tiles in the west chains are mirrored about the vertical
axis, so that every tile has its upstream pins on the side that faces the spine.

.. list-table::
   :header-rows: 1

   * - chain
     - tiles, from the spine outward
     - mirrored
   * - 0, row 0 west
     - 1, 0
     - yes
   * - 1, row 1 west
     - 6, 5
     - yes
   * - 2, row 2 west
     - 12, 11, 10
     - yes
   * - 3, row 2 east
     - 13, 14, 15
     - no
   * - 4, row 1 east
     - 7, 8, 9
     - no
   * - 5, row 0 east
     - 2, 3, 4
     - no

Sizes
~~~~~

Utilization is the placed standard-cell area after the clock tree and its repair, taps included and fill left
out, over the tile's core. The outline was fixed at RTL freeze from the frozen RTL's 2,458 um2 after the tree
at 58%: a core of 4,238 um2 at the aspect of 105 to 58, rounded up to 325 rows of 895 sites (48.330 x
87.750 um), with core margins of ten sites and two rows. What routing adds on top of that, hold buffers
included, is not taken out of the outline.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - from
   * - tile
     - 49.410 x 88.830 um (4,389 um2)
     - 2,458 um2 at 58%, the aspect of 105 to 58
   * - channels between slots
     - 11.934 um (vertical), 10.530 um (horizontal)
     - at most 12 um, on the site and row grids
   * - slot pitch
     - 61.344 x 99.360 um
     - tile plus channel
   * - die
     - 368.226 x 300.510 um (1.23 to 1)
     - six and three slot pitches less one channel, plus the die margins
   * - keep-out
     - (137.376, 10.800) to (169.376, 42.800) um
     - centered in the spine, 41.7% of the die width from the west edge, in the lower fifth
   * - keep-out escape
     - (150.336, 0) to (156.384, 10.800) um
     - 6.048 um wide, centered under the keep-out, from its south edge to the die's

The spine's logic fills the space around the keep-out, and no plain gap anywhere in the die is wider than
12 um. The floorplan check and the project's gap check measure this on every layout.

Keep-out escape
~~~~~~~~~~~~~~~

The thermal sensor and the process monitor in the keep-out need a way to the cluster that does not pass through
the block's own routing. A channel runs from the keep-out's south edge straight down to the die's south edge and
holds none of the block's cells and none of its wires on M1 to M7, supply rails and straps included: the rows
stop 1.08 um short of it on both sides, and M1 to M7 are barred over it, as over the keep-out itself. The plan assumes
that the sensor and monitor need 24 signal wires and a supply pair of 1 um wires. On M7 (64 nm pitch), with the
signals on every other track, that is about 3.1 um plus 3 um for the pair and its spacing, so the channel is 14
x-grid steps of 0.432 um, 6.048 um wide. The clock, reset and scan pins stay in the spine strips west and east of
it, so no pin and no clock entry wire crosses it.

Only the M8 and M9 supply mesh passes over the keep-out and its escape. It has to: each tile row's M8 pair and
the M9 straps carry the supply across the die, and cutting them there would leave the spine's south end fed from
one side. The sensor's wiring must therefore stay on M7 or below.

Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a functional fix found after the base layers are made can
be done in metal alone. The outline stays the one fixed at RTL freeze: the spares are the change reserve placed
inside it, and the tile's utilization check after the tree (58.5%, as in release 1.1) counts the design's own
cells only, with the spares' area and the total reported beside it. Sign-off's own placement figure counts all
cells. Every island has one tie cell (``TIELOx1``) that holds all inputs of its spares low, so that a metal
change cuts a spare's input off the tie net and joins it to the logic. Outputs are open. Spares are found by
name: ``spare_ISLAND_N`` for a spare and ``spare_ISLAND_tie`` for the island's tie cell. The floorplan scripts
place them from the core's rows and the level's outline, and fix them before global placement, so the placer
works around them. Repair never sizes, buffers or removes them: all but the flops are marked dont_touch, and
the floorplan check holds each island's count, mix, ties, open outputs and fixed state, on the placed layout
and on the final one.

Spare flops are ``SDFHx1``, the scan type that every register of the design uses. A spare flop taken as a sink
by the tree builder got a leaf buffer of its own, which in a first tile layout raised the clock tree's power by
18% (0.10 mW a tile). So a spare flop's clock pin stays tied while the tree is built, and then joins the clock
net of the nearest flop of its clock, gated or not, at most 5 um away in the tile (8 um for the top's sparser
``hclk`` flops). The leaf takes one more pin load, timing and the clock checks judge the spare like any
register, and a fix that needs another clock moves the pin to a leaf nearby in metal. A spare flop marked
dont_touch would stop the tree builder, so the flops are the one kind of spare that repair could reach, and the
floorplan check holds their cell as well. Their ``D``, ``SI`` and ``SE`` pins are tied, and they are on no scan
chain, so chain lengths and the shift order stay those of the design. Spare clock gates (``ICGx1``, the type of
the RTL's clock gate wrapper) have clock, enable and test enable tied, since a gate without loads gives the tree
builder no sinks to balance.

The tile has 15 islands on a grid of three columns by five rows, each at the middle of its cell of the grid
over the core. That puts every point of the core within 12 um of an island (the check allows 15), and keeps the
islands about 8 um from the west and east edges, clear of the port registers there. The mix follows the tile's
logic. About a sixth of its cells are flops, a third inverters and buffers, and most of the rest AND-OR and
OR-AND gates (``AO32`` alone is 18%, the sorter's entry selection), full adders and XOR gates of the distance
pipeline. So each island holds one flop, an ``INVx2``, a ``BUFx2``, a ``NAND2x1`` and a ``NOR2x1``, an
``OAI22x1``, an ``AO32x1``, an ``XOR2x1`` and an ``XNOR2x1``, and an ``AO22x1``, which with the inverter makes
a 2:1 selection. The middle row, level with the clock and stall pins on the west edge, adds a clock gate and a
``BUFx4`` for a fix on a net of wide fanout. That is 156 spares and 15 tie cells, 23.0 um2 or 0.5% of the core,
about 0.9% of the tile's cells after routing.

The top's own logic is spread over the whole spine by its fence, so its islands stand on a grid of two columns
by three rows over the spine above the keep-out, with one more in each strip beside the keep-out, where the
drain collection (west) and the broadcast head (east) place part of their logic. These eight islands hold a
flop on ``clk``, an inverter, a buffer, a NAND2, a NOR2, an ``OAI22x1``, an ``AO32x1`` and an ``AO22x1`` (the
top's logic is AO32, AO21 and OAI22 gates besides buffers, inverters and flops) and, west or east, an ``XOR2x1``
or an ``XNOR2x1``. The two southern islands of the east column add an ``hclk`` flop, nearest the AHB-Lite
registers, and the middle row adds a clock gate. Every point of the spine above the keep-out is within 28 um of
an island. At the far end of each of the six chains the top turns the drain command round through tie cells and
wires (the loop-back), and an island of an inverter, a buffer, a NAND2, a NOR2 and an ``AO22x1`` stands in the
die margin beside the last tile's loop-back pins (``loop0`` beside ``u_tile_0`` and so on), without a flop,
because no clock tree of the top reaches the die edge. No island stands in the keep-out or its escape. The top
has 106 spares and 14 tie cells, 14.4 um2, about 1.4% of its 7,500 cells at synthesis and 0.75% of its cells
after routing.

Using a spare
^^^^^^^^^^^^^

A metal-only fix starts from the released routed database and keeps sign-off's base layers frozen. For each
spare it uses, the fix lifts the spare's dont_touch, cuts the inputs it needs off the island's tie net and
joins them to the logic, and joins the output to its load. The island's tie net is then routed again as a
whole, so its other pins stay tied. A spare flop has no reset and keeps whatever clock net it joined: a fix
moves its clock pin to the leaf it needs, and a register that must hold under the global stall takes the
island's ``AO22x1`` and inverter as its hold selection. A spare clock gate's test enable must join
``scan_en``. A used flop joins the scan chain of its clock in metal, between two flops of that chain, so that
full scan holds, and every flop after it on the chain changes polarity in the chain file. The release that
carries the fix lists the used spares in the floorplan targets, so the check holds the unused ones as before
and the used ones to their new connections.

Metal revision 1
^^^^^^^^^^^^^^^^

Release 1.3 adds ``STATUS.BUS_ERROR`` and ``PARAM.REV`` (the interface document, section Registers) to the
release 1.2 layout in metal alone. The RTL of 1.2 stays in rtl/, and the change is a patch in eco/ that make
applies to a copy, so that the 1.2 layout is still rebuilt from its own sources and serves as the base. The
base must equal what release 1.2 built: make holds the rebuilt final DEF, GDS and netlist of the top, the
tile's views and both chain files to their 1.2 digests (eco/rev1_base.sha256, written with sha256sum from
the release 1.2 build) before the ECO stage may run. Release 1.3 (commit ``4f8e832``) runs these files; eco/rev1/
keeps them as they stood there.

The RTL change is one register and two read bits in ``knn_ahb_regs``. With ``reset`` the slave's
synchronous reset, ``error_first`` the first cycle of an ERROR response and ``write_status`` a legal write
of ``STATUS`` in its data phase, the register is

``bus_error_next = !reset & (error_first | (bus_error & !(write_status & hwdata[4])))``

so a new ERROR wins a clear, as for ``ABORTED``. ``STATUS`` reads it on bit 4, and ``PARAM`` reads 1 on bit
24. Both read paths are ORs into the existing read selection of ``hrdata[4]`` and ``hrdata[24]``: bit 4 reads 0
for ``STATUS`` in 1.2 and bit 24 reads 0 for ``PARAM``, while bit 4 of ``PARAM`` (``K`` = 20) reads 1 and is
left as it is, since the ``STATUS`` term is 0 on a ``PARAM`` read. Synthesis of 1.2 left every term that the change needs on a net of
its own, so the change needs no copy of the decoding:

.. list-table::
   :header-rows: 1

   * - term
     - 1.2 net, driver
     - meaning
   * - ``reset``
     - ``net2485``, ``load_slew2502``
     - ``!hresetn``, buffered; it resets ``ABORTED`` the same way
   * - ``error_first_n``
     - ``net2492``, ``error_first`` QN
     - not in the first ERROR cycle
   * - ``write_phase_n``
     - ``_02159_``, ``write_phase`` QN
     - no write data phase
   * - ``hwdata_4_n``
     - ``_06021_``, ``_11294_``
     - ``!hwdata[4]``, on M1 to M3 only
   * - ``index_2``, ``index_low_01``
     - ``_05519_``, ``_05522_``
     - ``phase_index[2]``, and ``phase_index[1:0]`` = 01
   * - ``index_0``, ``index_1_n``
     - ``_05511_``, ``_00056_``
     - ``phase_index[0]``, ``!phase_index[1]``
   * - ``read_status``, ``read_index_2``
     - ``_05523_``, ``_05520_``
     - read of ``STATUS``, and a read with ``phase_index[2]`` set
   * - ``hrdata_4_select``, ``hrdata_24_select``
     - ``net3850``, ``net3552``
     - the 1.2 read selection of bits 4 and 24, ahead of their buffer chains to the east edge

Every tap was chosen among the equal nets of its term for wiring on M1 to M4 alone, because a tap is routed
again as a whole. The buffered copies of ``hwdata[4]``, of the ``STATUS`` read select and of the ``PARAM``
read select all run on M5 to M7 across the spine, so the taps are ``hwdata[4]``'s inverted leaf and the
decodes one level up.

The mapping uses seven gates and the ``hclk`` flop of island ``spiner0c1``, the island nearest the
register block's south end (``ABORTED`` sits 5 um from it), and two gates of ``spiner1c1``, 50 um north,
nearest the ``hrdata[24]`` selection:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - inputs
     - output
   * - ``spare_spiner0c1_9``
     - ``SDFHx1``
     - D ``bus_error_next``, SI ``hold[21]`` QN, SE the ``scan_en`` leaf of ``ABORTED``, CLK as in 1.2
     - QN ``bus_error_n``, also SI of ``ABORTED``
   * - ``spare_spiner0c1_4``
     - ``NOR2x1``
     - ``hwdata_4_n``, ``write_phase_n``
     - ``write_bit_4`` = ``write_phase & hwdata[4]``
   * - ``spare_spiner0c1_6``
     - ``AO32x1``
     - ``write_bit_4``, ``index_2``, ``index_low_01``; ``reset``, ``reset``
     - ``clear`` = ``(write_status & hwdata[4]) | reset``
   * - ``spare_spiner0c1_5``
     - ``OAI22x1``
     - ``reset``, ``error_first_n``; ``bus_error_n``, ``clear``
     - ``bus_error_next``
   * - ``spare_spiner0c1_1``
     - ``INVx2``
     - ``bus_error_n``
     - ``bus_error``
   * - ``spare_spiner0c1_7``
     - ``AO22x1``
     - ``read_status``, ``bus_error``; ``hrdata_4_select`` on both
     - to ``hrdata[4]``'s first buffer
   * - ``spare_spiner1c1_4``
     - ``NOR2x1``
     - ``index_0``, ``index_1_n``
     - ``phase_index[1:0]`` = 10
   * - ``spare_spiner1c1_7``
     - ``AO22x1``
     - ``read_index_2``, the NOR2; ``hrdata_24_select`` on both
     - to ``hrdata[24]``'s first buffer

The ``OAI22x1`` gives ``!((reset | !error_first) & (bus_error_n | clear))``. Its second term holds
``reset`` as well as the clear, so that reset clears a set bit; without it a set bit would survive
``hresetn``. Unused inputs of the used gates stay on the island's tie net (none are left here), and the
island's tie net is routed again with the inputs that remain on it.

Clocking. The flop keeps the ``hclk`` leaf that it joined in 1.2 (``clknet_leaf_12_hclk``, 1.0 um from its
nearest flop on that leaf). No clock gate drives any ``hclk`` leaf, so the leaf runs in every cycle in which the bit can
change, and the clock tree is unchanged: the flop was a sink of the leaf in 1.2 already.

Reset. ``hresetn`` reaches the flop through the slave's own synchronous reset net, in the ``OAI22x1`` and
the ``AO32x1``, as it reaches ``ABORTED``. ``rst_n`` does not reach it.

Scan. The flop joins chain 16, the ``hclk`` chain, between ``u_config_send.hold[21]`` and
``u_ahb_regs.aborted``, whose scan input it drives, and takes ``scan_en`` from the leaf of ``ABORTED``'s
scan enable. Chain 16 then holds 211 flops and inverts at ``scan_out[16]``; the ECO stage writes the chain
file, with the 151 flops after the new one in the other polarity. No synchronizer stage is next to the
new flop.

Timing. Every changed path is on ``hclk`` (2.5 ns). The read paths gain an ``AO22x1`` and about 35 um (``hrdata[4]``) and 50 um
(``hrdata[24]``) of M2 to M4 wire ahead of their buffer chains, whose output budget is 1.1 ns. The longest
new input of the register is ``error_first_n``, whose net grows to 96 um, since ``error_first`` sits 78 um
north of the island. The ECO stage reports the slack before and after.

Routing. The stage routes only the nets whose pins changed, 16 of the 1.2 nets and 8 new ones, on M2 to
M4 with pin access on M1, and the branch of the clock leaf below. No other wire moves, which the DEF shows:
outside these 25 nets it is the base's line for line. So the change touches M1 to M4 and the vias
V1 to V3, and sign-off's frozen check holds V4 to M9, every cell, place and fill cell, the pins, the outline
and the clock tree. The supply mesh on M8 and M9 is untouched.

The spares could carry the change in full: the two islands hold every kind the mapping needs, the flop is
on an ungated ``hclk`` leaf, and every tap is within 80 um of its gate.

Neighbor skew. The same stage closes the neighbor gap that the flat skew check found on release 1.2:
``u_tile_8``'s clock pin arrives 11.5 ps ahead of ``u_tile_7``'s at SS, over the 10 ps target. The gap arises
in the M6 and M7 trunks and the cells of the top's tree, which stay. What metal can change is ``u_tile_8``'s
leaf net, ``clknet_leaf_10_clk``, 10.8 um from its BUFx6f across the channel to the tile's pin. A wire in
series delays less than the same wire as an open-ended branch, because its resistance shields the tile's input,
and the spare buffers nearest the leaf are 84 um away and would add about 110 ps. So the stage adds an
open-ended branch of about 40 um on M3 and M4 to the leaf net, running north in the channel, and keeps the
net's own wire, M5 jog included. The router draws the branch to a temporary pin at (240.345, 193.100) um on
M3, which the stage removes after routing, so the branch ends on M3. Trials on the 1.2 layout with sign-off's
extraction (runs/, Clock skew of release 1.2) put the pair at 8.4 ps at SS and 3.6 ps at FF with such a
branch, and ``u_tile_8`` and ``u_tile_9`` at 3.0 ps. The leaf's only load stays the tile's clock pin, so the
clock tree's cells and sinks do not change.

Metal revisions of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 carries the function of metal revision 1 in rtl/ and is a full mask set, so its spares are all
free again. A later fix in metal alone is made as 1.3 was made on 1.2, under a revision name such as ``rev2``:
the RTL and bench changes as patches ``eco/rev2_rtl.patch`` and ``eco/rev2_tb.patch`` that make applies to a
copy, the release 1.4 layout rebuilt and held to its digests (``eco/rev2_base.sha256``, copied from
``eco/release_1.4.sha256``), the mapping on spares written here first, and then the edit file
``eco/rev2.tcl`` that the ECO stage (``flow/alfalfa_knn/metal.tcl``, with the edit procedures of
``metal_edits.tcl``) runs on the final database, routing only the touched nets on M2 to M4. The revision adds
its own design file and floorplan targets, and is signed off with ``signoff/alfalfa_knn_metal.toml``, whose
frozen table holds every base layer and V4 to M9. ``make METAL_REV=rev2 signoff`` then signs off the tile and
the changed top.

Clock trees
-----------

``clk`` enters on the south edge beside the keep-out. The top's tree is built with each tile's clock pin taken
at the tile's own insertion delay, which the tile's timing view gives (about 175 ps at SS in release 1.4), so
the spine's registers are delayed to meet the tiles' registers rather than their pins. The trunks reach the
tiles over nets of 80 to 190 um, so the tree uses BUFx16f and BUFx24 besides BUFx4 to BUFx12f, with a BUFx24
at the root, and routes on M6 and M7 only. Each tile pin has a leaf buffer of its own. A scripted ECO on the
routed database sizes these leaves: first so that no two neighbors on a chain lie more than 6.9 ps apart on
the flow's extraction, then so that the tile pins spread least, every size timed, because the block's
worst-case skew runs from the earliest tile's earliest register to the latest tile's latest. The 6.9 ps aim
leaves 3.1 ps, the widest offset between the flow's extraction and sign-off's measured on a chain pair
(release 1.2); ``make alfalfa_knn-clock-correlation`` gives the offsets of a layout after its sign-off run.

Inside the tile, every clock gate gets a buffer on its clock input before the tree is built, so that no gate
hangs straight on a first-level buffer. After the tree, each leaf whose registers reach past 3.5 ps of the
mean on one side only is stepped one drive size, either way, and kept only if nearer the mean. The reset
register, the only one with no gate above it, is alone on its branch, which gets a buffer ahead of its leaf
of the size that brings it nearest the mean.

Release 2.0 closes both trees on threshold flavors as well as sizes. Once the tile is routed, a cell's size
cannot change without routing its wires again, which moved the arrivals as much as the size did; but an LVT
clock cell and its SLVT twin share footprint and pins, so the route stage swaps the leaf or gate buffer of the
latest registers to SLVT (or of the earliest from SLVT to LVT), keeps a swap only if the spread of all
registers' arrivals on the extracted wires narrows, and stops at 9.5 ps, which the flow's extraction reads
0.5 to 0.8 ps wider than sign-off's. At the top, the tree builder takes a tile's latest register (its view's
``max_clock_tree_path``) as the tile's insertion, so the spine's registers came after the tiles' mean and the
worst case grew with them. After the tree, the clock cells that feed spine registers alone swap from LVT to
SLVT, nearest the root first on the latest register's path, until the spine's latest register comes no later
than the tiles' earliest (the view's ``min_clock_tree_path``) plus the tile's own skew aim of 10.5 ps.

.. list-table::
   :header-rows: 1

   * - skew
     - target
     - release 1.4, slow corner (flat skew check of the recording run)
   * - between neighbors on a chain
     - 10 ps
     - 4.9 ps
   * - across all tile clock pins
     - 25 ps
     - 6.5 ps
   * - inside a tile
     - 40 ps (release 1.4 aim: 10.5 ps, sign-off goal)
     - 9.35 ps (tile sign-off)
   * - every register of both levels
     - 100 ps (requirement; release 1.4 aim 80 ps in the worst case)
     - 19.3 ps in mean arrivals, 76.2 ps worst case (latest late less earliest early, with OCV)

``hclk`` has a tree of its own from the east edge to the 210 registers of the register block, with 29 ps of
spread. The SDCs set no maximum transition on clock paths, so no clock-slew check of the project's own is needed beyond
sign-off's 60 ps at the typical corner.

Scan
----

Every flop is mapped to ``DFFHQNx1`` in synthesis, swapped for ``SDFHx1`` after the floorplan and stitched by
location after a first global placement. Clock gates take ``scan_en`` on their test enable, so every gate is
open in shift. The tile has two chains of 1,437 and 1,436 flops. The top has 17 chains: chain ``i`` (0 to 15)
runs through 124 or 125 of the spine's ``clk`` flops, cut by location from south to north, and then through tile
``i``'s two chains (2,997 or 2,998 flops in all), and chain 16 holds the 210 ``hclk`` flops (211 from metal revision 1). No chain crosses a
clock domain, and every synchronizer's first stage is followed on its chain by its own second stage. Each scan
output is an AND of the chain's end with ``scan_en`` and a buffer. Because ``SDFHx1`` has only an inverting output,
a chain may invert, and the flow writes each chain's order and polarity to its chain file. The project's scan
check shifts a pattern through every chain of the final netlists and proves each flop's place and polarity. Spare
flops are on no chain: stitching passes over every ``spare_*`` instance, and the floorplan check counts the
design's own scan flops and fails where a spare flop is found on a chain.

Project timing checks
---------------------

The project's own timing checks read both levels' final netlists and parasitics and time the whole design
flat, one session for each mode and corner, with the 5% OCV on cells and wires. Setup is taken at SS and hold
at FF.

Every tile pin is put in a hop class from the netlist. Its source, or its loads, are traced through the top's
buffers and inverters to another tile, to the same tile, to a spine cell, to a tie cell or to a top port.

.. list-table::
   :header-rows: 1

   * - class
     - from
     - to
     - mode
   * - broadcast tile to tile
     - ``bcast_out`` of a tile
     - ``bcast_in`` of the next tile outward
     - func
   * - broadcast spine to tile
     - the broadcast head
     - ``bcast_in`` of each chain's first tile
     - func
   * - drain tile to tile
     - ``drain_out`` of a tile
     - ``drain_in`` of the tile nearer the spine
     - func
   * - drain loop-back
     - ``bcast_out`` of a chain's last tile
     - its own ``drain_in``
     - func
   * - drain tile to spine
     - ``drain_out`` of each chain's first tile
     - the drain collector
     - func
   * - stall, rst_n
     - the ``stall`` register, the reset pipeline
     - every tile
     - func
   * - scan spine to tile
     - the spine's part of chain ``i``
     - ``scan_in[0]`` of tile ``i``
     - shift
   * - scan loop-back
     - ``scan_out[0]`` of a tile
     - its own ``scan_in[1]``
     - shift
   * - scan tile to spine
     - ``scan_out[1]`` of tile ``i``
     - the scan output gate of chain ``i``
     - shift

The flat timing check gives, for each class, the worst setup and hold slack with the path's start and end
points and the number of tiles reached. A class that finds no path in its own mode fails. Each ``tile_id`` pin
must be driven by a tie cell, and the tied value must be the tile's number. The worst path of every class is
kept in full for each session, for the hand-off package.

The budget check reads the budgets from both tile SDCs and fails on a budget line that it cannot read. It
holds three rules:

* Between tiles, and at the loop-backs, the sender's output budget and the receiver's input budget must cover
  the hop in both modes, with the allowances given under Tile port budgets.
* From the spine into a tile, the latest arrival at SS at the tile's first cells, counted from the receiving
  tile's mean register clock arrival, must lie within the input budget, and the flat hold slack must be
  positive.
* From a tile into the spine, the flat setup and hold slack must be positive.

The last two rules are judged in the class's own mode and shown in the other, because a scan input in func
mode carries nothing that is captured.

The skew check gives two figures over every register clock pin of both levels. The first is the spread of the
mean of each register's early and late arrival. The second, the worst case, is the latest late arrival less the
earliest early one at SS and at FF, with the derates in and no credit for the common part of the tree. Both
must stay within 100 ps. The check also holds the two targets of Clock trees that the hop budgets and the
stall budget rest on: 10 ps between the mean register arrivals of neighbors on a chain, and 25 ps across the
tile clock pins. It fails on a miss of either, since the hop budgets above allow exactly 10 ps.

Verification
------------

The testbench is self-checking and top-level. Sign-off runs it in Verilator from random and all-ones start
states. In the four-state simulator ``STATUS.PASSES`` stays 0, because its toggles have no reset (Register block
interface), so the bench's ``PASSES`` checks fail there. Each run ends with BENCH PASS, has a watchdog, and checks every beat against its own model and,
for the replayed cases, against the Python reference model's expected beats in tests/cases/.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - two back-to-back passes of 32 queries and 4,096 candidates at k = K, list_ready high; prints
       ``FIGURE k``, ``FIGURE pass_cycles`` and ``FIGURE cand_stall_cycles``, and gives the activity for power
   * - ``test=knn``
     - the interface examples, ties and duplicate indices, k of 1 and K, fewer candidates than k, a small radius
       in kNN mode, disabled queries, coordinates at -32768 and 32767, uneven lane counts
   * - ``test=ball``
     - totals that are not a multiple of 8, radius 0 and all ones, the largest distance against R - 1, no hits,
       ``PASS_LEN`` 1
   * - ``test=random`` (three seeds, each from a random start state)
     - random configurations with random valid gaps, list back-pressure and commits during passes
   * - ``test=ahb``
     - reset values, ``PARAM``, read after write, back-to-back transfers, clamping, read-only writes, every ERROR
       case, other slaves' wait states, ``BUSY`` and ``PASSES``, one pass of 65,536 candidates
   * - ``test=reset_main``
     - ``rst_n`` in each cycle of a pass and after a commit, an access in the first cycle after it ends,
       ``ABORTED``, an uncommitted write across ``rst_n``; a commit at several points inside a 40-cycle
       ``rst_n`` that the first pass after it must use; ``rst_n`` sampled low 0 to 10 edges after a pass's first
       query beat (``ABORTED`` set) and 0 to 12 edges after its ``list_last`` beat (counted, ``ABORTED`` clear)
   * - ``test=reset_fabric``
     - ``hresetn`` at each offset of a handshake, mid-traffic, with an access in the first cycle after it ends;
       ``rst_n`` cutting a pass 1 to 4 ``clk`` edges after ``hresetn`` rises (``ABORTED`` set), ``rst_n`` falling
       2 to 4 ``hclk`` cycles before ``hresetn`` rises (no pass counted), and a commit after ``hresetn`` inside a
       long ``rst_n`` that the first pass after it must use
   * - ``test=crossing`` (three seeds, each from a random start state)
     - both resets, and each alone, at their minimum lengths, with an access in the first cycle after each, in
       each cycle of a handshake; then the commit races: commits racing a pass start, several commits in one
       handshake, writes during a handshake, a commit that changes ``MODE`` in the committing write; then 40
       trials of two ``rst_n`` pulses 3 to 5 ``clk`` cycles apart, with ``query_ready`` held to 8 ``hclk`` plus 8
       ``clk`` cycles of the second release and ``PENDING`` read in and after the second pulse

``test=commit`` and ``test=reset_both`` run the two halves of ``test=crossing`` on their own, and
``test=commit_in_reset``, ``close_resets``, ``young_pass``, ``ended_pass``, ``abort_after_hresetn`` and
``phantom_pass`` each of the ``rst_n`` cases above. Every run uses the
synchronizer wrapper's simulation model (``KNN_SYNC_MODEL``), in which each change at a synchronizer's input is
taken one cycle late at random, as a two-register synchronizer does when its input changes near the capturing
edge. The draws come from the run's random-initialization seed.

The configuration handshake's no-tear rule is proved in ``formal/`` (``make formal``, which CI runs): the
holding set is stable from request to acknowledge, and the ``clk`` side captures only after a synchronized
request. Both clocks run on one global clock, and each ``hclk`` level lasts two to four half periods of ``clk``,
chosen level by level. That covers ``hclk`` at 2 to 4 times the period of ``clk`` at any phase and duty cycle,
which contains both speed grades (2.67 at 938 ps, 3.0 at 833 ps, where one ``hclk`` level can span four ``clk``
edges). Each reset lasts at least its minimum length. The proof is unbounded (abc pdr), with a bounded check to
300 steps, covers of a capture after a request cut by either reset, and a cover of a capture with every ``hclk``
level four half periods long. A second assertion holds the set sent after ``rst_n`` to the newest one: after
``rst_n`` the ``clk`` side captures only a request that rose once ``rst_n`` had risen, so the holding register was
loaded from the committed set after the reset. The proof fails on three committed cases: the holding register
loading at every commit, a send that starts while the ``clk`` domain is seen in reset and keeps its request open
through it, and a minimum ``rst_n`` of 8 ``clk`` cycles. In the third, with ``hclk`` levels of four half periods,
a request raised just before ``rst_n`` is withdrawn only after the ``clk`` side has left the reset, which then
captures it. The proof also fails with 13 cycles and passes with 14, so the 32 ``clk`` cycles that the interface
document requires (section Resets) leave room.

Coverage over all runs is 100% of lines at both levels and of branches in the tile, and 99.5% of branches at the
top, where no run reaches the stall arm of the pass controller's flush phase. The mutants caught are 30 of 30 and
16 of 20 in control logic at the top, 30 of 30 and 19 of 20 in the tile. The four surviving control mutants at the
top, and the tile's one, change no output, which the proofs in ``formal/`` show under the context facts that runs/
states (Verification closure).
