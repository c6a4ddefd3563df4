Sign-off checks of the repaired top
===================================

Runs ``top-rest-2``, ``top-rest-3``, ``top-exc-1``, ``top-hold-trial-1``, ``top-hold-trial-2`` and
``figures-8``. The sign-off command read the top of ``top-finish-8`` (layout of ``19e6e9e``, files of
``02b5c5d``, which change no layout input) check group by check group, with the slice's whole run
``slice-whole-6`` linked for the checks that read it. No whole top run was started, for the reason
given under Exceptions audit.

Slack, power and DRC
--------------------

``top-rest-2`` (``--only parasitics,electrical,slack,corners,clocks,routing,power,levels,goals,drc,ir
-j 8``, from 16:23) passed six checks and was stopped by hand at 19:12:

.. code-block:: text

   PASS  power        4 of 4 items passed, 6879 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each rtx_slice counts with the 35.16 mW of its own run
   PASS  drc          3 of 3 items passed, 7978 s
           note: the deck ran on 483 of the die's 2415 windows; --seed draws others
           note: 889015 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  parasitics   3 of 3 items passed, 8359 s
   PASS  electrical   19 of 19 items passed, 8360 s
   PASS  slack        63 of 63 items passed, 8367 s
           note: timed by the project's Liberty views as given, not flat: rtx_slice
   PASS  corners      14 of 14 items passed, 8367 s

The worst slacks in the command's reports, read from each mode's and corner's ``setup.rpt`` and
``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, mbist
     - +25.5
     - +165.8
     - +239.8
     - +9.9
     - +11.4
     - +2.4
   * - shift
     - +287.0
     - +515.1
     - +635.1
     - +9.9
     - +11.4
     - +2.4

Setup is worst from ``ack_valid[3]`` into ``u_ack_dist.skid_write_pointer[3]``, as in flat timing
(``flat-timing-7``, +5.03 ps with the slices flat), and hold between two bits of
``u_crossbar.port_write_pointer[0]``. The hold figure is 1.8 ps below the flow's +4.2 ps.

The run then started the audit of the constraints that the check ``exceptions`` makes, though that
check was not asked for (``timing/func/SS/audit.tcl``, from 18:50, on one thread). While it ran, the
command started none of its other layout jobs: the drop check's script was written at 18:48 and had
not started at 19:12. The run was stopped there, so ``clocks``, ``routing``, ``levels``, ``goals``
and ``ir`` were not read by it.

Routing, drop, levels and goals
-------------------------------

``top-rest-3`` (``--only routing,ir,levels,goals,bench --record -j 8``, from 19:12, ended 21:56
with SIGNOFF FAIL):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 817 s
   PASS  routing      6 of 6 items passed, 9383 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  ir           2 of 3 items passed, 10076 s
           fail pending/*: nothing fails under the pending row rtx_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 6615 points of power.sources; VSS at the 6552 points of power.sources
   FAIL  levels       0 of 1 items passed, 0 s
           fail rtx_slice: build/signoff/rtx_slice/report.json says PASS, but changed since: rtl/rtx_cfg_bridge.sv
   ERROR goals        3 of 4 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; it has bench_ack_merges_per_kcycle, ...

The drop passes, so the row ``rtx_top:ir`` is removed from ``signoff/pending``. ``levels`` fails
because the slice's whole run ``slice-whole-6`` was made on the files of ``debb967``, and the
slice's bench, which runs the slice inside the top's testbench, reads ``rtl/rtx_cfg_bridge.sv``,
changed since by the BIST start mend, and ``tb/rtx_tb.sv`` and its run list, changed since by
the extended ``bist_refused`` run and ``bist_hreset``. The slice's layout inputs did not
change, but its whole run must be made again on the present files, about 1.5 hours, which did not
fit before landing. ``goals`` reads the die area from the size check, which this run left out; the
three throughput goals pass at 1,000. ``--record`` rewrote only ``wire_length_um`` in
``runs/signoff.csv``, whose other ``rtx_top`` rows stay from earlier runs.

The drop check's solve read VDD 3.46 mV (0.49%) and VSS 5.40 mV (0.77%) of 0.7 V at 252 mW, against
the top's share of 1.9%. The maps ``doc/images/ir_rtx_top_vdd.png`` and ``ir_rtx_top_vss.png`` are
drawn from its voltage files with ``scripts/ir_map.py``. The command models each slice as one node,
and its worst VSS node is ``u_slice3``. The first outline's 2.07% is no longer seen.

The routing check ran the router's own rule check on the routes read back, in strips across the
die, at a gcell grid of 2.43 um and again at 3.0 um (tiles 17 and 21 in its folder). The strips
west of x = 206 um had no marker at either grid. Those over the crossbar had 10 to 113 markers each
(minimum width, spacing, end-of-line and corner spacing), at other places for each grid, and the
check passed with all its items. The flow's own check after the ECO had found no violation.

Exceptions audit
----------------

``top-exc-1`` (``--only exceptions,constrained,sdc -j 4``, from 16:26, beside the runs above)
measured how long the audit takes on this layout. The command first timed the nine modes and
corners one after another on one thread, about ten minutes each (16:30 to 18:02). The audit of
func at SS then ran from 18:02 to 20:01 on one thread, that of shift at SS from 20:02 to 22:01, and
that of mbist at SS from 22:02. The run was stopped for landing during the mbist audit, so
exceptions, constrained and sdc gave no verdict on this layout.

A whole run would take these 7.5 hours for the exceptions check alone, after the checks that it
waits for, so it cannot end inside an eight-hour working session with its landing. Each group of
checks was therefore run alone.

Hold buffers
------------

The repaired top needs 6,194 hold buffers at global routing against 2,592 for the top of
``9d4b105``. Two layout trials on the top of ``9d4b105`` (its placed database, rebuilt earlier
at four threads, ``top-route-7``) ran the clock tree and global routing stages again:

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Threads
     - Tree latency at SS (ps)
     - Tree depth
     - Hold ends before repair
     - Hold buffers
   * - ``top-route-7``
     - before the repairs
     - 4
     - 378.6 to 706.7
     - 7 to 15
     - 1,325
     - 2,592
   * - ``top-hold-trial-1``
     - before the repairs
     - 8
     - 378.6 to 706.7
     - 7 to 15
     - 1,325
     - 2,592
   * - ``top-hold-trial-2``
     - repaired (``slice-finish-4``)
     - 8
     - 514.6 to 789.1
     - 11 to 18
     - 2,098
     - 5,973
   * - ``top-finish-8``
     - repaired
     - 8
     - 519.6 to 784.7
     - 9 to 18
     - 2,143
     - 6,194

In ``top-hold-trial-2`` only the three Liberty files were swapped; the database keeps the old
slice's LEF, and the stage stopped after hold repair on one gcell edge over its full track count.
The thread count changes nothing, and the repaired slice's Liberty views alone bring the rise. In
those views the slice's clock pin loads 10.49 fF against 1.20 fF, and the slice's own clock path is
shorter (186.7 to 288.9 ps at SS against 212.4 to 342.8). The slice's root clock buffer now stands
about 51 um west and 30 um north of its clock pin, where the tree builder placed it, and the pin's
wire to it carries the load. The tree builder answers with a deeper top tree, the top's registers are
clocked about 35 ps later at FF (insertion 437.8 against 402.1 ps), and each path from an input port,
whose budget is set at the mean arrival, needs that much more hold delay. Holding the slice's root
buffer at its clock pin may bring the count back. That needs both levels laid out and signed off
again, and was not tried.

Own figures
-----------

``figures-8`` ran the parts of ``make figures`` that ``figures-7`` had not ended, by hand at four
threads, with the power simulator built by ``figures-7`` from the same netlists:

.. code-block:: text

   idle_power: idle 11.102 mW, storm 101.430 mW, ratio 10.9% against 15%: PASS
   ir_drop: worst summed drop 1.37% of 0.7 V at 1.25 times storm power, at most 3%: PASS

At four threads the power analysis of the top read infinite internal power on its clock buffers
(2e6 W each when every instance was listed, while the same buffer listed alone read 5.7 uW), and
``scripts/idle_power.py`` stopped on the unreadable report. At one thread the same activity gave
59.5 mW for the top's storm window in the same time, so the script now runs the power analysis on
one thread. The drop solve's power reports at four threads matched these figures (59.4 mW for the
top at storm).
