"""Bit-exact reference model of the RFI excision stage (python3 model/rfi_model.py tests/cases/NAME re-checks a case)."""

import math
import os
import sys

SLOTS = 4
FRAME_POINTS = 512
DETECTOR_BINS = 512
SYMBOL_BINS = 2048
WINDOW_TONES = 64
ACQUISITION_OFFSETS = (0, 1, -1, 2, -2, 3, -3, 4)
CENTRE_PROBES = (-2, -1, 0, 1, 2)

# Commit window of the slot table after frm_done, with the margin that cases keep from it
COMMIT_MIN = 4500
COMMIT_MAX = 5100
PLACEMENT_MARGIN = 200
LATENCY_LIMIT = 2600

# Register reset values
DET_CFG_RESET = 0x0443A003
LOOP_CFG_RESET = 0x00000800
ERASE_CFG_RESET = 0x00040010


# Arithmetic

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


def bitrev9(k):
    result = 0
    for bit in range(9):
        result = (result << 1) | ((k >> bit) & 1)
    return result


# Constant tables

def window_table():
    half = [round_half_away(32767 * math.sin(math.pi * (i + 0.5) / 1024) ** 2) for i in range(512)]
    return half + half[::-1]


def twiddle_table():
    return [(round_half_away(32767 * math.cos(2 * math.pi * m / 512)),
             -round_half_away(32767 * math.sin(2 * math.pi * m / 512))) for m in range(256)]


def split_table():
    return [(round_half_away(32767 * math.cos(math.pi * k / 512)),
             round_half_away(32767 * math.sin(math.pi * k / 512))) for k in range(512)]


def sinc(t):
    if t == 0:
        return 1.0
    return math.sin(math.pi * t) / (math.pi * t)


def kernel_table():
    return [(round_half_away(32767 * sinc(offset - 32 - 0.5)), 0) for offset in range(WINDOW_TONES)]


WINDOW = window_table()
TWIDDLE = twiddle_table()
SPLIT = split_table()
KERNEL = kernel_table()


def kernel(x, centre):
    offset = x - centre + 32
    if 0 <= offset <= 63:
        return KERNEL[offset]
    return (0, 0)


# Window and overlap

def window_point(frame_samples, n):
    zr = sat16(rnd(frame_samples[2 * n] * WINDOW[2 * n], 15))
    zi = sat16(rnd(frame_samples[2 * n + 1] * WINDOW[2 * n + 1], 15))
    return (zr, zi)


def window_frame(frame_samples):
    assert len(frame_samples) == 1024
    return [window_point(frame_samples, n) for n in range(FRAME_POINTS)]


# FFT engine

def fft512_stages(points):
    """Returns the array after each of the nine stages, in the engine's index order."""
    a = list(points)
    stages = []
    for stage in range(1, 10):
        span = 512 >> stage
        b = list(a)
        for i in range(512):
            if i & span:
                continue
            x = a[i]
            y = a[i + span]
            m = (i % span) << (stage - 1)
            b[i] = (sat16(rnd(x[0] + y[0], 1)), sat16(rnd(x[1] + y[1], 1)))
            d = (x[0] - y[0], x[1] - y[1])
            p = cmul(d, TWIDDLE[m])
            b[i + span] = (sat16(rnd(p[0], 16)), sat16(rnd(p[1], 16)))
        a = b
        stages.append(a)
    return stages


def fft512(points):
    last = fft512_stages(points)[-1]
    return [last[bitrev9(k)] for k in range(FRAME_POINTS)]


# Split and power

def split_bin(z, k):
    zk = z[k]
    zm = z[(512 - k) % 512]
    s = (zk[0] + zm[0], zk[1] - zm[1])
    d = (zk[0] - zm[0], zk[1] + zm[1])
    c, sn = SPLIT[k]
    t = (c * d[0] + sn * d[1], c * d[1] - sn * d[0])
    tq = (rnd(t[0], 15), rnd(t[1], 15))
    x = (sat16(rnd(s[0] + tq[1], 1)), sat16(rnd(s[1] - tq[0], 1)))
    p = x[0] * x[0] + x[1] * x[1]
    p24 = min(p >> 7, (1 << 24) - 1)
    return x, p24


def split_power(z):
    bins = []
    powers = []
    for k in range(DETECTOR_BINS):
        x, p24 = split_bin(z, k)
        bins.append(x)
        powers.append(p24)
    return bins, powers


# Configuration

class Config:
    """Register file contents as the core applies them."""

    def __init__(self):
        self.exc_en = 0
        self.det_en = 0
        self.det_cfg = DET_CFG_RESET
        self.loop_cfg = LOOP_CFG_RESET
        self.erase_cfg = ERASE_CFG_RESET
        self.quiet = [0, 0, 0, 0]

    @property
    def avg_shift(self):
        return self.det_cfg & 0x7

    @property
    def thresh(self):
        return (self.det_cfg >> 8) & 0xFF

    @property
    def persist(self):
        return (self.det_cfg >> 16) & 0xF

    @property
    def release(self):
        return (self.det_cfg >> 20) & 0xF

    @property
    def min_power(self):
        return (self.det_cfg >> 24) & 0xFF

    @property
    def mu_a_shift(self):
        return self.loop_cfg & 0xF

    @property
    def mu_w_shift(self):
        return (self.loop_cfg >> 4) & 0xF

    @property
    def k(self):
        return (self.loop_cfg >> 8) & 0x7F

    @property
    def err_thresh(self):
        return self.erase_cfg & 0xFFFF

    @property
    def erase_age(self):
        return (self.erase_cfg >> 16) & 0xFF

    @property
    def quiet_bands(self):
        bands = []
        for word in self.quiet:
            if word >> 31:
                bands.append((word & 0xFFF, (word >> 16) & 0xFFF))
        return bands

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.quiet = list(self.quiet)
        return other


class Registers:
    """APB writes as seen by the core once every transfer has been applied."""

    def __init__(self):
        self.config = Config()
        self.table = [None] * 512
        self.table_address = 0

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x000:
            self.config.exc_en = data & 1
            self.config.det_en = (data >> 1) & 1
        elif address == 0x004:
            self.config.det_cfg = data & 0xFFFFFF07
        elif address == 0x008:
            self.config.loop_cfg = data & 0x00007FFF
        elif address == 0x00C:
            self.config.erase_cfg = data & 0x00FFFFFF
        elif 0x010 <= address <= 0x01C:
            self.config.quiet[(address - 0x010) >> 2] = data & 0x8FFF0FFF
        elif address == 0x080:
            self.table_address = data & 0x1FF
        elif address == 0x084:
            self.table[self.table_address] = data & 0xFFFF
            self.table_address = (self.table_address + 1) & 0x1FF
        elif address == 0x088:
            if data & 1:
                self.table_address = (self.table_address + 1) & 0x1FF
        else:
            raise ValueError("write to 0x%03x has no register" % address)

    def bits(self):
        """Bit load per tone, None where the table word was never written."""
        loads = []
        for x in range(SYMBOL_BINS):
            word = self.table[x >> 2]
            loads.append(None if word is None else (word >> (4 * (x & 3))) & 0xF)
        return loads


def bits_to_words(loads):
    words = []
    for address in range(512):
        word = 0
        for j in range(4):
            word |= (loads[4 * address + j] & 0xF) << (4 * j)
        words.append(word)
    return words


# Tone detector

class Detector:
    def __init__(self, slots=SLOTS):
        self.slots = slots
        self.average = [0] * DETECTOR_BINS
        self.count = [0] * DETECTOR_BINS
        self.active = [False] * slots
        self.bin = [0] * slots
        self.miss = [0] * slots
        self.gen = [0] * slots
        self.candidates = []
        self.powers = None

    def table(self):
        return tuple((self.active[s], self.bin[s], self.gen[s]) for s in range(self.slots))

    def history(self):
        """History words as the table port returns them: c[k] in bits 31:24, a[k] in bits 23:0."""
        return [(self.count[k] << 24) | self.average[k] for k in range(DETECTOR_BINS)]

    def judge(self, config):
        """Pass B: persistence counts and the candidate list from the current averages."""
        a = self.average
        persist = max(config.persist, 1)
        candidates = []
        for k in range(1, DETECTOR_BINS - 1):
            sides = []
            if k >= 12:
                sides.append(sum(a[k - j] for j in range(4, 13)))
            if k <= DETECTOR_BINS - 13:
                sides.append(sum(a[k + j] for j in range(4, 13)))
            floor = 2 * min(sides)
            peak = a[k] > a[k - 1] and a[k] >= a[k + 1]
            level = 288 * a[k] > config.thresh * floor and a[k] > 16 * config.min_power
            if peak and level:
                self.count[k] = min(self.count[k] + 1, 255)
                if self.count[k] >= persist:
                    candidates.append(k)
            else:
                self.count[k] = 0
        self.candidates = candidates

    def frame(self, z, config):
        """Runs one accepted frame and returns True when the table changed."""
        _, powers = split_power(z)
        return self.frame_powers(powers, config)

    def frame_powers(self, powers, config):
        """The frame from its bin powers p24."""
        self.powers = powers

        shift = config.avg_shift or 1
        for k in range(DETECTOR_BINS):
            old = self.average[k]
            self.average[k] = old + ((powers[k] - old) >> shift)

        self.judge(config)
        a = self.average
        candidates = self.candidates

        before = self.table()
        release = max(config.release, 1)
        for s in range(self.slots):
            if not self.active[s]:
                continue
            if any(self.bin[s] - 1 <= k <= self.bin[s] + 1 for k in candidates):
                self.miss[s] = 0
            else:
                self.miss[s] += 1
                if self.miss[s] >= release:
                    self.active[s] = False

        held = [b for (act, b, _) in before if act]
        new = [k for k in candidates if all(abs(k - b) >= 2 for b in held)]
        new.sort(key=lambda k: (-a[k], k))
        free = [s for s in range(self.slots) if not self.active[s]]
        for s, k in zip(free, new):
            self.active[s] = True
            self.bin[s] = k
            self.miss[s] = 0
            self.gen[s] ^= 1

        after = self.table()
        return any(before[s][0] != after[s][0] or (after[s][0] and before[s][1] != after[s][1])
                   for s in range(self.slots))


# Excision and decision feedback

def level(value, bits):
    if bits == 0:
        return 0
    index = max(0, min((1 << bits) - 1, (value + 16384) >> (15 - bits)))
    return -16384 + (2 * index + 1) * (1 << (14 - bits))


def slice_point(z, b):
    return (level(z[0], (b + 1) // 2), level(z[1], b // 2))


def in_quiet(x, bands):
    return any(start <= x <= end for start, end in bands)


def window_start(centre):
    return max(0, min(SYMBOL_BINS - WINDOW_TONES, centre - 32))


def centre_error(y, b):
    if b is None:
        raise RuntimeError("a centre probe reads a tone with no bit load")
    d = slice_point(y, b) if b > 0 else (0, 0)
    return abs(sat16(y[0] - d[0])) + abs(sat16(y[1] - d[1]))


def centre_move(values, bits_table, kb):
    """Tone c of 4kb-2..4kb+1 with the largest m(c) + m(c+1), the lowest on a tie."""
    error = {}
    for offset in CENTRE_PROBES:
        x = 4 * kb + offset
        if 0 <= x < SYMBOL_BINS:
            error[x] = centre_error(values[x], bits_table[x])
    best = None
    for offset in CENTRE_PROBES[:-1]:
        x = 4 * kb + offset
        if x not in error:
            continue
        pair = error[x] + error.get(x + 1, 0)
        if best is None or pair > best[0]:
            best = (pair, x)
    return best[1]


class LoopConfig:
    def __init__(self, config):
        self.exc_en = config.exc_en
        self.mu_a_shift = config.mu_a_shift
        self.mu_w_shift = config.mu_w_shift
        self.k = max(2, min(64, config.k))
        self.err_thresh = config.err_thresh
        self.erase_age = config.erase_age
        self.quiet = config.quiet_bands


class Loop:
    def __init__(self, slots=SLOTS, descending=True):
        self.slots = slots
        self.descending = descending
        self.amplitude = [(0, 0)] * slots
        self.weights = [[None] * WINDOW_TONES for _ in range(slots)]
        self.trained = [False] * slots
        self.age = [0] * slots
        self.centre = [0] * slots
        self.erasing = [False] * slots
        self.esum = [0] * slots
        self.previous = tuple((False, 0, 0) for _ in range(slots))
        self.counter = 0
        self.trace = []

    def operation(self, s, y, w, b, update, weight_update, sweep, cfg):
        a = self.amplitude[s]
        p = cmul(w, a)
        z = (sat16(y[0] - rnd(p[0], 15)), sat16(y[1] - rnd(p[1], 15)))
        d = slice_point(z, b) if b > 0 else (0, 0)
        e = (sat16(z[0] - d[0]), sat16(z[1] - d[1]))
        w_new = w
        if update:
            q = cmul(e, conj(w))
            shift = 15 + cfg.mu_a_shift
            self.amplitude[s] = (sat16(a[0] + rnd(q[0], shift)), sat16(a[1] + rnd(q[1], shift)))
            if sweep:
                self.esum[s] += (e[0] >> 7) ** 2 + (e[1] >> 7) ** 2
                if weight_update:
                    r = cmul(e, conj(a))
                    shift = 15 + cfg.mu_w_shift
                    w_new = (sat16(w[0] + rnd(r[0], shift)), sat16(w[1] + rnd(r[1], shift)))
        return z, w_new

    def weight(self, s, x, ws):
        if self.trained[s]:
            w = self.weights[s][x - ws]
            if w is None:
                raise RuntimeError("slot %d reads an unwritten weight" % s)
            return w
        return kernel(x, self.centre[s])

    def symbol(self, y_bins, bits_table, cfg, slot_snapshot):
        """Processes one symbol and returns (corrected bins, erasure flags)."""
        values = list(y_bins)
        erasure = [False] * SYMBOL_BINS
        if not cfg.exc_en:
            return values, erasure

        weight_update = self.counter == 0
        new = []
        for s in range(self.slots):
            active, kb, gen = slot_snapshot[s]
            was_active, was_kb, was_gen = self.previous[s]
            fresh = active and (not was_active or was_gen != gen or was_kb != kb)
            new.append(fresh)
            if fresh:
                self.amplitude[s] = (0, 0)
                self.age[s] = 0
                self.trained[s] = False
                self.centre[s] = 4 * kb

        order = [s for s in range(self.slots) if slot_snapshot[s][0]]
        order.sort(key=lambda s: -self.centre[s] if self.descending else self.centre[s])

        record = {"weight_update": weight_update, "slots": []}
        for s in order:
            if new[s]:
                self.centre[s] = centre_move(values, bits_table, slot_snapshot[s][1])

            c = self.centre[s]
            ws = window_start(c)
            self.esum[s] = 0

            for offset in ACQUISITION_OFFSETS:
                x = c + offset
                if not ws <= x < ws + WINDOW_TONES:
                    continue
                b = bits_table[x]
                if b is None:
                    raise RuntimeError("tone %d has no bit load" % x)
                self.operation(s, values[x], self.weight(s, x, ws), b, True, False, False, cfg)

            for x in range(ws, ws + WINDOW_TONES):
                b = bits_table[x]
                if b is None:
                    raise RuntimeError("tone %d has no bit load" % x)
                update = b > 0 or in_quiet(x, cfg.quiet)
                w = self.weight(s, x, ws)
                z, w_new = self.operation(s, values[x], w, b, update, weight_update, True, cfg)
                values[x] = z
                if weight_update:
                    self.weights[s][x - ws] = w_new

            erased = self.age[s] < cfg.erase_age or not self.trained[s] or (self.esum[s] >> 6) > cfg.err_thresh
            self.erasing[s] = erased
            if erased:
                for x in range(ws, ws + WINDOW_TONES):
                    erasure[x] = True
            record["slots"].append({"slot": s, "new": new[s], "kb": slot_snapshot[s][1], "centre": c,
                                    "esum": self.esum[s], "erased": erased, "age": self.age[s],
                                    "trained": self.trained[s]})
            self.age[s] = min(self.age[s] + 1, 255)
            if weight_update:
                self.trained[s] = True

        self.previous = tuple(slot_snapshot)
        self.counter = 0 if self.counter + 1 >= cfg.k else self.counter + 1
        self.trace.append(record)
        return values, erasure


# Top level

def sample_cycle(first_cycle, i):
    return first_cycle + 13 * (i >> 1) + (7 if i & 1 else 0)


def symbol_timing(case):
    """Earliest and latest cycle at which bin 0 of each symbol can be accepted."""
    gap = case["bin_gap"]
    latency = LATENCY_LIMIT if not case.get("backpressure") else 4 * LATENCY_LIMIT // 3 + 400
    span = (SYMBOL_BINS - 1) * gap
    timing = []
    early_end = None
    late_end = None
    for start in case["sym_cycles"]:
        if early_end is None:
            early = start
            late = start
            late_end = late + span
        else:
            early = max(start, early_end + gap)
            if start >= late_end + latency:
                late = start
                late_end = late + span
            else:
                late = max(start, late_end + latency)
                late_end = max(late, late_end + latency) + span
        early_end = early + span
        timing.append((early, late))
    return timing


# Latency bound of one symbol
#
# A bound on excision_latency_cycles for a symbol that meets no other symbol in the block: the one
# before it has left before its bin 0 is offered, the next is offered only after the bound, and
# bin_out_ready stays high. Times count from the acceptance of bin 2,047 (T = 0). Every step takes
# the latest time that the specification allows, so the bound is an upper bound and not a
# prediction.
#
# - Bins are offered a gap apart at the earliest, so bin x was accepted by -(2047 - x) * gap. An
#   operation reads the word of two bins, which is captured once its odd bin is in (CAPTURE).
# - A slot gets a turn every PERIOD cycles, 8 in a plain symbol. A weight-update symbol issues on
#   even cycles only, and an even phase whose slot is missing or idle passes to slot s xor 4, so
#   with four slots or fewer every slot still gets a turn every 8 cycles. More slots take 16.
#   An operation that is ready issues at the slot's next turn, so it issues by
#   max(previous + PERIOD, ready + PERIOD).
# - A slot runs its turns in the specification's order: five probes for a new slot, then the
#   acquisition turns c, c+1, c-1, ... c+4, then 64 sweep operations and one end turn. The probes'
#   errors must leave the loop before the centre is chosen, so a new slot may lose DECIDE turns
#   between its last probe and its first acquisition turn. Turns on tones outside the band are
#   counted as if they were used.
# - An operation on tone x is ready when x is captured and every slot with a higher centre (4kb for
#   a new slot) whose window covers x has written x back, WRITE_BACK cycles after that slot issued
#   the operation on the word's last bin in its window. Until a new higher slot has chosen its
#   centre, every tone that any of its possible windows covers (4kb-34 to 4kb+33) waits for that
#   choice, which comes DECIDE turns after its last probe.
# - The slot is finished a turn after its last sweep operation, and its writes are in WRITE_BACK
#   cycles after that operation.
# - Bins leave in index order, at most one a cycle, once captured and once every slot covering them
#   has finished, OUTPUT cycles after they become free. The output has the lowest priority on the
#   symbol buffer and may lose a cycle to every loop access, so one cycle is added for each
#   operation of the symbol.
#
# The constants are generous against the pipeline depths that the specification gives (two-cycle
# macro reads, the eight-stage loop), because their exact values are the design's own.
BOUND_CAPTURE = 8
BOUND_WRITE_BACK = 16
BOUND_DECIDE = 3
BOUND_OUTPUT = 12
BOUND_SNAPSHOT = 8


def latency_bound(record, gap):
    """Upper bound on the latency of one isolated symbol from its loop trace record (None: excision off)."""
    if record is None:
        record = {"weight_update": False, "slots": []}
    period = 16 if record["weight_update"] and SLOTS > 4 else 8

    def accepted(x):
        return -(SYMBOL_BINS - 1 - min(x, SYMBOL_BINS - 1)) * gap

    def captured(x):
        return accepted(x | 1) + BOUND_CAPTURE

    slots = []
    for entry in record["slots"]:
        kb = entry["kb"]
        centre = entry["centre"]
        ws = window_start(centre)
        order_key = 4 * kb if entry["new"] else centre
        slots.append({"entry": entry, "key": order_key, "ws": ws, "centre": centre, "new": entry["new"],
                      "kb": kb})
    slots.sort(key=lambda s: -s["key"])

    bin0 = accepted(0) + BOUND_SNAPSHOT
    operations = 0
    for index, slot in enumerate(slots):
        higher = slots[:index]

        def ready(x):
            time = captured(x)
            for other in higher:
                if other["new"] and 4 * other["kb"] - 34 <= x <= 4 * other["kb"] + 33:
                    time = max(time, other["decided"])
                if other["ws"] <= x < other["ws"] + WINDOW_TONES:
                    time = max(time, other["written"][x >> 1])
            return time

        issue = bin0
        if slot["new"]:
            for offset in CENTRE_PROBES:
                x = 4 * slot["kb"] + offset
                time = ready(x) if 0 <= x < SYMBOL_BINS else issue
                issue = max(issue + period, time + period)
                operations += 1
            slot["decided"] = issue + BOUND_DECIDE * period
            issue = slot["decided"]
        c = slot["centre"]
        ws = slot["ws"]
        for offset in ACQUISITION_OFFSETS:
            x = c + offset
            time = ready(x) if ws <= x < ws + WINDOW_TONES else issue
            issue = max(issue + period, time + period)
            operations += 1
        written = {}
        for x in range(ws, ws + WINDOW_TONES):
            issue = max(issue + period, ready(x) + period)
            written[x >> 1] = issue + BOUND_WRITE_BACK
            operations += 1
        slot["written"] = written
        slot["finished"] = max(issue + period, issue + BOUND_WRITE_BACK)
        operations += 1

    out = accepted(0)
    for x in range(SYMBOL_BINS):
        free = captured(x)
        for slot in slots:
            if slot["ws"] <= x < slot["ws"] + WINDOW_TONES:
                free = max(free, slot["finished"])
        out = max(out + 1, free + BOUND_OUTPUT)
    return out + operations


# SLOTs register fields
SLOT_ACTIVE = 1 << 12
SLOT_TRAINED = 1 << 13
SLOT_ERASING = 1 << 14
SLOT_AGE_SHIFT = 16
SLOT_MASK_INACTIVE = 0xFF009000
SLOT_MASK_UNPROCESSED = 0xFF009FFF
SLOT_MASK_ALL = 0xFFFFFFFF


def slot_status(loop, table):
    """(mask, word) of each SLOTs register once every symbol has left and the last frame's table stands.
    A slot assigned after the last symbol shows 4kb and the fields of the last symbol that it processed,
    which are unknown if there was none."""
    processed = {entry["slot"] for record in loop.trace for entry in record["slots"]}
    status = []
    for s in range(loop.slots):
        active, kb, _ = table[s]
        if not active:
            status.append((SLOT_MASK_INACTIVE, 0))
            continue
        centre = loop.centre[s] if loop.previous[s] == table[s] else 4 * kb
        word = (SLOT_ACTIVE | centre | (SLOT_TRAINED if loop.trained[s] else 0)
                | (SLOT_ERASING if loop.erasing[s] else 0) | (loop.age[s] << SLOT_AGE_SHIFT))
        status.append((SLOT_MASK_ALL if s in processed else SLOT_MASK_UNPROCESSED, word))
    return status


def placement_window(done):
    """Cycles in which no symbol of a case may have its bin 0, for a table change at frm_done."""
    return (done + COMMIT_MIN - PLACEMENT_MARGIN, done + COMMIT_MAX + PLACEMENT_MARGIN)


def run(case, slots=SLOTS, descending=True):
    """Returns (expected output bins, details) for a case dict. descending=False runs the slots of a
    symbol in the wrong order, ascending centre, for checks on the cases."""
    registers = Registers()
    for address, data in case["cfg"]:
        registers.write(address, data)
    config = registers.config
    bits = registers.bits()

    samples = case["samples"]
    first = case["first_sample_cycle"]
    detector = Detector(slots)
    frames = []
    frame = 0
    while 512 * frame + 1023 < len(samples):
        done = sample_cycle(first, 512 * frame + 1023)
        changed = False
        if config.det_en:
            points = window_frame(samples[512 * frame:512 * frame + 1024])
            changed = detector.frame(fft512(points), config)
        frames.append({"frame": frame, "done": done, "changed": changed, "table": detector.table(),
                       "candidates": list(detector.candidates), "average": list(detector.average),
                       "count": list(detector.count)})
        frame += 1

    timing = symbol_timing(case)
    empty = tuple((False, 0, 0) for _ in range(slots))
    loop = Loop(slots, descending)
    cfg = LoopConfig(config)
    expected = []
    symbols = []
    for n, (early, late) in enumerate(timing):
        table = empty
        for record in frames:
            if not record["changed"]:
                continue
            low, high = placement_window(record["done"])
            if early <= high and late >= low:
                raise RuntimeError("symbol %d (bin 0 at %d..%d) meets the commit window of frame %d"
                                   % (n, early, late, record["frame"]))
            if high < early:
                table = record["table"]
        values, erasure = loop.symbol(case["bins"][n], bits, cfg, table)
        for x in range(SYMBOL_BINS):
            expected.append((int(erasure[x]), x, values[x][0], values[x][1]))
        symbols.append({"bin0": (early, late), "table": table, "trace": loop.trace[-1] if cfg.exc_en else None})

    # Bounds for symbols that meet no other symbol in the block, none under back-pressure
    gap = case["bin_gap"]
    span = (SYMBOL_BINS - 1) * gap
    bounds = [latency_bound(symbol["trace"], gap) for symbol in symbols]
    offers = case["sym_cycles"]
    for n, symbol in enumerate(symbols):
        alone = not case.get("backpressure")
        if n > 0:
            alone = alone and offers[n] > symbols[n - 1]["bin0"][1] + span + bounds[n - 1]
        if n + 1 < len(symbols):
            alone = alone and offers[n + 1] > symbol["bin0"][1] + span + bounds[n]
        symbol["bound"] = bounds[n] if alone else 0
    status = slot_status(loop, frames[-1]["table"] if frames else empty)
    return expected, {"frames": frames, "symbols": symbols, "loop": loop, "detector": detector,
                      "history": detector.history(), "status": status}


# Case files

def read_hex(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def load_case(directory):
    params = [int(v, 16) for v in read_hex(os.path.join(directory, "params.hex"))]
    cfg = [(int(v[:3], 16), int(v[3:], 16)) for v in read_hex(os.path.join(directory, "cfg.hex"))]
    samples = [signed16(int(v, 16)) for v in read_hex(os.path.join(directory, "samples.hex"))]
    sym_cycles = [int(v, 16) for v in read_hex(os.path.join(directory, "sym.hex"))]
    flat = read_hex(os.path.join(directory, "bins.hex"))
    bins = []
    for n in range(params[1]):
        symbol = []
        for x in range(SYMBOL_BINS):
            v = flat[n * SYMBOL_BINS + x]
            assert int(v[:3], 16) == x
            symbol.append((signed16(int(v[3:7], 16)), signed16(int(v[7:11], 16))))
        bins.append(symbol)
    expected = []
    for v in read_hex(os.path.join(directory, "expect.hex")):
        expected.append((int(v[0], 16), int(v[1:4], 16), signed16(int(v[4:8], 16)), signed16(int(v[8:12], 16))))
    assert len(samples) == params[0] and len(sym_cycles) == params[1] and len(cfg) == params[3]
    case = {"cfg": cfg, "samples": samples, "sym_cycles": sym_cycles, "bins": bins,
            "bin_gap": params[2], "first_sample_cycle": params[4], "backpressure": params[5]}
    return case, expected


def load_state(directory):
    """Slot tables after each frame, history words, latency bounds and the final slot status, as the case
    files give them."""
    tables = []
    for line in read_hex(os.path.join(directory, "slots.hex")):
        mask = int(line[:2], 16)
        tables.append([(bool(mask >> s & 1), int(line[2 + 3 * s:5 + 3 * s], 16)) for s in range(SLOTS)])
    history = [int(v, 16) for v in read_hex(os.path.join(directory, "hist.hex"))]
    bounds = [int(v, 16) for v in read_hex(os.path.join(directory, "latency.hex"))]
    status = [(int(v[:8], 16), int(v[8:], 16)) for v in read_hex(os.path.join(directory, "status.hex"))]
    return tables, history, bounds, status


def state_of(details):
    tables = [[(active, kb if active else 0) for active, kb, _ in frame["table"]] for frame in details["frames"]]
    return tables, details["history"], [symbol["bound"] for symbol in details["symbols"]], details["status"]


if __name__ == "__main__":
    failed = False
    for directory in sys.argv[1:]:
        case, expected = load_case(directory)
        result, details = run(case)
        if result != expected:
            mismatch = next(i for i in range(min(len(result), len(expected))) if result[i] != expected[i])
            print("%s: FAIL at output %d" % (directory, mismatch))
            failed = True
        elif state_of(details) != load_state(directory):
            print("%s: FAIL, slot tables, histories, latency bounds or slot status differ" % directory)
            failed = True
        else:
            print("%s: PASS, %d bins, %d frames" % (directory, len(result), len(details["frames"])))
    sys.exit(1 if failed else 0)
