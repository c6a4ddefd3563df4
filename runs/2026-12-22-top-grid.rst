Top power grid for the static drop, and the rebuilt top
========================================================

Runs ``top-grid-0`` to ``top-grid-9`` (power grid only, drop at the slices), then ``top-place-9``
to ``top-finish-2`` (the whole top rebuilt), on the working tree of commit ``8811ebf``, at 8
threads for the layout and 4 for each drop solve.

Cause
-----

The first whole sign-off run of the top read a static drop of 8.03% on VDD and 9.22% on VSS at
storm power, against the top's 1.9%. The worst node of each rail lay at the middle of a slice.
The drop solver of the open tools loads a hardened block partly at one node, at the middle of the
block's supply pins: for VDD that node lies on the slice's middle M6 power strap, 4.7 um from the
nearest M7 crossing, and about 10 mA ran along that 0.288 um strap (42 mV of the 56 mV). The rest
of the drop was the spread from the bumps, 50 um apart, through M8 and M9 straps 1.6 um wide every
25 um (6% of each layer for each rail).

Method
------

Each variant of the grid was built from the top's floorplan with the committed power grid stage
and solved with the open tools' solver, with every slice at 52.17 mW (the slice's own sign-off
power), the bump sources of ``scripts/power_bumps.py`` written again from the variant's grid, and
the layers' sheet and via resistances of the kit's RC settings. The top's own cells were not
loaded. The old grid read 8.02% and 9.20% in this set-up, as the sign-off run did.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 and M9 straps
     - M7 over the slices
     - VDD drop
     - VSS drop
   * - ``top-grid-0``
     - 1.6 um every 25 um
     - die-wide 0.544 um pairs every 10.8 um
     - 8.02%
     - 9.20%
   * - ``top-grid-1``
     - 2.0 um every 6 um
     - die-wide
     - 4.37%
     - 4.42%
   * - ``top-grid-2``
     - 2.0 um every 6 um
     - 0.544 um pairs every 2.7 um
     - 2.33%
     - 2.55%
   * - ``top-grid-3``
     - 2.0 um every 6 um
     - die-wide, the slice's middle between a pair
     - 2.87%
     - 3.80%
   * - ``top-grid-4``
     - 2.0 um every 6 um
     - pairs every 2.7 um, a power strap edge at each slice's middle
     - 2.20%
     - 2.44%
   * - ``top-grid-5``
     - 2.0 um every 6 um
     - pairs every 2.176 um
     - 2.12%
     - 2.37%
   * - ``top-grid-6``
     - 2.0 um every 6 um
     - as ``top-grid-4``, and die-wide pairs every 5.4 um
     - 2.20%
     - 2.44%
   * - ``top-grid-7``
     - 0.48 um every 1.04 um
     - pairs every 2.176 um
     - 1.62%
     - 2.08%
   * - ``top-grid-8``
     - 0.48 um every 1.04 um
     - pairs every 2.176 um, the slice's middle between a pair
     - 1.85%
     - 1.99%
   * - ``top-grid-9``
     - 0.48 um every 1.04 um
     - pairs every 2.176 um, a ground strap over each slice's middle
     - 1.88%
     - 1.83%

With bumps every 12 um in place of 50 um, ``top-grid-4`` read 0.98% and 1.17%: about half of the
drop is the spread from the bumps, which the denser M8 and M9 straps of ``top-grid-7`` cut. M8 and
M9 carry no signals; straps under 0.5 um need only 0.04 um of spacing, where 2 um straps need 1 um.
Die-wide M7 density matters little (``top-grid-6``), so M7 stays as it was outside the slices, where
the east strip routes on it. The top routed 283 M7 segments over the slices before, so the dense M7
straps there cost little.

The committed grid is ``top-grid-9``. The grid also keeps a macro halo clear round each slice, so
the channels' M5 straps end 1.3 um short of the slices' south-edge pins, where a VSS strap had left
2 spacing violations at ``u_slice3`` ``cfg_wdata`` pins.

Rebuilt top
-----------

The RTL fix of the fabric reset synchronizer (commit ``b6ede78``) and the grid above rebuilt the
whole top, from synthesis on.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or violations
   * - ``top-place-9``
     - placement
     - 103,964
     - -45.9
     -
     -
   * - ``top-cts-2``
     - clock tree
     - 101,284
     - +32.6
     - +5.1
     -
   * - ``top-groute-3``
     - global route
     - 114,730
     - -1.5
     - +7.5
     - 332 gcell edges one track over the held-back capacity
   * - ``top-route-2``
     - detailed route
     - 114,730
     - +29.8
     - +6.6
     - 0 violations
   * - ``top-finish-2``
     - finish
     - 114,730
     - +29.8
     - +6.6
     - 0 violations

Global routing's hold repair again inserted 13,452 buffers (11,597 in its last pass) on the paths
from the slices' egress pins to the crossbar, which read +5.1 ps after the clock tree. A session
that reopened the clock tree stage and timed it on global routes (``top-groute-3h``) read hold at
-28.2 ps at FF before any repair, from ``u_slice1/egr_group[4]`` to
``u_crossbar.slice_entry[1][3][276]``: the crossbar gate's tree, 8,268 loads over seven levels in
the east strip, reaches its registers at 519.8 ps on global routes, where the clock tree's own
estimate had balanced it against the slices' clock pins (256.9 ps, plus the slice's 196 ps to its
egress pins). The tree's wires read 30 to 50 ps slower per path on global routes than in the tree
builder's estimate, so the repair delays the data instead. The buffers are left in place; the clock
tree is not rebuilt in this run.

Root gate enable paths at finish, against a cycle less the gate's insertion delay, at SS: 308.3 to
500.0 ps for the six slice gates and 221.0 ps for the crossbar's gate
(``build/rtx_top/reports/finish_root_gates.rpt``).

The same solver on the rebuilt top's grid, with only the slices loaded, read 1.88% on VDD and 1.83%
on VSS (``top-grid-10``), a margin of 0.02% to 0.07% under the top's 1.9%, before the top's own
cells add their share.

Fabric chain end and the last rebuild
-------------------------------------

The rebuilt top's first whole sign-off run found the fabric scan chain ending on
``u_ahb_regs.u_irq_sync.stage[0][5]``, a synchronizer's first stage, which then fed ``scan_out[32]``.
The scan stage's rule against it compared the escaped instance names (``stage\[0\]``) with the
pattern and never fired. With the names matched unescaped and the last flop that is no first stage
moved to the end (commit ``8781673``), the chain ends on ``u_ahb_regs.u_irq_sync.stage[1][3]``, and
the slice's chains stay as they were (the slice's scan checkpoint is unchanged).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow or violations
   * - ``top-place-10``
     - placement
     - 105,374
     - +21.1
     -
     -
   * - ``top-cts-3``
     - clock tree
     - 101,662
     - +50.3
     - +4.0
     -
   * - ``top-groute-4``
     - global route
     - 115,424
     - -5.3
     - -0.6
     - 366 gcell edges one track over the held-back capacity
   * - ``top-route-3``
     - detailed route
     - 115,424
     - +18.7
     - +0.9
     - 0 violations
   * - ``top-eco-3``
     - ECO
     - 115,759
     - +18.7
     - +7.6
     - 0 violations, 359 cells changed
   * - ``top-finish-3``
     - finish
     - 115,759
     - +18.7
     - +7.6
     - 0 violations

Global routing's hold repair inserted 13,826 buffers in this build.

Root gate enable paths at finish of ``top-finish-3``, against a cycle less the gate's insertion
delay, at SS: 175.9 to 427.6 ps for the six slice gates and 172.4 ps for the crossbar's gate.
