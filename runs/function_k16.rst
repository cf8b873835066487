Function checks of the K = 16 derivative
========================================

The derivative is the released RTL built with ``KNN_K`` defined as 16. The package takes ``K`` from that
define and keeps 20 when it is absent, so the K = 20 build reads the same text as before. Every width of the
RTL already holds K = 16 (``K_W`` and ``COUNT_W`` of 5 bits hold 16, the list positions of at most 512 fit the
10-bit offset fields, and ``SPAN`` of the drain window is 3), and Verilator's lint with ``-Wall`` gives the same
single warning at both depths. No RTL file other than the package changed.

Cases and testbench
-------------------

The model writes its cases at any K (``model/knn_model.py generate --k 16``), and the derivative's cases are in
``tests/cases_k16``. Besides the released passes at k = 16, the kNN case there writes every k from 17 to 31,
which the ``K`` register must saturate at 16, in 40-candidate passes where a lane would list more than 16 if it
did not. ``make cases-check`` writes both folders again and compares them byte for byte. At K = 20 the model
still writes the four released files exactly.

The testbench has two changes, recorded as ``runs/bench_k16.diff`` against release 2.0. It reads
``tests/cases`` at K = 20 and ``tests/cases_k16`` at K = 16. Its workload run also fails when a pass of the case
file or a pass it measures has other than 32 queries and 4,096 candidates. The diff adds lines only, apart from
the three lines that name case files, which read the same paths at K = 20.

A short pass cannot reach the measured check. The workload run starts its first pass before the commit of the
case's set arrives, so the block runs that pass with the reset ``PASS_LEN`` of 4,096 and waits for candidates
that a short case does not have. Before the case-file check was added, the bad case below failed only on the
watchdog after 12,000 cycles. With it, the run fails on the first header.

Runs
----

The function checks of both configurations ran on the final sources with
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants -j 4 --out build/f16/RUN``.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - bench
     - pass cycles
     - lines, branches
     - mutants, all and control
     - survivors
   * - ``build/f16/qt``
     - ``query_tile_k16``
     - 15 of 15
     - 4,223
     - 100%, 100%
     - 30 of 30, 19 of 20
     - 104
   * - ``build/f16/ak``
     - ``alfalfa_knn_k16``
     - 16 of 16
     - 4,223
     - 100%, 99.5%
     - 30 of 30, 17 of 20
     - 90, 105, 108
   * - ``build/f16/qt20``
     - ``query_tile``, design and bench only
     - 15 of 15
     - 4,239
     -
     -
     -
   * - ``build/f16/ak20``
     - ``alfalfa_knn``, design and bench only
     - 16 of 16
     - 4,239
     -
     -
     -

The twelve runs take 30.1 s of simulation at K = 16, under the 40 s limit. The workload gives 32 + 4,096 + 64 +
4 + 27 = 4,223 cycles, under 4,250, with no candidate stall. The one branch missed at the top,
``rtl/knn_pass_ctrl.sv:80`` (a stall while the tiles flush), is missed at K = 20 too. No coverage exclusion
was needed. At K = 20 every run's log of both levels equals that of the release sign-off runs in
``build/signoff``.

The bad case ``workload_short_pass`` of ``signoff/alfalfa_knn_k16.function.toml`` writes the K = 16 workload
with 2,048 candidates a pass. ``signoff run signoff/alfalfa_knn_k16.toml --only bench,faults -j 4 --out
build/f16/ak_faults`` reports it caught, and the four register faults of the released top as well::

    workload_short_pass: caught by bench:run/test=workload: BENCH FAIL at 44.605 ns, clk cycle 47: workload
    case pass at word 1 has 2048 candidates, expected 4096
    rev_reads_0: caught by bench:run/test=ahb: BENCH FAIL at 96.387 ns, clk cycle 103: read of 0x018 gives
    00102010, expected 01102010

Survivors
---------

Three of the four survivors are mutants that release 2.0 answers with proofs at K = 20: ``beyond_limit`` stuck
at 0 (``admission_limit``), and the LIST terms of ``drain_busy`` and ``drain_command`` stuck at 1
(``drain_busy``, ``drain_command``). The fourth, tile survivor 104, is sorter entry 15 without the reset term
of its clock-gate enable, which ``entry_reset`` proves at K = 20. At K = 16 entry 15 is the last entry and also
drives the admission outputs, so the sorter-level proof no longer covers it. The new proof ``entry_last``
takes two whole lanes, one with the mutated sorter, and shows that their counts and listed entries agree in
every state. Its premise is the rule that ``ball_tail`` proves for the tile: no query reaches a lane between
its reset and its first clear.

``make formal-k16`` runs the five proofs on copies of the sources with ``KNN_K`` at 16, and
``make formal-k16-case`` runs the bad case of ``entry_last``. Without that rule and without its invariants,
the bounded run finds the mutated lane's count differing after a query, since the stale last entry holds back
a candidate.

.. list-table::
   :header-rows: 1

   * - survivor
     - proof at K = 16
     - result
   * - 104 (tile), entry 15's reset term
     - ``entry_last``, with ``ball_tail``
     - k-induction passed, both
   * - 90 (top), ``beyond_limit`` stuck at 0
     - ``admission_limit``
     - k-induction passed
   * - 105 (top), ``drain_busy`` LIST term
     - ``drain_busy``
     - k-induction passed
   * - 108 (top), ``drain_command`` LIST term
     - ``drain_command``
     - k-induction passed
   * - bad case of ``entry_last``
     - outputs only, no query rule, 20 steps
     - failed as expected at the count comparison, step 13

The five proofs and the bad case took 5 min 28 s of wall time on four cores.

PARAM and the K register
------------------------

Every legal read in every run is checked against the testbench's register model, which takes ``K`` from the
package. ``test=ahb`` reads all seven registers after reset, so ``PARAM`` must read ``0x01102010`` (REV 1, 16
tiles, 32 lanes, K = 16) and ``K`` must read 16. Its clamping step then writes 17, 31 and ``0xFFFFFFF3`` (k field
19) to ``K`` and reads each back as 16. Its random transfers write ``K`` with random data as well, but no run
reads back every value from 17 to 31. ``test=knn`` covers the rest through the lists: each of its 15
saturation passes writes one of those values, commits it and must give lists of 16.

Two scratch copies of the RTL with deliberate faults, built at K = 16 under ``build/f16/evidence``, show
that these checks fire. With ``PARAM`` reading K + 1, ``test=ahb`` fails 7 times (``read of 0x018 gives
01102011, expected 01102010``). With the clamp at K + 1, ``test=ahb`` fails 5 times (``read of 0x004 gives
00000011, expected 00000010``) and ``test=knn`` 40 times, first at the pass that writes 17 (``list beat 2 of
68 is ...``, ``pass sent 72 beats, the case file expects 68``).

Not checked
-----------

Gate-level simulation at K = 16 needs the derivative's netlists and was not run. The bad cases of the
released proofs (``make formal-mutants-case``, ``formal-admission-case``) ran at K = 20 only.
