Decap fill and the top's whole sign-off run
============================================

Runs ``top-finish-9``, ``top-whole-3``, ``flat-timing-8``, ``handoff-3`` and ``figures-9``, on the
files of ``c625263``. The slice's layout did not change, so ``slice-whole-7`` stands for it.

Cause
-----

No whole run of the top had ended within a working session. ``top-whole-2`` was stopped after
19,560 s with the constraints audit of one mode ended, and the runs of each check alone showed the
pattern: the nine modes and corners were timed one after another (about ten minutes each), and
then each mode's constraints audit ran alone for about two hours. The sign-off command runs its
layout jobs side by side only while its memory estimate fits the machine, and that estimate grows
with the layout database that it builds from the DEF. The top's database was 0.77 GB, so every
such job ran alone.

The database held 2,846,755 instances, of which 2,736,607 were fill. The top's east strip and the
channels are mostly empty rows (13,741 um² of cells and 135,679 um² of slices on a core of
233,571 um²), and the widest plain filler of the kit is two sites wide.

Fix
---

The top's rows are now filled with decap cells first, from ten sites wide down to one, and then
with the two plain fillers, with each Vt's implant (``flow/rtx_top/config.tcl``). The slice keeps
its plain fillers, since its database is small. Placement, the clock tree, routing and the ECO
were built again at eight threads and are byte-equal to ``top-finish-8`` (SHA-256 of
``place.odb``, ``cts.odb``, ``route.odb``, ``eco.odb`` and ``finish.v``), so only the fill and
what is drawn from it changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-finish-8`` (``19e6e9e``)
     - ``top-finish-9`` (``c625263``)
   * - Fill cells
     - 2,736,607
     - 346,635 (216,525 of them ten sites wide)
   * - Finished database, DEF, GDS
     - 0.90 GB, 0.45 GB, 0.51 GB
     - 0.34 GB, 0.24 GB, 0.34 GB
   * - Database built by the sign-off command
     - 0.77 GB
     - 0.24 GB
   * - Layout jobs of the command side by side
     - one
     - four (the nine timing runs from 07:16 to 07:59, the three audits together from 08:00)
   * - Router violations after fill
     - 0
     - 0
   * - Flow's setup and hold after extraction (SS, FF)
     - +39.1 ps, +4.2 ps
     - +37.6 ps, +4.2 ps
   * - Hold buffers, cells without blocks, taps and fill
     - 6,216, 94,455
     - 6,216, 94,455

The decap cells carry metal on M1, which the extraction counts: the first net of the SPEF, for
example, reads 0.649 fF against 0.642 fF. That costs the flow's setup 1.5 ps. The sign-off DRC on
its 483 windows passes and counts the same 889,015 markers in the rules that stock blocks break as
before the change.

Whole run
---------

``top-whole-3`` (``signoff run signoff/rtx_top.toml --record -j 14``, 07:12 to 11:51, with
``slice-whole-7`` linked) ended in SIGNOFF PASS: 29 checks passed and 5 were not applicable
(frozen, antenna, rebuilt, faults and record, which wrote its 16 figures to ``runs/signoff.csv``).
It took 16,703 s. The three constraints audits ran side by side from 08:00 to about 11:07, and the
routing check's tiles, which wait for a free slot, ended the run. The full excerpt is in
``runs/signoff/rtx_top.txt``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2863 s
   PASS  drc          3 of 3 items passed, 6382 s
           note: 889015 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 9719 s
   PASS  exceptions   3 of 3 items passed, 14082 s
   PASS  clocks       24 of 24 items passed, 14083 s
   PASS  constrained  26 of 26 items passed, 14085 s
   PASS  sdc          30 of 30 items passed, 14094 s
   PASS  lvs          7 of 7 items passed, 14891 s
   PASS  routing      6 of 6 items passed, 16703 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rtx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Checks run alone on ``top-finish-8``
     - ``top-whole-3`` on ``top-finish-9``
   * - Setup, hold (worst mode and corner)
     - +25.5 ps SS, +2.4 ps FF (``top-rest-2``)
     - +25.5 ps SS (``ack_valid[3]`` into the skid's write pointer), +2.4 ps FF (the crossbar's
       port write pointer)
   * - Drop VDD, VSS
     - 0.49%, 0.77% (``top-rest-3``)
     - 0.49%, 0.77%
   * - Power at storm (TT, slices at 35.16 mW each)
     - not recorded
     - 252.4 mW
   * - Mutants caught
     - 30 of 30, 19 of 20 (``ci-12``)
     - 30 of 30, 19 of 20 (survivor 109)
   * - Timed endpoints, exceptions, excepted endpoints
     - 41,531, 41,597 and 41,531 in the one-mode copies
     - 124,659, 12, 1,020

The checks that compare the modes, which the one-mode copies of the configuration could not meet,
pass in this run: ``constrained`` 26 of 26 and ``sdc`` 30 of 30.

Other runs on this layout
-------------------------

- ``flat-timing-8`` (``make flat-timing``): all nine modes and corners pass. Setup +4.78 ps at SS
  (+5.03 on ``top-finish-8``), hold +13.73 SS, +9.05 TT and +4.22 FF ps, inside the slices +12.64 ps
  at FF, and from the acknowledgment inputs +18.11 ps at FF.
- ``handoff-3`` (``make THREADS=4 handoff``, 184 s): 41 files, both LEFs match their layouts, and
  the shift timing into the 24 slice scan inputs reads worst setup +4,151.8 ps (SS) and worst hold
  +82.3 SS, +41.8 TT and +19.7 FF ps.
- ``figures-9`` (the parts of ``make figures`` by hand, idle power at one thread, 12,703 s):
  idle 11.102 mW and storm 101.430 mW, a ratio of 10.9%; SLVT 4.2% of the slice's cells, 16.7% of
  the top's own and 7.7% overall; the summed drop at 1.25 times storm power at most 1.37% (VSS,
  ``u_slice2`` and ``u_slice3``). All equal ``figures-8``, since the power and drop scripts estimate
  parasitics from placement, which did not change. Only the top's own solve moved, to 0.46% on VDD
  (3.21 mV at a clock buffer) against 0.44%, with 0.52% on VSS as before. The picture ``doc/images/rtx_top_routed.png`` was drawn again from this
  layout.

Not run
-------

The slice's layout and views did not change, so its whole run was not repeated. ``make signoff``
from a clean checkout and the top's ``--release`` run were not made.
