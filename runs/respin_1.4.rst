Release 1.4, the base-layer re-spin of 1.3
==========================================

Release 1.4 is the next full mask set of the block. Its function is release 1.3's, metal revision 1 of 1.2,
now in ``rtl/`` and ``tb/`` as ordinary sources, and both levels are laid out anew at 1.3's outline, pins and
pin order. The fixes that 1.3 could not make in metal are designed in: the tile's clock tree, the tile's supply
straps, the top's clock tree without the open-ended branch, hold margins, and a spare on every chain hop. Every
spare cell is free again.

Figures are those of the recording run (``make signoff SIGNOFF_FLAGS=--record`` on ``53d0214`` in an empty
build folder, runs/README.rst) unless a row names another run. Trial runs were made with ``signoff run ...
--only slack,clocks`` (folders ``so_tile*`` and ``so_top*``) and the flat checks on their outputs
(``checks_*``), all under ``build/``. The last tile trial, ``so_tile3``, ran on the tile
that the recording run signed off. A first recording run on ``3cd0c73`` passed sign-off at both levels but
failed the final floorplan check (a spare flop 11.0 um from its clock net, runs/README.rst); the island moved
in ``f19312f``, which changed the top's placement and its figures (``so_top6``).

Function
--------

``rtl/`` is release 1.3's patched copy, byte for byte. From a checkout of ``4f8e832`` with its two patches
applied::

    git archive 4f8e832 rtl tb eco | tar -x
    patch -p1 < eco/rev1_rtl.patch && patch -p1 < eco/rev1_tb.patch
    diff -r rtl /work/main/rtl                      -> no difference
    sha256 of knn_ahb_regs.sv, both                 -> 271278db...0e00c

The bench of 1.4 is that patched bench with three tests added (runs/, Mutant survivors answered for release
1.4). ``git diff 2eb46fd -- tb/alfalfa_knn_tb.sv``, against the commit that carried the patched bench into
``tb/``, adds 92 lines and removes none. ``PARAM.REV`` reads 1, and the interface document (section Registers)
now defines ``REV`` as the function revision, which a base re-spin of the same function keeps.

The four faults of the new logic moved from the revision's configuration into ``signoff/alfalfa_knn.toml``,
with their patches on ``rtl/``.

Outline, pins and abstracts
---------------------------

The tile is 49.41 x 88.83 um and the die 368.226 x 300.510 um, as in 1.3. Compared pin by pin with 1.3's
abstracts (views/ at ``4f8e832``):

.. list-table::
   :header-rows: 1

   * - abstract
     - pins
     - changed
     - obstructions
   * - ``query_tile``
     - 424, the same names, layers and shapes for every signal pin
     - ``VDD`` and ``VSS`` gain 10 M5 shapes each, none removed
     - the same
   * - ``alfalfa_knn``
     - 390, every pin the same
     - none
     - the same

The new tile supply shapes are M5 straps over the rows, VDD at x = 3.672, 9.072, 14.472, 19.872, 25.272,
30.672, 36.072, 41.472, 46.872 and 48.312 um (0.12 um wide, y = 0.531 to 88.313 um), VSS at x = 3.48, 8.88,
14.28, 19.68, 25.08, 30.48, 35.88, 41.28, 46.68 and 48.12 um (y = 0.517 to 88.299 um). The top's pin table in
views/ equals 1.3's but for its header line. The top was placed and routed on the new tile abstract.

Tile clock tree
---------------

runs/, Query tile clock tree of release 1.4, gives the trials. In short, the 1.2 and 1.3 tree hung some
sorter gates straight on a first-level buffer, one cell short of the rest, beside wide leaves. The release
1.4 tree puts a buffer on every clock gate's input before the tree is built, trims leaves one drive size
towards the mean arrival after it (either way, kept only if nearer), pads the ungated reset register's lone
branch (10.5 ps early) and trims it to the mean, and repairs setup to 30 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - sign-off ``clock_skew_ns``
     - 17.1 ps
     - 9.35 ps
   * - insertion, sign-off ``clock_latency_ns``
     - 151.0 ps
     - 174.8 ps
   * - registers by cells from the port (ICG counted)
     - 4 cells: 102, 5 cells: 2,740 (1.4 placement before the fix)
     - 6 cells: 357, 7 cells: 2,485
   * - leaves, registers per leaf mean and max, routed wire per leaf mean and max
     - 160, 17.8 and 37, 36.2 and 78.4 um
     - 165, 17.2 and 33, 27.4 and 46.9 um
   * - tree cells, clock gates included
     - 266
     - 327
   * - setup, hold at FF (tile sign-off)
     - +25.2, +8.8 ps
     - +50.9, +11.4 ps
   * - utilization after the tree, design cells (limit 58.5%)
     - 58.21%
     - 58.16%

The branches are not all of one depth: 357 registers sit behind a gate that drives its leaf directly, six
cells below the port, and the rest seven. The builder picks one or two levels below a gate by its fanout.
The six-cell branches are not early, since they are the latest registers (181.7 ps against a mean of 175.9 ps
on the flow's extraction), and the skew is inside the aim. Leaves are bounded by the tree builder's own
clustering (33 registers and 46.9 um at most). An explicit bound at those limits (``-sink_clustering_size 36
-sink_clustering_max_diameter 80``) built another tree with 12.4 ps of skew, so it is not used.

Tile supply grid
----------------

The east M5 pair of R-30 alone, on the 1.4 placement, gave 0.233% (``so_tile_ir``). The worst VDD node moved
to (3.46, 41.85) um, midway between two straps 5.4 um apart, where lane 1's distance pipeline, now packed
against the west edge, draws 55 uW within 3 um (its ``square_quarter`` flops, SDFHx4). The straps now stand
every 2.7 um, with the east pair on the same pitch, and the tile reads 0.117% (``so_tile3``)::

    VDD  Worstcase IR drop: 1.63e-03 V   Percentage drop  : 0.23 %     (east pair alone)
    tile ir_drop_pct 0.1166                                              (2.7 um straps)

The tile routes with no violation at the denser straps, and its utilization, timing and skew moved by less
than the run-to-run change of the tree (setup +49.5 to +50.9 ps, skew 9.37 to 9.35 ps).

Top clock tree
--------------

The tree reaches the tile clock pins through trunk nets of 80 to 190 um with three or four loads each. BUFx16f
and BUFx24 joined the tree's cells (BUFx24 at the root), and on the same tile the pins' spread fell from 15.3
to 9.7 ps on the flow's extraction. The clock now routes on M6 and M7 only (pins 7.4 to 5.8 ps). The neighbor
ECO on the routed database sizes every tile's leaf buffer by cost, each of ten sizes timed on the extracted
wires, because on routed wires a size's delay does not follow its drive. Neighbors past the aim weigh far
above the spread of the pins. The open-ended branch of 1.3 is gone, and the router's wiring check counts no
fault on the ECO's database.

The flow's extraction against sign-off's on the top's clock nets (``make alfalfa_knn-clock-correlation`` on the
recording run; the whole table is the target's report):

.. list-table::
   :header-rows: 1

   * - figure
     - flow
     - sign-off
   * - capacitance of the 125 clock nets
     - 1
     - 0.676 to 1.133 times the flow's
   * - tile clock pins, late arrival at SS
     - 6.7 ps apart
     - 8.4 ps apart, each pin 3.3 to 5.7 ps later
   * - chain neighbors, widest pair (``u_tile_13`` and ``u_tile_14``)
     - 4.5 ps
     - 6.3 ps; every pair within -0.2 to +1.8 ps of the flow's gap

In 1.2 the flow had put ``u_tile_7`` and ``u_tile_8`` 3.1 ps closer than sign-off. The ECO aims at
10 - 3.1 = 6.9 ps, the widest offset measured, and sign-off's flat figure (5.8 ps) confirms the flow's.

.. list-table::
   :header-rows: 1

   * - flat skew check, SS
     - 1.3
     - 1.4
   * - spread of mean arrivals, every register
     - 29.2 ps
     - 18.9 ps
   * - worst case (latest late less earliest early, OCV in)
     - 85.3 ps
     - 77.7 ps
   * - tile clock pins
     - 11.8 ps
     - 7.8 ps
   * - chain neighbors
     - 8.4 ps
     - 5.8 ps

Hold fixes, by cause
--------------------

.. list-table::
   :header-rows: 1

   * - path
     - cause
     - fix
     - 1.3, 1.4 (FF)
   * - tile scan hops (QN straight to the next SI)
     - hold repaired on global routes lost up to 3 ps in detailed routing
     - delay cells: hold repaired again on the extracted wires, touched nets routed again
     - tile +8.8, +11.4 ps
   * - top scan hops of the spine
     - 4 to 5 ps lost in detailed routing
     - delay cells: repair at global route to 20 ps, keeping 80 ps of setup in hand
     - top +8.0, +16.5 ps
   * - ``rst_n`` into the reset pipeline's first register
     - port reference: hold cells on the port's shared net took the setup of ``u_config_receive``; timed flat,
       the port counts from a tile register that shares less of the tree
     - the register gets a net of its own with two delay cells
     - flat 8.1 ps in a trial, then off the worst list
   * - clk inputs into the intake's port registers (flat)
     - port reference: timed flat, the inputs count from a tile register nearest the mean and had up to 11 ps
       less hold than alone
     - delay cells: the flow's hold repair pads the clk inputs against a minimum input delay of -12 ps
     - flat +5.2, +11.4 ps

The utilization bound holds on the tile's own cells (58.16%). Setup is better at every level: tile +50.9 ps,
top +102.4 ps (repair to 90 ps after the tree and at global route, since every port path of the spine pays
about 37 ps of OCV on the 370 ps insertion), flat +45.7 ps.

Hop budgets
-----------

The drain input budget moved from 315 to 325 ps (the placed 1.3 tile met its drain inputs with 68 ps and its
drain outputs with 77 ps to spare), so a drain hop or loop-back has 610 + 325 = 935 ps against its 925 ps
sum. The budget check now fails under a 5 ps spare::

    PASS port budgets: least tile-to-tile cover +8 ps (broadcast tile to tile, func), least spine-to-tile
    spare +55.1 ps (broadcast spine to tile, func), least tile-to-spine slack 35.2 ps (drain tile to spine, func hold)

The least cover is the hold side of every chain hop, 8 - (-10) - 0 = 18 ps against 10 ps, as before.

Aims against figures
--------------------

.. list-table::
   :header-rows: 1

   * - aim
     - where held
     - 1.4
   * - tile skew at most 10.5 ps
     - sign-off goal ``clock_skew_ns``
     - 9.35 ps
   * - tile IR at most 0.20%
     - sign-off goal ``ir_drop_pct``
     - 0.117%
   * - neighbors 10 ps, tile pins 25 ps, by the tree
     - flat skew check
     - 5.8 ps, 7.8 ps
   * - worst-case block skew at most 80 ps
     - flat skew check (bad case ``skew_worst_case_wide``)
     - 77.7 ps
   * - hold at least +10 ps at FF: tile, top, flat
     - sign-off goals, flat timing check
     - +11.4, +16.5, +11.4 ps
   * - setup no worse than 1.3, aim at 1.1's
     - sign-off goals (tile 1.1's +41.3 ps, top 1.3's +77.3 ps), flat timing check (1.3's +25.0 ps)
     - tile +50.9, top +102.4, flat +45.7 ps
   * - 5 ps spare on every hop
     - budget check (bad case ``budgets_no_spare``)
     - +8 ps least

DRC
---

No metal change rides on this release, so sign-off's own draw of DRC windows is the check at both levels, and
the recording and release runs make their draws themselves. The DRC window check of a metal revision runs
only when a revision is built (``METAL_REV``); its bad case still runs with the checks.

Views
-----

The hand-off views now depend on stamps of their inputs' content and of their header text. After the commit
that made this change, which touched only ``flow/handoff/handoff.mk``, ``make handoff-query_tile-views
handoff-alfalfa_knn-views`` wrote exactly the four constraint views again, whose header names that commit,
and a second call wrote nothing.

Not checked
-----------

* The depth of the tile's branches differs by one cell (above). Three tries at equal depth (gate input
  buffers, explicit leaf bounds, a 20 ps builder bound) gave either the split above or more skew and more area.
* The flow's hold repair pads the top's clk inputs against -12 ps, a figure from one flat run. A later layout
  could need more.
* The bench took 48 s in a run on a shared machine against the 40 s that sign-off gives a run (the record run
  reports ``rtl_simulation_s``). In the recording run on ``53d0214`` it took 33.0 s at the top, and 48.3 s in
  the release run, where the top's sign-off ran its checks eight at a time; sign-off passed the bench in both.

Release run
-----------

``make release THREADS=8 AK_SIGNOFF_JOBS=8`` on a fresh clone of the release commit ``b3b36e2``, beside the
locked copy, with an empty build folder and HOME, ended with SIGNOFF PASS at both levels in 62 min 8 s
(runs/release_1.4.txt). Its sign-off figures equal the recording run's but the bench's wall time, its own
checks print the same lines, and its layouts match ``eco/release_1.4.sha256``.
