#!/usr/bin/env python3
# ==========================================================================
# eco_design.py
# Design description of an ECO's patched copy
# ==========================================================================
"""Write the design description of a patched copy, its paths taken from the
repository root, and its bench pointed at the copy's own cases."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = args.copy.rstrip("/")
    with open("%s/design.json" % root) as handle:
        design = json.load(handle)

    design["files"] = ["%s/%s" % (root, path) for path in design["files"]]
    design["inc"] = ["%s/%s" % (root, path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (root, path) for path in bench["files"]]
    bench["inc"] = ["%s/%s" % (root, path) for path in bench.get("inc", [])]
    bench["data"] = ["%s/%s" % (root, path) for path in bench.get("data", [])]
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (plusarg, root) for plusarg in bench["plusargs"]]
    for key in ("spec", "model"):
        if key in design:
            design[key] = "%s/%s" % (root, design[key])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %s from %s" % (args.out, root))


if __name__ == "__main__":
    main()
