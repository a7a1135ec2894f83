#!/usr/bin/env python3
# ==========================================================================
# clock_gate_count.py
# Count of the clock gates that gatesyn infers, from its log
# ==========================================================================
# gatesyn reports its clock gating of the top module in one note:
#   Note: [SEQ-011] module facade_fsd: 1015 clock gates for 5653 bits, ...
# The count is written as 'inferred_clock_gates N' and 'gated_bits M' for
# the scan swap, which joins that many gates to scan_en. A log without
# exactly one such note for the top module is an error.

import argparse
import re
import sys

NOTE = re.compile(r"\[SEQ-011\] module (\S+): (\d+) clock gates for (\d+) bits")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="synthesis log")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="count file to write")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            notes = [m for m in map(NOTE.search, log) if m and m.group(1) == args.top]
    except OSError as error:
        sys.exit("clock_gate_count: %s" % error)
    if len(notes) != 1:
        sys.exit("clock_gate_count: %d clock gating notes for %s in %s, expected one"
                 % (len(notes), args.top, args.log))
    gates, bits = notes[0].group(2), notes[0].group(3)
    with open(args.out, "w") as out:
        out.write("# Written by tools/clock_gate_count.py from the synthesis log\n")
        out.write("inferred_clock_gates %s\ngated_bits %s\n" % (gates, bits))
    print("clock_gate_count: %s inferred clock gates for %s bits" % (gates, bits))


if __name__ == "__main__":
    main()
