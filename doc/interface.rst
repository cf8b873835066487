Alfalfa-KNN interface
=====================

Alfalfa-KNN takes 32 query points and a stream of candidate points, and returns for each query a list of neighbor
indices. It has three streams on the main clock ``clk`` (candidates and queries in, neighbor lists out), an
AHB-Lite register slave on the fabric clock ``hclk``, and scan. This page gives everything that is visible at the
ports and registers. The sorter depth ``K`` is 20 in this release, and the figures below use it.

Ports
-----

Every stream port is sampled or launched on the rising edge of ``clk``, and every AHB-Lite port on the rising edge
of ``hclk``. The two clocks are asynchronous. Port delays count from the mean clock arrival at the block's
registers.

``hclk`` runs at 2.5 ns, and ``clk`` at 938 ps or, in the 1,200 MHz grade, at 833 ps. The cycle counts on this
page, and the configuration handshake, hold for an ``hclk`` period of 2 to 4 ``clk`` periods, that is for ``clk``
from 625 ps to 1.25 ns with ``hclk`` at 2.5 ns. The two grades give ratios of 2.67 and 3.0. A slower ``clk``, at
bring-up for example, needs ``hclk`` slowed with it to stay within that range.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (func)
     - use
   * - ``clk``
     - in
     - 1
     -
     -
     - main clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - input 420 ps
     - main reset, active low, synchronous
   * - ``cand_valid``, ``cand_data``
     - in
     - 1, 64
     - clk
     - input 420 ps
     - candidate stream
   * - ``cand_ready``
     - out
     - 1
     - clk
     - output 470 ps
     - candidate stream
   * - ``query_valid``, ``query_data``
     - in
     - 1, 64
     - clk
     - input 420 ps
     - query stream
   * - ``query_ready``
     - out
     - 1
     - clk
     - output 470 ps
     - query stream
   * - ``list_valid``, ``list_data``, ``list_last``
     - out
     - 1, 128, 1
     - clk
     - output 470 ps
     - neighbor list stream
   * - ``list_ready``
     - in
     - 1
     - clk
     - input 470 ps
     - neighbor list stream
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - input 1.1 ns
     - fabric reset, active low, synchronous
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - input 1.1 ns
     - AHB-Lite request
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - hclk
     - output 1.1 ns
     - AHB-Lite response
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 17
     -
     - 3 ns in shift
     - scan enable and chain inputs
   * - ``scan_out``
     - out
     - 17
     -
     - 3 ns in shift
     - chain outputs, 0 while ``scan_en`` is low

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output carries 4 fF. ``scan_en`` is held low in
functional operation.

Streams
-------

All three streams use valid and ready. A beat is transferred at a rising edge of ``clk`` where both are high. A
source must hold a beat and its valid until it is transferred, and the block holds ``list_valid``, ``list_data``
and ``list_last`` likewise. ``cand_ready``, ``query_ready`` and ``list_valid`` are driven straight from registers.
The block never makes ``query_ready`` or ``cand_ready`` depend on the valid in the same cycle.
A source raises its valid without waiting for ready, so a sink may make its ready wait for valid (the list
sink of the testbench does).

Candidate beat
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, signed
   * - 31:16
     - y, signed
   * - 47:32
     - z, signed
   * - 63:48
     - candidate index, unsigned

Query beat
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, signed
   * - 31:16
     - y, signed
   * - 47:32
     - z, signed
   * - 48
     - enable: 1 searches for this query, 0 gives it an empty list
   * - 63:49
     - reserved, ignored

The enable bit lets software run a last pass with fewer than 32 real queries. A disabled query keeps no
neighbors, so its list has length 0, and its record entry equals the one before it.

List beat
~~~~~~~~~

A list beat has eight 16-bit slots. Slot ``s`` is ``list_data[16*s+15:16*s]``.

Search
------

For query ``q`` and candidate ``c`` the block computes the exact squared distance
``d = (xc - xq)^2 + (yc - yq)^2 + (zc - zq)^2`` as an unsigned 34-bit number, with no rounding or saturation. The
largest value, 3 x 65535^2 = 12,884,508,675, fits.

Each pass runs in one of two modes, with a runtime ``k`` from 1 to ``K``.

* Ball query (``MODE`` = 0). The list holds the first ``k`` candidates, in arrival order, whose ``d`` is at most
  the radius squared ``R``. The list is in arrival order.
* kNN (``MODE`` = 1). The list holds the ``k`` candidates with the smallest ``d``, in ascending order of ``d``.
  Between equal distances the earlier candidate wins, both for a place in the list and for its order. ``R`` is not
  used. A pass with fewer than ``k`` candidates lists all of them.

Candidates are numbered by arrival within a pass. The candidate index field is carried as data, so two
candidates with the same index are still two candidates.

Example (kNN, ``k`` = 3): query (0, 0, 0), candidates in order with indices 10, 11, 12, 13 at (2, 0, 0), (1, 0, 0),
(0, 2, 0), (0, 0, 1). Distances are 4, 1, 4, 1, so the list is 11, 13, 10. The same pass in ball-query mode with
``R`` = 4 gives 10, 11, 12.

Pass sequence
-------------

A pass begins with the first query beat that the block accepts while idle. At that edge the block takes the
newest complete configuration that it holds (see Configuration commit), and uses it for the whole pass.

1. Queries. The block accepts exactly 32 query beats. The ``q``-th beat accepted in the pass is query ``q``
   (0 to 31). ``query_ready`` stays high until the 32nd beat is accepted, and falls at that edge.
2. Candidates. ``cand_ready`` rises at the edge that accepts the 32nd query beat, so a candidate can be accepted in
   the next cycle. It stays high in every cycle until ``PASS_LEN`` candidates have been accepted, and falls at the
   edge that accepts the last one. Candidates may arrive with gaps.
3. Lists. The block sends the packed lists and then the offset record (below). ``list_last`` is high on the last
   record beat only.
4. ``query_ready`` rises again at the edge that transfers the beat with ``list_last``.

Outside its candidate phase ``cand_ready`` is low, so candidates offered before the 32nd query beat, or after the
``PASS_LEN``-th, wait. Query beats offered after the 32nd wait for the next pass.

Packed lists
~~~~~~~~~~~~

Let ``n_q`` be the length of query ``q``'s list, and ``E_q = n_0 + ... + n_q`` the inclusive prefix sum, so that
``T = E_31`` is the total. Query ``q``'s list occupies list positions ``E_(q-1)`` to ``E_q - 1`` (with
``E_(-1) = 0``), in the order given under Search. List beat ``b`` carries positions ``8b`` to ``8b + 7`` in slots
0 to 7. There are ``ceil(T / 8)`` list beats, and slots past position ``T - 1`` in the last one are zero. A pass
with ``T`` = 0 sends no list beat.

Offset record
~~~~~~~~~~~~~

Four record beats follow the list beats. Slot ``s`` of record beat ``r`` holds ``E_(8r+s)``, the end of query
``8r + s``'s list, zero-extended to 16 bits. Because ``E_31 = T`` is known, the length of every list is known,
the last one too, although an empty slot reads like candidate index 0.

Example: ``k`` = 2, ball query, and counts 2, 0, 1, 2 for queries 0 to 3 and 0 for the rest. The list beats are
one beat: slots 0 and 1 hold query 0's list, slot 2 query 2's, slots 3 and 4 query 3's, slots 5 to 7 are zero. The
record's beat 0 holds 2, 2, 3, 5, 5, 5, 5, 5, and beats 1 to 3 hold 5 in every slot.

Pass length
~~~~~~~~~~~

``pass_cycles`` counts the cycles from the edge that accepts the first query beat to the edge that transfers the
``list_last`` beat, both included. With back-to-back queries, candidates presented from the cycle after the 32nd
query beat with no gap, and ``list_ready`` held high, a pass takes exactly

``pass_cycles = 32 + PASS_LEN + ceil(T / 8) + 4 + L``

where ``L`` = 27 is the block's fixed pipeline latency. The requirement is ``pass_cycles < 4186 + 4k`` for 32
queries and 4,096 candidates, which at ``k`` = ``K`` = 20 and a full ``T`` of 640 allows ``L`` up to 49, so a full
pass takes 4,239 cycles against a limit of 4,265. Gaps in the query and candidate streams, and cycles with
``list_ready`` low after the last candidate beat, add to the pass one for one, or less.

Registers
---------

The registers are on ``hclk`` at word offsets within a 4 KB window. Writes change working registers only. A write
of 1 to ``CTRL.COMMIT`` copies the working ``MODE``, ``K``, radius and ``PASS_LEN`` into the committed set, which
the block then sends to the ``clk`` domain. The ``MODE`` bit of the committing write itself is written first, so
``CTRL`` = 0x8000_0000 commits ball-query mode and 0x8000_0001 commits kNN. Every pass uses the newest complete committed set that had reached the
``clk`` domain when the pass began.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - 0 ``MODE``, 31 ``COMMIT``
     - RW, ``COMMIT`` W1 reads 0
     - ``MODE`` = 1
     - search mode (0 ball query, 1 kNN); commit the working set
   * - 0x004
     - ``K``
     - 4:0
     - RW
     - 20
     - runtime k; a write of 0 stores 1 and a write above ``K`` stores ``K``
   * - 0x008
     - ``RADIUS_LO``
     - 31:0
     - RW
     - 0xFFFF_FFFF
     - radius squared, bits 31:0
   * - 0x00C
     - ``RADIUS_HI``
     - 1:0
     - RW
     - 0x3
     - radius squared, bits 33:32
   * - 0x010
     - ``PASS_LEN``
     - 16:0
     - RW
     - 4096
     - candidates per pass; a write of 0 stores 1 and a write above 65,536 stores 65,536
   * - 0x014
     - ``STATUS``
     - 0 ``BUSY``, 1 ``PENDING``, 2 ``MAIN_RESET``, 3 ``ABORTED``, 4 ``BUS_ERROR``, 31:16 ``PASSES``
     - RO, ``ABORTED`` and ``BUS_ERROR`` W1C
     - 0, 1, 1, 0, 0, 0
     - see below
   * - 0x018
     - ``PARAM``
     - 7:0 ``K``, 15:8 lanes, 23:16 tiles, 31:24 ``REV``
     - RO
     - 20, 32, 16, 2
     - build parameters and the function revision

Unlisted bits read 0 and ignore writes. The clamps of ``K`` and ``PASS_LEN`` act on the field bits alone
(``hwdata[4:0]`` and ``hwdata[16:0]``), so a write of 0x20 to ``K`` stores 1. A write that sets ``ABORTED`` in
the same cycle as a new abort leaves it set. ``STATUS`` fields:

* ``BUSY``: a pass is in progress in the ``clk`` domain. A pass is in progress from the edge that takes its
  first query beat to the edge that transfers its ``list_last`` beat.
* ``PENDING``: a send is due or its acknowledge has not yet returned, so the committed set may not yet have
  reached the ``clk`` domain. It is 1 while the ``clk`` domain is in reset, and until the set sent after the reset
  has been acknowledged.
* ``MAIN_RESET``: the ``clk`` domain is in reset, from the first edge that samples ``rst_n`` low to the first
  edge that samples it high. It reads 1 after ``hresetn`` until its synchronizer has seen the ``clk`` domain.
* ``ABORTED``: sticky. Set when the first edge that samples ``rst_n`` low finds a pass in progress or takes the
  first query beat of a pass, unless that edge transfers the pass's ``list_last`` beat. A write with bit 3 set
  clears it.
* ``BUS_ERROR``: sticky. Set by every transfer that gets the ERROR response (unaligned, byte or halfword, or
  an unused offset), at the edge that ends the response's first cycle, so a read in the next data phase sees
  it. A write to ``STATUS`` with bit 4 set clears it, and a write with bit 4 clear leaves it. ``hresetn``
  clears it, and ``rst_n`` does not. A clear and a new ERROR cannot meet in one cycle: the clear acts in the
  data phase of a legal write, and an ERROR's first cycle is the data phase of an illegal transfer, and the
  slave takes one address phase a cycle. Were they to meet, the set would win, as for ``ABORTED``.
* ``PASSES``: passes completed since ``hresetn``, modulo 65,536. A pass completes at the edge that transfers its
  ``list_last`` beat, also when that edge samples ``rst_n`` low.

The ``clk`` domain's state reaches ``STATUS`` through two-register synchronizers, and each abort and pass end
crosses as a toggle. A change shows in every read whose address phase is sampled at least the lag below after
the ``clk`` edge of the change, and may show in an earlier one. ``BUS_ERROR`` is an ``hclk`` register and needs no
synchronizer.

.. list-table::
   :header-rows: 1

   * - field
     - change
     - lag
   * - ``BUSY``
     - a pass starts or ends
     - 3 ``hclk`` cycles plus 1 ``clk`` cycle
   * - ``MAIN_RESET``
     - ``rst_n`` sampled low or high
     - 3 ``hclk`` cycles
   * - ``ABORTED``, ``PASSES``
     - an abort or a pass end
     - 4 ``hclk`` cycles
   * - ``PENDING``
     - ``rst_n`` sampled low
     - 4 ``hclk`` cycles
   * - ``PENDING``
     - a set arrives in the ``clk`` domain (it falls)
     - 3 ``hclk`` cycles

``PENDING`` rises at the edge that ends a commit's data phase, so the read right behind the commit sees it. An
abort or a pass end is counted at the third or fourth ``hclk`` edge after it, and is lost if that edge samples
``hresetn`` low. Neither reset makes up a pass or an abort.

``PARAM.REV`` is the function revision of the block's register interface, which software reads to know
what the registers do. It changes whenever a release changes what software sees, in metal or in a new mask
set, and it stays when a release only lays the same function out again. The releases read:

.. list-table::
   :header-rows: 1

   * - ``REV``
     - releases
     - what software sees
   * - 0
     - up to 1.2
     - no ``BUS_ERROR`` (bit 4 of ``STATUS`` reads 0)
   * - 1
     - 1.3 to 2.1
     - ``BUS_ERROR``, added in metal alone in 1.3; ``MAIN_RESET`` resets to 0
   * - 2
     - from 2.2
     - ``STATUS`` and the send after ``rst_n`` as this document gives them: ``MAIN_RESET`` resets to 1,
       ``ABORTED`` and ``PASSES`` follow the rules above, and the first set after ``rst_n`` is the last committed

Both variants read the same ``REV``. Software that needs to tell mask sets apart reads the chip's own
identification, not ``REV``.

Accesses
~~~~~~~~

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. IDLE and BUSY transfers
get a zero-wait OKAY. A transfer is legal only if it is a word (``hsize`` = 2), aligned (``haddr[1:0]`` = 0), and
to one of the seven offsets above. Every ``haddr`` and ``hsize`` bit is decoded.

* A legal transfer completes with no wait state and OKAY. Write data is taken in the data phase, and a read in the
  next data phase returns the new value.
* Any other transfer (unaligned, byte or halfword, or an unused offset) gets the two-cycle ERROR response
  (``hreadyout`` low with ``hresp`` high, then both high). A write that gets ERROR changes nothing. The address
  phase that overlaps the first ERROR cycle is ignored, as AHB-Lite allows the master to cancel it. Every
  ERROR response sets ``STATUS.BUS_ERROR``.
* Writes to ``PARAM`` and to the read-only ``STATUS`` bits are OKAY and change nothing.
* ``hrdata`` is zero outside the data phase of a legal read.

Back-to-back transfers and wait states inserted by other slaves (``hready`` low) follow AHB-Lite: the slave takes
no address phase while ``hready`` is low.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

The block keeps three copies of the configuration on the ``hclk`` side: the working registers that software
writes, the committed set that every commit copies into at once, and a holding register that a handshake sends to
the ``clk`` domain. The holding register is loaded from the committed set only when no handshake is in flight, and
it is never reset, so it is stable for the whole handshake.

* A commit with no handshake in flight, made once the send that follows a reset has started, is sent at the next
  ``hclk`` edge. A commit before that goes with that send (section Resets).
* A commit during a handshake is kept in the committed set. A handshake ends when the ``hclk`` side sees the
  acknowledge fall, at most 4 ``hclk`` cycles plus 4 ``clk`` cycles after ``PENDING`` falls, and the newest
  committed set is sent at the next ``hclk`` edge. Several commits during one handshake send only the last.
* A commit during a pass changes nothing in that pass. The next pass uses it if it has arrived.
* Writes without a commit never reach the ``clk`` domain, so a pass never sees half of a change.

Each bound below counts from the edge that ends the committing write's data phase, for a commit made once the send
that follows a reset has started.

.. list-table::
   :header-rows: 1

   * - commit
     - set arrives in the ``clk`` domain within
     - ``PENDING`` falls within
   * - no handshake in flight
     - 1 ``hclk`` cycle plus 4 ``clk`` cycles
     - 4 ``hclk`` cycles plus 4 ``clk`` cycles
   * - during a handshake
     - 8 ``hclk`` cycles plus 12 ``clk`` cycles
     - 11 ``hclk`` cycles plus 12 ``clk`` cycles

Resets
------

Both resets are active low and synchronous to their own clock. The block has no reset synchronizer, so each reset
must meet the port budget above.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - every ``clk`` register, including the pass in progress and the ``clk`` copy of the configuration
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - the working and committed registers (to their reset values), ``STATUS``, and the handshake request

``rst_n`` alone:

* The first edge that samples ``rst_n`` low clears ``cand_ready``, ``query_ready`` and ``list_valid``. A beat whose
  valid and ready are both high at that edge is transferred. A query or candidate taken there is dropped with its
  pass, and a ``list_last`` beat transferred there completes its pass. A pass in progress, or started by a query
  beat taken at that edge, is abandoned with no further list beat, and ``ABORTED`` is set.
* While ``rst_n`` is low and until the ``clk`` domain has received a configuration, no stream port accepts a beat.
* While the ``hclk`` side sees the ``clk`` domain in reset, a send stays due and none starts, and a request in
  flight is withdrawn. The send starts at the third or fourth ``hclk`` edge after the first edge that samples
  ``rst_n`` high, with the last set committed before it, commits made while ``rst_n`` was low included. The
  working registers are not sent, so a write that was not committed stays out. ``query_ready`` rises when the set
  arrives, within 8 ``hclk`` cycles plus 8 ``clk`` cycles of that edge. The same holds after the last of several
  ``rst_n`` pulses, however short the gaps between them.

``hresetn`` alone:

* The first edge that samples ``hresetn`` low returns the registers to their reset values. ``hreadyout`` stays high
  and ``hresp`` low while in reset, and the first edge that samples ``hresetn`` high can take an address phase.
* The ``clk`` domain keeps running. A pass in progress completes with the configuration that it started with, and
  passes use the configuration that the ``clk`` domain already holds until the reset values have arrived.
* ``hresetn`` cancels a send in flight. The ``clk`` side may still take it, with the set it carried, when its
  synchronizer had already seen the request.
* The reset values, or the last set committed before the send starts, are sent at the second or third ``hclk``
  edge after the first edge that samples ``hresetn`` high, once the ``hclk`` side has seen the ``clk`` domain out
  of reset. With the ``clk`` domain running they arrive within 3 ``hclk`` cycles plus 4 ``clk`` cycles of that
  edge.

Both together: every register returns to its reset value. The block is ready once both have been released and
the reset configuration has arrived.

Scan
----

The block has 17 scan chains. Chain ``i`` (0 to 15) runs from ``scan_in[i]`` through part of the top's ``clk``
registers and then through both chains of tile ``i`` to ``scan_out[i]``. Chain 16 holds the ``hclk`` registers.
In shift mode ``scan_en`` is high and both clocks run at 10 ns. Every clock gate is open while ``scan_en`` is high.
Scan cells have inverting outputs, so a chain may invert its data; the chain lengths and polarities are listed by
the flow. ``scan_out`` is forced to 0 while ``scan_en`` is low.
