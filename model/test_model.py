#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Self-checks of the FACADE-FSD reference model
# ==========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fsd_model import (DESIGN_LANES, MODES, OUTPUT_DELAY, PN420, PN595, PN945,
                       PRECURSOR_RANGE, PRECURSOR_SLOTS, SEARCH_PERIOD, FsdModel,
                       acquisition_metric, correlate,
                       m_sequence, pass_limit, rebuild, rnd, run_passes, sat,
                       walsh_decode)

TAP_TOLERANCE = 16


# --------------------------------------------------------------------------
# Utilities
# --------------------------------------------------------------------------

def reference_header(degree, feedback, pre, nc, length):
    bits = m_sequence(degree, feedback, nc)
    chips = [1 - 2 * bit for bit in bits]
    return np.array([chips[(position - pre) % nc] for position in range(length)])


def two_tap_error(header, amplitude=256, delay=7, gain=0.5):
    mode = MODES[PN945]
    samples = np.zeros(mode.last + 1, dtype=np.int64)
    for position in range(mode.last + 1):
        value = header[position]
        if position >= delay:
            value += gain * header[position - delay]
        samples[position] = int(amplitude * value)
    result = run_passes(mode, samples, samples, 3, 256, 16)
    expected = {0: 16 * amplitude, delay: int(16 * amplitude * gain)}
    if result.kept != sorted(expected):
        return None
    error = 0
    for lag, value in expected.items():
        error = max(error, abs(int(result.taps_i[lag]) - value),
                    abs(int(result.taps_q[lag]) - value))
    return error


def check_two_taps(header):
    error = two_tap_error(header)
    assert error is not None, "kept lags differ from the channel"
    assert error <= TAP_TOLERANCE, "tap error %d above one input step" % error


def packet(kind, payload=(), address=0):
    header = 0xC50000 | (kind << 12) | (len(payload) << 8) | address
    check = header
    for word in payload:
        check ^= word
    return [header] + list(payload) + [check]


# --------------------------------------------------------------------------
# Sequences and arithmetic
# --------------------------------------------------------------------------

def test_sequence_periods():
    for mode in MODES.values():
        period = (1 << mode.degree) - 1
        bits = m_sequence(mode.degree, mode.feedback, 2 * period)
        assert bits[:period] == bits[period:]
        for shorter in range(1, period):
            if period % shorter == 0:
                assert bits[:period] != bits[shorter:shorter + period]


def test_sequence_autocorrelation():
    for code in (PN420, PN945):
        chips = MODES[code].chips
        for lag in range(len(chips)):
            value = int(np.dot(chips, np.roll(chips, lag)))
            assert value == (len(chips) if lag == 0 else -1)
    bits = m_sequence(10, (10, 3), 1023)
    chips = np.array([1 - 2 * bit for bit in bits])
    for lag in range(1, 1023):
        assert int(np.dot(chips, np.roll(chips, lag))) == -1
    assert list(MODES[PN595].chips) == list(chips[:595])


def test_header_layout():
    for code in (PN420, PN945):
        mode = MODES[code]
        assert list(mode.header[:mode.pre]) == list(mode.chips[-mode.pre:])
        assert list(mode.header[mode.pre:mode.pre + mode.nc]) == list(mode.chips)
        assert list(mode.header[mode.pre + mode.nc:]) == list(mode.chips[:mode.post])
    assert MODES[PN420].last == 419
    assert MODES[PN945].last == 944
    assert MODES[PN595].last == 1025


def test_rounding_and_saturation():
    cases = [(24, 4, 2), (-24, 4, -2), (8, 4, 1), (-8, 4, -1), (7, 4, 0),
             (-7, 4, 0), (0, 4, 0), (5, 0, 5), (98303, 16, 1), (-98304, 16, -2)]
    for value, shift, expected in cases:
        assert rnd(value, shift) == expected
        assert int(rnd(np.array([value]), shift)[0]) == expected
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert sat(2047, 12) == 2047
    assert sat(-2049, 12) == -2048
    assert list(sat(np.array([5000, -5000, 12]), 12)) == [2047, -2048, 12]


def test_walsh_decode():
    for codeword in range(64):
        index = codeword & 31
        sign = -1 if codeword >= 32 else 1
        values = [sign * 3000 * (-1) ** (bin(index & i).count("1") & 1)
                  for i in range(32)]
        decoded, metric = walsh_decode(values)
        assert decoded == codeword
        assert metric == 32 * 3000


# --------------------------------------------------------------------------
# Channel estimation
# --------------------------------------------------------------------------

def test_two_tap_channel():
    check_two_taps(reference_header(9, (9, 4), 217, 511, 945))


def test_wrong_chips_fail_tap_check():
    try:
        check_two_taps(reference_header(9, (9, 5), 217, 511, 945))
    except AssertionError:
        return
    raise AssertionError("tap check passed on a wrong chip sequence")


def long_echo_error(code, lag, passes, gain=0.4, degrees=60.0, seed=5):
    mode = MODES[code]
    rng = np.random.default_rng(seed)
    amplitude = 512.0
    lead = 600
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(5.0)

    def data(count):
        return (rng.choice(levels, count) + 1j * rng.choice(levels, count)) * amplitude

    sent = np.concatenate([data(lead), mode.header * (1 + 1j) * amplitude, data(mode.frame)])
    echo = gain * np.exp(1j * np.deg2rad(degrees))
    received = sent.copy()
    received[lag:] += echo * sent[:-lag]
    segment = received[lead:lead + mode.last + 1]
    samples_i = np.clip(np.round(segment.real), -2048, 2047).astype(np.int64)
    samples_q = np.clip(np.round(segment.imag), -2048, 2047).astype(np.int64)

    # A high bound keeps noise lags out of the lanes
    result = run_passes(mode, samples_i, samples_q, passes, 2500, DESIGN_LANES)
    assert lag in result.kept, "echo at lag %d not kept" % lag
    wanted = 16 * amplitude * (1 + 1j) * echo
    value = int(result.taps_i[lag]) + 1j * int(result.taps_q[lag])
    return abs(value - wanted) / abs(wanted)


def test_long_echo_cyclic_modes():
    failures = []
    for code, lag in ((PN945, 400), (PN420, 160)):
        error = long_echo_error(code, lag, 1)
        if error > 0.02:
            failures.append("%s echo at lag %d off by %.1f%% after pass 1"
                            % (MODES[code].name, lag, 100 * error))
    assert not failures, ", ".join(failures)


def test_long_echo_pn595():
    passes = pass_limit(DESIGN_LANES)
    error = long_echo_error(PN595, 400, passes)
    assert error <= 0.15, "PN595 echo at lag 400 off by %.1f%% after pass %d" % (
        100 * error, passes)


def test_fast_and_slow_paths_agree():
    rng = np.random.default_rng(7)
    for mode in MODES.values():
        samples_i = rng.integers(-2048, 2048, mode.last + 1)
        samples_q = rng.integers(-2048, 2048, mode.last + 1)
        assert np.array_equal(correlate(mode, samples_i, True),
                              correlate(mode, samples_i, False))
        taps = np.zeros(mode.window, dtype=np.int64)
        taps[rng.choice(mode.window, 16, replace=False)] = rng.integers(-32768, 32768, 16)
        assert np.array_equal(rebuild(mode, taps, True), rebuild(mode, taps, False))
        fast = run_passes(mode, samples_i, samples_q, 2, 9000, 16, True)
        slow = run_passes(mode, samples_i, samples_q, 2, 9000, 16, False)
        assert fast.kept == slow.kept
        assert np.array_equal(fast.tail_i, slow.tail_i)
        assert np.array_equal(fast.tail_q, slow.tail_q)
        metric_fast = acquisition_metric(samples_i, samples_q, mode.nc, 165, True)
        metric_slow = acquisition_metric(samples_i, samples_q, mode.nc, 165, False)
        assert np.array_equal(metric_fast, metric_slow)


def test_whole_case_fast_and_slow():
    import make_cases
    case = make_cases.CASES["si"]()
    events = case.stimulus.events()
    fast = FsdModel(fast=True).run(events)
    slow = FsdModel(fast=False).run(events)
    assert fast.body == slow.body
    assert fast.packets == slow.packets
    assert len(fast.body) > 3000


def precursor_shift(code, late, lag=7, gain=1.3, degrees=0.0, tap_threshold=2500):
    mode = MODES[code]
    rng = np.random.default_rng(9)
    amplitude = 512.0
    levels = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(5.0)
    lead = 600
    data = (rng.choice(levels, 2 * lead) + 1j * rng.choice(levels, 2 * lead)) * amplitude
    sent = np.concatenate([data[:lead], mode.header * (1 + 1j) * amplitude, data[lead:]])
    received = sent.copy()
    received[lag:] += gain * np.exp(1j * np.deg2rad(degrees)) * sent[:-lag]
    segment = received[lead + late:lead + late + mode.last + 1]
    samples_i = np.round(segment.real).astype(np.int64)
    samples_q = np.round(segment.imag).astype(np.int64)
    return run_passes(mode, samples_i, samples_q, 2, tap_threshold, DESIGN_LANES)


def test_precursor_gives_shift():
    for code in (PN420, PN945):
        nc = MODES[code].nc
        for late in (1, 3, 9, 16, 21, 40):
            result = precursor_shift(code, late)
            assert nc - late in result.kept, "%s: first path not at lag %d" % (
                MODES[code].name, nc - late)
            assert result.shift == late, "%s: shift %d for a lock %d late" % (
                MODES[code].name, result.shift, late)
        assert precursor_shift(code, 0).shift == 0


def test_precursor_range_edge():
    # A single path 64 samples ahead of the lock is the last one read
    for code in (PN420, PN945):
        name = MODES[code].name
        assert precursor_shift(code, 64, gain=0.0).shift == 64, "%s: lag Nc-64 missed" % name
        assert precursor_shift(code, 65, gain=0.0).shift == 0, "%s: lag Nc-65 read" % name


def whole_window_shift(mode, magnitude, threshold):
    largest = int(magnitude.max())
    for lag in range(mode.nc - PRECURSOR_RANGE, mode.nc):
        if magnitude[lag] >= threshold and 2 * int(magnitude[lag]) >= largest:
            return mode.nc - lag
    return 0


def test_precursor_slots_match_rule():
    # Every cyclic header of the cases, and a range of rising noise that
    # holds more lags than there are slots
    import fsd_model
    import make_cases
    compared = []
    slots_shift = fsd_model.precursor_shift

    def checked(mode, magnitude, threshold):
        shift = slots_shift(mode, magnitude, threshold)
        compared.append((shift, whole_window_shift(mode, magnitude, threshold)))
        return shift

    fsd_model.precursor_shift = checked
    try:
        for build in make_cases.CASES.values():
            FsdModel().run(build().stimulus.events())
    finally:
        fsd_model.precursor_shift = slots_shift
    assert len(compared) > 1000, "%d cyclic headers" % len(compared)
    wrong = [pair for pair in compared if pair[0] != pair[1]]
    assert not wrong, "slots differ from the rule: %s" % wrong[:5]
    print("precursor slots: %d cyclic headers of the cases, as the rule" % len(compared))

    mode = MODES[PN420]
    magnitude = np.zeros(mode.window, dtype=np.int64)
    first = mode.nc - PRECURSOR_RANGE
    magnitude[first:first + PRECURSOR_SLOTS + 1] = 1000 + np.arange(PRECURSOR_SLOTS + 1)
    magnitude[first + PRECURSOR_SLOTS + 1] = 1990
    assert whole_window_shift(mode, magnitude, 500) == PRECURSOR_RANGE
    assert slots_shift(mode, magnitude, 500) == PRECURSOR_RANGE
    # Only the ninth reaches half of 2,016, and it was not held
    magnitude[first + PRECURSOR_SLOTS + 1] = 2016
    assert whole_window_shift(mode, magnitude, 500) == PRECURSOR_RANGE - PRECURSOR_SLOTS
    assert slots_shift(mode, magnitude, 500) == PRECURSOR_RANGE - PRECURSOR_SLOTS - 1


def test_echo_in_precursor_range_costs_frame():
    # An echo at Nc-10 is read as a pre-cursor once it reaches half the
    # first path's magnitude, and only then.
    mode = MODES[PN420]
    weak = precursor_shift(PN420, 0, lag=mode.nc - 10, gain=0.5)
    assert mode.nc - 10 in weak.kept and weak.shift == 0, "weak echo: shift %d" % weak.shift
    strong = precursor_shift(PN420, 0, lag=mode.nc - 10, gain=0.7)
    assert strong.shift == 10, "strong echo: shift %d" % strong.shift


def test_precursor_behind_full_lanes():
    # At the reset TAP_THRESHOLD the lanes fill with lags below the range, so
    # the pre-cursor must come from the estimate and not from the kept set.
    for code in (PN420, PN945):
        nc = MODES[code].nc
        for late in (3, 9):
            result = precursor_shift(code, late, tap_threshold=256)
            assert len(result.kept) == DESIGN_LANES and nc - late not in result.kept, \
                "%s: lanes not full below lag %d" % (MODES[code].name, nc - late)
            assert result.shift == late, "%s: shift %d for a lock %d late" % (
                MODES[code].name, result.shift, late)


def test_early_lock_echo_not_precursor():
    # A lock 2 samples early moves an echo at lag 238 to lag 240, inside the
    # range. Weaker than half the first path, it must not realign the frame.
    result = precursor_shift(PN420, -2, lag=238, gain=0.4, degrees=60.0)
    assert 240 in result.kept, "echo not kept at lag 240"
    assert result.shift == 0, "echo at lag 240 read as a pre-cursor, shift %d" % result.shift


def test_noise_tap_in_precursor_range_ignored():
    # A tap of 3% of the first path at lag 249 must not move a good lock
    import make_cases
    mode = MODES[PN420]
    signal = make_cases.Transmission(4)
    channel = [make_cases.path(0, 1.0), make_cases.path(220, 0.4, 60)]
    header = 100
    signal.filler(header, channel)
    for _ in range(3):
        signal.frame(PN420, channel)
    part_i, part_q = signal.receive(10.0, header + 3 * mode.frame)
    threshold = make_cases.acquisition_threshold(part_i, part_q, [(PN420, header)])
    stimulus = make_cases.Stimulus()
    stimulus.words(make_cases.write_packet(
        0, make_cases.register_values(PN420, 2, 500, threshold, 6000)), 0)
    stimulus.samples(part_i, part_q, 15, first_cycle=8)
    result = FsdModel().run(stimulus.events())
    frames = [(frame.header, frame.outcome) for frame in result.headers[:2]]
    assert 249 in result.headers[1].result.kept, "no tap at lag 249 in frame 4300"
    assert frames == [(header, "kept"), (header + mode.frame, "kept")], frames


def multipath_phase(name):
    import make_cases
    case = make_cases.PHASES[name]()
    model = FsdModel()
    result = model.run(case.stimulus.events())
    problems = make_cases.check_case(case, result, (model.epoch["i"], model.epoch["q"]),
                                     DESIGN_LANES)
    return case, result, problems


def test_late_lock_realigned():
    for name in ("multipath_420", "multipath_420_3", "multipath_945"):
        case, result, problems = multipath_phase(name)
        head_start, first = case.expect_multipath[:2]
        assert result.locks[0]["header"] > head_start, "%s: lock not late" % name
        outcomes = [frame.outcome for frame in result.headers]
        assert outcomes[:2] == ["realigned", "kept"], "%s: outcomes %s" % (name, outcomes)
        assert result.headers[1].header == first
        assert not problems, "%s: %s" % (name, "; ".join(problems))


def counted_sweeps(run):
    # Look-back sweeps of the model's PN595 searches during run()
    sweeps = []
    look_back = FsdModel._look_back

    def counted(model):
        sweeps.append(model.search["chosen"])
        look_back(model)

    FsdModel._look_back = counted
    try:
        value = run()
    finally:
        FsdModel._look_back = look_back
    return value, len(sweeps)


def test_lane_search_looks_back():
    # Every first path lies in the last of the 36 sweeps of 12 candidates,
    # and the block locks one frame after it
    frame = MODES[PN595].frame
    for name in ("multipath_595", "multipath_595_edge", "multipath_595_three"):
        (case, result, problems), sweeps = counted_sweeps(lambda: multipath_phase(name))
        head_start = case.expect_multipath[0]
        assert [(item["sample"], item["header"]) for item in result.locks] \
            == [(head_start + frame, head_start + frame)], "%s: locks %s" % (
            name, result.locks)
        assert sweeps == 36, "%s: %d look-back sweeps" % (name, sweeps)
        assert not problems, "%s: %s" % (name, "; ".join(problems))


# --------------------------------------------------------------------------
# Acquisition timing
# --------------------------------------------------------------------------

def timing_phase(name, lanes=DESIGN_LANES):
    import make_cases
    case = make_cases.PHASES[name]()
    model = FsdModel(lanes=lanes)
    result = model.run(case.stimulus.events())
    descriptors = [words[1] & 0xFFFFFF for _, entry, words in result.packet_log
                   if entry.startswith("descriptor")]
    return case, result, model, descriptors


def test_late_lock_beyond_16_realigned():
    for name, first, lock, header in (("late_lock_945", 432, 1462, 453),
                                      ("late_lock_945_44", 371, 1423, 414)):
        case, result, model, descriptors = timing_phase(name)
        frame = MODES[PN945].frame
        assert [(item["sample"], item["header"]) for item in result.locks] == [(lock, header)], \
            "%s: locks %s" % (name, result.locks)
        outcomes = [(item.header, item.outcome) for item in result.headers[:2]]
        assert outcomes == [(header, "realigned"), (first + frame, "kept")], \
            "%s: outcomes %s" % (name, outcomes)
        assert descriptors == [first + frame, first + 2 * frame], \
            "%s: descriptors name %s" % (name, descriptors)


def test_precursor_pair_needs_slots():
    # With one slot the lag at Nc-20 replaces the one at Nc-30, so the frame
    # is realigned onto the second path and realigned again a frame later.
    import fsd_model
    frame = MODES[PN945].frame
    case, result, model, descriptors = timing_phase("precursor_pair_945")
    assert [(item["sample"], item["header"]) for item in result.locks] == [(1471, 462)], \
        "locks %s" % result.locks
    outcomes = [(item.header, item.outcome) for item in result.headers[:2]]
    assert outcomes == [(462, "realigned"), (432 + frame, "kept")], "outcomes %s" % outcomes
    assert descriptors == [432 + frame, 432 + 3 * frame - 15], \
        "descriptors name %s" % descriptors

    def one_slot(mode, magnitude, threshold):
        first = mode.nc - PRECURSOR_RANGE
        largest = 0
        record = 0
        held = None
        for lag in range(mode.window):
            value = int(magnitude[lag])
            largest = max(largest, value)
            if lag >= first and value >= threshold and value > record:
                record = value
                held = (lag, value)
        return mode.nc - held[0] if held and 2 * held[1] >= largest else 0

    slots_shift = fsd_model.precursor_shift
    fsd_model.precursor_shift = one_slot
    try:
        case, single, model, descriptors = timing_phase("precursor_pair_945")
    finally:
        fsd_model.precursor_shift = slots_shift
    assert single.headers[0].result.shift == 20, "one slot shifts by %d" % (
        single.headers[0].result.shift)
    outcomes = [(item.header, item.outcome) for item in single.headers[:2]]
    assert outcomes == [(462, "realigned"), (442 + frame, "realigned")], \
        "one slot outcomes %s" % outcomes


def test_precursor_ladder_needs_every_slot():
    # With seven slots the eighth rung of the ladder is dropped as well,
    # so only the tenth is held and the frame moves by 5 instead of 15.
    import fsd_model
    frame = MODES[PN945].frame
    ladder = 432 + 2 * frame
    case, result, model, descriptors = timing_phase("precursor_pair_945")
    shifts = {item.header: item.result.shift for item in result.headers if item.result}
    assert shifts[ladder] == 15, "ladder shift %d" % shifts[ladder]

    fsd_model.PRECURSOR_SLOTS = PRECURSOR_SLOTS - 1
    try:
        case, fewer, model, descriptors = timing_phase("precursor_pair_945")
    finally:
        fsd_model.PRECURSOR_SLOTS = PRECURSOR_SLOTS
    shifts = {item.header: item.result.shift for item in fewer.headers if item.result}
    assert shifts[ladder] == 5, "seven slots shift the ladder by %d" % shifts[ladder]


def test_search_follows_ramp():
    # The crossing lies hundreds of samples ahead of the peak, and the
    # search must still lock on the header start
    for name, first, crossing in (("ramp_945", 3000, 3526), ("ramp_auto", 300, 944)):
        case, result, model, descriptors = timing_phase(name)
        mode = MODES[PN945]
        metric = model.epoch["metric"][PN945]
        peak = first + mode.length - 1
        threshold = case.registers[0][1][3]
        before = metric[mode.length - 1:crossing]
        assert metric[crossing] >= threshold and not np.any(before >= threshold), \
            "%s: crossing not at %d" % (name, crossing)
        assert peak - crossing > 64, "%s: crossing within a window of the peak" % name
        assert [(item["mode"], item["sample"], item["header"]) for item in result.locks] \
            == [("PN945", peak + 65, first)], "%s: locks %s" % (name, result.locks)
        assert descriptors == [first, first + mode.frame], \
            "%s: descriptors name %s" % (name, descriptors)


def test_lane_search_post_echo():
    # The sweep at 1055 chooses the echo at 450 in post_echo_595 and
    # strong_echo_595, the one at 1391 the echo at 790 in far_echo_595, and
    # the one at 671 the echo at 70 in early_path_595. Each first path is
    # found in the sweep given, and the block locks a frame later on the
    # next header.
    frame = MODES[PN595].frame
    for name, lanes, first, sweep in (("post_echo_595", 12, 428, 35),
                                      ("post_echo_595", 24, 428, 18),
                                      ("strong_echo_595", 12, 336, 27),
                                      ("strong_echo_595", 24, 336, 14),
                                      ("far_echo_595", 12, 390, 3),
                                      ("early_path_595", 12, 4, 31)):
        (case, result, model, descriptors), sweeps = counted_sweeps(
            lambda: timing_phase(name, lanes))
        assert [(item["sample"], item["header"]) for item in result.locks] \
            == [(first + frame, first + frame)], \
            "%s, %d lanes: locks %s" % (name, lanes, result.locks)
        assert sweeps == sweep, "%s, %d lanes: %d look-back sweeps" % (name, lanes, sweeps)
        assert descriptors == [first + frame, first + 2 * frame], \
            "%s, %d lanes: descriptors name %s" % (name, lanes, descriptors)


# A search strobe t has t mod 48 = 47 and covers s .. s + lanes - 1 with
# s = t - 594 - (lanes - 1)
def sweep_base(lanes):
    return (SEARCH_PERIOD - 1 - (MODES[PN595].nc - 1) - (lanes - 1)) % SEARCH_PERIOD


def swept(candidate, lanes):
    return (candidate - sweep_base(lanes)) % SEARCH_PERIOD < lanes


def reach_run(lanes, distance):
    # First path at h and a stronger echo at h + distance on the first
    # candidate of a sweep. SEARCH_THRESHOLD is lowered only for that sweep,
    # because at 12, 16 and 24 lanes R is a multiple of 48 and the sweep
    # nine periods earlier covers the first path R ahead.
    import make_cases
    mode = MODES[PN595]
    chosen = sweep_base(lanes) + 20 * SEARCH_PERIOD
    strobe = chosen + (mode.nc - 1) + (lanes - 1)
    header = chosen - distance

    signal = make_cases.Transmission(8)
    channel = [make_cases.path(0, 1.0), make_cases.path(distance, 1.5)]
    signal.filler(header, channel, rms=120.0, order=4)
    for _ in range(2):
        signal.frame(PN595, channel, amplitude=450.0, rms=120.0, order=4)
    count = chosen + mode.frame + SEARCH_PERIOD
    part_i, part_q = signal.receive(1.0, count)
    stimulus = make_cases.Stimulus()
    stimulus.words(make_cases.write_packet(0, [PN595, 2, 2000, 2048, 0x1FFFF]), 0)
    stimulus.samples(part_i, part_q, 15, first_cycle=8)
    stimulus.words(make_cases.write_packet(4, [6000]), stimulus.after(strobe - 1, 2))
    result = FsdModel(lanes=lanes).run(stimulus.events())
    return result, header, chosen


def test_look_back_reach():
    frame = MODES[PN595].frame
    for lanes in (12, 16, 20, 24):
        reach = -(-431 // lanes) * lanes
        result, header, chosen = reach_run(lanes, reach)
        assert swept(chosen, lanes)
        assert [(item["sample"], item["header"]) for item in result.locks] \
            == [(header + frame, header + frame)], \
            "%d lanes: path %d ahead not found, locks %s" % (lanes, reach, result.locks)
        result, header, chosen = reach_run(lanes, reach + 1)
        assert not swept(header, lanes), "%d lanes: sweep covers %d" % (lanes, header)
        assert [(item["sample"], item["header"]) for item in result.locks] \
            == [(chosen + frame, chosen + frame)], \
            "%d lanes: path %d ahead, locks %s" % (lanes, reach + 1, result.locks)


# --------------------------------------------------------------------------
# Packets
# --------------------------------------------------------------------------

def test_packet_faults_counted():
    events = []
    cycle = 0
    words = [0x123456]
    words += packet(1, [5], address=2)[:-1] + [0]
    words += packet(9, [1, 2])
    for word in words:
        events.append((cycle, "word", word))
        cycle += 1
    truncated = packet(1, [7], address=2)
    events.append((cycle, "word", truncated[0]))
    cycle += 66
    for word in packet(2):
        events.append((cycle, "word", word))
        cycle += 1
    events.append((cycle, "sample", (0, 0)))
    result = FsdModel().run(events)
    assert result.packets == [0xA5404000, 0, (1 << 16) | (1 << 8) | 2, 1, 0]


def test_late_word_within_limit_accepted():
    events = []
    cycle = 0
    for word in packet(2):
        events.append((cycle, "word", word))
        cycle += 65
    events.append((cycle, "sample", (0, 0)))
    result = FsdModel().run(events)
    assert result.packets[:3] == [0xA5404000, 0, 0]


# --------------------------------------------------------------------------
# Tap halves
# --------------------------------------------------------------------------

def decided_frame(words, after):
    import make_cases
    mode = MODES[PN420]
    signal = make_cases.Transmission(31)
    channel = [make_cases.path(0, 1.0), make_cases.path(30, 0.4, 60)]
    header = 100
    signal.filler(header, channel)
    for _ in range(2):
        signal.frame(PN420, channel, amplitude=700.0)
    count = header + mode.length + OUTPUT_DELAY + 1
    part_i, part_q = signal.receive(10.0, count)
    threshold = make_cases.acquisition_threshold(part_i, part_q, [(PN420, header)])
    stimulus = make_cases.Stimulus()
    stimulus.words(make_cases.write_packet(0, [1, 1, 1500, threshold, 1024]), 0)
    stimulus.samples(part_i, part_q, 15, first_cycle=8)
    decision = header + mode.frame + mode.decision
    stimulus.words(words, stimulus.after(decision + after, 3))
    result = FsdModel().run(stimulus.events())
    frame = result.headers[0]
    packets = {name: sent for _, name, sent in result.packet_log}
    return result, frame, packets


def test_taps_kept_after_restart():
    import make_cases
    result, frame, packets = decided_frame(make_cases.restart_packet(), 0)
    assert frame.outcome == "kept" and frame.result.kept
    assert result.headers[1].outcome == "abandoned"
    assert len(packets["taps 0"]) == 1 + 2 * len(frame.result.kept)


def test_taps_kept_after_mode_change():
    import make_cases
    result, frame, packets = decided_frame(make_cases.write_packet(0, [0]), -1)
    assert frame.outcome == "kept" and frame.result.kept
    assert len(packets["taps 0"]) == 1 + 2 * len(frame.result.kept)


# --------------------------------------------------------------------------
# Zero thresholds
# --------------------------------------------------------------------------

def threshold_run(control, address, value, noise):
    import make_cases
    rng = np.random.default_rng(5)
    count = MODES[PN945].length + 160

    # A PN595 lock comes a frame after the header found
    if control == PN595:
        count += MODES[PN595].frame
    part_i = np.round(noise * rng.standard_normal(count)).astype(np.int64)
    part_q = np.round(noise * rng.standard_normal(count)).astype(np.int64)
    values = [control, 3, 256, 2048, 1024]
    values[address] = value
    stimulus = make_cases.Stimulus()
    stimulus.words(make_cases.write_packet(0, values), 0)
    stimulus.samples(part_i, part_q, 15, first_cycle=8)
    return FsdModel().run(stimulus.events())


def test_zero_acq_threshold_acts_as_one():
    for control in (0, PN420, PN945):
        silent = threshold_run(control, 3, 0, 0.0)
        assert not silent.locks, "mode select %d locks on silence" % control

    # Weak noise already passes a bound of 1
    zero = threshold_run(0, 3, 0, 8.0)
    one = threshold_run(0, 3, 1, 8.0)
    assert zero.locks, "no lock on noise with ACQ_THRESHOLD 0"
    assert zero.locks == one.locks and zero.packets == one.packets


def test_zero_search_threshold_acts_as_one():
    silent = threshold_run(PN595, 4, 0, 0.0)
    assert not silent.locks, "lane search locks on silence"

    zero = threshold_run(PN595, 4, 0, 2.0)
    one = threshold_run(PN595, 4, 1, 2.0)
    assert zero.locks, "no lock on noise with SEARCH_THRESHOLD 0"
    assert zero.locks == one.locks and zero.packets == one.packets


# --------------------------------------------------------------------------
# Committed cases
# --------------------------------------------------------------------------

def read_hex(path_name):
    with open(path_name) as handle:
        return [int(line, 16) for line in handle
                if line.strip() and not line.startswith("//")]


def decode_stimulus(lines):
    events = []
    cycle = 0
    for line in lines:
        cycle += line >> 48
        kind = (line >> 40) & 0xFF
        value = line & 0xFFFFFF
        if kind == 0x01:
            part_i = ((value >> 12) ^ 0x800) - 0x800
            part_q = ((value & 0xFFF) ^ 0x800) - 0x800
            events.append((cycle, "sample", (part_i, part_q)))
            cycle += 1
        elif kind == 0x02:
            events.append((cycle, "word", value))
            cycle += 1
        elif kind == 0x03:
            events.append((cycle, "reset", value))
            cycle += value
        else:
            assert kind == 0xFF and line is lines[-1]
    return events


def test_committed_cases_match_model():
    root = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")
    names = sorted(os.listdir(root))
    assert names
    for name in names:
        folder = os.path.join(root, name)
        stimulus = read_hex(os.path.join(folder, "stim.hex"))
        body = read_hex(os.path.join(folder, "body.hex"))
        packets = read_hex(os.path.join(folder, "packets.hex"))
        counts = read_hex(os.path.join(folder, "counts.hex"))
        assert counts == [len(stimulus), len(body), len(packets)], name
        result = FsdModel().run(decode_stimulus(stimulus))
        expected = [((j & 0xFFFFFF) << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)
                    for j, i, q in result.body]
        assert body == expected, name
        assert packets == result.packets, name


# --------------------------------------------------------------------------
# Standalone run
# --------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
