Sign-off reruns on the repaired layout
======================================

Runs ``slice-whole-7``, ``top-levels-1``, ``top-goals-1``, ``top-func-1``, ``top-shift-1``,
``top-mbist-1``, ``top-func-2``, ``top-shift-2``, ``top-mbist-2``, ``handoff-2``, ``top-hold-trial-3``, ``formal-7`` and ``ci-12``. The sign-off and
hand-off runs read the layouts of ``top-finish-8`` and of the slice behind it (layout of
``19e6e9e``), built again from the files of ``6ba9144``; no layout stage reran, since no layout
input has changed.

Slice whole run
---------------

``slice-whole-7`` (``signoff run signoff/rtx_slice.toml --record``, 23:44 to 00:39) is the
slice's whole run on the present files, which the top's ``levels`` check asked for after the
bridge's BIST start mend, the extended ``bist_refused`` run and the new ``bist_hreset`` run had
changed the slice bench's files. It ended in SIGNOFF PASS with 28 checks passed and 6 not
applicable, and every figure it wrote to ``runs/signoff.csv`` equals that of ``slice-whole-6``, so
the file is unchanged. The excerpt in ``runs/signoff/rtx_slice.txt`` now comes from this run.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1979 s
   PASS  gatesim      24 of 24 items passed, 2377 s
   PASS  mutants      2 of 2 items passed, 2515 s
   PASS  ir           2 of 2 items passed, 3060 s
   SIGNOFF PASS rtx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice-whole-6`` (files of ``debb967``)
     - ``slice-whole-7`` (files of ``6ba9144``)
   * - Setup, hold (SS, worst corner)
     - +52.3 ps, +11.3 ps
     - +52.3 ps, +11.3 ps
   * - Drop VDD, VSS
     - 0.334%, 0.333%
     - 0.334%, 0.333%
   * - Power at storm
     - 35.16 mW
     - 35.16 mW
   * - Mutants caught
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20, the same survivors (10, 15, 27, 98, 99, 105)
   * - Bench, coverage
     - 15 of 15, 6 of 6
     - 15 of 15, 6 of 6

Top levels and goals
--------------------

With ``build/signoff/rtx_slice`` holding ``slice-whole-7``, ``top-levels-1`` (``--only
levels,goals,size -j 4``) passed ``levels`` (1 of 1) and ``size`` (2 of 2, 59,153 cells at
synthesis). Its ``goals`` check gave ERROR, 0 of 4, since it reads the bench's throughput and the
die area, which only the bench and placement checks measure. ``top-goals-1`` (``--only
goals,bench,placement,grid,structure -j 4``, 23 minutes) passed all five checks: ``goals`` 4 of 4
with the die at 234,310 um² and each throughput figure at 1,000, ``bench`` 16 of 16, ``placement``
4 of 4, ``grid`` 7 of 7 and ``structure`` 7 of 7.

Constraints audit mode by mode
------------------------------

The constraints audit of the exceptions check, which the clocks check triggers too, traces every
one of the top's 4,220 ports before and after the path exceptions, on one thread. A whole run times
the nine modes and corners first and starts no other layout job while an audit runs. To read the
audit on this layout within a working session, each mode was run alone, side by side, from a copy of
``signoff/rtx_top.toml`` with the other two ``[[mode]]`` tables removed and ``name = "rtx_top"``
added (not committed), with ``--only exceptions,clocks,constrained,sdc`` and an output folder of its
own.

``top-func-1`` and ``top-shift-1`` each timed their three corners in about 40 minutes and then ran
the audit at SS. Both ran out at the limit of 120 minutes that ``patience = 2`` gives, with all
four checks at ERROR:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 9815 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see /var/cache/so-top-func1/timing/func/SS/audit.log

The func audit had traced all 4,220 ports before the exceptions and 3,494 after them, and the shift
audit 4,220 and 3,733. In ``top-exc-1`` the func audit had ended in 119 minutes with less beside it.
``top-mbist-1`` was stopped by hand 77 minutes into its audit. The top's configuration now
multiplies every time-out by four, and the three modes were started again with that setting
(``top-func-2``, ``top-mbist-2`` from 02:31, ``top-shift-2`` from 02:43). Their audits took
about two and a half hours each, side by side, and all three ended between 05:44 and 05:50.

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
     - mbist
   * - exceptions
     - PASS, 3 of 3
     - PASS, 3 of 3
     - PASS, 3 of 3
   * - clocks
     - PASS, 8 of 8
     - PASS, 8 of 8
     - PASS, 8 of 8
   * - constrained
     - FAIL, 10 of 12
     - FAIL, 11 of 12
     - FAIL, 10 of 12
   * - sdc
     - FAIL, 11 of 12
     - FAIL, 9 of 12
     - FAIL, 11 of 12

Every failing item compares the modes with each other, and a copy that holds one mode cannot meet
it:

.. code-block:: text

   fail inputs: 33 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_in[0], ...
   fail held: 2 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en, test_mode
   fail unmatched: 4 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] mbist matches no mode, ...
   fail target/clk: 10 ns (at most 1.0667), the shortest period of any mode, against the design's target_ns

The scan inputs are timed in shift and cut in the other two modes, ``scan_en`` and ``test_mode``
take both values across the three modes, each limit names a mode that the copy left out, and the
shortest period of the three modes is the functional one. That reading is not a verdict: these
items are judged only in a run that holds all three modes, and none was made on this layout. Every
other item of the four checks passed in every mode. The func audit counted 41,531 timed endpoints
and 10 exceptions over 362 endpoints, the shift audit 41,597 and 8 over 296.

Hand-off views
--------------

``handoff-2`` (``make THREADS=4 handoff``, 311 s) wrote the 41 views of both levels and their
manifest from ``6ba9144``. Both LEFs match their layouts (slice 841 pins, top 4,237), and every
Liberty view has setup and hold arcs on the scan inputs and clock-to-output arcs on the scan
outputs. The top's shift timing at the 24 scan inputs of the six slices:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
     - ``handoff-1`` hold (layout before the repairs)
   * - SS
     - +4,156.7 ps
     - +82.6 ps
     - +48.0 ps
   * - TT
     - +4,770.4 ps
     - +41.3 ps
     - +25.7 ps
   * - FF
     - +5,107.5 ps
     - +19.9 ps
     - +13.1 ps

Top hold buffers
----------------

The top's hold repair on global routes inserts 6,194 buffers on this layout against 2,592 on the
layout before the repairs. ``top-hold-trial-2`` had tied the rise to the repaired slice's Liberty
views, whose clock pin loads 10.49 fF against 1.20 fF, because the slice's root clock buffer stands
about 81 um of trunk from the pin. ``top-hold-trial-3`` tested that cause. A buffer placed at the
slice's clock port right after the tree is built (``runs/trials/slice-clock-port-buffer.patch``,
which applies to ``6ba9144`` and is not taken) brings the pin to 1.34, 1.43 and 1.57 fF at SS, TT
and FF. The slice's clock latencies grow by 18 to 34 ps, and its setup and hold end at +27.6 and
+9.4 ps against +45.0 and +12.6, with no router violation. The top, laid out again from its
floorplan on these views at 4 threads, still repairs 2,157 hold ends with 6,594 buffers, and 6,612
hold buffers stand at finish against 6,216. About 1,300 of the repair's chains end at the slices'
``res_data`` pins in both layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present views
     - Buffer at the slice's clock port
   * - Slice clock pin, SS
     - 10.49 fF
     - 1.34 fF
   * - Top hold ends before repair, WNS
     - 2,143, -108.4 ps
     - 2,157, -114.3 ps
   * - Hold buffers from the repair
     - 6,194
     - 6,594
   * - Top setup and hold at finish
     - +39.1 ps, +4.2 ps
     - +25.0 ps, +4.3 ps
   * - Top tree depth
     - 9 to 18
     - 9 to 20

The old slice's views are close to the trial's in pin load, clock latency (131 and 173 ps at FF)
and ``res_data`` hold arcs (103 against 111 ps on average at FF), yet gave 2,592 buffers. So the
pin load is not the cause, and the trial was not taken.

The cause was then found in the intake ends' hold budget, and the top's clock delay at the slices'
pins is the part that the flow can take back (record ``runs/2026-12-26-top-hold-cause.rst``).

Formal run
----------

``formal-7`` ran ``make formal`` on ``d12f1ff`` in 591 s beside the audits: 22 of 22 verdicts as
expected and exit status 0, as in ``formal-6`` (record ``runs/2026-12-26-tree-proof.rst``).

Not run
-------

No whole top run was made. The constraints audit alone takes about two hours a mode on one thread,
and the command starts no other layout job while it runs, so a whole top run does not end within a
working session. The constrained and sdc checks were read only in one-mode copies, where the items
that compare modes fail, and the record check was not run. ``.ci/run`` ran on ``d12f1ff`` beside the audits
(``ci-12``): 9 passed, 0 failed in 2,785 s.
