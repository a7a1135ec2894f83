#!/usr/bin/env python3
# ==========================================================================
# map_pins.py
# The block's fixed pins mapped into a derivative's outline by rank
# ==========================================================================
"""Write a derivative's pin file from the block's fixed pin file.

Each signal pin keeps its layer, its rectangle and its rank along its edge.
The west and east groups keep their distance from the top of the south
channels, or are centred in them (pin_channel_anchor middle in the
derivative's settings), the south group is moved so that the clock pin comes as near the
middle of the edge as the order allows, and each group is then held inside
its region with at least two tracks from pin to pin. A pin moves no further
than the region and the spacing make it. The regions are those of the
floorplan: the south-west and south-east channels less the halos on the
west and east edges, the centre column on the south edge.

The result is checked: every pin inside its region, the order along each
edge the same as in the block's file, and no two pins closer than two
tracks."""

import argparse
import re
import sys
import tkinter

TRACK_SPACING = 2


def read_settings(paths):
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.eval("source {%s}" % path)
    return tcl


def macro_size(lef, master):
    text = open(lef).read()
    match = re.search(r"^MACRO %s\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % re.escape(master), text, re.M | re.S)
    if not match:
        sys.exit("map_pins: no size of %s in %s" % (master, lef))
    return float(match.group(1)), float(match.group(2))


def read_pins(path):
    """Signal pins of a DEF: name -> [lines, layer, x, y], in file order."""
    lines = open(path).read().splitlines()
    units = die = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(v) for v in re.findall(r"-?\d+", line)]
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = lines.index("END PINS", start)
    pins, current = {}, None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+) \+ NET \S+( \+ SPECIAL)?", line)
        if match:
            current = None if match.group(2) else match.group(1)
            if current:
                pins[current] = {"lines": [line], "layer": None, "place": None}
            continue
        if current is None:
            continue
        pins[current]["lines"].append(line)
        layer = re.match(r"\s*\+ LAYER (\S+)", line)
        if layer:
            pins[current]["layer"] = layer.group(1)
        place = re.match(r"\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if place:
            pins[current]["place"] = [int(place.group(2)), int(place.group(3))]
    if units is None or die is None:
        sys.exit("map_pins: no units or die area in %s" % path)
    for name, pin in pins.items():
        if pin["layer"] is None or pin["place"] is None:
            sys.exit("map_pins: pin %s of %s has no layer or place" % (name, path))
    return units, die, pins


def outline_regions(tcl, die, units, macro):
    """Regions of the pin groups in database units, from the floorplan's rules."""
    width, height = die
    margin_x, margin_y = (float(v) for v in tcl.splitlist(tcl.getvar("core_margin")))
    row, site = float(tcl.getvar("row_height")), float(tcl.getvar("site_width"))
    halo, gap = float(tcl.getvar("macro_halo")), float(tcl.getvar("macro_gap"))
    core_rows = int(round((height - 2 * margin_y) / row))
    core_sites = int(round((width - 2 * margin_x) / site))
    core_left, core_bottom = margin_x, margin_y
    core_right = margin_x + core_sites * site
    middle = margin_y + core_rows * row / 2.0
    south_pair = round((middle - gap / 2.0 - macro[1]) * 200.0) / 200.0
    channel = (core_bottom + macro[1] + halo, south_pair - halo)
    column = (core_left + macro[0] + halo, round((core_right - macro[0]) * 200.0) / 200.0 - halo)
    to_dbu = lambda pair: tuple(int(round(v * units)) for v in pair)
    return {"west": to_dbu(channel), "east": to_dbu(channel), "south": to_dbu(column),
            "middle": int(round(width * units / 2.0))}


def edge_of(place, die):
    x, y = place
    for edge, hit in (("west", x <= die[0] + 1000), ("east", x >= die[2] - 1000),
                      ("south", y <= die[1] + 1000), ("north", y >= die[3] - 1000)):
        if hit:
            return edge
    return "inside"


def spread(wanted, low, high, pitch, track):
    """Positions nearest the wanted ones, in order, inside [low, high], at
    least a pitch apart, on the track grid."""
    low = -(-low // track) * track
    high = (high // track) * track
    placed = []
    for value in wanted:
        value = max(value, low, placed[-1] + pitch if placed else low)
        placed.append(value)
    for index in range(len(placed) - 1, -1, -1):
        ceiling = high if index == len(placed) - 1 else placed[index + 1] - pitch
        placed[index] = min(placed[index], ceiling)
    if placed and (placed[0] < low or any(b - a < pitch for a, b in zip(placed, placed[1:]))):
        return None
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="the block's fixed pin file")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then the derivative's settings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tcl = read_settings(args.settings)
    if "frozen_die" not in tcl.eval("info vars frozen_die"):
        sys.exit("map_pins: the derivative's settings give no frozen_die")
    new_die = [float(v) for v in tcl.splitlist(tcl.getvar("frozen_die"))]
    macro = macro_size(tcl.getvar("sram_lef"), tcl.getvar("sram_master"))
    units, die, pins = read_pins(args.pins)
    old_die = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    old = outline_regions(tcl, old_die, units, macro)
    new = outline_regions(tcl, new_die, units, macro)
    width_shift = int(round((new_die[0] - old_die[0]) * units))

    tech = {}
    for layer in tcl.splitlist(tcl.getvar("track_layers")):
        tech[layer] = (int(round(float(tcl.getvar("track_pitch_x")) * units)),
                       int(round(float(tcl.getvar("track_pitch_y")) * units)))

    groups = {"west": [], "east": [], "south": []}
    for name, pin in pins.items():
        edge = edge_of(pin["place"], die)
        if edge not in groups:
            sys.exit("map_pins: pin %s on the %s edge of %s" % (name, edge, args.pins))
        groups[edge].append(name)

    clock = tcl.getvar("clock_port")
    # West and east groups: as far from the top of the south channel as in
    # the block (top), or centred in the channel (middle)
    anchor = tcl.getvar("pin_channel_anchor") if tcl.eval("info exists pin_channel_anchor") == "1" else "top"
    if anchor not in ("top", "middle"):
        sys.exit("map_pins: pin_channel_anchor %s is neither top nor middle" % anchor)
    moved = {}
    for edge, names in groups.items():
        axis = 0 if edge == "south" else 1
        names.sort(key=lambda n: pins[n]["place"][axis])
        layers = {pins[n]["layer"] for n in names}
        if len(layers) != 1:
            sys.exit("map_pins: %s edge pins on %s" % (edge, ", ".join(sorted(layers))))
        track = tech[layers.pop()][axis]
        if edge == "south":
            if clock not in names:
                sys.exit("map_pins: %s is not on the south edge" % clock)
            clock_x = pins[clock]["place"][0]
            shift = int(round((new["middle"] - clock_x) / float(track))) * track
        elif anchor == "middle":
            # The group's middle at the middle of its region
            centre = (pins[names[0]]["place"][axis] + pins[names[-1]]["place"][axis]) / 2.0
            shift = int(round((sum(new[edge]) / 2.0 - centre) / float(track))) * track
        else:
            shift = int(round((new[edge][1] - old[edge][1]) / float(track))) * track
        wanted = [pins[n]["place"][axis] + shift for n in names]
        low, high = new[edge]
        placed = spread(wanted, low, high, TRACK_SPACING * track, track)
        if placed is None:
            sys.exit("map_pins: the %d %s pins do not fit in %.2f to %.2f um"
                     % (len(names), edge, low / float(units), high / float(units)))
        for name, value in zip(names, placed):
            x, y = pins[name]["place"]
            if edge == "south":
                x = value
            else:
                y = value
                if edge == "east":
                    x += width_shift
            moved[name] = (x, y)
        print("map_pins: %s edge, %d pins, %.2f to %.2f um (region %.2f to %.2f), shift %.2f um, largest move %.2f um"
              % (edge, len(names), placed[0] / float(units), placed[-1] / float(units), low / float(units),
                 high / float(units), shift / float(units),
                 max(abs(p - w) for p, w in zip(placed, wanted)) / float(units)))

    # Checks: order, spacing and regions as read back from the result
    for edge, names in groups.items():
        axis = 0 if edge == "south" else 1
        order = sorted(names, key=lambda n: moved[n][axis])
        if order != names:
            sys.exit("map_pins: %s edge order changed" % edge)
    offset = moved[clock][0] - new["middle"]
    print("map_pins: %s %.2f um from the middle of the south edge" % (clock, offset / float(units)))

    new_area = "DIEAREA ( 0 0 ) ( %d %d ) ;" % (int(round(new_die[0] * units)), int(round(new_die[1] * units)))
    with open(args.out, "w") as out:
        out.write("# Signal pins of the derivative outline %.2f x %.2f um, generated by flow/map_pins.py\n"
                  % tuple(new_die))
        out.write("# from %s by rank along each edge\n" % args.pins)
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN %s ;\n"
                  % tcl.getvar("top_name"))
        out.write("UNITS DISTANCE MICRONS %d ;\n%s\n\n" % (units, new_area))
        out.write("PINS %d ;\n" % len(moved))
        for name in pins:
            for line in pins[name]["lines"]:
                match = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)", line)
                if match:
                    line = "%s%d %d%s" % (match.group(1), moved[name][0], moved[name][1], match.group(4))
                out.write(line + "\n")
        out.write("END PINS\n\nEND DESIGN\n")
    print("map_pins: %d pins written to %s" % (len(moved), args.out))


if __name__ == "__main__":
    main()
