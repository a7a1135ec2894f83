#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py
# Congestion map of a global route, from its guides
# ==========================================================================
"""Draw the use of routing tracks in each gcell of a global route as a PNG.

Each guide box of a net that runs along its layer's direction uses one
track on each gcell edge that it crosses, as the router counts. A gcell's capacity on a layer is its tracks times the
share that the router keeps after the layout settings' adjustment, and none
on Metal2 to Metal4 over an SRAM. Each gcell is drawn by the fuller of its
two directions: Metal2 and Metal4 north-south, Metal3 and Metal5 east-west.
Blue is empty, through green and yellow to red at full, and white over
full. SRAMs are outlined in grey. The text report gives the share of
gcells above 80% and 100% in each direction and the fullest ones.

This is an estimate from the guides; the router's own overflow count is the
measure of a trial."""

import argparse
import re
import struct
import sys
import tkinter
import zlib

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.75, (230, 220, 40)), (1.0, (220, 30, 30))]
    for (low, c0), (high, c1) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    tcl = tkinter.Tcl()
    for path in args.settings:
        tcl.eval("source {%s}" % path)
    adjust = dict(zip(*[iter(tcl.splitlist(tcl.getvar("route_adjustments")))] * 2))
    pitch = {"Metal2": float(tcl.getvar("track_pitch_x")), "Metal4": float(tcl.getvar("track_pitch_x")),
             "Metal3": float(tcl.getvar("track_pitch_y")), "Metal5": float(tcl.getvar("track_pitch_y"))}
    master = tcl.getvar("sram_master")

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    lef = open(args.lef).read()
    size = re.search(r"^MACRO %s\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % master, lef, re.M | re.S)
    macro_w, macro_h = (int(round(float(v) * units)) for v in size.groups())
    macros = []
    for match in re.finditer(r"^\s*- \S+ %s .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)" % master, text, re.M):
        macros.append((int(match.group(1)), int(match.group(2)), int(match.group(1)) + macro_w,
                       int(match.group(2)) + macro_h))
    if len(macros) != 8:
        sys.exit("congestion_map: %d SRAMs in %s" % (len(macros), args.def_file))

    # Guides, and the gcell grid from the smallest guide
    boxes = []
    cell = None
    for line in open(args.guides):
        fields = line.split()
        if len(fields) == 5 and fields[4] in pitch:
            box = [int(v) for v in fields[:4]]
            boxes.append((box, fields[4]))
            for extent in (box[2] - box[0], box[3] - box[1]):
                if extent > 0 and (cell is None or extent < cell):
                    cell = extent
    if not boxes:
        sys.exit("congestion_map: no guides on Metal2 to Metal5 in %s" % args.guides)
    columns = -(-die[2] // cell)
    rows = -(-die[3] // cell)
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in pitch}
    # A run along a layer's direction uses the gcell edges between the
    # gcells that it spans, as in the router's own count; a box of one
    # gcell is a via stack or a pin access and uses none. The edge east of
    # a gcell (east-west layers) or north of it (north-south) is booked to
    # that gcell.
    for box, layer in boxes:
        grid = demand[layer]
        first_column, last_column = box[0] // cell, min(columns, -(-box[2] // cell)) - 1
        first_row, last_row = box[1] // cell, min(rows, -(-box[3] // cell)) - 1
        if layer in HORIZONTAL:
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column):
                    grid[row][column] += 1
        else:
            for row in range(first_row, last_row):
                for column in range(first_column, last_column + 1):
                    grid[row][column] += 1

    def over_macro(column, row):
        x, y = column * cell, row * cell
        return any(m[0] <= x and x + cell <= m[2] and m[1] <= y and y + cell <= m[3] for m in macros)

    capacity = {layer: cell / (pitch[layer] * units) * (1.0 - float(adjust.get(layer, 0.0))) for layer in pitch}
    ratios = {"north-south": [], "east-west": []}
    image = []
    fullest = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            # A gcell cut by the die's edge is left out and drawn grey
            blocked = over_macro(column, row) or (column + 1) * cell > die[2] or (row + 1) * cell > die[3]
            use = {}
            for direction, layers in (("north-south", VERTICAL), ("east-west", HORIZONTAL)):
                free = [layer for layer in layers if not (blocked and layer != "Metal5")]
                cap = sum(capacity[layer] for layer in free)
                need = sum(demand[layer][row][column] for layer in layers)
                use[direction] = need / cap if cap else (0.0 if need == 0 else 9.99)
                if not blocked:
                    ratios[direction].append(use[direction])
            worst = max(use.values())
            if not blocked:
                fullest.append((worst, column, row))
            pixel = colour(worst)
            if blocked:
                pixel = tuple(int(0.45 * v + 0.55 * 90) for v in pixel)
            line.extend([pixel] * args.scale)
        for _ in range(args.scale):
            image.append(line)
    write_png(args.png, columns * args.scale, rows * args.scale, image)

    with open(args.report, "w") as out:
        out.write("congestion map of %s, gcell %.2f um, %d x %d gcells\n"
                  % (args.guides, cell / float(units), columns, rows))
        for direction, values in ratios.items():
            out.write("%s: %.2f%% of gcells above 80%%, %.2f%% above 100%%, mean %.0f%%\n"
                      % (direction, 100.0 * sum(v > 0.8 for v in values) / len(values),
                         100.0 * sum(v > 1.0 for v in values) / len(values), 100.0 * sum(values) / len(values)))
        fullest.sort(reverse=True)
        out.write("fullest gcells (use, x um, y um):\n")
        for ratio, column, row in fullest[:10]:
            out.write("  %.0f%% at (%.1f, %.1f)\n" % (100.0 * ratio, (column + 0.5) * cell / float(units),
                                                    (row + 0.5) * cell / float(units)))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
