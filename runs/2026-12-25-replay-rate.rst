Replay rate below the half rate
===============================

Runs ``replay-rate-1`` to ``replay-rate-3`` on commit ``dd6d99a`` and ``function-top-3`` on
``c9e6f70``, which has the same testbench, at two threads. This work did not change the RTL. The
record "Test gaps after RTL freeze" listed a replay that streamed at 0.68 flits a cycle alone and at
0.42 to 0.45 beside new flits, below the half rate or better that the specification gives in its
bank arbitration section. Those figures came from probe benches that were not kept. They are
repeated here with a directed run and traced cycle by cycle.

Runs
----

The directed run is ``+test=replay_rate`` of the top's testbench. Group 10 of slice 0 (128 entries,
child 0 alone) sends 96 flits, and child 0 holds back its acknowledgments, so the group expires and
its whole burst is replayed from its first number. With ``+case=beside1`` or ``+case=beside4`` one
or four other groups of slice 0 stream new flits to children 1 to 4 from before the replay until
after it. The run prints the cycles from the first to the last replayed flit at child 0 and the new
flits delivered in the same cycles. It is not in the bench's run list, and the twelve listed runs
print byte-equal transcripts with and without it.

The trace is ``tb/rtx_replay_probe.sv``, a second top module beside ``rtx_tb``. It reads slice 0's
reader, window and egress by hierarchical names, so it stays out of the bench's file list. In every
cycle that the reader serves a group it records one cause, in this order: read granted, load and
prime, drain after the last read, flag cleared, jump to the base, request being issued, bank lost
to the write (the read had its credit), no credit (with the crossbar's slice buffer full or not),
read held for a waiting new flit, and last credit left to the new flit. To repeat a run, give the
simulator the RTL files of ``designs/rtx_top.json``, the models in ``sim/``, ``tb/rtx_tb.sv`` and
``tb/rtx_replay_probe.sv``, with both modules as tops, seed 1 and the plusargs above.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
   * - ``replay-rate-1``
     - the directed run, three cases, with the trace
   * - ``replay-rate-2``
     - the same on a copy of the RTL outside the repository with ``XBAR_SLICE_BUFFER`` at 6, and
       the twelve listed bench runs on that copy (all BENCH PASS, each figure 1,000)
   * - ``replay-rate-3``
     - the trace on the bench's own replay, storm and stream runs
   * - ``function-top-3``
     - ``signoff run signoff/rtx_top.toml --only design,bench -j 2`` with the directed run added
       to the testbench: design 14 of 14, bench 16 of 16. The same build ran the directed run's
       three cases and gave the same three rates

Figures
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Replayed flits, cycles at child 0
     - Replay rate
     - New flits in those cycles
     - Slice egress, flits a cycle
   * - alone
     - 96 in 142
     - 0.676
     - 0
     - 0.68
   * - beside one group
     - 96 in 238
     - 0.403
     - 95
     - 0.80
   * - beside four groups
     - 96 in 213
     - 0.450
     - 67
     - 0.77
   * - alone, six-entry copy
     - 96 in 96
     - 1.000
     - 0
     - 1.00
   * - beside one group, six-entry copy
     - 96 in 192
     - 0.500
     - 96
     - 1.00
   * - beside four groups, six-entry copy
     - 96 in 220
     - 0.436
     - 124
     - 1.00

The trace of the three cases on the design (``replay-rate-1``) puts every cycle of the reader's
service down to one cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Alone
     - Beside one
     - Beside four
   * - read granted
     - 96
     - 96
     - 96
   * - load, prime and first request
     - 3
     - 3
     - 3
   * - no credit, crossbar buffer not full
     - 46
     - 47
     - 44
   * - read held for a waiting new flit
     - 0
     - 95
     - 62
   * - bank lost to the write
     - 0
     - 0
     - 12
   * - drain after the last read
     - 4
     - 4
     - 4
   * - cycles served
     - 149
     - 245
     - 221

No cycle went to a jump, to a full crossbar buffer or to the last-credit rule in these cases.

Cause
-----

The replay is held back at the egress, by its credits, and not at the banks. A slice has four
egress credits (``XBAR_SLICE_BUFFER``), and a flit takes its credit in a different cycle for each
source. A new flit takes it when it is loaded into the egress register. A replayed flit takes it
when its read is granted, two cycles earlier, so that the read's data always find a slot:

.. code-block:: text

   cycle   new flit                      replayed flit
   t       egress register loaded        read granted
   t+1     egr_valid, slice buffer       macro pins
   t+2     head retires                  read data, egress register loaded
   t+3     egr_credit                    egr_valid, slice buffer
   t+4     credit usable again           head retires
   t+5                                   egr_credit
   t+6                                   credit usable again

Four credits cover the new flit's loop of four cycles but not the replayed flit's six, so a replay
alone sends four flits and waits two. 96 flits then take 96 + 23 x 2 = 142 cycles, as measured. The
trace shows the waits exactly where the loop puts them:

.. code-block:: text

   trace: slice 0 group 10 at cycle 601: 96 reads in 149 cycles, 142 cycles from first to last read;
          load and prime 2; request being issued 1; no credit, crossbar buffer not full 46;
          drain after the last read 4
   trace: credits out in 46 cycles without one: read path 69, egress register 46, crossbar buffer 46,
          return 23

While the reader waits, 1.5 of the four credits sit in the read path, which a new flit does not
pass through. With six entries and six credits the same replay streams at one flit a cycle, and the
no-credit cycles are gone.

Beside new flits the egress alternates, as the specification's section Egress and crossbar states. A
read is not allowed in the cycle after a granted read while a new flit waits (95 cycles beside one
group). A pair of one replayed and one new flit holds credits for 6 + 4 = 10 cycles, so four credits
carry 0.8 flits a cycle, 0.4 for each stream, which is the measured 96 and 95 flits in 238 cycles.
Beside four groups the new flits of four groups in turn meet the replay's bank. The writes then lose
half the conflicts and the new-flit stage waits for its write, so the new flits fall to 0.31 a cycle
and the replay gets 0.45. With six credits the replay still gets 0.44 beside four groups: a read
that loses the bank gives its egress turn to a new flit, and a new flit can take turns in a row
while the replay cannot.

The bench's own runs show the same causes (``replay-rate-3``). In the replay run, slice 0 served 19
replays in 2,467 cycles with 1,117 reads, 1,200 cycles without a credit (278 of them with the
crossbar buffer full behind the run's ready drops) and 4 held for new flits. In the storm run, 785
reads in 3,894 cycles of 80 replays waited 2,293 cycles for a credit, and in those cycles the
crossbar buffer held 3.0 of the four credits on average. There the ports, which six slices use in
turn, are the limit, and ``egress_flits_per_kcycle`` stays at 1,000. The stream run has
no replay in slice 0.

Bank arbitration alone
----------------------

The sentence in the specification's bank arbitration section says that a conflict costs the
new-send path at most every other cycle on one bank, and that both streams therefore keep at least
half rate on a conflicting bank and full rate otherwise. Its first part is about the banks, and
the trace measures it directly:

.. list-table::
   :header-rows: 1

   * - Beside four groups
     - Design
     - Six-entry copy
   * - bank conflicts
     - 24
     - 61
   * - won by the read, by the write
     - 12, 12
     - 30, 31
   * - most conflicts lost in a row, read and write
     - 1, 1
     - 1, 1
   * - cycles with a read request and a credit, reads granted
     - 108, 96
     - 127, 96
   * - cycles with a write request, writes granted
     - 86, 74
     - 161, 131

The arbitration does what the section says: each requester gets at least every other access of a
bank that it shares. Its conclusion about the streams does not hold. Alone, where nothing
conflicts, the replay runs at 0.68, not at full rate. Beside new flits the egress caps each stream
at half by its own rule, and the credits take both below it. In the replay beside four groups the
bank arbitration held the read for 12 of 221 cycles and the egress for 106 (44 without a credit and
62 for waiting new flits).

Verdict and proposed fix
------------------------

The bank arbitration RTL meets its section. The shortfall is at the egress, where the RTL and the
specification agree on four credits and a four-entry slice buffer, while its section Egress and
crossbar says that the egress register sends one flit per cycle, new or replayed. Four credits
cannot give that for replayed flits, so the RTL's credit depth falls short of the specification's
own egress rate. The sentence in the bank arbitration section is wrong as a statement about the
streams, since it draws a stream rate from the banks alone and leaves out the egress.

It matters where a slice feeds a child alone. A replay to that child runs at two thirds of its
link, and during a replay the slice's egress carries 0.68 to 0.80 flits a cycle, below one flit a
cycle per slice. The intake figure, measured with new flits only, stays at 1,000, and the storm
figure is set by the ports, which all six slices use, so no listed run shows the loss.

The design is frozen, and nothing was changed. The proposed fix is the following:

- Make the crossbar's slice buffer six entries deep and start the slice's credit counter at 6
  (``XBAR_SLICE_BUFFER`` = 6), so that the credits cover the replayed flit's six-cycle loop. The
  counter's three bits hold 6. The six-entry copy streams a replay at one flit a cycle, shares the
  egress 500 and 500 beside one group, and passes the twelve listed bench runs. The cost is 12
  entries of 286 bits (data, number, group and remaining mask), about 3,400 flops in the east strip,
  roughly 7,000 cells with the scan flops' inverters and the wider head multiplexers. That is an
  estimate, not checked by synthesis, placement or timing.
- Rewrite the sentence so that the bank arbitration section gives only the bank share (each
  requester at least every other access of a bank that both want), and give the stream rates in
  the section Egress and crossbar: one flit a cycle for either source alone, at most half for each
  beside the other, and below half for the replay when new flits meet its bank (0.44 to 0.45 beside
  four groups at either depth). If the buffer stays at four entries, the section must instead give
  two thirds of a flit a cycle for a replay alone and 0.4 for each stream beside the other.
- If a replay must keep half the egress beside new flits, the bank arbiter would have to give a
  conflict to the read whenever the egress turn is the replay's. This was not tried.

Not run or not checked
----------------------

- The six-entry copy was only simulated. Its cost, timing and floorplan were not evaluated. A
  slice-side buffer that takes the replay's credit at the egress register was not tried.
- The trace covers slice 0 only. It is a measurement and was not run on a faulty input. Its counts
  were checked against each other: each service's causes add up to its cycles, its reads equal the
  flits replayed at child 0, and its no-credit cycles vanish on the six-entry copy. It ran only in
  the simulator, not in the build of ``function-top-3``.
- The directed run's two checks were each seen to fail once on a scratch RTL: with the reader's
  issue held low, "replay rate: the group was not replayed", and with each replay cut to half its
  length, "replay rate: the replay did not reach its last flit".
- Coverage, mutants and the slice's function checks were not run with the new test, which no
  listed run reaches. No whole sign-off was run.
- The test gaps' figures (96 flits in 141 cycles alone, 211 to 230 beside new flits) came from
  stimulus that was not kept, so this run matches them closely but not cycle for cycle.
- No check bounds the replay rate. The directed run prints it, and the storm and intake figures
  cannot see it.
