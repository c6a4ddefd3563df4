Collective retransmission engine
================================

The engine delivers reduced results from the switch's reduction ALUs down the reduction tree to eight
child ports, with Go-back-N reliability. It stamps every result flit with its group's 16-bit sequence
number, keeps it in a send window until every child of the group has acknowledged it, and replays the
group from its oldest unacknowledged flit when acknowledgments stop arriving. The chip has four
engines, one per pipeline quadrant.

An engine is six identical hardened slices (``rtx_slice``, instances ``u_slice0`` to ``u_slice5``)
under a top (``rtx_top``). Each slice owns 64 reduction groups, so the engine serves 384 groups. It is
built in ASAP7 and runs its core clock ``clk`` at 937.5 MHz (1.06667 ns), where one 256-bit flit per
cycle on a child port is 240 Gb/s, a 1.2 times speedup over the 200G link. The register port is
AHB-Lite on the fabric clock ``hclk`` at 250 MHz, asynchronous to the core.

Every figure in this document that is marked as an estimate rests on the plan and on abstract or
typical-only SRAM views. These figures change after the first synthesis and the first placement, and
the run records hold the measured values.

Data flow
---------

A result flit enters a slice on its west edge through the intake link (``res_valid``, ``res_ready``,
``res_group``, ``res_data``). The slice admits it when the group has room in its region of the send
window, stamps it with the group's next sequence number, writes it into the window and offers it at
once to the slice's egress link. The egress link carries the flit, its sequence number, its local
group and the group's child mask to the top's crossbar on the slice's east edge. The crossbar keeps a
four-entry buffer for each slice and delivers each flit to every port in its mask, then retires it.

Each child returns acknowledgments on its own link. An acknowledgment carries the next sequence number
that the child expects for the group, so every number below it was received. The top decodes the
slice from the group's top three bits and passes the acknowledgment to that slice's queue for the
child. The slice merges it into the child's stored value and recomputes the group's base as the
minimum over the member children. Window entries below the base are free again.

A timeout scanner watches every group. When a group's base has not moved for the programmed timeout,
the scanner expires the group, and the replay reader streams the group's window from the base to the
end captured at expiry. Replayed flits share the egress link with new flits, and they share the window
banks with new-send writes.

Slice units
-----------

The units are listed in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Storage
   * - ``rtx_intake``
     - Two-entry skid buffer on the intake link, admission, sequence stamp, base update, replay flag
       flag
     - ``next_seq``, ``base`` and ``replay`` per group in flops
   * - ``rtx_group_config``
     - Region start and size, child mask and enable of each group, start operation on enable
     - flops
   * - ``rtx_window``
     - Send window of two banks, arbitration of each bank between the new-send write and the replay
       read
     - 8 ``fakeram_256x64``
   * - ``rtx_egress``
     - New-flit and replay-flit registers, the egress register and its credit counter
     - flops
   * - ``rtx_ack_queue``
     - One queue of ``ACK_QUEUE_DEPTH`` entries per child, round-robin pick, credit return
     - flops
   * - ``rtx_ack_merge``
     - Read, compare, select and masked write of the per-child stored values, with forwarding
     - 2 ``fakeregfile_64x64`` (children 0 to 3, 4 to 7)
   * - ``rtx_base_tree``
     - Minimum over member children in two pipeline stages
     - flops
   * - ``rtx_timeout_scan``
     - Timer, one group visited per cycle, arming and expiry
     - 1 ``fakeregfile_64x64`` (group table)
   * - ``rtx_replay``
     - Replay reader, one flagged group at a time
     - flops
   * - ``rtx_mbist``
     - March test of the eleven macros, table initialization
     - flops
   * - ``rtx_slice_regs``
     - Register decode on the core clock, error counters, interrupt
     - flops

Every macro sits behind a wrapper (``rtx_sram_sp256x64`` or ``rtx_sram_rf64x64``) that has one owner
unit per port and a multiplexer that gives the ports to the BIST controller. Clock gates sit behind
``rtx_clock_gate`` and synchronizers behind ``rtx_sync``. The project's own simulation models of the
two macros follow their LEF pins and Liberty timing. The single-port macro returns the old contents
on ``rd_out`` after a write cycle and holds ``rd_out`` while ``ce_in`` is low. The register file
returns the old contents when a row is read and written in the same cycle.

Group state
-----------

Each group ``g`` has the following state. A group is empty when ``base == next_seq`` and active when
it is not empty or its replay flag is set. Only a disabled and empty group can change its region, its
mask or its sequence numbers. A group whose member child never acknowledges therefore stays active and
replays at every timeout, and only ``rst_n`` frees it. An enabled group always has at least one member
child, which the register write rules ensure.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - State
     - Where
     - Meaning
   * - ``next_seq``
     - intake flops
     - Sequence number of the next admitted flit
   * - ``base``
     - intake flops
     - Oldest sequence number that some member child has not acknowledged
   * - ``replay``
     - intake flops
     - Replay flag. The replay's end (``replay_end``) is the value of ``next_seq`` when the flag was
       set, and ``next_seq`` cannot change while the flag is set, so no register of its own holds it
   * - enable, start, size, mask
     - configuration flops
     - Written through ``GROUP_CFG``
   * - stored acknowledgment
     - ack tables
     - One 16-bit value per child, the highest acknowledgment merged
   * - armed, armed base, deadline
     - group table
     - Timer state, read and written only by the scanner

All sequence arithmetic is 16-bit and wraps. A distance ``d(x, y)`` means ``(x - y) mod 65536``.

Window addressing
-----------------

The window holds 512 entries of 256 bits in two banks of 256 rows, split by entry parity. A bank is
four ``fakeram_256x64`` macros side by side, where lane ``l`` holds flit bits ``64l+63`` to ``64l``.
A group's region has a size of ``2^SIZE_LOG2`` entries, from 2 to 512, and its start is aligned to its
size. The entry for sequence number ``q`` is ``start | (q & (size - 1))``. The bank is bit 0 of the
entry and the row is bits 8 to 1, so consecutive sequence numbers alternate banks.

Regions of different groups must not overlap. The hardware does not check this. If you program
overlapping regions, the groups overwrite each other's flits and a replay can send another group's
data under its own sequence numbers. Both groups' counters and states stay consistent, so the fault
is only visible in the data that the children receive.

Admission
---------

The head flit of the skid buffer, of group ``g``, takes exactly one of three outcomes in a cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Outcome
     - Condition and effect
   * - discarded
     - ``g`` is disabled. The flit is taken from the link and counted in ``INTAKE_DISCARDS``. It
       never blocks the link.
   * - admitted
     - ``g`` is enabled, its replay flag is clear, ``d(next_seq, base) < size``, the window's write
       register is free or is written in this cycle, and the new-flit register is free or is moved to
       the egress register in this cycle. The flit gets ``seq = next_seq``, is written to the window
       entry of ``seq`` and is offered to the egress with the group's mask. ``next_seq`` increments.
   * - held
     - Otherwise. The flit stays at the head, and later flits of other groups wait behind it.

Admission reads ``base`` from its flops, so a base written at the end of a cycle is seen in the next
one. ``res_ready`` is registered and high when the skid buffer has room and the slice is awake,
initialized and out of reset.

Acknowledgment pipeline
-----------------------

Acknowledgments of all eight children meet in one pipeline that merges one acknowledgment per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The top launches the acknowledgment. The slice writes it into the child's queue.
   * - 1
     - Round-robin pick of one queue head (a pending start operation goes first). Both ack tables are
       read at the group. ``base``, ``next_seq``, mask and enable are taken from flops and travel with
       the item. The popped entry's credit is registered.
   * - 2
     - Forwarding from the write in flight, wraparound compare and select, masked write-back. A
       stored value sends the group's row to the tree.
   * - 3
     - Tree first half: distance of each member child from the row's base, with the limit check.
   * - 4
     - Tree second half: the nearest member is chosen, and ``base_we`` and the new base are
       registered.
   * - 5
     - The intake reads the group's base and ``next_seq`` and checks that the new base moves
       forward and stays within ``next_seq``.
   * - 6
     - The base flops are written at the end of the cycle.
   * - 7
     - Admission sees the new base.

From the slice's acknowledgment port to the updated base is 7 cycles, against the limit of 8 in the
requirements (Known risks, ack-to-base latency). From the engine's acknowledgment pins it is 9 cycles,
because the top's skid register and launch register come before cycle 0. The pipeline takes no item
while BIST or the table initialization runs, and it holds pops for a start operation (see Start
operation). Otherwise it never stalls.

The write address, data and mask of each ack table come from the item's registers, and only the
write enable waits for the compare, so an item's write lands at the end of its cycle 2. The item
behind it read its row in that same edge, and the register file returns the old contents, so that
item takes the row of the item ahead instead whenever both are of one group. The item two ahead wrote
a cycle earlier and is already in the row that was read. If the write port were driven from a
register, two writes would be in flight and both would need forwarding (see Protocol model
checking).

Merge rule
~~~~~~~~~~

For an acknowledgment of value ``a`` from child ``c`` for group ``g``, with ``d_a = d(a, base)``,
``d_s = d(stored, base)`` and ``limit = d(next_seq, base)``, taken at cycle 1:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Condition, first match
     - Outcome
     - Effect
   * - ``g`` is disabled and empty, ``c`` is not in the mask, or ``d_a > limit``
     - dropped
     - ``ACK_DROPS`` counts it
   * - ``d_a > d_s``
     - stored
     - the child's value becomes ``a``, the row goes to the tree
   * - otherwise
     - ignored
     - nothing, duplicates are normal

An acknowledgment above ``next_seq`` falls into the first row. So does a stale acknowledgment below
the base, because its distance from the base wraps to a large number. Acknowledgments for a disabled
group that still has flits outstanding are merged normally, so the group drains.

Minimum tree
~~~~~~~~~~~~

For each member child the tree takes ``d = d(stored, row base)``. A distance above the row's limit is
counted as 0 and raises one ``TREE_ERRORS`` increment for the row. The new base is the row's base plus
the minimum distance. With an empty mask, or a minimum of 0, no base is written. The intake applies
the value ``v`` only if ``0 < d(v, base) <= d(next_seq, base)`` against its current flops, so a value
computed from an older base is dropped without effect. The base only moves forward and every stored
value lies between the base and ``next_seq``, so a row base that is a cycle or two old still gives a
correct minimum.

Start operation
~~~~~~~~~~~~~~~

When ``GROUP_CFG`` sets ``ENABLE`` from 0 to 1, the group is enabled at once and the configuration
unit sends a start operation, which writes ``base`` into all eight stored values of the group, so a
child that joins never brings a stale value. It waits until no update of the group is in the merge,
tree or intake stages, at most five cycles, so the base it writes is final. The pipeline pops no
acknowledgment while it waits and in the cycle in which it is taken, so none merges ahead of it. The
register write's response follows the start operation.

Queues and credits
~~~~~~~~~~~~~~~~~~

Each child has a queue of ``ACK_QUEUE_DEPTH`` entries (4, range 2 to 8). The top holds that many
credits for each child of each slice and launches an acknowledgment only with a credit in hand. The
popped entry returns its credit as a registered ``ack_credit`` pulse. The credit loop, from the top's
launch to the credit being usable again, is at most 4 cycles, so a depth of 4 sustains one
acknowledgment per cycle from one child into one slice. A queue absorbs a burst of its depth with no
backpressure at the block's ports.

Timers and replay
-----------------

Time is a 16-bit counter that advances one tick every ``PRESCALE + 1`` cycles. The scanner visits
group 0 to 63, one group per cycle, so one sweep takes 64 cycles. It is the only reader and writer of
the group table. On a visit it applies the first rule that matches.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Action
   * - group empty
     - disarm
   * - not armed
     - arm, armed base = ``base``, deadline = now + ``TIMEOUT``
   * - ``base`` differs from the armed base
     - re-arm with the new base and deadline = now + ``TIMEOUT``
   * - replay flag set
     - deadline = now + ``TIMEOUT``, so the full timeout runs from the end of the replay
   * - ``now - deadline``, as a signed 16-bit value, is 0 or more
     - expire the group, deadline = now + ``TIMEOUT``

A timeout therefore resolves to one sweep at arming and one at expiry, and the first tick after
arming can be partial. A group expires after more than ``TIMEOUT - 1`` ticks and within ``TIMEOUT``
ticks plus two sweeps after its base last moved. ``TIMEOUT`` is below ``2^15``. A
``TIMEOUT`` of 0 expires a non-empty group on every visit after its replay ends. Disabled groups keep
their timers, so a disabled group with lost flits still drains.

The time counter, its prescaler and the walk run on the slice's gated clock. They stand still while
the slice sleeps, so a deadline counts only the cycles in which the slice's clock runs. A slice sleeps
only when no group is active, so a group with flits outstanding never waits through a sleep. A row
that a group left armed, because it drained after the scanner's last visit, keeps its deadline
through the sleep, and that deadline is postponed by the length of the sleep. The first visit after
the wake disarms the row if the group is still empty. The stored deadline applies only when a
``GROUP_SEQ`` write returns the base to the armed number and a flit is admitted before that visit.
The group then expires at the deadline plus the sleep, within the one sweep of resolution.

Replay flag and captured end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The intake owns each group's replay flag. An expiry sets the flag and captures
``replay_end = next_seq`` as it stands after that cycle's admission, so a flit admitted in the expiry
cycle belongs to the replay. An expiry for a group whose flag is already set is ignored. An expiry for
a group that became empty in the meantime still sets the flag, which clears without sending anything.

While the flag is set, admission holds the group's new flits, so ``next_seq`` equals ``replay_end``
for the whole replay and a replay lasts at most one region. The intake therefore keeps no copy of the
end: ``next_seq`` is the end.

Replay reader
~~~~~~~~~~~~~

The reader serves one flagged group at a time, taking flagged groups in round-robin order from the one
after the group it served last. It starts with its pointer at the group's ``base``. In each cycle it
first jumps the pointer forward to ``base`` if the base has passed it, that is if
``d(pointer, base) > d(replay_end, base)``. It then issues one read of the entry of the pointer, when
the read register is free or is granted in this cycle, and increments the pointer. Replayed flits
carry the group's current mask, which cannot change while the group is active.

The intake clears the flag when the pointer, after any jump, equals ``replay_end`` and no replayed
flit of the group is in the read register, the replay-flit register or the egress register. The reader
then takes the next flagged group. A replay with nothing left to send (the base already at the end)
clears as soon as the reader takes it. A ``GROUP_SEQ`` write, which is accepted only for a disabled
and empty group with no flit on its way to a child (see Sequence writes and flits in flight), also
clears the group's flag, and the reader abandons that group in whatever state the write finds it. An
abandoned group gets no clear, so a flag that a later expiry sets stays until the reader serves it
again. No read of the group is pending when the write is accepted, so nothing of the group is read
from the window after it.

The clear rule is what keeps the order at the children. A new flit of the group can only be admitted
after the clear, so it reaches the egress register after the last replayed flit has left it. A flit
that was admitted before the expiry but has not yet left as a new flit when the flag is set is never
sent directly: its number is below ``replay_end``, so the replay sends it in order.

Bank arbitration
----------------

Each bank does one access per cycle, either the new-send write or the replay read. The bank targets
of the next write and the next read are registered a cycle ahead, so the grant that drives the macro
pins comes straight from flops. When both requesters want one bank in one cycle, the one that lost
the last conflict wins. One priority bit serves both banks, because only one write and one read
request exist at a time. A read of the very entry that the pending write targets always
waits for the write. A granted read needs room in the replay-flit register, or a replay flit that
leaves in the same cycle.

A conflict costs either requester at most every other access of the bank that both want, and
consecutive numbers alternate banks. This is a share of the banks only. The rate of a stream is set
by the egress credits, as the next section describes.

Egress and crossbar
-------------------

The slice's egress register sends one flit per cycle, new or replayed, and only with a credit in
hand. The credit counter starts at 4 (``XBAR_SLICE_BUFFER``), decrements with every flit and
increments with every ``egr_credit`` pulse. When a new flit and a replayed flit both wait, they
alternate. ``egr_valid`` is high for exactly one cycle per flit, and the crossbar takes it without a
ready.

A replayed flit takes its credit when its read is granted, three cycles before it reaches the
egress register, so its credit loop is six cycles against four for a new flit. With four credits a
replay alone therefore streams at about two thirds of a flit a cycle (96 flits in 142 cycles), and
beside a new-flit stream of the same slice each gets about 0.4 (run ``replay-rate-1``). A stream of
new flits alone keeps one flit a cycle. The storm and throughput figures are not affected, since the
child ports, which the six slices share, are the limit there. A six-entry slice buffer would give a
replay alone one flit a cycle; the design keeps four.

The crossbar (``rtx_crossbar``) keeps one four-entry buffer per slice. Each port arbitrates round-robin
among the slices whose head flit still has that port's bit in its remaining mask, and clears the bit
when it grants. A head flit retires when its remaining mask is empty, which returns its slice's
credit. The arbitration state sits at the middle of the east strip, and its registered grants steer
the data multiplexers next to each port one cycle later. Each port has an output buffer whose free
count is the credit that its arbiter grants against. ``egr_ready`` feeds only the load enable of the
port's output register and the read pointer of its buffer, so no flit is lost or doubled when ready
falls.

Sequence writes and flits in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``GROUP_SEQ`` write is refused while a flit of its group is still on its way to a child, so that no
flit of the old numbering leaves under a number of the new one. Such a flit can be a replayed copy
that waits behind a port whose ``egr_ready`` is low, even after the group has been acknowledged in
full. The register bus names one slice and group at a time, and two checks cover the way out.

The slice compares the group with its new flit waiting for the egress, the reader's read request, the
replayed flits between the window and the egress register, and the egress register itself. The
crossbar compares the slice and group with the slice's egress link, every held entry of the slice's
buffer (including a head that has retired but is still on its way to the ports), and every held
entry and output register of each port. It compares each part beside its buffer, registers it, and
returns the combined result on the slice's ``crossbar_holds_group`` pin two cycles later, in the
cycle in which the slice decides. That result shows the crossbar and the egress link as they were in
the cycle the request reached the slice's pins. The slice therefore keeps its own result of the cycle
before the decision as well, so a flit that moved from the slice into the crossbar in between is seen
on one side. The write gets ERROR while either check finds a flit of the group.

Sleep and wake
--------------

With no collective in flight, the engine stops the clocks of its slices and of its crossbar at the
root gates. Sleep is a request from the slice and a grant from the top.

A slice is quiet when no group is active, the skid buffer, ack queues, ack pipeline and egress
register are empty, no replay, initialization, BIST or register access runs, ``wake`` is low and
``res_valid`` is low. When quiet, the slice first drops ``res_ready``. When it is still quiet after
``res_ready`` has been low for one full cycle, it raises ``idle``, and it keeps ``res_ready`` low while
idle. It drops ``idle`` as soon as it sees ``wake``, ``res_valid``, an acknowledgment or a register
request, and it may withdraw ``idle`` at any time.

The top stops launching acknowledgments to a slice while its ``idle`` is high. It clears the slice's
gate enable only when ``idle`` is high, every ack and egress credit of the slice is home, its crossbar
buffer is empty, ``SLEEP_EN`` is 1 and no wake is pending. Any wake cancels a pending stop. The wake
request is the OR of three sources: intake valid caught by a top register at the west end of the
channel beside the slice, on the ungated clock; an acknowledgment for the slice waiting in the ack
skid; and a register access for the slice. Wake enables the gate at once and is held until ``idle``
falls. The top resumes launching acknowledgments only after ``idle`` has fallen.

The crossbar's own gate is enabled while any slice clock is on or any crossbar buffer or port register
holds a flit.

BIST and initialization
-----------------------

After reset, each slice writes zero into the 64 rows of its three register files, which takes 64
cycles and a few more. Its ports stay not ready until this ends and ``init_done`` rises.

A BIST start (``BIST_CTRL.START``) is accepted only while every group of the slice is disabled, empty
and not replaying, the ack
queues and pipeline are empty, and no BIST or initialization runs. Otherwise the write gets an ERROR
response and nothing starts. The controller runs March C- at speed on all eleven macros in parallel,
with a solid and a checkerboard background, and reports busy, done, fail and the first failing macro
in ``BIST_STATUS``. The initialization runs again after every BIST run. The slice's clock stays on
throughout. A run holds ``BUSY`` at 1 for 5,188 cycles: 5,120 for March C- at one operation a cycle
on 256 rows with two backgrounds, three that drain the last reads, 64 for the initialization and one
to finish.

From the BIST start until that initialization ends, a ``GROUP_CFG`` write that would enable a group
gets an ERROR response, and the top drops and counts every acknowledgment for the slice in
``BIST_DROPPED_ACKS`` instead of holding it, so other slices' acknowledgments keep flowing.

The top drops acknowledgments only for a slice that has accepted its start. While a start is on its
way, from a cycle before the bridge sends it until the slice answers, the top holds the slice's
acknowledgments in the skids. An acknowledgment launched before then reaches the slice ahead of the
start, and the slice refuses the start, so a refused start drops nothing. A fabric reset never
lengthens the hold. Once the start has left the bridge, the bridge takes the slice's answer even while
its core side is in reset, and an acceptance then starts the drops. A start that the fabric reset
catches before it has left is lost with the access, and the held acknowledgments are launched. The
bridge learns that the test has ended by reading ``BIST_STATUS`` and ``STATUS`` of the slice between
accesses, or at once when the slice accepts a ``GROUP_CFG`` write that enables a group. A fabric
reset stops these reads, so when a test ends during one, the drops go on until the first reads after
it.

Resets
------

Both reset pins are asynchronous and active low. ``rtx_reset_sync`` turns each into a reset for its
own clock that asserts at once and releases synchronously. Every other register uses a synchronous
active-low reset, because the ASAP7 scan flops have no asynchronous reset. The one exception is the
AHB-Lite slave's ``hreadyout`` register, which ``hresetn`` sets directly, as described below. Like
the synchronizers, it stays off the scan chains.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Resets the slices, the crossbar, ack distribution, clock control and the bridge's core side.
       ``egr_valid``, ``res_ready`` and ``ack_ready`` are low during reset and until every slice has
       finished its initialization. Group configuration returns to its reset values. An AHB access to
       a slice or to the top core registers gets an ERROR response while the core is in reset or
       initializing, and an access in flight when the reset hits completes with ERROR, unless the
       fabric side has already taken the core side's answer. The top local registers stay accessible.
   * - ``hresetn`` alone
     - Resets the AHB-Lite slave and the bridge, whose core side follows a synchronized copy of
       ``hresetn``. Traffic keeps running, and slice and group configuration is kept. The top local
       registers return to their reset values. ``hreadyout`` is high at every rising edge of ``hclk``
       while ``hresetn`` is low, and no transfer is taken.

No port accepts a transfer while the logic behind it is in reset.

The bridge's fabric side takes the core reset through a two-flop sample on ``hclk`` and uses nothing
else of it, so every register of the handshake sees the reset at the same edge. The fabric side ends an
access that still waits at the third rising edge of ``hclk`` after ``rst_n`` falls, or at the fourth
when ``rst_n`` falls close to an edge, with ERROR at that edge, and the AHB-Lite slave gives the
ERROR response in the edges that follow. The core side keeps its last result through a
core reset, since the fabric side can still take it until then, and takes no request until every
slice has initialized, by which time the fabric side has dropped any request that it raised before
it saw the reset.

The AHB-Lite slave leaves reset two ``hclk`` cycles after ``hresetn`` rises. Its ``hreadyout``
register is set from the ``hresetn`` pin, so ``hreadyout`` is high at every edge while the pin is
low, also when a transfer was waiting as the pin fell. A transfer offered in the two cycles after the
pin rises pulls ``hreadyout`` low and is decoded once the slave has left reset, with one or two more
wait states than usual.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 937.5 MHz, 100 MHz in shift
     - Slices, crossbar, ack distribution, clock control, bridge core side
   * - ``hclk``
     - 250 MHz, 100 MHz in shift
     - AHB-Lite slave, top local registers, bridge fabric side

The two clocks are asynchronous. Every crossing goes through ``rtx_sync`` (two flops) or through the
bridge's four-phase request and acknowledge handshake, whose data are held stable while the request
is up and are bounded by a maximum delay in the constraints. The core clock has one root gate per
slice and one for the crossbar, each with its enable register next to it on the ungated clock. That
enable path has the period less the tree's insertion delay, as the requirements warn (Known risks,
root clock gates). The gates take ``test_mode`` on their test enable.

Each slice's root gate stands in the channel just below that slice's clock pin, and the crossbar's
gate at the east end of the middle channel, each with its enable register beside it. Placed at the
south strip, the gates left the intake wake of the upper slices some 730 um from their enable
registers, which no cycle allows. The slice's clock enters at the east end of its south edge, and
each slice has its own tree below its gate. The egress port registers at the top's east edge are on
the crossbar gate's tree, and the acknowledgment skids on the ungated tree behind their own clock
gates. Every port budget counts from the mean clock arrival over the registers of both levels. The
top delays each slice's clock pin by half the spread of the slice's own tree, so that the slices'
registers share that mean with the top's (integration notes, Clocks).

Scan
----

Each slice has four chains and the top adds eight core chains and one fabric chain, 33 in all. Slice
``s`` uses ``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``, the top's core chains use 24 to 31 and the
fabric chain uses 32. With about 6,000 flops per slice and about 12,000 in the top (estimates), a
chain holds about 1,500 flops, which shifts in 15 us at 100 MHz. The RTL ties ``scan_out`` to 0, and
the chains are stitched after the first placement.

Floorplan
---------

The outline is a rectangle about twice as tall as wide. The six slices are stacked in one column from
south to north, each with its west edge 4.32 um from the block's west edge, so intake enters each
slice across one buffer and every flit moves west to east. The lane between the die's edge and the
slices holds a buffer for each intake port, in the rows level with its pin, and carries each intake
valid on to its wake register in the channel above, since the slice's pins are shut in on every other
side. The slice's intake pins stand on every other M4 track, 264 of them in 25 um, about three to a
row, and the lane's rows west of the slice's 1.08 um halo are 60 sites wide. The top owns an east
strip with the crossbar, ack distribution and port registers, a south strip with the register bank, bridge, clock root, gates and
test control, and the channels between slices.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size and derivation (estimates)
   * - Bank macro ``fakeram_256x64``
     - 16.72 x 42.0 um = 702 um², eight per slice
   * - Register file ``fakeregfile_64x64``
     - 8.36 x 28.0 um = 234 um², three per slice
   * - Slice macros
     - 8 x 702 + 3 x 234 = 6,320 um²
   * - Slice standard cells
     - 24,000 cells, about 6,000 of them flops, about 4,000 um²
   * - Slice outline at 54%
     - (6,320 + 4,000) / 0.54 = 19,100 um², 230 x 83 um
   * - Channels between slices
     - 8 um planned, 12 um at most
   * - South strip
     - 20 um
   * - Die height
     - 6 x 83 + 5 x 8 + 20 = 558 um, so about 560 um
   * - East strip
     - about 66 um, from the wire count below
   * - Die width
     - 230 + 66 = 296 um
   * - Die
     - about 296 x 560 um, 1.89 times as tall as wide

The east strip's width comes from a horizontal cut at mid-height, which every signal between the
lower and the upper half of the strip crosses. The crossbar's data multiplexers sit beside their
ports, so each of the three lower slices' links (256 data, 16 sequence, 6 group, 8 mask and a valid,
287 wires) runs up to the upper ports and each upper link runs down, which is 1,722 wires. The
acknowledgment links of the four ports on the far side add 8 x 26 = 208, the credits 54, the register
bus about 80, sleep and wake control about 30 and test about 10, about 2,100 in all. The vertical
layers give 27.8 tracks per um on M3 (36 nm pitch), 20.8 on M5 (48 nm) and 15.6 on M7 (64 nm), which
is 64.2 tracks per um and 32.1 wires per um at half occupancy. 2,100 wires need 65.4 um, so the strip
is 66 um wide.

The built strip is 120 um. The placed crossbar has 3,865 nets across the cut at mid-height, from 3,724
distinct drivers, not 2,100: each port's data multiplexers gather the slices' links, and the heads,
credits and acknowledgment links go both ways. At half occupancy that needs 3,724 / 32.1 = 116 um. At
66 um and 80 um global routing overflowed beside the middle slices, and at 120 um the top routes (run
``top-route-1``).

The first builds replaced these estimates. The slice has more flops than planned, and every ASAP7
scan flop has only an inverted output, so each brings an inverter. At the same 54% the slice needs
22,243 um² of core, not 19,100, and the east strip is 120 um, not 66. With the slice's height of 83 um
from the plan the die came out 397.3 x 559.4 um, 1.41 times as tall as wide (run ``top-finish-4``).

The outline is therefore set from the slice's area. For a slice core of area ``A`` and width ``w``
(die width ``w + 1.08`` um), six slices, five 8.1 um channels, the 19.44 um south strip, the 1.08 um
north rows and the margins make the die ``6 A / w + 68.6`` um tall, and the lane, the slice and the
east strip make it ``w + 125.4`` um wide. Twice as tall as wide gives ``w`` of about 216 um. The slice
is built on 380 rows (102.6 um of core), so its width follows from its area at 54%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Built
   * - Slice cells at synthesis
     - 24,000
     - 32,946
   * - Slice cells and memories at 54%
     - 19,100 um²
     - 5,691 um² of cells after scan and 6,320 um² of memories, 22,243 um² of core
   * - Slice outline
     - 230 x 83 um
     - 217.89 x 103.68 um, 22,591 um²
   * - Top cells at synthesis, slices as black boxes
     - 30,000
     - 56,834
   * - Channels between slices
     - 8 um
     - 8.1 um (30 rows)
   * - West lane, east strip, south strip
     - none, 66 um, 20 um
     - 4.32 um, 120 um, 19.44 um (72 rows)
   * - Slice pitch
     - 91 um
     - 111.8 um
   * - Die
     - 296 x 560 um
     - 342.25 x 684.18 um, 234,163 um², 2.0 times as tall as wide

The die must stay between 1.8 and 2.2 times as tall as wide, and the floorplan check holds it there.
The sign-off limits bound the die area at 240,000 um² for the top and 23,500 um² for the slice.

The top's planned size in the sign-off limits is its first synthesis, 56,834 cells, rounded to
57,000, so the size bar is 85,500 cells. Of these cells 17,400 are the flops of the crossbar's slice
buffers, the skids and the port registers. The kit's scan flops have only an inverted output, while
its non-scan flops include ones with a true output, so most of these flops bring an inverter.

In each slice the eight bank macros form a row along the north edge, mirrored in pairs so that the
pin edges of a pair face one shared channel. The row is 4 x (2 x 16.72 + 8) = 166 um long and 42 um
deep, which leaves 57 um of the slice's height for standard cells below it. The three register
files stand in a column at the east end, one above another, with their pin edges facing west into
one channel. The group table is lowest and the two ack tables above it, level with the
acknowledgment pins. A strip as wide as the macro halo (4 um) stays free between the column and the
east edge, so the egress and acknowledgment pins reach the logic over the column on M5 and M6. The
rows between the bank row and the column are 30.7 um wide, so they get taps. Intake registers are at
the west edge, and egress and acknowledgment registers at the east edge. Slice pins are on the west
and east edges only, apart from the clock, reset, test and register-bus pins, which sit at the east
end of the south edge. The child ports are spread evenly along the block's east edge, with each
port's acknowledgment pins beside its egress pins.

In the taller column the register bus from the bridge in the south strip would run about 560 um to
the top slice in one cycle, and it missed by 59 ps at placement (run ``top-place-12``). The bus therefore takes a register
stage in the channel halfway up the column, where the registers that gather the slices' answers
also stand. The acknowledgment groups and numbers that every slice reads are registered in a band
level with that channel, and each child's credit counts stand in the child's column beside its skid.

Power grid
----------

The slice routes signals and power on M1 to M6 and brings its power out as M6 straps 0.288 um wide,
a VDD and a VSS strap every 5.4 um. The top routes signals on M1 to M7, and M8 and M9 carry power
only. The top's grid runs M7, M8 and M9 straps over the whole die and drops into the slices' M6
straps. M8 and M9 carry straps 0.48 um wide every 1.04 um for each rail, the widest at which the kit
asks only 0.04 um of spacing, so each rail has 46% of each layer. Outside the slices M7 keeps a pair
every 10.8 um, so the east strip keeps its tracks for the crossbar.

Over each slice M7 straps 0.544 um wide alternate between the rails every 1.088 um and cross every
M6 strap of the slice. Every crossing of an M7 strap with an M6 strap of its own rail has a full via
array of 7 x 4 cuts at a pitch of 0.078 um, so the cuts stand 46 nm apart against the 45 nm that the
kit's deck asks between V6 cuts. The drop analysis feeds a hardened block's current in at one node
for each rail, in the middle of the block's supply pins, which in the slice lies at x = 108.945 um on
every M6 strap. That point lies 0.02 um inside a VDD strap and 0.56 um from the nearest VSS strap,
so the crossings round it carry most of a slice's current in that analysis. The grid keeps a macro
halo clear round each slice, so that the channels' M5 straps end short of the slices' south-edge
pins.

VDD and VSS bumps alternate in both directions on a 50 um grid over the whole die. Along the M9
straps the grid is centred on the die. Across them each bump is centred between a VDD and a VSS
strap. On the die of 342.5 x 684.2 um this gives 7 columns by 14 rows, 49 bumps for each rail. Each
bump is modelled as a 16 um square landing pad that connects only to its own rail's M9 straps under
it, and the analysis feeds those straps at points every 2 um along the pad. This is an assumption of
the analysis, not a drawn shape. ``scripts/power_bumps.py`` writes the points from the top's layout
into the sign-off configuration, so they follow the straps when the grid changes. The die's width
follows the slice's, which follows the slice's cell area, so a change to the RTL can move the bumps:
``make check-bumps``, run on every landing and by ``make signoff``, fails when the committed points
differ from those that the top's placed layout gives.

The slices stand 111.8 um apart on a 50 um bump grid, so each slice sits at its own offset from the
bumps, and the package may place its grid off the die's centre. The top's drop must therefore stay
within its share at every slice and on both rails with the array centred and with it moved by half
a pitch (25 um) in x, in y and in both. A moved array keeps the bumps whose pads lie wholly on the
die, between 39 and 46 for each rail in the three moved cases.

The static drop must stay within 3% per rail at 1.25 times the replay-storm power, which is 2.4% at
the power that is analysed. The drops of the two levels add, so the budget is split as 1.9% for the
top, from the bumps through M9, M8 and M7 to the slice's M6 straps, and 0.5% for the slice, from its
M6 straps to the cell rails. At the typical corner's 0.7 V these are 13.3 mV and 3.5 mV. The slice gets the smaller share
because its grid is short and dense, while the top carries the whole current over the longer path.

The power workload is the replay storm: every slice restreams full windows to every child while new
results and acknowledgments arrive every cycle. SRAM power for IR is 2.0 mW per ``fakeram_256x64``
and 1.2 mW per ``fakeregfile_64x64`` at full rate, which is 19.6 mW per slice and 118 mW for the
block. The standard-cell share comes from the first power analysis of the storm run.

The sign-off command counts each memory at its Liberty power at the storm workload's activity and
adds a fixed power per macro type on top. In the first full pass the eleven memories of a slice came
to 26.9 mW of Liberty power. Shared by clock pin, that is about 1.95 mW for each bank macro, just
below its 2.0 mW, and 3.8 mW for each register file, which has two clock pins, well above its 1.2 mW.
Each ``fakeram_256x64`` is therefore given 0.5 mW on top of its Liberty power, and each
``fakeregfile_64x64`` nothing. The run record of the slice's sign-off lists every memory's counted
power against its figure.

Idle power is the standard-cell power with no group active and must be at most 15% of full load. It
is reached by the root gates: an idle slice and an idle crossbar have no clock below the gate, so only
the top's port registers, the wake registers and the AHB-Lite side stay clocked.

Protocol model checking
-----------------------

Two Murphi models check the protocol before its RTL. Both run with ``make model`` outside CI, and
each finishes in under five minutes with 15 threads. The times below are from one such run on a
loaded machine.

The message model (``gbn_protocol``) is one group of a slice and two children over links that lose
and duplicate messages but keep their order. The group has a region of two entries and sequence
numbers wrap at 4. Merge, tree, expiry and each replay step are atomic. An acknowledgment above
``next_seq`` is an error, because the slice would drop it and a correct child never sends one. The
model checks that a window entry is never rewritten while a child may still need it, that every child
receives every flit in order with its own data, that every stored value and every child stays between
``base`` and ``next_seq``, and that from every state the group can still drain and every child can
catch up.

The pipeline model (``slice_pipeline``) is the slice cycle by cycle with two groups, regions of two
entries in the two rows of each bank, two children, queues of two entries and sequence numbers that
wrap at 4. Group 0 goes to both children and group 1 to child 0 alone. It holds the intake and admission, the window with both requesters and the bank
arbitration, the new-flit, replay-flit and egress registers, the replay reader
with its jump and clear rule, the scanner's expiry with its registered output, the ack queues with
the top's credits, the merge stage with the write in flight, the two tree stages and the base
write with its check in the intake. It checks the same ownership and data properties, and four more.
The forwarded stored values in the merge stage must equal the values of a reference table that is
updated at once. A new flit must never reach the children before the last replayed flit of its group,
unless the base has passed that flit. A child on its lossless link must never see a gap. The reader's
pointer must never pass the captured end, and ``next_seq`` must equal the end during a replay.

The pipeline model was cut down until it finished within five minutes, and it leaves out the
following. The reference model and the testbench cover these instead.

* Progress. Rumur's liveness pass did not finish on the pipeline model's 2.8 million states within the
  limit, so the model checks no progress property. The message model checks that the group drains, and
  the pointer invariant shows that every replay can reach its end.
* Egress credit stalls. The egress always holds a credit, and new and replayed flits still compete
  for it.
* The scanner's sweep and timer arithmetic. Either group may expire in any cycle in which it is
  non-empty and not replaying, which covers every deadline.
* Acknowledgment choice. Child 0 acknowledges a flit it takes or stays silent, and child 1 acknowledges
  every flit it takes while it has a credit. Children send no acknowledgment without a flit.
* The skid buffer's head-of-line order, register writes (configuration, the start operation,
  ``GROUP_SEQ``), disabled groups, loss on the child links (the message model has it), BIST, sleep and
  the crossbar.

Model results
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Model
     - States
     - Time
     - Result
   * - ``gbn_protocol``
     - 2,784,712
     - 80 s
     - no error, both progress properties hold
   * - ``slice_pipeline``
     - 2,831,864
     - 70 s
     - no error

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below is a testbench case.

*Forwarding from a registered write port.* The first version of the pipeline model drove the ack
tables' write port from a register, as the cycle table of the plan can be read, and forwarded only
the newer of the two writes then in flight. It failed its merge check in eight cycles. Both children
take flit 0 of group 0 and acknowledge 1, and the two acknowledgments merge in cycles 5 and 6. Child 1
then takes flit 1 and acknowledges 2, which is picked in cycle 7. Its row is read in the edge where
child 1's first write lands, so it returns the old value, and in cycle 8 that write is two ahead and
no longer in the write register, so the merge compares against 0 instead of 1. The row that goes to
the tree can in the same way carry an old value of another child, and the base then stays behind
after the last acknowledgment of a burst, so the group replays although every child has acknowledged.
The design writes in cycle 2 instead and forwards the one write in flight. The current model checks
exactly that, and fails in seven cycles with the forwarding removed (``FORWARD_WRITE`` false). The
testbench case sends acknowledgments for one group from different children and from one child, in
consecutive picks and in picks two cycles apart, as the last of a burst, and checks that the group
becomes empty and does not replay.

The model was also run with each of the replay rules removed, to show that its properties catch the
faults that the design review describes.

*End captured before admission* (review R3). With ``replay_end`` taken before the expiry cycle's
admission, the flit admitted in that cycle is outside the replay and leaves as a new flit before the
replayed flits below it. The model reports "new flit overtakes the last replayed flit" at 67,028
states. The testbench case expires a group in the cycle it admits a flit, drops the flit before it at
one child, and checks that this child receives both in order without a second timeout.

*Clear without the in-flight check* (review C2). With the flag cleared as soon as the pointer reaches
the end, a new flit is admitted while the last replayed flit is still in the read path, and the
alternation at the egress sends it first. The model reports the same property at 266,433 states. The
testbench case stalls egress credits during the last replayed flit of a group and offers a new flit of
the group in every cycle.

*Read of a pending write.* Without the rule that a replay read waits for the pending write to its
entry, the model finds no error. At the modelled latencies the reader issues its first read two cycles
after the expiry reaches the intake, and a write is granted within two cycles. The rule stays, so that
a faster reader start or a longer write stall cannot return stale data.

*Sequence write during a replay* (found while writing the write rules, not by a model). A disabled
group can become empty while its flag is still set and the reader serves another group. If a
``GROUP_SEQ`` write then moved the base and left the flag, the reader would start at the new base and
stream towards the old end, up to 65,535 flits of stale entries. The write therefore clears the flag,
and the reader abandons the group. The testbench case disables a group during its replay, lets it
drain, writes ``GROUP_SEQ`` while ``GROUP_STATUS.REPLAY`` is still 1, and checks that the write is
accepted, the flag clears and no flit of the group leaves.

Reference model
---------------

The transaction-level model of one slice's groups and of the register port is written in Python and
runs its own checks with ``python3 model/rtx_model.py --self-test``. It states admission, stamping,
window occupancy, the merge and drop rules, the minimum tree, the scanner, the replay flag with its
captured end and clear rule, the register write rules and the error responses in executable form. The
testbench's transcripts are checked against it.

RTL freeze
----------

The RTL is frozen at commit ``b6ede78``, after the first whole sign-off runs of both levels. Its last
change took the register port's held transfer from the synchronized fabric reset alone, where the
crossing check had found the fabric reset synchronizer's first stage feeding the port's state, wait
state and held flag. From the freeze on, every RTL change names its reason: a line of a report, a
finding of the design review, or a failing test. Coverage runs in the integration checks on every
landing.
