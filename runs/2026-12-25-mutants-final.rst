Surviving mutants on the final RTL
==================================

Runs ``mutants-slice-5`` and ``mutants-top-3`` (the sign-off command's mutant check, default draw),
``formal-2`` (``make formal``), ``bench-top-1``, ``model-2`` and ``model-ref-2``, all on the RTL of
``ad3989c``, which has the register bus stage in ``rtx_cfg_bridge``. The RTL did not change.

The mutant check reads only the RTL and the testbench. Neither changed in this work, so the two
mutant runs stand for both before and after. The new checks are formal rules of single units in
``tb/formal``, which the sign-off command does not count.

.. code-block:: text

   mutants-slice-5 (signoff run signoff/rtx_slice.toml --only mutants -j 3, 913 s)
   PASS  mutants      2 of 2 items passed, 909 s
   all      27 of 30 caught (2 others proved equivalent)
   control  16 of 20 caught (2 others proved equivalent)

   mutants-top-3 (signoff run signoff/rtx_top.toml --only mutants -j 2, 2,220 s)
   PASS  mutants      2 of 2 items passed, 2213 s
   all      30 of 30 caught (4 others proved equivalent)
   control  19 of 20 caught (2 others proved equivalent)
           note: survivor 107 (control): rtl/rtx_egress.sv:105: the value after 'if (!rst_n) begin'
           stuck at 0, in the logic of u_slice2.u_egress.egr_replay

.. list-table::
   :header-rows: 1

   * - Run
     - Slice, all modules
     - Slice, control logic
     - Top, all modules
     - Top, control logic
   * - before (``function-slice-2``, ``function-top-2``)
     - 27 of 30
     - 16 of 20
     - 30 of 30
     - 19 of 20
   * - now (``mutants-slice-5``, ``mutants-top-3``)
     - 27 of 30
     - 16 of 20
     - 30 of 30
     - 19 of 20

Each mutation was read in the sign-off command's mutated netlist and written again as a patch in
``tests/cases``, so that ``make formal`` runs the exact change and not a stand-in. Mutant 96
(the case match of ``PRIME`` inverted in the logic of ``aborted``) clears the abort mark in the idle,
load and drain states and holds it in ``PRIME``, which is ``replay_abort_cleared.patch``. Top mutant
107 leaves ``egr_replay`` at 0 from reset on, which is ``egress_replay_unflagged.patch``.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check and verdict on the mutant
     - Verdict on the RTL
     - Fate
   * - 110, ``rtx_window.sv:50``, same-entry test inverted
     - Bank arbitration rules (``window_rules``): FAIL at step 2, a read of the pending write's
       entry is granted
     - PASS, proved by PDR in under a second
     - killed by a proved rule of the unit
   * - 96, ``rtx_replay.sv:114``, abort mark
     - Replay reader rules: FAIL at step 12, a clear for an abandoned group
     - PASS (``replay_written``)
     - killed by a proved rule of the unit, with the weakness below
   * - Top 107, ``rtx_egress.sv:105``, egress replay flag
     - Replay reader rules: FAIL at step 9, a clear while the last replayed flit is in the egress
       register
     - PASS
     - killed by a proved rule of the unit
   * - 15, ``rtx_base_tree.sv:133``, over-limit flag of child 2
     - Minimum tree rules (``tree``): FAIL at step 3, no error pulse for a member beyond the limit
     - undecided: PDR cut at ten minutes
     - alive, the rule is not proved on the RTL
   * - 97, ``rtx_base_tree.sv:165``, held row written as a base
     - Minimum tree rules: FAIL at step 3, a base written with a member at the base
     - undecided: PDR cut at ten minutes
     - alive, the rule is not proved on the RTL

None of the five is killed at the ports. Mutant 110 changes only which requester wins a conflict on
different entries, which the interface leaves free, and the same-entry case needs overlapping
regions. A port can present an acknowledgment above ``next_seq`` (an erroneous child), but the merge
drops it and counts it in ``ACK_DROPS``, so it is never stored and never reaches the tree. No path
from the ports to a stored value outside base to ``next_seq`` was found, so ``TREE_ERRORS`` has
nothing to count, and mutant 15 is not reached from the ports. Mutant 97 writes a base equal to the
row's base, which the intake drops.

The tree rules state the specification's minimum tree section for one row offered throughout, with
only ``row_valid`` changing, and with ``row_limit`` at most 512. The rule that a written base is the
nearest member was dropped after it too stayed undecided. On the written tree the check stayed
undecided in every attempt: PDR for 30, 15, 10 and 5 minutes, k-induction with Yices and Z3 at
depths 2 to 4 for up to 30 minutes, and a bounded search from reset, which stopped at step 3 after
10 minutes. Both mutants fail the same check within 6 seconds.

Formal run
----------

``make formal`` ran in 22 minutes with 17 of 19 verdicts as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - Bridge register bus (``bridge_written``), with the forward stage
     - PASS
   * - Its faulty input (``bridge_late_wdata``)
     - PASS, expected FAIL. The old patch wrote ``cfg_wdata``, which the forward stage now drives.
       The patch now reloads ``access_wdata`` while the slice wakes, and that run alone gave FAIL at
       step 7
   * - Mutant 103 against the register port, sequence writes spaced and close, intake with and
       without the rule (mutant 27 stand-in)
     - PASS, PASS, FAIL, PASS, FAIL, as expected
   * - Window lane enable (mutant 10) and its faulty input
     - PASS and FAIL, as expected
   * - Replay reader rules and its four faulty inputs
     - PASS, and FAIL on every input, as expected
   * - Bank arbitration rules and mutant 110
     - PASS and FAIL, as expected
   * - Minimum tree rules on the RTL
     - ERROR (undecided, cut at 600 s), a listed miss
   * - Mutants 15 and 97 against the tree rules
     - FAIL and FAIL, as expected

``make formal`` ran again in full on the final RTL and tests of ``0e92cbe`` (``formal-3``, 1,345 s,
one thread), with the bridge patch that reloads ``access_wdata``. It gave 18 of 19 verdicts as
expected: ``bridge_late_wdata`` now fails as it should, and ``tree_written`` is still undecided
(ERROR at its time limit), so the command exits 2. Every other row of the table above gave the
same verdict.

::

   formal: bridge_late_wdata: FAIL as expected
   formal: tree_written: ERROR, expected PASS
   formal: tree_child2_limit: FAIL as expected
   formal: tree_held_ignored: FAIL as expected
   formal: unexpected verdicts: tree_written
   formal: 18 as expected, 1 not

Design review rows
------------------

The testbench ran once through ``signoff run signoff/rtx_top.toml --only bench -j 2`` (``bench-top-1``,
352 s, 16 of 16 items, every run BENCH PASS, each throughput figure 1,000). The Murphi models ran
with two threads (``model-2``), since ``make model`` starts one thread per core. The reference
model's self-test ran as ``model-ref-2``.

.. list-table::
   :header-rows: 1

   * - Row
     - Test
     - Run
     - Result
   * - R1
     - ``+test=config``, ``+test=wrap``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass, 20 of 20 self-test checks
   * - R2
     - ``+test=bist``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass
   * - R3
     - ``slice_pipeline``, ``+test=replay``
     - ``model-2``, ``bench-top-1``
     - no error (2,831,864 states, 337 s), pass
   * - R4
     - ``+test=idle``
     - ``bench-top-1``
     - pass
   * - R5
     - ``+test=stream``, ``+test=acks``, ``+test=badacks``
     - ``bench-top-1``
     - pass, intake and merges 1,000
   * - R6
     - ``+test=ready``, ``+test=storm``
     - ``bench-top-1``
     - pass, egress 1,000
   * - R7
     - ``+test=replay``, ``gbn_protocol``, reference model
     - ``bench-top-1``, ``model-2``, ``model-ref-2``
     - pass, no error (2,784,712 states, 175 s)
   * - R8
     - first synthesis cell counts
     - not run again
     - the run table's rows stand
   * - R9
     - the top's routes
     - not run again
     - ``top-groute-7`` and ``top-finish-6`` stand
   * - C1
     - ``+test=config``, ``+test=badacks``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass
   * - C2
     - pipeline model, ``+test=replay``, ``+test=ready``
     - ``model-2``, ``bench-top-1``
     - pass
   * - C3
     - ``+test=idle``
     - ``bench-top-1``
     - pass
   * - C4
     - ``+test=replay``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass
   * - C5
     - ``+test=bist``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass
   * - C6
     - ``+test=bist``, ``+test=badacks``, reference model
     - ``bench-top-1``, ``model-ref-2``
     - pass
   * - M1
     - pipeline model, ``+test=badacks``
     - ``model-2``, ``bench-top-1``
     - pass
   * - M2
     - reference model, ``+test=config``
     - ``model-ref-2``, ``bench-top-1``
     - pass
   * - K1 to K5
     - floorplan, timing, power, drop and size runs
     - not run again
     - the runs named in the table stand

Weaknesses
----------

- The replay reader sets its abort mark only when it sees the flag clear while it streams. When a
  ``GROUP_SEQ`` write clears the flag while the reader drains the group (a read still waiting for an
  egress credit), the drain ends with a normal clear. If the group has been enabled, admitted a flit
  and expired again in the meantime, that clear removes the new flag before its replay, and the flit
  waits one more timeout. The flits still in the read path are sent after the write under their old
  numbers. This was found by reading the RTL and was not run. The specification does not say that
  flits in flight at a ``GROUP_SEQ`` write may still leave after it.
- The tree rules are unproved on the RTL, and they cover one row held for the whole trace.
- The kills of 96, 107 and 110 are at the unit, in rules of the reader, the egress and the window.
  No check at the ports sees any of the five.

Not run
-------

The replay rate below the half rate of the bank arbitration section was not traced. The mutant
check was not run after the new checks, since they do not change what it reads.
