#!/usr/bin/env python3
# Slice utilization of the free core
import argparse
import os
import re
import sys

import figure_common

PLAN_PCT = 54.0
ROW_HEIGHT = 0.27
PHYSICAL_FILL = ("FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+([A-Za-z_]\w*)\s+(?:\+\s+\w+\s+\w+\s+)*\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")
RECT = re.compile(r"^\s*-\s+PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def fail(message):
    figure_common.fail("metrics", message)


# Read rows, components and placement blockages
def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    units = None
    rows = []
    components = []
    blockages = []
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                match = ROW.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the row: {line.strip()}")
                rows.append([int(value) for value in match.groups()])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the component: {line.strip()}")
                name, master, _, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
            elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
                match = RECT.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read the blockage: {line.strip()}")
                blockages.append([int(value) for value in match.groups()])
    if units is None or not rows or not components:
        fail(f"{path}: units, rows or components are missing")
    return units, rows, components, blockages


# Measure a union of rectangles within a box
def union_area(boxes, clip):
    boxes = [(max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3])) for x0, y0, x1, y1 in boxes]
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="the slice's standard-cell utilization of its free core")
    parser.add_argument("--def", dest="def_file", default="build/rtx_slice/place.def")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                                                          "lef"))
    arguments = parser.parse_args()

    # Read the views
    lefs = [os.path.join(arguments.lef_dir, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef")]
    print(f"metrics: reading sizes from {arguments.lef_dir} and {arguments.def_file}")
    sizes = figure_common.read_lef_sizes("metrics", lefs)
    units, rows, components, blockages = read_def(arguments.def_file)

    # Measure the core from the rows
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[0] + row[2] * row[4] for row in rows) / units
    y1 = max(row[1] for row in rows) / units + ROW_HEIGHT
    core = (x0, y0, x1, y1)
    core_area = (x1 - x0) * (y1 - y0)
    row_area = sum(row[2] * row[4] / units * ROW_HEIGHT for row in rows)

    # Add up cells and macros
    cell_area = 0.0
    cell_count = 0
    macro_boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_boxes.append((x / units, y / units, x / units + width, y / units + height))
        elif not master.startswith(PHYSICAL_FILL):
            cell_area += width * height
            cell_count += 1
    halo_boxes = [tuple(value / units for value in box) for box in blockages]
    macro_area = union_area(macro_boxes, core)
    blocked_area = union_area(macro_boxes + halo_boxes, core)
    free_area = core_area - blocked_area

    # Report
    print(f"metrics: core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core_area:.1f} um2 ({len(rows)} rows)")
    print(f"metrics: {len(macro_boxes)} macros {macro_area:.1f} um2, with their keep-outs {blocked_area:.1f} um2")
    print(f"metrics: {cell_count} standard cells (taps included, no fill or decap) {cell_area:.1f} um2")
    print(f"metrics: rows' own area {row_area:.1f} um2 against the free core {free_area:.1f} um2")
    print()
    print("free-core utilization = standard-cell area / (core area - union of macros and keep-outs)")
    print(f"                      = {cell_area:.1f} / ({core_area:.1f} - {blocked_area:.1f}) = "
          f"{100.0 * cell_area / free_area:.1f}%")
    print("plan utilization      = (standard-cell area + macro area) / core area")
    print(f"                      = ({cell_area:.1f} + {macro_area:.1f}) / {core_area:.1f} = "
          f"{100.0 * (cell_area + macro_area) / core_area:.1f}% (plan {PLAN_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
