Clear after a sequence write during the reader's drain
======================================================

Runs ``drain-clear-1`` to ``drain-clear-4`` on commit ``6fc5f53``, at two threads. This work did not
change the RTL. The record "Surviving mutants on the final RTL" listed, from reading alone, a
replay reader that ends its drain with a normal clear after a ``GROUP_SEQ`` write has cleared the
group's flag. If the group has been enabled again, admitted a flit and expired again before the
drain ends, that clear removes the new flag. The fault is now simulated and traced.

How the case arises
-------------------

The reader serves a group in four states: LOAD, PRIME, STREAM and DRAIN. In STREAM it watches the
group's flag, and a flag that falls sends it to DRAIN with its abort mark set, so no clear follows.
Once the stream has reached its end, the reader waits in DRAIN until no read request and no
replayed flit is left. In DRAIN it no longer watches the flag.

``GROUP_SEQ`` is accepted only for a free group (disabled and empty). The sequence therefore needs
four things while the reader drains: the acknowledgments bring the base to ``next_seq``, a
``GROUP_CFG`` write clears ``ENABLE`` (accepted on a live group when only ``ENABLE`` changes), the
``GROUP_SEQ`` write clears the flag, and a second ``GROUP_CFG`` write enables the group again. The
next flit is then admitted and expires. In the directed run, 104 cycles passed from the
``GROUP_SEQ`` write to the admission of the new flit.

The smallest timeout the registers allow is ``TIMEOUT`` 0 with ``PRESCALE`` 0. The group then
expires at the scanner's second visit after the flit, 64 to 128 cycles later (104 in the run). The
drain must therefore outlast the write by about 210 cycles (207 in the run at ``TIMEOUT`` 0).

The drain can last that long. The reader's last request waits for a slice egress credit, and a
credit comes back only when the crossbar retires the head of the slice's buffer, which needs the
port to take the flit. With ``egr_ready`` low on the group's only port, eight replayed reads were
granted before the credits ran out, and the ninth request waited from cycle 611 to 1364. Neither
the design nor the specification bounds how long ``egr_ready`` can stay low. In the testbench a
port's ready is held low for as long as the test asks.

Directed run
------------

The run is ``+test=drain_clear`` of the top's testbench. It is not in the bench's run list, and
the twelve listed runs print byte-equal transcripts with and without it. Group 5 of slice 0 (32
entries, child 0 alone) sends 12 flits from 3000, and child 0 receives them and holds its
acknowledgments. The test holds child 0's egress, waits for ``GROUP_STATUS.REPLAY``, lets the
acknowledgment through, disables the group, writes ``GROUP_SEQ`` with 3012 (the group's own next
number, so the receivers carry on), enables it, sends flit 3012 and waits for ``REPLAY`` again. It
then releases the egress and times flit 3012 at child 0.

The check is the specification's expected outcome. The new expiry sets the flag, and the reader,
which has no other group to serve, must replay flit 3012 as soon as it is free. A replay caused by
a second expiry cannot come sooner than ``TIMEOUT`` minus one sweep after the first flag cleared.
The run fails when flit 3012 reaches child 0 more than 64 cycles (one sweep) after the release.
``+drain_timeout=N`` sets ``TIMEOUT`` (300 by default, with ``PRESCALE`` 0).

The trace of the reader and of the group's flag is ``tb/rtx_drain_probe.sv``, a second top module
beside ``rtx_tb`` that reads slice 0 by hierarchical names, so it stays out of the bench's file
list. To repeat a run, give the simulator the RTL files of ``designs/rtx_top.json``, the models in
``sim/``, ``tb/rtx_tb.sv`` and ``tb/rtx_drain_probe.sv``, with both modules as tops, seed 1 and
``+test=drain_clear``.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - ``drain-clear-1``
     - the directed run on the design with the trace: ``TIMEOUT`` 300 at seeds 1, 2 and 3, and
       ``TIMEOUT`` 0 at seed 1
   * - ``drain-clear-2``
     - the same on a copy of the RTL outside the repository with the reader fix proposed below, and
       the twelve listed bench runs on that copy; also the directed run on a copy with the first
       half of the fix alone
   * - ``drain-clear-3``
     - the formal rules of the replay reader (the ``make formal`` replay proof, PDR) on scratch
       copies, with the rule's abandoned group widened to the drain, on the design and on both fix
       copies
   * - ``drain-clear-4``
     - the twelve listed bench runs with the bench before and after the new test, compared byte by
       byte; a Verilator lint of the bench before and after; the directed run on a copy whose
       scanner never expires

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Flit 3012 at child 0 after the release
     - Verdict
   * - design, ``TIMEOUT`` 300 (seeds 1 to 3, same transcript)
     - 334 cycles
     - BENCH FAIL, the listed miss
   * - design, ``TIMEOUT`` 0
     - 38 cycles
     - BENCH PASS, the fault is seen only in the trace
   * - fix copy, ``TIMEOUT`` 300
     - 20 cycles
     - BENCH PASS
   * - fix copy, ``TIMEOUT`` 0
     - 20 cycles
     - BENCH PASS
   * - copy whose scanner never expires
     - not reached
     - BENCH FAIL, "the group never showed REPLAY with the egress held"

The failing line on the design is the following:

.. code-block:: text

   ERROR cycle 1693 (1805000): drain clear: new flit 3012 reached child 0 334 cycles after the
   release, over one sweep, so its expiry was not served by a replay

The group is not deadlocked. Its deadline was refreshed while the flag was set, so it expires again
one timeout after the wrongful clear, and the run then drains with every counter as expected.

Trace
-----

The trace of the design at ``TIMEOUT`` 300, shortened to the reader's state, pointer, request and
abort mark, the flag and the credits:

.. code-block:: text

   cycle  611  egress replayed 3007          STREAM pointer 3009 remaining 3 read 1 abort 0 flag 1 credits 0
   cycle  688  reader DRAIN                  DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 1 credits 0
   cycle  826  GROUP_SEQ 3012                DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 1 credits 0
   cycle  827  flag cleared                  DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 0 credits 0
   cycle  930  admit 3012                    DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 0 credits 0
   cycle 1298  expiry                        DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 0 credits 0
   cycle 1299  flag set                      DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 1 credits 0
   cycle 1359  egress of child 0 released (bench)
   cycle 1364  read granted                  DRAIN  pointer 3012 remaining 0 read 1 abort 0 flag 1 credits 1
   cycle 1367  egress replayed 3008          DRAIN  pointer 3012 remaining 0 read 0 abort 0 flag 1 credits 3
   cycle 1369  clear, reader IDLE            IDLE   pointer 3012 remaining 0 read 0 abort 0 flag 1 credits 3
   cycle 1370  flag cleared                  IDLE   pointer 3012 remaining 0 read 0 abort 0 flag 0 credits 4
   cycle 1682  expiry                        IDLE                                          flag 0 credits 4
   cycle 1690  egress replayed 3012          DRAIN  pointer 3013 remaining 0 read 0 abort 0 flag 1 credits 3
   cycle 1693  flag cleared                  IDLE   pointer 3013 remaining 0 read 0 abort 0 flag 0 credits 4

The stream ended at cycle 688, when the acknowledgment moved the base to 3012 and the reader jumped
to it with its request for 3008 still waiting. The abort mark stays 0 through the write, and the
clear at cycle 1369 removes the flag that the expiry set at 1299, with the pointer at 3012 and the
group's end at 3013. Flit 3012 had been taken off the direct path at that expiry, as its number lay
below the captured end, so nothing sent it until the second expiry at 1682. On the fix copy the
abort mark is set at cycle 829, the drain ends at 1369 without a clear, the reader takes the group
again at 1370 and flit 3012 leaves at 1376.

At ``TIMEOUT`` 0 the same clear hits the new flag (cycle 833), but the group expires again at its
next visit (850), so the flit arrives 18 cycles later than on the fix copy. That is inside the
sweep that the specification allows an expiry, so no check at the ports can see it.

Verdict
-------

The design is at fault. The specification's section Replay reader says that a ``GROUP_SEQ`` write
clears the group's flag and that the reader abandons the group, and that the flag clears only when
the pointer equals ``replay_end`` with no replayed flit in flight. The design abandons the group
only while it streams, and its clear came with the pointer at 3012 against an end of 3013.

The specification is incomplete in two places. It does not say that abandonment lasts until the
reader is idle, whatever state the write finds it in, and its clear rule alone would allow the
wrongful clear whenever the new end happens to equal the old pointer (a write of 3011 followed by
one flit, which was not run). It also does not say what happens to flits of the group that are in
flight when the write lands (next section).

The formal rules of the reader share the design's blind spot, since they mark a group abandoned
only when the reader sees the flag clear in STREAM. Widened to DRAIN, the rule "an abandoned group
gets no clear" fails on the design at step 6 and passes on the fix copy in 8 seconds
(``drain-clear-3``).

Old-numbered flits after the write
----------------------------------

Nine flits numbered below 3012 reached child 0 after the write. Eight (3000 to 3007) had been read
from the window before it and waited in the crossbar. The ninth (3008) was the reader's waiting
request, granted at cycle 1364, so it was read from the window and replayed after the write. All
nine carried their own data, and child 0 counted them as duplicates.

The interface reference, Register writes against traffic, says of a ``GROUP_SEQ`` write to a free
group with its flag set that the flag clears and no flit of the group is replayed. Read literally,
flit 3008 breaks that rule. Nothing in the specification covers the eight flits already past the
slice, which no design can recall. A waiting request reads whatever its entry holds when it is
granted, which is the data of a new flit if one has been written to that entry since the write.
That case was not run.

The specification should say that flits of the group already read from the window when the write
takes effect still leave after it, with their old numbers and their own data, and that children
discard them as old numbers. It should also say that the reader withdraws a request of the
abandoned group that has not been granted, so that nothing is read from the window after the write.

Proposed fix
------------

The design is frozen, and nothing was changed. The proposed fix is in the reader's DRAIN state:

- Set the abort mark whenever the flag reads clear in DRAIN, as STREAM does, so that a drain
  during which a ``GROUP_SEQ`` write cleared the flag ends without a clear. The reader then returns
  to IDLE and takes the group again if a new expiry has set its flag.
- Send the clear only if the flag still reads set when the drain ends. The reader's copy of the
  flag is a cycle late, so a write that lands in the drain's last cycle would otherwise still get a
  clear. With the first change alone the directed run passes, but the widened formal rule fails at
  step 6 on exactly that cycle.
- Drop a request of the abandoned group that has not yet been granted, which the specification
  would then state. This part was not tried.

The first two changes together pass the directed run at both timeouts, the widened formal rule,
and the twelve listed bench runs, whose transcripts equal the design's apart from the path of the
RTL files (``drain-clear-2``).

Not run or not checked
----------------------

- No sign-off command was run: not the function checks, coverage or mutants with the new test, and
  no whole sign-off. The bench was linted with Verilator before and after the change, with the same
  warnings, but the sign-off command's own bench build was not run. The trace module was not linted.
- No gate-level or netlist simulation was run, and the fix copy was neither synthesized nor timed.
- The check is a bound on delivery time, so it sees the fault only where ``TIMEOUT`` exceeds about
  one sweep. At ``TIMEOUT`` 0 the design passes and only the trace shows the wrongful clear.
- The bench does not see the reader's state. That the ``GROUP_SEQ`` write found the reader in DRAIN
  is shown by the trace only, and the setup checks guard only the flag and the delivery of the
  burst. Of those, only "the group never showed REPLAY with the egress held" was seen to fail, on
  the copy whose scanner never expires.
- Only slice 0, one group, one child and a write of the group's own next number were run. A write
  that renumbers the group would make the bench's model reject the old-numbered flits as never
  admitted, and was not run. Neither were the write of 3011 and the overwritten entry named above.
- The third part of the fix was not tried. The widened formal rule ran only on scratch copies and
  is not in ``make formal``, and the specification's text was not changed. The RTL, the formal
  rules and the documents were left as they are.

Rule and fix kept in the project
--------------------------------

The fix of the first two points is kept as ``tests/cases/replay_drain_fix.patch``. The reader's
rule in ``make formal`` now marks a group abandoned when the reader sees its flag clear while it
streams or drains, and a new task proves the rules on the reader with the patch applied. The RTL
itself is unchanged. ``make formal`` on ``tb/formal`` of this change (``formal-4``) gives the
following for the reader:

.. code-block:: text

   formal: replay_written: FAIL, expected PASS
   formal: replay_abort_removed: FAIL as expected
   formal: replay_abort_unmarked: FAIL as expected
   formal: replay_abort_cleared: FAIL as expected
   formal: replay_egress_unflagged: FAIL as expected
   formal: replay_drain_fixed: PASS as expected

The written reader fails the assertion that an abandoned group gets no clear (step 19 of the
counterexample). That failure is a listed miss until the RTL takes the fix.

Trial build with the fix
------------------------

Both levels were built with the patch applied, in a separate build folder at four threads, to find
what the fix costs the layout (``reader-fix-1``, ``reader-fix-2``). Synthesis of the slice gives
33,615 cells against 32,946 (area 11,378.6 against 11,351.6 um2), although only two lines change,
so the floorplan's outline, which follows the synthesized area at 54%, widens from 217.89 to
218.376 um. The slice reaches GDS and its views with the flow's finish figures at +26.8 ps setup and
+6.3 ps hold (+49.4 and +9.1 ps on the signed-off slice).

The top follows on a die of 342.738 x 684.180 um and stops at global routing:

.. code-block:: text

   global_route: wns_ps 15.5
   global_route: hold_wns_ps 4.3
   global_route: overflow 8
   global_route: overflow_full 1
   Error: route.tcl, 84 route: 1 gcell edges overflow their full capacity

The full edge is a horizontal gcell edge of capacity 0 at (169.86, 19.95) um, crossed by one net,
beside slice 0's clock delay buffers. The signed-off top had 28 overflowing edges and none at full
capacity. Taking the fix therefore means rebuilding both levels, clearing that edge (or holding the
slice's outline at 217.89 um, about 0.1% above the 54% start), and running both whole sign-offs
again. None of that was done here.
