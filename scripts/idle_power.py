#!/usr/bin/env python3
# Idle-to-full standard-cell power
import argparse
import json
import os
import re
import sys

import figure_common

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
SLICES = 6
LIMIT_PCT = 15.0

# Model the registers and clock gates
# The kit's sequential models are built on primitive tables, which Verilator does not
# take, so the cells that the netlists use get behavioural models of the same function.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
}
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")

# Control the dump of each workload
# Verilator's activity file counts from time 0 wherever the dump starts, so each window
# is the difference of two runs with one seed: one stops where the bench opens its
# measurement window and one a fixed number of cycles later.
WINDOW_MODULE = """`timescale 1ns/1ps
// Power dump window
module power_window;

  rtx_tb bench();

  string mode;
  string dump_file;
  int stop_at;
  int cycle_count;
  logic [5:0] slice_clocks;

  assign slice_clocks = {bench.dut.u_slice5.clk, bench.dut.u_slice4.clk, bench.dut.u_slice3.clk,
                         bench.dut.u_slice2.clk, bench.dut.u_slice1.clk, bench.dut.u_slice0.clk};

  // Read the settings and start the dump
  initial begin
    if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("stop_at=%d", stop_at)) begin
      $display("window: +mode and +stop_at are needed");
      $fatal(1);
    end
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("window: +dump is needed");
      $fatal(1);
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  task automatic stop(input string reason);
    $display("window: %s stops at cycle %0d (%0t ps), %s", mode, cycle_count, $time, reason);
    $display("window: slice clocks %b, bench errors %0d", slice_clocks, bench.errors);
    $dumpflush;
    $finish;
  endtask

  // Sample the gated clocks in the high phase
  always @(posedge bench.clk) begin
    #0.1;
    cycle_count++;
    if (mode == "measure" && bench.meas_on) begin
      stop("measurement starts");
    end else if (cycle_count >= stop_at) begin
      stop("stop cycle reached");
    end
  end

  // Stop a bench that ends first
  always @(posedge bench.finished) begin
    #1;
    $display("window: the bench ended before the %s run stopped", mode);
    $fatal(1);
  end

endmodule
"""


def fail(message):
    figure_common.fail("idle_power", message)


def run(command, log_path, cwd=ROOT, env=None):
    figure_common.run("idle_power", command, log_path, cwd, env)


# Collect the cell masters that a netlist instantiates
def netlist_cells(path):
    cells = set()
    modules = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^module\s+(\w+)", line)
            if match:
                modules.add(match.group(1))
                continue
            match = re.match(r"^ (\w+) (\\\S+|\w+)\s*\(", line)
            if match:
                cells.add(match.group(1))
            elif re.match(r"^ [A-Za-z]\w*_ASAP7_75t_", line):
                fail(f"{path}:{number}: cannot read the instance line: {line.strip()}")
    if not modules:
        fail(f"{path}: no module found")
    return cells, modules


# Write the cell models that the netlists need
def write_cell_models(cells, kit_dir, path):
    kit_modules = {}
    for name in KIT_MODEL_FILES:
        source = os.path.join(kit_dir, name)
        if not os.path.isfile(source):
            fail(f"missing cell model file {source}")
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            kit_modules[match.group(1)] = match.group(0)
    lines = ["// verilator tracing_off", "`timescale 1ns/1ps"]
    missing = []
    for cell in sorted(cells):
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            continue
        base, suffix = match.groups()
        family = re.match(r"[A-Z]+", base).group(0)
        if base.startswith(EMPTY_CELLS):
            lines.append(f"module {cell};\nendmodule")
        elif family in SEQUENTIAL_MODELS:
            lines.append(SEQUENTIAL_MODELS[family].format(name=cell))
        elif base in kit_modules:
            lines.append(kit_modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for the cells {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"idle_power: wrote {len(lines) - 2} cell models to {os.path.relpath(path, ROOT)}")


# Read each cell's pin connections from a netlist
# Only the kit's cells need their pins filled in. The simulator traces every other
# instance (memories, slices) as a scope of its own.
def read_connections(path):
    instances = {}
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if pending is None:
                match = re.match(r"^ (\w+) (\\\S+|\w+)\s*\((.*)$", line)
                if not match:
                    continue
                pending = [match.group(1), match.group(2).lstrip("\\"), match.group(3), number]
            else:
                pending[2] += line.strip()
            if pending[2].rstrip().endswith(");"):
                master, name, text, start = pending
                pending = None
                if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
                    continue
                if text.strip() == ");":
                    continue
                pins = re.findall(r"\.(\w+)\(([^()]*)\)", text)
                if len(pins) != len(re.findall(r"(?:^|,)\s*\.\w+\s*\(", text)) or not text.startswith("."):
                    fail(f"{path}:{start}: cannot read the connections of {name}")
                instances[name] = [(pin, net.strip().lstrip("\\").strip()) for pin, net in pins]
    if pending is not None:
        fail(f"{path}:{pending[3]}: the instance {pending[1]} does not end")
    if not instances:
        fail(f"{path}: no cell instance found")
    return instances


# Parse a SAIF file into nested lists
def parse_saif(path):
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("//"))
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not one SAIFILE with balanced parentheses")
    return stack[0][0]


def write_saif(node, handle, depth=0):
    if node[:1] == ["DIVIDER"]:
        handle.write(" " * depth + "(DIVIDER " + " ".join(node[1:]) + " )\n")
        return
    if all(not isinstance(item, list) for item in node):
        handle.write(" " * depth + "(" + " ".join(node) + ")\n")
        return
    handle.write(" " * depth + "(" + " ".join(item for item in node if not isinstance(item, list)) + "\n")
    for item in node:
        if isinstance(item, list):
            if item and item[0] not in ("NET", "INSTANCE") and all(isinstance(field, list) for field in item[1:]):
                handle.write(" " * (depth + 1) + "(" + item[0] + " " +
                             " ".join("(" + " ".join(field) + ")" for field in item[1:]) + ")\n")
            else:
                write_saif(item, handle, depth + 1)
    handle.write(" " * depth + ")\n")


# Take the activity between two runs
def window_saif(start_path, end_path):
    start_root = parse_saif(start_path)
    end_root = parse_saif(end_path)
    states = {}

    def collect(node, path):
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                collect(item, path + (item[1],))
            elif item[0] == "NET":
                for entry in item[1:]:
                    states[path + (entry[0],)] = {field[0]: int(field[1]) for field in entry[1:]}

    def subtract(node, path):
        for item in node:
            if not isinstance(item, list) or not item:
                continue
            if item[0] == "INSTANCE":
                subtract(item, path + (item[1],))
            elif item[0] == "NET":
                for entry in item[1:]:
                    before = states.get(path + (entry[0],))
                    if before is None:
                        fail(f"{start_path}: no net {'/'.join(path + (entry[0],))}")
                    for field in entry[1:]:
                        field[1] = str(int(field[1]) - before.get(field[0], 0))

    collect(start_root, ())
    subtract(end_root, ())
    durations = []
    for root in (start_root, end_root):
        durations.append(next((int(item[1]) for item in root if isinstance(item, list) and item[:1] == ["DURATION"]), None))
    if None in durations or durations[1] <= durations[0]:
        fail(f"{end_path}: its duration does not follow {start_path}")
    for item in end_root:
        if isinstance(item, list) and item[:1] == ["DURATION"]:
            item[1] = str(durations[1] - durations[0])
    return end_root


# Give every cell pin the activity of its net
def expand_saif(root, target, connections):
    duration = None
    for item in root:
        if isinstance(item, list) and item and item[0] == "DURATION":
            duration = item[1]
    if duration is None:
        fail(f"{target}: no DURATION")
    constant = {"1'b0": [["T0", duration], ["T1", "0"], ["TC", "0"]],
                "1'b1": [["T0", "0"], ["T1", duration], ["TC", "0"]]}
    counts = {"pins": 0, "missing": 0}

    def visit(node, path):
        name = node[1] if len(node) > 1 and not isinstance(node[1], list) else ""
        path = path + [name]
        module = None
        if path[-2:] == ["bench", "dut"]:
            module = "rtx_top"
        elif len(path) >= 2 and path[-2] == "dut" and re.match(r"u_slice\d+$", name):
            module = "rtx_slice"
        children = [item for item in node if isinstance(item, list) and item and item[0] == "INSTANCE"]
        for child in children:
            visit(child, path)
        if module is None:
            return
        nets = {}
        for item in node:
            if isinstance(item, list) and item and item[0] == "NET":
                for entry in item[1:]:
                    if any(field[1].startswith("-") for field in entry[1:]):
                        fail(f"{target}: negative activity on {'/'.join(path)}/{entry[0]}")
                    nets[entry[0].replace("\\", "")] = entry[1:]
        # Drop empty cell scopes
        # The simulator leaves a few cells that it did not inline as scopes without nets,
        # which would hide the pins that the netlist gives them.
        empty = [child for child in children if not any(isinstance(item, list) and item[:1] == ["NET"]
                                                         for item in child)]
        node[:] = [item for item in node if not any(item is child for child in empty)]
        scopes = {child[1].replace("\\", "") for child in children if not any(child is item for item in empty)}
        for instance, pins in connections[module].items():
            if instance in scopes:
                continue
            entries = []
            for pin, net in pins:
                states = constant.get(net) or nets.get(net)
                if states is None:
                    if net:
                        counts["missing"] += 1
                    continue
                entries.append([pin] + states)
            if entries:
                node.append(["INSTANCE", instance, ["NET"] + entries])
                counts["pins"] += len(entries)

    # Keep only the path to the design
    # Bench and window variables outside it can hold negative differences, which
    # some readers refuse.
    node = root
    for name in ("power_window", "bench", "dut"):
        children = [item for item in node if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if not children:
            fail(f"{target}: no scope {name}")
        node[:] = [item for item in node if not (isinstance(item, list) and item[:1] in (["INSTANCE"], ["NET"]))]
        node.append(children[0])
        node = children[0]
    visit(root[-1], [])
    with open(target, "w") as handle:
        write_saif(root, handle)
    print(f"idle_power: {os.path.basename(target)}: {counts['pins']} cell pins take their net's activity, "
          f"{counts['missing']} pins on nets that the simulator did not trace")


# Read where a run stopped
def read_stop(log_path, name):
    stop = None
    with open(log_path) as handle:
        for line in handle:
            if line.startswith("window:"):
                print(f"  {line.strip()}")
            match = re.match(r"window: \w+ stops at cycle (\d+) \((\d+) ps\)", line)
            if match:
                stop = [int(match.group(1)), int(match.group(2))]
            match = re.match(r"window: slice clocks ([01]+), bench errors (\d+)", line)
            if match and stop:
                stop.append(match.group(1))
                if int(match.group(2)):
                    fail(f"{name}: the bench reported {match.group(2)} errors, see {log_path}")
    if stop is None or len(stop) < 3:
        fail(f"{name}: the run did not stop where it should, see {log_path}")
    return stop


# Read the power and annotation reports of the analysis script
def read_power(log_path):
    figures = {}
    annotation = {}
    with open(log_path) as handle:
        lines = [line for line in handle if line.startswith("result ")]
    if not lines:
        fail(f"{log_path}: no result line")
    for line in lines:
        words = line.split()
        if len(words) != 5:
            fail(f"{log_path}: cannot read the line: {line.strip()}")
        _, level, window, scope, tag = words
        try:
            with open(tag + ".power.json") as handle:
                report = json.load(handle)
            cells = sum(float(report[group]["total"]) for group in report if group not in ("Total", "Macro", "Pad"))
            macros = float(report["Macro"]["total"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{tag}.power.json: cannot read the power report ({error})")
        figures[(level, window, scope)] = (1e3 * cells, 1e3 * macros)
        counts = {}
        with open(tag + ".annotation.txt") as handle:
            for text in handle:
                match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", text)
                if match:
                    counts[match.group(1)] = int(match.group(2))
        if not counts:
            fail(f"{tag}.annotation.txt: no annotation counts")
        annotation[(level, window, scope)] = counts
    return figures, annotation


def main():
    parser = argparse.ArgumentParser(description="idle-to-full standard-cell power from the bench's activity")
    parser.add_argument("--top-netlist", default="build/rtx_top/place.v")
    parser.add_argument("--slice-netlist", default="build/rtx_slice/place.v")
    parser.add_argument("--top-def", default="build/rtx_top/place.def")
    parser.add_argument("--slice-def", default="build/rtx_slice/place.def")
    parser.add_argument("--slice-lef", default="build/rtx_slice/rtx_slice.lef")
    parser.add_argument("--slice-lib", default="build/rtx_slice/rtx_slice.lib")
    parser.add_argument("--out", default="build/metrics/idle_power")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--storm-cycles", type=int, default=1500)
    parser.add_argument("--reuse-build", action="store_true", help="keep a simulator build that exists")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Check the inputs
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                "platforms/asap7"))
    inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.top_def, arguments.slice_def,
              "tb/rtx_tb.sv", "rtl/rtx_pkg.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_64x64.sv",
              arguments.slice_lef, arguments.slice_lib, "scripts/idle_power.tcl",
              "constraints/rtx_top_func.sdc", "constraints/rtx_slice_func.sdc"]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(arguments.out, exist_ok=True)
    out = os.path.abspath(arguments.out)
    print(f"idle_power: netlists {arguments.top_netlist} and {arguments.slice_netlist}, output {arguments.out}")

    # Build the gate-level bench
    binary = os.path.join(out, "obj_dir", "power_window")
    if not (arguments.reuse_build and os.path.isfile(binary)):
        top_cells, top_modules = netlist_cells(arguments.top_netlist)
        slice_cells, slice_modules = netlist_cells(arguments.slice_netlist)
        if "rtx_top" not in top_modules or "rtx_slice" not in slice_modules:
            fail("the netlists must hold rtx_top and rtx_slice")
        print(f"idle_power: {len(top_cells)} masters in the top, {len(slice_cells)} in the slice")
        write_cell_models(top_cells | slice_cells, os.path.join(platform_dir, "verilog/stdcell"),
                          os.path.join(out, "cells.v"))
        with open(os.path.join(out, "power_window.sv"), "w") as handle:
            handle.write(WINDOW_MODULE)
        sources = ["rtl/rtx_pkg.sv", os.path.join(out, "cells.v"), "sim/fakeram_256x64.sv", "sim/fakeregfile_64x64.sv",
                   arguments.slice_netlist, arguments.top_netlist, "tb/rtx_tb.sv", os.path.join(out, "power_window.sv")]
        command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
                   "-j", str(arguments.threads), "--top-module", "power_window", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--Mdir", os.path.join(out, "obj_dir"), "-o", "power_window"] + sources
        run(command, os.path.join(out, "build.log"))

    simulation = [binary, "+verilator+rand+reset+2", "+verilator+seed+1"]

    # Run each workload to the start and to the end of its window
    def dump_run(name, test, mode, stop_at):
        saif = os.path.join(out, f"{name}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log_path = os.path.join(out, f"{name}.log")
        run(simulation + [f"+test={test}", f"+mode={mode}", f"+stop_at={stop_at}", f"+dump={saif}"], log_path)
        stop = read_stop(log_path, name)
        if not os.path.isfile(saif):
            fail(f"{name}: no activity file {saif}")
        return stop

    # The idle window must begin and end with every slice asleep
    windows = {"idle_start": dump_run("idle_start", "idle", "measure", 100000)}
    windows["idle_end"] = dump_run("idle_end", "idle", "dump", windows["idle_start"][0] + arguments.idle_cycles)
    for name in ("idle_start", "idle_end"):
        if windows[name][2] != "000000":
            fail(f"{name}: a slice clock runs at cycle {windows[name][0]}")
    windows["storm_start"] = dump_run("storm_start", "storm", "measure", 100000)
    windows["storm_end"] = dump_run("storm_end", "storm", "dump", windows["storm_start"][0] + arguments.storm_cycles)
    cycles = {name: windows[f"{name}_end"][0] - windows[f"{name}_start"][0] for name in ("idle", "storm")}
    for name in ("idle", "storm"):
        print(f"idle_power: {name} window from cycle {windows[name + '_start'][0]} to {windows[name + '_end'][0]}")

    # Carry the net activity to the cell pins
    connections = {"rtx_top": read_connections(arguments.top_netlist),
                   "rtx_slice": read_connections(arguments.slice_netlist)}
    for name in ("idle", "storm"):
        root = window_saif(os.path.join(out, f"{name}_start.saif"), os.path.join(out, f"{name}_end.saif"))
        expand_saif(root, os.path.join(out, f"{name}_pins.saif"), connections)

    # Analyse each level
    figures = {}
    annotation = {}
    for level in ("rtx_top", "rtx_slice"):
        environment = dict(os.environ, POWER_LEVEL=level, POWER_OUT=out, PLATFORM_DIR=platform_dir,
                           POWER_SLICE_LEF=arguments.slice_lef, POWER_SLICE_LIB=arguments.slice_lib,
                           POWER_DEF=arguments.top_def if level == "rtx_top" else arguments.slice_def)
        log_path = os.path.join(out, f"{level}.log")
        # Run the power analysis on one thread
        # At four threads the top's report gave clock buffers 2e6 W each and an infinite total,
        # while one thread gave 59.4 mW for the same activity, in the same time.
        run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/idle_power.tcl"],
            log_path, env=environment)
        level_figures, level_annotation = read_power(log_path)
        figures.update(level_figures)
        annotation.update(level_annotation)

    # Sum the engine
    totals = {}
    print()
    print(f"{'window':8} {'part':16} {'cells mW':>10} {'pins from activity':>19}")
    for window in ("idle", "storm"):
        parts = [("rtx_top", "dut")] + [("rtx_slice", f"dut/u_slice{index}") for index in range(SLICES)]
        total = 0.0
        for level, scope in parts:
            if (level, window, scope) not in figures:
                fail(f"no power figure for {level} {scope} in the {window} window")
            cells = figures[(level, window, scope)][0]
            counts = annotation[(level, window, scope)]
            share = 100.0 * counts.get("saif", 0) / sum(counts.values())
            print(f"{window:8} {scope:16} {cells:10.3f} {share:18.1f}%")
            total += cells
        totals[window] = total
        print(f"{window:8} {'engine':16} {total:10.3f}   over {cycles[window]} cycles")
    ratio = 100.0 * totals["idle"] / totals["storm"]
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print()
    print(f"idle_power: idle {totals['idle']:.3f} mW, storm {totals['storm']:.3f} mW, "
          f"ratio {ratio:.1f}% against {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
