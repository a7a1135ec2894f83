#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py
# Routed layout drawn by kind of cell, clock wires on top
# ==========================================================================

import argparse
import re
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

# Layer, fill and frame colour of each kind, the die hollow
KINDS = {
    "die":    (1, None,     0x808080),
    "cells":  (2, 0xd8d8d8, 0xd8d8d8),
    "macros": (3, 0x4a78c8, 0x2a4a90),
    "lanes":  (4, 0xf0a020, 0xf0a020),
    "spares": (6, 0x20a040, 0x20a040),
    "clock":  (5, 0xd02020, 0xd02020),
}
CLOCK_CELLS = re.compile(r"^(clkbuf_|sram_clock_|clock_root_delay)")
# Trunks only, since the leaf nets would hide the cells
CLOCK_NETS = re.compile(r"^(clknet_(?!leaf)|sram_clock_|clock_root|clk_core$)")
WIRE_WIDTH = 2.5


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description="Draws the routed layout as a PNG.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then a derivative's settings, which win")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    tcl = tkinter.Tcl()
    for path in args.settings:
        tcl.eval("source {%s}" % path)
    sizes = lef_sizes([tcl.getvar("cell_lef"), tcl.getvar("sram_lef")])
    sram = tcl.getvar("sram_master")
    lane_prefix = tcl.getvar("lane_prefix")
    spare_prefix = tcl.getvar("spare_prefix")

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # ----------------------------------------------------------------------
    # Cells
    # ----------------------------------------------------------------------
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if not match or match.group(2) not in sizes or match.group(2).startswith("sg13g2_fill_"):
            continue
        name, master, x, y, orient = match.groups()
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        plain = name.replace("\\", "")
        if master == sram:
            kind = "macros"
        elif CLOCK_CELLS.match(plain):
            kind = "clock"
        elif plain.startswith(lane_prefix) and re.search(r"u_lane\.(accumulator|broadcast)", plain):
            kind = "lanes"
        elif plain.startswith(spare_prefix):
            kind = "spares"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(box)

    # ----------------------------------------------------------------------
    # Clock wires
    # ----------------------------------------------------------------------
    width = round(WIRE_WIDTH * units)
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or not CLOCK_NETS.match(match.group(1).replace("\\", "")):
            continue
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(db.Point(x, y))
            if len(points) > 1:
                top.shapes(layers["clock"]).insert(db.Path(points, width))

    # ----------------------------------------------------------------------
    # Drawing
    # ----------------------------------------------------------------------
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, (number, fill, frame) in KINDS.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0" % number
        node.frame_color = frame
        node.fill_color = frame if fill is None else fill
        node.dither_pattern = 1 if fill is None else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*(v / units for v in die)).enlarged(10, 10))
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print("layout_picture: %s, %d x %d pixels" % (args.png, args.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
