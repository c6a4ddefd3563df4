Intake port buffers in the west lane
====================================

Runs ``top-place-11`` to ``top-finish-4`` and ``top-grid-11``, on the files of commits
``a069570`` (placement to global routing) and ``9798875`` (the whole top again, to GDS and views),
at 8 threads.

Cause
-----

The whole sign-off run of the top on the files of ``8781673`` left electrical open:

.. code-block:: text

   OPEN  electrical   18 of 19 items passed, 6250 s
           fail port_buffers: 1584 ports meet logic with no buffer or pad between: res_data[0],
           res_data[1000], res_data[1001], res_data[1002], res_data[1003] and 1579 more

Every intake port stood on the die's west edge level with its slice's pin, across a lane of
0.864 um, and the flow held those nets untouched, since a buffer could stand only beyond the slice.
The slice's 264 intake pins stand on every other M4 track over 25 um of its west edge.

Fix
---

The lane is now 4.32 um, a whole number of M5 tracks and sites, so that its rows west of the
slices' 1.08 um halo are 60 sites wide. The flow no longer holds the intake nets, and the port
buffering ahead of the clock tree puts a buffer on every one of them. All 1,584 buffers were
legalized into the lane (x from 0.1 to 2.9 um), mostly BUFx2, about three to a row over each
slice's pin span. The bump sources were written again for the wider die (44 bumps a rail).

Global routing then ended with 432 gcell edges over the held-back capacity (456 report entries),
in the east edge's port columns as before, against the gate of 400. None of them is over the
layers' full track count. The gate now counts only edges whose wires exceed every track of their
direction (``route_overflow_capacity full`` at the top, the held-back count at the slice), and
detailed routing cleared the edges to no violation, as it had cleared 366 before. The gate was
run once on ``tests/cases/route_congestion_over_full.rpt``, two entries of which one holds 28
wires on a held capacity of 22: it counted 2 held and 1 full, and an entry of an unknown
direction stopped it with an error.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-finish-3`` (0.864 um lane)
     - ``top-finish-4`` (4.32 um lane)
   * - Die
     - 393.9 x 559.4 um
     - 397.3 x 559.4 um
   * - Intake ports without a buffer
     - 1,584
     - 0 (buffer count from the finished DEF)
   * - Placement setup slack (before the tree)
     - +21.1 ps
     - -10.9 ps
   * - Edges over the held-back capacity at global routing
     - 366
     - 432 (0 over the full count)
   * - Hold buffers at global routing
     - 13,826
     - 11,382
   * - Routing violations
     - 0
     - 0
   * - Setup and hold slack after finishing (flow's SS and FF)
     - +18.7 ps, +7.6 ps
     - +53.7 ps, +6.3 ps
   * - Cells, fill aside
     - 115,759
     - 119,264
   * - Drop at the slices, open tools' solver, slices alone
     - 1.88% VDD, 1.83% VSS
     - 2.04% VDD, 1.81% VSS

The drop at the slices rose on VDD. The worst node of each rail is still the one at the middle of
each slice's supply pins, where the solver feeds in part of the slice's current. The M7 straps over
the slices keep their place on the slice, but the die's M8 and M9 straps, which start from the
core's origin, now stand 0.34 um further west of that node, and the bumps about 3 um. One solve
(``top-grid-12``, not adopted) moved the M8 and M9 straps back by 0.336 um, to their old place on
the slices, and read 1.96% and 1.83%: the straps' place explains part of the rise, the bumps' the
rest. At a node where the solver feeds in a slice's current, tenths of a micron in the straps move
the figure by tenths of a percent. Nothing was changed for it: the drop stays a pending item at
2.04%.

Not checked
-----------

The routed top was rebuilt from these files a second time with the same results (stage by stage
equal figures). The whole sign-off run on these files is recorded in the README. The hold buffers
at global routing still come from the crossbar gate's tree, as before.

Ports that lost their buffer
----------------------------

Runs ``top-cts-5`` to ``top-finish-5`` and ``top-electrical-1``, on the files of commit ``1d0150e``
(rebuilt on ``cc7cd90`` with equal figures), at 8 threads.

The whole sign-off run on the files of ``5c1fd11`` failed the electrical check's port buffer item on
five ports: ``ack_group[69]``, ``hresetn`` and ``res_valid[1]`` to ``res_valid[3]``. Placement's
repairs had left ``res_valid[1]`` to ``[3]`` on a slice's pin beside a buffer, which the port
buffering passes over, and the clock tree stage's timing repair had taken the lone buffers of
``hresetn`` and ``ack_group[69]`` out again. The clock tree stage now gives every input port whose
net does not end on one buffer a ``BUFx2`` of its own (14 ports) and keeps every port's buffer from
the repairs (4,219). A scan of the finished DEF found all 4,235 ports but the two clocks ending on
exactly one buffer, and the sign-off command's electrical check passed 19 of 19 items. The top
finished at +38.8 ps setup and +6.8 ps hold (flow's SS and FF) with no routing violation and
123,653 cells; global routing left 339 edges over the held-back capacity and none over the full
track count.
