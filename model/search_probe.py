#!/usr/bin/env python3
# ==========================================================================
# search_probe.py
# Cyclic search against ACQ_THRESHOLD over random signals
# ==========================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fsd_model import MODES, PN420, PN945, SEARCH_WINDOW, acquisition_metric  # noqa: E402
from make_cases import Transmission, path  # noqa: E402

LEAD = 3000


def signal(code, seed, echo_lag, header, data, noise):
    mode = MODES[code]
    channel = [path(0, 1.0), (echo_lag, 0.3 + 0.1j)]
    transmission = Transmission(seed)
    transmission.filler(LEAD, channel, rms=data, order=4)
    for _ in range(2):
        transmission.frame(code, channel, amplitude=header, rms=data, order=4)
    part_i, part_q = transmission.receive(noise, LEAD + 2 * mode.frame)
    return acquisition_metric(part_i, part_q, mode.nc, mode.length - mode.nc)


# The search of the specification (section 3.3) with its patience, the
# samples it waits after its largest metric, as a parameter
def search_header(metric, code, threshold, patience):
    mode = MODES[code]
    first = int(np.flatnonzero(metric[mode.length - 1:] >= threshold)[0]) + mode.length - 1
    peak = first
    sample = first + 1
    while sample <= peak + patience:
        if metric[sample] > metric[peak]:
            peak = sample
        sample += 1
    return peak - mode.length + 1


def early_locks(count, patiences):
    print("Early locks of %d signals (header 300, data 120, echo 0.3+0.1j at lag 5 to 44,"
          " noise 3), ACQ_THRESHOLD as a share of the peak" % count)
    print("%-6s %-6s %s" % ("mode", "share", "  ".join("wait %d" % wait for wait in patiences)))
    for code, share in ((PN945, 0.06), (PN945, 0.10), (PN420, 0.11), (PN420, 0.20)):
        mode = MODES[code]
        missed = [0] * len(patiences)
        for seed in range(count):
            metric = signal(code, seed, 5 + seed % 40, 300.0, 120.0, 3.0)
            peak = metric[LEAD + mode.length - 6:LEAD + mode.length + 5].max()
            threshold = int(share * peak)
            for index, wait in enumerate(patiences):
                shift = search_header(metric, code, threshold, wait) - LEAD
                if not -5 <= shift <= 44:
                    missed[index] += 1
        print("%-6s %-6.2f %s" % (mode.name, share, "  ".join("%7d" % miss for miss in missed)))


def header_floor(count):
    print("Largest metric over a header's first Nc samples, as a share of its peak,"
          " over %d signals (header 300, one path, noise 1)" % count)
    for code in (PN420, PN945):
        mode = MODES[code]
        for ratio in (1.0, 0.4):
            shares = []
            for seed in range(count):
                transmission = Transmission(seed)
                channel = [path(0, 1.0)]
                transmission.filler(LEAD, channel, rms=300.0 * ratio, order=4)
                transmission.frame(code, channel, amplitude=300.0, rms=300.0 * ratio, order=4)
                part_i, part_q = transmission.receive(1.0, LEAD + mode.frame)
                metric = acquisition_metric(part_i, part_q, mode.nc, mode.length - mode.nc)
                shares.append(metric[LEAD:LEAD + mode.nc].max() / metric[LEAD + mode.length - 1])
            print("%s data/header %.1f: median %.3f, largest %.3f"
                  % (mode.name, ratio, np.median(shares), max(shares)))


def main():
    parser = argparse.ArgumentParser(description="Probe the cyclic search over random signals.")
    parser.add_argument("--signals", type=int, default=400)
    parser.add_argument("--floor-signals", type=int, default=100)
    args = parser.parse_args()
    early_locks(args.signals, [SEARCH_WINDOW - 1, 95, 127, 191])
    header_floor(args.floor_signals)


if __name__ == "__main__":
    main()
