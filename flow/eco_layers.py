#!/usr/bin/env python3
# ==========================================================================
# eco_layers.py
# Masks that a metal-only ECO changed
# ==========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

# Routing keywords and the count of words that each takes
KEYWORDS = {"TAPER": 0, "VIRTUAL": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------
def read_tech(path):
    """Routing and cut layers in the technology LEF's order, and the layers
    of each fixed via, bottom to top."""
    order, vias = [], {}
    layer, kind, name, layers = None, None, None, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and name is None and len(words) == 2:
            layer = words[1]
        elif layer and keyword == "TYPE":
            if words[1].upper() in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and keyword == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif keyword == "VIA" and len(words) >= 2:
            name, layers = words[1], []
        elif name and keyword == "LAYER":
            layers.append(words[1].rstrip(";"))
        elif name and keyword == "END" and len(words) > 1 and words[1] == name:
            vias[name] = layers
            name = None
    return order, vias


def statements(lines, section):
    """The statements of one DEF section, each as its list of words."""
    inside, words = False, []
    for line in lines:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";" or line.rstrip().endswith(";"):
            yield words
            words = []


def read_def(path, fixed_vias):
    lines = open(path).read().splitlines()
    vias = dict(fixed_vias)
    for words in statements(lines, "VIAS"):
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[words[1]] = words[at + 1:at + 4]
    nets = {}
    for words in statements(lines, "NETS"):
        nets[words[1]] = elements(words, vias, path)
    special = [" ".join(words) for words in statements(lines, "SPECIALNETS")]
    return nets, special, vias


def elements(words, vias, path):
    """Wire segments, vias and patches of one net, as a multiset."""
    found = Counter()
    index = 0
    layer, last = None, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer, last = words[index + 1], None
            index += 2
            continue
        if layer is None or word in ("+", ";"):
            if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
            continue
        if word in KEYWORDS:
            index += 1 + KEYWORDS[word]
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            point = [last[axis] if value == "*" and last else value for axis, value in enumerate(values[:2])]
            point = (int(point[0]), int(point[1]))
            if last is not None:
                found[("wire", layer, last, point)] += 1
            last = point
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            found[("patch", layer, last, tuple(words[index + 2:close]))] += 1
            index = close + 1
            continue
        if word not in vias:
            raise SystemExit("eco_layers: %s: via or word %s not understood" % (path, word))
        found[("via", word, last)] += 1
        index += 1
    return found


def layers_of(element, vias):
    if element[0] == "via":
        return vias[element[1]]
    return [element[1]]


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Lists the masks that an ECO's DEF changed against its base.")
    parser.add_argument("--base", required=True, help="base layout's final DEF")
    parser.add_argument("--eco", required=True, help="ECO layout's final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    order, fixed = read_tech(args.tech_lef)
    base, base_special, base_vias = read_def(args.base, fixed)
    eco, eco_special, eco_vias = read_def(args.eco, fixed)
    vias = dict(base_vias, **eco_vias)

    # Shapes added and removed on each layer, and the nets that hold them
    added, removed, nets_on = Counter(), Counter(), defaultdict(set)
    changed_nets = 0
    for name in sorted(set(base) | set(eco)):
        before, after = base.get(name, Counter()), eco.get(name, Counter())
        if before == after:
            continue
        changed_nets += 1
        for element, count in (after - before).items():
            for layer in layers_of(element, vias):
                added[layer] += count
                nets_on[layer].add(name)
        for element, count in (before - after).items():
            for layer in layers_of(element, vias):
                removed[layer] += count
                nets_on[layer].add(name)

    order += sorted((set(added) | set(removed)) - set(order))

    lines = ["# Masks changed by the ECO: %s against %s" % (args.eco, args.base),
             "signal nets with changed wiring  %d" % changed_nets,
             "special nets unchanged           %s" % ("yes" if base_special == eco_special else "NO"),
             "",
             "%-10s %8s %8s %6s  %s" % ("layer", "added", "removed", "nets", "mask")]
    for layer in order:
        touched = added[layer] or removed[layer]
        lines.append("%-10s %8d %8d %6d  %s" % (layer, added[layer], removed[layer], len(nets_on[layer]),
                                                "changed" if touched else "unchanged"))
    changed = [layer for layer in order if added[layer] or removed[layer]]
    lines += ["", "changed masks: %s" % (", ".join(changed) or "none")]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_layers: %d nets, masks changed: %s; special nets %s" % (
        changed_nets, ", ".join(changed) or "none", "unchanged" if base_special == eco_special else "CHANGED"))
    return 0 if base_special == eco_special else 1


if __name__ == "__main__":
    sys.exit(main())
