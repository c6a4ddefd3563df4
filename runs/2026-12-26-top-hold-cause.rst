Cause of the top's added hold buffers
=====================================

Runs ``top-hold-cause-0`` and ``top-hold-cause-1`` at 4 threads. The top of ``9d4b105`` was taken
through its clock tree stage again from the placement of ``top-hold-trial-1``, with the slice views
of that layout (``top-hold-cause-0``). It was compared with the top of ``top-finish-8`` and with a
trial slice whose clock port was buffered ahead of its tree's root (6,594 hold buffers at global
routing, not taken). Each top was timed on the clock tree stage's database after global routing and
before any repair, with both corners loaded, as the routing stage times it. Every path from the
intake ports into the slices' ``res_data`` pins was reported in full with
``report_checks -path_delay min``.

Where the buffers stand
-----------------------

Each hold buffer was followed forward through the other hold buffers and the port buffers to the
pin that its chain ends at:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Ending at the slices' ``res_data``
     - Ending at the acknowledgment skids
   * - ``top-hold-trial-1`` (``9d4b105``), after routing
     - 2,609
     - 1,188
     - 1,078
   * - ``top-finish-8``, at finish
     - 6,216
     - 4,569
     - 1,164
   * - Trial slice with a buffered clock port, after routing
     - 6,609
     - 4,795
     - 1,313

The rise lies on the 1,536 intake data ends. The acknowledgment skids, behind their own clock
gates on the ungated tree, take about the same number in every layout.

Intake hold before repair
-------------------------

The launch of an intake path is the clock at the register that the input delay's reference pin
names, and the capture is the slice's clock pin plus the hold arc of its view. A typical path of
``top-finish-8`` at FF::

   415.12 ^ u_clock_ctrl.intake_wake[3]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_R)
   424.64 v u_slice5/res_data[178] (rtx_slice)       data arrival time
   342.65 ^ u_slice5/clk (rtx_slice)
     8.00   clock uncertainty
     0.00   clock reconvergence pessimism
   108.80   library hold time
   -34.80   slack (VIOLATED)

Mean over the 1,536 ends, in ps:

.. list-table::
   :header-rows: 1

   * - Term
     - ``9d4b105``, FF / SS
     - ``top-finish-8``, FF / SS
     - Trial slice, FF / SS
   * - Launch, early clock at the reference register
     - 385.0 / 633.7
     - 414.1 / 705.2
     - 374.2 / 613.1
   * - Port, port buffer and wire
     - 9.7 / 17.3
     - 9.6 / 17.7
     - 9.6 / 17.4
   * - Capture, late clock at the slice's pin
     - 272.8 / 441.2
     - 338.1 / 573.3
     - 286.9 / 447.7
   * - Hold arc of the slice's view
     - 106.9 / 152.0
     - 102.4 / 152.1
     - 115.2 / 168.4
   * - Slack, with 8 ps of uncertainty
     - +6.9 / +49.9
     - -24.8 / -10.4
     - -26.2 / +6.4
   * - Ends under the 4 ps margin
     - 399 / 0
     - 1,536 / 1,358
     - 1,536 / 356

No single term moved by 100 ps. The slice's clock pin moved 65 ps (FF) and 132 ps (SS) later,
but the launch moved 29 and 71 ps with it, and the slack fell by 32 ps at FF and 60 ps at SS. On
the old layout the intake ends held only 3 ps over the margin on average at FF, so that shift took
every one of them under it.

Cause
-----

The slack splits into the slice's own margin, which is the mean latency of its registers less the
view's arc, and the top's part, which holds the balance of the two levels' trees, the derates on
both clock paths and the port's own delay less the uncertainty. The slices' mean latencies come
from their own views' constraints on the finished slices (154.0 / 261.1 ps before the repairs,
135.0 / 226.9 ps now). From ``9d4b105`` to ``top-finish-8``, in ps at FF / SS:

.. list-table::
   :header-rows: 1

   * - Part
     - ``9d4b105``
     - ``top-finish-8``
     - Change
   * - Slice's mean latency less the intake arc
     - 47.0 / 109.1
     - 32.6 / 74.9
     - -14.4 / -34.3
   * - Top's mean less the slices' pins and mean latency
     - -2.2 / -2.5
     - -12.1 / -14.8
     - -9.9 / -12.3
   * - Derates on the launch and capture clocks
     - -39.6 / -66.1
     - -46.9 / -80.2
     - -7.3 / -14.1
   * - Port, buffer and wire less the uncertainty
     - +1.7 / +9.3
     - +1.6 / +9.7
     - -0.1 / +0.4
   * - Slack
     - +6.9 / +49.9
     - -24.8 / -10.4
     - -31.7 / -60.3

- The repaired slice closes its intake hold nearer its own mean clock. Its worst 300 intake ends
  against its own constraints hold 17.0 ps (FF) and 57.9 ps (SS) on average, against 25.5 and 74.7
  ps before. Its tree is 19 ps (FF) and 34 ps (SS) shorter, while the arcs moved by 5 ps at most.
- The flow delayed each slice's clock pin by half the spread between the view's earliest and latest
  register at SS (30.2 ps). The present slice's mean latency lies 10 ps above the middle of that
  spread at SS (7 ps before), and one BUFx4 gives 24 to 31 ps. Flat timing of ``top-finish-8``,
  sampled at every seventh register, reads the slices' registers 10.4 ps (FF) and 18.7 ps (SS)
  behind the top's.
- The top's tree grew deeper with the new views. The tree builder's latencies at SS spread over
  519.6 to 784.7 ps (depth 9 to 18) against 378.6 to 706.7 ps (depth 7 to 15) before, and the
  top's mean arrival rose from 409.4 / 675.2 to 442.8 / 754.2 ps. The launch of a port path
  counts from its reference register and gets no reconvergence credit against the capture, so the
  derates act on both whole clock paths.

The trial slice's views, with the clock pin load of the old ones, gave intake arcs 8 ps (FF) and 16
ps (SS) above the old ones, and the top clocked its pins 14 ps (FF) later against a launch 11 ps
earlier, so its intake ends fell as far with a tree of about the old latency. The pin load can
therefore account at most for the deeper tree's share.

Fix
---

The fix leaves the slices' clock pins at the top without the delay to the middle of their trees
(``cts_block_clock_to_middle 0`` in the top's flow settings, ``runs/trials/top-no-slice-clock-delay.patch``,
which applies to ``6ba9144``). That takes back the second part and keeps the slices within
about the same distance of the top's registers, on the other side: flat timing reads them 9.9 ps
(FF) and 14.8 ps (SS) ahead of the top's. Before repair the intake ends then hold -3.2 ps (FF)
and +29.1 ps (SS) on average, with 1,084 ends under the margin at FF and none at SS.

Results
-------

``top-hold-cause-1`` ran the clock tree, routing, ECO and finish stages of the top with that patch
from the placement of ``top-finish-8``, with the slice of ``slice-finish-4``, then flat timing in all nine
modes and corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-finish-8``
     - ``top-hold-cause-1``
   * - Ends under the hold margin at global routing
     - 2,143
     - 2,026
   * - Hold buffers inserted at global routing
     - 6,194
     - 3,765
   * - Global routes, setup / hold (ps)
     - +27.9 / +4.9
     - +26.7 / +4.4
   * - Congested gcell edges (over the full track count)
     - 124 (0)
     - 134 (0)
   * - Detailed routes, setup / hold (ps)
     - +43.3 / -8.0
     - +33.7 / +1.9
   * - Router violations
     - 0
     - 0
   * - Hold buffers of the ECO
     - 23
     - 206
   * - Finish, setup / hold (ps)
     - +39.1 / +4.2
     - +42.3 / +4.2
   * - Hold buffers at finish (on intake chains)
     - 6,216 (4,569)
     - 3,978 (2,369)
   * - Cells at finish
     - 110,148
     - 107,256
   * - Flat timing, setup / hold at FF, SS, TT (ps)
     - +231.48 / +4.20, +5.03 / +13.16, +152.70 / +8.90
     - +234.02 / +4.22, +23.33 / +13.71, +165.04 / +12.48
   * - Flat hold from the intake, acknowledgment, egress and register ports at FF (ps)
     - 18.49, 18.90, 22.34, 12.32
     - 11.83, 10.28, 11.20, 11.03
   * - Sign-off slack check, setup at SS / hold at FF (ps)
     - +25.5 / +2.4 (``top-rest-2``)
     - +17.7 / +2.0, 63 of 63 items

Flat timing passes in every mode and corner. The port groups' hold in flat timing falls by 7 to 12
ps at FF, since the budgets' reference now lies a little ahead of the top's own registers. Of the
ECO's 206 buffers 151 stand on intake ends that the extracted routes read just under the margin.

Not run
-------

Of the sign-off checks only slack was run on this layout (``signoff run signoff/rtx_top.toml
--only slack``, 97 minutes at two cores). Its worst setup path runs from ``egr_ready[4]`` into a
clock gate. ``make handoff`` and the scan and four-state simulations were not run. The acknowledgment skids' 1,164 buffers were not looked into. The intake table in the
integration notes still gives the arrivals of run ``clock-hold-5``.

Decision
--------

The fix is not taken into this layout. Every top check read on ``top-finish-8`` (record
``runs/2026-12-26-signoff-reruns.rst``) would have to be run again on a new top, and the constraints
audit alone needs about two hours a mode. The fix is the first change for the top's next layout
run, after which the top's checks and flat timing are read again and the integration notes' clock
alignment and intake table are brought up to date with it.
