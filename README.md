# Collective retransmission engine

The engine delivers a switch's reduced results down the reduction tree to eight child ports with
Go-back-N reliability. It is six identical slices (`rtx_slice`), each owning 64 reduction groups
with a 512-entry send window, per-child acknowledgment tables, a timeout scanner and a replay
reader, under a top (`rtx_top`) that holds the multicast crossbar, acknowledgment distribution,
the AHB-Lite register bank on the fabric clock, clock-gate control and test control. It is built
in ASAP7 at 937.5 MHz, with 66 SRAM macros.

![Routed top level: six slices in a column on the west, the crossbar in the east strip](doc/images/rtx_top_routed.png)

The specification, the port and register reference, the integration notes and the design review
table are in [doc/](doc/index.rst). Every run named below has a row in [runs/runs.csv](runs/runs.csv)
and, where it decided something, a record in [runs/](runs/).

## Targets and results

The figures come from the runs named, built from the commit given. The slice's layout has not
changed since `a1a987b`; the top was last rebuilt from the files of `8781673`.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Slice sign-off, all modes (func, shift, mbist) and corners (SS, TT, FF) | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `slice-signoff-2`, `b6ede78` |
| Slice setup slack at SS, 937.5 MHz | 0 ps or more | +33.9 ps | `slice-signoff-2`, `b6ede78` |
| Slice hold slack, worst corner (FF) | 0 ps or more, 4 to 6 ps kept for flat timing | +6.2 ps | `slice-signoff-2`, `b6ede78` |
| Slice static drop at storm power | at most 0.5% (the slice's share of 3% at 1.25 times storm power) | 0.357% VDD, 0.317% VSS | `slice-signoff-2`, `b6ede78` |
| Slice power at storm | recorded | 52.2 mW (46.5 mW in the memories) | `slice-signoff-2`, `b6ede78` |
| Slice routing and layout | no violation | 0 router violations, DRC and LVS pass | `slice-signoff-2`, `b6ede78` |
| Slice cells | about 24,000 planned | 32,935 synthesized, 47,175 placed with scan, tree and repairs | `slice-signoff-2`, `b6ede78` |
| Slice utilization | starts at 54% | 54.4% after scan; placed: 48.7% of the free core, 56.6% with the macros over the core (`scripts/metrics.py`) | `slice-place-1`, `475f23e`; `figures-2`, `8781673` |
| Top setup and hold after routing (flow's figures at SS and FF) | 0 ps or more | +18.7 ps, +7.6 ps, 0 router violations | `top-finish-3`, `8781673` |
| Top sign-off, all modes and corners | SIGNOFF PASS | not signed off: as far as reported at the hand-over, 14 checks pass and 3 are not applicable, size and electrical (port buffers) fail, and crossings, parasitics, slack, corners and DRC fail only on stale pending rows; clocks, sdc, constrained, exceptions, ir, routing and levels had not reported | `top-signoff-1`, `8781673` |
| Top cells at synthesis | at most 1.5 x 36,000 | 57,532 (the sign-off's count) | `top-signoff-1`, `8781673` |
| Top static drop at storm power (sign-off) | at most 1.9% (the top's share) | not reported at the hand-over; 1.88% VDD and 1.83% VSS in the open tools' solver with the slices alone loaded (`top-grid-10`) | `top-signoff-1`, `8781673` |
| Flat timing of both levels, 3 corners x 3 modes | 0 ps or more | setup +21.4 ps (SS func), hold +4.56 ps (FF, `egr_ready[2]` into the crossbar); inside the slices +6.31 ps at FF, as alone | `flat-timing-2`, `8781673` |
| Outline | about twice as tall as wide | 393.9 x 559.4 um, 1.42 | `top-place-10`, `8781673` |
| Channels between slices | at most 12 um | 8.1 um | `figures-2`, `8781673` |
| Egress per child port | 1,000 flits per 1,000 cycles | 1,000 | bench of `top-signoff-1` |
| Intake per slice | 1,000 flits per 1,000 cycles | 1,000 | bench of `top-signoff-1` |
| Acknowledgment merges per slice | 1,000 per 1,000 cycles | 1,000 | bench of `top-signoff-1` |
| Mutants caught at the top | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `top-signoff-1`, `8781673` |
| Mutants caught in the slice | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 | `slice-signoff-2`, `b6ede78` |
| Line and branch coverage | 90% | 100% with two stated exclusions | `top-signoff-1`, `8781673` |
| SLVT share of cells | at most 32% | 14.5% slice, 10.8% top, 13.5% overall (routed) | `figures-2`, `8781673` |
| Idle-to-full standard-cell power | at most 15% | 11.1% (11.6 mW idle, 103.9 mW storm, routed netlists with clock trees, leakage included); on the top built before the scan chain fix | `idle-power-2`, `dd827c6` |
| Summed static drop of top and slice at 1.25 times storm power (own solve, the requirements' SRAM power) | at most 3% | 1.72% (VDD at u_slice0: 6.43 mV top and 3.21 mV slice, times 1.25); the slice's part from its solve on the same slice layout in `ir-sum-1` | `ir-sum-2`, `8781673` |
| Scan shift through every chain | every chain | 4 of 4 in the routed slice, 33 of 33 in the routed top | `figures-2`, `8781673` |

Drop maps of both rails at storm power, drawn by `scripts/ir_map.py` from the own solve of
`ir-sum-2` (each level at its own storm power, the SRAMs at the requirements' figures, worst drop in
each 2 um bin; the top's worst nodes are the points where the solver loads each slice):

![Top level VDD drop](doc/images/ir_rtx_top_vdd.png)
![Top level VSS drop](doc/images/ir_rtx_top_vss.png)
![Slice VDD drop](doc/images/ir_rtx_slice_vdd.png)
![Slice VSS drop](doc/images/ir_rtx_slice_vss.png)

## Closed and open

Closed:

- The specification with its floorplan, clocking, resets and review table, the two Murphi protocol
  models (`make model`: the message protocol explores 2.78 million states in 47 s, the slice
  pipeline 2.83 million in 52 s) and a transaction-level reference model (`model/`).
- The RTL of every unit at full size, the self-checking testbench with its twelve runs and three
  figures, and the mutant and coverage checks at both levels.
- RTL freeze, declared at commit `b6ede78` (see the specification, RTL freeze). Every later RTL
  change names its reason from a report, a review finding or a failing test; coverage runs in the
  integration checks.
- The slice from synthesis to GDS, with routed LEF and a Liberty view for each corner, signed off
  whole in every mode and corner, with its figures recorded in `runs/signoff.csv`.
- The top from synthesis to GDS on the slice's routed views, with no routing violation, and the
  top's own LEF and Liberty views for each corner.
- The top's power grid at full strength: dense M8 and M9 straps, dense M7 over the slices, bumps
  written from the grid by `scripts/power_bumps.py` (record `runs/2026-12-22-top-grid.rst`).
- Flat timing across both levels (`make flat-timing`), the scan shift simulation through every
  chain of both routed levels, the four-state check that no control output is unknown after reset
  (`make scan-sim-slice scan-sim-top xcheck`), and the own figures (`make figures`).
- `make signoff` builds both levels, runs the sign-off command on each, then flat timing, the
  simulations and the figures.

Open:

- The top is not signed off. Its whole run on the files of `8781673` (excerpt in
  `runs/signoff/rtx_top.txt`) had reported 24 of its checks at the hand-over, after 8,312 s; clocks, sdc, constrained, exceptions, ir, routing and levels had not reported. Its misses: the size bar (57,532 cells against 54,000), the
  intake ports with no port buffer (1,584 `res_*` ports wired straight to the slices' pins, no room
  on the west edge), and the rows of `signoff/pending` that the run still held for checks that now
  pass (crossings, parasitics, slack, corners and DRC: every item but the row itself passed); those rows are
  removed. The top's static drop sits at 1.88% and 1.83% in the open tools' solver against 1.9%, with
  no margin, and stays a pending row until the command reports it.
- The outline is 1.42 times as tall as wide, against about 2: the east strip needs 120 um for the
  crossbar's wires, and the slices are wider than planned.
- Global routing's hold repair inserts about 13,000 buffers on the slices' egress paths into the
  crossbar: the crossbar gate's clock tree reads 30 to 50 ps later on global routes than in the tree
  builder's estimate (record `runs/2026-12-22-top-grid.rst`). The clock tree is not rebuilt for it.
- The idle-to-full figure on the final top (`idle-power-3`) gave no figure: the timer's power report
  summed the top's groups to 1.02e13 W in the idle window while its instances sum to 2.10 mW. The
  cause is not known; the 11.1% comes from the build before the scan chain fix.
- The crossing entries for the reset pins in shift and for the scan inputs into the slices are taken
  on their written reasons; the check does not verify them, and shift mode is not searched.
- The own drop figures count the SRAMs at the requirements' 2.0 and 1.2 mW; the sign-off command
  counts each slice at the 52.2 mW of its own run, with its memories' Liberty power.

## Building

You need the sign-off command `signoff`, the four tools named in [tools/](tools/README.rst)
(synthesis, place and route, simulation and equivalence), OpenROAD, KLayout's Python module,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
| --- | --- |
| `make place-slice` | synthesis, floorplan, power grid, scan and placement of the slice |
| `make gds-slice abstract-slice` | clock tree, routing, ECO, finish, GDS and the slice's LEF and Liberty views |
| `make place-top`, `make gds-top abstract-top` | the top through placement, routing, GDS and its LEF and Liberty views, on the slice's routed views |
| `make flat-timing` | setup and hold of both levels read flat, each corner and mode |
| `make figures` | idle-to-full power, SLVT share, slice utilization, the top's floorplan check, the summed drop and its maps |
| `make signoff` | everything above from a clean checkout, then the sign-off command on both levels |
| `make model` | the two Murphi protocol models (installs the Debian package `rumur`) |
| `make check-floorplan` | holds the placed layouts to the floorplan and scan targets |
| `make equiv-slice` | equivalence of the placed slice against the RTL |
| `make early` | early sign-off of both levels |
| `make scan-sim-slice scan-sim-top xcheck` | scan shift and four-state simulations |

The stages hash their inputs, so a stage runs again only when the content of an input changes.
Outputs go to `build/`. Sign-off runs from the repository's root, for example
`signoff run signoff/rtx_slice.toml`.

## Tests

The test command is `.ci/run`. It runs the sign-off command's function checks on both levels
(design, testbench and coverage, and mutants at the top), the slice's flow through placement, the equivalence
check, the floorplan check and its rejection of a bad input, the top's synthesis and the early
sign-off of both levels, and prints the number of steps passed and failed.
