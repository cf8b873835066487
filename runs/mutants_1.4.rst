Mutant survivors answered for release 1.4
=========================================

Release 1.3 left two groups of mutants open (Metal revision 1, section Not checked). Four hand-made mutants of
``STATUS.BUS_ERROR`` in ``rtl/knn_ahb_regs.sv`` had been answered by reasoning alone, and the mutant draw with
``--seed 2`` had left survivors outside the register slave. Every one of them now has a test that kills it or a
proof that it changes no port.

BUS_ERROR mutants
-----------------

The bit is set by ``error_first`` and cleared by a legal write to ``STATUS`` with bit 4 set, and the set wins.
Each mutant is written as a one-line change of that register, in the slave's own signals:

.. list-table::
   :header-rows: 1

   * - mutant
     - change in ``rtl/knn_ahb_regs.sv``
     - proof
   * - clear wins over set
     - the set branch becomes ``error_first && !(write_status && hwdata[4])``
     - ``bus_error_clear``
   * - set on the second ERROR cycle
     - the set branch becomes ``error_second``
     - ``bus_error_second``
   * - set from the response
     - the set branch becomes ``hresp``
     - ``bus_error_hresp``
   * - no reset while ``error_first`` is high
     - the reset branch becomes ``!hresetn && !error_first``
     - ``bus_error_reset``

``formal/mutants/bus_error.sv`` places the slave beside the mutant, with every input free at every step and one
reset edge at the start, and asserts that all five outputs (``hreadyout``, ``hrdata``, ``hresp``, ``commit`` and
``committed``) are equal from then on. The mutants are made by ``sed`` from the RTL when the proofs run, as for
the earlier mutant proofs, and each proof is a complete k-induction on smtbmc with z3.

The first three need no rule of the bus at all, because the slave guards itself. A clear needs the data phase
of a legal write, and ``error_first`` is the data phase of an illegal transfer, so the two registers are never
high together. The slave also takes no address phase while ``error_first`` is high, whatever ``hready`` does.
So in the second ERROR cycle no read or write has its data phase, and that is the only cycle in which the late
set of the second mutant differs from the RTL, and in which the third sets a bit that is already set.

The fourth differs only after a reset edge that meets a first ERROR cycle, when the mutant keeps the bit set for
one cycle. Its proof assumes the minimum length of ``hresetn`` (8 ``hclk`` cycles, the interface document, section
Resets), so the next edge clears the bit, and no read can see it since the reset clears ``read_phase``.

Both cases fail as they should (``make formal-bus-error-case``). With the minimum length cut to one edge, the
reset mutant shows in ``hrdata``. On a slave that takes an address phase in the first ERROR cycle, a read there
sees the late set of the second mutant::

    PASS bus error case, reset: failed as expected, bus_error.sv:72.7-72.50 step 3
    PASS bus error case, second: failed as expected, bus_error.sv:102.9-102.68 step 5

The draw with seed 2
--------------------

The draw ran with ``signoff run signoff/alfalfa_knn.toml --only mutants --seed 2 -j 4`` on the RTL and bench of
``2eb46fd``, which later commits have not changed. It passed both bars and left five survivors, three of the
whole draw and two of the control draw::

    note: survivor 3 (all): rtl/knn_config_receive.sv:34: u_regs.u_config_receive.capture stuck at 1
    note: survivor 15 (all): rtl/knn_list_out.sv:45: '!list_valid' stuck at 0, in the logic of u_list_out.free
    note: survivor 33 (all): rtl/knn_drain_window.sv:73: u_tile_11.g_lane[1].u_lane.u_window.g_beat[3].low_sum[2] stuck at 0 ...
    note: survivor 103 (control): rtl/knn_distance.sv:140: u_tile_9.g_lane[1].u_lane.u_distance.beyond_limit stuck at 0
    note: survivor 109 (control): rtl/knn_sorter.sv:52: '~below_k' stuck at 0, in the logic of u_tile_14.g_lane[1].u_lane.u_distance.admit_none

Survivor 3 captures the holding register in every cycle, so the ``clk`` domain takes a configuration as soon as
``rst_n`` ends. No run had released ``rst_n`` while ``hresetn`` was still low, and only then does the mutant show.
The new step ``main_reset_inside_fabric_reset`` (in ``test=reset_fabric``) holds ``hresetn`` low for 32 cycles and
puts ``rst_n`` at its minimum length inside it. No configuration can be sent while ``hresetn`` is low, so both
ready outputs must stay low until it rises. A commit must then reach the next pass.

Survivor 15 lets ``list_valid`` rise only while ``list_ready`` is high. The bench's sink never waited for
``list_valid``, so the beats were late but whole. The new step ``waiting_sink`` (in ``test=knn`` and ``test=ball``)
raises ``list_ready`` only in cycles where ``list_valid`` is already high, which valid and ready allow, and with the
mutant the pass never ends.

Survivor 33 drops the carry into the upper beat bits of a lane's fourth beat, which a list of 20 reaches only
from slot 5 or later of its first beat, and which matters only when that beat number is not a multiple of 4.
Random passes almost never give such offsets. The new step ``window_tails`` (in ``test=knn`` and ``test=ball``)
runs two ball-query passes whose counts are set by the distance of each query from 20 candidates on the x axis.
After a first count of 13, counts of 20 and 12 alternate, so every list of 20 starts at slot 5 of a beat
numbered 1 modulo 4. One pass does this for the odd lanes and one for the even lanes. Lane 0 is left out, since
its list always starts at slot 0 of beat 0, where the mutant changes nothing.

Survivors 103 and 109 are equivalent, since they only let more candidates into the sum stage of a lane, and the
sorter turns them away. Survivor 103 is the mutant that ``admission_limit`` already proves (Verification closure).
Survivor 109 takes the full-list term out of ``admit_none`` and gets its own proof, ``admission_none``, which runs
the harness of the other admission proofs on a lane whose sorter has the change. It fails as it should when the
term is stuck at 1 instead, which holds back every ball-query candidate (``make formal-admission-none-case``)::

    PASS admission none case: failed as expected, admission.sv:127.9-127.41 step 13

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - answer
     - run that shows it
   * - clear wins over set
     - ``knn_ahb_regs``, ``bus_error``
     - proof ``bus_error_clear``
     - ``make formal``
   * - set on the second ERROR cycle
     - ``knn_ahb_regs``, ``bus_error``
     - proof ``bus_error_second``
     - ``make formal``
   * - set from ``hresp``
     - ``knn_ahb_regs``, ``bus_error``
     - proof ``bus_error_hresp``
     - ``make formal``
   * - no reset while ``error_first`` is high
     - ``knn_ahb_regs``, ``bus_error``
     - proof ``bus_error_reset``
     - ``make formal``
   * - 3
     - ``knn_config_receive``, ``capture``
     - test ``main_reset_inside_fabric_reset``
     - second seed 2 run
   * - 15
     - ``knn_list_out``, ``free``
     - test ``waiting_sink``
     - second seed 2 run
   * - 33
     - ``knn_drain_window``, ``beat`` of tile 11 lane 1
     - test ``window_tails``
     - second seed 2 run
   * - 103
     - ``knn_distance``, ``beyond_limit`` of tile 9 lane 1
     - proof ``admission_limit``
     - ``make formal``
   * - 109
     - ``knn_sorter``, ``admit_none`` of tile 14 lane 1
     - proof ``admission_none``
     - ``make formal``

The same command on the new bench (the second seed 2 run, 802 s) caught all three that the tests answer::

    3,all,caught,"test=reset_fabric,verilator+rand+reset+2,verilator+seed+6",rtl/knn_config_receive.sv:34: ...
    15,all,caught,test=ball,"rtl/knn_list_out.sv:45: '!list_valid' stuck at 0, in the logic of u_list_out.free"
    33,all,caught,test=ball,"rtl/knn_drain_window.sv:73: u_tile_11.g_lane[1].u_lane.u_window.g_beat[3].low_sum[2] ...

Before sign-off ran again, each of the three was also applied by hand to a copy of ``rtl/`` and run in Verilator
with the project's clock-gate models. Survivor 3 failed ``test=reset_fabric`` with ``query_ready 1 cand_ready 0
after rst_n while hresetn is still low``, survivor 15 failed ``test=knn`` and ``test=ball`` when the waiting sink's
pass never ended, and survivor 33 failed both with a missing slot in beat 48 of the first window pass (``list beat
48 of 69 is ...bb0000, expected ...bb7ee3``). The RTL passed the same runs.

The bench already has twelve runs, the most that sign-off takes, so the new steps run at the end of existing
runs and ``designs/alfalfa_knn.json`` is unchanged. Every bench change is an addition.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - ``BUS_ERROR`` mutants
     - 4 answered by reasoning
     - 4 proved equivalent, with 2 bad cases
   * - seed 2 draw, whole draw
     - 27 of 30 caught, 3 survivors
     - 30 of 30 caught
   * - seed 2 draw, control draw
     - 18 of 20 caught, 2 survivors unanswered
     - 18 of 20 caught, both survivors proved equivalent
   * - equivalence proofs of mutants in ``make formal``
     - 7
     - 12, with 3 more bad cases
   * - passes checked in ``test=knn``, ``test=ball``, ``test=reset_fabric``
     - 20, 20, 18
     - 23, 23, 19
   * - wall time of those three runs in the bench check
     - 0.94, 0.84, 1.55 s
     - 0.95, 1.47, 1.92 s

``make formal`` passed in 11 min 53 s. The four ``BUS_ERROR`` proofs take under 2 s each and ``admission_none``
240 s, against 348 s for ``admission_limit`` in the same run.

Not checked
-----------

* The waiting sink rests on the usual valid and ready rule that a source never waits for ready before it
  raises valid, which the interface document (section Streams) states since this change.
* The fourth ``BUS_ERROR`` mutant is equivalent only under the minimum length of ``hresetn``. A shorter pulse
  would show it, and the interface does not allow one.
* The bench check (``--only bench``, with ``-j 3`` before and ``-j 4`` after) reported 41 s for all runs before
  the change and 48 s after, on a machine shared with other jobs, against the 40 s that sign-off asks for. Most
  of the difference is load, since the three crossing runs, which did not change, went from 5.1 to 5.6 s before
  to 7.3 to 7.9 s after. The bench time needs a run on a quiet machine.
* Gate-level simulation of the new steps has not run, because it needs the netlists of a whole build.
