Minimum tree rules proved
=========================

Runs ``tree-proof-1`` (single proofs of ``tb/formal/tree.sby`` and of cut-down copies of its rule,
by hand, two processes each, on ``6ba9144``) and ``formal-6`` (``make formal`` on ``87bbc5b``). The
RTL, the rule and both fault patches did not change.

Cause
-----

The tree rules were undecided in every earlier attempt, and the mutants 15 and 97 that fail them
stayed alive. No attempt had ended with a counterexample to induction, so none showed a state that
breaks the proof. The solvers never finished step 3, the first at which the rule can fail.

A k-induction of depth 1 ends at once with a counterexample to induction. In its first step the
tree's first stage holds a row other than the one offered (``pair_base`` 0x0001 and ``pair_mask``
0xdf, against 0x2415 and 0x05 offered), marked valid and beyond its limit, while the rule's
``error_due[0]`` is 0. The next step then has an error pulse that the rule does not expect. That
state is unreachable, because a valid first stage always holds the row of the cycle before, which
is the row offered throughout. A second step loads the first stage from the offered row, so the rule
is 2-inductive as written and needs no auxiliary rule.

What failed was the step that matches the rule's eight window compares, taken on the offered row,
with the tree's, taken a cycle later on its first-stage registers. The script bit-blasted the model
(``techmap``) for PDR, and the SMT engines read the same gate-level model. Cut-down copies of the
rule showed the cost:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Error pulse assertion alone, bounded to step 3, gate level, Yices
     - no answer in 180 s
   * - Hold assertion alone, the same
     - PASS in 2 s
   * - Window compare of 1, 2, 4 and 8 children behind one register stage against the same compare
       before it, gate level, Yices
     - 1.1 s, 1.4 s, 27.7 s, no answer in 120 s
   * - Two copies of the eight-child compare on equal inputs, without registers
     - gate level: Yices no answer in 120 s, Z3 1.7 s; word level: Yices 0.6 s
   * - Error pulse assertion alone, bounded to step 3, word level
     - Yices no answer in 300 s, Z3 PASS in 9 s
   * - Whole rule, ``dprove`` on the gate-level model (ends in PDR, 60 s)
     - undecided, PDR at frame 3 after 60 s

Fix
---

``tb/formal/tree.sby`` keeps the model at word level (no ``techmap``) and proves the rule by
k-induction with Z3 (``smtbmc z3``) at depth 4, so that the base case reaches step 3, where both
faulty trees first fail. ``prove.sh`` still cuts the written tree at 600 s and counts anything but a
clean PASS or FAIL as an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (``formal-5``)
     - After (``formal-6``)
   * - Minimum tree rules on the RTL (``tree_written``)
     - ERROR, undecided at 600 s under PDR
     - PASS by k-induction, 20 s
   * - Mutant 15, over-limit flag of child 2 (``tree_child2_limit``)
     - FAIL
     - FAIL at step 3 in under 1 s: no error pulse, and a base written over the untrusted member
   * - Mutant 97, held row written as a base (``tree_held_ignored``)
     - FAIL
     - FAIL at step 3 in under 1 s: a base written with a member at the base
   * - ``make formal``
     - 21 of 22 verdicts as expected, exit 2
     - 22 of 22 verdicts as expected, exit 0, 723 s

The depth of the induction was also tried alone on the written tree: depth 1 fails with the
counterexample above, and depths 2, 3 and 4 pass in 19 s, 14 s and 33 s.

.. code-block:: text

   formal: tree_written: PASS as expected
   formal: tree_child2_limit: FAIL as expected
   formal: tree_held_ignored: FAIL as expected
   formal: 22 as expected, 0 not

Not covered
-----------

The rule still covers one row offered throughout, with only ``row_valid`` changing. The value of a
written base, the row's base plus the least member distance, is not part of it. A copy of the rule
with that assertion stayed undecided at 20 minutes under the same engine, and the tree's pair order
alone (its 28 compares against the subtracted distances, without registers) took 192 s to prove.
