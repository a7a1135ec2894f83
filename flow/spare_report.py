#!/usr/bin/env python3
# ==========================================================================
# spare_report.py
# Spare cells checked in the final layout
# ==========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict, namedtuple

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
FILL = ("sg13g2_fill_", "sg13g2_decap_")
DRIVEN_PINS = ("CLK", "RESET_B")
TOLERANCE = 0.0005

Spare = namedtuple("Spare", "name master function x y orient cluster")


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
class Report:
    def __init__(self, quiet=False):
        self.lines = []
        self.failures = 0
        self.quiet = quiet

    def say(self, text):
        line = "spare_report: " + text
        if not self.quiet:
            print(line)
        self.lines.append(line)

    def item(self, ok, text):
        self.say(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1

    def fail(self, text):
        self.item(False, text)


def first_few(items, count=3):
    items = list(items)
    text = ", ".join(items[:count])
    return text + (" and %d more" % (len(items) - count) if len(items) > count else "")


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


def read_mix(report, settings):
    missing = [name for name in ("spare_prefix", "spare_mix", "spare_tie_loads", "spare_reach", "sram_master")
               if name not in settings]
    for name in missing:
        report.fail("%s not set in the settings" % name)
    if missing:
        return None
    words = settings["spare_mix"]
    if not isinstance(words, list) or len(words) % 3 or not all(w.isdigit() for w in words[2::3]):
        report.fail("spare_mix is not a list of function, master and count")
        return None
    mix = {words[index]: (words[index + 1], int(words[index + 2])) for index in range(0, len(words), 3)}
    if "tie" not in mix and "spare_tie_cell" in settings:
        mix["tie"] = (settings["spare_tie_cell"], None)
    try:
        limits = int(settings["spare_tie_loads"]), float(settings["spare_reach"])
    except ValueError:
        report.fail("spare_tie_loads or spare_reach is not a number")
        return None
    return mix, str(settings["spare_prefix"]), limits[0], limits[1]


def read_spares(report, path):
    spares = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            name, master, function, x, y, orient, cluster = words
            spare = Spare(plain(name), master, function, float(x), float(y), orient, cluster)
        except ValueError:
            report.fail("%s line %d not understood: %s" % (path, number, line.strip()))
            continue
        if spare.name in spares:
            report.fail("%s listed twice" % spare.name)
        spares[spare.name] = spare
    return spares


def read_in_use(report, path, spares):
    in_use = set()
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        name = plain(words[0])
        if len(words) != 1:
            report.fail("%s line %d not understood: %s" % (path, number, line.strip()))
        elif name not in spares:
            report.fail("%s listed in use but not a spare" % name)
        else:
            in_use.add(name)
    return in_use


def read_lef(path):
    sizes, inputs, outputs = {}, defaultdict(set), defaultdict(set)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "DIRECTION":
            if words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[1] == "OUTPUT":
                outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                macro = None
    return sizes, inputs, outputs


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, report, path):
        self.report = report
        self.path = path
        self.components = {}
        self.nets = {}
        self.net_of = {}
        self.supply = set()
        self.supply_pins = {}
        self.supply_any = {}

        text = open(path).read()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            report.fail("%s has no UNITS DISTANCE MICRONS" % path)
            self.units = None
            return
        self.units = float(units.group(1))

        body = self.section(text, "COMPONENTS")
        if body is not None:
            self.read_components(body)
        body = self.section(text, "SPECIALNETS")
        if body is not None:
            self.read_nets(body, "SPECIALNETS")
        body = self.section(text, "NETS")
        if body is not None:
            self.read_nets(body, "NETS")

    def section(self, text, name):
        start = text.find("\n%s " % name)
        end = text.find("\nEND %s" % name, start)
        if start < 0 or end < 0:
            self.report.fail("%s has no %s section" % (self.path, name))
            return None
        header, _, body = text[start + 1:end + 1].partition("\n")
        count = header.split()
        if len(count) != 3 or not count[1].isdigit():
            self.report.fail("%s header not understood: %s" % (name, header))
            return None
        statements = body.split(";")
        if statements[-1].strip():
            self.unparsed(name, [statements[-1]])
        statements = statements[:-1]
        if len(statements) != int(count[1]):
            self.report.fail("%s holds %d entries, its header says %s" % (name, len(statements), count[1]))
        return statements

    def unparsed(self, name, statements):
        if statements:
            first = " ".join(statements[0].split())[:100]
            self.report.fail("%s entry not understood: '%s' (%d in all)" % (name, first, len(statements)))

    def read_components(self, statements):
        bad = []
        for statement in statements:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                bad.append(statement)
                continue
            place = (None, None, None, None)
            try:
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ValueError
                        place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                                 words[index + 5], word)
            except (ValueError, IndexError):
                bad.append(statement)
                continue
            self.components[plain(words[1])] = (words[2],) + place
        self.unparsed("COMPONENTS", bad)

    def read_nets(self, statements, name):
        bad = []
        special = name == "SPECIALNETS"
        for statement in statements:
            cut = statement.find("+")
            words = (statement[:cut] if cut >= 0 else statement).split()
            pins = words[2:]
            if len(words) < 2 or words[0] != "-" or len(pins) % 4 or \
                    pins[0::4].count("(") != len(pins) // 4 or pins[3::4].count(")") != len(pins) // 4:
                bad.append(statement)
                continue
            net = plain(words[1])
            connections = [(plain(inst), pin) for inst, pin in zip(pins[1::4], pins[2::4])]
            use = statement.find("+ USE ", cut)
            if special or (use >= 0 and statement[use + 6:use + 12] in ("POWER ", "GROUND")):
                self.supply.add(net)
            if special:
                for inst, pin in connections:
                    if inst == "*":
                        self.supply_any[pin] = net
                    else:
                        self.supply_pins[(inst, pin)] = net
                continue
            self.nets[net] = connections
            for connection in connections:
                self.net_of[connection] = net
        self.unparsed(name, bad)

    def supply_of(self, inst, pin):
        net = self.supply_pins.get((inst, pin)) or self.supply_any.get(pin)
        if net is None and self.net_of.get((inst, pin)) in self.supply:
            net = self.net_of[(inst, pin)]
        return net


def drivers(layout, outputs, net):
    found = []
    for inst, pin in layout.nets.get(net, ()):
        master = layout.components.get(inst, (None,))[0]
        if inst == "PIN" or pin in outputs.get(master, ()):
            found.append("%s %s" % (inst, pin))
    return found


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
def check_list(report, spares, mix):
    for spare in spares.values():
        if spare.function not in mix:
            report.fail("%s has function %s, which spare_mix does not name" % (spare.name, spare.function))
        elif mix[spare.function][0] != spare.master:
            report.fail("%s listed as %s, spare_mix gives %s for %s"
                        % (spare.name, spare.master, mix[spare.function][0], spare.function))


def check_sites(report, layout, spares):
    status = Counter()
    bad = 0
    for spare in spares.values():
        component = layout.components.get(spare.name)
        if component is None:
            report.fail("%s missing from the layout" % spare.name)
            bad += 1
            continue
        master, x, y, orient, seen = component
        status[seen or "UNPLACED"] += 1
        if master != spare.master:
            report.fail("%s master changed: %s in the layout, %s listed" % (spare.name, master, spare.master))
            bad += 1
        if x is None:
            report.fail("%s moved: unplaced in the layout" % spare.name)
            bad += 1
            continue
        if abs(x - spare.x) > TOLERANCE or abs(y - spare.y) > TOLERANCE or \
                orient != ORIENTATIONS.get(spare.orient, spare.orient):
            report.fail("%s moved: at (%.3f, %.3f) %s, listed at (%.3f, %.3f) %s"
                        % (spare.name, x, y, orient, spare.x, spare.y, spare.orient))
            bad += 1
        if seen != "FIXED":
            report.fail("%s not fixed: %s in the layout" % (spare.name, seen))
            bad += 1
    report.say("spare status in the layout: %s" % ", ".join("%s %d" % item for item in sorted(status.items())))
    if not bad:
        report.item(True, "%d listed spares at their sites and fixed" % len(spares))


def check_stray(report, layout, spares, prefix):
    stray = sorted(name for name in layout.components if name.startswith(prefix) and name not in spares)
    for name in stray:
        report.fail("%s (%s) carries the spare prefix but is not listed"
                    % (name, layout.components[name][0]))
    if not stray:
        report.item(True, "no unlisted cell named %s*" % prefix)


def tie_nets(layout, spares, outputs):
    nets = {}
    for spare in spares.values():
        if spare.function != "tie":
            continue
        for pin in outputs.get(spare.master, ()):
            net = layout.net_of.get((spare.name, pin))
            if net and net not in layout.supply:
                nets[net] = (spare.name, pin)
    return nets


def check_inputs(report, layout, spares, inputs, outputs, ties, tie_loads, in_use):
    tie_masters = {master for master in outputs if master not in inputs}
    bad = defaultdict(int)
    for spare in spares.values():
        if spare.function == "tie" or spare.name not in layout.components:
            continue
        for pin in sorted(inputs.get(spare.master, ())):
            label = "%s %s" % (spare.name, pin)
            supply = layout.supply_of(spare.name, pin)
            net = layout.net_of.get((spare.name, pin))
            kind = "driven" if pin in DRIVEN_PINS else "tie"

            # A spare in use takes its inputs from the logic or a spare tie
            if spare.name in in_use and kind == "tie":
                if supply or net is None or (net not in ties and not drivers(layout, outputs, net)):
                    report.fail("%s of a spare in use is %s" % (label, "on supply net %s" % supply if supply
                                                                  else "floating" if net is None else
                                                                  "on net %s, which has no driver" % net))
                    bad["in use"] += 1
                continue
            if supply:
                report.fail("%s tied to supply net %s" % (label, supply))
            elif net is None:
                report.fail("%s floating" % label)
            elif kind == "tie" and net not in ties:
                found = drivers(layout, outputs, net)
                report.fail("%s on net %s driven by %s, not a spare tie"
                            % (label, net, first_few(found) if found else "nothing"))
            elif kind == "driven" and (net in ties or any(
                    layout.components.get(inst, (None,))[0] in tie_masters for inst, _ in layout.nets[net])):
                report.fail("%s on tie net %s" % (label, net))
            elif kind == "driven" and not drivers(layout, outputs, net):
                report.fail("%s on net %s, which has no driver" % (label, net))
            else:
                continue
            bad[kind] += 1
    if not bad["tie"]:
        report.item(True, "every spare gate input and flop D, SCD, SCE on a spare tie%s"
                    % (" (spares in use apart)" if in_use else ""))
    if in_use and not bad["in use"]:
        report.item(True, "every input of the %d spares in use driven or on a spare tie" % len(in_use))
    if not bad["driven"]:
        report.item(True, "every spare flop CLK and RESET_B on a driven signal net")

    crowded = 0
    for net, tie in sorted(ties.items()):
        loads = [load for load in layout.nets[net] if load != tie]
        if len(loads) > tie_loads:
            report.fail("tie net %s carries %d loads (at most %d)" % (net, len(loads), tie_loads))
            crowded += 1
        strangers = ["%s %s" % load for load in loads
                     if load[0] not in spares or load[1] not in inputs.get(spares[load[0]].master, ())]
        if strangers:
            report.fail("tie net %s shared with %s, not spare inputs" % (net, first_few(strangers)))
            crowded += 1
    if not crowded:
        report.item(True, "%d tie nets, each with at most %d loads, all spare inputs" % (len(ties), tie_loads))


def check_outputs(report, layout, spares, outputs, in_use):
    bad = 0
    for spare in spares.values():
        if spare.function == "tie":
            continue
        for pin in sorted(outputs.get(spare.master, ())):
            supply = layout.supply_of(spare.name, pin)
            net = layout.net_of.get((spare.name, pin))
            others = [] if net is None else ["%s %s" % load for load in layout.nets[net]
                                             if load != (spare.name, pin)]
            if supply:
                report.fail("%s %s on supply net %s" % (spare.name, pin, supply))
            elif spare.name in in_use:
                if others:
                    continue
                report.fail("%s %s unloaded, but the spare is listed in use" % (spare.name, pin))
            elif others:
                report.fail("%s %s loaded: net %s reaches %s" % (spare.name, pin, net, first_few(others)))
            else:
                continue
            bad += 1
    if not bad:
        report.item(True, "every spare output unloaded%s"
                    % (", and every output of the %d spares in use loaded" % len(in_use) if in_use else ""))


def placed_cells(report, layout, sizes, sram):
    cells, left_out, unknown = [], Counter(), Counter()
    for name, (master, x, y, orient, _) in layout.components.items():
        if x is None:
            continue
        if master == sram or master.startswith(FILL):
            left_out[master] += 1
            continue
        if master not in sizes:
            unknown[master] += 1
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((x + width / 2, y + height / 2, name))
    for master, count in sorted(unknown.items()):
        report.fail("%s (%d placed) not in the cell LEF, so its centre is unknown" % (master, count))
    report.say("placed standard cells: %d, left out: %s"
               % (len(cells), ", ".join("%s %d" % item for item in sorted(left_out.items())) or "none"))
    return cells


def check_reach(report, spares, mix, cells, reach):
    centres = {cell[2]: cell for cell in cells}
    farthest = {}
    for function in mix:
        if function == "tie":
            continue
        points = [centres[name][:2] for name, spare in spares.items()
                  if spare.function == function and name in centres]
        if not points:
            report.fail("no placed %s spare" % function)
            continue
        worst = (-1.0, None, None, None)
        for x, y, name in cells:
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > worst[0]:
                worst = (distance, name, x, y)
        farthest[function] = worst
        distance, name, x, y = worst
        report.item(distance <= reach, "%s reach %.1f um at %s (%.2f, %.2f), at most %.1f"
                    % (function, distance, name, x, y, reach))
    return farthest


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of the layout.")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then a derivative's settings, which win")
    parser.add_argument("--spares", required=True, help="spare list of the spares stage")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="standard cell LEF")
    parser.add_argument("--report")
    parser.add_argument("--no-reach", action="store_true")
    parser.add_argument("--in-use", help="spares that metal-only ECOs have taken, one name a line")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        setup = read_mix(report, settings)
        spares = read_spares(report, args.spares)
        in_use = read_in_use(report, args.in_use, spares) if args.in_use else set()
        sizes, inputs, outputs = read_lef(args.lef)
        layout = Layout(report, args.layout)
    except OSError as error:
        report.fail("cannot read %s" % error.filename)
        setup = None
    if setup is None or layout.units is None:
        report.say("%d failed" % report.failures)
        return 1
    mix, prefix, tie_loads, reach = setup
    for master in sorted({spare.master for spare in spares.values()} - set(sizes)):
        report.fail("spare master %s not in %s" % (master, args.lef))

    # Placement and connections
    ties = {}
    if spares:
        check_list(report, spares, mix)
        check_sites(report, layout, spares)
        ties = tie_nets(layout, spares, outputs)
        check_inputs(report, layout, spares, inputs, outputs, ties, tie_loads, in_use)
        check_outputs(report, layout, spares, outputs, in_use)
    else:
        report.fail("no spares in %s" % args.spares)
    check_stray(report, layout, spares, prefix)

    # Reach
    cells = placed_cells(report, layout, sizes, settings["sram_master"])
    farthest = {}
    if args.no_reach:
        report.say("reach not checked (--no-reach)")
    elif spares:
        farthest = check_reach(report, spares, mix, cells, reach)

    # The free spares' reach, for the next ECO
    free_reach = {}
    if in_use and not args.no_reach:
        free = {name: spare for name, spare in spares.items() if name not in in_use}
        quiet = Report(quiet=True)
        free_reach = check_reach(quiet, free, mix, cells, reach)

    # Table, with the spares in use and the reach of those left after an ECO
    count = Counter(spare.function for spare in spares.values())
    used = Counter(spares[name].function for name in in_use)
    table = ["%-8s %-18s %6s %10s  %s" % ("function", "master", "count", "reach um", "farthest cell")]
    if in_use:
        table = ["%-8s %-18s %6s %6s %10s %10s  %s" % ("function", "master", "count", "in use", "reach um",
                                                       "free reach", "farthest cell")]
    for function, (master, _) in mix.items():
        columns = "%-8s %-18s %6d" % (function, master, count[function])
        if in_use:
            columns += " %6d" % used[function]
        columns += " %10.1f" % farthest[function][0] if function in farthest else " %10s" % "-"
        if in_use:
            columns += " %10.1f" % free_reach[function][0] if function in free_reach else " %10s" % "-"
        if function in farthest:
            _, name, x, y = farthest[function]
            columns += "  %s (%.2f, %.2f)" % (name, x, y)
        else:
            columns += "  -"
        table.append(columns)
    for line in table:
        report.say(line)
    if in_use:
        report.say("%d spares in use (%s), %d left" % (
            len(in_use), ", ".join("%s %d" % item for item in sorted(used.items())),
            len(spares) - len(in_use) - count["tie"]))
    clusters = len({spare.cluster for spare in spares.values()})
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    report.say("%d spare cells (%d gates and flops, %d ties) in %d clusters, %.2f %% of %d placed standard cells"
               % (len(spares), len(spares) - count["tie"], count["tie"], clusters, share, len(cells)))

    report.say("PASS" if not report.failures else "%d failed" % report.failures)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
