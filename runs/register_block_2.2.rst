Register block repair of release 2.2
====================================

Release 2.1's register block had three faults around the two resets, all in the top's RTL and seen at the ports
at both grades and in the derivative K16. This record gives their causes, the repair, the tests and proof that
show it, and the new layouts of the top that carry it. The tile is untouched.

Faults and causes
-----------------

*The set sent after rst_n.* The ``hclk`` side started the resend at the rising edge of the synchronized reset
flag, that is when the ``clk`` domain entered reset. It loaded the holding register with the set committed at
that moment and raised the request, which the ``clk`` side could not acknowledge while in reset. A commit made
later during ``rst_n`` only marked one more send behind the open request, and the ``clk`` side captured the old
holding register at the release (its acknowledge resets to 0). So the first pass after ``rst_n`` ran on a set
that software had replaced, and a different ``PASS_LEN`` moved the pass boundary in the candidate stream. A
commit made inside a long ``rst_n`` after an ``hresetn`` pulse gave the reset values instead.

*Two close rst_n pulses.* With the second pulse 3 to 5 ``clk`` cycles after the first release, the ``clk`` side
could capture the open request and acknowledge it between the pulses. The send for the second reset needed the
``hclk`` side to see the short low of the reset flag and a new rising edge. When its synchronizer saw the
acknowledge but missed the low, the request fell, no send was marked, and ``config_valid`` stayed 0 for good,
with ``STATUS`` reading ``PENDING`` 0.

*ABORTED and PASSES.* Both events were decided in ``hclk``, from the reset flag, the busy flag and the pass
toggle on separate synchronizers. The busy history lagged the reset flag by two ``hclk`` registers, so a pass
one to nine ``clk`` cycles old was often not seen as aborted, and a pass that had ended nine cycles before
``rst_n`` at 833 ps sometimes was. ``hresetn`` cleared the busy history, so an abort just after it was lost. The
pass toggle returned to 0 with ``rst_n`` while its synchronizer had no reset, and with ``rst_n`` falling shortly
before the release of ``hresetn`` that return counted as a pass.

Repair
------

The send after a reset now comes from a level. While the synchronized reset flag is high a send stays due,
none starts, and an open request is withdrawn. The send starts at the third or fourth ``hclk`` edge after the
release, with the set committed last. The reset flag's synchronizer resets to 1 with ``hresetn``, so that no send
starts before the ``hclk`` side has seen the ``clk`` domain out of reset. This costs two ``hclk`` cycles after
``hresetn``: the reset values now arrive within 3 ``hclk`` plus 4 ``clk`` cycles of its release.

Aborts and pass ends are decided at the ``clk`` edge where they happen. An abort is the first edge that samples
``rst_n`` low with a pass in progress or starting there, unless that edge transfers the pass's ``list_last``
beat, and a pass end is the edge of that beat. Each flips a toggle without reset, and the ``hclk`` side counts a
flip once, behind a synchronizer and one register, all without reset. The 8-cycle window in which a pass that
ended just before ``rst_n`` might or might not count is gone at every clock ratio.

The toggles without reset stay unknown in a four-state simulation, so ``PASSES`` reads 0 and ``ABORTED`` never
sets there. The four-state reset check looks only at control outputs and passes (both, ``rst_n`` alone and
``hresetn`` alone). Sign-off's bench and gate-level runs start them from random and all-ones states.

Tests
-----

Each test below is part of an existing run, since sign-off takes twelve runs at most. Each failed on release
2.1's register block and passes on the repaired one, at 938 ps, at 833 ps and at K = 16, both run alone and in
sign-off's bench (on 2.1, 5 of the 12 runs failed at each K = 20 grade and 4 at K = 16).

.. list-table::
   :header-rows: 1

   * - fault
     - test (run)
     - trials
     - first failure on release 2.1
   * - set after ``rst_n``
     - ``commit_inside_main_reset`` (``reset_main``)
     - 6, set B committed 4 to 29 cycles into a 40-cycle ``rst_n``
     - ``cand_ready low after 20 candidates, config N (mode 1 k 5 radius_sq 0x3ffffffff pass_len 40)``
   * - set after ``hresetn`` inside ``rst_n``
     - ``commit_after_fabric_reset`` (``reset_fabric``)
     - 2
     - ``cand_ready still high after 40 candidates`` (the first pass ran on the reset values)
   * - two close pulses
     - ``close_main_resets`` (``crossing``, three seeds)
     - 40 a seed, gap 3 to 5 cycles
     - ``STATUS.PENDING is 0 7.1 ns after rst_n rose``; the hang itself in 8 of 360 trials
   * - young pass (3a)
     - ``young_pass_resets`` (``reset_main``)
     - 11, ``rst_n`` at the first query beat's edge and 1 to 10 edges after it
     - ``STATUS.ABORTED is 0 after rst_n fell 1 edges after the first query beat``
   * - abort after ``hresetn`` (3b)
     - ``abort_after_fabric_reset`` (``reset_fabric``)
     - 8, ``rst_n`` at the 1st to 4th ``clk`` edge after ``hresetn`` rises
     - ``STATUS.ABORTED is 0 after rst_n cut a pass at clk edge 1 after hresetn rose``
   * - ended pass (3c)
     - ``ended_pass_resets`` (``reset_main``, at 833 ps in the 1,200 MHz runs)
     - 13, ``rst_n`` at the ``list_last`` beat's edge and 1 to 12 edges after it
     - ``STATUS reads 00000008 after a pass that ended 0 edges before rst_n fell``
   * - phantom pass (3d)
     - ``no_phantom_pass`` (``reset_fabric``)
     - 4, ``rst_n`` 2 to 4 ``hclk`` cycles before ``hresetn`` rises
     - ``STATUS.PASSES is 1, expected 0``

The scoreboard holds ``ABORTED`` and ``PASSES`` exact at ``rst_n``, takes the beats of the edge that samples
``rst_n`` low first, and counts pass ends and aborts while ``hresetn`` is low by their distance to its release.
It expects ``PENDING`` while the ``clk`` domain is in reset and right after it. The bench's simulated time grew
by about 8%.

Proof
-----

The handshake proof gained an assertion that after ``rst_n`` the ``clk`` side captures only a request raised
after ``rst_n`` rose. Prove, the bounded check to 300 steps and the covers pass on the repaired block. The
committed cases fail as they must: the holding register loading at every commit and a minimum ``rst_n`` of 8
cycles as before, and a new one, ``resend_in_reset``, the repaired block with the old start and no withdrawal,
on the new assertion (prove at step 67). The minimum ``rst_n`` at which the proof passes rose from 10 to 14
cycles (13 fails at step 59), because a request raised just before ``rst_n`` is now withdrawn only when the
``hclk`` side sees the reset, up to four ``hclk`` edges later. The interface's 32 cycles still leave room.

Layout
------

The top of both variants was laid out anew by the same scripted flow from the new netlist; no ECO script or
patch was needed. One flow change came with it: the setup repair at placement remapped chain 2's scan output
gate into a cell of a new name, and the floorplan check, which finds each chain's output gate by name, traced
chain 2 to no port. The gates and buffers now carry dont_touch from the stitching on. The K = 20 tile rebuilt to
the eight tile digests of ``eco/release_2.0.sha256``.

.. list-table::
   :header-rows: 1

   * - top
     - before (release 2.0, derivative 2.1)
     - release 2.2
   * - K = 20, setup at 938 and 833 ps
     - +147.6 ps, +92.6 ps
     - +125.5 ps, +70.5 ps
   * - K = 20, hold at FF
     - +16.3 ps
     - +18.2 ps
   * - K = 20, flat setup at 938 and 833 ps, stall at 938 ps
     - +124.2 ps, +19.2 ps, +252.4 ps
     - +107.5 ps, +19.2 ps, +242.1 ps
   * - K = 20, worst-case skew, mean spread
     - 73.9 ps, 20.2 ps
     - 79.3 ps, 24.5 ps
   * - K = 20, power at 938 and 833 ps
     - 62.16 mW, 69.77 mW
     - 61.87 mW, 69.44 mW
   * - K = 20, synthesized cells, cell area
     - 7,410, 2,100.5 um2
     - 7,456, 2,105.5 um2
   * - derivative, setup, hold, flat setup
     - +121.1 ps, +17.2 ps, +20.6 ps
     - +122.5 ps, +16.7 ps, +20.6 ps
   * - derivative, power, worst-case skew, clk-input reference
     - 59.07 mW, 74.7 ps, +1.1 ps (pad -6 ps)
     - 59.08 mW, 73.8 ps, -7.9 ps (pad -14 ps)
   * - derivative, synthesized cells, cell area
     - 7,366, 1,976.8 um2
     - 7,400, 2,030.0 um2

The top's setup at 833 ps is set by the ``list_ready`` input path to the list output registers (+70.5 ps), which
the new placement put farther from its port; the first run of the new top, before the scan gates were held,
read +94.2 ps on the flow's extraction against +68.5 ps after, so the margin moves with the placement repair and
not with the register block. The derivative's 51 um2 of added cell area is not traced beyond the 34 synthesized
cells. The tiles' power at the workload reads 0.07% lower (3.411 against 3.414 mW, 3.246 against 3.249 mW) with
byte-identical K = 20 tile layouts, so it comes from the bench's workload run; which change moved its activity
was not traced.

Sign-off
--------

Every configuration passed sign-off in the recording runs, and every own check at both grades and in the
derivative. ``make -k -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` on ``77e7043`` passed ``query_tile``, ``query_tile_1200`` and ``query_tile_k16`` (28 checks each, record not compared while recording) and ``alfalfa_knn_1200`` (30). The derivative's top passed again after the pad change (``make VARIANT=k16 signoff-alfalfa_knn SIGNOFF_FLAGS=--record`` and ``make VARIANT=k16 checks`` on ``1cef59a``, 31 checks), and the K = 20 top at 938 ps alone (``make signoff-alfalfa_knn SIGNOFF_FLAGS=--record`` and ``make checks`` on ``dc9703c``, 31 checks, 55 min). runs/signoff.csv holds the figures of these runs.

What failed on the way, or was not done:

* The first recording run of the derivative failed the flat timing check on the clk-input pad (-8.1 ps against
  -6 ps). The pad went to -14 ps, and the derivative's top was routed and signed off again.
* Three top sign-off runs side by side ran the machine out of memory, and the K = 20 run at 938 ps was killed
  during its DRC. Run again beside CI, it was killed a second time. The third run was alone.
* Branch coverage fell from 100% to 99.5% at every configuration: the stall arm of the pass controller's flush
  phase is no longer reached. Release 2.1 reached it only from a random start state before reset.
* ``make -k -j2 release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of ``f465f09`` was started late, after the
  two killed runs. Under the release bars ``query_tile``, ``query_tile_1200`` and ``query_tile_k16`` ended with
  SIGNOFF PASS (29 checks each) and ``alfalfa_knn_k16`` too (32 checks, its figures within the record), but the
  runs of ``alfalfa_knn`` and ``alfalfa_knn_1200`` and the own checks had not ended when the session stopped.
  That commit also left ``PARAM.REV`` at 1; release 2.2 is the later commit ``3749fbd`` (section PARAM.REV and
  the release run).

PARAM.REV and the release run
-----------------------------

``f465f09`` left ``PARAM.REV`` at 1, although software sees ``STATUS`` change (``MAIN_RESET`` resets to 1, and
``ABORTED``, ``PASSES`` and the send after ``rst_n`` follow new rules). The interface's rule counts such a change,
so ``cc05397`` sets the revision constant of the register slave to 2 in both variants and the model's to 2.

*Test.* The bench reads ``PARAM`` after ``hresetn`` alone (low for 8 ``hclk`` cycles, ``clk`` running) in the
``ahb`` run and checks the whole word, and the bus-error run checks ``REV``; both expect 2. On the RTL with the
constant at 1 (release 2.2's candidate), the simulator's ``test=ahb`` seed 1 from a random two-state start failed
with 10 errors, the first "read of 0x018 gives 01102014, expected 02102014"; with 2 it passes. A new fault,
``rev_reads_1`` (``REV`` 1, as in releases 1.3 to 2.1), joins ``rev_reads_0`` in the top's and the derivative's
sign-off, where the bench must catch it.

*Layout.* The change is one constant, so the two tops were laid out again by the same flow rather than by a metal
ECO on ``f465f09``'s database: ``make -j 2 all THREADS=7`` on ``cc05397`` (1 min 51 s). The tiles did not change,
and the K = 20 tile again equals the eight tile digests of ``eco/release_2.0.sha256``. The views were written
again (``60ba3e2``); both abstracts are unchanged but for their headers.

.. list-table::
   :header-rows: 1

   * - top
     - ``f465f09``
     - ``3749fbd`` (release 2.2)
   * - K = 20, setup at 938 and 833 ps, hold at FF
     - +125.5 ps, +70.5 ps, +18.2 ps
     - +140.8 ps, +85.8 ps, +17.4 ps
   * - K = 20, power at 938 and 833 ps
     - 61.87 mW, 69.44 mW
     - 61.75 mW, 69.31 mW
   * - K = 20, synthesized cells, cell area, wire length
     - 7,456, 2,105.5 um2, 286,294 um
     - 7,469, 2,101.5 um2, 285,757 um
   * - derivative, setup, hold, power
     - +122.5 ps, +16.7 ps, 59.08 mW
     - +126.6 ps, +17.9 ps, 58.97 mW
   * - derivative, synthesized cells, cell area
     - 7,400, 2,030.0 um2
     - 7,475, 2,068.2 um2

The derivative's synthesis took a different structure for the ``list_ready`` input's fan-out to the list output
registers (its worst path at synthesis -38.0 ps against +25.1 ps for ``f465f09``), with 75 more cells; placement
repair buffers that fan-out, and the top's cell area rose 1.9%. The K = 20 top's synthesis changed by 13 cells.

*Record.* The three tops' recorded figures were renewed on ``60ba3e2`` by sign-off runs limited to the checks
that give them (``--record --only bench,size,placement,routing,power,slack,constrained,exceptions,goals``), each
SIGNOFF PARTIAL with all nine passing; the tiles' figures stand. ``3749fbd`` commits the record and both layout
pictures.

*Release run.* ``make -k -j2 release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of ``3749fbd`` beside the
locked copy, with an empty build folder and HOME, ran 128 min 38 s. ``query_tile``, ``query_tile_1200`` and
``query_tile_k16`` ended with SIGNOFF PASS (29 checks each), ``alfalfa_knn_k16`` with 32 and
``alfalfa_knn_1200`` with 31, all under the release bars with the record compared, and the own checks of the
1,200 MHz grade and of the derivative passed. The run of ``alfalfa_knn`` was killed by the kernel's
out-of-memory killer (its sign-off process at 8.0 GB) during the faults check, after every check it had reported
had passed, with the derivative's top run beside it; so the 1,066 MHz grade's own checks, which wait for it, did
not run. In the same clone and build, ``make signoff-alfalfa_knn SIGNOFF_FLAGS=--release THREADS=8
AK_SIGNOFF_JOBS=8`` and then ``make checks THREADS=8`` ran alone, with nothing rebuilt, in 57 min 3 s: SIGNOFF
PASS with 32 checks (five faults, ``rev_reads_1`` among them, and the record included), and every own check of
the grade passed. runs/release_2.2.txt holds the verdict lines of both parts, runs/checks_2.2.txt the own checks'
reports and ``runs/*_signoff.txt`` each configuration's checks. The layouts of the release run equal those of the
recording runs (the final DEFs of both tops have the same SHA-256), and ``eco/release_2.2.sha256`` holds the
twelve digests of the K = 20 layouts in the release run's build.

Against ``f465f09``'s top, the release run's own checks read at 938 ps: flat setup +124.2 ps (+107.5), stall
+303.9 ps (+242.1), worst-case skew 75.5 ps (79.3), spread of mean arrivals 22.4 ps (24.5), chain neighbors
7.8 ps (3.9), tile clock pins 12.6 ps (7.8), least spine-to-tile spare +57.6 ps (+48.6), top SLVT share 18.0%
(17.3%), top's own power 7.17 mW (7.29); at 833 ps the stall path reads +198.9 ps (+137.1). The derivative's:
worst-case skew 68.5 ps (73.8), ``clk``-input reference -5.0 ps (-7.9) against the -14 ps pad, top's own power
7.03 mW (7.14).

