#!/usr/bin/env python3
# ==========================================================================
# power_split.py
# Sign-off power split by group, unit and SRAM requester
# ==========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict, deque

GENERATOR = "flow/power_split.py"
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK"}
CLOCK_PORT = "clk_core"

# Repair buffers by the name that the placer and the resizer give them
REPAIR_PREFIXES = ("rebuffer", "remap", "fanout", "load_slew", "max_cap", "split", "wire")
CLOCK_PREFIXES = ("clkbuf_", "sram_clock_", "clock_root_")

# RTL units, most specific prefix first
UNITS = [
    ("u_pass_control.u_lane_array.", "Lane array, 12 lanes"),
    ("u_pass_control.u_peak_search.", "Peak search"),
    ("u_pass_control.", "Pass control without lanes"),
    ("u_acquisition.", "Acquisition"),
    ("u_status_packer.", "Status packer"),
    ("u_history", "History and its 5 wrappers"),
    ("u_output_path.", "Output path"),
    ("u_walsh_correlator.", "Walsh correlator"),
    ("u_rebuild_", "Rebuild store and 2 wrappers"),
    ("u_packet_decoder.", "Packet decoder"),
    ("u_tap_store.", "Tap store and wrapper"),
    ("u_taps.", "Tap store and wrapper"),
    ("u_config_registers.", "Configuration registers"),
    ("u_input_port.", "Input port"),
    ("u_reset_sync.", "Reset synchronizer"),
    ("spare_", "Spare cells"),
]
NO_UNIT = "Reaches no register"

# SRAM requesters. Each read is told by the register that carries it to the
# macro, writes by the macro's own write enable. Bit 5 of a history tag is
# its valid bit.
HISTORY = ["u_history_%d.u_macro" % bank for bank in range(5)]
READERS = {
    "history": [
        ("Output path", "u_history.out_tag[0][5]$_DFF_PP0_.Q"),
        ("Acquisition", "u_history.acq_tag[0][5]$_DFF_PP0_.Q"),
        ("Feeder", "u_history.feed_tag[0][5]$_DFF_PP0_.Q"),
    ],
    "u_taps.u_macro": [
        ("Taps packets", "u_tap_store.packet_pending[0]$_DFF_PP0_.Q"),
        ("Peak search", None),
    ],
    "u_rebuild_0.u_macro": [
        ("Rebuild", None),
    ],
    "u_rebuild_1.u_macro": [
        ("Output path", "u_rebuild_store.tail_request$_DFF_PP0_.Q"),
        ("Rebuild", "u_rebuild_store.residual_request$_DFF_PP0_.Q"),
    ],
}
REQUESTERS = ["Acquisition", "Feeder", "Rebuild", "Output path", "Peak search", "Taps packets", "Writes"]


def fail(text):
    sys.exit("power_split: " + text)


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_power(path):
    """Per-instance power of sign-off, in watts."""
    if not os.path.isfile(path):
        fail("missing %s" % path)
    power = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail("%s:%d: unparsed line" % (path, number))
            if len(values) != 4:
                fail("%s:%d: unparsed line" % (path, number))
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail("%s holds no instances" % path)
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    """Pin name to (toggle density per s, static probability)."""
    if not os.path.isfile(path):
        fail("missing %s" % path)
    activity = {}
    tail = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match and not tail:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail("%s:%d: unparsed line" % (path, number))
                continue
            tail.append(line.strip())
            if tail[-1] != ACTIVITY_TAIL[min(len(tail), len(ACTIVITY_TAIL)) - 1] or len(tail) > len(ACTIVITY_TAIL):
                fail("%s:%d: unparsed line" % (path, number))
    if not activity:
        fail("%s holds no activity" % path)
    return activity


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail("unparsed connection %s" % text[:60])
        text = text[1:-1]
    return [name.strip().lstrip("\\").strip() for name in text.split(",") if name.strip()]


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", re.S)


def read_netlist(path):
    """Instances as name to (cell, {pin: [nets]}), and the port directions."""
    if not os.path.isfile(path):
        fail("missing %s" % path)
    text = open(path).read()
    body = re.search(r"^\s*module\s+\w+\s*\(.*?\);(.*)^\s*endmodule", text, re.S | re.M)
    if not body:
        fail("%s: no module" % path)
    instances, ports = {}, {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        kind = statement.split()[0]
        if kind in ("input", "output"):
            for name in statement.split(None, 1)[1].split(","):
                ports[name.strip().split()[-1]] = kind
            continue
        if kind == "assign":
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail("%s: unparsed statement %s" % (path, statement[:80]))
        cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        connections = {pin: split_nets(nets) for pin, nets in CONNECTION.findall(pins)}
        if pins.strip() and not connections:
            fail("%s: unparsed pins of %s" % (path, name))
        instances[name] = (cell, connections)
    if not instances:
        fail("%s holds no instances" % path)
    return instances, ports


def read_access_energy(path):
    """A_CLK rise energy (pJ) of the SRAM model by its when condition."""
    if not os.path.isfile(path):
        fail("missing %s" % path)
    text = open(path).read()
    clock = re.search(r"pin\(A_CLK\)\s*\{(.*?)\n\s*bus\(", text, re.S)
    if not clock:
        fail("%s: no A_CLK pin" % path)
    energy = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)',
                                 clock.group(1)):
        energy[tuple(sorted(term.strip() for term in when.split("&")))] = float(rise)
    read = energy.get(("!A_WEN", "A_MEN", "A_REN"))
    write = energy.get(("!A_REN", "A_MEN", "A_WEN"))
    if read is None or write is None or len(energy) != 8:
        fail("%s: A_CLK energy table not as expected (%d conditions)" % (path, len(energy)))
    return energy, read, write


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------
def cell_class(name, cell):
    if cell.startswith("RM_"):
        return "sram"
    if cell.startswith("sg13g2_slgcp") or name.startswith(CLOCK_PREFIXES):
        return "clock"
    if re.match(r"sg13g2_s?dfrbpq", cell):
        return "register"
    if re.match(r"(input|output)\d+$", name):
        return "port"
    if re.match(r"hold\d+$", name):
        return "hold"
    if name.startswith("reset_tree_"):
        return "reset"
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    if cell.startswith(("sg13g2_fill", "sg13g2_antenna", "sg13g2_decap")):
        return "filler"
    return "logic"


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------
class Design:
    def __init__(self, instances, ports):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            fail("net %s has two drivers" % net)
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]


def tree_sinks(design, classes, tree, anchors):
    """Units reached by each cell of a buffer tree, as {unit: sink pins}."""
    sinks = {}

    def visit(name):
        if name in sinks:
            return sinks[name]
        reached = defaultdict(int)
        sinks[name] = reached
        for net in design.outputs(name):
            for load, pin in design.loads[net]:
                if classes[load] == tree and load not in anchors:
                    for unit, count in visit(load).items():
                        reached[unit] += count
                else:
                    reached[anchors.get(load) or NO_UNIT] += 1
        return reached

    for name, cls in classes.items():
        if cls == tree and name not in anchors:
            visit(name)
    return sinks


def nearest_units(design, classes, anchors):
    """Unit of the nearest register, clock gate or SRAM that each cell's output reaches."""
    unit = {}
    queue = deque()
    for name in anchors:
        for pin, net in design.inputs(name):
            queue.append((net, anchors[name]))
    while queue:
        net, reached = queue.popleft()
        source = design.driver.get(net)
        if not source or source[0] == "PORT":
            continue
        name = source[0]
        if name in unit or name in anchors or classes[name] in ("clock", "reset"):
            continue
        unit[name] = reached
        for pin, upstream in design.inputs(name):
            queue.append((upstream, reached))
    return unit


def gated_unit(design, gate):
    """Unit of the first register behind a clock gate that synthesis inferred."""
    nets = list(design.instances[gate][1]["GCLK"])
    seen = set()
    while nets:
        net = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads[net]:
            if load == "PORT":
                continue
            unit = unit_of(load)
            if unit is not None:
                return unit
            for output in ("X", "Y", "GCLK"):
                nets.extend(design.instances[load][1].get(output, []))
    return None


def clock_source(design, classes, name, pin="CLK"):
    """Clock gate ahead of a register clock pin, or None for the root."""
    net = design.instances[name][1][pin][0]
    while True:
        source = design.driver.get(net)
        if not source or source[0] == "PORT":
            return None
        cell = design.instances[source[0]][0]
        if cell.startswith("sg13g2_slgcp"):
            return source[0]
        if classes[source[0]] != "clock":
            fail("clock pin of %s is driven by %s" % (name, source[0]))
        net = design.instances[source[0]][1]["A"][0]


# --------------------------------------------------------------------------
# Cells by unit
# --------------------------------------------------------------------------
# Cells that the layout adds to the clock, reset, hold and port paths are
# counted apart, every other cell with the unit that its output reaches.
APART = {"clock": "Clock tree", "hold": "Hold cells", "reset": "Reset tree", "tie": "Ties",
         "port": "Port buffers"}
CELL_ROWS = [unit for prefix, unit in UNITS if unit != "Peak search"]
CELL_ROWS = sorted(set(CELL_ROWS), key=CELL_ROWS.index) + list(APART.values()) + ["Antenna diodes", NO_UNIT]


def cells_by_unit(instances, ports):
    design = Design(instances, ports)
    classes = {name: cell_class(name, cell) for name, (cell, pins) in instances.items()}
    anchors = {}
    for name, cls in classes.items():
        if cls in ("register", "sram") or instances[name][0].startswith("sg13g2_slgcp"):
            anchors[name] = unit_of(name) or gated_unit(design, name)
            if anchors[name] is None:
                fail("%s carries no known unit" % name)
    nearest = nearest_units(design, classes, anchors)
    counts = defaultdict(int)
    for name, cls in classes.items():
        if cls == "sram":
            continue
        if name in anchors:
            row = anchors[name]
        elif cls == "filler":
            if not instances[name][0].startswith("sg13g2_antenna"):
                continue
            row = "Antenna diodes"
        elif cls in APART and not instances[name][0].startswith("sg13g2_slgcp"):
            row = APART[cls]
        else:
            row = nearest.get(name, NO_UNIT)
        counts["Pass control without lanes" if row == "Peak search" else row] += 1
    return counts


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
def mw(watts):
    return "%9.3f" % (watts * 1e3)


def table(title, header, rows):
    print()
    print(title)
    print("-" * len(title))
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(widths[i]) if i == 0 else str(value).rjust(widths[i])
                        for i, value in enumerate(row)))


def fit_clock_energy(samples):
    """Least squares of internal = e_clock * clock density + e_q * Q density."""
    sxx = sum(c * c for c, q, p in samples)
    sxy = sum(c * q for c, q, p in samples)
    syy = sum(q * q for c, q, p in samples)
    bx = sum(c * p for c, q, p in samples)
    by = sum(q * p for c, q, p in samples)
    determinant = sxx * syy - sxy * sxy
    if determinant <= 0:
        fail("register fit is singular")
    e_clock = (bx * syy - by * sxy) / determinant
    e_q = (sxx * by - sxy * bx) / determinant
    residual = sum(abs(p - e_clock * c - e_q * q) for c, q, p in samples)
    return e_clock, e_q, residual


def main():
    parser = argparse.ArgumentParser(description="Splits sign-off power by group, unit and SRAM requester.")
    parser.add_argument("power", help="sign-off power folder (instances.tsv, macro0.lib)")
    parser.add_argument("activity", help="activity file of the workload run")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--synthesized", help="synthesized netlist, for cells added and removed")
    parser.add_argument("--total", type=float, help="sign-off total in mW to check the sum against")
    args = parser.parse_args()

    power = read_power(os.path.join(args.power, "instances.tsv"))
    activity = read_activity(args.activity)
    instances, ports = read_netlist(args.netlist)
    energies, read_energy, write_energy = read_access_energy(os.path.join(args.power, "macro0.lib"))
    design = Design(instances, ports)

    def act(pin):
        if pin not in activity:
            fail("no activity for %s" % pin)
        return activity[pin]

    clock_density = act(CLOCK_PORT)[0]
    frequency = clock_density / 2

    print("Generated by %s from %s, %s and %s" % (GENERATOR, args.power, args.activity, args.netlist))
    print("Clock %.2f MHz, %d instances with power, %d in the netlist"
          % (frequency / 1e6, len(power), len(instances)))

    # Fillers are in the layout but not in the netlist
    missing = [name for name in instances if name not in power]
    extra = [name for name in power if name not in instances and cell_class(name, power[name][0]) != "filler"]
    if missing or extra:
        fail("netlist and power table differ: %d without power, %d not in the netlist" % (len(missing), len(extra)))

    classes = {name: cell_class(name, cell) for name, (cell, *values) in power.items()}
    anchors = {}
    for name, cls in classes.items():
        if cls in ("register", "sram") or power[name][0].startswith("sg13g2_slgcp"):
            anchors[name] = unit_of(name)
            if anchors[name] is None and power[name][0].startswith("sg13g2_slgcp"):
                anchors[name] = gated_unit(design, name)
            if anchors[name] is None:
                fail("%s carries no known unit" % name)

    # ----------------------------------------------------------------------
    # Registers: clock pin and data parts of internal power
    # ----------------------------------------------------------------------
    registers = [name for name, cls in classes.items() if cls == "register"]
    fits = {}
    for cell in sorted({instances[name][0] for name in registers}):
        samples = [(act(name + ".CLK")[0], act(name + ".Q")[0], power[name][1])
                   for name in registers if instances[name][0] == cell]
        fits[cell] = fit_clock_energy(samples)
    clock_pin = {name: fits[instances[name][0]][0] * act(name + ".CLK")[0] for name in registers}

    # ----------------------------------------------------------------------
    # SRAMs: access power by requester
    # ----------------------------------------------------------------------
    srams = sorted(name for name, cls in classes.items() if cls == "sram")
    booked = {}
    accesses = {}
    for name in srams:
        men, wen, ren = (act("%s.%s" % (name, pin))[1] for pin in ("A_MEN", "A_WEN", "A_REN"))
        probability = {"A_MEN": men, "A_WEN": wen, "A_REN": ren}
        independent = 0.0
        for condition, energy in energies.items():
            share = 1.0
            for term in condition:
                share *= 1 - probability[term[1:]] if term.startswith("!") else probability[term]
            independent += share * energy
        booked[name] = independent * 1e-12 * frequency
        accesses[name] = {"Writes": wen}
        if name in HISTORY:
            continue
        reads = ren
        for requester, pin in READERS[name]:
            count = act(pin)[1] if pin else reads
            accesses[name][requester] = accesses[name].get(requester, 0.0) + count
            reads -= count
        if reads < -1e-4:
            fail("%s: requesters read more than A_REN shows" % name)

    history_reads = sum(act(name + ".A_REN")[1] for name in HISTORY)
    history_writes = sum(act(name + ".A_WEN")[1] for name in HISTORY)
    history_requests = {requester: act(pin)[1] for requester, pin in READERS["history"]}
    history_enables = sum(act("u_history.bank_enable[%d]$_DFF_PP0_.Q" % bank)[1] for bank in range(5))
    print("History: %.4f reads and %.4f writes a cycle on A_REN and A_WEN, %.4f granted reads and "
          "%.4f bank enables a cycle on the registers"
          % (history_reads, history_writes, sum(history_requests.values()), history_enables))
    for name in HISTORY:
        ren = act(name + ".A_REN")[1]
        for requester, count in history_requests.items():
            accesses[name][requester] = count * ren / history_reads

    rows = []
    by_requester = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name in srams:
        true_power = sum(count * (write_energy if requester == "Writes" else read_energy)
                         for requester, count in accesses[name].items()) * 1e-12 * frequency
        total = power[name][4]
        rows.append([name, "%.4f" % act(name + ".A_REN")[1], "%.4f" % act(name + ".A_WEN")[1],
                     mw(power[name][1]), mw(booked[name]), mw(total), mw(true_power)])
        for requester, count in accesses[name].items():
            energy = (write_energy if requester == "Writes" else read_energy) * 1e-12 * frequency * count
            by_requester[requester][0] += count
            by_requester[requester][1] += total * energy / true_power if true_power else 0.0
            by_requester[requester][2] += energy
    table("SRAM accesses (a cycle) and power (mW)",
          ["Macro", "Reads", "Writes", "Internal", "A_CLK booked", "Total", "Access"], rows)
    print("Access energy %.1f pJ a read, %.1f pJ a write. A_CLK booked is the access energy weighted"
          " by A_MEN, A_WEN and A_REN taken as independent." % (read_energy, write_energy))
    table("SRAM power by requester (mW)", ["Requester", "Accesses", "Share of total", "Access"],
          [[requester, "%.4f" % by_requester[requester][0], mw(by_requester[requester][1]),
            mw(by_requester[requester][2])] for requester in REQUESTERS])
    sram_total = sum(power[name][4] for name in srams)
    access_total = sum(value[2] for value in by_requester.values())

    # ----------------------------------------------------------------------
    # Groups
    # ----------------------------------------------------------------------
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        cls = classes[name]
        if cls == "register":
            keys = [("Registers, clock pin", clock_pin[name], 0.0, 0.0),
                    ("Registers, data and Q", internal - clock_pin[name], switching, leakage)]
        else:
            label = {"clock": "Clock network", "sram": "SRAMs", "port": "Port buffers",
                     "logic": "Synthesized logic", "repair": "Repair buffers", "hold": "Hold buffers",
                     "reset": "Reset tree", "tie": "Ties, fillers, diodes", "filler": "Ties, fillers, diodes"}[cls]
            keys = [(label, internal, switching, leakage)]
        for index, (label, internal_part, switching_part, leakage_part) in enumerate(keys):
            group = groups[label]
            group[0] += 1 if index == 0 else 0
            group[1] += internal_part
            group[2] += switching_part
            group[3] += leakage_part
            group[4] += internal_part + switching_part + leakage_part
    order = ["Clock network", "Registers, clock pin", "Registers, data and Q", "Synthesized logic",
             "Repair buffers", "Hold buffers", "Reset tree", "SRAMs", "Port buffers", "Ties, fillers, diodes"]
    group_total = sum(groups[label][4] for label in order)
    rows = [[label, groups[label][0], mw(groups[label][1]), mw(groups[label][2]), mw(groups[label][3]),
             mw(groups[label][4]), "%.1f" % (100 * groups[label][4] / group_total)] for label in order]
    rows.append(["Total", sum(groups[label][0] for label in order), mw(sum(groups[l][1] for l in order)),
                 mw(sum(groups[l][2] for l in order)), mw(sum(groups[l][3] for l in order)), mw(group_total),
                 "100.0"])
    table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows)
    for cell, (e_clock, e_q, residual) in fits.items():
        count = sum(1 for name in registers if instances[name][0] == cell)
        print("%s: %.1f fJ a clock toggle, %.1f fJ a Q toggle, fit residual %.4f mW over %d flops"
              % (cell, e_clock * 1e15, e_q * 1e15, residual * 1e3, count))
    print("SRAM access power not booked by sign-off: %s mW (%s access against %s booked)"
          % (mw(access_total - sram_total).strip(), mw(access_total).strip(), mw(sram_total).strip()))

    # ----------------------------------------------------------------------
    # Units
    # ----------------------------------------------------------------------
    clock_sinks = tree_sinks(design, classes, "clock", anchors)
    reset_sinks = tree_sinks(design, classes, "reset", anchors)
    nearest = nearest_units(design, classes, anchors)
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in power.items():
        cls = classes[name]
        if name in anchors:
            shares = {anchors[name]: 1.0}
        elif cls in ("clock", "reset"):
            reached = (clock_sinks if cls == "clock" else reset_sinks)[name]
            count = sum(reached.values())
            shares = {unit: value / count for unit, value in reached.items()} if count else {NO_UNIT: 1.0}
        elif cls == "filler":
            continue
        else:
            shares = {nearest.get(name, NO_UNIT): 1.0}
        column = {"register": "Registers", "sram": "SRAMs", "clock": "Clock"}.get(cls, "Logic")
        if cls == "register":
            units_row = units
            for unit, share in shares.items():
                units_row[unit]["Clock pin"] += clock_pin[name] * share
                units_row[unit]["Registers"] += (total - clock_pin[name]) * share
        else:
            for unit, share in shares.items():
                units[unit][column] += total * share
    columns = ["Clock", "Clock pin", "Registers", "Logic", "SRAMs"]
    unit_order = sorted(units, key=lambda unit: -sum(units[unit].values()))
    rows = [[unit] + [mw(units[unit][column]) for column in columns] + [mw(sum(units[unit].values()))]
            for unit in unit_order]
    unit_total = sum(sum(row.values()) for row in units.values())
    rows.append(["Total"] + [mw(sum(units[unit][column] for unit in units)) for column in columns] + [mw(unit_total)])
    table("Power by unit (mW)", ["Unit"] + columns + ["Total"], rows)

    # ----------------------------------------------------------------------
    # Register loads and clock gates
    # ----------------------------------------------------------------------
    gate_of = {name: clock_source(design, classes, name) for name in registers}
    leaf_share = defaultdict(float)
    for name in clock_sinks:
        for net in design.outputs(name):
            for load, pin in design.loads[net]:
                if load in gate_of and pin == "CLK":
                    leaf_share[load] += power[name][4] / len(design.loads[net])
    rows = []
    for unit in unit_order:
        members = [name for name in registers if anchors[name] == unit]
        if not members:
            continue
        rates = [act(name + ".Q")[0] / frequency for name in members]
        gated = [name for name in members if gate_of[name]]
        quiet = [name for name, rate in zip(members, rates) if rate < 0.01]
        quiet_open = [name for name in quiet if not gate_of[name]]
        rows.append([unit, len(members), len(gated), mw(sum(clock_pin[name] for name in members)),
                     mw(sum(leaf_share[name] for name in members)), "%.4f" % (sum(rates) / len(rates)),
                     len(quiet), mw(sum(clock_pin[name] + leaf_share[name] for name in quiet)), len(quiet_open),
                     mw(sum(clock_pin[name] + leaf_share[name] for name in quiet_open))])
    rows.append(["Total", len(registers), sum(1 for name in registers if gate_of[name]),
                 mw(sum(clock_pin.values())), mw(sum(leaf_share.values())),
                 "%.4f" % (sum(act(name + ".Q")[0] for name in registers) / frequency / len(registers)),
                 sum(r[6] for r in rows),
                 mw(sum(clock_pin[name] + leaf_share[name] for name in registers
                        if act(name + ".Q")[0] / frequency < 0.01)),
                 sum(r[8] for r in rows),
                 mw(sum(clock_pin[name] + leaf_share[name] for name in registers
                        if not gate_of[name] and act(name + ".Q")[0] / frequency < 0.01))])
    table("Registers by unit: clock cost (mW) against Q toggles a cycle",
          ["Unit", "Flops", "Gated", "Clock pin", "Leaf nets", "Q rate", "Below 1%", "Their clock", "Ungated",
           "Their clock"],
          rows)

    # The RTL's own gates are listed one by one, inferred ones by unit
    rows = []
    inferred = defaultdict(list)
    for gate in sorted(name for name in instances if instances[name][0].startswith("sg13g2_slgcp")):
        if unit_of(gate) is None:
            inferred[anchors[gate]].append(gate)
            continue
        members = [name for name in registers if gate_of[name] == gate]
        rates = [act(name + ".Q")[0] / frequency for name in members]
        rows.append([gate.replace(".u_clock_gate.u_cell", ""), 1, len(members), "%.4f" % act(gate + ".GATE")[1],
                     "%.4f" % (sum(rates) / len(rates) if rates else 0.0),
                     mw(sum(clock_pin[name] for name in members)), mw(power[gate][4])])
    for unit in sorted(inferred):
        gates = inferred[unit]
        members = [name for name in registers if gate_of[name] in gates]
        rates = [act(name + ".Q")[0] / frequency for name in members]
        rows.append(["inferred, " + unit, len(gates), len(members),
                     "%.4f" % (sum(act(gate + ".GATE")[1] for gate in gates) / len(gates)),
                     "%.4f" % (sum(rates) / len(rates) if rates else 0.0),
                     mw(sum(clock_pin[name] for name in members)), mw(sum(power[gate][4] for gate in gates))])
    table("Clock gates: mean enable duty (static probability of GATE) and the flops behind them",
          ["Gate", "Gates", "Flops", "Duty", "Q rate", "Clock pin", "Gate power"], rows)

    # ----------------------------------------------------------------------
    # Cell classes
    # ----------------------------------------------------------------------
    counts = defaultdict(int)
    names = defaultdict(lambda: defaultdict(int))
    for name, cls in classes.items():
        if cls == "filler" and not power[name][0].startswith("sg13g2_antenna"):
            continue
        counts[cls] += 1
        names[cls][re.sub(r"\d+", "N", name.split(".")[-1]) if cls in ("repair", "clock") else cls] += 1
    rows = [[cls, counts[cls]] for cls in ("register", "clock", "logic", "repair", "hold", "reset", "tie",
                                            "port", "filler", "sram")]
    rows.append(["placed standard cells", sum(counts.values()) - counts["sram"]])
    table("Cells by class in the final netlist", ["Class", "Cells"], rows)
    table("Repair and clock cells by name", ["Name", "Cells"],
          [[key, value] for cls in ("repair", "clock") for key, value in sorted(names[cls].items())])
    placed_by_unit = cells_by_unit(instances, ports)
    if args.synthesized:
        synthesized, synthesized_ports = read_netlist(args.synthesized)
        synthesized_by_unit = cells_by_unit(synthesized, synthesized_ports)
        table("Cells by unit, synthesized and placed", ["Unit", "Synthesized", "Placed"],
              [[row, synthesized_by_unit.get(row, ""), placed_by_unit.get(row, "")] for row in CELL_ROWS]
              + [["Total", sum(synthesized_by_unit.values()), sum(placed_by_unit.values())]])
    else:
        table("Cells by unit, placed", ["Unit", "Placed"],
              [[row, placed_by_unit.get(row, "")] for row in CELL_ROWS]
              + [["Total", sum(placed_by_unit.values())]])
    if args.synthesized:
        kept = [name for name in instances if classes[name] != "filler" or name.startswith("ANTENNA")]
        added = [name for name in kept if name not in synthesized]
        removed = [name for name in synthesized if name not in instances]
        added_by = defaultdict(int)
        for name in added:
            added_by[classes[name]] += 1
        buffers = sum(1 for name in added if classes[name] in ("repair", "logic")
                      and re.match(r"sg13g2_(buf|inv)_", instances[name][0]))
        print()
        print("Against %s: %d cells added (%s), %d synthesized cells removed, %d of the repair and logic"
              " additions buffers or inverters"
              % (args.synthesized, len(added),
                 ", ".join("%s %d" % item for item in sorted(added_by.items())), len(removed), buffers))

    # ----------------------------------------------------------------------
    # Sum
    # ----------------------------------------------------------------------
    table_total = sum(value[4] for value in power.values())
    print()
    print("Sum of groups %.4f mW, of units %.4f mW, of instances.tsv %.4f mW"
          % (group_total * 1e3, unit_total * 1e3, table_total * 1e3))
    filler = sum(power[name][4] for name in power if classes[name] == "filler")
    if abs(unit_total + filler - table_total) > 1e-9 or abs(group_total - table_total) > 1e-9:
        fail("split does not add up to the table")
    if args.total is not None:
        print("Against the sign-off total %.4f mW: %+.4f mW" % (args.total, table_total * 1e3 - args.total))
        if abs(table_total * 1e3 - args.total) > 0.01:
            fail("instances.tsv does not sum to the sign-off total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
