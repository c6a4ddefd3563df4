The top's bump table and make signoff
=====================================

Runs ``bumps-1``, ``slice-finish-5``, ``top-finish-10``, ``slice-whole-8``, ``top-ir-4``,
``figures-10``, ``flat-timing-9``, ``scan-slice-2``, ``scan-top-2``, ``xcheck-6``.

Fault
-----

``make signoff`` on a clean checkout of ``588b4fe`` ran every part and failed on one:
``signoff: failed: bumps``. That part writes the bump sources of the top's drop check from the
top's placed layout with ``scripts/power_bumps.py`` and compares them with the committed
``signoff/rtx_top.power.toml``, its first line (the command) aside.

Cause
-----

Both levels were built again into an empty build folder (``slice-finish-5``, ``top-finish-10``).
Their final slack, cell and fill counts equal those of ``slice-finish-4`` and ``top-finish-9``.
The table written from this top differs from the committed one in 126 lines: seven VSS pads lose
the M9 strap at x = 63.40 um and seven others take the one at x = 128.92 um, 63 points each way.
The VDD points
and the point counts (6,615 VDD, 6,552 VSS) are the same.

The committed table was written at ``209a03b`` and not again since. A clean clone of ``209a03b``
was built through its power grid (``bumps-1``): its slice is 217.890 um wide at 32,946 synthesis
cells, its die 342.252 um wide, and the table written from that layout equals the committed one
line for line after the first. The slice's width follows its cell area at the planned utilization,
and the top's die follows the slice's width. The repaired RTL gives the slice 33,093 cells and a
width of 218.106 um, so the die is 342.468 um wide, the bump grid, which is centred between
straps and on the die, starts at x = 21.220 um instead of 21.140 um, and two of the seven pad
columns meet a different edge strap. The sign-off command's drop check had passed on the old
points, since every one of them still lies on a strap of its rail.

Fix
---

- ``b5ffea3``: the table is written again with its committed command from the present layout, and
  the specification gives the present die.
- ``cf05cde``: ``make check-bumps`` writes the table from the top's placed layout and fails, naming
  the command, when the committed one differs; ``make signoff`` runs it in place of its own
  comparison. ``make check-bumps-fails`` feeds it the committed table with its first point moved
  to x = 0 um (``tests/cases/power_table_moved_point.sed``) and passes only if the check fails
  there. ``.ci/run`` runs both after the top's floorplan check. On the stale table of ``588b4fe``
  the check failed with the 126-line difference above; on the new table it passes.

Runs on the new table
---------------------

- ``slice-whole-8``: ``signoff run signoff/rtx_slice.toml`` in 1,688 s. SIGNOFF PASS, 29 passed,
  5 not applicable (frozen, antenna, rebuilt, levels, faults); record 17 of 17 against
  ``runs/signoff.csv``. Setup +52.3 ps, hold +11.3 ps and 35.165 mW, as ``slice-whole-7``.
- ``top-ir-4``: ``signoff run signoff/rtx_top.toml --only power,ir,levels --record`` at ``-j 8``
  in 4,784 s. Power 4 of 4 (252.41 mW), levels 1 of 1, and ir 2 of 2 at the table's 6,615 and
  6,552 points:

  .. list-table::
     :header-rows: 1

     * - Rail
       - ``top-whole-3`` (table of ``209a03b``)
       - ``top-ir-4`` (table of ``b5ffea3``)
     * - VDD
       - 0.49%, 3.45 mV
       - 0.49286%, 3.45 mV at ``clkbuf_4_1__f_clk``
     * - VSS
       - 0.77%, 5.36 mV
       - 0.764%, 5.35 mV at ``u_slice2``

  The drop figures are not among those that ``--record`` keeps; it rewrote ``power_mw`` with the
  same value. The top's drop maps in ``doc/images`` were drawn again from this run's voltage files.
- ``figures-10`` (``make THREADS=4 figures``, 5,223 s): every part ran and passed. Idle-to-full
  10.9%, SLVT 7.7% overall, the summed drop at most 1.37% (VSS, ``u_slice2`` and ``u_slice3``), and
  the top's own solve 0.46% on VDD and 0.52% on VSS, all as ``figures-9``.
- ``flat-timing-9``: all nine modes and corners pass, setup +4.78 ps at SS and hold +4.22 ps at FF,
  as ``flat-timing-8``. ``scan-slice-2`` (4 of 4 chains), ``scan-top-2`` (33 of 33) and
  ``xcheck-6`` pass.
