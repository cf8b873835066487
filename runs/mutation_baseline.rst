Mutation baseline and the squarer
=================================

The first mutation run of the top (``signoff run signoff/alfalfa_knn.toml --only coverage,mutants``) passed
coverage but could not judge a single mutant, because the testbench already failed with no mutant on, on the
RTL as the mutation reader flattens it::

    error run: with no mutant on, run test=knn of alfalfa_knn_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL at 2833.279 ns, clk cycle 3020: list beat 1 of 56 is 009300fd010200e7003b001f011200a6 ...

The knn, ball, ahb, random and reset_fabric runs failed the same way, with wrong list contents, while the same
bench passed on the RTL itself. Tile 0 lane 0 of the two elaborations was compared cycle by cycle. The sorter
entries agreed, so the per-entry clock gates were not racing. The first register to differ was the lane's
distance: for a candidate 0xFFFF away on all three axes the RTL gives 0x2_FFFA_0003 (3 x 0xFFFE_0001) and the
flattened design 0x1_FFFA_0003. The reader had narrowed each squarer to a product of two 16-bit operands, and the
simulator computes such a product in a signed 32-bit integer, so a square at or above 2^31 (every delta of
46,341 or more) turned negative and shifted ones into the top bits.

The squarer now builds the quarter of the square directly: with delta = 2h + b, the quarter is h * h + b * h,
which stays below 2^30 in every elaboration. The identity was checked for all 65,536 deltas. The tile was taken
through layout again on the new squarer, and its whole sign-off passed.

.. list-table::
   :header-rows: 1

   * - run
     - drawn mutants (bar 26 of 30)
     - control mutants (bar 14 of 20)
   * - top, before the fix
     - not judged (baseline fails)
     - not judged
   * - top, after the fix and the committed-MODE test
     - 30 of 30
     - 17 of 20
   * - tile, after the fix
     - 30 of 30
     - 19 of 20

The surviving control mutants change only signals that no output reads: the ball-mode term of the last
sorter entry's comparison, which matters only when the lane is already full, two drain-stage clock-gate
enables that open the gate more often while the captured data stays zero, and the reset term of one sorter
entry's clock-gate enable, which every pass's configuration clear covers. This was reasoning, not a proof:
the mutation tool's own proof timed out on the large design. The four-state reset check does not cover the
last one, since no output reads the entry before the clear. All four are now proved equivalent
(Verification closure).
