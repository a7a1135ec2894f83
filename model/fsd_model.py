# ==========================================================================
# fsd_model.py
# Bit-exact reference model of FACADE-FSD
# ==========================================================================

import numpy as np

# --------------------------------------------------------------------------
# Block constants
# --------------------------------------------------------------------------

OUTPUT_DELAY     = 5000
OUTPUT_LAG       = 4
PACKET_GAP_LIMIT = 64
SEARCH_WINDOW    = 64
SEARCH_PERIOD    = 48
PRECURSOR_RANGE  = 64
PRECURSOR_SLOTS  = 8
LOOK_BACK_REACH  = 431
SI_FIRST         = 4
SI_LENGTH        = 32
SI_DELAY         = 37
RESET_RELEASE    = 2

# Lane count of the design, the default of the top parameter LANES
DESIGN_LANES     = 12

PN420 = 1
PN595 = 2
PN945 = 3

REGISTERS = {
    0x00: ("control",          0x7),
    0x01: ("passes",           0x7),
    0x02: ("tap_threshold",    0x1FFFF),
    0x03: ("acq_threshold",    0xFFFFFF),
    0x04: ("search_threshold", 0x1FFFF),
}

PACKET_WRITE   = 1
PACKET_STATUS  = 2
PACKET_RESTART = 3

EQ_DESCRIPTOR  = 1
EQ_TAPS        = 2
EQ_SYSTEM      = 3
EQ_STATUS      = 4


def pass_limit(lanes):
    if lanes < 16:
        return 2
    if lanes < 24:
        return 3
    return 4


def look_back_sweeps(lanes):
    return -(-LOOK_BACK_REACH // lanes)


def reset_registers(lanes):
    return {
        "control":          0,
        "passes":           pass_limit(lanes),
        "tap_threshold":    256,
        "acq_threshold":    2048,
        "search_threshold": 1024,
    }


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def rnd(x, shift):
    if shift == 0:
        return x
    half = 1 << (shift - 1)
    if isinstance(x, np.ndarray):
        return np.sign(x) * ((np.abs(x) + half) >> shift)
    x = int(x)
    sign = (x > 0) - (x < 0)
    return sign * ((abs(x) + half) >> shift)


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


# --------------------------------------------------------------------------
# Modes and sequences
# --------------------------------------------------------------------------

def m_sequence(degree, feedback, count):
    stages = [1] * (degree + 1)
    bits = []
    for _ in range(count):
        bits.append(stages[degree])
        bit = 0
        for stage in feedback:
            bit ^= stages[stage]
        stages[2:] = stages[1:-1]
        stages[1] = bit
    return bits


class Mode:
    def __init__(self, code, name, length, pre, nc, post, frame, window,
                 scale, degree, feedback):
        self.code = code
        self.name = name
        self.length = length
        self.pre = pre
        self.nc = nc
        self.post = post
        self.frame = frame
        self.window = window
        self.scale = scale
        self.degree = degree
        self.feedback = feedback
        self.cyclic = code != PN595
        # The cyclic modes correlate the last Nc samples of the header, which
        # holds an echo in full up to lag N - Nc.
        if self.cyclic:
            self.base = length - nc
            self.last = length - 1
        else:
            self.base = 0
            self.last = nc + window - 2
        # A header is decided one strobe before the next header's last
        # correlated sample, the peak of that header's acquisition metric, so
        # that a block unlocked by the decision can still acquire it.
        self.decision = self.last - 1
        bits = m_sequence(degree, feedback, nc)
        self.chips = np.array([1 - 2 * bit for bit in bits], dtype=np.int64)
        positions = np.arange(length)
        if self.cyclic:
            self.header = self.chips[(positions - pre) % nc]
        else:
            self.header = self.chips[positions]
        self._matrix = None

    def correlation_matrix(self):
        if self._matrix is None:
            if self.cyclic:
                rows = np.arange(self.nc)[:, None]
                lags = np.arange(self.window)[None, :]
                self._matrix = self.chips[(rows + self.base - self.pre - lags) % self.nc]
            else:
                lags = np.arange(self.window)[:, None]
                rows = np.arange(self.nc)[None, :]
                self._matrix = lags + rows
        return self._matrix


#                 code   name     N    Pre  Nc   Post F     L    K     m   feedback
MODES = {
    PN420: Mode(PN420, "PN420", 420, 82,  255, 83,  4200, 255, 4112, 8,  (8, 6, 5, 1)),
    PN595: Mode(PN595, "PN595", 595, 0,   595, 0,   4375, 432, 1762, 10, (10, 3)),
    PN945: Mode(PN945, "PN945", 945, 217, 511, 217, 4725, 511, 2052, 9,  (9, 4)),
}


# --------------------------------------------------------------------------
# Acquisition metric
# --------------------------------------------------------------------------

def acquisition_metric(part_i, part_q, lag, window, fast=True):
    if fast:
        count = len(part_i)
        late_i = np.zeros(count, dtype=np.int64)
        late_q = np.zeros(count, dtype=np.int64)
        late_i[lag:] = part_i[:count - lag]
        late_q[lag:] = part_q[:count - lag]
        product_i = part_i * late_i + part_q * late_q
        product_q = part_q * late_i - part_i * late_q
        sum_i = np.cumsum(product_i)
        sum_q = np.cumsum(product_q)
        sum_i[window:] -= sum_i[:count - window].copy()
        sum_q[window:] -= sum_q[:count - window].copy()
        return (np.abs(sum_i) + np.abs(sum_q)) >> 10

    values = [int(v) for v in part_i], [int(v) for v in part_q]
    products = []
    total_i = 0
    total_q = 0
    metric = []
    for n in range(len(values[0])):
        a_i, a_q = values[0][n], values[1][n]
        if n >= lag:
            b_i, b_q = values[0][n - lag], values[1][n - lag]
        else:
            b_i, b_q = 0, 0
        products.append((a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q))
        total_i += products[n][0]
        total_q += products[n][1]
        if n >= window:
            total_i -= products[n - window][0]
            total_q -= products[n - window][1]
        metric.append((abs(total_i) + abs(total_q)) >> 10)
    return np.array(metric, dtype=np.int64)


# --------------------------------------------------------------------------
# Channel estimation passes
# --------------------------------------------------------------------------

def correlate(mode, residual, fast=True):
    if fast:
        if mode.cyclic:
            segment = residual[mode.base:mode.base + mode.nc]
            return segment @ mode.correlation_matrix()
        return residual[mode.correlation_matrix()] @ mode.chips
    chips = [int(c) for c in mode.chips]
    values = [int(v) for v in residual]
    result = []
    for lag in range(mode.window):
        total = 0
        for n in range(mode.nc):
            if mode.cyclic:
                total += values[mode.base + n] * chips[(mode.base + n - mode.pre - lag) % mode.nc]
            else:
                total += values[n + lag] * chips[n]
        result.append(total)
    return np.array(result, dtype=np.int64)


def rebuild(mode, taps, fast=True):
    span = mode.length + mode.window
    if fast:
        full = np.convolve(taps, mode.header)
        result = np.zeros(span, dtype=np.int64)
        result[:len(full)] = full
        return sat(result, 16)
    header = [int(c) for c in mode.header]
    kept = [(lag, int(value)) for lag, value in enumerate(taps) if value]
    result = []
    for position in range(span):
        total = 0
        for lag, value in kept:
            if 0 <= position - lag < mode.length:
                total += value * header[position - lag]
        result.append(sat(total, 16))
    return np.array(result, dtype=np.int64)


def normalize(mode, lane_result):
    return sat(rnd(lane_result * mode.scale, 16), 16)


class HeaderResult:
    def __init__(self):
        self.taps_i = None
        self.taps_q = None
        self.kept = []
        self.tail_i = None
        self.tail_q = None
        self.peak_lag = 0
        self.peak_magnitude = 0
        self.pass_kept = []
        self.shift = 0
        self.saturated_taps = 0
        self.saturated_rebuild = 0


# A lag in the last PRECURSOR_RANGE lags of a cyclic window is a path ahead
# of the header start, wrapped by the cyclic correlation. It is read from
# the last estimate ahead of the lane limit, and it must reach half the
# largest magnitude of the whole window, so that noise or a weak echo near
# the top of the window cannot move a lock on the first path. Lags arrive
# in increasing order, and only a lag of the range that reaches the
# threshold and exceeds every earlier such lag can be the first to pass,
# so those are held, a held lag is let go once the running maximum exceeds
# twice its magnitude, and at most PRECURSOR_SLOTS are held at once.
def precursor_shift(mode, magnitude, threshold):
    first = mode.nc - PRECURSOR_RANGE
    largest = 0
    record = 0
    held = []
    for lag in range(mode.window):
        value = int(magnitude[lag])
        largest = max(largest, value)
        if lag >= first and value >= threshold and value > record:
            record = value
            held = [(kept, size) for kept, size in held if 2 * size >= largest]
            if len(held) < PRECURSOR_SLOTS:
                held.append((lag, value))
    held = [(kept, size) for kept, size in held if 2 * size >= largest]
    return mode.nc - held[0][0] if held else 0


def run_passes(mode, samples_i, samples_q, passes, tap_threshold, lanes,
               fast=True):
    length = mode.length
    window = mode.window
    taps_i = np.zeros(window, dtype=np.int64)
    taps_q = np.zeros(window, dtype=np.int64)
    build_i = np.zeros(length + window, dtype=np.int64)
    build_q = np.zeros(length + window, dtype=np.int64)
    result = HeaderResult()

    for _ in range(passes):

        # residual: the header rebuild and the tail of the previous pass are
        # both subtracted, so an echo that reaches past the header cancels
        residual_i = samples_i.copy()
        residual_q = samples_q.copy()
        span = min(length + window, len(samples_i))
        residual_i[:span] = sat(samples_i[:span] - rnd(build_i[:span], 4), 12)
        residual_q[:span] = sat(samples_q[:span] - rnd(build_q[:span], 4), 12)

        # correlation and normalization
        update_i = normalize(mode, correlate(mode, residual_i, fast))
        update_q = normalize(mode, correlate(mode, residual_q, fast))
        raw_i = taps_i + update_i
        raw_q = taps_q + update_q
        estimate_i = sat(raw_i, 16)
        estimate_q = sat(raw_q, 16)
        result.saturated_taps += int(np.count_nonzero(raw_i != estimate_i))
        result.saturated_taps += int(np.count_nonzero(raw_q != estimate_q))

        # thresholding
        magnitude = np.abs(estimate_i) + np.abs(estimate_q)
        kept = np.flatnonzero(magnitude >= tap_threshold)[:lanes]
        taps_i = np.zeros(window, dtype=np.int64)
        taps_q = np.zeros(window, dtype=np.int64)
        taps_i[kept] = estimate_i[kept]
        taps_q[kept] = estimate_q[kept]
        result.pass_kept.append(len(kept))

        # rebuild
        build_i = rebuild(mode, taps_i, fast)
        build_q = rebuild(mode, taps_q, fast)
        full_i = np.convolve(taps_i, mode.header)
        full_q = np.convolve(taps_q, mode.header)
        result.saturated_rebuild += int(np.count_nonzero(np.abs(full_i) > 32767))
        result.saturated_rebuild += int(np.count_nonzero(np.abs(full_q) > 32767))

    result.taps_i = taps_i
    result.taps_q = taps_q
    result.kept = [int(lag) for lag in kept]

    if mode.cyclic:
        result.shift = precursor_shift(mode, magnitude, tap_threshold)

    result.tail_i = build_i[length:length + window].copy()
    result.tail_q = build_q[length:length + window].copy()
    if result.kept:
        magnitude = np.abs(taps_i[kept]) + np.abs(taps_q[kept])
        best = int(np.argmax(magnitude))
        result.peak_lag = result.kept[best]
        result.peak_magnitude = int(magnitude[best])
    return result


# --------------------------------------------------------------------------
# System information
# --------------------------------------------------------------------------

def walsh_decode(values):
    best_index = None
    best_value = 0
    for index in range(SI_LENGTH):
        total = 0
        for position, value in enumerate(values):
            if bin(index & position).count("1") & 1:
                total -= value
            else:
                total += value
        if best_index is None or abs(total) > abs(best_value):
            best_index = index
            best_value = total
    codeword = best_index + (SI_LENGTH if best_value < 0 else 0)
    return codeword, abs(best_value)


# --------------------------------------------------------------------------
# Equalizer packet words
# --------------------------------------------------------------------------

def packet_header(kind, length, sequence):
    return (0xA5 << 24) | (kind << 20) | ((length & 0xFF) << 12) | (sequence & 0xFFF)


def tap_word(value_i, value_q):
    return ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)


# --------------------------------------------------------------------------
# Block model
# --------------------------------------------------------------------------

class Frame:
    def __init__(self, header, mode, sequence, half, passes, threshold,
                 single_carrier, start):
        self.header = header
        self.mode = mode
        self.sequence = sequence
        self.half = half
        self.passes = passes
        self.threshold = threshold
        self.single_carrier = single_carrier
        self.start = start
        self.result = None
        self.outcome = "running"
        self.system_values = []
        self.codeword = None
        self.metric = None


class ModelResult:
    def __init__(self):
        self.body = []
        self.packets = []
        self.packet_log = []
        self.headers = []
        self.locks = []
        self.hazards = []
        self.accepted_samples = 0
        self.sample_events = 0
        self.drain_cycle = 0
        self.output_saturations = 0


class FsdModel:
    def __init__(self, lanes=DESIGN_LANES, fast=True):
        self.lanes = lanes
        self.fast = fast
        self.pass_limit = pass_limit(lanes)

    # ----------------------------------------------------------------------
    # Entry
    # ----------------------------------------------------------------------

    def run(self, events):
        self.out = ModelResult()
        self.link_free = 0
        self.last_strobe = -1000
        self._prepare_epochs(events)
        self._reset_state(0)
        epoch = 0
        for cycle, kind, payload in events:
            if kind == "reset":
                self._check_quiet(cycle)
                epoch += 1
                self._reset_state(cycle + payload + RESET_RELEASE)
                self.epoch = self.epochs[epoch]
                continue
            if kind == "end":
                continue
            if kind == "sample":
                self.out.sample_events += 1
                if cycle >= self.accept_from:
                    self._strobe(cycle, self.out.sample_events - 1)
                continue
            if kind == "word" and cycle >= self.accept_from:
                self._packet_word(cycle, payload)
        self.out.drain_cycle = max(self.link_free, self.last_strobe + OUTPUT_LAG)
        return self.out

    def _prepare_epochs(self, events):
        self.epochs = []
        accept_from = 0
        current = []
        for cycle, kind, payload in events:
            if kind == "reset":
                self.epochs.append(self._make_epoch(current))
                current = []
                accept_from = cycle + payload + RESET_RELEASE
            elif kind == "sample" and cycle >= accept_from:
                current.append(payload)
        self.epochs.append(self._make_epoch(current))
        self.epoch = self.epochs[0]

    def _make_epoch(self, samples):
        part_i = np.array([s[0] for s in samples], dtype=np.int64)
        part_q = np.array([s[1] for s in samples], dtype=np.int64)
        epoch = {"i": part_i, "q": part_q, "metric": {}}
        for code in (PN420, PN945):
            mode = MODES[code]
            epoch["metric"][code] = acquisition_metric(
                part_i, part_q, mode.nc, mode.length - mode.nc, self.fast)
        return epoch

    def _reset_state(self, accept_from):
        self.accept_from = accept_from
        self.count = 0
        self.shadow = reset_registers(self.lanes)
        self.working = dict(self.shadow)
        self.corrupt = 0
        self.unknown = 0
        self.truncated = 0
        self.packet = None
        self.last_word = 0
        self.completed = []
        self.locked = False
        self.lock_mode = 0
        self.frame = None
        self.search = None
        self.eligible_from = 0
        self.decided = 0
        self.tap_valid = [False, False]
        self.tap_contents = [None, None]
        self.queue = []

    def _check_quiet(self, cycle):
        # The model does not time the equalizer link, so a reset must find it
        # drained and every completed packet already in effect.
        if self.completed or self.packet is not None:
            self.out.hazards.append(
                "cycle %d: reset with a packet not yet in effect" % cycle)
        if self.link_free + 8 > cycle:
            self.out.hazards.append(
                "cycle %d: reset before the equalizer link drained" % cycle)
        if self.last_strobe + OUTPUT_LAG + 4 > cycle:
            self.out.hazards.append(
                "cycle %d: reset before the last body sample left" % cycle)

    # ----------------------------------------------------------------------
    # Configuration packets
    # ----------------------------------------------------------------------

    def _packet_word(self, cycle, word):
        word &= 0xFFFFFF

        # gap counts the idle cycles strictly between two words
        if self.packet is not None and cycle - self.last_word - 1 > PACKET_GAP_LIMIT:
            self.truncated = min(self.truncated + 1, 255)
            self.packet = None
        self.last_word = cycle

        if self.packet is None:
            if (word >> 16) != 0xC5:
                self.corrupt = min(self.corrupt + 1, 255)
                return
            self.packet = {
                "type": (word >> 12) & 0xF,
                "length": (word >> 8) & 0xF,
                "address": word & 0xFF,
                "payload": [],
                "check": word,
            }
            return

        packet = self.packet
        if len(packet["payload"]) < packet["length"]:
            packet["payload"].append(word)
            packet["check"] ^= word
            return

        self.packet = None
        if word != packet["check"]:
            self.corrupt = min(self.corrupt + 1, 255)
        elif packet["type"] not in (PACKET_WRITE, PACKET_STATUS, PACKET_RESTART):
            self.unknown = min(self.unknown + 1, 255)
        else:
            self.completed.append(packet)

    def _apply_packets(self):
        restart = False
        status = False
        for packet in self.completed:
            if packet["type"] == PACKET_WRITE:
                for offset, value in enumerate(packet["payload"]):
                    address = packet["address"] + offset
                    if address in REGISTERS:
                        name, mask = REGISTERS[address]
                        self.shadow[name] = value & mask
            elif packet["type"] == PACKET_STATUS:
                status = True
            else:
                restart = True
        self.completed = []
        return restart, status

    # ----------------------------------------------------------------------
    # Sample strobe
    # ----------------------------------------------------------------------

    def _strobe(self, cycle, event_index):
        k = self.count
        self.count += 1
        self.out.accepted_samples += 1
        self.last_strobe = cycle
        start = None

        # packets completed before this strobe
        restart, status = self._apply_packets()
        if restart:
            self._unlock(k)

        # header decision
        frame = self.frame
        if self.locked and frame is not None:
            mode = MODES[frame.mode]
            if k == frame.header + mode.frame + mode.decision:
                start = self._decide(k)

        # working set
        if not self.locked or start is not None:
            previous = self.working["control"] & 3
            self.working = dict(self.shadow)
            if (self.working["control"] & 3) != previous:
                self._unlock(k)
                start = None

        # acquisition
        if not self.locked:
            start = self._acquire(k)

        # passes
        if start is not None:
            self._start_passes(k, start)

        # equalizer link
        self._frame_packets(k, cycle)
        if status:
            self._status_packet(k, cycle)
        self._body_output(k, cycle, event_index)

    def _unlock(self, k):
        if self.locked and self.frame is not None:
            self.frame.outcome = "abandoned"
        self.locked = False
        self.lock_mode = 0
        self.frame = None
        self.search = None
        self.eligible_from = k + 1

    def _decide(self, k):
        frame = self.frame
        mode = MODES[frame.mode]
        self.decided += 1

        # A pre-cursor means the lock landed on a later path. The frame is
        # dropped and the next header is expected at the first path's start.
        if frame.result.kept and frame.result.shift:
            frame.outcome = "realigned"
            self.frame = None
            return frame.header + mode.frame - frame.result.shift
        if frame.result.kept:
            frame.outcome = "kept"
            self.tap_valid[frame.half] = True
            self._queue_frame(k, frame)
            self.frame = None
            return frame.header + mode.frame
        frame.outcome = "lost lock"
        self.locked = False
        self.lock_mode = 0
        self.frame = None
        self.eligible_from = k + 1
        return None

    def _queue_frame(self, k, frame):
        mode = MODES[frame.mode]
        self.queue = [entry for entry in self.queue
                      if k - OUTPUT_DELAY < entry.header + MODES[entry.mode].frame]
        if self.queue:
            last = self.queue[-1]
            if frame.header + mode.length < last.header + MODES[last.mode].frame:
                self.out.hazards.append(
                    "sample %d: body of frame %d overlaps frame %d"
                    % (k, frame.header, last.header))
        self.queue.append(frame)
        if len(self.queue) > 2:
            self.out.hazards.append("sample %d: descriptor queue over two" % k)

    # ----------------------------------------------------------------------
    # Acquisition
    # ----------------------------------------------------------------------

    def _acquire(self, k):
        search = self.search
        if search is not None:
            if search["mode"] == PN595:
                # The look-back ends before the first path's next header,
                # and the block locks there, so its passes start at h + C
                if search["done"]:
                    if k == search["header"] + MODES[PN595].frame:
                        return self._lock(k, PN595, k, search["magnitude"])
                elif k == search["next"]:
                    self._look_back()
                    search["next"] = k + SEARCH_PERIOD
                return None
            # The search ends SEARCH_WINDOW - 1 samples after its largest
            # metric, so a crossing early on the ramp still reaches the peak
            if k < search["position"] + SEARCH_WINDOW:
                value = int(self.epoch["metric"][search["mode"]][k])
                if value > search["best"]:
                    search["best"] = value
                    search["position"] = k
            if k == search["position"] + SEARCH_WINDOW + 1:
                mode = MODES[search["mode"]]
                return self._lock(k, search["mode"],
                                  search["position"] - mode.length + 1,
                                  search["best"])
            return None

        # One search runs at a time, and PN945 is tried first
        if k < self.eligible_from:
            return None
        select = self.working["control"] & 3
        threshold = max(self.working["acq_threshold"], 1)
        for code, allowed in ((PN945, (0, 3)), (PN420, (0, 1))):
            mode = MODES[code]
            if select not in allowed or k < mode.length - 1:
                continue
            value = int(self.epoch["metric"][code][k])
            if value >= threshold:
                self.search = {"mode": code, "first": k, "best": value,
                               "position": k}
                return None
        if select == 2 and k % SEARCH_PERIOD == SEARCH_PERIOD - 1:
            self._lane_search(k)
        return None

    def _candidate(self, candidate):
        mode = MODES[PN595]
        stop = candidate + mode.nc
        value_i = normalize(mode, int(self.epoch["i"][candidate:stop] @ mode.chips))
        value_q = normalize(mode, int(self.epoch["q"][candidate:stop] @ mode.chips))
        return abs(value_i) + abs(value_q)

    def _lane_search(self, k):
        mode = MODES[PN595]
        first = k - (mode.nc - 1) - (self.lanes - 1)
        best = -1
        best_header = None
        for lane in range(self.lanes):
            candidate = first + lane
            if candidate < 0:
                continue
            magnitude = self._candidate(candidate)
            if magnitude > best:
                best = magnitude
                best_header = candidate
        if best_header is not None and best >= max(self.working["search_threshold"], 1):
            self.search = {"mode": PN595, "next": k + SEARCH_PERIOD,
                           "chosen": best_header, "sweep": 0, "done": False,
                           "header": best_header, "magnitude": best}

    # The chosen candidate can be a post-echo of a path up to L - 1
    # samples earlier. One sweep of LANES candidates runs at each search
    # strobe, from the earliest, up to the sweep that finds a candidate
    # passing the threshold, or the last.
    def _look_back(self):
        search = self.search
        sweeps = look_back_sweeps(self.lanes)
        first = search["chosen"] - (sweeps - search["sweep"]) * self.lanes
        search["sweep"] += 1
        search["done"] = search["sweep"] == sweeps
        for candidate in range(first, first + self.lanes):
            if candidate < 0:
                continue
            magnitude = self._candidate(candidate)
            if magnitude >= max(self.working["search_threshold"], 1):
                search["header"] = candidate
                search["magnitude"] = magnitude
                search["done"] = True
                return

    def _lock(self, k, code, header, metric):
        self.out.locks.append({"sample": k, "mode": MODES[code].name,
                               "header": header, "metric": metric})
        self.locked = True
        self.lock_mode = code
        self.search = None
        return header

    # ----------------------------------------------------------------------
    # Passes
    # ----------------------------------------------------------------------

    def _start_passes(self, k, header):
        # A header takes its number and halves from the count of decided
        # headers, so a header abandoned by a restart hands both to the next.
        mode = MODES[self.lock_mode]
        sequence = self.decided
        half = sequence & 1
        passes = min(max(self.working["passes"], 1), self.pass_limit)
        frame = Frame(header, self.lock_mode, sequence, half, passes,
                      max(self.working["tap_threshold"], 1),
                      (self.working["control"] >> 2) & 1, k)

        for entry in self.queue:
            entry_mode = MODES[entry.mode]
            last_read = entry.header + entry_mode.length + entry_mode.window - 1 \
                + OUTPUT_DELAY - 1
            if entry.half == half and last_read >= k:
                self.out.hazards.append(
                    "sample %d: passes of %d overwrite the tail of frame %d"
                    % (k, header, entry.header))

        self.tap_valid[half] = False
        stop = header + mode.last + 1
        if stop <= len(self.epoch["i"]):
            frame.result = run_passes(
                mode, self.epoch["i"][header:stop], self.epoch["q"][header:stop],
                passes, frame.threshold, self.lanes, self.fast)
            self.tap_contents[half] = frame.result
        self.frame = frame
        self.out.headers.append(frame)

    # ----------------------------------------------------------------------
    # Output
    # ----------------------------------------------------------------------

    def _send(self, k, cycle, words, name):
        self.out.packets.extend(words)
        self.out.packet_log.append((k, name, list(words)))

        # Rough drain time, used only to place resets and the end of a case
        begin = max(self.link_free, cycle + 8)
        self.link_free = begin + len(words) + len(words) // 14 + 1

    def _frame_packets(self, k, cycle):
        for frame in self.queue:
            mode = MODES[frame.mode]
            body = frame.header + mode.length + OUTPUT_DELAY
            if k == body:
                result = frame.result
                words = [packet_header(EQ_DESCRIPTOR, 3, frame.sequence),
                         (frame.passes << 26) | (frame.mode << 24)
                         | (frame.header & 0xFFFFFF),
                         (len(result.kept) << 16) | result.peak_lag,
                         (frame.half << 18) | (frame.single_carrier << 17)
                         | result.peak_magnitude]
                self._send(k, cycle, words, "descriptor %d" % frame.sequence)
                taps = []
                stored = self.tap_contents[frame.half]
                if self.tap_valid[frame.half]:
                    for lag in stored.kept:
                        taps.append(lag)
                        taps.append(tap_word(int(stored.taps_i[lag]),
                                             int(stored.taps_q[lag])))
                words = [packet_header(EQ_TAPS, len(taps), frame.sequence)] + taps
                self._send(k, cycle, words, "taps %d" % frame.sequence)
            if frame.single_carrier and k == body + SI_DELAY:
                codeword, metric = walsh_decode(frame.system_values)
                frame.codeword = codeword
                frame.metric = metric
                words = [packet_header(EQ_SYSTEM, 1, frame.sequence),
                         (metric << 8) | codeword]
                self._send(k, cycle, words, "system %d" % frame.sequence)

    def _status_packet(self, k, cycle):
        locked = 1 if self.locked else 0
        words = [packet_header(EQ_STATUS, 4, 0),
                 (locked << 2) | self.lock_mode,
                 (self.truncated << 16) | (self.unknown << 8) | self.corrupt,
                 (k + 1) & 0xFFFFFF,
                 0]
        self._send(k, cycle, words, "status")

    def _body_output(self, k, cycle, event_index):
        sample = k - OUTPUT_DELAY
        if sample < 0:
            return
        while self.queue and sample >= self.queue[0].header + MODES[self.queue[0].mode].frame:
            self.queue.pop(0)
        for frame in self.queue:
            mode = MODES[frame.mode]
            offset = sample - frame.header - mode.length
            if offset < 0 or sample >= frame.header + mode.frame:
                continue
            value_i = 16 * int(self.epoch["i"][sample])
            value_q = 16 * int(self.epoch["q"][sample])
            if offset < mode.window:
                tail = frame.result
                raw_i = value_i - int(tail.tail_i[offset])
                raw_q = value_q - int(tail.tail_q[offset])
                value_i = sat(raw_i, 16)
                value_q = sat(raw_q, 16)
                if raw_i != value_i or raw_q != value_q:
                    self.out.output_saturations += 1
            if SI_FIRST <= offset < SI_FIRST + SI_LENGTH:
                frame.system_values.append(value_i + value_q)
            self.out.body.append((event_index, value_i, value_q))
            return
