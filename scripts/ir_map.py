#!/usr/bin/env python3
# Static drop maps of both rails
import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICES = 6
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
MAP_SIDE_PX = 840
MARGIN = 16
TEXT_SCALE = 2
EMPTY_GREY = (150, 150, 150)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)

# Set the colour scale, low drop to high
SCALE_COLOURS = [(20, 30, 140), (0, 140, 255), (0, 200, 120), (250, 220, 0), (230, 90, 0), (170, 0, 0)]

# Draw text with a 5 x 9 bitmap font
# Rows run from the top, and rows 7 and 8 hold the descenders.
FONT = {
    " ": "",
    "!": "..#../..#../..#../..#../..#../...../..#..",
    '"': ".#.#./.#.#.",
    "#": ".#.#./.#.#./#####/.#.#./#####/.#.#./.#.#.",
    "$": "..#../.####/#.#../.###./..#.#/####./..#..",
    "%": "##.../##..#/...#./..#../.#.../#..##/...##",
    "&": ".##../#..#./#.#../.#.../#.#.#/#..#./.##.#",
    "'": "..#../..#../.#...",
    "(": "...#./..#../.#.../.#.../.#.../..#../...#.",
    ")": ".#.../..#../...#./...#./...#./..#../.#...",
    "*": "...../..#../#.#.#/.###./#.#.#/..#..",
    "+": "...../..#../..#../#####/..#../..#..",
    ",": "...../...../...../...../...../..##./..##./...#./..#..",
    "-": "...../...../...../#####",
    ".": "...../...../...../...../...../.##../.##..",
    "/": "...../....#/...#./..#../.#.../#....",
    "0": ".###./#...#/#..##/#.#.#/##..#/#...#/.###.",
    "1": "..#../.##../..#../..#../..#../..#../.###.",
    "2": ".###./#...#/....#/...#./..#../.#.../#####",
    "3": "#####/...#./..#../...#./....#/#...#/.###.",
    "4": "...#./..##./.#.#./#..#./#####/...#./...#.",
    "5": "#####/#..../####./....#/....#/#...#/.###.",
    "6": "..##./.#.../#..../####./#...#/#...#/.###.",
    "7": "#####/....#/...#./..#../.#.../.#.../.#...",
    "8": ".###./#...#/#...#/.###./#...#/#...#/.###.",
    "9": ".###./#...#/#...#/.####/....#/...#./.##..",
    ":": "...../.##../.##../...../.##../.##..",
    ";": "...../.##../.##../...../.##../.##../..#../.#...",
    "<": "...#./..#../.#.../#..../.#.../..#../...#.",
    "=": "...../...../#####/...../#####",
    ">": ".#.../..#../...#./....#/...#./..#../.#...",
    "?": ".###./#...#/....#/...#./..#../...../..#..",
    "@": ".###./#...#/....#/.##.#/#.#.#/#.#.#/.###.",
    "A": ".###./#...#/#...#/#####/#...#/#...#/#...#",
    "B": "####./#...#/#...#/####./#...#/#...#/####.",
    "C": ".###./#...#/#..../#..../#..../#...#/.###.",
    "D": "###../#..#./#...#/#...#/#...#/#..#./###..",
    "E": "#####/#..../#..../####./#..../#..../#####",
    "F": "#####/#..../#..../####./#..../#..../#....",
    "G": ".###./#...#/#..../#.###/#...#/#...#/.####",
    "H": "#...#/#...#/#...#/#####/#...#/#...#/#...#",
    "I": ".###./..#../..#../..#../..#../..#../.###.",
    "J": "..###/...#./...#./...#./...#./#..#./.##..",
    "K": "#...#/#..#./#.#../##.../#.#../#..#./#...#",
    "L": "#..../#..../#..../#..../#..../#..../#####",
    "M": "#...#/##.##/#.#.#/#.#.#/#...#/#...#/#...#",
    "N": "#...#/#...#/##..#/#.#.#/#..##/#...#/#...#",
    "O": ".###./#...#/#...#/#...#/#...#/#...#/.###.",
    "P": "####./#...#/#...#/####./#..../#..../#....",
    "Q": ".###./#...#/#...#/#...#/#.#.#/#..#./.##.#",
    "R": "####./#...#/#...#/####./#.#../#..#./#...#",
    "S": ".####/#..../#..../.###./....#/....#/####.",
    "T": "#####/..#../..#../..#../..#../..#../..#..",
    "U": "#...#/#...#/#...#/#...#/#...#/#...#/.###.",
    "V": "#...#/#...#/#...#/#...#/#...#/.#.#./..#..",
    "W": "#...#/#...#/#...#/#.#.#/#.#.#/#.#.#/.#.#.",
    "X": "#...#/#...#/.#.#./..#../.#.#./#...#/#...#",
    "Y": "#...#/#...#/.#.#./..#../..#../..#../..#..",
    "Z": "#####/....#/...#./..#../.#.../#..../#####",
    "[": ".###./.#.../.#.../.#.../.#.../.#.../.###.",
    "\\": "...../#..../.#.../..#../...#./....#",
    "]": ".###./...#./...#./...#./...#./...#./.###.",
    "^": "..#../.#.#./#...#",
    "_": "...../...../...../...../...../...../...../#####",
    "`": ".#.../..#..",
    "a": "...../...../.###./....#/.####/#...#/.####",
    "b": "#..../#..../####./#...#/#...#/#...#/####.",
    "c": "...../...../.###./#..../#..../#...#/.###.",
    "d": "....#/....#/.####/#...#/#...#/#...#/.####",
    "e": "...../...../.###./#...#/#####/#..../.###.",
    "f": "..##./.#..#/.#.../###../.#.../.#.../.#...",
    "g": "...../...../.####/#...#/#...#/#...#/.####/....#/.###.",
    "h": "#..../#..../#.##./##..#/#...#/#...#/#...#",
    "i": "..#../...../.##../..#../..#../..#../.###.",
    "j": "...#./...../..##./...#./...#./...#./...#./#..#./.##..",
    "k": "#..../#..../#..#./#.#../##.../#.#../#..#.",
    "l": ".##../..#../..#../..#../..#../..#../.###.",
    "m": "...../...../##.#./#.#.#/#.#.#/#.#.#/#.#.#",
    "n": "...../...../#.##./##..#/#...#/#...#/#...#",
    "o": "...../...../.###./#...#/#...#/#...#/.###.",
    "p": "...../...../####./#...#/#...#/#...#/####./#..../#....",
    "q": "...../...../.####/#...#/#...#/#...#/.####/....#/....#",
    "r": "...../...../#.##./##..#/#..../#..../#....",
    "s": "...../...../.####/#..../.###./....#/####.",
    "t": ".#.../.#.../###../.#.../.#.../.#..#/..##.",
    "u": "...../...../#...#/#...#/#...#/#..##/.##.#",
    "v": "...../...../#...#/#...#/#...#/.#.#./..#..",
    "w": "...../...../#...#/#...#/#.#.#/#.#.#/.#.#.",
    "x": "...../...../#...#/.#.#./..#../.#.#./#...#",
    "y": "...../...../#...#/#...#/#...#/#...#/.####/....#/.###.",
    "z": "...../...../#####/...#./..#../.#.../#####",
    "{": "...#./..#../..#../.#.../..#../..#../...#.",
    "|": "..#../..#../..#../..#../..#../..#../..#..",
    "}": ".#.../..#../..#../...#./..#../..#../.#...",
    "~": "...../...../.#.../#.#.#/...#.",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 9
ADVANCE = (GLYPH_WIDTH + 1) * TEXT_SCALE
LINE_HEIGHT = (GLYPH_HEIGHT + 2) * TEXT_SCALE


def fail(message):
    print(f"ir_map: ERROR {message}")
    sys.exit(2)


def shown(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(ROOT + os.sep) else absolute


# Read the die and the instance names of a DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing DEF {shown(path)}")
    label = shown(path)
    units = None
    die = None
    names = set()
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    fail(f"{label}:{number}: cannot read the units: {line.strip()}")
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(points) < 4 or len(points) % 2:
                    fail(f"{label}:{number}: cannot read the die area: {line.strip()}")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) > 1:
                names.add(words[1])
    if units is None or die is None:
        fail(f"{label}: no UNITS DISTANCE MICRONS or DIEAREA")
    if not names:
        fail(f"{label}: no COMPONENTS")
    die = tuple(value / units for value in die)
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{label}: empty die area")
    return die, names


# Read the drop at each instance of one voltage file
def read_drops(path, rail, supply, die, names):
    if not os.path.isfile(path):
        fail(f"missing voltage file {shown(path)}")
    label = shown(path)
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if not header:
            fail(f"{label}: empty file")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{label}: no column {', '.join(missing)} in the header {','.join(header)}")
        name_column, x_column, y_column, voltage_column = (header.index(column) for column in COLUMNS)
        for fields in reader:
            number = reader.line_num
            if len(fields) != len(header):
                fail(f"{label}:{number}: cannot read the line: {','.join(fields)}")
            try:
                x = float(fields[x_column])
                y = float(fields[y_column])
                voltage = float(fields[voltage_column])
            except ValueError:
                fail(f"{label}:{number}: cannot read a number: {','.join(fields)}")
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                fail(f"{label}:{number}: a number is not finite: {','.join(fields)}")

            # Check that the line belongs to this rail and this layout
            drop = supply - voltage if rail == "VDD" else voltage
            if not -0.05 * supply <= drop <= 0.5 * supply:
                fail(f"{label}:{number}: {voltage} V is not a {rail} voltage with a {supply} V supply")
            if fields[name_column] not in names:
                fail(f"{label}:{number}: instance {fields[name_column]} is not in the DEF, "
                     f"so the file comes from another layout")
            if not (die[0] - 0.01 <= x <= die[2] + 0.01 and die[1] - 0.01 <= y <= die[3] + 0.01):
                fail(f"{label}:{number}: point ({x}, {y}) lies outside the die")
            points.append((x, y, drop, fields[name_column]))
    if not points:
        fail(f"{label}: no voltage in the file")
    return points


def bin_index(value, origin, bin_um, count):
    return min(count - 1, max(0, int((value - origin) / bin_um)))


# Take the worst drop in each bin
def bin_drops(points, die, bin_um):
    columns = max(1, math.ceil((die[2] - die[0]) / bin_um - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / bin_um - 1e-9))
    grid = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in points:
        column = bin_index(x, die[0], bin_um, columns)
        row = bin_index(y, die[1], bin_um, rows)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return grid


def colour_of(fraction):
    fraction = min(1.0, max(0.0, fraction))
    position = fraction * (len(SCALE_COLOURS) - 1)
    index = min(len(SCALE_COLOURS) - 2, int(position))
    weight = position - index
    low, high = SCALE_COLOURS[index], SCALE_COLOURS[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, left, top, width, height, colour):
        left, top = max(0, left), max(0, top)
        right, bottom = min(self.width, left + width), min(self.height, top + height)
        if right <= left or bottom <= top:
            return
        span = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = 3 * (row * self.width + left)
            self.pixels[start:start + len(span)] = span

    def frame(self, left, top, width, height, colour):
        self.fill(left, top, width, 1, colour)
        self.fill(left, top + height - 1, width, 1, colour)
        self.fill(left, top, 1, height, colour)
        self.fill(left + width - 1, top, 1, height, colour)

    def text(self, left, top, text, colour=BLACK):
        for position, character in enumerate(text):
            glyph = FONT.get(character, FONT["?"])
            for row, pattern in enumerate(glyph.split("/") if glyph else []):
                for column, mark in enumerate(pattern):
                    if mark == "#":
                        self.fill(left + position * ADVANCE + column * TEXT_SCALE, top + row * TEXT_SCALE,
                                  TEXT_SCALE, TEXT_SCALE, colour)

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def text_width(text):
    return len(text) * ADVANCE


def tick_step(span):
    for step in (10, 20, 50, 100, 200, 500):
        if span / step <= 8:
            return step
    return 1000


def number_format(low, high):
    return "{:.1f}" if high - low >= 1 else "{:.2f}"


# Draw one rail's map with its scale and labels
def draw_map(path, grid, die, bin_um, title_lines, footer_lines, worst_point):
    rows, columns = len(grid), len(grid[0])
    pixel = max(1, MAP_SIDE_PX // max(rows, columns))
    map_width, map_height = columns * pixel, rows * pixel
    values = [value for line in grid for value in line if value is not None]
    low, high = 1e3 * min(values), 1e3 * max(values)
    if high - low < 1e-6:
        low = high - 1e-3

    # Lay out the title, the map with its axes, the scale bar and the footer
    axis_label_width = text_width(f"{die[3]:.0f}") + 10
    map_left = MARGIN + axis_label_width
    map_top = MARGIN + LINE_HEIGHT * (len(title_lines) + 1)
    bar_left = map_left + map_width + 24
    bar_width = 20
    scale_format = number_format(low, high)
    scale_text_width = max(text_width(scale_format.format(value)) for value in (low, high))
    footer_top = map_top + map_height + LINE_HEIGHT + 12
    width = max(bar_left + bar_width + 8 + scale_text_width + MARGIN,
                MARGIN + max(text_width(line) for line in title_lines + footer_lines) + MARGIN)
    height = footer_top + LINE_HEIGHT * len(footer_lines) + MARGIN
    canvas = Canvas(width, height)
    for index, line in enumerate(title_lines):
        canvas.text(MARGIN, MARGIN + index * LINE_HEIGHT, line)

    # Paint the bins, north at the top
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            colour = EMPTY_GREY if value is None else colour_of((1e3 * value - low) / (high - low))
            canvas.fill(map_left + column * pixel, map_top + (rows - 1 - row) * pixel, pixel, pixel, colour)
    canvas.frame(map_left - 1, map_top - 1, map_width + 2, map_height + 2, BLACK)

    # Mark the worst bin
    worst_x = map_left + bin_index(worst_point[0], die[0], bin_um, columns) * pixel + pixel // 2
    worst_y = map_top + (rows - 1 - bin_index(worst_point[1], die[1], bin_um, rows)) * pixel + pixel // 2
    side = max(11, 3 * pixel)
    canvas.frame(worst_x - side // 2, worst_y - side // 2, side, side, BLACK)
    canvas.frame(worst_x - side // 2 - 1, worst_y - side // 2 - 1, side + 2, side + 2, WHITE)

    # Draw the axes in um
    step = tick_step(max(die[2] - die[0], die[3] - die[1]))
    glyph_height = GLYPH_HEIGHT * TEXT_SCALE
    for value in range(0, int(die[2] - die[0]) + 1, step):
        x = map_left + round(value / bin_um * pixel)
        canvas.fill(x, map_top + map_height + 1, 1, 5, BLACK)
        label = str(value)
        canvas.text(x - text_width(label) // 2, map_top + map_height + 10, label)
    for value in range(0, int(die[3] - die[1]) + 1, step):
        y = map_top + map_height - round(value / bin_um * pixel)
        canvas.fill(map_left - 6, y, 5, 1, BLACK)
        label = str(value)
        canvas.text(map_left - 10 - text_width(label), y - glyph_height * 7 // 18, label)

    # Draw the scale bar in mV
    for offset in range(map_height):
        canvas.fill(bar_left, map_top + offset, bar_width, 1, colour_of(1.0 - offset / max(1, map_height - 1)))
    canvas.frame(bar_left - 1, map_top - 1, bar_width + 2, map_height + 2, BLACK)
    canvas.text(bar_left, map_top + map_height + 10, "mV")
    for index in range(5):
        value = low + (high - low) * index / 4
        y = map_top + map_height - 1 - round((map_height - 1) * index / 4)
        canvas.fill(bar_left + bar_width + 1, y, 4, 1, BLACK)
        canvas.text(bar_left + bar_width + 8, y - glyph_height * 7 // 18, scale_format.format(value))

    for index, line in enumerate(footer_lines):
        canvas.text(MARGIN, footer_top + index * LINE_HEIGHT, line)
    canvas.write_png(path)


# Find the voltage files of a level in the analysis folder
def result_files(results, level, rail):
    if level == "rtx_top":
        return [os.path.join(results, f"rtx_top_dut.{rail}.voltage.csv")]
    return [os.path.join(results, f"rtx_slice_dut_u_slice{index}.{rail}.voltage.csv") for index in range(SLICES)]


# Find the DEF that the analysis read
# The analysis runs in the repository's root, so a relative path in its log starts there.
def analysed_def(results, level):
    log_path = os.path.join(results, f"{level}.log")
    if not os.path.isfile(log_path):
        fail(f"missing analysis log {shown(log_path)}, give the DEF with --def")
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"Reading DEF file: (\S+)\.?$", line)
            if match:
                return os.path.join(ROOT, match.group(1).rstrip("."))
    fail(f"{shown(log_path)}: names no DEF, give the DEF with --def")


def main():
    parser = argparse.ArgumentParser(description="static drop maps of both rails from the drop analysis")
    parser.add_argument("--level", required=True, choices=("rtx_top", "rtx_slice"))
    parser.add_argument("--results", default=os.path.join(ROOT, "build/metrics/ir_drop"),
                        help="output folder of scripts/ir_drop.py")
    parser.add_argument("--def", dest="def_path", help="layout of the analysis, by default the one its log names")
    parser.add_argument("--vdd", nargs="+", help="VDD voltage files instead of the level's files in --results")
    parser.add_argument("--vss", nargs="+", help="VSS voltage files instead of the level's files in --results")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the analysis in volts")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/images"))
    arguments = parser.parse_args()
    if arguments.bin <= 0 or arguments.supply <= 0:
        fail("--bin and --supply must be positive")

    # Read the layout
    def_path = arguments.def_path or analysed_def(arguments.results, arguments.level)
    print(f"ir_map: reading {shown(def_path)}", flush=True)
    die, names = read_def(def_path)
    print(f"ir_map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(names)} instances")

    # Read both rails before drawing, so a bad file leaves no picture
    chosen = {}
    for rail in RAILS:
        paths = getattr(arguments, rail.lower()) or result_files(arguments.results, arguments.level, rail)
        copies = []
        for path in paths:
            print(f"ir_map: reading {shown(path)}", flush=True)
            points = read_drops(path, rail, arguments.supply, die, names)
            worst = max(points, key=lambda point: point[2])
            mean = sum(point[2] for point in points) / len(points)
            print(f"ir_map:   {len(points)} points, worst drop {1e3 * worst[2]:.3f} mV at {worst[3]}, "
                  f"mean {1e3 * mean:.3f} mV")
            copies.append((worst[2], mean, path, points, worst))

        # Take the worst copy, a tie broken by the mean drop
        drop, _, path, points, worst = max(copies, key=lambda copy: copy[:2])
        if len(copies) > 1:
            print(f"ir_map:   worst copy {shown(path)}")
        chosen[rail] = (drop, path, points, worst, len(copies))

    # Draw each rail
    os.makedirs(arguments.out, exist_ok=True)
    for rail in RAILS:
        drop, path, points, worst, copy_count = chosen[rail]
        grid = bin_drops(points, die, arguments.bin)
        filled = sum(value is not None for line in grid for value in line)
        title_lines = [
            f"{arguments.level} {rail} static drop at replay-storm power",
            f"worst {1e3 * drop:.2f} mV = {100 * drop / arguments.supply:.2f}% of {arguments.supply:g} V",
            f"worst node {worst[3]} at ({worst[0]:.1f}, {worst[1]:.1f}) um, in the square",
            f"worst drop in each {arguments.bin:g} um bin, grey bins hold no node",
        ]
        footer_lines = ["x and y in um", f"voltages: {shown(path)}"]
        if copy_count > 1:
            footer_lines.append(f"the worst of {copy_count} copies by worst drop, then by mean drop")
        footer_lines.append(f"die: {shown(def_path)}")
        image = os.path.join(arguments.out, f"ir_{arguments.level}_{rail.lower()}.png")
        draw_map(image, grid, die, arguments.bin, title_lines, footer_lines, worst)
        print(f"ir_map: wrote {shown(image)}, {filled} of {len(grid) * len(grid[0])} bins hold nodes, "
              f"worst {1e3 * drop:.2f} mV ({100 * drop / arguments.supply:.2f}%)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
