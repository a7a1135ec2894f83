#!/usr/bin/env python3
# ==========================================================================
# early_probe.py
# Early cyclic locks over random signals with one path or one echo
# ==========================================================================
#
# The cyclic search of FACADE-FSD Specification, section 3.3, locks where
# the metric peaks, and the data can move that peak ahead of the first
# path's header start. An early lock is not corrected (section 3.5). This
# probe measures how far ahead the lock and the first descriptor come,
# for each cyclic mode, at two data levels and over three channel sets,
# and prints the largest early lock of each set.

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fsd_model import MODES, PN420, PN945  # noqa: E402
from make_cases import Transmission, acquisition_threshold, cyclic_search, path  # noqa: E402
from echo_probe import TAP_THRESHOLD, first_descriptor, model_descriptor  # noqa: E402

LEAD          = 482
FRAMES        = 5
HEADER        = 400.0
NOISE         = 1.0
LANES         = 12
PASSES        = 2

# Data levels on I and Q: 120 puts the header 10.5 dB above the data, as
# in run record "Post-Echo Bound"; 400 makes the data as strong as the
# header, the level that FACADE-FSD Interface, section 5, names.
LEVELS = (120.0, 400.0)

# Post-echo gain bound X of specification 3.5 at PASSES 2
GAIN_BOUND = {PN420: 1.6, PN945: 1.7}

CHANNELS = ("single", "post_echo", "echo")


def channel(code, kind, rng):
    if kind == "single":
        return [path(0, 1.0)]
    if kind == "post_echo":
        lag = int(rng.integers(1, 65))
        gain = float(rng.uniform(0.05, GAIN_BOUND[code]))
    else:
        lag = int(rng.integers(65, MODES[code].nc - 64))
        gain = float(rng.uniform(0.05, 0.95))
    return [path(0, 1.0), path(lag, gain)]


def offset(code, header):
    frame = MODES[code].frame
    return (header - LEAD + frame // 2) % frame - frame // 2


def received(point):
    code, level, kind, seed = point
    rng = np.random.default_rng([seed, code, int(level), CHANNELS.index(kind)])
    taps = channel(code, kind, rng)
    transmission = Transmission([seed, code, int(level), CHANNELS.index(kind), 1])
    transmission.filler(LEAD, taps, rms=level, order=4)
    for _ in range(FRAMES):
        transmission.frame(code, taps, amplitude=HEADER, rms=level, order=4)
    part_i, part_q = transmission.receive(NOISE, LEAD + FRAMES * MODES[code].frame)
    return taps, part_i, part_q


def probe(point):
    code = point[0]
    mode = MODES[code]
    taps, part_i, part_q = received(point)
    try:
        threshold = acquisition_threshold(part_i, part_q, [(code, LEAD)])
    except ValueError:
        return point, taps, None, None
    _, peak, _ = cyclic_search(part_i, part_q, code, threshold)
    lock = peak - mode.length + 1
    descriptor = first_descriptor(code, part_i, part_q, lock, LANES, PASSES)
    return point, taps, offset(code, lock), None if descriptor is None else offset(code, descriptor)


def main():
    parser = argparse.ArgumentParser(description="Probe the early cyclic lock.")
    parser.add_argument("--signals", type=int, default=1000, help="signals of each set")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    points = [(code, level, kind, seed) for code in (PN420, PN945) for level in LEVELS
              for kind in CHANNELS for seed in range(args.signals)]
    results = {}
    with Pool(args.jobs) as pool:
        for point, taps, lock, descriptor in pool.imap_unordered(probe, points, chunksize=16):
            results.setdefault(point[:3], []).append((point[3], taps, lock, descriptor))

    print("Early-lock probe: header %d, noise %.0f, %d signals a set, lead %d, %d lanes,"
          " PASSES %d, TAP_THRESHOLD %d, ACQ_THRESHOLD by the case generator's rule"
          % (HEADER, NOISE, args.signals, LEAD, LANES, PASSES, TAP_THRESHOLD))
    print("%-6s %-5s %-10s %-8s %-6s %-6s %-8s %-8s %-8s %-8s %-6s"
          % ("mode", "data", "channel", "no bound", "early", "over 5", "largest",
             "desc.", "desc.", "desc.", "none"))
    print("%-6s %-5s %-10s %-8s %-6s %-6s %-8s %-8s %-8s %-8s %-6s"
          % ("", "", "", "", "locks", "", "early", "ahead", "largest", "realign", ""))
    worst = {}
    for code in (PN420, PN945):
        for level in LEVELS:
            for kind in CHANNELS:
                records = sorted(results[(code, level, kind)], key=lambda record: record[0])
                locks = [lock for _, _, lock, _ in records if lock is not None]
                no_bound = sum(lock is None for _, _, lock, _ in records)
                early = [-lock for lock in locks if lock < 0]
                descriptors = [descriptor for _, _, lock, descriptor in records
                               if lock is not None and descriptor is not None]
                lost = sum(lock is not None and descriptor is None
                           for _, _, lock, descriptor in records)
                ahead = [-descriptor for descriptor in descriptors if descriptor < 0]
                # First descriptors ahead of both the first path's header
                # start and the lock: a realignment moved the lock ahead, as
                # when an early lock brings an echo into the pre-cursor range
                onto_echo = sum(lock is not None and descriptor is not None
                                and descriptor < min(lock, 0)
                                for _, _, lock, descriptor in records)
                print("%-6s %-5d %-10s %-8d %-6d %-6d %-8d %-8d %-8d %-8d %-6d"
                      % (MODES[code].name, level, kind, no_bound, len(early),
                         sum(value > 5 for value in early), max(early, default=0),
                         len(ahead), max(ahead, default=0), onto_echo, lost))
                for seed, taps, lock, descriptor in records:
                    if lock is not None and lock < 0:
                        key = (code, level, "lock")
                        if -lock > worst.get(key, (0,))[0]:
                            worst[key] = (-lock, kind, seed, taps)
                    if descriptor is not None and descriptor < 0:
                        key = (code, level, "descriptor")
                        if -descriptor > worst.get(key, (0,))[0]:
                            worst[key] = (-descriptor, kind, seed, taps)
    print("Early locks by samples ahead, all channels:")
    for code in (PN420, PN945):
        for level in LEVELS:
            counts = {}
            for kind in CHANNELS:
                for _, _, lock, _ in results[(code, level, kind)]:
                    if lock is not None and lock < 0:
                        counts[-lock] = counts.get(-lock, 0) + 1
            print("%s data %d: %s" % (MODES[code].name, level,
                                      " ".join("%d:%d" % item for item in sorted(counts.items()))))
    # The full model runs the signal of each largest early lock and first
    # descriptor from sample 0, with the registers written ahead of it, and
    # must give the replayed descriptor
    differ = 0
    for (code, level, what), (value, kind, seed, taps) in sorted(worst.items()):
        echo = taps[1] if len(taps) > 1 else None
        _, part_i, part_q = received((code, level, kind, seed))
        threshold = acquisition_threshold(part_i, part_q, [(code, LEAD)])
        header = model_descriptor(code, part_i, part_q, threshold, LANES, PASSES)
        model = "none" if header is None else "%d" % offset(code, header)
        replayed = [descriptor for record_seed, _, _, descriptor in results[(code, level, kind)]
                    if record_seed == seed][0]
        differ += header is None or offset(code, header) != replayed
        print("largest early %s %s data %d: %d samples, %s seed %d%s; first descriptor %s,"
              " full model %s"
              % (what, MODES[code].name, level, value, kind, seed,
                 "" if echo is None else ", echo at lag %d gain %.2f" % (echo[0], abs(echo[1])),
                 replayed, model))
    print("full model: %d of %d signals differ from the replay" % (differ, len(worst)))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
