#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py
# Changed logic cones mapped onto spare cells
# ==========================================================================

import argparse
import copy
import functools
import heapq
import itertools
import random
import re
import sys
import time
import tkinter
from collections import Counter, defaultdict

# Spare functions with master, input pins and output pin, in the order
# that the sweep tries them
MIX = {
    "inv":   ("sg13g2_inv_1",   ("A",),             "Y"),
    "nand2": ("sg13g2_nand2_1", ("A", "B"),         "Y"),
    "nor2":  ("sg13g2_nor2_1",  ("A", "B"),         "Y"),
    "and2":  ("sg13g2_and2_1",  ("A", "B"),         "X"),
    "or2":   ("sg13g2_or2_1",   ("A", "B"),         "X"),
    "xnor2": ("sg13g2_xnor2_1", ("A", "B"),         "Y"),
    "xor2":  ("sg13g2_xor2_1",  ("A", "B"),         "X"),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y"),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y"),
    "mux2":  ("sg13g2_mux2_1",  ("A0", "A1", "S"),  "X"),
}
FLOP_MASTER = "sg13g2_sdfrbpq_1"
TIE_MASTER = "sg13g2_tielo"
SYMMETRIC = {"nand2", "nor2", "and2", "or2", "xnor2", "xor2"}
ROOT_LIMIT = 64

# Library cells by function as steps (spare function, output, inputs). A
# wire step passes its input through.
DECOMPOSITIONS = {
    "buf":         [("wire", "X", ("A",))],
    "dlygate4sd1": [("wire", "X", ("A",))],
    "dlygate4sd2": [("wire", "X", ("A",))],
    "dlygate4sd3": [("wire", "X", ("A",))],
    "inv":         [("inv", "Y", ("A",))],
    "nand2":       [("nand2", "Y", ("A", "B"))],
    "nor2":        [("nor2", "Y", ("A", "B"))],
    "and2":        [("and2", "X", ("A", "B"))],
    "or2":         [("or2", "X", ("A", "B"))],
    "xnor2":       [("xnor2", "Y", ("A", "B"))],
    "xor2":        [("xor2", "X", ("A", "B"))],
    "a21oi":       [("a21oi", "Y", ("A1", "A2", "B1"))],
    "o21ai":       [("o21ai", "Y", ("A1", "A2", "B1"))],
    "mux2":        [("mux2", "X", ("A0", "A1", "S"))],
    "a21o":        [("a21oi", "n1", ("A1", "A2", "B1")),
                    ("inv", "X", ("n1",))],
    "a22oi":       [("and2", "n1", ("A1", "A2")),
                    ("a21oi", "Y", ("B1", "B2", "n1"))],
    "a221oi":      [("and2", "n1", ("A1", "A2")),
                    ("or2", "n2", ("n1", "C1")),
                    ("a21oi", "Y", ("B1", "B2", "n2"))],
    "and3":        [("and2", "n1", ("A", "B")),
                    ("and2", "X", ("n1", "C"))],
    "and4":        [("and2", "n1", ("A", "B")),
                    ("and2", "n2", ("C", "D")),
                    ("and2", "X", ("n1", "n2"))],
    "or3":         [("or2", "n1", ("A", "B")),
                    ("or2", "X", ("n1", "C"))],
    "or4":         [("or2", "n1", ("A", "B")),
                    ("or2", "n2", ("C", "D")),
                    ("or2", "X", ("n1", "n2"))],
    "nand3":       [("and2", "n1", ("A", "B")),
                    ("nand2", "Y", ("n1", "C"))],
    "nand4":       [("and2", "n1", ("A", "B")),
                    ("and2", "n2", ("C", "D")),
                    ("nand2", "Y", ("n1", "n2"))],
    "nor3":        [("or2", "n1", ("A", "B")),
                    ("nor2", "Y", ("n1", "C"))],
    "nor4":        [("or2", "n1", ("A", "B")),
                    ("or2", "n2", ("C", "D")),
                    ("nor2", "Y", ("n1", "n2"))],
    "nand2b":      [("inv", "n1", ("B",)),
                    ("or2", "Y", ("A_N", "n1"))],
    "nor2b":       [("inv", "n1", ("A",)),
                    ("and2", "Y", ("n1", "B_N"))],
    "nand3b":      [("nand2", "n1", ("B", "C")),
                    ("or2", "Y", ("A_N", "n1"))],
    "mux4":        [("mux2", "n1", ("A0", "A1", "S0")),
                    ("mux2", "n2", ("A2", "A3", "S0")),
                    ("mux2", "X", ("n1", "n2", "S1"))],
}
WIRES = {name for name, steps in DECOMPOSITIONS.items() if steps[0][0] == "wire"}

# Other forms of each spare gate, on its own pins, for functions short
# within reach. Inverters next to a gate are taken in by the sweep, so a
# wide OR ends up as nand2 of nor2s.
FORMS = {
    "inv":   [[("nand2", "Y", ("A", "A"))],
              [("nor2", "Y", ("A", "A"))]],
    "nand2": [[("and2", "n1", ("A", "B")), ("inv", "Y", ("n1",))],
              [("inv", "n1", ("A",)), ("inv", "n2", ("B",)), ("or2", "Y", ("n1", "n2"))],
              [("o21ai", "Y", ("A", "A", "B"))]],
    "nor2":  [[("or2", "n1", ("A", "B")), ("inv", "Y", ("n1",))],
              [("inv", "n1", ("A",)), ("inv", "n2", ("B",)), ("and2", "Y", ("n1", "n2"))],
              [("a21oi", "Y", ("A", "A", "B"))]],
    "and2":  [[("nand2", "n1", ("A", "B")), ("inv", "X", ("n1",))],
              [("inv", "n1", ("A",)), ("inv", "n2", ("B",)), ("nor2", "X", ("n1", "n2"))],
              [("mux2", "X", ("A", "B", "A"))]],
    "or2":   [[("nor2", "n1", ("A", "B")), ("inv", "X", ("n1",))],
              [("inv", "n1", ("A",)), ("inv", "n2", ("B",)), ("nand2", "X", ("n1", "n2"))],
              [("mux2", "X", ("A", "B", "B"))]],
    "xnor2": [[("xor2", "n1", ("A", "B")), ("inv", "Y", ("n1",))],
              [("inv", "n1", ("A",)), ("xor2", "Y", ("n1", "B"))]],
    "xor2":  [[("xnor2", "n1", ("A", "B")), ("inv", "X", ("n1",))],
              [("inv", "n1", ("A",)), ("xnor2", "X", ("n1", "B"))]],
    "a21oi": [[("and2", "n1", ("A1", "A2")), ("nor2", "Y", ("n1", "B1"))],
              [("nand2", "n1", ("A1", "A2")), ("inv", "n2", ("B1",)), ("and2", "Y", ("n1", "n2"))]],
    "o21ai": [[("or2", "n1", ("A1", "A2")), ("nand2", "Y", ("n1", "B1"))],
              [("nor2", "n1", ("A1", "A2")), ("inv", "n2", ("B1",)), ("or2", "Y", ("n1", "n2"))]],
    "mux2":  [[("inv", "n1", ("S",)), ("nand2", "n2", ("A0", "n1")), ("nand2", "n3", ("A1", "S")),
               ("nand2", "X", ("n2", "n3"))],
              [("inv", "n1", ("S",)), ("and2", "n2", ("A0", "n1")), ("a21oi", "n3", ("A1", "S", "n2")),
               ("inv", "X", ("n3",))],
              [("inv", "n1", ("S",)), ("nand2", "n2", ("A0", "n1")), ("inv", "n3", ("A1",)),
               ("o21ai", "X", ("n3", "n1", "n2"))]],
}

REGISTER = re.compile(r"sg13g2_s?dfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
ORIENTATIONS = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}


class EcoError(Exception):
    pass


class Shortage(EcoError):
    def __init__(self, function, message):
        EcoError.__init__(self, message)
        self.function = function


def stem(cell_type):
    return re.sub(r"_\d+$", "", cell_type[len("sg13g2_"):]) if cell_type.startswith("sg13g2_") else None


def register_key(name):
    return name.split("$_")[0]


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# --------------------------------------------------------------------------
# Settings, Liberty and LEF
# --------------------------------------------------------------------------
def read_settings(paths, names):
    tcl = tkinter.Tcl()
    for path in paths:
        try:
            tcl.eval("source {%s}" % path)
        except tkinter.TclError as error:
            raise EcoError("settings %s: %s" % (path, error))
    path = " and ".join(paths)
    values = {}
    for name in names:
        if tcl.eval("info exists ::%s" % name) != "1":
            raise EcoError("settings %s: no %s" % (path, name))
        values[name] = tcl.getvar(name)
    values["split"] = tcl.splitlist
    return values


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s", "", text):
        raise EcoError("Liberty function not understood: %s" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = differ()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, differ())
        return node

    def differ():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise EcoError("Liberty function not understood: %s" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise EcoError("Liberty function not understood: %s" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if peek() is not None:
        raise EcoError("Liberty function not understood: %s" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    first, second = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return first & second
    if kind == "or":
        return first | second
    return first ^ second


def read_liberty(path):
    """Cells with input pins, output functions and whether they hold state."""
    try:
        text = open(path).read()
    except OSError as error:
        raise EcoError("Liberty: %s" % error)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    groups = [{"kind": "root", "children": []}]
    stack = [groups[0]]
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            group = stack.pop()
            group["end"] = match.start()
            stack[-1]["children"].append(group)
        else:
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                          "start": match.end(), "children": []})
    if len(stack) != 1:
        raise EcoError("Liberty %s: unbalanced groups" % path)

    cells = {}
    for library in stack[0]["children"]:
        for cell in library["children"]:
            if cell["kind"] != "cell":
                continue
            body = text[cell["start"]:cell["end"]]
            state = any(child["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")
                        for child in cell["children"]) or "clock_gating_integrated_cell" in body
            inputs, outputs = [], {}
            for pin in cell["children"]:
                if pin["kind"] != "pin":
                    continue
                pin_body = text[pin["start"]:pin["end"]]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin["name"])
                elif direction and direction.group(1) == "output":
                    outputs[pin["name"]] = function.group(1) if function else None
            cells[cell["name"]] = {"inputs": inputs, "outputs": outputs, "state": state}
    if not cells:
        raise EcoError("Liberty %s: no cells" % path)
    return cells


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise EcoError("LEF: %s" % error)
        macro = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "centre": None}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None and pin["centre"] is None:
                x1, y1, x2, y2 = map(float, words[-4:])
                pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"] and macro["pins"][words[1]] is pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = None
    return macros


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
ZERO, ONE = "1'b0", "1'b1"


class Netlist:
    def __init__(self, path, liberty, lef, sram_master):
        self.path = path
        self.liberty = liberty
        self.lef = lef
        self.sram_master = sram_master
        self.widths = {}
        self.directions = {}
        self.port_order = []
        self.cells = []
        self.aliases = []
        self.parse()
        self.connect()
        self.classify()

    # ----------------------------------------------------------------------
    # Reading
    # ----------------------------------------------------------------------
    def fail(self, message):
        raise EcoError("%s: %s" % (self.path, message))

    def parse(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise EcoError("netlist: %s" % error)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        tokens = self.tokens
        if len(tokens) < 3 or tokens[0] != "module":
            self.fail("no module")
        index = tokens.index(";") + 1
        while index < len(tokens):
            token = tokens[index]
            if token == "endmodule":
                if index + 1 < len(tokens):
                    self.fail("more than one module, the netlist must be flat")
                break
            if token in ("input", "output", "inout", "wire"):
                index = self.declaration(index)
            elif token == "assign":
                index = self.assignment(index)
            else:
                index = self.instance(index)
        del self.tokens

    def expect(self, index, token):
        if self.tokens[index] != token:
            self.fail("expected '%s' at '%s'" % (token, " ".join(self.tokens[max(0, index - 4):index + 4])))
        return index + 1

    def declaration(self, index):
        kind = self.tokens[index]
        index += 1
        width = None
        if self.tokens[index] == "[":
            width = (int(self.tokens[index + 1]), int(self.tokens[index + 3]))
            index = self.expect(index + 4, "]")
        while True:
            name = self.plain(self.tokens[index])
            self.widths[name] = width
            if kind != "wire":
                self.directions[name] = kind
                if name not in self.port_order:
                    self.port_order.append(name)
            index += 1
            if self.tokens[index] == ";":
                return index + 1
            index = self.expect(index, ",")

    def assignment(self, index):
        index += 1
        while True:
            left, index = self.expression(index)
            index = self.expect(index, "=")
            right, index = self.expression(index)
            if len(left) != len(right):
                self.fail("assign of %d bits to %d bits" % (len(right), len(left)))
            self.aliases.extend(zip(left, right))
            if self.tokens[index] == ";":
                return index + 1
            index = self.expect(index, ",")

    def instance(self, index):
        cell_type = self.tokens[index]
        if not NAME.match(cell_type) or self.tokens[index + 1] == "#":
            self.fail("statement not understood at '%s'" % " ".join(self.tokens[index:index + 6]))
        name = self.plain(self.tokens[index + 1])
        index = self.expect(index + 2, "(")
        connections = {}
        while self.tokens[index] != ")":
            index = self.expect(index, ".")
            pin = self.tokens[index]
            index = self.expect(index + 1, "(")
            bits = []
            if self.tokens[index] != ")":
                bits, index = self.expression(index)
            index = self.expect(index, ")")
            connections[pin] = bits
            if self.tokens[index] == ",":
                index += 1
        index = self.expect(index + 1, ";")
        self.cells.append({"name": name, "type": cell_type, "bus": connections})
        return index

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, index):
        tokens = self.tokens
        token = tokens[index]
        if token == "{":
            index += 1
            if tokens[index].isdigit() and tokens[index + 1] == "{":
                count = int(tokens[index])
                inner, index = self.expression(index + 1)
                return inner * count, self.expect(index, "}")
            bits = []
            while True:
                part, index = self.expression(index)
                bits.extend(part)
                if tokens[index] == "}":
                    return bits, index + 1
                index = self.expect(index, ",")
        constant = CONSTANT.match(token)
        if constant:
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.fail("undefined constant %s" % token)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            value = int(digits, base)
            size = int(constant.group(1)) if constant.group(1) else 32
            return [ONE if value >> bit & 1 else ZERO for bit in reversed(range(size))], index + 1
        if not NAME.match(token):
            self.fail("expression not understood at '%s'" % " ".join(tokens[index:index + 6]))
        name = self.plain(token)
        index += 1
        if tokens[index] == "[":
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index = self.expect(index + 4, "]")
            else:
                low = high
                index = self.expect(index + 2, "]")
            return [self.bit(name, bit) for bit in self.span(high, low)], index
        width = self.widths.get(name)
        if width:
            return [self.bit(name, bit) for bit in self.span(*width)], index
        return [name], index

    @staticmethod
    def span(high, low):
        return range(high, low - 1, -1) if high >= low else range(high, low + 1)

    @staticmethod
    def bit(name, index):
        return "%s[%d]" % (name, index)

    # ----------------------------------------------------------------------
    # Nets and drivers
    # ----------------------------------------------------------------------
    def connect(self):
        self.ports = []
        for name in self.port_order:
            width = self.widths.get(name)
            bits = [self.bit(name, bit) for bit in self.span(*width)] if width else [name]
            self.ports.extend((bit, self.directions[name]) for bit in bits)
        self.port_bits = {bit: direction for bit, direction in self.ports}

        parent = {}

        def rank(net):
            return 0 if net in (ZERO, ONE) else 1 if net in self.port_bits else 2

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in self.aliases:
            first, second = find(left), find(right)
            if first == second:
                continue
            if rank(second) < rank(first) or (rank(second) == rank(first) and second < first):
                first, second = second, first
            if first in (ZERO, ONE) and second in (ZERO, ONE):
                self.fail("constants 0 and 1 joined by assigns")
            parent[second] = first
        self.find = find

        self.drivers = {ZERO: ("const", 0), ONE: ("const", 1)}
        for bit, direction in self.ports:
            if direction == "input":
                self.set_driver(find(bit), ("port", bit))
        for index, cell in enumerate(self.cells):
            view = self.lef.get(cell["type"])
            if view is None:
                self.fail("no LEF view of %s (%s)" % (cell["type"], cell["name"]))
            pins = {}
            for pin, bits in cell["bus"].items():
                if not bits:
                    continue
                if pin in view["pins"] and len(bits) == 1:
                    pins[pin] = find(bits[0])
                elif self.bit(pin, 0) in view["pins"]:
                    for position, net in enumerate(bits):
                        pins[self.bit(pin, len(bits) - 1 - position)] = find(net)
                else:
                    self.fail("%s has no pin %s of %d bits" % (cell["type"], pin, len(bits)))
            cell["pins"] = pins
            del cell["bus"]
            cell["outputs"] = [pin for pin in pins if view["pins"][pin]["direction"] == "OUTPUT"]
            function = self.liberty.get(cell["type"], {}).get("outputs", {})
            for pin in cell["outputs"]:
                if function.get(pin) in ("0", "1"):
                    self.set_driver(pins[pin], ("const", int(function[pin])))
                else:
                    self.set_driver(pins[pin], ("cell", index, pin))

    def set_driver(self, net, driver):
        if net in self.drivers:
            self.fail("net %s has two drivers" % net)
        self.drivers[net] = driver

    def classify(self):
        self.registers = {}
        self.gates = []
        self.macros = []
        unknown = Counter()
        for index, cell in enumerate(self.cells):
            cell_type = cell["type"]
            if REGISTER.match(cell_type):
                cell["kind"] = "register"
                key = register_key(cell["name"])
                if key in self.registers:
                    self.fail("two registers with key %s" % key)
                cell["key"] = key
                self.registers[key] = index
            elif CLOCK_GATE.match(cell_type):
                cell["kind"] = "gate"
                self.gates.append(index)
            elif cell_type == self.sram_master:
                cell["kind"] = "macro"
                self.macros.append(index)
            elif not cell["outputs"]:
                cell["kind"] = "physical"
            elif all(self.drivers[cell["pins"][pin]][0] == "const" for pin in cell["outputs"]):
                cell["kind"] = "tie"
            elif (cell_type in self.liberty and not self.liberty[cell_type]["state"]
                  and len(cell["outputs"]) == 1):
                cell["kind"] = "logic"
                cell["stem"] = stem(cell_type)
            else:
                unknown[cell_type] += 1
        if unknown:
            self.fail("cells of no known kind: %s" % ", ".join(sorted(unknown)))

    def input_nets(self, cell):
        return [(pin, net) for pin, net in cell["pins"].items() if pin not in cell["outputs"]]

    def through_wires(self, net):
        """Driver of a net past buffers."""
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                return driver, net
            cell = self.cells[driver[1]]
            if cell["kind"] != "logic" or cell["stem"] not in WIRES or net in seen:
                return driver, net
            seen.add(net)
            net = self.input_nets(cell)[0][1]

    # ----------------------------------------------------------------------
    # Clocks
    # ----------------------------------------------------------------------
    def clocks(self, clock_port, common):
        """Clock gates from each register up to the clock port, and the key of every gate."""
        def upper(net, what):
            driver, _ = self.through_wires(net)
            if driver == ("port", clock_port):
                return None
            if driver and driver[0] == "cell" and self.cells[driver[1]]["kind"] == "gate":
                return driver[1]
            self.fail("%s is clocked by neither %s nor a clock gate" % (what, clock_port))

        parents = {index: upper(self.cells[index]["pins"]["CLK"], self.cells[index]["name"])
                   for index in self.gates}
        self.chain = {}
        clocked = defaultdict(set)
        for key, index in self.registers.items():
            chain = []
            gate = upper(self.cells[index]["pins"]["CLK"], "register " + key)
            while gate is not None:
                if gate in chain:
                    self.fail("clock gates in a loop at %s" % self.cells[gate]["name"])
                chain.append(gate)
                clocked[gate].add(key)
                gate = parents[gate]
            self.chain[key] = chain

        # Gates are known by the registers below them, which must tell them apart
        self.gate_key = {index: tuple(sorted(clocked[index] & common)) for index in self.gates}
        counts = Counter(key for key in self.gate_key.values() if key)
        for key, count in counts.items():
            if count > 1:
                self.fail("%d clock gates clock the same registers (%s, ...)" % (count, key[0]))


# --------------------------------------------------------------------------
# Functional comparison
# --------------------------------------------------------------------------
# Synthesis restructures logic far from an RTL change, so equal cones are
# told by function and not by cells. Both netlists go into one
# and-inverter graph hashed by structure. Patched nodes are merged into
# base nodes of the same random simulation once a cut or the SAT solver
# proves them equal.
SIMULATION_WIDTH = 2048
CUT_SIZE = 14
CUT_WINDOW = 400
MERGE_CONFLICTS = 300
ROOT_CONFLICTS = 20000


class Graph:
    """And-inverter graph. A literal is twice the node plus its inversion, node 0 is constant 0."""

    def __init__(self, width):
        self.first = [None]
        self.second = [None]
        self.names = {}
        self.table = {}
        self.random = random.Random(1)
        self.width = width
        self.mask = (1 << width) - 1
        self.values = [0]

    def input(self, name):
        node = self.names.get(name)
        if node is None:
            node = len(self.first)
            self.first.append(None)
            self.second.append(None)
            self.values.append(self.random.getrandbits(self.width))
            self.names[name] = node
        return 2 * node

    def value(self, literal):
        value = self.values[literal >> 1]
        return value ^ self.mask if literal & 1 else value

    def conjoin(self, first, second):
        """Literal of first AND second, and whether a node was made for it."""
        if first > second:
            first, second = second, first
        if first == 0 or first == second ^ 1:
            return 0, False
        if first == 1 or first == second:
            return second, False
        literal = self.table.get((first, second))
        if literal is not None:
            return literal, False
        node = len(self.first)
        self.first.append(first)
        self.second.append(second)
        self.values.append(self.value(first) & self.value(second))
        self.table[(first, second)] = 2 * node
        return 2 * node, True

    def cone(self, nodes):
        found, stack = set(), list(nodes)
        while stack:
            node = stack.pop()
            if node and node not in found:
                found.add(node)
                if self.first[node] is not None:
                    stack.append(self.first[node] >> 1)
                    stack.append(self.second[node] >> 1)
        return found


class Solver:
    """CDCL SAT solver with assumptions. A literal is twice the variable plus its inversion."""

    def __init__(self):
        self.truth = [0, 0]
        self.levels = [0]
        self.reasons = [None]
        self.activity = [0.0]
        self.phase = [False]
        self.watchers = [[], []]
        self.trail = []
        self.limits = []
        self.head = 0
        self.increment = 1.0
        self.heap = []
        self.candidates = set()
        self.broken = False

    def variable(self):
        self.truth += [0, 0]
        self.levels.append(0)
        self.reasons.append(None)
        self.activity.append(0.0)
        self.phase.append(False)
        self.watchers += [[], []]
        return len(self.levels) - 1

    def assign(self, literal, reason):
        self.truth[literal] = 1
        self.truth[literal ^ 1] = -1
        self.levels[literal >> 1] = len(self.limits)
        self.reasons[literal >> 1] = reason
        self.trail.append(literal)

    def add(self, literals):
        self.backtrack(0)
        clause = []
        for literal in literals:
            if self.truth[literal] == 1 or literal ^ 1 in clause:
                return
            if self.truth[literal] == 0 and literal not in clause:
                clause.append(literal)
        if not clause:
            self.broken = True
        elif len(clause) == 1:
            self.assign(clause[0], None)
            if self.propagate() is not None:
                self.broken = True
        else:
            self.watchers[clause[0] ^ 1].append(clause)
            self.watchers[clause[1] ^ 1].append(clause)

    def propagate(self):
        truth, trail, watchers = self.truth, self.trail, self.watchers
        while self.head < len(trail):
            literal = trail[self.head]
            self.head += 1
            false = literal ^ 1
            watching = watchers[literal]
            kept = []
            for position, clause in enumerate(watching):
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], false
                first = clause[0]
                if truth[first] == 1:
                    kept.append(clause)
                    continue
                for other in range(2, len(clause)):
                    if truth[clause[other]] != -1:
                        clause[1], clause[other] = clause[other], false
                        watchers[clause[1] ^ 1].append(clause)
                        break
                else:
                    kept.append(clause)
                    if truth[first] == -1:
                        kept.extend(watching[position + 1:])
                        watchers[literal] = kept
                        return clause
                    self.assign(first, clause)
            watchers[literal] = kept
        return None

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for literal in self.trail[start:]:
            variable = literal >> 1
            self.phase[variable] = not literal & 1
            self.truth[literal] = self.truth[literal ^ 1] = 0
            self.reasons[variable] = None
            if variable in self.candidates:
                heapq.heappush(self.heap, (-self.activity[variable], variable))
        del self.trail[start:]
        del self.limits[level:]
        self.head = start

    def analyze(self, conflict):
        seen = set()
        learnt = [None]
        count = 0
        index = len(self.trail) - 1
        level = len(self.limits)
        clause, pivot = conflict, None
        while True:
            for literal in clause if pivot is None else clause[1:]:
                variable = literal >> 1
                if variable not in seen and self.levels[variable] > 0:
                    seen.add(variable)
                    self.bump(variable)
                    if self.levels[variable] == level:
                        count += 1
                    else:
                        learnt.append(literal)
            while self.trail[index] >> 1 not in seen:
                index -= 1
            pivot = self.trail[index]
            index -= 1
            count -= 1
            if count == 0:
                break
            clause = self.reasons[pivot >> 1]
        learnt[0] = pivot ^ 1
        if len(learnt) == 1:
            return learnt, 0
        deepest = max(range(1, len(learnt)), key=lambda position: self.levels[learnt[position] >> 1])
        learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
        return learnt, self.levels[learnt[1] >> 1]

    def bump(self, variable):
        self.activity[variable] += self.increment
        if self.activity[variable] > 1e100:
            self.activity = [value * 1e-100 for value in self.activity]
            self.increment *= 1e-100

    def solve(self, assumptions, variables, limit):
        """True with a model, False if unsatisfiable, None past the conflict limit."""
        if self.broken:
            return False
        self.backtrack(0)
        self.candidates = set(variables)
        self.heap = [(-self.activity[variable], variable) for variable in self.candidates]
        heapq.heapify(self.heap)
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.limits:
                    self.broken = True
                    return False
                learnt, level = self.analyze(conflict)
                self.backtrack(level)
                if len(learnt) == 1:
                    self.assign(learnt[0], None)
                else:
                    self.watchers[learnt[0] ^ 1].append(learnt)
                    self.watchers[learnt[1] ^ 1].append(learnt)
                    self.assign(learnt[0], learnt)
                self.increment /= 0.95
                conflicts += 1
                if conflicts > limit:
                    self.backtrack(0)
                    return None
                continue
            if len(self.limits) < len(assumptions):
                literal = assumptions[len(self.limits)]
                if self.truth[literal] == -1:
                    self.backtrack(0)
                    return False
                self.limits.append(len(self.trail))
                if self.truth[literal] == 0:
                    self.assign(literal, None)
                continue
            literal = None
            while self.heap:
                variable = heapq.heappop(self.heap)[1]
                if self.truth[2 * variable] == 0:
                    literal = 2 * variable + (0 if self.phase[variable] else 1)
                    break
            if literal is None:
                self.model = {variable: self.truth[2 * variable] == 1 for variable in self.candidates}
                self.backtrack(0)
                return True
            self.limits.append(len(self.trail))
            self.assign(literal, None)


@functools.lru_cache(maxsize=None)
def truth_column(size, position):
    """Values of variable 'position' over all 2**size assignments, as bits."""
    half = 1 << position
    period = ((1 << half) - 1) << half
    return period * (((1 << (1 << size)) - 1) // ((1 << (2 * half)) - 1))


class Prover:
    """Merges patched nodes into equal base nodes as the patched side is built."""

    def __init__(self, graph):
        self.graph = graph
        self.solver = Solver()
        self.variables = {}
        self.pending = []
        self.counts = Counter()
        self.base_count = None
        self.classes = {}

    def key(self, node):
        value = self.graph.values[node]
        return value ^ self.graph.mask if value & 1 else value

    def freeze(self):
        self.base_count = len(self.graph.first)
        self.index()

    def index(self):
        self.classes = defaultdict(list)
        for node in range(self.base_count):
            self.classes[self.key(node)].append(node)

    def conjoin(self, first, second):
        literal, made = self.graph.conjoin(first, second)
        if not made:
            return literal
        node = literal >> 1
        for candidate in self.classes.get(self.key(node), [])[:4]:
            polarity = int(self.graph.values[node] != self.graph.values[candidate])
            if self.equal(node, candidate, polarity, MERGE_CONFLICTS):
                merged = 2 * candidate ^ polarity
                self.graph.table[(min(first, second), max(first, second))] = merged
                self.counts["merged"] += 1
                return merged
        return literal

    def decide(self, first, second):
        """same, changed, or open when the effort runs out."""
        if first == second:
            return "same"
        if self.graph.value(first) != self.graph.value(second):
            return "changed"
        polarity = (first ^ second) & 1
        verdict = self.equal(first >> 1, second >> 1, polarity, ROOT_CONFLICTS)
        return "same" if verdict else "open" if verdict is None else "changed"

    def equal(self, node, other, polarity, limit):
        if self.cut_equal(node, other, polarity):
            self.counts["by cut"] += 1
            return True
        verdict = self.sat_equal(node, other, polarity, limit)
        self.counts[{True: "by SAT", False: "told apart by SAT", None: "undecided"}[verdict]] += 1
        return verdict

    # ----------------------------------------------------------------------
    # Cut
    # ----------------------------------------------------------------------
    def cut_equal(self, node, other, polarity):
        """Both nodes tried on every value of a common cut, which proves but never refutes."""
        graph = self.graph
        frontier = {node, other} - {0}
        inner = set()
        order = [-item for item in frontier]
        heapq.heapify(order)
        while order and len(inner) < CUT_WINDOW:
            top = -heapq.heappop(order)
            if graph.first[top] is None:
                continue
            fanins = {graph.first[top] >> 1, graph.second[top] >> 1} - {0}
            if len(frontier | fanins) - 1 > CUT_SIZE:
                continue
            frontier.discard(top)
            inner.add(top)
            for fanin in fanins - frontier:
                frontier.add(fanin)
                heapq.heappush(order, -fanin)
        size = len(frontier)
        values = {leaf: truth_column(size, position) for position, leaf in enumerate(sorted(frontier))}
        mask = (1 << (1 << size)) - 1
        values[0] = 0

        def value(literal):
            found = values[literal >> 1]
            return found ^ mask if literal & 1 else found

        for current in sorted(inner):
            values[current] = value(graph.first[current]) & value(graph.second[current])
        return value(2 * node) == value(2 * other ^ polarity)

    # ----------------------------------------------------------------------
    # SAT
    # ----------------------------------------------------------------------
    def encode(self, nodes):
        solver, graph = self.solver, self.graph
        if 0 not in self.variables:
            self.variables[0] = solver.variable()
            solver.add([2 * self.variables[0] + 1])
        for node in sorted(nodes):
            if node in self.variables:
                continue
            variable = self.variables[node] = solver.variable()
            if graph.first[node] is not None:
                first = self.literal(graph.first[node])
                second = self.literal(graph.second[node])
                solver.add([2 * variable + 1, first])
                solver.add([2 * variable + 1, second])
                solver.add([2 * variable, first ^ 1, second ^ 1])

    def literal(self, literal):
        return 2 * self.variables[literal >> 1] ^ (literal & 1)

    def sat_equal(self, node, other, polarity, limit):
        cone = self.graph.cone([node, other])
        self.encode(cone)
        solver = self.solver
        first, second = self.literal(2 * node), self.literal(2 * other ^ polarity)
        switch = solver.variable()
        solver.add([2 * switch + 1, first, second])
        solver.add([2 * switch + 1, first ^ 1, second ^ 1])
        verdict = solver.solve([2 * switch], [self.variables[item] for item in cone], limit)
        solver.add([2 * switch + 1])
        if verdict is False:
            solver.add([first ^ 1, second])
            solver.add([first, second ^ 1])
            return True
        if verdict:
            inputs = {item: solver.model[self.variables[item]] for item in cone
                      if self.graph.first[item] is None}
            self.pending.append(inputs)
            if len(self.pending) >= 64:
                self.refine()
            return False
        return None

    def refine(self):
        """Counterexamples added to the simulation so that their classes split."""
        graph = self.graph
        count = len(self.pending)
        graph.width += count
        graph.mask = (1 << graph.width) - 1
        for node in range(1, len(graph.first)):
            if graph.first[node] is None:
                extra = 0
                for position, inputs in enumerate(self.pending):
                    bit = inputs.get(node)
                    if bit is None:
                        bit = graph.random.getrandbits(1)
                    extra |= int(bit) << position
                graph.values[node] = graph.values[node] << count | extra
            else:
                graph.values[node] = graph.value(graph.first[node]) & graph.value(graph.second[node])
        self.pending = []
        self.index()


class Builder:
    """Literals of netlist nets, cell by cell from their Liberty functions."""

    def __init__(self, netlist, graph, conjoin, liberty):
        self.netlist = netlist
        self.graph = graph
        self.conjoin = conjoin
        self.liberty = liberty
        self.trees = {}
        self.memo = {}

    def both(self, first, second):
        return self.conjoin(first, second)

    def either(self, first, second):
        return self.conjoin(first ^ 1, second ^ 1) ^ 1

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        first, second = self.build(tree[1], values), self.build(tree[2], values)
        if kind == "and":
            return self.both(first, second)
        if kind == "or":
            return self.either(first, second)
        return self.either(self.both(first, second ^ 1), self.both(first ^ 1, second))

    def literal(self, net):
        netlist, memo, graph = self.netlist, self.memo, self.graph
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                memo[current] = graph.input("undriven:" + current)
            elif driver[0] == "const":
                memo[current] = driver[1]
            elif driver[0] == "port":
                memo[current] = graph.input("port:" + driver[1])
            else:
                cell = netlist.cells[driver[1]]
                kind = cell["kind"]
                if kind == "register":
                    memo[current] = graph.input("reg:" + cell["key"])
                elif kind == "macro":
                    memo[current] = graph.input("macro:%s:%s" % (cell["name"], driver[2]))
                elif kind == "gate":
                    memo[current] = graph.input("gclk:" + ",".join(netlist.gate_key[driver[1]]))
                else:
                    inputs = netlist.input_nets(cell)
                    missing = [item for _, item in inputs if item not in memo]
                    if missing:
                        if current in visiting:
                            netlist.fail("combinational loop through %s" % cell["name"])
                        visiting.add(current)
                        stack.extend(missing)
                        continue
                    tree = self.trees.get((cell["type"], driver[2]))
                    if tree is None:
                        tree = parse_function(self.liberty[cell["type"]]["outputs"][driver[2]])
                        self.trees[(cell["type"], driver[2])] = tree
                    memo[current] = self.build(tree, {pin: memo[item] for pin, item in inputs})
            stack.pop()
        return memo[net]


def compare(base, patched, clock_port, liberty):
    common = set(base.registers) & set(patched.registers)
    base.clocks(clock_port, common)
    patched.clocks(clock_port, common)
    if base.ports != patched.ports:
        raise EcoError("the ports of the two netlists differ")
    for key in sorted(common):
        before = [base.gate_key[gate] for gate in base.chain[key]]
        if before != [patched.gate_key[gate] for gate in patched.chain[key]]:
            raise EcoError("the clock gating of register %s changed other than in its enable "
                           "(unsupported)" % key)

    # Compare points as (kind, name, base net, patched net)
    points = []
    for key in sorted(common):
        before, after = base.cells[base.registers[key]], patched.cells[patched.registers[key]]
        points.append(("register", key, before["pins"]["D"], after["pins"]["D"]))
        points.append(("reset", key, before["pins"]["RESET_B"], after["pins"]["RESET_B"]))
    base_gates = {base.gate_key[index]: index for index in base.gates if base.gate_key[index]}
    gate_names = {}
    for index in patched.gates:
        key = patched.gate_key[index]
        if key:
            before = base.cells[base_gates[key]]
            gate_names[key] = before["name"]
            points.append(("gate", key, before["pins"]["GATE"], patched.cells[index]["pins"]["GATE"]))
    for bit, direction in patched.ports:
        if direction == "output":
            points.append(("output", bit, base.find(bit), patched.find(bit)))
    base_macros = {base.cells[index]["name"]: base.cells[index] for index in base.macros}
    for index in patched.macros:
        cell = patched.cells[index]
        before = base_macros.get(cell["name"])
        for pin, net in patched.input_nets(cell):
            if before is None or pin not in before["pins"]:
                raise EcoError("macro input %s/%s is not in the base netlist" % (cell["name"], pin))
            points.append(("macro", "%s/%s" % (cell["name"], pin), before["pins"][pin], net))

    # Base side first, then the patched side merged into it
    graph = Graph(SIMULATION_WIDTH)
    prover = Prover(graph)
    base_side = Builder(base, graph, lambda first, second: graph.conjoin(first, second)[0], liberty)
    base_literals = [base_side.literal(point[2]) for point in points]
    resets = Counter(base_side.literal(base.cells[index]["pins"]["RESET_B"]) for index in base.registers.values())
    tree_reset = next((literal for literal, _ in resets.most_common() if literal > 1), None)
    prover.freeze()
    patched_side = Builder(patched, graph, prover.conjoin, liberty)
    patched_literals = [patched_side.literal(point[3]) for point in points]

    roots, notes = [], []
    for point, first, second in zip(points, base_literals, patched_literals):
        kind, name, _, net = point
        verdict = prover.decide(first, second)
        if verdict == "same":
            continue
        if verdict == "open":
            notes.append("The %s cone of %s could not be proven equal and is taken as changed."
                         % (kind, name if isinstance(name, str) else name[0]))
        if kind == "reset":
            raise EcoError("the reset of register %s changed (unsupported)" % name)
        if kind == "macro":
            raise EcoError("the cone of macro input %s changed (unsupported)" % name)
        if kind == "gate":
            roots.append({"kind": "gate", "name": ",".join(name), "net": net, "keys": name,
                          "instance": gate_names[name]})
        else:
            roots.append({"kind": kind, "name": name, "net": net})

    # New registers
    for key in sorted(set(patched.registers) - common):
        cell = patched.cells[patched.registers[key]]
        chain = [patched.cells[gate] for gate in patched.chain[key]]
        roots.append({"kind": "new", "name": key, "net": cell["pins"]["D"],
                      "enables": [gate["pins"]["GATE"] for gate in chain],
                      "gates": [gate["name"] for gate in chain]})
        reset = patched_side.literal(cell["pins"]["RESET_B"])
        if reset == 1:
            notes.append("Register %s has no reset, and its spare flop adds a reset to 0." % key)
        elif tree_reset is None or prover.decide(tree_reset, reset) != "same":
            raise EcoError("new register %s is not on the reset of the other registers (unsupported)" % key)

    removed = sorted(set(base.registers) - common)
    counts = dict(prover.counts, points=len(points), nodes=len(graph.first))
    return roots, removed, notes, counts, (prover, patched_side)


# --------------------------------------------------------------------------
# Cones on the spare mix
# --------------------------------------------------------------------------
class Cones:
    def __init__(self, netlist, existing, functions):
        self.netlist = netlist
        self.existing = existing
        self.functions = functions
        self.nodes = []
        self.sources = {}
        self.library_cells = Counter()
        self.avoid = set()

    def add(self, function, inputs, origin):
        self.nodes.append({"function": function, "inputs": list(inputs), "origin": origin})
        return ("node", len(self.nodes) - 1)

    def source(self, net):
        """Source of a net in the patched netlist, mapping the cells on the way."""
        netlist = self.netlist
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.sources:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                raise EcoError("undriven net %s in a cone" % current)
            if driver[0] in ("const", "port"):
                self.sources[current] = driver
                stack.pop()
                continue
            cell = netlist.cells[driver[1]]
            if cell["kind"] == "register":
                kind = "reg" if cell["key"] in self.existing else "newreg"
                self.sources[current] = (kind, cell["key"])
            elif cell["kind"] == "macro":
                self.sources[current] = ("macro", cell["name"], driver[2])
            elif cell["kind"] == "gate":
                raise EcoError("clock gate output %s feeds a cone" % cell["name"])
            else:
                if cell["stem"] not in DECOMPOSITIONS:
                    raise EcoError("no decomposition of %s (%s)" % (cell["type"], cell["name"]))
                inputs = dict(netlist.input_nets(cell))
                missing = [net for net in inputs.values() if net not in self.sources]
                if missing:
                    if current in visiting:
                        raise EcoError("combinational loop through %s" % cell["name"])
                    visiting.add(current)
                    stack.extend(missing)
                    continue
                local = {pin: self.sources[net] for pin, net in inputs.items()}
                for function, output, pins in DECOMPOSITIONS[cell["stem"]]:
                    if function == "wire":
                        local[output] = local[pins[0]]
                    else:
                        local[output] = self.add(function, [local[pin] for pin in pins], cell["name"])
                self.sources[current] = local[driver[2]]
                self.library_cells[cell["type"]] += 1
            stack.pop()
        return self.sources[net]

    # ----------------------------------------------------------------------
    # Sweep
    # ----------------------------------------------------------------------
    def resolve(self, source):
        while source[0] == "node" and "replaced" in self.nodes[source[1]]:
            source = self.nodes[source[1]]["replaced"]
        return source

    @staticmethod
    def table(evaluate, count):
        return tuple(evaluate(values) for values in itertools.product((0, 1), repeat=count))

    def match(self, table, variables):
        """Cheapest replacement of a truth table: constant, wire, inverter or one spare gate."""
        count = len(variables)
        if len(set(table)) == 1:
            return ("const", table[0])
        for position, variable in enumerate(variables):
            column = self.table(lambda values: values[position], count)
            if table == column:
                return variable
            if table == tuple(1 - value for value in column) and "inv" not in self.avoid:
                return ("inv", [variable])
        for name, (_, pins, _) in MIX.items():
            if len(pins) != count or name in self.avoid:
                continue
            for order in itertools.permutations(range(count)):
                candidate = self.table(lambda values: self.functions[name](
                    dict(zip(pins, [values[position] for position in order]))), count)
                if candidate == table:
                    return (name, [variables[position] for position in order])
        return None

    def reduce(self, node):
        """Replacement of a gate with constant or repeated inputs, if trivial."""
        inputs = node["inputs"]
        variables = []
        for source in inputs:
            if source[0] != "const" and source not in variables:
                variables.append(source)
        if len(variables) == len(inputs):
            return None
        function = self.functions[node["function"]]
        pins = MIX[node["function"]][1]
        table = self.table(lambda values: function(
            {pin: source[1] if source[0] == "const" else values[variables.index(source)]
             for pin, source in zip(pins, inputs)}), len(variables))
        return self.match(table, variables)

    def absorbed(self, node, loads):
        """The gate with an inverter on its output or inputs taken in, if one spare gate does it."""
        inputs = node["inputs"]
        if any(source[0] == "const" for source in inputs):
            return None

        def plain(result, count):
            return result if result and isinstance(result[1], list) and len(result[1]) == count else None

        if node["function"] == "inv" and inputs[0][0] == "node" and loads[inputs[0]] == 1:
            inner = self.nodes[inputs[0][1]]
            variables = inner["inputs"]
            if (inner["function"] != "inv" and len(set(variables)) == len(variables)
                    and all(source[0] != "const" for source in variables)):
                function, pins = self.functions[inner["function"]], MIX[inner["function"]][1]
                table = self.table(lambda values: 1 - function(dict(zip(pins, values))), len(variables))
                result = plain(self.match(table, variables), len(variables))
                if result:
                    return result

        function, pins = self.functions[node["function"]], MIX[node["function"]][1]
        choices = [position for position, source in enumerate(inputs)
                   if source[0] == "node" and loads[source] == 1 and self.nodes[source[1]]["function"] == "inv"]
        for size in range(len(choices), 0, -1):
            for chosen in itertools.combinations(choices, size):
                variables = [self.nodes[source[1]]["inputs"][0] if position in chosen else source
                             for position, source in enumerate(inputs)]
                if len(set(variables)) != len(variables) or any(source[0] == "const" for source in variables):
                    continue
                table = self.table(lambda values: function(
                    {pin: 1 - value if position in chosen else value
                     for position, (pin, value) in enumerate(zip(pins, values))}), len(variables))
                result = plain(self.match(table, variables), len(variables))
                if result:
                    return result
        return None

    def simplify(self):
        changed = False
        seen = {}
        for index, node in enumerate(self.nodes):
            if "replaced" in node or "fixed" in node:
                continue
            inputs = [self.resolve(source) for source in node["inputs"]]
            if inputs != node["inputs"]:
                node["inputs"] = inputs
                changed = True
            result = self.reduce(node)
            if result and isinstance(result[1], list):
                node["function"], node["inputs"] = result
                changed = True
                continue
            if result:
                node["replaced"] = result
                changed = True
                continue
            if node["function"] == "inv" and inputs[0][0] == "node":
                inner = self.nodes[inputs[0][1]]
                if inner["function"] == "inv" and "replaced" not in inner:
                    node["replaced"] = inner["inputs"][0]
                    changed = True
                    continue
            signature = (node["function"], tuple(sorted(node["inputs"], key=repr)
                                                 if node["function"] in SYMMETRIC else node["inputs"]))
            if signature in seen:
                node["replaced"] = ("node", seen[signature])
                changed = True
            else:
                seen[signature] = index
        return changed

    def absorb(self, roots):
        for root in roots:
            root["source"] = self.resolve(root["source"])
        alive = self.live(roots)
        loads = Counter(source for index in alive for source in self.nodes[index]["inputs"] if source[0] == "node")
        loads.update(root["source"] for root in roots if root["source"][0] == "node")
        for index in alive:
            if "fixed" in self.nodes[index]:
                continue
            result = self.absorbed(self.nodes[index], loads)
            if result:
                self.nodes[index]["function"], self.nodes[index]["inputs"] = result
                return True
        return False

    def sweep(self, roots):
        """Constant and repeated inputs, double inverters, copies and lone inverters swept."""
        while self.simplify() or self.absorb(roots):
            pass
        for root in roots:
            root["source"] = self.resolve(root["source"])

    def renumber(self, roots):
        """Live gates only, each after its inputs."""
        order, done = [], set()
        stack = [root["source"] for root in roots]
        while stack:
            source = stack[-1]
            if source[0] != "node" or source[1] in done:
                stack.pop()
                continue
            waiting = [item for item in self.nodes[source[1]]["inputs"] if item[0] == "node" and item[1] not in done]
            if waiting:
                stack.extend(waiting)
                continue
            done.add(source[1])
            order.append(source[1])
            stack.pop()
        number = {old: new for new, old in enumerate(order)}

        def moved(source):
            return ("node", number[source[1]]) if source[0] == "node" else source

        self.nodes = [dict(self.nodes[old], inputs=[moved(source) for source in self.nodes[old]["inputs"]])
                      for old in order]
        for root in roots:
            root["source"] = moved(root["source"])

    def clone(self, roots):
        other = copy.copy(self)
        other.nodes = [dict(node, inputs=list(node["inputs"])) for node in self.nodes]
        other.avoid = set(self.avoid)
        return other, [dict(root) for root in roots]

    def rewrite(self, index, form):
        node = self.nodes[index]
        local = dict(zip(MIX[node["function"]][1], node["inputs"]))
        for function, output, pins in form[:-1]:
            local[output] = self.add(function, [local[pin] for pin in pins], node["origin"])
        function, _, pins = form[-1]
        node["function"], node["inputs"] = function, [local[pin] for pin in pins]

    def live(self, roots):
        alive = set()
        stack = [root["source"] for root in roots]
        while stack:
            source = stack.pop()
            if source[0] == "node" and source[1] not in alive:
                alive.add(source[1])
                stack.extend(self.nodes[source[1]]["inputs"])
        return sorted(alive)

    def leaves(self, source):
        found, stack, seen = set(), [source], set()
        while stack:
            current = stack.pop()
            if current[0] == "node":
                if current[1] not in seen:
                    seen.add(current[1])
                    stack.extend(self.nodes[current[1]]["inputs"])
            elif current[0] != "const":
                found.add(current)
        return found


def build_cones(patched, roots, existing, functions):
    cones = Cones(patched, existing, functions)
    for root in roots:
        root["source"] = cones.source(root["net"])
        if root["kind"] == "new" and root["enables"]:
            origin = "enable of " + root["gates"][0]
            enable = cones.source(root["enables"][0])
            for net in root["enables"][1:]:
                enable = cones.add("and2", [enable, cones.source(net)], origin)
            root["source"] = cones.add("mux2", [("newreg", root["name"]), root["source"], enable], origin)
    cones.sweep(roots)

    # Sources the edit list cannot take as they are
    low = ("const", 0)
    first_fixed = len(cones.nodes)
    for root in roots:
        source = root["source"]
        if root["kind"] != "new" and source[0] in ("reg", "port", "macro"):
            root["source"] = cones.add("or2", [source, low], "buffer")
        elif root["kind"] != "new" and source == low:
            root["source"] = cones.add("or2", [low, low], "constant 0")
        elif source == ("const", 1):
            root["source"] = cones.add("inv", [low], "constant 1")
    for index in cones.live(roots):
        node = cones.nodes[index]
        if ("const", 1) in node["inputs"]:
            high = cones.add("inv", [low], "constant 1")
            node["inputs"] = [high if source == ("const", 1) else source for source in node["inputs"]]

    # Later sweeps must leave these gates alone, or a buffer folds back into a wire
    for index in range(first_fixed, len(cones.nodes)):
        cones.nodes[index]["fixed"] = True
    cones.renumber(roots)
    return cones


def check_mapping(cones, roots, liberty, prover, patched_side):
    """Every root of the spare network proven equal to its patched cone."""
    graph = prover.graph
    trees = {function: parse_function(liberty[master]["outputs"][output])
             for function, (master, _, output) in MIX.items()}
    literals = {}

    def literal(source):
        kind = source[0]
        if kind == "node":
            return literals[source[1]]
        if kind == "const":
            return source[1]
        if kind in ("reg", "newreg"):
            return graph.input("reg:" + source[1])
        if kind == "port":
            return graph.input("port:" + source[1])
        return graph.input("macro:%s:%s" % (source[1], source[2]))

    for index in cones.live(roots):
        node = cones.nodes[index]
        values = {pin: literal(source) for pin, source in zip(MIX[node["function"]][1], node["inputs"])}
        literals[index] = patched_side.build(trees[node["function"]], values)
    for root in roots:
        expected = patched_side.literal(root["net"])
        if root["kind"] == "new" and root["enables"]:
            enable = 1
            for net in root["enables"]:
                enable = patched_side.both(enable, patched_side.literal(net))
            hold = graph.input("reg:" + root["name"])
            expected = patched_side.either(patched_side.both(enable, expected),
                                           patched_side.both(enable ^ 1, hold))
        verdict = prover.decide(expected, literal(root["source"]))
        if verdict != "same":
            raise EcoError("the spare cells for %s %s do not match the patched netlist (%s)"
                           % (root["kind"], root["name"], verdict))


# --------------------------------------------------------------------------
# Layout: DEF and spares
# --------------------------------------------------------------------------
def read_def(path, prefix):
    components, pins, busy = {}, {}, set()
    scale = 1000.0
    section = None
    statement = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    try:
        handle = open(path)
    except OSError as error:
        raise EcoError("DEF: %s" % error)
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif re.match(r"(COMPONENTS|PINS|NETS)\s", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "NETS":
                # Only the connections ahead of the first '+' are read
                stripped = line.strip()
                if stripped.startswith("-"):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                else:
                    continue
                if "+" not in stripped and ";" not in stripped:
                    continue
                head = re.split(r"[+;]", " ".join(statement), maxsplit=1)[0]
                statement = []
                pairs = connection.findall(head) if prefix in head else []
                if len(pairs) > 1:
                    busy.update((instance.replace("\\", ""), pin) for instance, pin in pairs
                                if instance.replace("\\", "").startswith(prefix))
                continue
            statement.append(line.strip())
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = placement.match(text)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / scale,
                                        int(match.group(4)) / scale, match.group(5))
            elif section == "PINS":
                name = re.match(r"-\s+(\S+)", text)
                point = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if name and point:
                    pins[name.group(1).replace("\\", "")] = (int(point.group(1)) / scale,
                                                             int(point.group(2)) / scale)
    if not components:
        raise EcoError("DEF %s: no placed components" % path)
    return components, pins, busy


def centre(lef, master, x, y, orientation):
    width, height = lef[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def read_spares(path, lef, mix_masters, components, busy):
    spares = defaultdict(list)
    names = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise EcoError("spares: %s" % error)
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 7:
            raise EcoError("%s:%d: line not understood: %s" % (path, number, line))
        name, master, function, x, y, orientation, _ = fields
        if function not in mix_masters or mix_masters[function] != master:
            raise EcoError("%s:%d: %s is not a spare %s of the mix" % (path, number, master, function))
        placed = components.get(name)
        orientation = ORIENTATIONS.get(orientation, orientation)
        x, y = float(x), float(y)
        if placed is None:
            raise EcoError("spare %s is not in the DEF" % name)
        if placed[0] != master or abs(placed[1] - x) > 1e-3 or abs(placed[2] - y) > 1e-3 or placed[3] != orientation:
            raise EcoError("spare %s differs between the spare list and the DEF" % name)
        names.add(name)
        output = [pin for pin, view in lef[master]["pins"].items() if view["direction"] == "OUTPUT"]
        if any((name, pin) in busy for pin in output):
            continue
        spares[function].append((name, centre(lef, master, x, y, orientation)))
    return spares, names


class Layout:
    def __init__(self, components, pins, lef):
        self.components = components
        self.pins = pins
        self.lef = lef
        self.by_prefix = defaultdict(list)
        for name in components:
            if "$" in name:
                self.by_prefix[name[:name.index("$")]].append(name)

    def instance(self, name):
        if name not in self.components:
            raise EcoError("%s is not in the DEF" % name)
        master, x, y, orientation = self.components[name]
        return centre(self.lef, master, x, y, orientation)

    def register(self, key):
        names = list(self.by_prefix.get(key, []))
        if key in self.components:
            names.append(key)
        if "$" in key:
            names = [name for name in self.components if name == key or name.startswith(key + "$")]
        # Tie cells beside a register take its name with a suffix
        names = [name for name in names if REGISTER.match(self.components[name][0])]
        if len(names) != 1:
            raise EcoError("register %s matches %d DEF registers" % (key, len(names)))
        return self.instance(names[0])

    def port(self, name):
        if name not in self.pins:
            raise EcoError("port %s is not in the DEF" % name)
        return self.pins[name]

    def macro_pin(self, name, pin):
        master, x, y, orientation = self.components.get(name, (None, 0, 0, None))
        if master is None:
            raise EcoError("macro %s is not in the DEF" % name)
        width, height = self.lef[master]["size"]
        view = self.lef[master]["pins"].get(pin)
        if view is None or view["centre"] is None or orientation not in ("N", "S", "FN", "FS"):
            return self.instance(name)
        px, py = view["centre"]
        if orientation in ("S", "FN"):
            px = width - px
        if orientation in ("S", "FS"):
            py = height - py
        return (x + px, y + py)


# --------------------------------------------------------------------------
# Assignment
# --------------------------------------------------------------------------
def fixed_point(layout, source):
    kind = source[0]
    if kind == "reg":
        return layout.register(source[1])
    if kind == "port":
        return layout.port(source[1])
    if kind == "macro":
        return layout.macro_pin(source[1], source[2])
    return None


def root_point(layout, root):
    if root["kind"] == "register":
        return layout.register(root["name"])
    if root["kind"] == "gate":
        return layout.instance(root["instance"])
    if root["kind"] == "output":
        return layout.port(root["name"])
    return None


def pool(cones, roots, layout, spares, reach):
    """Free spares of each function within reach of the centre of some cone."""
    centres = []
    for root in roots:
        points = [fixed_point(layout, leaf) for leaf in cones.leaves(root["source"])] + [root_point(layout, root)]
        points = [point for point in points if point is not None]
        if points:
            centres.append(mean(points))
    return {function: sum(1 for _, point in spares.get(function, [])
                          if any(manhattan(point, centre) <= reach for centre in centres))
            for function in MIX}


def demand(cones, roots):
    return Counter(cones.nodes[index]["function"] for index in cones.live(roots))


def excess(count, caps):
    return sum(max(0, count[function] - caps[function]) for function in count)


def map_spares(cones, roots, layout, spares, reach):
    """Gates re-expressed in other forms until every function fits its cap, then placed.

    The cap of each function starts at its pool within reach of the cones
    and drops by one whenever placement still runs out of it.
    """
    caps = pool(cones, roots, layout, spares, reach)
    rewrites = 0
    for _ in range(200):
        count = demand(cones, roots)
        over = excess(count, caps)
        if not over:
            try:
                return cones, roots, rewrites, assign(cones, roots, layout, spares, reach)
            except Shortage as shortage:
                if shortage.function not in MIX or count[shortage.function] == 0:
                    raise
                caps[shortage.function] = count[shortage.function] - 1
                continue

        # Every form of every gate over its cap, scored on a trial copy
        best = None
        for index in cones.live(roots):
            node = cones.nodes[index]
            if "fixed" in node or count[node["function"]] <= caps[node["function"]]:
                continue
            for form in FORMS[node["function"]]:
                trial, trial_roots = cones.clone(roots)
                trial.rewrite(index, form)
                trial.avoid = {function for function in MIX if count[function] >= caps[function]}
                trial.sweep(trial_roots)
                trial.renumber(trial_roots)
                after = demand(trial, trial_roots)
                if excess(after, caps) >= over:
                    continue
                try:
                    used = assign(trial, trial_roots, layout, spares, float("inf"))[0]
                except Shortage:
                    continue
                load = sum((after[function] / max(caps[function], 1)) ** 2 for function in after)
                score = (excess(after, caps), sum(after.values()), round(load, 3),
                         sum(entry["distance"] for entry in used.values()))
                if best is None or score < best[0]:
                    best = (score, trial, trial_roots)
        if best is None:
            break
        _, cones, roots = best
        cones.avoid = set()
        rewrites += 1

    # No form fits, so placement stops with the shortage it meets
    return cones, roots, rewrites, assign(cones, roots, layout, spares, reach)


def assign(cones, roots, layout, spares, reach):
    used = {}
    flops = {}

    def take(function, target, what):
        free = [spare for spare in spares.get(function, []) if spare[0] not in used]
        if not free:
            raise Shortage(function, "no free spare %s for %s" % (function, what))
        name, point = min(free, key=lambda spare: (manhattan(spare[1], target), spare[0]))
        distance = manhattan(point, target)
        if distance > reach:
            raise Shortage(function, "nearest free spare %s is %.1f um from the target (%.1f, %.1f) of %s, "
                           "beyond the reach of %.1f um" % (function, distance, target[0], target[1],
                                                             what, reach))
        used[name] = {"function": function, "point": point, "target": target, "distance": distance,
                      "what": what}
        return name, point

    def position(source, placed):
        if source[0] == "newreg":
            return flops[source[1]][1] if source[1] in flops else None
        if source[0] == "node":
            return placed.get(source[1])
        return fixed_point(layout, source)

    def root_position(root):
        if root["kind"] == "new":
            return flops[root["name"]][1] if root["name"] in flops else None
        return root_point(layout, root)

    # Roots fed by each gate, and the cone leaves of each root
    alive = cones.live(roots)
    feeds = defaultdict(set)
    for number, root in enumerate(roots):
        if root["source"][0] == "node":
            feeds[root["source"][1]].add(number)
    for index in reversed(alive):
        for source in cones.nodes[index]["inputs"]:
            if source[0] == "node":
                feeds[source[1]] |= feeds[index]
    leaves = [cones.leaves(root["source"]) for root in roots]

    def feeding(numbers):
        names = sorted(roots[number]["name"] if roots[number]["kind"] != "gate" else roots[number]["instance"]
                       for number in numbers)
        return names[0] + (" +%d" % (len(names) - 1) if len(names) > 1 else "") if names else "no root"

    # Spare flops of the new registers
    for number, root in enumerate(roots):
        if root["kind"] != "new":
            continue
        points = [position(leaf, {}) for leaf in sorted(leaves[number])]
        points += [root_position(other) for other_number, other in enumerate(roots)
                   if ("newreg", root["name"]) in leaves[other_number]]
        points = [point for point in points if point is not None]
        if not points:
            raise EcoError("register %s has neither placed leaves nor placed loads" % root["name"])
        flops[root["name"]] = take("flop", mean(points), "register " + root["name"])

    # Gates from the leaves up, then the constant drivers beside their loads
    placed = {}
    ties = [index for index in alive if all(source[0] == "const" for source in cones.nodes[index]["inputs"])]
    for index in alive:
        if index in ties:
            continue
        node = cones.nodes[index]
        points = {repr(source): position(source, placed) for source in node["inputs"]}
        points.update(("root %d" % number, root_position(roots[number])) for number in feeds[index])
        points = [point for point in points.values() if point is not None]
        name, point = take(node["function"], mean(points), feeding(feeds[index]))
        node["spare"] = name
        placed[index] = point
    for index in ties:
        node = cones.nodes[index]
        points = [placed[other] for other in alive
                  if ("node", index) in cones.nodes[other]["inputs"] and other in placed]
        points += [root_position(roots[number]) for number, root in enumerate(roots)
                   if root["source"] == ("node", index)]
        name, point = take(node["function"], mean(points), node["origin"] + " for " + feeding(feeds[index]))
        node["spare"] = name
        placed[index] = point
    return used, flops, alive, leaves, placed


# --------------------------------------------------------------------------
# Edit list and report
# --------------------------------------------------------------------------
def write_edits(path, name, cones, roots, flops, alive, layout, placed, arguments):
    lines = ["# ECO %s: edits of the released layout on spare cells" % name,
             "# base    %s" % arguments.base,
             "# patched %s" % arguments.patched]
    nets = {}
    wires = defaultdict(list)
    taps = []

    def new_net(source, driver):
        nets[source] = "eco_%s_%d" % (name, len(nets) + 1)
        lines.append("net %s" % nets[source])
        wires[nets[source]].append(driver)
        return nets[source]

    def connect(instance, pin, source, point):
        kind = source[0]
        if kind in ("node", "newreg"):
            lines.append("connect %s %s %s" % (instance, pin, nets[source]))
            wires[nets[source]].append(point)
        elif kind == "reg":
            lines.append("connect_q %s %s %s" % (instance, pin, source[1]))
            taps.append(manhattan(layout.register(source[1]), point))
        elif kind == "port":
            lines.append("connect_port %s %s %s" % (instance, pin, source[1]))
            taps.append(manhattan(layout.port(source[1]), point))
        elif kind == "macro":
            lines.append("connect_macro %s %s %s %s" % (instance, pin, source[1], source[2]))
            taps.append(manhattan(layout.macro_pin(source[1], source[2]), point))
        elif source != ("const", 0):
            raise EcoError("no edit for source %s on %s/%s" % (source, instance, pin))

    def section(title, present):
        if present:
            lines.append("")
            lines.append("# " + title)

    section("New registers", flops)
    for key, (flop, point) in sorted(flops.items()):
        lines.append("# register %s -> %s" % (key, flop))
        new_net(("newreg", key), point)
        lines.append("connect %s Q %s" % (flop, nets[("newreg", key)]))

    section("Gate outputs", alive)
    for index in alive:
        node = cones.nodes[index]
        net = new_net(("node", index), placed[index])
        lines.append("connect %s %s %s" % (node["spare"], MIX[node["function"]][2], net))

    section("Gate inputs", alive)
    for index in alive:
        node = cones.nodes[index]
        for pin, source in zip(MIX[node["function"]][1], node["inputs"]):
            connect(node["spare"], pin, source, placed[index])

    section("Register inputs", flops)
    for root in roots:
        if root["kind"] == "new":
            flop, point = flops[root["name"]]
            connect(flop, "D", root["source"], point)

    section("Roots", [root for root in roots if root["kind"] != "new"])
    for root in roots:
        if root["kind"] == "new":
            continue
        net = nets[root["source"]]
        if root["kind"] == "register":
            lines.append("reconnect %s D %s" % (root["name"], net))
            wires[net].append(layout.register(root["name"]))
        elif root["kind"] == "gate":
            lines.append("# clock gate %s of %d registers" % (root["instance"], len(root["keys"])))
            lines.append("gate_enable %s %s" % (root["instance"], net))
            wires[net].append(layout.instance(root["instance"]))
        else:
            lines.append("output %s %s" % (root["name"], net))
            wires[net].append(layout.port(root["name"]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    length = 0.0
    for points in wires.values():
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        length += max(xs) - min(xs) + max(ys) - min(ys)
    return len(nets), length, sum(taps), len(taps)


def describe(source):
    if source[0] == "macro":
        return "macro  %s %s" % (source[1], source[2])
    return {"reg": "register", "newreg": "new register", "port": "port"}[source[0]].ljust(8) + " " + source[1]


def root_label(root):
    if root["kind"] == "gate":
        keys = root["keys"]
        return "enable   %s (%s%s)" % (root["instance"], keys[0], ", +%d" % (len(keys) - 1) if len(keys) > 1 else "")
    if root["kind"] == "new":
        return "new      %s%s" % (root["name"], " (gated by %s)" % ", ".join(root["gates"]) if root["gates"] else "")
    return "%-8s %s" % (root["kind"], root["name"])


def write_report(arguments, counts, roots, removed, notes, cones, alive, used, leaves, wire, elapsed, rewritten):
    lines = ["ECO %s" % arguments.name,
             "  base netlist     %s" % arguments.base,
             "  patched netlist  %s" % arguments.patched,
             "  DEF              %s" % arguments.def_file,
             "  spares           %s" % arguments.spares,
             ""]
    lines.append("Compare points: %d (register inputs and resets, clock gate enables, output ports, "
                 "macro inputs)" % counts["points"])
    lines.append("  graph nodes                %7d" % counts["nodes"])
    lines.append("  patched nodes merged       %7d" % counts.get("merged", 0))
    lines.append("  proven equal by cut        %7d" % counts.get("by cut", 0))
    lines.append("  proven equal by SAT        %7d" % counts.get("by SAT", 0))
    lines.append("  told apart by SAT          %7d" % counts.get("told apart by SAT", 0))
    lines.append("  undecided                  %7d" % counts.get("undecided", 0))
    lines.append("")
    lines.append("Changed roots: %d" % len(roots))
    lines += ["  " + root_label(root) for root in roots]
    if removed:
        lines.append("Registers only in the base netlist, left in place: %d" % len(removed))
    lines.append("")

    lines.append("Cones in library cells: %d" % sum(cones.library_cells.values()))
    for cell_type, count in sorted(cones.library_cells.items()):
        lines.append("  %-20s %5d" % (cell_type, count))
    functions = Counter(cones.nodes[index]["function"] for index in alive)
    lines.append("Cones on the spare mix: %d gates, %d flops" % (len(alive), sum(1 for root in roots
                                                                              if root["kind"] == "new")))
    rewrites, before = rewritten
    if rewrites:
        lines[-1] += ", after %d rewrites for the spares in reach" % rewrites
    lines.append("  %-20s %5s %5s" % ("function", "gates", "before"))
    for function in MIX:
        if functions[function] or before[function]:
            lines.append("  %-20s %5d %5d" % (function, functions[function], before[function]))
    lines.append("")

    lines.append("Spares used: %d" % len(used))
    lines.append("  %-22s %-6s %20s %9s  %s" % ("instance", "kind", "target (um)", "distance", "for"))
    for spare, entry in sorted(used.items()):
        lines.append("  %-22s %-6s %9.1f %9.1f %9.1f  %s" % (spare, entry["function"], entry["target"][0],
                                                              entry["target"][1], entry["distance"],
                                                              entry["what"]))
    lines.append("")

    every = sorted(set().union(*leaves), key=repr) if leaves else []
    lines.append("Leaves: %d" % len(every))
    lines += ["  " + describe(leaf) for leaf in every]
    lines.append("")

    nets, length, taps, tap_count = wire
    lines.append("Wire estimate: %.1f um over %d new nets (half-perimeter of pin centres)" % (length, nets))
    lines.append("Taps on existing nets: %d, %.1f um from their drivers (Manhattan)" % (tap_count, taps))
    if used:
        farthest = max(used.items(), key=lambda item: item[1]["distance"])
        lines.append("Farthest spare: %s (%s), %.1f um from its target" % (farthest[0], farthest[1]["function"],
                                                                         farthest[1]["distance"]))
    if notes:
        lines.append("")
        lines += notes
    lines.append("")
    lines.append("Run time %.1f s" % elapsed)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Self-test of the decompositions
# --------------------------------------------------------------------------
def mix_functions(liberty):
    functions = {}
    for function, (master, pins, output) in MIX.items():
        cell = liberty.get(master)
        if cell is None or sorted(cell["inputs"]) != sorted(pins) or output not in cell["outputs"]:
            raise EcoError("Liberty view of %s does not match the spare %s" % (master, function))
        tree = parse_function(cell["outputs"][output])
        functions[function] = lambda values, tree=tree: evaluate(tree, values)
    return functions


def solver_test(count):
    """Failures of the SAT solver against enumeration on random formulas with assumptions."""
    generator = random.Random(7)
    failures = 0
    for _ in range(count):
        variables = 10
        clauses = [[2 * generator.randint(1, variables) + generator.randint(0, 1) for _ in range(3)]
                   for _ in range(generator.randint(25, 50))]
        assumptions = [2 * generator.randint(1, variables) + generator.randint(0, 1) for _ in range(2)]
        solver = Solver()
        for _ in range(variables):
            solver.variable()
        for clause in clauses:
            solver.add(clause)

        def holds(values, literal):
            return values[literal >> 1] != bool(literal & 1)

        expected = any(all(any(holds(values, literal) for literal in clause) for clause in clauses)
                       and all(holds(values, literal) for literal in assumptions)
                       for values in ([None] + list(bits) for bits in itertools.product((False, True),
                                                                                        repeat=variables)))
        verdict = solver.solve(assumptions, range(1, variables + 1), 100000)
        if verdict:
            values = [None] + [solver.model[variable] for variable in range(1, variables + 1)]
            verdict = all(any(holds(values, literal) for literal in clause) for clause in clauses) and all(
                holds(values, literal) for literal in assumptions)
        failures += verdict != expected
    return failures


def self_test(liberty):
    functions = mix_functions(liberty)
    failures = solver_test(300)
    print("self-test: SAT solver against enumeration on 300 formulas, %d wrong" % failures)
    for name, steps in DECOMPOSITIONS.items():
        cells = [cell for cell in sorted(liberty) if stem(cell) == name and not liberty[cell]["state"]]
        if not cells:
            print("self-test: %-12s no Liberty cell" % name)
            failures += 1
            continue
        vectors = 0
        for cell in cells:
            view = liberty[cell]
            output, function = next(iter(view["outputs"].items()))
            if len(view["outputs"]) != 1 or steps[-1][1] != output or function is None:
                print("self-test: %-12s %s output %s does not match the table" % (name, cell, output))
                failures += 1
                continue
            tree = parse_function(function)
            for values in itertools.product((0, 1), repeat=len(view["inputs"])):
                signals = dict(zip(view["inputs"], values))
                for step_function, step_output, pins in steps:
                    if step_function == "wire":
                        signals[step_output] = signals[pins[0]]
                    else:
                        signals[step_output] = functions[step_function](dict(zip(MIX[step_function][1],
                                                                                 (signals[p] for p in pins))))
                expected = evaluate(tree, dict(zip(view["inputs"], values)))
                vectors += 1
                if signals[output] != expected:
                    print("self-test: %-12s wrong for %s at %s: Liberty %d, table %d" % (
                        name, cell, " ".join("%s=%d" % pair for pair in zip(view["inputs"], values)),
                        expected, signals[output]))
                    failures += 1
                    break
        print("self-test: %-12s %d cells %4d vectors" % (name, len(cells), vectors))
    for name, forms in FORMS.items():
        pins, output = MIX[name][1], MIX[name][2]
        for number, steps in enumerate(forms, 1):
            wrong = 0
            for values in itertools.product((0, 1), repeat=len(pins)):
                signals = dict(zip(pins, values))
                for step_function, step_output, step_pins in steps:
                    signals[step_output] = functions[step_function](dict(zip(MIX[step_function][1],
                                                                             (signals[p] for p in step_pins))))
                wrong += signals[output] != functions[name](dict(zip(pins, values)))
            if wrong or steps[-1][1] != output:
                print("self-test: %-12s form %d wrong on %d vectors" % (name, number, wrong))
                failures += 1
        print("self-test: %-12s %d rewrite forms" % (name, len(forms)))
    left = sorted(cell for cell, view in liberty.items()
                  if not view["state"] and len(view["outputs"]) == 1 and view["inputs"]
                  and stem(cell) not in DECOMPOSITIONS)
    print("self-test: cells without a decomposition: %s" % (" ".join(left) or "none"))
    if failures:
        print("self-test: FAIL, wrong entries: %d" % failures)
        return 1
    print("self-test: PASS, %d entries, %d rewrite forms" % (len(DECOMPOSITIONS),
                                                          sum(len(forms) for forms in FORMS.values())))
    return 0


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Maps the changed cones of a patched netlist onto spare cells.")
    parser.add_argument("--base")
    parser.add_argument("--patched")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--spares")
    parser.add_argument("--settings", required=True, action="append",
                        help="flow/settings.tcl, then a derivative's settings, which win")
    parser.add_argument("--lef")
    parser.add_argument("--name")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    start = time.time()

    if arguments.self_test:
        settings = read_settings(arguments.settings, ["slow_libs"])
        return self_test(read_liberty(settings["split"](settings["slow_libs"])[0]))

    missing = [option for option in ("base", "patched", "def_file", "spares", "lef", "name", "edits", "report")
               if getattr(arguments, option) is None]
    if missing:
        parser.error("missing " + ", ".join("--" + option.replace("_file", "") for option in missing))
    if not re.fullmatch(r"\w+", arguments.name):
        parser.error("--name takes letters, digits and underscores")

    # ----------------------------------------------------------------------
    # Views and netlists
    # ----------------------------------------------------------------------
    settings = read_settings(arguments.settings, ["slow_libs", "sram_master", "sram_lef", "clock_port",
                                                  "spare_prefix", "spare_mix", "spare_reach", "spare_tie_cell"])
    split = settings["split"]
    liberty = read_liberty(split(settings["slow_libs"])[0])
    functions = mix_functions(liberty)
    lef = read_lef([arguments.lef, settings["sram_lef"]])
    mix = split(settings["spare_mix"])
    if len(mix) % 3:
        raise EcoError("spare_mix is not a list of function, master and count")
    mix_masters = {mix[index]: mix[index + 1] for index in range(0, len(mix), 3)}
    expected = {function: entry[0] for function, entry in MIX.items()}
    expected.update(flop=FLOP_MASTER)
    mix_masters.setdefault("tie", settings.get("spare_tie_cell", TIE_MASTER))
    expected.update(tie=TIE_MASTER)
    if mix_masters != expected:
        raise EcoError("spare_mix differs from the spare functions known here: %s" % settings["spare_mix"])
    for master in mix_masters.values():
        if master not in lef:
            raise EcoError("no LEF view of spare master %s" % master)
    for function, (master, pins, output) in MIX.items():
        if not set(pins) | {output} <= set(lef[master]["pins"]):
            raise EcoError("LEF pins of %s differ from the spare %s" % (master, function))

    base = Netlist(arguments.base, liberty, lef, settings["sram_master"])
    patched = Netlist(arguments.patched, liberty, lef, settings["sram_master"])
    print("eco_cones: base %d cells, %d registers; patched %d cells, %d registers"
          % (len(base.cells), len(base.registers), len(patched.cells), len(patched.registers)))

    # ----------------------------------------------------------------------
    # Roots and cones
    # ----------------------------------------------------------------------
    roots, removed, notes, counts, sides = compare(base, patched, settings["clock_port"], liberty)
    print("eco_cones: %d compare points, %d graph nodes; patched nodes merged %d (cut %d, SAT %d), "
          "told apart by SAT %d, undecided %d" % (counts["points"], counts["nodes"], counts.get("merged", 0),
                                                   counts.get("by cut", 0), counts.get("by SAT", 0),
                                                   counts.get("told apart by SAT", 0), counts.get("undecided", 0)))
    print("eco_cones: %d changed roots" % len(roots))
    for root in roots:
        print("  " + root_label(root))
    if len(roots) > ROOT_LIMIT:
        raise EcoError("%d roots changed, more than %d" % (len(roots), ROOT_LIMIT))
    if removed:
        print("eco_cones: %d registers only in the base netlist are left in place" % len(removed))

    cones = build_cones(patched, roots, set(base.registers) & set(patched.registers), functions)
    check_mapping(cones, roots, liberty, *sides)
    alive = cones.live(roots)
    print("eco_cones: cones of %d library cells on %d spare gates and %d flops (%s)" % (
        sum(cones.library_cells.values()), len(alive), sum(1 for root in roots if root["kind"] == "new"),
        ", ".join("%s %d" % item for item in sorted(Counter(cones.nodes[index]["function"]
                                                            for index in alive).items())) or "none"))
    print("eco_cones: the spare network of every root is proven equal to the patched netlist")

    # ----------------------------------------------------------------------
    # Spares
    # ----------------------------------------------------------------------
    prefix = settings["spare_prefix"]
    components, pins, busy = read_def(arguments.def_file, prefix)
    spares, listed = read_spares(arguments.spares, lef, mix_masters, components, busy)
    ignored = sorted(name for name in components if name.startswith(prefix) and name not in listed)
    print("eco_cones: %d free spares in %s, %d spare-named DEF cells not in the list are ignored"
          % (sum(len(entries) for entries in spares.values()), arguments.spares, len(ignored)))
    layout = Layout(components, pins, lef)
    before = demand(cones, roots)
    cones, roots, rewrites, placement = map_spares(cones, roots, layout, spares, float(settings["spare_reach"]))
    used, flops, alive, leaves, placed = placement
    if rewrites:
        check_mapping(cones, roots, liberty, *sides)
        print("eco_cones: %d rewrites for the spares in reach, %d spare gates (%s)" % (
            rewrites, len(alive), ", ".join("%s %d" % item for item in sorted(demand(cones, roots).items()))))
        print("eco_cones: the rewritten spare network of every root is proven equal to the patched netlist")

    # ----------------------------------------------------------------------
    # Results
    # ----------------------------------------------------------------------
    wire = write_edits(arguments.edits, arguments.name, cones, roots, flops, alive, layout, placed, arguments)
    elapsed = time.time() - start
    write_report(arguments, counts, roots, removed, notes, cones, alive, used, leaves, wire, elapsed,
                 (rewrites, before))
    functions_used = Counter(entry["function"] for entry in used.values())
    print("eco_cones: %d library cells -> %d spares (%s)" % (
        sum(cones.library_cells.values()), len(used),
        ", ".join("%s %d" % item for item in sorted(functions_used.items())) or "none"))
    if used:
        farthest = max(used.items(), key=lambda item: item[1]["distance"])
        print("eco_cones: wire %.1f um on %d new nets, farthest spare %s at %.1f um"
              % (wire[1], wire[0], farthest[0], farthest[1]["distance"]))
    for note in notes:
        print("eco_cones: " + note)
    print("eco_cones: wrote %s and %s in %.1f s" % (arguments.edits, arguments.report, elapsed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except EcoError as error:
        sys.stdout.flush()
        print("eco_cones: error: %s" % error, file=sys.stderr)
        sys.exit(1)
