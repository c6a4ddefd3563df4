#!/usr/bin/env python3
# Summed static drop of top and slice
import argparse
import json
import os
import re
import sys
import tomllib

import figure_common

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICES = 6
MEMORY_POWER_W = {"fakeram_256x64": 2.0e-3, "fakeregfile_64x64": 1.2e-3}


def fail(message):
    figure_common.fail("ir_drop", message)


def run(command, log_path, env):
    figure_common.run("ir_drop", command, log_path, env=env)


# Read the memory instances of a DEF
def read_memories(path):
    memories = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*-\s+(\S+)\s+(fakeram_256x64|fakeregfile_64x64)\s", line)
            if match:
                memories.append((match.group(1), match.group(2)))
    if not memories:
        fail(f"{path}: no memory found")
    return memories


# Add up the standard-cell power of a report
def cell_power(path):
    if not os.path.isfile(path):
        fail(f"missing power report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        groups = [group for group in report if group not in ("Total", "Macro", "Pad")]
        return sum(float(report[group]["total"]) for group in groups)
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the power report ({error})")


# Find the worst drop of each instance group
def read_drops(path, supply, net, pattern):
    if not os.path.isfile(path):
        fail(f"missing voltage file {path}")
    worst = {}
    with open(path) as handle:
        header = [field.strip() for field in handle.readline().split(",")]
        if "Instance" not in header or "Voltage" not in header:
            fail(f"{path}: no Instance and Voltage columns in the header")
        name_column = header.index("Instance")
        voltage_column = header.index("Voltage")
        for number, line in enumerate(handle, 2):
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != len(header):
                fail(f"{path}:{number}: cannot read the line: {line.strip()}")
            try:
                voltage = float(fields[voltage_column])
            except ValueError:
                fail(f"{path}:{number}: cannot read the voltage: {line.strip()}")
            drop = supply - voltage if net == "VDD" else voltage
            match = re.match(pattern, fields[name_column])
            if match:
                worst[match.group(1)] = max(worst.get(match.group(1), 0.0), drop)
    if not worst:
        fail(f"{path}: no instance matches {pattern}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="summed static drop of top and slice at each slice")
    parser.add_argument("--top-def", default="build/rtx_top/place.def")
    parser.add_argument("--slice-def", default="build/rtx_slice/place.def")
    parser.add_argument("--slice-lef", default="build/rtx_slice/rtx_slice.lef")
    parser.add_argument("--slice-lib", default="build/rtx_slice/rtx_slice.lib")
    parser.add_argument("--activity", default="build/metrics/idle_power/storm_pins.saif",
                        help="storm activity with every cell pin, from scripts/idle_power.py")
    parser.add_argument("--sources", default="signoff/rtx_top.power.toml")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the typical corner in volts")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", default="build/metrics/ir_drop")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse-slice", action="store_true", help="keep the slice's results that exist")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Check the inputs
    for path in (arguments.top_def, arguments.slice_def, arguments.slice_lef, arguments.slice_lib, arguments.activity,
                 arguments.sources, "scripts/ir_drop.tcl"):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    base = dict(os.environ, IR_OUT=out, PLATFORM_DIR=platform_dir, IR_SUPPLY=str(arguments.supply),
                IR_SAIF=os.path.abspath(arguments.activity), IR_SLICE_LEF=arguments.slice_lef,
                IR_SLICE_LIB=arguments.slice_lib)

    # Write the bump sources
    try:
        with open(arguments.sources, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{arguments.sources}: cannot read power.sources ({error})")
    source_files = {}
    for net, voltage in (("VDD", arguments.supply), ("VSS", 0.0)):
        if net not in sources:
            fail(f"{arguments.sources}: no sources for {net}")
        source_files[net] = os.path.join(out, f"{net}.vsrc")
        with open(source_files[net], "w") as handle:
            for layer, x, y in sources[net]:
                handle.write(f"{x},{y},1.6,{voltage}\n")
        print(f"ir_drop: {len(sources[net])} {net} source points")

    # Solve the slice with each slice's activity
    memories = read_memories(arguments.slice_def)
    memory_table = " ".join(f"{name} {MEMORY_POWER_W[master]}" for name, master in memories)
    memory_power = sum(MEMORY_POWER_W[master] for _, master in memories)
    environment = dict(base, IR_LEVEL="rtx_slice", IR_DEF=arguments.slice_def, IR_BLOCK_POWER=memory_table)
    done = all(os.path.isfile(os.path.join(out, f"rtx_slice_dut_u_slice{index}.{net}.voltage.csv"))
               for index in range(SLICES) for net in ("VDD", "VSS"))
    if arguments.reuse_slice and done:
        print("ir_drop: keeping the slice's results")
    else:
        run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "scripts/ir_drop.tcl"],
            os.path.join(out, "rtx_slice.log"), environment)
    slice_drop = {}
    slice_power = {}
    for index in range(SLICES):
        tag = f"rtx_slice_dut_u_slice{index}"
        slice_power[index] = cell_power(os.path.join(out, f"{tag}.power.json")) + memory_power
        for net in ("VDD", "VSS"):
            drops = read_drops(os.path.join(out, f"{tag}.{net}.voltage.csv"), arguments.supply, net, r"^(.+)$")
            slice_drop[(index, net)] = max(drops.values())

    # Solve the top with each slice's power
    block_table = " ".join(f"u_slice{index} {slice_power[index]}" for index in range(SLICES))
    environment = dict(base, IR_LEVEL="rtx_top", IR_DEF=arguments.top_def, IR_BLOCK_POWER=block_table,
                       IR_SOURCES_VDD=source_files["VDD"], IR_SOURCES_VSS=source_files["VSS"])
    run(["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), "scripts/ir_drop.tcl"],
        os.path.join(out, "rtx_top.log"), environment)
    top_drop = {}
    for net in ("VDD", "VSS"):
        drops = read_drops(os.path.join(out, f"rtx_top_dut.{net}.voltage.csv"), arguments.supply, net,
                           r"^u_slice(\d+)$")
        for index in range(SLICES):
            if str(index) not in drops:
                fail(f"the top's {net} voltage file has no node of u_slice{index}")
            top_drop[(index, net)] = drops[str(index)]

    # Add the levels at each slice
    print()
    print(f"{'slice':6} {'rail':4} {'power mW':>9} {'top mV':>8} {'slice mV':>9} {'sum mV':>8} "
          f"{'x' + format(arguments.scale, 'g') + ' mV':>9} {'% supply':>9}")
    worst = 0.0
    for index in range(SLICES):
        for net in ("VDD", "VSS"):
            total = top_drop[(index, net)] + slice_drop[(index, net)]
            scaled = arguments.scale * total
            share = 100.0 * scaled / arguments.supply
            worst = max(worst, share)
            print(f"u_slice{index} {net:4} {1e3 * slice_power[index]:9.2f} {1e3 * top_drop[(index, net)]:8.2f} "
                  f"{1e3 * slice_drop[(index, net)]:9.2f} {1e3 * total:8.2f} {1e3 * scaled:9.2f} {share:8.2f}%")
    verdict = "PASS" if worst <= arguments.limit_pct else "FAIL"
    print()
    print(f"ir_drop: worst summed drop {worst:.2f}% of {arguments.supply} V at {arguments.scale:g} times storm power, "
          f"at most {arguments.limit_pct:g}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
