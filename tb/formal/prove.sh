#!/usr/bin/env bash
# Formal checks of the replay rules, the bridge and the surviving mutants

set -u
cd "$(dirname "$0")/../.."

mkdir -p build
out="$(realpath build)/formal"
passed=0
failed=0
failures=()

for command in sby yosys yosys-abc patch; do
  command -v "${command}" > /dev/null || { echo "formal: missing command ${command}"; exit 1; }
done
rm -rf "${out}"
mkdir -p "${out}"

# Build a module from an RTL file and a patch: RTL file, patch, output
make_module() {
  mkdir -p "$(dirname "$3")"
  if ! patch -s -o "$3" "$1" "$2"; then
    echo "formal: ${2} does not apply to ${1}"
    exit 1
  fi
}

# Build a module from an RTL file and a patch taken back: RTL file, patch, output
revert_module() {
  mkdir -p "$(dirname "$3")"
  if ! patch -s -R -o "$3" "$1" "$2"; then
    echo "formal: ${2} does not take back from ${1}"
    exit 1
  fi
}

# Count a verdict against the expected one: name, expected, verdict
judge() {
  if [ "$2" = "$3" ]; then
    passed=$((passed + 1))
    echo "formal: $1: $3 as expected"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "formal: $1: $3, expected $2"
  fi
}

# Run one task of a proof: file, task, expected verdict, time limit in seconds
# Anything but a clean PASS or FAIL, such as an error or a time-out, counts as ERROR.
prove() {
  local name="$1${2:+_$2}"
  local log="${out}/${name}.log"
  echo "formal: running ${name}"
  timeout "${4:-3600}" sby -f -d "${out}/${name}" "tb/formal/$1.sby" $2 > "${log}" 2>&1
  local verdict
  verdict=$(sed -n 's/.*DONE (\(PASS\|FAIL\), rc=.*/\1/p' "${log}" | tail -1)
  judge "${name}" "$3" "${verdict:-ERROR}"
}

# Sequential equivalence of the intake and its mutant: restriction, expected verdict
# With the register port's rule the miter must prove equal; without it a bounded search must
# find the difference.
intake() {
  local name="intake_restrict_$1"
  local log="${out}/${name}.log"
  echo "formal: running ${name}"
  yosys -q -l "${out}/${name}.yosys.log" -p "read_slang rtl/rtx_pkg.sv rtl/rtx_intake.sv \
    ${out}/mutants/rtx_intake_mutant.sv tb/formal/intake_miter.sv --top intake_miter -G RESTRICT=$1; \
    prep -top intake_miter; flatten; memory_map; opt -full; techmap; opt -fast; setundef -zero -init; \
    setundef -undriven -anyseq; setundef -zero; dffunmap; opt_clean; aigmap; \
    write_aiger -zinit ${out}/${name}.aig" > /dev/null 2>&1
  local search="dprove"
  if [ "$1" = 0 ]; then
    search="bmc3 -F 30"
  fi
  timeout 3600 yosys-abc -c "read_aiger ${out}/${name}.aig; ${search}" > "${log}" 2>&1
  local verdict=ERROR
  if grep -q "Networks are equivalent" "${log}"; then
    verdict=PASS
  elif grep -q "was asserted in frame\|Networks are NOT EQUIVALENT" "${log}"; then
    verdict=FAIL
  fi
  judge "${name}" "$2" "${verdict}"
}

# Mutant modules and faulty inputs
make_module rtl/rtx_slice_regs.sv tests/cases/mutant_slice_regs_wdata.patch "${out}/mutants/rtx_slice_regs_mutant.sv"
make_module rtl/rtx_window.sv tests/cases/mutant_window_lane_enable.patch "${out}/mutants/rtx_window_mutant.sv"
make_module rtl/rtx_intake.sv tests/cases/mutant_intake_sequence_write.patch "${out}/mutants/rtx_intake_mutant.sv"
make_module rtl/rtx_window.sv tests/cases/window_lane_disabled.patch "${out}/bad/rtx_window_mutant.sv"
make_module rtl/rtx_cfg_bridge.sv tests/cases/bridge_late_wdata.patch "${out}/bad/rtx_cfg_bridge.sv"
make_module rtl/rtx_cfg_bridge.sv tests/cases/bridge_core_reset_unsampled.patch "${out}/bad/unsampled/rtx_cfg_bridge.sv"
for variant in abort_removed abort_unmarked abort_cleared; do
  make_module rtl/rtx_replay.sv "tests/cases/replay_${variant}.patch" "${out}/replay/${variant}/rtx_replay.sv"
done
make_module rtl/rtx_egress.sv tests/cases/egress_replay_unflagged.patch "${out}/replay/egress_unflagged/rtx_egress.sv"
revert_module rtl/rtx_replay.sv tests/cases/replay_drain_fix.patch "${out}/replay/drain_unmarked/rtx_replay.sv"
make_module rtl/rtx_base_tree.sv tests/cases/mutant_tree_child2_limit.patch "${out}/tree/child2_limit/rtx_base_tree.sv"
make_module rtl/rtx_base_tree.sv tests/cases/mutant_tree_held_ignored.patch "${out}/tree/held_ignored/rtx_base_tree.sv"
make_module rtl/rtx_window.sv tests/cases/mutant_window_same_entry.patch "${out}/window_rules/same_entry/rtx_window.sv"

# Register bus of the bridge, then the mutants that rest on it
prove bridge written PASS
prove bridge late_wdata FAIL
prove slice_regs "" PASS
prove sequence_write spaced PASS
prove sequence_write close FAIL
intake 1 PASS
intake 0 FAIL

# Core reset on the bridge's fabric side, taken through one sample on hclk
prove bridge_reset written PASS
prove bridge_reset unsampled FAIL

# Window lane enable
prove window lane_enable PASS
prove window lane_disabled FAIL

# Replay reader rules
prove replay written PASS
prove replay abort_removed FAIL
prove replay abort_unmarked FAIL
prove replay abort_cleared FAIL
prove replay egress_unflagged FAIL

# Reader whose drain ignores the flag, which is the drain fix taken back
prove replay drain_unmarked FAIL

# Bank arbitration rules, and mutant 110 against them
prove window_rules written PASS
prove window_rules same_entry FAIL

# Minimum tree rules, and mutants 15 and 97 against them
# Cut the written tree at ten minutes, well above its proof of under a minute, so that a stuck
# solver fails the run.
prove tree written PASS 600
prove tree child2_limit FAIL
prove tree held_ignored FAIL

if [ "${failed}" -ne 0 ]; then
  echo "formal: unexpected verdicts: ${failures[*]}"
fi
echo "formal: ${passed} as expected, ${failed} not"
[ "${failed}" -eq 0 ]
