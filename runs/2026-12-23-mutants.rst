Surviving mutants after RTL freeze
==================================

Runs ``mutants-slice-2`` (before) and ``mutants-slice-3`` (after), with ``mutants-top-2``, on the
testbench of commit ``70ba3d3``; the sign-off command's mutant check at 4 cores, same draw.

The slice's check had caught 26 of 30 mutants over all modules and 15 of 20 in control logic,
the top's 30 of 30 and 19 of 20. The bars were met, but each survivor was read against the RTL and
the specification for a behaviour at the ports or registers that a test could show.

Two new checks
--------------

- The config run fills the regions of groups 24 to 39 of slice 0 (four entries for even groups,
  two for odd ones) while each group's child holds its acknowledgments, and expects exactly one
  region of flits out and ``STATUS.INTAKE_HELD`` set, then every flit once the child acknowledges.
  It catches mutant 19 (``rtx_intake.sv:298``, a distance bit of group 26 stuck at 0, so the
  group admits past its region): "group 26 with 4 entries sent 6 flits without an
  acknowledgment".
- The replay run arms group 44, drains it, and after the deadline has passed returns its base to
  the armed number by a ``GROUP_SEQ`` write. One unacknowledged flit must then be replayed no
  earlier than the timeout after it. It catches mutant 100 (``rtx_timeout_scan.sv:131``, disarm
  stuck at 0, so the old deadline fires at once): "replay 60 cycles after the flit, timeout 200";
  the design gives 316 cycles. Sleep is off during this check, since the scanner's time stands
  still while a slice's clock is stopped.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Line and branch coverage
   * - Slice, before
     - 26 of 30
     - 15 of 20
     - 100%
   * - Slice, after
     - 27 of 30
     - 16 of 20
     - 100% (896 lines, 323 branches)
   * - Top, after
     - 30 of 30
     - 19 of 20
     - 100% (1,424 lines, 487 branches)

Survivors without a test
------------------------

These were read against the RTL and the specification. None was proved equivalent: the check's own
proof left them undecided or cut out the memories and tables that they depend on.

- 10, ``rtx_sram_sp256x64.sv:23``, a bank's chip enable stuck at 1: the macro reads while idle. A
  write still needs its write enable, raised only with the chip enable, and every reader takes
  data only in the cycle after its own granted read.
- 15, ``rtx_base_tree.sv:133``, the over-limit flag of child 2 stuck at 0: every stored
  acknowledgment stays between ``base`` and ``next_seq`` (higher ones are dropped, and enabling a
  group writes ``base`` into all eight), so the flag cannot rise from the ports. ``TREE_ERRORS``
  is checked to stay 0.
- 27, ``rtx_intake.sv:260``, a sequence write's update of ``next_seq`` lost in a cycle with an
  admission of the same group: the write is accepted only for a group disabled two cycles
  earlier, and admission needs it enabled.
- 96, ``rtx_replay.sv:114``, an abandoned replay not marked: the reader clears a group that is
  already clear, and the next replay starts one cycle later in the same order, a timing that the
  specification leaves free.
- 97, ``rtx_base_tree.sv:165``, a held row written as a base: its value is never ahead of the
  intake's base, which the intake drops; the extra busy cycle falls while the group is still
  non-empty, so neither ``idle`` nor the BIST start rule sees it.
- 103, ``rtx_slice_regs.sv:151``, the write data register loaded while ``cfg_valid`` is low: the
  bridge sets and holds ``cfg_wdata`` at least two slice cycles before ``cfg_valid``, so both load
  the same value.
- 110, ``rtx_window.sv:50``, the same-entry test inverted: for different entries the write wins
  every conflict (a timing the interface leaves free); for the same entry the read would be stale,
  which needs overlapping regions, a programming fault in the specification.
- Top 107, ``rtx_egress.sv:105``, the replay flag's reset value: the flag clears one cycle earlier,
  while the last replayed flit is in the egress register and leaves before any new flit of the
  group can arrive.

Weaknesses
----------

The region check counts deliveries from the start of the run, so it relies on groups 24 to 39 of
slice 0 being unused earlier in the config run. The scanner's time standing still in sleep is not
stated in the specification's timer section.
