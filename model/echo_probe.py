#!/usr/bin/env python3
# ==========================================================================
# echo_probe.py
# Post-echo gain bound of the cyclic modes
# ==========================================================================

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fsd_model import MODES, PN420, PN945, FsdModel, pass_limit, run_passes  # noqa: E402
from make_cases import (Stimulus, Transmission, acquisition_threshold, cyclic_search,  # noqa: E402
                        path, register_values, write_packet)

LEAD          = 482
FRAMES        = 4
HEADER        = 400.0
DATA          = 120.0
NOISE         = 1.0
TAP_THRESHOLD = 2000
EARLY_LIMIT   = 5
LANE_COUNTS   = (12, 16, 20, 24)
LAGS          = range(1, 65)
GRID_SEEDS    = range(3)
EDGE_SEEDS    = range(6)


def settings():
    return [(lanes, passes) for lanes in LANE_COUNTS
            for passes in range(1, pass_limit(lanes) + 1)]


def received(code, lag, gain, seed):
    mode = MODES[code]
    channel = [path(0, 1.0), path(lag, gain)]
    transmission = Transmission([seed, code, lag])
    transmission.filler(LEAD, channel, rms=DATA, order=4)
    for _ in range(FRAMES):
        transmission.frame(code, channel, amplitude=HEADER, rms=DATA, order=4)
    part_i, part_q = transmission.receive(NOISE, LEAD + FRAMES * mode.frame)
    return part_i, part_q, acquisition_threshold(part_i, part_q, [(code, LEAD)])


# The decisions are replayed on the model's passes from the searched lock,
# which is much faster than the full model. The full model reruns the
# points at the edge to confirm it.
def first_descriptor(code, part_i, part_q, header, lanes, passes):
    mode = MODES[code]
    while header + mode.frame + mode.last <= len(part_i):
        stop = header + mode.last + 1
        result = run_passes(mode, part_i[header:stop], part_q[header:stop],
                            passes, TAP_THRESHOLD, lanes)
        if not result.kept:
            return None
        if not result.shift:
            return header
        header += mode.frame - result.shift
    return None


def model_descriptor(code, part_i, part_q, threshold, lanes, passes):
    stimulus = Stimulus()
    stimulus.words(write_packet(0, register_values(code, passes, TAP_THRESHOLD,
                                                   threshold, 1024)), 0)
    stimulus.samples(part_i, part_q, 15, first_cycle=8)
    for frame in FsdModel(lanes=lanes).run(stimulus.events()).headers:
        if frame.outcome == "kept":
            return frame.header
        if frame.outcome != "realigned":
            return None
    return None


def verdict(code, header):
    if header is None:
        return "lost"
    frame = MODES[code].frame
    offset = (header - LEAD + frame // 2) % frame - frame // 2
    if -EARLY_LIMIT <= offset <= 0:
        return "corrected"
    return "late" if offset > 0 else "early"


def probe_point(point):
    code, lag, centi, seed, full = point
    part_i, part_q, threshold = received(code, lag, centi / 100.0, seed)
    _, peak, _ = cyclic_search(part_i, part_q, code, threshold)
    lock = peak - MODES[code].length + 1
    verdicts = []
    for lanes, passes in settings():
        header = first_descriptor(code, part_i, part_q, lock, lanes, passes)
        if full and model_descriptor(code, part_i, part_q, threshold, lanes, passes) != header:
            verdicts.append("differs")
        else:
            verdicts.append(verdict(code, header))
    return point, verdicts


def run_points(pool, points, outcomes):
    for point, verdicts in pool.imap_unordered(probe_point, points, chunksize=8):
        code, lag, centi, seed, _ = point
        for setting, outcome in zip(settings(), verdicts):
            outcomes.setdefault((code, setting), []).append((centi, lag, seed, outcome))


def edge(records):
    late = [(centi, lag) for centi, lag, _, outcome in records if outcome == "late"]
    smallest = min(late) if late else None
    missed = {centi for centi, _, _, outcome in records if outcome != "corrected"}
    corrected = [centi for centi, _, _, _ in records
                 if centi not in missed and (smallest is None or centi < smallest[0])]
    return max(corrected, default=0), smallest


def late_edges(outcomes, code, passes=None):
    edges = [edge(outcomes[(code, setting)])[1] for setting in settings()
             if passes is None or setting[1] == passes]
    return [centi for centi, _ in filter(None, edges)]


# Largest gain of two significant digits strictly below the failing one
def bound(centi):
    if centi > 100:
        return (centi - 1) // 10 * 10
    return centi - 1


def main():
    parser = argparse.ArgumentParser(description="Probe the post-echo gain bound.")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--top", type=float, default=2.2, help="largest gain of the grid")
    args = parser.parse_args()
    top = int(round(args.top * 100))
    outcomes = {}

    with Pool(args.jobs) as pool:

        # Grid of 0.05
        points = [(code, lag, centi, seed, False) for code in (PN420, PN945) for lag in LAGS
                  for centi in range(5, top + 1, 5) for seed in GRID_SEEDS]
        run_points(pool, points, outcomes)

        # Steps of 0.01 below each mode's late edges, more seeds
        points = []
        for code in (PN420, PN945):
            edges = late_edges(outcomes, code)
            if edges:
                points += [(code, lag, centi, seed, False) for lag in LAGS
                           for centi in range(min(edges) - 10, max(edges) + 1)
                           for seed in EDGE_SEEDS if centi % 5 or seed not in GRID_SEEDS]
        run_points(pool, points, outcomes)

        # Full model at each mode's bound, smallest late gain and early locks
        checks = {}
        points = set()
        for code in (PN420, PN945):
            edges = late_edges(outcomes, code)
            if edges:
                points |= {(code, lag, centi, seed, True) for lag in LAGS
                           for centi in (bound(min(edges)), min(edges)) for seed in GRID_SEEDS}
            for records in (outcomes[(code, setting)] for setting in settings()):
                points |= {(code, lag, centi, seed, True)
                           for centi, lag, seed, outcome in records if outcome in ("early", "lost")}
        for point, verdicts in pool.imap_unordered(probe_point, sorted(points), chunksize=8):
            for setting, outcome in zip(settings(), verdicts):
                key = (point[0], setting)
                checks.setdefault(key, [0, 0])
                checks[key][0] += 1
                checks[key][1] += outcome == "differs"

    # Summary
    print("Post-echo probe: header %d, data %d, noise %.0f, TAP_THRESHOLD %d, lags 1 to 64,"
          " gains 0.05 to %.2f (seeds %d) and 0.01 steps at the edge (seeds %d)"
          % (HEADER, DATA, NOISE, TAP_THRESHOLD, top / 100.0, len(GRID_SEEDS), len(EDGE_SEEDS)))
    print("%-6s %-5s %-6s %-10s %-15s %-6s %-10s %-5s %s"
          % ("mode", "lanes", "passes", "corrected", "smallest late", "early", "gains", "lost",
             "model check"))
    for code in (PN420, PN945):
        for setting in settings():
            records = outcomes[(code, setting)]
            corrected, smallest = edge(records)
            early = sorted(centi for centi, _, _, outcome in records if outcome == "early")
            lost = sum(outcome == "lost" for _, _, _, outcome in records)
            late = "%.2f (lag %d)" % (smallest[0] / 100.0, smallest[1]) if smallest else "none"
            gains = "%.2f-%.2f" % (early[0] / 100.0, early[-1] / 100.0) if early else "-"
            total, differ = checks.get((code, setting), (0, 0))
            print("%-6s %-5d %-6d %-10.2f %-15s %-6d %-10s %-5d %d of %d differ"
                  % (MODES[code].name, setting[0], setting[1], corrected / 100.0, late,
                     len(early), gains, lost, differ, total))
    for code in (PN420, PN945):
        for passes in range(1, max(pass_limit(lanes) for lanes in LANE_COUNTS) + 1):
            edges = late_edges(outcomes, code, passes)
            if edges:
                print("%s PASSES %d: smallest late gain %.2f, bound %.2g"
                      % (MODES[code].name, passes, min(edges) / 100.0, bound(min(edges)) / 100.0))


if __name__ == "__main__":
    main()
