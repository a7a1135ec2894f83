#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py
# Floorplan, pins, scan chains and lane slices checked
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEF_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TOLERANCE = 0.01


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_settings(paths):
    """Plain `set name value` lines of Tcl settings files, the later winning."""
    settings = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                if pin.group(2) == "OUTPUT":
                    outputs[name].add(pin.group(1))
    return sizes, outputs


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                            place.group(4), place.group(1))
            self.components[plain(match.group(1))] = (match.group(2), location)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if not match:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry
            self.pins[plain(match.group(1))] = (
                layer.group(1) if layer else None,
                (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                special)
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            self.blockages.append([int(v) / self.units for v in match.groups()])
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
            self.nets[plain(match.group(1))] = pins

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, text):
        print("%s  %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            self.failures += 1


def macro_box(component, sizes):
    master, (x, y, orient, _) = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def find_wrapper(design, master, wrapper):
    names = [name for name, (cell, _) in design.components.items()
             if cell == master and re.match(r"%s[./]" % re.escape(wrapper), name)]
    return names[0] if len(names) == 1 else None


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_outline(report, design, settings, sizes):
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    right = max(row[2] for row in design.rows)
    top = max(row[1] for row in design.rows) + float(settings["row_height"])
    core_area = (right - left) * (top - bottom)
    area = sum(sizes[master][0] * sizes[master][1]
               for master, _ in design.components.values() if master in sizes)
    utilization = 100.0 * area / core_area
    # The outline is frozen, so a smaller netlist only lowers utilization.
    # The bound is the outline's own: a point over the block's 53%, or what
    # a derivative's settings derive.
    bound = 100.0 * float(settings.get("start_utilization_bound", float(settings["core_utilization"]) + 0.01))
    report.item(utilization <= bound + 1e-9,
                "core utilization at floorplan %.2f %% (at most %g)" % (utilization, round(bound, 2)))

    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect_x, aspect_y = (float(v) for v in settings["die_aspect"])
    ratio = width / height
    report.item(abs(ratio / (aspect_x / aspect_y) - 1.0) < 0.005 and width > height,
                "die %.2f x %.2f um, aspect %.4f (%g:%g, long side east-west)"
                % (width, height, ratio, aspect_x, aspect_y))
    return (left, bottom, right, top)


def check_macros(report, design, settings, sizes, core):
    master = settings["sram_master"]
    halo = float(settings["macro_halo"])
    boxes = {}
    for side, bank in (("west", settings["west_bank"]), ("east", settings["east_bank"])):
        tops = []
        for wrapper, orientation in zip(bank, settings["bank_orientations"]):
            name = find_wrapper(design, master, wrapper)
            if name is None or design.components[name][1] is None:
                report.item(False, "macro of %s not found or not placed" % wrapper)
                continue
            box = macro_box(design.components[name], sizes)
            boxes[name] = box
            orient = design.components[name][1][2]
            report.item(orient == ORIENTATIONS[orientation],
                        "%s orientation %s (%s expected)" % (name, orient, ORIENTATIONS[orientation]))
            edge = box[0] - core[0] if side == "west" else core[2] - box[2]
            report.item(abs(edge) < TOLERANCE, "%s against the %s core edge (%.2f um off)" % (name, side, edge))
            tops.append(box[3])
        report.item(tops == sorted(tops, reverse=True), "%s bank in order from north to south" % side)

        names = [find_wrapper(design, master, wrapper) for wrapper in bank]
        if all(name in boxes for name in names[1:3]):
            gap = boxes[names[1]][1] - boxes[names[2]][3]
            expected = float(settings["macro_gap"])
            report.item(abs(gap - expected) < 0.5, "%s middle pair back to back, %.2f um apart" % (side, gap))
            region = [boxes[names[2]][0], boxes[names[2]][3], boxes[names[2]][2], boxes[names[1]][1]]
            covered = any(b[0] <= region[0] + TOLERANCE and b[1] <= region[1] + TOLERANCE and
                          b[2] >= region[2] - TOLERANCE and b[3] >= region[3] - TOLERANCE
                          for b in design.blockages)
            report.item(covered, "%s middle gap under a placement blockage" % side)

    keep_out = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo] for b in boxes.values()]
    row_height = float(settings["row_height"])
    crossing = [row for row in design.rows
                if any(overlaps([row[0], row[1], row[2], row[1] + row_height], box) for box in keep_out)]
    report.item(not crossing, "no row within %.2f um of a macro (%d rows inside)" % (halo, len(crossing)))
    return boxes


def check_pins(report, design, settings, boxes):
    left, bottom, right, top = design.die
    allowed = ["Metal%d" % level for level in range(2, 6)]
    sides = {"west": settings["west_pins"], "east": settings["east_pins"], "south": settings["south_pins"]}
    south_channel = None
    master = settings["sram_master"]
    west = [find_wrapper(design, master, wrapper) for wrapper in settings["west_bank"]]
    if west[2] in boxes and west[3] in boxes:
        south_channel = (boxes[west[3]][3], boxes[west[2]][1])

    signal = [name for name, (_, _, special) in design.pins.items() if not special]
    misplaced = []
    for name in sorted(signal):
        layer, place, _ = design.pins[name]
        if place is None:
            misplaced.append("%s unplaced" % name)
            continue
        x, y = place
        edge = "west" if abs(x - left) < 1 else "east" if abs(x - right) < 1 else \
            "south" if abs(y - bottom) < 1 else "north" if abs(y - top) < 1 else "inside"
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        ok = edge in wanted and layer in allowed
        if ok and edge in ("west", "east") and south_channel:
            ok = south_channel[0] <= y <= south_channel[1]
        if not ok:
            misplaced.append("%s on the %s edge in %s" % (name, edge, layer))
    north = [name for name in signal if design.pins[name][1] and abs(design.pins[name][1][1] - top) < 1]
    report.item(not north, "no signal pin on the north edge")
    report.item(not misplaced, "%d signal pins on their sides, Metal2 to Metal5, fe_ and eq_ in the south channel%s"
                % (len(signal), " (%s)" % "; ".join(misplaced[:5]) if misplaced else ""))

    clock = settings["clock_port"]
    if clock in design.pins and design.pins[clock][1]:
        offset = design.pins[clock][1][0] - (left + right) / 2
        report.item(abs(offset) < 0.02 * (right - left), "%s at the middle of the south edge (%.1f um off)"
                    % (clock, offset))


def check_layers(report, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply = routing.get("top_supply_layer")
    report.item(settings.get("signal_top_layer") == top_layer,
                "signal top layer %s (limits %s)" % (settings.get("signal_top_layer"), top_layer))
    report.item(str(settings.get("signal_layers", "")).endswith("-%s" % top_layer),
                "signal layers %s end at %s" % (settings.get("signal_layers"), top_layer))
    report.item(settings.get("supply_top_layer") == supply,
                "supply top layer %s (limits %s)" % (settings.get("supply_top_layer"), supply))


def drivers_and_loads(design, outputs):
    driver, loads, pin_net = {}, defaultdict(list), {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            master = design.components.get(inst, (None, None))[0]
            if inst == "PIN":
                if design.pins.get(pin) and pin.startswith("scan_out"):
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
            elif master and pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads, pin_net


def repeater(design, inst):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    master = design.components.get(inst, ("", None))[0]
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return 0
    if master.startswith("sg13g2_inv_"):
        return 1
    return None


def source_of(design, driver, pin_net, inst, pin):
    """Driver of a pin, followed back through buffers and inverter pairs."""
    net = pin_net.get((inst, pin))
    inversions = 0
    while net in driver:
        source = driver[net]
        kind = repeater(design, source[0]) if source[0] != "PIN" else None
        if kind is not None:
            inversions += kind
            net = pin_net.get((source[0], "A"))
            continue
        return source if inversions % 2 == 0 else None
    return None


def check_scan(report, design, settings, outputs, path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            _, index, scan_in, scan_out, length = line.split()
            chains.append((scan_in, scan_out, int(length), []))
        elif line.strip():
            chains[-1][3].append(line.strip())
    count = int(settings["scan_chains"])
    lengths = [len(chain[3]) for chain in chains]
    report.item(len(chains) == count, "%d scan chains (%d expected)" % (len(chains), count))
    report.item(lengths and max(lengths) - min(lengths) <= 1,
                "chains balanced within one flop: %s" % lengths)
    ends = [chain[3][-1] for chain in chains if chain[3]]
    bad_ends = [end for end in ends if any(fnmatch.fnmatch(end, p) for p in settings["scan_chain_no_end"])]
    report.item(not bad_ends, "no chain ends on a synchronizer's first stage %s" % bad_ends)

    # Spare flops stay out of the chains, with D, SCD and SCE tied
    scan_masters = set(settings["scan_swap"][1::2])
    spare = settings["spare_prefix"]
    flops = {name for name, (master, _) in design.components.items()
             if master in scan_masters and not name.startswith(spare)}
    spares = [name for name, (master, _) in design.components.items()
              if master in scan_masters and name.startswith(spare)]
    listed = [flop for chain in chains for flop in chain[3]]
    report.item(set(listed) == flops and len(listed) == len(flops),
                "every scan flop but the %d spares in exactly one chain (%d listed, %d in the layout)"
                % (len(spares), len(listed), len(flops)))
    report.item(not any(flop.startswith(spare) for flop in listed), "no spare flop in a chain")

    driver, loads, pin_net = drivers_and_loads(design, outputs)
    broken = []
    for scan_in, scan_out, _, order in chains:
        previous = ("PIN", scan_in)
        for flop in order:
            if source_of(design, driver, pin_net, flop, "SCD") != previous:
                broken.append(flop)
            previous = (flop, "Q")
        if source_of(design, driver, pin_net, "PIN", scan_out) != previous:
            broken.append(scan_out)
    report.item(not broken, "chains stitched as listed, through buffers (%d breaks%s)"
                % (len(broken), ", first at %s" % broken[0] if broken else ""))

    enable = ("PIN", settings["scan_enable_port"])
    loose = [flop for flop in flops if source_of(design, driver, pin_net, flop, "SCE") != enable]
    report.item(not loose, "%s reaches every SCE pin (%d do not)" % (settings["scan_enable_port"], len(loose)))


def check_lanes(report, design, settings, path):
    sites = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, x, y, orient = line.split()
        sites.append((name, float(x), float(y), orient))
    moved = []
    per_lane = defaultdict(int)
    for name, x, y, orient in sites:
        lane = re.search(r"g_lane\[(\d+)\]", name)
        if lane:
            per_lane[int(lane.group(1))] += 1
        component = design.components.get(name)
        if component is None or component[1] is None:
            moved.append(name)
            continue
        px, py, porient, status = component[1]
        if abs(px - x) > TOLERANCE or abs(py - y) > TOLERANCE or porient != ORIENTATIONS.get(orient, orient) \
                or status != "FIXED":
            moved.append(name)
    expected = 2 * int(settings["lane_accumulator_bits"]) + 2 * int(settings["lane_broadcast_bits"]) + 1
    short = {lane: count for lane, count in per_lane.items() if count != expected}
    report.item(bool(per_lane) and not short,
                "%d lanes of %d slice registers%s" % (len(per_lane), expected, " (%s)" % short if short else ""))
    report.item(bool(sites) and not moved, "every slice and broadcast source register at its site (%d of %d moved%s)"
                % (len(moved), len(sites), ", such as %s" % moved[0] if moved else ""))


def check_final(report, design, settings, limits, sizes, core):
    fill = ("sg13g2_fill_", "sg13g2_decap_")
    cells = [master for master, _ in design.components.values()
             if master in sizes and master != settings["sram_master"] and not master.startswith(fill)]
    unplaced = [name for name, (master, place) in design.components.items() if place is None]
    report.item(not unplaced, "every instance placed (%d unplaced%s)"
                % (len(unplaced), ", such as %s" % unplaced[0] if unplaced else ""))
    report.item(len(cells) <= int(limits["cells"]),
                "%d placed cells, fill left out (at most %d)" % (len(cells), int(limits["cells"])))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(sizes[master][0] * sizes[master][1]
               for master, _ in design.components.values() if master in sizes and not master.startswith(fill))
    utilization = 100.0 * area / core_area
    bound = 100.0 * float(settings["utilization_bound"])
    report.item(utilization <= bound, "final utilization %.2f %% (at most %g)" % (utilization, round(bound, 2)))
    decap = [master for master, _ in design.components.values() if master.startswith("sg13g2_decap_")]
    report.item(not decap, "no decap cells (%d found)" % len(decap))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Holds the layout to the floorplan rules.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then a derivative's settings, which win")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written at floorplan")
    parser.add_argument("--placed", help="DEF written after placement")
    parser.add_argument("--final", help="DEF written after routing")
    parser.add_argument("--lane-sites")
    parser.add_argument("--scan-chains")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes, outputs = read_lef(LEF_FILES)

    print("== floorplan %s" % args.floorplan)
    floorplan = Def(args.floorplan)
    core = check_outline(report, floorplan, settings, sizes)
    boxes = check_macros(report, floorplan, settings, sizes, core)
    check_pins(report, floorplan, settings, boxes)
    check_layers(report, settings, limits)

    if args.placed:
        print("== placed %s" % args.placed)
        placed = Def(args.placed)
        boxes = check_macros(report, placed, settings, sizes, core)
        check_pins(report, placed, settings, boxes)
        if args.scan_chains:
            check_scan(report, placed, settings, outputs, args.scan_chains)
        if args.lane_sites:
            check_lanes(report, placed, settings, args.lane_sites)

    if args.final:
        print("== final %s" % args.final)
        final = Def(args.final)
        boxes = check_macros(report, final, settings, sizes, core)
        check_pins(report, final, settings, boxes)
        check_final(report, final, settings, limits, sizes, core)
        if args.scan_chains:
            check_scan(report, final, settings, outputs, args.scan_chains)
        if args.lane_sites:
            check_lanes(report, final, settings, args.lane_sites)

    print("%d failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
