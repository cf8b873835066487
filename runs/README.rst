Runs
====

Each row is one run of the flow or of sign-off. Slacks are in ps at the slow corner for setup and at the fast
corner for hold, as the flow's last report of the run gives them. Overflow counts the global router's gcell
edges over their adjusted capacity, and DRC the detailed router's markers. Area is the placed standard-cell area
with taps and without fill, and utilization is that area over the core. The records beside this file say what
each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - tile synthesis, ``K`` = 12, 16, 20 (`Sorter depth from the first synthesis`)
     - ``make query_tile-synth``
     - synthesis
     - -116, -150, -137 (ideal clocks)
     -
     -
     -
     -
     - 1,483, 1,754, 2,045
   * - tile trial, ``K`` = 16, outline from 2,103 um2
     - ``make QT=build/tile_flow/u58 FLOW_TILE_CELL_AREA=2103 query_tile-eco QUERY_TILE_ECO=build/tile_flow/eco_trial.tcl``
     - routing and ECO
     - +33.5
     - 0
     - +5.7
     - 0
     - 0
     - 2,115.3 (58.3%)
   * - tile trial, ``K`` = 20, provisional outline from 2,450 um2 (`Query tile outline at K = 20`)
     - ``make QT=build/tile_flow/k20 FLOW_TILE_CELL_AREA=2450 query_tile-cts``
     - clock tree
     - +24.0
     - 0
     - +20.2 (slow corner)
     -
     -
     - 2,484.9 (58.8%)
   * - tile, ``K`` = 20, frozen outline, adjustment 0.25 (`Query tile routing and sign-off at K = 20`)
     - ``make query_tile``
     - views
     - +30.4
     - 0
     - +7.3
     - 1
     - 0
     - 2,496.3 (57.6%)
   * - tile sign-off of the run above
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6``
     - sign-off
     - +33.8
     - 0
     - +6.6
     - 1
     - 0
     - 2,472.3 (sign-off's count, taps left out)
   * - tile, adjustment 0.20, hold margin 10 ps (the settings edited for this run only)
     - ``make QT=build/tile_flow/k20 query_tile-route``
     - routing
     - +30.9
     - 0
     - +9.1
     - 0
     - 0
     - 2,516.5 (58.03%)
   * - tile, ``K`` = 20, frozen outline, adjustment 0.20
     - ``make query_tile query_tile-picture``
     - views
     - +30.9
     - 0
     - +6.7
     - 0
     - 0
     - 2,496.4 (57.6%)
   * - tile sign-off of the run above
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6 --record``
     - sign-off
     - +34.2
     - 0
     - +6.2
     - 0
     - 0
     - 2,472.4 (sign-off's count, taps left out)
   * - top trial on the ``K`` = 16 trial tile's views (`Top level on the K = 16 trial tile`)
     - ``make AK=build/top_flow/u58run AK_TILE_LEF=... alfalfa_knn-final alfalfa_knn-early``, views from ``build/tile_flow/u58``
     - GDS; early sign-off FAIL (26 open endpoints)
     - +44.2
     - 0
     - +6.9
     - 1
     - 0
     - 2,405 (top cells; 64.6% with the tiles)
   * - top trial, tile timing views written at the top
     - as above, ``AK=build/top_flow/u58b``, views from ``flow/alfalfa_knn/tile_views.tcl``
     - GDS; early PARTIAL; layout and timing checks: ``port_buffers`` failed
     - +73.1
     - 0
     - +8.5
     - 0
     - 0
     - 2,410
   * - top, ``K`` = 20, first run (`Top level at K = 20: list port paths and routing`)
     - ``make alfalfa_knn-final``
     - GDS
     - -21.1
     - -491.5
     - +7.8
     - 4
     - 0
     - 2,471 (65.4% with the tiles)
   * - top, list registers in an exclusive north strip
     - ``make alfalfa_knn-final``
     - GDS; plain gap 12.1 um
     - +49.7
     - 0
     - +8.4
     - not read
     - 0
     - 2,506
   * - top, strip from its area, inclusive fences, neighbor ECO (`Neighbor skew on the chains`)
     - ``make alfalfa_knn-final``
     - GDS
     - +54.0
     - 0
     - +10.3
     - 3
     - 0
     - 2,497
   * - top, rebuilt tile, layer reduction 0.10, full route after repair
     - ``make alfalfa_knn-final alfalfa_knn-check alfalfa_knn-early``
     - GDS; check and early PARTIAL passed
     - +82.5
     - 0
     - +8.7
     - 0
     - 0
     - 2,501 (65.5% with the tiles)
   * - top CI on views of the placed tile
     - ``make ci-top``
     - placement, check, early PARTIAL (57 s on 4 threads)
     - +65.0
     - 0
     - -8.1 (before the tree)
     -
     -
     -
   * - tile sign-off, the same layout, while the testbench's new runs were being settled
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6``
     - sign-off (FAIL, bench run ``reset_main``)
     - +34.2
     - 0
     - +6.2
     - 0
     - 0
     - 2,472.4 (sign-off's count, taps left out)
   * - tile sign-off, the same layout, after the testbench gained its new runs
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6``
     - sign-off (OPEN, mutants)
     - +34.2
     - 0
     - +6.2
     - 0
     - 0
     - 2,472.4 (sign-off's count, taps left out)
   * - tile, ``K`` = 20, frozen outline, squarer from the half word
     - ``make query_tile query_tile-picture``
     - views
     - +20.9
     - 0
     - +7.1
     - 0
     - 0
     - 2,475.0 (57.1%)
   * - tile CI from a clean copy, empty ``HOME``
     - ``make ci-tile``
     - placement, check, equivalence, early PARTIAL (71 s on 6 threads)
     - +38.0
     - 0
     - +10.0 (slow corner, before the tree)
     -
     -
     - 2,373.9 (54.7%)
   * - tile sign-off of the squarer change, figures recorded
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6 --record``
     - sign-off (FAIL, only the stale pending row for the mutants)
     - +18.6
     - 0
     - +6.7
     - 0
     - 0
     - 2,451.0 (sign-off's count, taps left out)
   * - tile sign-off of the same layout, pending row removed
     - ``signoff run signoff/query_tile.toml --out build/signoff/query_tile -j 6``
     - sign-off (PASS)
     - +18.6
     - 0
     - +6.7
     - 0
     - 0
     - 2,451.0 (sign-off's count, taps left out)
   * - top whole sign-off (`Top-level sign-off`)
     - ``signoff run signoff/alfalfa_knn.toml -j 4 --record``
     - sign-off FAIL, 22 passed; failed mutants, equiv, rtl, structure, crossings, drc, levels
     - +84.0
     - 0
     - +8.8
     - 0
     - 558 deck markers in 2 rules
     - 1,992.8 (sign-off's count, taps left out)
   * - top on the tile rebuilt during sign-off, via stacks of six rows
     - ``make alfalfa_knn-final alfalfa_knn-check alfalfa_knn-early``
     - GDS; check and early PARTIAL passed
     - +76.5
     - 0
     - +9.8
     - 0
     - 0
     - 2,532 (65.5% with the tiles)
   * - top with eight-row via stacks and M8 straps at 10 um, the layout handed on
     - ``make alfalfa_knn-final alfalfa_knn-check alfalfa_knn-early``; ``signoff run ... --only power,ir,grid``
     - GDS; IR FAIL 2.33% and 2.43%
     - +86.2
     - 0
     - +10.1
     - 0
     - 0
     - 2,524 (65.5% with the tiles)
   * - top as above with M8 straps at 5 um
     - ``make AK=build/alfalfa_knn/grid5 alfalfa_knn-final``
     - routing, 121 router markers
     - +45.7
     - 0
     - +9.5
     - 0
     - 121
     - 2,501
   * - top with M8 straps in pairs on the tile centers (`Top supply grid at the tile centers`)
     - ``make alfalfa_knn-final alfalfa_knn-check``; ``signoff run ... --only grid,power,ir``
     - GDS; check passed; IR PASS 1.49% and 1.35% with the bumps as 16 um pads
     - +39.0
     - 0
     - +9.8
     - 0
     - 0
     - 2,499 (65.5% with the tiles)
   * - top whole sign-off of the run above
     - ``signoff run signoff/alfalfa_knn.toml -j 6 --record``
     - sign-off PASS, 29 passed
     - +73.7
     - 0
     - +8.1
     - 0
     - 0
     - 1,991.8 (sign-off's count, taps left out)
   * - tile at 49.410 x 88.830 um from 2,458 um2 at 58%, chain budgets 315 and 610 ps (`Closure at 58% with the keep-out's escape`)
     - ``make query_tile``
     - views
     - +37.1
     - 0
     - +5.1
     - 0
     - 0
     - 2,479.9 (58.5%; 58.1% after the tree)
   * - tile sign-off of the run above
     - ``signoff run signoff/query_tile.toml -j 8``
     - sign-off FAIL on record only, 27 passed
     - +43.0
     - 0
     - +4.8
     - 0
     - 0
     - 2,456.2 (sign-off's count, taps left out)
   * - tile, hold repaired to 12 ps at routing
     - ``make query_tile``
     - views
     - +37.4
     - 0
     - +8.7
     - 0
     - 0
     - 2,508.2 (59.1%)
   * - top on that tile, with the escape
     - ``make alfalfa_knn alfalfa_knn-views``
     - GDS; check passed, widest plain gap 10.5 um
     - +40.2
     - 0
     - +9.5
     - 0
     - 0
     - 2,036 (65.7% with the tiles)
   * - top trial sign-off of the run above, while the testbench was being extended
     - ``make signoff-alfalfa_knn AK_SIGNOFF_JOBS=6``
     - sign-off FAIL: design (a system task in the synchronizer model), levels, record; 27 passed
     - +38.1
     - 0
     - +9.8
     - 0
     - 0
     - 2,029 (sign-off's count, taps left out)
   * - own checks on the two runs above
     - ``make checks``
     - budget check FAIL: loop-back 85 ps short, stall 454.6 ps against 450 ps
     - +19.8 (flat)
     - 0
     - +8.6 (flat)
     -
     -
     -
   * - tile and top with the budgets split by chain
     - ``make query_tile alfalfa_knn alfalfa_knn-views handoff``; ``make check-budgets`` on the package
     - GDS, package; flat and budget checks passed
     - +22.0 (flat), tile +21.7, top +63.3
     - 0
     - +9.1 (flat)
     - 0
     - 0
     - tile 2,525.1 (59.5%; 58.3% after the tree)
   * - verification closure: synchronizer model, reset variants, the handshake and mutant proofs (`Verification closure: surviving mutants, synchronizer model, resets and the handshake proof`)
     - ``signoff run ... --only design,bench,coverage,mutants``; ``make check-reset check-reset-case formal``
     - function checks PASS on both levels; proofs PASS, each bad case fails
     -
     -
     -
     -
     -
     -
   * - ``make signoff`` from a fresh clone of ``33c6fdb`` with an empty build folder, figures recorded (`Closure at 58% with the keep-out's escape`)
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8``, 54 min 49 s
     - SIGNOFF PASS at both levels (tile 28 checks, top 30), every own check passed
     - tile +27.0, top +63.2, flat +27.9
     - 0
     - tile +8.9, top +9.0, flat +8.9
     - 0
     - 0
     - tile 2,501.4, top 1,987 (sign-off's counts, taps left out)
   * - release 1.0: ``make release`` from a fresh clone of ``2265a32`` with an empty build folder
     - ``make release THREADS=8 AK_SIGNOFF_JOBS=8``, 54 min 15 s
     - SIGNOFF PASS under the release bars at both levels (tile 29 checks, top 31, record within 2%), every own
       check passed
     - tile +27.0, top +63.2, flat +27.9
     - 0
     - tile +8.9, top +9.0, flat +8.9
     - 0
     - 0
     - tile 2,501.4, top 1,987 (sign-off's counts, taps left out)
   * - tile, candidate admission (`Power recovery at the workload (release 1.1)`)
     - ``make query_tile THREADS=8`` at ``a06c96f``, then ``signoff run signoff/query_tile.toml --only power``
     - views; power 3.388 mW (1.0: 5.136)
     - +47.2
     - 0
     - +9.1
     - 0
     - 0
     - 2,550.5 (2,487.8 after the tree, 58.7%)
   * - tile trial, clock tree of BUFx4 and BUFx6f only (not taken)
     - ``make QT=build/qt_cts`` with the buffer list edited for the run, power as above
     - views; power 3.454 mW
     - +32.1
     - 0
     - +10.7
     - 0
     - 0
     - 2,566.0 (2,505.3 after the tree, 59.1%)
   * - tile trial, sink clusters of 30 within 25 um (not taken)
     - ``make QT=build/qt_cl`` with the tree's options edited for the run
     - views
     - +36.4
     - 0
     - +9.4
     - 1
     - 0
     - 2,552.6 (2,498.2 after the tree, 58.9%)
   * - tile, one index pipeline for both lanes
     - ``make query_tile THREADS=8`` at ``9915753``, power as above
     - views; power 3.330 mW
     - +37.3
     - 0
     - +10.7
     - 0
     - 0
     - 2,539.1 (2,480.7 after the tree, 58.49%)
   * - release 1.1 recording run, both levels and the own checks
     - ``make signoff SIGNOFF_FLAGS=--record`` at ``840efb5``, 8 layout threads, top sign-off at 4 jobs
     - SIGNOFF PASS at both levels (tile 28 checks, top 30), every own check passed; block 60.45 mW
     - tile +41.3, top +69.9, flat +39.2
     - 0
     - tile +10.5, top +9.1, flat +9.1
     - 0
     - 0
     - tile 2,515.4, top 1,953.4 (sign-off's counts, taps left out)
   * - release 1.1: ``make release`` from a fresh clone of ``5db0586`` with an empty build folder
     - ``make release THREADS=8 AK_SIGNOFF_JOBS=8``, 57 min 52 s
     - SIGNOFF PASS under the release bars at both levels (tile 29 checks, top 31, record within 2%, power goals met), every own check passed
     - tile +41.3, top +69.9, flat +39.2
     - 0
     - tile +10.5, top +9.1, flat +9.1
     - 0
     - 0
     - tile 2,515.4, top 1,953.4 (sign-off's counts, taps left out)
   * - tile with spare islands, spare flops as tree sinks (runs/, Spare cells of release 1.2)
     - ``make query_tile THREADS=8``, then ``make signoff-query_tile``
     - sign-off PASS but the record (3.456 mW); 235 clock buffers
     - +31.7 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 2,527.2 (sign-off's count)
   * - tile, spare flops joined to the nearest ungated leaf after the tree (not taken)
     - ``make query_tile THREADS=8``, ``signoff ... --only clocks`` in the sign-off run
     - sign-off ``clocks`` FAIL (slew 99.5 ps at TT)
     - +36.1 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0
     - 2,528.7 (sign-off's count)
   * - release 1.2 recording run, both levels and the own checks
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``1225c1c``, 59 min 45 s
     - SIGNOFF PASS at both levels (tile 28 checks, top 30); own checks passed but flat timing, which counted the
       spare clock gates and passed after ``972be39`` on the same outputs; block 60.38 mW
     - tile +25.2, top +77.4, flat +25.0
     - 0
     - tile +8.8, top +8.0, flat +6.0
     - 0
     - 0
     - tile 2,515.5, top 1,958.2 (sign-off's counts, taps left out, spares included)
   * - release 1.2: ``make release`` from a fresh clone of ``3b2d00f`` with an empty build folder
     - ``make release THREADS=8 AK_SIGNOFF_JOBS=8``, 57 min 24 s
     - SIGNOFF PASS under the release bars at both levels (tile 28 checks, top 30, record within 2%, power goals
       met; lock passed beside the locked copy), every own check passed
     - tile +25.2, top +77.4, flat +25.0
     - 0
     - tile +8.8, top +8.0, flat +6.0
     - 0
     - 0
     - tile 2,515.5, top 1,958.2 (sign-off's counts, taps left out, spares included)
   * - release 1.2 base rebuilt from a fresh clone of ``b7f77e9`` (runs/, Metal revision 1)
     - ``make alfalfa_knn-final THREADS=8``, 1 min 39 s
     - final top, byte for byte release 1.2's (DEF, GDS, netlist, chain files, tile views)
     - top +71.6 (flow)
     - 0
     - top +23.1 (flow, SS), +7.2 (FF)
     - 0
     - 0
     - as release 1.2
   * - metal revision 1 ECO stage on the rebuilt base (runs/, Metal revision 1)
     - ``make alfalfa_knn_rev1`` at ``cc34bca``, 26 s
     - 8 spares joined, 25 nets routed again on M2 to M4, no other wire moved; frozen, equivalence, routing and
       LVS passed in partial sign-off runs
     - top +71.6 (flow)
     - 0
     - top +23.2 (flow, SS), +7.2 (FF)
     - 0
     - 0
     - as release 1.2 (no cell added or moved)
   * - release 1.3 recording run, both levels and the own checks
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``112454b``, 64 min
     - SIGNOFF PASS at both levels (tile 28 checks, changed top 32); own checks passed, the DRC window check once
       the extra draws had ended (runs/checks_1.3.txt); block 60.38 mW
     - tile +25.2, top +77.3, flat +25.0
     - 0
     - tile +8.8, top +8.0, flat +5.2
     - 0
     - 0
     - tile 2,515.5, top 1,958.2 (sign-off's counts)
   * - extra DRC draws of the changed top, seeds 1, 4 and 6, beside the recording run
     - ``make drc-draw-1 drc-draw-4 drc-draw-6 CHECKS_THREADS=2``, about 100 min each
     - drc PASS in each draw; with the default draw, 23 of the 23 changed windows checked
     -
     -
     -
     -
     - 0
     -
   * - release 1.3: ``make release`` from a fresh clone of ``4f8e832`` with an empty build folder
     - ``make release THREADS=8 AK_SIGNOFF_JOBS=8 DRC_WINDOWS_DRAWS=...``, 61 min 27 s
     - SIGNOFF PASS under the release bars at both levels (tile 28 checks, changed top 32, frozen and faults
       included, record within 2%, power goals met), every own check passed
     - tile +25.2, top +77.3, flat +25.0
     - 0
     - tile +8.8, top +8.0, flat +5.2
     - 0
     - 0
     - tile 2,515.5, top 1,958.2 (sign-off's counts)
   * - release 1.4 tile tree trials, from the placement of ``3d4349e`` (runs/, Query tile clock tree of release
       1.4)
     - about 30 clock tree and routing runs at 8 threads, ``signoff run signoff/query_tile.toml --only
       slack,clocks`` into ``so_0`` to ``so_2``
     - routing; sign-off slack and clocks
     - +20.0 before, +48.5 after
     - 0
     - +9.9 before, +11.3 after
     - 0
     - 0
     - utilization 57.97% before, 58.36% after
   * - release 1.4 tile on the release sources: trial tree (``so_tile1``), lone-leaf pad and two-way trim
       (``so_tile2``), straps every 2.7 um (``so_tile3``, with power and IR)
     - ``make query_tile`` and ``signoff run signoff/query_tile.toml --only slack,clocks[,power,ir]``
     - sign-off slack, clocks, power, IR
     - +39.1, +49.5, +50.9
     - 0
     - +12.2, +11.2, +11.4
     - 0
     - 0
     - skew 12.66, 9.37, 9.35 ps; IR 0.233% (east pair alone, ``so_tile_ir``), 0.117%
   * - release 1.4 top trials on the new tile: hold margin and setup kept, reset synchronizer, setup to 90 ps,
       leaf ECO by cost, clock on M6 and M7, clk inputs padded (``so_top1`` to ``so_top5``, flat checks
       ``checks_2`` to ``checks_5``)
     - ``make all``, ``signoff run signoff/alfalfa_knn.toml --only slack,clocks``, ``make check-flat-timing
       check-clock-skew check-budgets`` on their outputs
     - sign-off slack and clocks, flat checks
     - top +63.3 to +134.3, flat +45.7 to +49.5
     - 0
     - top +16.1 to +17.1, flat 8.1 to 11.4
     - 0
     - 0
     - worst-case skew 81.9, 79.6, 80.1, 76.2 ps
   * - release 1.4 recording run, first
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``3cd0c73``, 54 min
     - SIGNOFF PASS at both levels (tile 28 checks, top 31); own checks passed but the final floorplan (spare
       flop of island ``keepoute`` 11.0 um from its nearest register, reach 8 um)
     - tile +50.9, top +114.2, flat +45.7
     - 0
     - tile +11.4, top +17.1, flat +11.4
     - 0
     - 0
     - tile 2,565.9 (sign-off's count)
   * - release 1.4 top with the island moved (``so_top6``, ``checks_6``)
     - ``make all``, ``--only slack,clocks``, flat checks
     - sign-off slack and clocks, flat checks
     - top +102.4, flat +45.7
     - 0
     - top +16.5, flat +11.4
     - 0
     - 0
     - worst-case skew 77.7 ps

   * - release 1.4 recording run, on the final sources (``f19312f``), after the machine's restart emptied the
       build folder
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``53d0214``, empty build folder,
       49 min 55 s; ``make checks`` again alone on the same build (runs/checks_1.4.txt)
     - SIGNOFF PASS at both levels (tile 28 checks, top 31), every own check passed
     - tile +50.9, top +102.4, flat +45.7
     - 0
     - tile +11.4, top +16.5, flat +11.4
     - 0
     - 0
     - tile 2,565.9, top 2,109.3 (sign-off's counts); the tile's figures equal the first recording run's
   * - release 1.4 release run (runs/release_1.4.txt)
     - ``make release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of ``b3b36e2`` beside the locked copy, empty
       build folder and HOME, 62 min 8 s
     - SIGNOFF PASS under the release bars at both levels (tile 29 checks, top 32, lock and record included,
       goals met), every own check passed, layouts equal to ``eco/release_1.4.sha256``
     - tile +50.9, top +102.4, flat +45.7
     - 0
     - tile +11.4, top +16.5, flat +11.4
     - 0
     - 0
     - every sign-off figure equal to the recording run's but ``rtl_simulation_s``
   * - release 1.3 rebuilt from its own commit
     - ``make alfalfa_knn_rev1 THREADS=8`` on a fresh clone of ``4f8e832``, empty HOME, 1 min 48 s
     - 1.2 base equal to its release digests, revision ECO stage to the final layout; no sign-off run
     - top +71.6 (flow)
     - 0
     - top +7.2 (flow, FF)
     - 0
     - 0
     - as release 1.3
   * - release 1.4 rebuilt from its own commit
     - ``make THREADS=8`` of the twelve files of ``eco/release_1.4.sha256`` on a fresh clone of ``b3b36e2``, empty
       HOME, 2 min 2 s
     - both layouts; every file equal to its release digest; no sign-off run
     - tile +40.6, top +107.0 (flow)
     - 0
     - tile +28.3 (SS), top +17.1 (flow, FF)
     - 0
     - 0
     - as release 1.4
   * - speed grade 1200 trial: release 1.4's RTL and flow at 833 ps (`Speed grade 1200`)
     - ``make query_tile-cts QT=build/trial_833`` with the grade's tile constraints for synthesis and layout,
       beside ``QT=build/trial_938`` at 938 ps (release 1.4's tile, equal to its digests)
     - clock tree and its repair
     - +25.7 (938 ps: +39.7)
     - 0
     - +6.4 (938 ps: +5.6)
     -
     -
     - 2,515.3, utilization check 59.31% (938 ps: 2,470.1, 58.24%)
   * - SLVT trial on release 1.4's tile (`Speed grade 1200`)
     - ``make query_tile-slvt-trial QT=build/trial_938``
     - clock tree, 683 cells swapped to SLVT
     - -64.6 to -52.7 at 833 ps
     - -4,188.5 to -1,644.2
     - +17.6 to +3.3 (SS)
     -
     -
     - SLVT 15.5% to 19.4%
   * - tree repair settings on the trial's placement, v1 to v9 (`Speed grade 1200`, Attempts)
     - the tree stage run again with each setting, in ``exp/v*``, a scratch folder beside ``build``
     - clock tree and its repair
     - +4.7 to +17.4
     - 0
     - 
     -
     -
     - utilization check 58.34% (v8) to 58.96% (v1)
   * - release 2.0 tile, trim band 3.5 ps, first whole build
     - ``make query_tile``, ``signoff run signoff/query_tile_1200.toml --only slack,electrical,clocks,goals``
     - sign-off timing: FAIL on a port without a buffer (``tile_id[0]``) and on the tile skew goal (12.49 ps)
     - +17.3 at 833 ps (sign-off)
     - 0
     - +12.3 (sign-off)
     - 0
     - 0
     - 2,474.2 after the tree (58.34%)
   * - release 2.0 tile, band 2.5 ps and port buffers kept, then the leaves trimmed again on global routes
     - ``make query_tile``, ``signoff run ... --only slack,electrical,clocks`` after each
     - sign-off timing passes; tile skew 11.33 ps, then 10.68 ps
     - +13.5, then +14.6 at 833 ps (sign-off)
     - 0
     - +12.2, then +12.0 (sign-off)
     - 0
     - 0
     - 2,474.8 after the tree (58.35%)
   * - release 2.0 tile, further skew tries (trims at 2.0 and 1.5 ps and for lone registers on global routes,
       a trim after the tree's repair, a trim on extracted wires, setup repair without tree changes)
     - the route or tree stage again in ``exp/{C..L}``, beside ``build``
     - routing; none brought the spread of the flow's extraction under 11.4 ps (runs/, Speed grade 1200)
     - +3.2 to +12.7 at 833 ps (flow)
     - 0
     - +8.8 to +12.7 (flow, FF)
     - 0
     - 0
     -
   * - release 2.0 whole sign-off of both tile configurations, before the recording run
     - ``signoff run signoff/query_tile.toml`` and ``signoff/query_tile_1200.toml``, ``-j 4`` each
     - FAIL: the views not yet written (rebuilt), the tile skew goal (10.68 ps), and the record of 1.4's figures;
       every other check passed, bench and gatesim at 833 ps included
     - +107.6 at 938 ps, +14.6 at 833 ps
     - 0
     - +12.0
     - 0
     - 0
     - 2,554 (sign-off's count)
   * - release 2.0 recording run, first (both levels, both grades)
     - ``make -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` at ``ca7f9d6``
     - tiles SIGNOFF OPEN (27 checks passed, tile skew goal open), tops SIGNOFF OPEN (levels open through the
       tile); own checks at 833 ps failed the final floorplan (hclk spare flop of ``spiner1c1`` 13.7 um from a flop
       of its clock, reach 8 um), and the tops' power and first-clock period read the shift mode (configuration
       order), so the tops were built and recorded again
     - tile +107.6 / +14.6 (938 / 833 ps), top +135.8 / +80.8
     - 0
     - tile +12.0, top +17.0
     - 0
     - 0
     - tile 2,554.0 (sign-off's count)
   * - release 2.0 top, hclk flops fenced (three fences) and hold repaired again on extracted wires
     - ``make alfalfa_knn``, ``make check-floorplan`` after each
     - final floorplan: 13.7 um, then 26.9 um, then two clk spares at 8.9 and 9.3 um, then 100 targets held;
       flow FF hold 9.9 ps before the second repair, 18.4 ps after
     - top +61.2 at 833 ps (flow)
     - 0
     - top +18.4 (flow, FF)
     - 0
     - 0
     - 236 more hold buffers
   * - release 2.0 CI on a clean clone
     - ``.ci/run`` on ``b0683cd``, empty HOME, beside two top sign-off runs
     - ``ci: 4 passed, 0 failed``, 23 min 28 s
     -
     -
     -
     -
     -
     -
   * - release 2.0 recording run of the tops, on the fenced top
     - ``make -j 2 signoff-alfalfa_knn signoff-alfalfa_knn_1200 SIGNOFF_FLAGS=--record`` at ``b0683cd``; the
       1,200 MHz run was killed when memory ran out beside CI and ran again alone; ``make checks``,
       ``make checks-1200``
     - tops SIGNOFF OPEN (levels open through the tile, every other check passed); own checks passed but the
       flat pad (offset -13.3 ps against -12 ps) and the worst-case skew (84.9 ps against 80 ps)
     - top +118.0 / +63.0 (938 / 833 ps), flat +97.9 / +19.2
     - 0
     - top +18.0, flat +12.0
     - 0
     - 0
     - top 2,105.9 (sign-off's count)
   * - tile power of releases 1.3 and 1.4, by unit and kind (`Query tile power from release 1.3 to 1.4`)
     - ``make query_tile`` on a clone of ``4f8e832``; ``signoff run ... --only power`` on both tiles; the power
       breakdown with ``--kinds``
     - sign-off power check: 3.325 and 3.607 mW, both PASS; both layouts equal to their release digests
     -
     -
     -
     -
     -
     - +0.252 mW internal, +0.022 switching, +0.008 leakage from 1.3 to 1.4
   * - handshake proof over hclk levels of two to four half clk periods
     - ``make formal``
     - every proof and bad case as expected, 999 s (prove 10 s, bmc 34 s, cover 8 s)
     -
     -
     -
     -
     -
     -
   * - release 2.0 CI on a clean clone, alone on the machine
     - ``.ci/run`` on ``80452a7``, empty HOME
     - ``ci: 4 passed, 0 failed``, 12 min 46 s
     -
     -
     -
     -
     -
     -
   * - derivative K16 tile trial through the tree at 2,130 um2 (`Derivative K16`)
     - ``make VARIANT=k16 QT=build/query_tile_k16_trial FLOW_TILE_CELL_AREA=2130 query_tile-cts``; the
       utilization check on its tree
     - tree; 57.61% (2,118.0 um2 of the design's own cells), which sets the outline
     - +7.0
     - 0.0
     - +6.8
     -
     -
     - 2,138.3
   * - derivative attempts T1 and A1: the released flow at the new outline, pad -14 ps
     - ``make VARIANT=k16 query_tile alfalfa_knn-final``; ``signoff run ... --only timing,layout`` into
       ``build/so_k16_t1`` and ``build/so_k16_a1``; the checks on them
     - sign-off timing and layout passed; flat setup +19.9 ps under release 1.4's 25 ps aim
     - tile +21.0, top +105.3, flat +19.9
     - 0
     - tile +12.5, top +18.1
     -
     - 0
     - tile 2,183.8
   * - derivative attempts T2 and A2: chains ordered by clock leaf after the tree, pad -6 ps
     - the same into ``build/so_k16_t2`` and ``build/so_k16_a2``
     - worst-case skew 81.8 ps over the 80 ps aim; tile hold cells 439 against release 2.0's 1,670
     - tile +20.7, top +121.9, flat +20.6
     - 0
     - tile +13.6, top +16.9
     -
     - 0
     - tile 2,127.6
   * - derivative attempt A3: the spine's earliest registers held back (45 steps)
     - the same into ``build/so_k16_a3``
     - every aim met: worst-case skew 74.7 ps, clk-input offset +1.1 ps against -6 ps
     - top +121.1, flat +20.6
     - 0
     - top +17.2, flat +13.6
     -
     - 0
     - top 1,976.8
   * - derivative recording run
     - ``make VARIANT=k16 signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` on ``c1c16e0``
     - SIGNOFF PASS at ``query_tile_k16`` (28 checks) and ``alfalfa_knn_k16`` (31), 45 min 38 s; every own check
       passed but the DRC window check's bad case, which is drawn across the released die and since runs with
       the released checks alone
     - tile +20.7, top +121.1, flat +20.6
     - 0
     - tile +13.6, top +17.2, flat +13.6
     -
     - 0
     - tile 2,127.6, top 1,976.8
   * - release 2.2 top, K = 20, laid out anew with the repaired register block (`Register block repair of release 2.2`)
     - ``make alfalfa_knn THREADS=8``
     - final; floorplan check failed (chain 2 traced to no port: its output gate remapped by the setup repair)
     - +94.2 (833 ps)
     - 0
     - +17.7
     - 0
     - 0
     - 2,100.8 (65.8%)
   * - release 2.2 top, K = 20, scan output gates and buffers held as stitched
     - ``make alfalfa_knn THREADS=8``
     - final, floorplan check passed
     - +68.5 (833 ps)
     - 0
     - +18.8
     - 0
     - 0
     - 2,105.5 (65.8%)
   * - release 2.2 derivative top, ``clk``-input pad -6 ps
     - ``make VARIANT=k16 alfalfa_knn THREADS=8``
     - final, floorplan check passed; the recording run's flat check read the reference -8.1 ps against the pad
     - +113.2
     - 0
     - +17.9
     - 0
     - 0
     - 2,028.1 (64.6%)
   * - release 2.2 derivative top, ``clk``-input pad -14 ps
     - ``make VARIANT=k16 alfalfa_knn THREADS=8``
     - final, floorplan check passed
     - +118.8
     - 0
     - +17.7
     - 0
     - 0
     - 2,030.0 (64.6%)
   * - release 2.2 recording runs
     - ``make -k -j 2 signoff SIGNOFF_FLAGS=--record THREADS=8 AK_SIGNOFF_JOBS=8`` on ``77e7043``, then
       ``make VARIANT=k16 signoff-alfalfa_knn checks`` on ``1cef59a`` after the pad change and ``make
       signoff-alfalfa_knn checks`` alone on ``dc9703c``
     - SIGNOFF PASS at all six (tiles 28 checks, ``alfalfa_knn`` and ``alfalfa_knn_k16`` 31, ``alfalfa_knn_1200`` 30), every own check passed; two K = 20 top runs killed out of memory before
     - top +125.5 (938 ps), +70.5 (833 ps), derivative +122.5; flat +107.5, +19.2, +20.6
     - 0
     - top +18.2, derivative +16.7; flat +12.0, +13.6
     -
     - 0
     - top 2,105.5 (K = 20), 2,030.0 (derivative)
   * - release 2.2 tops with ``PARAM.REV`` 2, both variants (`Register block repair of release 2.2`, section PARAM.REV and the release run)
     - ``make -j 2 all THREADS=7`` on ``cc05397`` (both tops, their views and the derivative's), 1 min 51 s
     - final, floorplan checks passed; tiles unchanged
     - K = 20 +83.6 (833 ps), derivative +126.3
     - 0
     - K = 20 +18.0, derivative +18.3
     - 0
     - 0
     - K = 20 2,101.5 (65.8%), derivative 2,068.2 (64.7%)
   * - release 2.2 record of the three tops
     - ``make signoff-alfalfa_knn``, ``make VARIANT=k16 signoff-alfalfa_knn`` (side by side) and ``make
       signoff-alfalfa_knn_1200`` with ``SIGNOFF_FLAGS="--record --only
       bench,size,placement,routing,power,slack,constrained,exceptions,goals"`` on ``60ba3e2``
     - SIGNOFF PARTIAL (9 checks passed each, record written), 12 min 9 s, 9 min 33 s and 7 min 49 s
     - top +140.8 (938 ps), +85.8 (833 ps), derivative +126.6
     - 0
     - top +17.4, derivative +17.9
     -
     -
     - top 2,101.5 (K = 20), 2,068.2 (derivative)
   * - release 2.2 release run (`Register block repair of release 2.2`, section PARAM.REV and the release run)
     - ``make -k -j2 release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of ``3749fbd``, 128 min 38 s; then
       ``make signoff-alfalfa_knn SIGNOFF_FLAGS=--release`` and ``make checks`` alone in the same build, 57 min 3 s
     - SIGNOFF PASS under the release bars at all six (tiles 29 checks, ``alfalfa_knn`` and ``alfalfa_knn_k16``
       32, ``alfalfa_knn_1200`` 31), every own check passed; the first ``alfalfa_knn`` run killed out of memory
       during its faults check
     - top +140.8 (938 ps), +85.8 (833 ps), derivative +126.6; flat +124.2, +19.2, +20.6
     - 0
     - top +17.4, derivative +17.9; flat +12.0, +13.6
     -
     - 0
     - top 2,101.5 (K = 20), 2,068.2 (derivative)
   * - CI of release 2.2
     - ``.ci/run`` on a clean clone of ``3749fbd``, empty HOME, alone on the machine
     - ci: 5 passed, 0 failed, 21 min 30 s
     -
     -
     -
     -
     -
     -
