CI time on a clean clone
========================

CI runs ``make ci`` on a clean checkout and aims at 20 minutes. It was timed part by part on two clean clones of
85d1130, running the targets that ``ci`` expands to in make's order, each under ``/usr/bin/time`` with an empty
HOME and CI=true. The machine was shared with other work, so each run also sampled the cores busy outside the
clone (second run only) and the one-minute load, which includes CI's own processes.

.. list-table:: Parts in sequence
   :header-rows: 1

   * - part
     - run 1 (s)
     - run 2 (s)
     - load at start (run 1, run 2)
     - where the time goes
   * - ci-function-query_tile
     - 237
     - 246
     - 1.1, 6.5
     - mutants 236 s (bench build 81 s, 50 mutant runs 89 s, one survivor 30 s)
   * - ci-function-alfalfa_knn
     - 481
     - 486
     - 2.0, 2.8
     - mutants 478 s (bench build 88 s, 50 mutant runs 143 s, four survivors 188 s)
   * - ci-tile
     - 59
     - 66
     - 7.9, 3.3
     - early sign-off 44 s, synthesis to placement 11 s
   * - ci-top
     - 54
     - 62
     - 6.5, 3.5
     - early sign-off 34 s, placement 9 s, tile views 5 s
   * - ci-checks
     - 498
     - 559
     - 5.2, 3.9
     - mutant proofs 431 s, with 429 s for drain_command alone (499 s in run 2)
   * - sum
     - 1,329
     - 1,419
     -
     -

In run 2 the other work held 1.9 cores on average (9.1 at its peak).

Cause
-----

Nothing is built or checked twice. The sub-make of ci-top walks the tile's stamps again, but its log holds no
synthesis or layout line of the tile. Both levels run the same testbench in their bench and coverage checks,
with their own seeds, and each level's configuration needs them. The bench runs are long for mutants, as
sign-off notes, but the testbench and its cases are fixed::

    note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow

The time goes to two long parts that use few cores. The top's function checks averaged 6 of the 15 cores, and
spent their last 188 s on the four survivors, one to three processes at a time. The own checks averaged 2.3
cores, and their length is one induction step of the drain_command proof in a single z3 process. In sequence
these two parts alone take 16 minutes.

Change
------

``make ci`` now runs its four parts side by side (``make -j 4`` with output grouped by target). The first
attempt did this at equal priority, and the simulations of both levels slowed the proofs, whose
``FORMAL_TIMEOUT_S`` of 600 s counts wall time::

    18:10:17 drain_command: FAIL drain_command:  (see build/formal/mutants/drain_command.log)

In that run entry_reset needed 586 s of wall time for 362 s of CPU. The function checks therefore run under
``nice -n 10``, which leaves the proofs a core each.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - wall (s)
     - CPU (s)
     - other work, mean and peak cores
     - drain_command, wall and CPU (s)
     - result
   * - in sequence, run 1
     - 1,329
     - 5,124
     - not sampled
     - 429, 430
     - pass
   * - in sequence, run 2
     - 1,419
     - 5,306
     - 1.9, 9.1
     - 499, 500
     - pass
   * - side by side, equal priority
     - 731
     - 4,948
     - 3.9, 9.5
     - cut off at 600
     - fail
   * - side by side, function checks at nice 10, run 1
     - 901
     - 5,307
     - 6.4, 11.9
     - 518, 463
     - pass
   * - side by side, function checks at nice 10, run 2
     - 629
     - 5,347
     - 4.1, 8.8
     - 524, 518
     - pass

The CPU time is the same in every layout, so the saving comes from overlap alone. Side by side, the top's
function checks are the longest part (627 s and 897 s), and they stretch with the other work on the machine.

Release 1.2
-----------

Release 1.2 adds the two admission proofs to ``make formal`` and the spare-cell checks to the tile and top
flows, and raises the proofs' cut-off to 1,200 s. ``.ci/run`` itself, on a clean clone of the release commit
``3b2d00f`` with an empty HOME, passed in 9 min 47 s (587 s of wall time, 5,792 s of CPU)::

    ci: 4 passed, 0 failed (function checks of both levels, tile flow, top flow, own checks)

    real	9m46.667s

Not measured
------------

The time on an idle machine was not measured, because the other work never stopped for a whole run. Each
layout ran once or twice, and other values of ``CI_JOBS``, ``CI_SIGNOFF_JOBS`` and the nice level were not
tried. Commits after 85d1130 were not timed. ``.ci/run`` itself was not started. The runs called ``make ci``, which is all that it runs. Note that
the drain_command proof took 430 to 518 s of CPU, and its CPU time grew with the load on the machine, so it
can reach the 600 s cut-off in either layout when the machine is busy enough. In run 2 in sequence it used 83%
of that time.

Release 1.3
-----------

CI now runs the function checks of the changed top (``signoff/alfalfa_knn_rev1.toml``, on the patched copy of
the RTL and testbench) in place of the 1.2 top's, and the skew targets' bad case. ``.ci/run`` on a clean clone of
``22ef262`` with an empty HOME passed in 10 min 27 s alone on the machine (1.2: 9 min 47 s on ``3b2d00f``), and
in 13 min 38 s on ``4f8e832`` while the release run shared the machine.

Release 1.4
-----------

CI runs the function checks of the top on the ordinary sources again (release 1.3 ran those of the changed
top's patched copy), the new mutant proofs (``bus_error_clear``, ``bus_error_second``, ``bus_error_hresp``,
``bus_error_reset``, ``admission_none``) and the new bad cases of the own checks. ``.ci/run`` on a clean clone of
the release commit ``b3b36e2`` with an empty HOME passed in 10 min 53 s (653 s) alone on the machine, against
1.3's 10 min 27 s::

    ci: 4 passed, 0 failed (function checks of both levels, tile flow, top flow, own checks)

The top's function checks were the longest part: its mutants ended at 574 s of that run (the tile's at
342 s). The clone stood where no locked copy lies beside it, so the lock check was not applicable in CI.

Release 2.1
-----------

CI adds a fifth part, ``make ci-k16``, for the derivative K16: its function checks with coverage and mutants at
K = 16 on both levels, both levels' flow through placement with the floorplan checks, equivalence and the early
sign-off, the four-state reset check, the mutant proofs at K = 16 with their bad case, and the comparison of both
case folders with the model's. ``.ci/run`` on a clean clone of ``cb8702e`` (the sources of the release commit
``33122f5``, with documents after it) with an empty HOME passed in 16 min 42 s (1,002 s) alone on the machine,
against release 2.0's 9 min 48 s and the 20-minute aim::

    ci: 5 passed, 0 failed (function checks of both levels at both grades, tile flow, top flow, own checks, derivative K16)

The clone stood where no locked copy lies beside it, so the lock check was not applicable in CI.
