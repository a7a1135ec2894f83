#!/usr/bin/env python3
# ==========================================================================
# crossings.py
# Routed wires across the cuts that bound an outline
# ==========================================================================
"""Count the routed signal wires that cross the cuts of section 9 of the
specification, on a routed DEF: every row boundary of the tier band of the
centre column (Metal2 and Metal4, north-south), the mouths of the four
channels at the centre column's edges (Metal3 and Metal5, east-west), and
the east corridor with the halo beside the east middle pair at the core's
middle row (Metal2 and Metal4).

Each wire segment that crosses a cut counts once, so a count is the number
of tracks in use there. Usable tracks follow the specification's rule: the
tracks of the cut on each layer, less five Metal2 and Metal4 tracks or one
Metal3 and three Metal5 tracks of each nine under the supply straps, times
the router's share after its adjustment. A channel's Metal5 loses 28
tracks more under the seven logic straps that cross it (section 9.4)."""

import argparse
import re
import sys
import tkinter

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")


def read_settings(paths):
    tcl = tkinter.Tcl()
    for path in paths:
        tcl.eval("source {%s}" % path)
    return tcl


def read_def(path):
    """Units, die, macro boxes by name, rows and the signal wire segments."""
    units, die, rows, macros, segments = 1000, None, [], {}, {layer: [] for layer in HORIZONTAL + VERTICAL}
    sizes = {}
    section = None
    point = re.compile(r"\( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]), int(fields[4]), int(fields[7])))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                fields = line.split()
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and fields[2].startswith("RM_IHPSG13"):
                    macros[fields[1]] = (int(match.group(1)), int(match.group(2)))
            elif section == "nets":
                match = re.search(r"(?:ROUTED|NEW) (Metal\d)\s+(.*)", line)
                if not match or match.group(1) not in segments:
                    continue
                layer = match.group(1)
                last = None
                for x, y in point.findall(match.group(2)):
                    if last is None:
                        current = (int(x), int(y))
                    else:
                        current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if current != last:
                            segments[layer].append((min(last[0], current[0]), min(last[1], current[1]),
                                                    max(last[0], current[0]), max(last[1], current[1])))
                    last = current
    if die is None:
        sys.exit("crossings: no die area in %s" % path)
    return units, die, rows, macros, segments


def across_y(segments, y, x_low, x_high):
    """Segments of vertical layers crossing the line at y between x_low and x_high."""
    return sum(1 for s in segments if s[0] == s[2] and x_low <= s[0] <= x_high and s[1] < y < s[3])


def across_x(segments, x, y_low, y_high):
    return sum(1 for s in segments if s[1] == s[3] and y_low <= s[1] <= y_high and s[0] < x < s[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF")
    parser.add_argument("--report")
    args = parser.parse_args()

    tcl = read_settings(args.settings)
    units, die, rows, macros, segments = read_def(args.def_file)
    text = open(args.lef).read()
    size = re.search(r"^MACRO %s\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % tcl.getvar("sram_master"), text, re.M | re.S)
    macro_w, macro_h = (int(round(float(v) * units)) for v in size.groups())
    if len(macros) != 8:
        sys.exit("crossings: %d SRAMs found in %s" % (len(macros), args.def_file))
    halo = int(round(float(tcl.getvar("macro_halo")) * units))
    row_h = int(round(float(tcl.getvar("row_height")) * units))
    adjust = dict(zip(*[iter(tcl.splitlist(tcl.getvar("route_adjustments")))] * 2))
    share = {layer: 1.0 - float(adjust.get(layer, 0.0)) for layer in HORIZONTAL + VERTICAL}
    pitch_x = int(round(float(tcl.getvar("track_pitch_x")) * units))
    pitch_y = int(round(float(tcl.getvar("track_pitch_y")) * units))
    strap_pitch = float(tcl.getvar("top_strap_pitch"))

    middle = (die[0] + die[2]) / 2.0
    west = sorted((xy for xy in macros.values() if xy[0] < middle), key=lambda xy: xy[1])
    east = sorted((xy for xy in macros.values() if xy[0] >= middle), key=lambda xy: xy[1])
    column = (west[0][0] + macro_w + halo, east[0][0] - halo)
    core_bottom = min(r[1] for r in rows)
    core_top = max(r[1] for r in rows) + row_h
    core_middle = (core_bottom + core_top) // 2
    band = (west[1][1], west[2][1] + macro_h)
    channels = {"south-west": (west[0][1] + macro_h, west[1][1], column[0]),
                "north-west": (west[2][1] + macro_h, west[3][1], column[0]),
                "south-east": (east[0][1] + macro_h, east[1][1], column[1]),
                "north-east": (east[2][1] + macro_h, east[3][1], column[1])}

    lines = []
    say = lambda text: (lines.append(text), print(text))
    um = lambda v: v / float(units)
    say("crossings of %s" % args.def_file)
    say("die %.2f x %.2f um, centre column x = %.2f to %.2f um (%.2f um), tier band y = %.2f to %.2f um"
        % (um(die[2]), um(die[3]), um(column[0]), um(column[1]), um(column[1] - column[0]), um(band[0]), um(band[1])))

    # Tier band: every row boundary
    tracks = (column[1] - column[0]) // pitch_x
    straps = int(round(2 * um(column[1] - column[0]) / strap_pitch))
    long_tracks = tracks - 5 * straps
    usable = {layer: int(long_tracks * share[layer]) for layer in VERTICAL}
    busiest, busiest_y, by_layer = -1, None, None
    y = core_bottom
    while y <= core_top:
        if band[0] < y < band[1]:
            counts = {layer: across_y(segments[layer], y, column[0], column[1]) for layer in VERTICAL}
            if sum(counts.values()) > busiest:
                busiest, busiest_y, by_layer = sum(counts.values()), y, counts
        y += row_h
    middle_counts = {layer: across_y(segments[layer], core_middle, column[0], column[1]) for layer in VERTICAL}
    say("tier band: %d tracks a layer, %d TopMetal1 straps, %d long-run tracks; usable %s"
        % (tracks, straps, long_tracks, ", ".join("%s %d" % kv for kv in usable.items())))
    say("tier band busiest row boundary y = %.2f um: %d crossings (%s), %.0f%% of %d usable; %s"
        % (um(busiest_y), busiest, ", ".join("%s %d" % kv for kv in by_layer.items()),
           100.0 * busiest / sum(usable.values()), sum(usable.values()),
           ", ".join("%s %.0f%%" % (layer, 100.0 * by_layer[layer] / usable[layer]) for layer in VERTICAL)))
    say("core middle row y = %.2f um: %d crossings (%s)"
        % (um(core_middle), sum(middle_counts.values()), ", ".join("%s %d" % kv for kv in middle_counts.items())))

    # Channel mouths
    for name, (low, high, x) in channels.items():
        height = high - low
        tracks = height // pitch_y
        long_runs = {"Metal3": tracks * 8 // 9, "Metal5": tracks * 6 // 9 - 28}
        usable_m = sum(int(long_runs[layer] * share[layer]) for layer in HORIZONTAL)
        counts = {layer: across_x(segments[layer], x, low, high) for layer in HORIZONTAL}
        say("channel %-10s %.2f um high, mouth x = %.2f um: %d crossings (%s), %.0f%% of %d usable"
            % (name, um(height), um(x), sum(counts.values()), ", ".join("%s %d" % kv for kv in counts.items()),
               100.0 * sum(counts.values()) / usable_m, usable_m))

    # East corridor: the halo and the corridor beside the east middle pair
    corridor = (east[1][0] - 2 * halo, east[1][0])
    counts = {layer: across_y(segments[layer], core_middle, corridor[0], corridor[1]) for layer in VERTICAL}
    width = corridor[1] - corridor[0]
    usable_c = sum(int((width // pitch_x) * share[layer]) for layer in VERTICAL)
    say("east corridor x = %.2f to %.2f um at the core's middle row: %d wires (%s) of %d usable tracks"
        % (um(corridor[0]), um(corridor[1]), sum(counts.values()), ", ".join("%s %d" % kv for kv in counts.items()),
           usable_c))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
