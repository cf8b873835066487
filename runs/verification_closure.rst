Verification closure: surviving mutants, synchronizer model, resets and the handshake proof
===========================================================================================

The function checks of both levels passed, but the mutation runs left four control mutants alive, the
synchronizers always resolved in exactly two cycles, the four-state reset check only ever released both
resets together, and the configuration handshake had no proof. This record covers the changes to the
testbench, the reset check and the new proofs under ``formal/``.

Surviving mutants
-----------------

The top's run left 95, 105 and 106 alive, and the tile's run one more::

    note: survivor 95 (control): rtl/knn_sorter.sv:44: 'mode == MODE_BALL' stuck at 0, in the logic of u_tile_9.g_lane[0].u_lane.u_sorter.ahead
    note: survivor 105 (control): rtl/query_tile.sv:133: 'drain_out_kind == KIND_LIST' stuck at 1, in the logic of u_tile_15.drain_busy
    note: survivor 106 (control): rtl/query_tile.sv:132: 'drain_in_kind == KIND_LIST' stuck at 1, in the logic of u_tile_11.drain_command
    note: survivor 105 (control): rtl/knn_sorter.sv:84: reset stuck at 0 in 'reset | (~stall & (clear | (insert & ~ahead[e])))', in the logic of g_lane[1].u_lane.u_sorter.g_entry[15].u_gate.enable

None of them can be caught by a test, because none changes an output of the block. The mutated netlist
showed that 95 sits in the comparison of entry 19, the last one. In ball-query mode the valid entries are
exactly the first ``count``, so a valid entry 19 means a count of 20, which ``K`` caps k at, and then no
candidate is inserted. Mutants 105 and 106 open a drain register in cycles without a command, so its data and
tag change while its kind stays IDLE. The collector and the prefix sums read the chains only when chain 13's
kind is LIST or COUNT, and chain 12's kind is the same in every cycle. Entry 15 without its reset term keeps a
stale value through ``rst_n``, but a lane takes no candidate before the CONFIG beat of its next pass clears
the sorter. The earlier record of the mutation baseline said that the four-state reset check covers this
entry. It does not: no output reads the entry before that clear, in two or four states.

Each of the four is now proved with SymbiYosys (``make formal-mutants``). Both clocks of a proof run on a
global clock, and the clock gates are the kit models from ``tb/models``. Every proof is a complete k-induction
on smtbmc with z3, with the invariants it needs written as assertions and proved with it.

.. list-table::
   :header-rows: 1

   * - proof
     - mutant
     - what it shows
     - time
   * - ``ball_tail``
     - 95
     - entry 19's clock-gate enable is the same with and without the term, in every state of a tile
     - 16 s
   * - ``entry_reset``
     - tile 105
     - two sorters, one mutated, give the same count and listed entries
     - 3 min 54 s
   * - ``drain_busy``
     - 105
     - chain 13 14 15 with the mutated far tile gives the same list output, offsets and record
     - 5 min 8 s
   * - ``drain_command``
     - 106
     - chain 12 11 10 with the mutated middle tile, beside chain 13 14 15, gives the same outputs
     - 2 min 38 s
   * - ``window_idle``
     - 105, 106
     - a lane's drain window is zero unless COUNT or LIST is on its drain input
     - under 1 s

The proofs rest on these facts of their context, which are stated rather than proved at the top level:

* The spine sends a CONFIG beat ahead of the first query after every reset, and its ``k`` is 1 to ``K``
  (``ball_tail`` assumes this at the tile's broadcast input, since the ``K`` register clamps every write).
* A lane takes no candidate between its reset and its first clear. ``ball_tail`` proves this for both lanes
  and ``entry_reset`` assumes it. The configuration register loads exactly where the sorters are reset or
  cleared, which ``ball_tail`` also proves.
* A lane's state does not depend on the drain registers, since the lane sees only ``drain_in``. The drain
  proofs therefore take each lane as a free window, equal in both chains and zero without a command, which
  ``window_idle`` proves. They start from zeros.

The drain proof fails as it should when the far tile's command term is stuck instead
(``make formal-mutants-case``, ``tests/cases/drain_far_command.patch``): the loop-back carries CAND beats, and
their kind bits then leave the tile::

    PASS mutant case: failed as expected, drain_busy.sv:72.7-72.70 step 7

Synchronizer model
------------------

``rtl/knn_sync.sv`` has a simulation model behind ``KNN_SYNC_MODEL``, a define that synthesis never sets; the
synthesizable body is unchanged. In the model a change of the input is taken one cycle late at random, as a
first stage that samples near the edge can resolve to the old value. Sign-off's design check forbids system
tasks in the RTL even under a define, so the draws come from a generator without reset, which Verilator's
random initialization (``+verilator+rand+reset+2 +verilator+seed+N``) seeds. A run without random
initialization draws a fixed sequence.

Both bench sections now set the define. Sign-off's bench check runs only those sections, not
``[[extra_bench]]`` entries, and a section holds twelve runs at most. The commit test and the both-resets test were
therefore folded into one run, ``test=crossing``, which runs three times per level with its own seed:

.. list-table::
   :header-rows: 1

   * - level
     - random seeds
     - crossing seeds
     - reset_main, reset_fabric seeds
   * - top
     - 1, 2, 3
     - 11, 12, 13
     - 4, 6
   * - tile
     - 4, 5, 6
     - 14, 15, 16
     - 7, 8

Every random and reset run now also starts from a random state.

Resets
------

The four-state check (``make check-reset``) now runs three simulations from X: both resets together, ``rst_n``
alone during register traffic with commits in flight, and ``hresetn`` alone while the streams are offered.
Each domain's reset is held for exactly its minimum length. All three variants fail on
``tests/cases/reset_x_list_last.patch``, each with its own line::

    PASS reset case, main: failed as expected, four-state reset, main: 178 of 1500 clk samples and 0 of 590 hclk samples unknown ...

In the bench, ``test=reset_both`` (part of ``test=crossing``) now powers up from the random state with both
resets at exactly 32 and 8 edges and a register write waiting for the first ``hclk`` cycle. It ends with each
reset alone at its minimum length. ``rst_n`` meets passes and handshakes at random points with queries waiting
for its first cycle, and the next pass must use the newest commit. ``hresetn`` meets a pass and queued writes,
and a PASS_LEN write and a commit wait for its first cycle. The pass in flight must keep its set and the next
one must use the commit.

Handshake proof
---------------

``formal/handshake.sby`` takes the whole register block with free AHB inputs. ``clk`` toggles at every global
step, and ``hclk`` holds each level for two or three steps, so the ratio of the periods is 2 to 3 (2.67 in
operation) at any phase. Both resets start low and keep their minimum lengths. The proof asserts that the
holding set changes only while the ``hclk`` side is idle and out of reset, and that every capture on ``clk``
follows at least two ``clk`` edges after the request rose, of a set that has not changed since then, nor at the
capturing edge. ``abc pdr`` proves this without a bound, ``abc bmc3`` checks 300 steps, and the covers reach a
capture after a request cut by each reset (steps 98 and 138).

.. list-table::
   :header-rows: 1

   * - task
     - result
     - time
   * - ``prove`` (abc pdr)
     - pass, unbounded
     - 8 s
   * - ``bmc`` (abc bmc3, 300 steps)
     - pass
     - 18 s
   * - ``cover`` (smtbmc yices)
     - both covers reached
     - 6 s
   * - case, holding register loaded at every commit
     - fails at ``handshake_formal.v:132``, step 40
     - 11 s

``make formal-handshake formal-handshake-case`` takes 55 s in all.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - top control mutants caught
     - 17 of 20, 3 survivors
     - 17 of 20, the 3 survivors proved equivalent
   * - tile control mutants caught
     - 19 of 20, 1 survivor
     - 19 of 20, the survivor proved equivalent
   * - synchronizer resolution in simulation
     - always two cycles
     - two or three cycles per change, from the seed
   * - four-state reset variants
     - both together
     - both, ``rst_n`` alone, ``hresetn`` alone
   * - handshake
     - no proof
     - unbounded proof, 300-step check, covers
   * - bench runs of the top, total simulation time
     - 11 runs, 27.5 s
     - 12 runs, 33.8 s

Not run or not covered
----------------------

* When this work was done, gate-level simulation and whole sign-off had not run on the new bench. Both have
  since run in the whole sign-off from a fresh clone of ``33c6fdb`` (Closure at 58% with the keep-out's escape):
  gatesim passed 24 of 24 items at each level, and bench, coverage and mutants passed as above.
* The facts that the mutant proofs take from their context are not proved at the top level.
* In the ``hresetn`` alone variant of the four-state check, the ``clk`` domain cannot be in a pass, because no
  configuration reaches it before its first ``hresetn``.
* The handshake proof leaves out the clock ratio beyond 2 to 3 and models no metastability, which the
  synchronizer model covers in simulation.
