"""Writes the directed cases to tests/cases/ (python3 model/gen_cases.py [NAME ...])."""

import math
import os
import sys

sys.dont_write_bytecode = True

import numpy as np

import rfi_model as model

SAMPLE_RATE = 17.664e6
TONE_HZ = 4312.5
SYMBOL_SECONDS = 250e-6
CYCLES_PER_SAMPLE = 6.5
DIRICHLET_POINTS = 4096
SETTLE_CYCLES = 40000
GENERATOR = "python3 model/gen_cases.py"
CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


class Carrier:
    """An AM carrier as it appears in the samples and, after equalization, in the main bins."""

    def __init__(self, freq, samples_level, bins_level, phase=0.0, depth=0.3, audio=1000.0,
                 start=None, stop=None, symbols=None):
        self.freq = freq
        self.samples_level = samples_level
        self.bins_level = bins_level
        self.phase = phase
        self.depth = depth
        self.audio = audio
        self.start = start
        self.stop = stop
        self.symbols = symbols

    def on(self, sample, symbol=None):
        return ((self.start is None or sample >= self.start) and (self.stop is None or sample < self.stop)
                and (self.symbols is None or symbol in self.symbols))

    def components(self):
        side = self.depth / 2
        return [(self.freq, 1.0, self.phase),
                (self.freq + self.audio, side, self.phase + 0.7),
                (self.freq - self.audio, side, self.phase - 0.7)]


# Stimulus synthesis

def background(count, rms, slope_db, floor_rms, rng):
    """Data-like signal, flat to a quarter of the band and then falling by slope_db, over a white floor."""
    noise = rng.normal(0.0, rms, count)
    if slope_db:
        spectrum = np.fft.rfft(noise)
        position = np.linspace(0.0, 1.0, len(spectrum))
        fall = np.clip((position - 0.25) / 0.75, 0.0, 1.0)
        noise = np.fft.irfft(spectrum * 10 ** (-slope_db * fall / 20), count)
    if floor_rms:
        noise += rng.normal(0.0, floor_rms, count)
    return noise


def make_samples(count, carriers, rms, slope_db, floor_rms, rng):
    signal = background(count, rms, slope_db, floor_rms, rng)
    t = np.arange(count) / SAMPLE_RATE
    index = np.arange(count)
    for carrier in carriers:
        gate = np.ones(count)
        if carrier.start is not None:
            gate *= np.clip((index - carrier.start) / 64.0, 0.0, 1.0)
        if carrier.stop is not None:
            gate *= np.clip((carrier.stop - index) / 64.0, 0.0, 1.0)
        envelope = carrier.samples_level * (1 + carrier.depth * np.cos(2 * np.pi * carrier.audio * t))
        signal += gate * envelope * np.cos(2 * np.pi * carrier.freq * t + carrier.phase)
    return [int(v) for v in np.clip(np.round(signal), -32768, 32767)]


def dirichlet(delta):
    delta = np.asarray(delta, dtype=float)
    small = np.abs(delta) < 1e-9
    safe = np.where(small, 1.0, delta)
    value = np.sin(np.pi * safe) / (DIRICHLET_POINTS * np.sin(np.pi * safe / DIRICHLET_POINTS))
    return np.where(small, 1.0, value)


TONES = np.arange(model.SYMBOL_BINS)


def leakage(carriers, symbol, sample):
    """Complex leakage of every carrier that is on at the symbol's time into the 2,048 tones."""
    total = np.zeros(model.SYMBOL_BINS, dtype=complex)
    for carrier in carriers:
        if not carrier.on(sample, symbol):
            continue
        for freq, weight, phase in carrier.components():
            angle = phase + 2 * np.pi * freq * SYMBOL_SECONDS * symbol
            total += carrier.bins_level * weight * np.exp(1j * angle) * dirichlet(TONES - freq / TONE_HZ)
    return total


def leakage_envelope(carriers):
    total = np.zeros(model.SYMBOL_BINS)
    for carrier in carriers:
        for freq, weight, _ in carrier.components():
            total += carrier.bins_level * weight * np.abs(dirichlet(TONES - freq / TONE_HZ))
    return total


def half_spacing(b):
    return 1 << (14 - (b + 1) // 2)


def bin_noise(line_bits):
    return half_spacing(max(line_bits, 1)) / 10.0


def bit_loading(line_bits, carriers):
    """Largest load per tone whose decision distance still covers twice the uncorrected leakage."""
    envelope = leakage_envelope(carriers)
    loads = []
    for x in range(model.SYMBOL_BINS):
        need = 2 * envelope[x] + 4 * bin_noise(line_bits[x])
        b = line_bits[x]
        while b > 0 and half_spacing(b) < need:
            b -= 1
        loads.append(b)
    return loads


def make_symbol(loads, line_bits, carriers, symbol, sample, rng, noise=None):
    clean = np.zeros(model.SYMBOL_BINS, dtype=complex)
    for x in range(model.SYMBOL_BINS):
        b = loads[x]
        if b == 0:
            continue
        bx = (b + 1) // 2
        by = b // 2
        re = model.level(int(rng.integers(0, 1 << bx)) * (1 << (15 - bx)) - 16384, bx)
        im = model.level(int(rng.integers(0, 1 << by)) * (1 << (15 - by)) - 16384, by) if by else 0
        clean[x] = complex(re, im)
    sigma = np.array([bin_noise(b) for b in line_bits]) if noise is None else np.full(model.SYMBOL_BINS, noise)
    clean += sigma * (rng.normal(size=model.SYMBOL_BINS) + 1j * rng.normal(size=model.SYMBOL_BINS)) / math.sqrt(2)
    interference = leakage(carriers, symbol, sample)
    total = clean + interference
    bins = [(model.sat16(int(round(v.real))), model.sat16(int(round(v.imag)))) for v in total]
    return bins, clean, interference


# Configuration

def det_cfg(avg_shift, thresh, persist, release, min_power=4):
    return avg_shift | (thresh << 8) | (persist << 16) | (release << 20) | (min_power << 24)


def loop_cfg(mu_a_shift, mu_w_shift, k):
    return mu_a_shift | (mu_w_shift << 4) | (k << 8)


def erase_cfg(err_thresh, erase_age):
    return err_thresh | (erase_age << 16)


def config_writes(det, loop, erase, loads, quiet=()):
    writes = [(0x004, det), (0x008, loop), (0x00C, erase)]
    for q, (start, end) in enumerate(quiet):
        writes.append((0x010 + 4 * q, start | (end << 16) | (1 << 31)))
    writes.append((0x080, 0))
    writes += [(0x084, word) for word in model.bits_to_words(loads)]
    writes.append((0x000, 0x3))
    return writes


def config_cycles(writes):
    """Room left for the writes: a table write waits for the core, a register write does not."""
    return 400 + sum(40 if address in (0x084, 0x088) else 20 for address, _ in writes)


# Scheduling

def frame_changes(samples, writes, first):
    registers = model.Registers()
    for address, data in writes:
        registers.write(address, data)
    detector = model.Detector()
    changes = []
    frame = 0
    while 512 * frame + 1023 < len(samples):
        points = model.window_frame(samples[512 * frame:512 * frame + 1024])
        changed = detector.frame(model.fft512(points), registers.config)
        done = model.sample_cycle(first, 512 * frame + 1023)
        if changed:
            changes.append(done)
        frame += 1
    return changes


def forbidden(changes):
    return [model.placement_window(done) for done in changes]


def settled(changes):
    return (model.placement_window(changes[-1])[1] + 1) if changes else 0


def schedule(plan, start, gap, windows, backpressure=False):
    """Places symbols: 'b2b' follows the previous one at once, an integer is idle cycles after the
    previous one has surely left, ('at', cycle) is a fixed cycle."""
    latency = model.LATENCY_LIMIT if not backpressure else 4 * model.LATENCY_LIMIT // 3 + 400
    cycles = []
    for step in plan:
        if isinstance(step, tuple):
            candidate = step[1]
        elif not cycles:
            candidate = start
        elif step == "b2b":
            candidate = cycles[-1] + 1
        else:
            late = model.symbol_timing({"bin_gap": gap, "sym_cycles": cycles, "backpressure": backpressure})[-1][1]
            candidate = late + (model.SYMBOL_BINS - 1) * gap + latency + step
        while True:
            early, late = model.symbol_timing({"bin_gap": gap, "sym_cycles": cycles + [candidate],
                                               "backpressure": backpressure})[-1]
            clash = [w for w in windows if early <= w[1] and late >= w[0]]
            if not clash:
                break
            if isinstance(step, tuple):
                raise RuntimeError("fixed symbol at %d meets a commit window" % candidate)
            candidate = max(w[1] for w in clash) + 1
        cycles.append(candidate)
    return cycles


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.gap = 1
        self.backpressure = 0
        self.clean = []
        self.interference = []
        self.notes = []


def build(name, carriers, line_bits, plan, seed, rms=3000.0, slope_db=0.0, floor_rms=0.0,
          det=None, loop=None, erase=None, quiet=(), gap=1, backpressure=0, loads=None,
          extra_samples=0, length_gap=None, tones=None, noise=None, summary=""):
    rng = np.random.default_rng(seed)
    symbol_rng = np.random.default_rng(seed + 7919)
    if loads is None:
        loads = bit_loading(line_bits, carriers)
    det = det if det is not None else det_cfg(3, 192, 2, 2)
    loop = loop if loop is not None else loop_cfg(0, 0, 2)
    erase = erase if erase is not None else erase_cfg(0x0800, 2)
    writes = config_writes(det, loop, erase, loads, quiet)
    first = config_cycles(writes)

    # Samples long enough for the plan, then trimmed
    estimate = 60000 + (16 if callable(plan) else len(plan)) * (model.SYMBOL_BINS * (length_gap or gap) + 6000)
    estimate += extra_samples
    count = int(estimate / CYCLES_PER_SAMPLE)
    if tones is None:
        samples = make_samples(count, carriers, rms, slope_db, floor_rms, rng)
    else:
        samples = tone_samples(tones, 0, count)
    changes = frame_changes(samples, writes, first)
    windows = forbidden(changes)

    # First symbol once the table of the first frames is committed
    start = max(settled([c for c in changes if c < first + SETTLE_CYCLES]),
                model.placement_window(model.sample_cycle(first, 1535))[1] + 1)
    if callable(plan):
        plan = plan(changes, start)
    cycles = schedule(plan, start, gap, windows, bool(backpressure))

    timing = model.symbol_timing({"bin_gap": gap, "sym_cycles": cycles, "backpressure": bool(backpressure)})
    end = timing[-1][1] + model.SYMBOL_BINS * gap + model.LATENCY_LIMIT
    needed = int((end - first) / CYCLES_PER_SAMPLE) + 1
    samples = samples[:needed]

    # Whole frames only, the last one early enough that the bench reads its table before the case ends
    frames = 0
    while (512 * frames + 1023 < len(samples)
           and model.sample_cycle(first, 512 * frames + 1023) + model.COMMIT_MAX + 200 <= end):
        frames += 1
    samples = samples[:512 * frames + 512]

    case = Case(name, summary)
    case.gap = gap
    case.backpressure = backpressure
    case.loads = loads
    case.line_bits = line_bits
    case.carriers = carriers
    bins = []
    for n, cycle in enumerate(cycles):
        sample = int((cycle - first) / CYCLES_PER_SAMPLE)
        symbol_bins, clean, interference = make_symbol(loads, line_bits, carriers, n, sample, symbol_rng, noise)
        bins.append(symbol_bins)
        case.clean.append(clean)
        case.interference.append(interference)
    case.data = {"cfg": writes, "samples": samples, "first_sample_cycle": first, "sym_cycles": cycles,
                 "bins": bins, "bin_gap": gap, "backpressure": backpressure}
    return case


# Case files

def slot_line(table):
    """Active mask (2 digits, slot 0 in bit 0) and the bin of each slot (3 digits, slot 0 first)."""
    mask = sum(1 << s for s, (active, _, _) in enumerate(table) if active)
    bins = [kb if active else 0 for active, kb, _ in table]
    return "%02x" % mask + "".join("%03x" % kb for kb in bins + [0] * (8 - len(bins)))


def write_case(case, expected, details):
    directory = os.path.join(CASE_ROOT, case.name)
    os.makedirs(directory, exist_ok=True)
    header = "// generated by %s %s\n" % (GENERATOR, case.name)
    data = case.data

    def emit(filename, lines):
        with open(os.path.join(directory, filename), "w") as handle:
            handle.write(header)
            for line in lines:
                handle.write(line + "\n")

    params = [len(data["samples"]), len(data["sym_cycles"]), data["bin_gap"], len(data["cfg"]),
              data["first_sample_cycle"], data["backpressure"], len(expected), len(details["frames"])]
    emit("params.hex", ["%08x" % v for v in params])
    emit("cfg.hex", ["%03x%08x" % (a, d) for a, d in data["cfg"]])
    emit("samples.hex", ["%04x" % (v & 0xFFFF) for v in data["samples"]])
    emit("sym.hex", ["%08x" % v for v in data["sym_cycles"]])
    emit("bins.hex", ["%03x%04x%04x" % (x, re & 0xFFFF, im & 0xFFFF)
                      for symbol in data["bins"] for x, (re, im) in enumerate(symbol)])
    emit("expect.hex", ["%01x%03x%04x%04x" % (e, x, re & 0xFFFF, im & 0xFFFF) for e, x, re, im in expected])
    emit("slots.hex", [slot_line(frame["table"]) for frame in details["frames"]])
    emit("hist.hex", ["%08x" % word for word in details["history"]])
    emit("latency.hex", ["%08x" % symbol["bound"] for symbol in details["symbols"]])
    emit("status.hex", ["%08x%08x" % (mask, word) for mask, word in details["status"]])


# Cases

FLAT = [10] * model.SYMBOL_BINS
SLOPED = [max(2, round(12 - 10 * x / (model.SYMBOL_BINS - 1))) for x in range(model.SYMBOL_BINS)]


def case_phase_step():
    carriers = [Carrier(855e3, 2500, 22000, phase=0.3)]
    return build("phase_step", carriers, FLAT, [0, "b2b", "b2b", 0, 0, "b2b"], seed=101,
                 summary="855 kHz carrier stepping 270 degrees a symbol")


def case_sloped():
    carriers = [Carrier(252e3, 5000, 14000, phase=1.1), Carrier(8291e3, 500, 14000, phase=2.0, depth=0.0)]
    return build("sloped", carriers, SLOPED, [0, 0, 0, "b2b"], seed=102, rms=9000.0, slope_db=40.0,
                 floor_rms=1000.0, summary="signal 40 dB down at the top over a white floor, carriers at 252 kHz "
                                            "and 8,291 kHz")


def case_quiet_band():
    carriers = [Carrier(7100e3, 2000, 16000, phase=0.5, depth=0.0)]
    loads = bit_loading(FLAT, carriers)
    for x in range(1624, 1670):
        loads[x] = 0
    return build("quiet_band", carriers, FLAT, [0, "b2b", "b2b", "b2b"], seed=103, loads=loads,
                 quiet=[(1624, 1669)], summary="7,100 kHz carrier in a quiet band 1,624 to 1,669 with b = 0")


def case_cluster():
    carriers = [Carrier(999e3, 2500, 14000, phase=0.2), Carrier(1089e3, 2500, 12000, phase=2.4)]
    return build("cluster", carriers, FLAT, [0, "b2b", "b2b", 0, "b2b"], seed=104, det=det_cfg(3, 128, 2, 2),
                 erase=erase_cfg(0x001E, 1), summary="999 and 1,089 kHz, 20.9 tones apart")


def tone(position):
    return position * TONE_HZ


def case_band_edges():
    carriers = [Carrier(tone(10.4), 2500, 14000, phase=0.1), Carrier(tone(74.6), 2500, 14000, phase=1.3),
                Carrier(tone(1982.4), 2000, 14000, phase=2.2), Carrier(tone(2041.6), 2000, 14000, phase=0.7)]
    return build("band_edges", carriers, FLAT, [0, "b2b", "b2b", "b2b"], seed=105, backpressure=0x1D0F,
                 summary="centres 10 and 74, 1,982 and 2,041, clamped windows sharing 22 and 30 tones")


# Lowest detector bin
# A carrier at tone 2.8 is 0.7 of a detector bin, so bin 0 holds it together with its mirror image
# and averages about as high as bin 1. The phase steps 126 degrees a frame, and bin 1 is a peak in
# one frame of two or three, so the detector averages over two frames, takes a slot on the first
# peak and keeps it through four frames without one. The centre moves to tone 2, where the
# acquisition turn on c-3 falls below the band.
LOW_CARRIER = 2.8


def case_band_low():
    carriers = [Carrier(tone(LOW_CARRIER), 4000, 14000, depth=0.0)]
    return build("band_low", carriers, FLAT, [0, 0, 0], seed=122, rms=1000.0, det=det_cfg(1, 192, 1, 4),
                 summary="carrier at tone 2.8 on detector bin 1, centre at tone 2 and acquisition turn on tone -1")


def case_bin_edge():
    carriers = [Carrier(783e3, 2500, 16000, phase=0.9)]
    return build("bin_edge", carriers, FLAT, [0, "b2b", "b2b"], seed=106,
                 summary="783 kHz, tone 181.57, on the edge between detector bins 45 and 46")


def case_no_carrier():
    return build("no_carrier", [], FLAT, [0, "b2b", "b2b"], seed=107, rms=500.0, det=model.DET_CFG_RESET,
                 summary="quiet line, background of 500 LSB rms, detector fields at their reset values")


def case_unloaded_centre():
    carriers = [Carrier(1575e3, 2500, 18000, phase=0.6)]
    loads = bit_loading(FLAT, carriers)
    for x in range(359, 370):
        loads[x] = 0
    return build("unloaded_centre", carriers, FLAT, [0, "b2b", "b2b", "b2b"], seed=108, loads=loads,
                 summary="1,575 kHz with b = 0 on every acquisition tone, no quiet band")


def case_overlap(name, gap, backpressure):
    # The highest carrier is the strongest and gets slot 0, the lowest gets slot 2. At a bin gap of
    # 14 the lowest slot reaches the shared tones before slot 0 has its first bins, so only the
    # interlock keeps the order of the specification.
    carriers = [Carrier(tone(424.3), 2600, 14000, phase=0.8), Carrier(tone(412.4), 2400, 12000, phase=2.9),
                Carrier(tone(400.3), 2200, 11000, phase=1.7)]
    plan = [0, 0, "b2b"]
    return build(name, carriers, FLAT, plan, seed=109, gap=gap, backpressure=backpressure, length_gap=14,
                 loop=model.LOOP_CFG_RESET,
                 summary="centres 400, 412 and 424, the strongest highest, bin gap %d, loop fields at their "
                         "reset values" % gap)


# Detector case
# Every tone sits on an even detector bin, so the samples repeat every 512 and every frame between
# two changes of the stimulus is the same. Powers can then be set exactly: two carriers tie, and
# four bins settle on either side of the THRESH and MIN_POWER edges. The background around the
# THRESH edge bins is strong enough to give them floors F above 2^15.

RANK_PERSIST = 2
RANK_RELEASE = 3
RANK_FRAMES = 23
RANK_LATE_START = 3 * 512
RANK_STOP_A = 4 * 512
RANK_STOP_B = 9 * 512
RANK_SETTLED = 4
RANK_TONE_GAIN = 0.00196

# Carriers (bin, p24) in ascending bin order. The two strongest are assigned first, the weakest
# of the rest (320) ties with the last (380) for the remaining slots, and 360 is the weakest of
# all, so it waits for a free slot. The edge tones start with the late carriers, so the search
# for them leaves the first two frames, and with them the tie, alone. RANK_TONE_GAIN is about the
# p24 of a tone of amplitude 1 on a bin centre.
RANK_CARRIERS = [(260, 14000), (300, 13000), (320, 8000), (360, 7000), (380, 8000)]
RANK_GROUP_A = (260, 300)
RANK_LATE = [(439, 7800), (420, 7500), (401, 7200)]
RANK_BACKGROUND = list(range(88, 114, 2)) + list(range(138, 164, 2))
RANK_BACKGROUND_LEVEL = 1200.0
RANK_THRESH_ON = 100
RANK_THRESH_ABOVE = 150
RANK_POWER_ON = 470
RANK_POWER_ABOVE = 490

# Two late carriers step by one bin once they hold a slot, 439 up to 440 and 401 down to 400, so
# that only a candidate beside the slot's bin keeps it. Both end on even bins, so the settled frames
# still repeat.
RANK_MOVES = {439: (440, 9 * 512), 401: (400, 13 * 512)}


class Tone:
    def __init__(self, k, amplitude, phase, start=0, stop=None):
        self.k = k
        self.amplitude = amplitude
        self.phase = phase
        self.start = start
        self.stop = stop

    def on(self, sample):
        return sample >= self.start and (self.stop is None or sample < self.stop)


def tone_samples(tones, first, count):
    """The tones' samples, with the phase taken modulo a period so that equal frames are equal exactly."""
    index = np.arange(first, first + count)
    signal = np.zeros(count)
    for t in tones:
        gate = (index >= t.start) & ((index < t.stop) if t.stop is not None else True)
        signal += gate * t.amplitude * np.cos(2 * np.pi * ((t.k * index) % 1024) / 1024 + t.phase)
    return [int(v) for v in np.clip(np.round(signal), -32768, 32767)]


# The model's window, FFT, split and power on numpy arrays, used only to search for amplitudes. The
# case is then run through the model itself.
FAST_WINDOW = np.array(model.WINDOW, dtype=np.int64)
FAST_TWIDDLE = np.array(model.TWIDDLE, dtype=np.int64)
FAST_SPLIT = np.array(model.SPLIT, dtype=np.int64)
FAST_REVERSE = np.array([model.bitrev9(k) for k in range(model.FRAME_POINTS)])


def fast_powers(frame):
    def rnd(v, n):
        return (v + (1 << (n - 1))) >> n

    def sat(v):
        return np.clip(v, -32768, 32767)

    x = np.asarray(frame, dtype=np.int64)
    re = sat(rnd(x[0::2] * FAST_WINDOW[0::2], 15))
    im = sat(rnd(x[1::2] * FAST_WINDOW[1::2], 15))
    index = np.arange(model.FRAME_POINTS)
    for stage in range(1, 10):
        span = 512 >> stage
        top = index[(index & span) == 0]
        bottom = top + span
        twiddle = FAST_TWIDDLE[(top % span) << (stage - 1)]
        dr = re[top] - re[bottom]
        di = im[top] - im[bottom]
        new_re = re.copy()
        new_im = im.copy()
        new_re[top] = sat(rnd(re[top] + re[bottom], 1))
        new_im[top] = sat(rnd(im[top] + im[bottom], 1))
        new_re[bottom] = sat(rnd(dr * twiddle[:, 0] - di * twiddle[:, 1], 16))
        new_im[bottom] = sat(rnd(dr * twiddle[:, 1] + di * twiddle[:, 0], 16))
        re, im = new_re, new_im
    zr = re[FAST_REVERSE]
    zi = im[FAST_REVERSE]
    mirror = (512 - index) % 512
    sr = zr + zr[mirror]
    si = zi - zi[mirror]
    dr = zr - zr[mirror]
    di = zi + zi[mirror]
    tr = FAST_SPLIT[:, 0] * dr + FAST_SPLIT[:, 1] * di
    ti = FAST_SPLIT[:, 0] * di - FAST_SPLIT[:, 1] * dr
    xr = sat(rnd(sr + rnd(ti, 15), 1))
    xi = sat(rnd(si - rnd(tr, 15), 1))
    return np.minimum((xr * xr + xi * xi) >> 7, (1 << 24) - 1)


def steady_powers(tones, sample):
    """p24 of the frame that repeats while the tones on at this sample stay on."""
    steady = [Tone(t.k, t.amplitude, t.phase) for t in tones if t.on(sample)]
    return fast_powers(tone_samples(steady, 0, 1024))


def set_power(tones, tone, sample, target):
    """Moves the tone's amplitude until its bin's p24 is exactly target in the steady frame."""
    low = 0.0
    high = 4.0 * math.sqrt(target / RANK_TONE_GAIN) + 50.0
    for _ in range(30):
        tone.amplitude = (low + high) / 2
        power = steady_powers(tones, sample)[tone.k]
        if power == target:
            return
        if power < target:
            low = tone.amplitude
        else:
            high = tone.amplitude

    # X is a pair of integers, so p24 moves in steps of up to |X| / 64 and one value needs the right
    # phase as well. The last part is a seeded search close to the amplitude found.
    middle = tone.amplitude
    rng = np.random.default_rng(tone.k)
    for _ in range(2000):
        tone.amplitude = middle + rng.uniform(-0.5, 0.5)
        tone.phase = rng.uniform(0, 2 * math.pi)
        if steady_powers(tones, sample)[tone.k] == target:
            return
    raise RuntimeError("no amplitude gives p24 %d at bin %d" % (target, tone.k))


def detector_run(samples, config):
    """Averages of every frame, and the detector after the last, from the fast powers."""
    detector = model.Detector()
    averages = []
    for frame in range((len(samples) - 512) // 512):
        detector.frame_powers([int(p) for p in fast_powers(samples[512 * frame:512 * frame + 1024])], config)
        averages.append(list(detector.average))
    return averages, detector


def floor_half(averages, k):
    """Half of the specification's floor F(k), the smaller side sum."""
    return min(sum(averages[k - j] for j in range(4, 13)), sum(averages[k + j] for j in range(4, 13)))


def edge_settings(averages):
    """THRESH that puts bin RANK_THRESH_ON just below it and MIN_POWER that puts bin RANK_POWER_ON
    exactly on it, or None where the averages do not allow it. 288 a / F is the bin's level in
    units of THRESH."""
    below = 144.0 * averages[RANK_THRESH_ON] / floor_half(averages, RANK_THRESH_ON)
    above = 144.0 * averages[RANK_THRESH_ABOVE] / floor_half(averages, RANK_THRESH_ABOVE)
    thresh = math.ceil(below)
    min_power = averages[RANK_POWER_ON] // 16
    power_above = averages[RANK_POWER_ABOVE] - 16 * min_power
    if not (thresh < above <= thresh + 1 and averages[RANK_POWER_ON] % 16 == 0 and 0 < power_above <= 16):
        return None
    return thresh, min_power


def case_ranking():
    rng = np.random.default_rng(113)
    carriers = [Tone(k, 0.0, rng.uniform(0, 2 * math.pi)) for k, _ in RANK_CARRIERS]
    for t in carriers:
        if t.k in RANK_GROUP_A:
            t.stop = RANK_STOP_A
        elif t.k != 360:
            t.stop = RANK_STOP_B
    late = [Tone(k, 0.0, rng.uniform(0, 2 * math.pi), start=RANK_LATE_START) for k, _ in RANK_LATE]
    edge_bins = (RANK_THRESH_ON, RANK_THRESH_ABOVE, RANK_POWER_ON, RANK_POWER_ABOVE)
    background = [Tone(k, RANK_BACKGROUND_LEVEL, rng.uniform(0, 2 * math.pi)) for k in RANK_BACKGROUND
                  if all(abs(k - e) > 1 for e in edge_bins)]
    edges = [Tone(k, 0.0, rng.uniform(0, 2 * math.pi), start=RANK_LATE_START) for k in edge_bins]
    moved = []
    for t in late:
        if t.k in RANK_MOVES:
            k, sample = RANK_MOVES[t.k]
            t.stop = sample
            moved.append((t, Tone(k, 0.0, t.phase, start=sample)))
    everything = carriers + late + background + edges + [after for _, after in moved]
    count = 512 * RANK_FRAMES + 512

    # Carrier powers in the frames that rank them, the tie set last
    for t, (_, target) in zip(carriers + late, RANK_CARRIERS + RANK_LATE):
        set_power(everything, t, RANK_LATE_START if t in late else 0, target)
    for before, after in moved:
        after.amplitude = before.amplitude
    for _ in range(20):
        powers = steady_powers(everything, 0)
        if powers[320] == powers[380]:
            break
        set_power(everything, carriers[-1], 0, int(powers[320]))
    else:
        raise RuntimeError("no tie between bins 320 and 380")

    # Edge bins near THRESH 48 and MIN_POWER 200 to start with. MIN_POWER then lies above every
    # background bin, also at the ends of the background where one side of the floor is empty.
    # Any change of one tone moves roundings inside the FFT and so every bin a little, so the last
    # step is a seeded search over the three that must land, judged on the averages of the last
    # frames.
    settled = [max(int(p) - 1, 0) for p in steady_powers(everything, count - 1)]
    aims = [floor_half(settled, RANK_THRESH_ON) // 3 - 4, floor_half(settled, RANK_THRESH_ABOVE) // 3 + 12, 3201, 3209]
    for t, aim in zip(edges, aims):
        set_power(everything, t, count - 1, aim)
    config = model.Config()
    config.det_cfg = det_cfg(1, 48, RANK_PERSIST, RANK_RELEASE, 200)
    watched = sorted({k + j for k in edge_bins for j in range(-12, 13) if 0 <= k + j < model.DETECTOR_BINS})
    search = np.random.default_rng(114)
    for _ in range(400):
        averages, _ = detector_run(tone_samples(everything, 0, count), config)
        last = averages[-RANK_SETTLED:]
        if any(frame[k] != last[0][k] for frame in last for k in watched):
            raise RuntimeError("edge bins still moving in the last frames")
        a = last[0]
        settings = edge_settings(a)
        if settings is not None:
            break

        # Steer each tone towards its aim, since p24 goes with the square of the amplitude
        thresh = math.ceil(144.0 * a[RANK_THRESH_ON] / floor_half(a, RANK_THRESH_ON))
        aims = [(thresh + 0.5) * floor_half(a, RANK_THRESH_ABOVE) / 144.0,
                16 * round(a[RANK_POWER_ON] / 16), 16 * round(a[RANK_POWER_ON] / 16) + 8]
        for t, aim in zip(edges[1:], aims):
            t.amplitude *= math.sqrt(aim / a[t.k]) * (1 + search.uniform(-0.0005, 0.0005))
            t.phase = search.uniform(0, 2 * math.pi)
    else:
        raise RuntimeError("edge bins not placed on THRESH and MIN_POWER")
    thresh, min_power = settings

    det = det_cfg(1, thresh, RANK_PERSIST, RANK_RELEASE, min_power)
    writes = [(0x004, det), (0x000, 0x2)]
    case = Case("ranking", "five carriers for four free slots with a tie, slots released three frames after "
                           "their carriers stop, bins on the THRESH and MIN_POWER edges (THRESH %d, MIN_POWER %d)"
                           % (thresh, min_power))
    case.edges = edge_bins
    case.data = {"cfg": writes, "samples": tone_samples(everything, 0, count),
                 "first_sample_cycle": config_cycles(writes), "sym_cycles": [], "bins": [], "bin_gap": 1,
                 "backpressure": 0}
    return case


WORKLOAD_STEADY = [999e3, 3330e3, 6070e3]
WORKLOAD_TOP = tone(2041.3)
WORKLOAD_BOTTOM = tone(32.4)


def workload_carriers(stop):
    carriers = [Carrier(f, 1500 + 100 * i, 20000, phase=0.9 * i) for i, f in enumerate(WORKLOAD_STEADY)]
    carriers.append(Carrier(WORKLOAD_TOP, 1600, 20000, phase=0.3, stop=stop))
    carriers.append(Carrier(WORKLOAD_BOTTOM, 1800, 20000, phase=1.7, start=stop))
    return carriers


def case_workload():
    head = [0, "b2b", "b2b", "b2b", 1000, 1000, 1000, "b2b"]
    stop = int(69000 / CYCLES_PER_SAMPLE)
    for _ in range(6):
        holder = {}

        def plan(changes, start, holder=holder):
            late = [c for c in changes if c > start]
            head_cycles = schedule(head, start, 1, forbidden(changes))
            timing = model.symbol_timing({"bin_gap": 1, "sym_cycles": head_cycles, "backpressure": False})
            holder["late"] = late
            holder["drained"] = timing[-1][1] + model.SYMBOL_BINS - 1 + model.LATENCY_LIMIT
            if len(late) != 1:
                return head + [0] * 6

            # The move symbol takes its bin 0 just ahead of the window, and the next symbol follows at once
            last_before = model.placement_window(late[0])[0] - 1
            return head + [("at", last_before), "b2b", "b2b", "b2b", 1000, "b2b"]

        case = build("workload", workload_carriers(stop), FLAT, plan, seed=112, rms=2000.0,
                     det=det_cfg(1, 192, 2, 1), loop=loop_cfg(0, 2, 4), erase=erase_cfg(0x0800, 2),
                     extra_samples=60000,
                     summary="four slots at the real sample rate, the slot at detector bin 510 moved to bin 8 "
                             "between back-to-back symbols")
        if len(holder["late"]) != 1:
            raise RuntimeError("workload table changes %s" % holder["late"])
        slack = model.placement_window(holder["late"][0])[0] - 1 - holder["drained"]
        if 0 <= slack < 3400:
            return case
        stop -= int((slack - 1500) / CYCLES_PER_SAMPLE)
    raise RuntimeError("workload move not placed")


# Stacked windows
# Four carriers on detector bins 2 to 4 apart take four new slots whose windows all overlap, so each
# slot's probes and acquisition wait for the sweep of the slot above it. The samples hold the
# carriers alone, of equal level and neighbours in opposite phase. Each carrier lies a quarter to
# three quarters of a tone above tone 4kb, and the centre move then follows the data. The line's
# 4 bits set only the bin noise (0.0125 of full scale), and the table's loads are drawn apart from it.
STACK_SAMPLE_LEVEL = 0.04 * 32768
STACK_BIN_LEVEL = 0.05 * 32768
STACK_OFFSETS = (0.3, 0.7, 0.45, 0.6)
STACK_LINE = [4] * model.SYMBOL_BINS
STACK_SYMBOLS = 12

# At the top of the band every window clamps to tones 1,984 to 2,047, so the four sweeps run one
# after another. Of all stacks with spacings of 2 to 4 bins this gives the largest latency bound.
# Above bin 499 the local floor has only its lower side, which holds the carriers below, so the
# upper two carriers are made stronger in the samples for the detector to take them.
STACK_TOP = (504, 506, 508, 510)
STACK_TOP_LEVELS = (1.0, 1.0, 1.4, 2.0)


def stack_loads(rng):
    return [int(rng.integers(2, 9)) if rng.random() < 0.9 else 0 for _ in range(model.SYMBOL_BINS)]


def case_stack(name, bins, seed, summary, levels=(1.0, 1.0, 1.0, 1.0)):
    carriers = [Carrier(tone(4 * k + offset), level * STACK_SAMPLE_LEVEL, STACK_BIN_LEVEL, phase=math.pi * (i % 2),
                        depth=0.0)
                for i, (k, offset, level) in enumerate(zip(bins, STACK_OFFSETS, levels))]
    loads = stack_loads(np.random.default_rng(seed))
    return build(name, carriers, STACK_LINE, [0] + ["b2b"] * (STACK_SYMBOLS - 1), seed=seed, rms=0.0,
                 det=det_cfg(3, 160, 1, 4), loop=loop_cfg(0, 0, 2), loads=loads, summary=summary)


# Stack moved to the bottom
# Four carriers at the top of the band hold every slot, with overlapping windows, until they stop
# together. Four carriers at the bottom start in their place, so one commit moves every slot. The
# weight-update symbol before that commit and the one after it are back to back. The lowest carrier
# at the top starts first and so takes slot 0, and the strongest at the bottom takes slot 0 again.
# The slot that finishes the top stack last then leads the chain of windows at the bottom.
MOVE_TOP = (501, 504, 510, 507)
MOVE_BOTTOM = (21, 18, 15, 12)
MOVE_BOTTOM_LEVELS = (5000, 4700, 4400, 4100)
MOVE_TOP_START = 3000
MOVE_STOP = 12200


def case_stack_move():
    carriers = [Carrier(tone(4 * k + 0.6), 3300, 14000, phase=0.4 * i, start=0 if i == 0 else MOVE_TOP_START,
                        stop=MOVE_STOP)
                for i, k in enumerate(MOVE_TOP)]
    carriers += [Carrier(tone(4 * k + 0.6), level, 14000, phase=1.0 + 0.5 * i, start=MOVE_STOP)
                 for i, (k, level) in enumerate(zip(MOVE_BOTTOM, MOVE_BOTTOM_LEVELS))]

    # The top stack's second weight-update symbol takes its bin 0 just ahead of the move's commit window
    def plan(changes, start):
        late = [c for c in changes if c > start]
        if len(late) != 1:
            raise RuntimeError("stack_move table changes %s" % late)
        return [0, "b2b", ("at", model.placement_window(late[0])[0] - 1), "b2b", "b2b"]

    return build("stack_move", carriers, FLAT, plan, seed=118, det=det_cfg(1, 32, 1, 1, 255),
                 loop=loop_cfg(0, 0, 2),
                 summary="four slots at the top of the band, all moved to the bottom between a weight-update "
                         "symbol and the next, back to back")


# Clamped stack dropped to the bottom
# Four trained slots hold a stack at the top of the band, where every window clamps to tones 1,984
# to 2,047, and one commit moves all four to a stack at the bottom between a plain symbol and the
# weight-update symbol behind it. Every output bin of the later symbol waits for the windows at the
# bottom, which start on lanes as they come free from the top. The samples hold carriers on the
# detector bins alone, with no noise, and the bins of a symbol hold one carrier for each slot of its
# table.
DROP_TOP = (504, 506, 508, 510)
DROP_TOP_TABLE = (504, 510, 506, 508)
DROP_TOP_LEVEL = 0.1
DROP_FIRST_ALONE = 2048
DROP_BOTTOM = (12, 14, 16, 18)
DROP_BOTTOM_LEVELS = (0.120, 0.128, 0.136, 0.144)
DROP_BOTTOM_TABLE = (18, 16, 14, 12)
DROP_BEFORE = 4
DROP_AFTER = 3
STACK_NOISE = 0.01 * 32768


def stack_bins(bins, symbols):
    return [Carrier(tone(4 * k + offset), 0.0, STACK_BIN_LEVEL, phase=math.pi * (i % 2), depth=0.0, symbols=symbols)
            for i, (k, offset) in enumerate(zip(bins, STACK_OFFSETS))]


def case_stack_drop():
    seed = 121
    loads = stack_loads(np.random.default_rng(seed))
    det = det_cfg(1, 32, 1, 1, 255)
    loop = loop_cfg(0, 0, 2)
    writes = config_writes(det, loop, model.ERASE_CFG_RESET, loads)
    first = config_cycles(writes)
    top = [Tone(k, DROP_TOP_LEVEL * 32768, math.pi * (i % 2), start=0 if i == 0 else DROP_FIRST_ALONE)
           for i, k in enumerate(DROP_TOP)]
    start = settled(frame_changes(tone_samples(top, 0, 512 * 16), writes, first))

    # The samples change on the first frame boundary after the fourth symbol. That leaves room for
    # the plain symbol before the move to start a run of its own, which it must, because a symbol
    # offered right behind another has its bin 0 known only to within the latency limit.
    last_bin = start + DROP_BEFORE * model.SYMBOL_BINS - 1
    change = 512 * math.ceil((last_bin - first) / CYCLES_PER_SAMPLE / 512)
    for t in top:
        t.stop = change
    bottom = [Tone(k, level * 32768, math.pi * (i % 2), start=change)
              for i, (k, level) in enumerate(zip(DROP_BOTTOM, DROP_BOTTOM_LEVELS))]

    def plan(changes, _):
        late = [c for c in changes if c > start]
        if len(late) != 1:
            raise RuntimeError("stack_drop table changes %s" % late)
        head = [("at", start)] + ["b2b"] * DROP_BEFORE
        return head + [("at", model.placement_window(late[0])[0] - 1)] + ["b2b"] * DROP_AFTER

    split = DROP_BEFORE + 2
    carriers = stack_bins(DROP_TOP, range(split)) + stack_bins(DROP_BOTTOM, range(split, split + DROP_AFTER))
    return build("stack_drop", carriers, STACK_LINE, plan, seed=seed, det=det, loop=loop, erase=model.ERASE_CFG_RESET,
                 loads=loads, tones=top + bottom, noise=STACK_NOISE,
                 summary="four trained slots on windows clamped at 1,984, all moved to the bottom by one commit "
                         "between a plain symbol and the weight-update symbol behind it")


# Stack renewed and dropped
# The top stack is new in a weight-update symbol and moves to the bottom for the next, back to back,
# so the detector changes the whole table in two frames in a row. Each top carrier is on for the
# middle 640 samples of one frame. In that frame the averages rise about 38% over 16 x MIN_POWER,
# and the next frame sees little of the carriers and halves them to about 26% under it. Since no
# frame holds the carriers whole, quadrature phases are needed to keep the four peaks apart. The
# bottom carriers start a quarter frame into the next frame, so that they are resolved there and too
# weak in the frame before. The windows at the bottom all clamp to tones 0 to 63.
RENEW_TOP = (504, 506, 508, 510)
RENEW_TOP_LEVELS = (0.082, 0.082, 0.081, 0.087)
RENEW_BOTTOM = (2, 4, 6, 8)
RENEW_BOTTOM_LEVEL = 0.12
RENEW_FRAME = 2
RENEW_EDGE = 192
RENEW_BOTTOM_START = 512 * RENEW_FRAME + 768


def case_stack_renew():
    seed = 120
    frame = 512 * RENEW_FRAME
    top = [Tone(k, level * 32768, math.pi / 2 * i, start=frame + RENEW_EDGE, stop=frame + 1024 - RENEW_EDGE)
           for i, (k, level) in enumerate(zip(RENEW_TOP, RENEW_TOP_LEVELS))]
    bottom = [Tone(k, RENEW_BOTTOM_LEVEL * 32768, math.pi * (i % 2), start=RENEW_BOTTOM_START)
              for i, k in enumerate(RENEW_BOTTOM)]

    # The symbol on the top stack takes its bin 0 just ahead of the second commit window
    def plan(changes, _):
        if len(changes) != 2:
            raise RuntimeError("stack_renew table changes %s" % changes)
        return [("at", model.placement_window(changes[1])[0] - 1), "b2b"]

    carriers = stack_bins(RENEW_TOP, range(1)) + stack_bins(RENEW_BOTTOM, range(1, 2))
    return build("stack_renew", carriers, STACK_LINE, plan, seed=seed, det=det_cfg(1, 32, 1, 1, 255),
                 loop=loop_cfg(0, 0, 2), erase=model.ERASE_CFG_RESET, loads=stack_loads(np.random.default_rng(seed)),
                 tones=top + bottom, noise=STACK_NOISE,
                 summary="four new slots at the top in a weight-update symbol, all moved to windows clamped at 0 "
                         "for the next, back to back")


CASES = {
    "workload": case_workload,
    "phase_step": case_phase_step,
    "sloped": case_sloped,
    "quiet_band": case_quiet_band,
    "cluster": case_cluster,
    "band_edges": case_band_edges,
    "band_low": case_band_low,
    "bin_edge": case_bin_edge,
    "no_carrier": case_no_carrier,
    "unloaded_centre": case_unloaded_centre,
    "overlap_gap1": lambda: case_overlap("overlap_gap1", 1, 0xACE1),
    "overlap_gap14": lambda: case_overlap("overlap_gap14", 14, 0),
    "ranking": case_ranking,
    "stack_a": lambda: case_stack("stack_a", (337, 340, 343, 346), 115,
                                  "four new slots 12 tones apart in a weight-update symbol, twelve symbols back to back"),
    "stack_b": lambda: case_stack("stack_b", (453, 455, 457, 459), 116,
                                  "four new slots 8 tones apart in a weight-update symbol, twelve symbols back to back"),
    "stack_top": lambda: case_stack("stack_top", STACK_TOP, 117,
                                    "four new slots 8 tones apart at the top of the band, every window at 1,984, "
                                    "twelve symbols back to back", STACK_TOP_LEVELS),
    "stack_move": case_stack_move,
    "stack_drop": case_stack_drop,
    "stack_renew": case_stack_renew,
}


# Measurements

def window_residuals(case, expected, details):
    """Interference power left on the loaded tones of each half of every slot window, against none removed."""
    rows = []
    for n, symbol in enumerate(details["symbols"]):
        trace = symbol["trace"]
        if trace is None:
            continue
        clean = case.clean[n]
        interference = case.interference[n]
        base = n * model.SYMBOL_BINS
        for entry in trace["slots"]:
            c = entry["centre"]
            ws = model.window_start(c)
            halves = []
            for low, high in ((ws, c), (c, ws + model.WINDOW_TONES)):
                loaded = [x for x in range(low, high) if case.loads[x] > 0]
                before = sum(abs(interference[x]) ** 2 for x in loaded)
                after = sum(abs(complex(expected[base + x][2], expected[base + x][3]) - clean[x]) ** 2
                            for x in loaded)
                halves.append((before, after))
            rows.append((n, entry["slot"], c, halves, entry))
    return rows


def decibels(before, after):
    if after <= 0:
        return float("inf")
    return 10 * math.log10(before / after) if before > 0 else float("-inf")


# Checks on the generated cases

EXPECTED_BINS = {
    "phase_step": {50},
    "sloped": {15, 481},
    "quiet_band": {412},
    "cluster": {58, 63},
    "band_edges": {3, 19, 496, 510},
    "band_low": {1},
    "bin_edge": {45},
    "no_carrier": set(),
    "unloaded_centre": {91},
    "overlap_gap1": {100, 103, 106},
    "overlap_gap14": {100, 103, 106},
    "workload": {58, 193, 352, 510},
    "stack_a": {337, 340, 343, 346},
    "stack_b": {453, 455, 457, 459},
    "stack_top": set(STACK_TOP),
    "stack_move": set(MOVE_TOP),
    "stack_drop": set(DROP_TOP),
    "stack_renew": set(RENEW_TOP),
}


EXPECTED_CENTRES = {
    "band_edges": {10, 74, 1982, 2041},
    "band_low": {2},
    "overlap_gap1": {400, 412, 424},
    "overlap_gap14": {400, 412, 424},
}


def check_ranking(case, details):
    frames = details["frames"]
    config = model.Registers()
    for address, data in case.data["cfg"]:
        config.write(address, data)
    config = config.config
    first = next(f for f in frames if f["changed"])
    a = first["average"]
    order = sorted(first["candidates"], key=lambda k: (-a[k], k))
    assert len(order) == len(RANK_CARRIERS) and not any(active for active, _, _ in frames[first["frame"] - 1]["table"])
    assert [kb for _, kb, _ in first["table"]] == order[:model.SLOTS], "ranking: first table %s" % (first["table"],)
    strong = [k for k, _ in RANK_CARRIERS if k not in (360, 380)]
    tie = model.SLOTS - 2
    assert a[320] == a[380] and order[tie:tie + 3] == [320, 380, 360] and max(strong) < 360 < 380
    assert all(a[k] > a[380] for k in strong if k != 320) and a[360] < a[380]

    # Every slot released at least once, and free slots once outnumbered by new candidates
    released = set()
    crowded = False
    for before, after in zip(frames, frames[1:]):
        held = [kb for active, kb, _ in before["table"] if active]
        new = [k for k in after["candidates"] if all(abs(k - b) >= 2 for b in held)]
        kept = [s for s in range(model.SLOTS) if before["table"][s][0] and after["table"][s][0]
                and after["table"][s][1] == before["table"][s][1] and after["table"][s][2] == before["table"][s][2]]
        free = model.SLOTS - len(kept)
        released |= {s for s in range(model.SLOTS) if before["table"][s][0] and s not in kept}
        crowded = crowded or (0 < free < len(new) and any(before["table"][s][0] for s in range(model.SLOTS)
                                                          if s not in kept))
    assert released == set(range(model.SLOTS)) and crowded, "ranking: released %s" % sorted(released)

    # A slot on each moved carrier is kept to the end by the candidate beside it alone, for more
    # frames than RELEASE
    for kb, (k, _) in RANK_MOVES.items():
        held = [f for f in frames if any(active and bin == kb for active, bin, _ in f["table"])]
        slot = next(s for s, (active, bin, _) in enumerate(held[0]["table"]) if active and bin == kb)
        assert all(f["table"][slot] == held[0]["table"][slot] for f in frames[held[0]["frame"]:]), (
            "ranking: slot %d leaves bin %d" % (slot, kb))
        beside = [f for f in held if k in f["candidates"] and kb not in f["candidates"]]
        assert len(beside) > config.release and beside[-1] is frames[-1], (
            "ranking: bin %d holds its slot by %d alone for %d frames" % (kb, k, len(beside)))
        case.notes.append("slot %d kept on bin %d by the candidate at %d alone for %d frames"
                          % (slot, kb, k, len(beside)))

    # The edge bins in the settled frames: peaks whose level alone decides
    thresh = config.thresh
    for f in frames[-RANK_SETTLED:]:
        a = f["average"]
        for k in case.edges:
            assert a[k] > a[k - 1] and a[k] >= a[k + 1]
        below = 2 * floor_half(a, RANK_THRESH_ON)
        above = 2 * floor_half(a, RANK_THRESH_ABOVE)
        assert (thresh - 1) * below < 288 * a[RANK_THRESH_ON] <= thresh * below
        assert thresh * above < 288 * a[RANK_THRESH_ABOVE] <= (thresh + 1) * above
        assert a[RANK_POWER_ON] == 16 * config.min_power < a[RANK_POWER_ABOVE] <= 16 * config.min_power + 16
        assert min(a[RANK_THRESH_ON], a[RANK_THRESH_ABOVE]) > 16 * config.min_power
        assert min(below, above) >= 1 << 15, "ranking: floors %d and %d below 2^15" % (below, above)
        assert f["count"][RANK_THRESH_ON] == f["count"][RANK_POWER_ON] == 0
        assert f["count"][RANK_THRESH_ABOVE] > 0 and f["count"][RANK_POWER_ABOVE] > 0
    case.notes.append("first table %s, the tie between 320 and 380 at average %d, THRESH %d, MIN_POWER %d"
                      % (order[:8], first["average"][320], thresh, config.min_power))


def table_bins(table):
    return tuple(kb if active else None for active, kb, _ in table)


def check_stack_drop(case, details):
    symbols = details["symbols"]
    cycles = case.data["sym_cycles"]
    top = table_bins(symbols[0]["table"])
    bottom = DROP_BOTTOM_TABLE
    assert top == DROP_TOP_TABLE, "stack_drop: top table %s" % (top,)
    assert all(b == a + 1 for a, b in zip(cycles[:DROP_BEFORE], cycles[1:DROP_BEFORE + 1])), (
        "stack_drop: the first %d symbols are not back to back" % (DROP_BEFORE + 1))

    # One commit moves every slot, between back-to-back symbols
    first_bin0 = symbols[0]["bin0"][0]
    changed = [f for f in details["frames"] if f["changed"] and f["done"] + model.COMMIT_MIN > first_bin0]
    assert len(changed) == 1 and table_bins(changed[0]["table"]) == bottom, (
        "stack_drop: %d table changes after symbol 0" % len(changed))
    moved = [n for n in range(len(symbols) - 1)
             if table_bins(symbols[n]["table"]) == top and table_bins(symbols[n + 1]["table"]) == bottom]
    assert len(moved) == 1, "stack_drop: no symbol with every slot moved from the top to the bottom"
    n = moved[0]
    before = symbols[n]["trace"]
    after = symbols[n + 1]["trace"]
    assert cycles[n + 1] == cycles[n] + 1 and symbols[n]["bin0"][0] == symbols[n]["bin0"][1]
    assert symbols[n + 1]["bin0"][0] == symbols[n]["bin0"][0] + model.SYMBOL_BINS
    assert not before["weight_update"] and not any(e["new"] for e in before["slots"]), (
        "stack_drop: symbol %d is not a plain symbol with four kept slots" % n)
    assert after["weight_update"] and len(after["slots"]) == model.SLOTS and all(e["new"] for e in after["slots"]), (
        "stack_drop: symbol %d is not a weight-update symbol with four new slots" % (n + 1))
    for symbol in symbols[:n + 1]:
        starts = {model.window_start(e["centre"]) for e in symbol["trace"]["slots"]}
        assert starts == {model.SYMBOL_BINS - model.WINDOW_TONES}, "stack_drop: top windows from %s" % sorted(starts)
    updates = [later for later in symbols[n + 1:] if later["trace"]["weight_update"]
               and table_bins(later["table"]) == bottom]
    assert len(updates) >= 2, "stack_drop: %d weight-update symbols on the bottom stack" % len(updates)
    case.notes.append("symbol %d plain, centres %s, symbol %d weight update, centres %s, frm_done at %d, bin 0 at %d "
                      "and %d" % (n, [e["centre"] for e in before["slots"]], n + 1,
                                  [e["centre"] for e in after["slots"]], changed[0]["done"], cycles[n],
                                  symbols[n + 1]["bin0"][0]))


def check_stack_renew(case, details):
    symbols = details["symbols"]
    cycles = case.data["sym_cycles"]
    frames = details["frames"]

    # Two whole-table changes in successive frames, from no slot to the top stack to the bottom stack
    changed = [f for f in frames if f["changed"]]
    assert len(changed) == 2 and changed[1]["frame"] == changed[0]["frame"] + 1, (
        "stack_renew: table changes after frames %s" % [f["frame"] for f in changed])
    empty = frames[changed[0]["frame"] - 1]["table"]
    assert not any(active for active, _, _ in empty)
    assert sorted(table_bins(changed[0]["table"])) == sorted(RENEW_TOP)
    assert sorted(table_bins(changed[1]["table"])) == sorted(RENEW_BOTTOM)

    # The top stack new in a weight-update symbol, every slot new again at the bottom in the next
    assert len(symbols) == 2 and cycles[1] == cycles[0] + 1 and symbols[0]["bin0"][0] == symbols[0]["bin0"][1]
    assert symbols[1]["bin0"][0] == symbols[0]["bin0"][0] + model.SYMBOL_BINS
    before = symbols[0]["trace"]
    after = symbols[1]["trace"]
    assert before["weight_update"] and len(before["slots"]) == model.SLOTS and all(e["new"] for e in before["slots"])
    assert len(after["slots"]) == model.SLOTS and all(e["new"] for e in after["slots"])
    assert table_bins(symbols[0]["table"]) == table_bins(changed[0]["table"])
    assert table_bins(symbols[1]["table"]) == table_bins(changed[1]["table"])
    top_starts = {model.window_start(e["centre"]) for e in before["slots"]}
    bottom_starts = {model.window_start(e["centre"]) for e in after["slots"]}
    assert top_starts == {model.SYMBOL_BINS - model.WINDOW_TONES} and bottom_starts == {0}, (
        "stack_renew: windows from %s and %s" % (sorted(top_starts), sorted(bottom_starts)))
    case.notes.append("frames %d and %d change the table, frm_done at %d and %d, bin 0 at %d and %d, centres %s "
                      "then %s" % (changed[0]["frame"], changed[1]["frame"], changed[0]["done"], changed[1]["done"],
                                   cycles[0], symbols[1]["bin0"][0], [e["centre"] for e in before["slots"]],
                                   [e["centre"] for e in after["slots"]]))


def check_case(case, expected, details):
    name = case.name
    symbols = details["symbols"]
    if name == "ranking":
        check_ranking(case, details)
        return
    first_bins = {kb for active, kb, _ in symbols[0]["table"] if active}
    assert first_bins == EXPECTED_BINS[name], "%s: slots at %s" % (name, sorted(first_bins))
    for symbol in symbols[1:]:
        if name not in ("workload", "stack_move", "stack_drop", "stack_renew"):
            assert symbol["table"] == symbols[0]["table"], "%s: table changes between symbols" % name

    if name in EXPECTED_CENTRES:
        for symbol in symbols:
            centres = {entry["centre"] for entry in symbol["trace"]["slots"]}
            assert centres == EXPECTED_CENTRES[name], "%s: centres %s" % (name, sorted(centres))

    if name == "phase_step":
        assert abs((855e3 * SYMBOL_SECONDS) % 1 - 0.75) < 1e-9
    if name.startswith("overlap_"):
        slots = {entry["slot"]: entry["centre"] for entry in symbols[0]["trace"]["slots"]}
        assert slots[0] > slots[1] > slots[2], "%s: slot 0 is not the highest (%s)" % (name, slots)
        wrong, _ = model.run(case.data, descending=False)
        differ = [x for x in range(len(expected)) if wrong[x] != expected[x]]
        assert differ, "%s: ascending order gives the same output" % name
        case.notes.append("%d output bins differ in ascending order of centre, first at symbol %d tone %d"
                          % (len(differ), differ[0] // model.SYMBOL_BINS, differ[0] % model.SYMBOL_BINS))
    if name == "band_low":
        first = symbols[0]["trace"]
        assert first["weight_update"] and first["slots"][0]["new"], (
            "band_low: symbol 0 is not a weight-update symbol with a new slot")
        for n, symbol in enumerate(symbols):
            assert len(symbol["trace"]["slots"]) == 1
            entry = symbol["trace"]["slots"][0]
            turns = [entry["centre"] + offset for offset in model.ACQUISITION_OFFSETS]
            assert entry["kb"] == 1 and model.window_start(entry["centre"]) == 0 and min(turns) == -1, (
                "band_low: symbol %d acquires on tones %s" % (n, turns))
            assert symbol["bound"] > 0, "band_low: symbol %d has no latency bound" % n
        case.notes.append("acquisition on tones %s, latency bounds %s"
                          % (turns, [symbol["bound"] for symbol in symbols]))
    if name == "no_carrier":
        for n, symbol in enumerate(case.data["bins"]):
            out = expected[n * model.SYMBOL_BINS:(n + 1) * model.SYMBOL_BINS]
            assert all(e == (0, x, symbol[x][0], symbol[x][1]) for x, e in enumerate(out))
    if name == "unloaded_centre":
        for symbol in symbols:
            for entry in symbol["trace"]["slots"]:
                c = entry["centre"]
                assert all(case.loads[c + o] == 0 for o in model.ACQUISITION_OFFSETS)
    if name == "quiet_band":
        for symbol in symbols:
            for entry in symbol["trace"]["slots"]:
                assert 1624 <= entry["centre"] <= 1669
    if name in ("stack_a", "stack_b", "stack_top"):
        first = symbols[0]["trace"]
        assert first["weight_update"] and len(first["slots"]) == model.SLOTS and all(e["new"] for e in first["slots"]), (
            "%s: symbol 0 is not a weight-update symbol with four new slots" % name)
        starts = [model.window_start(e["centre"]) for e in first["slots"]]
        assert max(starts) - min(starts) < model.WINDOW_TONES, "%s: windows from %s do not all overlap" % (name, starts)
        centres = sorted(e["centre"] for e in first["slots"])
        cycles = case.data["sym_cycles"]
        assert all(b == a + 1 for a, b in zip(cycles, cycles[1:])), "%s: symbols are not back to back" % name
        alone = [model.latency_bound(symbol["trace"], 1) for symbol in symbols[:3]]
        case.notes.append("centres %s, windows from %s, bounds of symbols 0 to 2 if each came alone %s"
                          % (centres, sorted(starts), alone))
    if name == "stack_move":
        moved = [n for n in range(len(symbols) - 1)
                 if all(symbols[n]["table"][s][0] and symbols[n + 1]["table"][s][0] for s in range(model.SLOTS))
                 and {kb for _, kb, _ in symbols[n]["table"]} == set(MOVE_TOP)
                 and {kb for _, kb, _ in symbols[n + 1]["table"]} == set(MOVE_BOTTOM)]
        assert len(moved) == 1, "stack_move: no two symbols with every slot moved from %s to %s" % (MOVE_TOP,
                                                                                                 MOVE_BOTTOM)
        n = moved[0]
        for m in range(1, len(symbols)):
            if m != n + 1:
                assert symbols[m]["table"] == symbols[m - 1]["table"], "stack_move: table changes at symbol %d" % m
        before = symbols[n]["trace"]
        after = symbols[n + 1]["trace"]
        starts = [model.window_start(e["centre"]) for e in before["slots"]]
        assert before["weight_update"] and len(before["slots"]) == model.SLOTS, (
            "stack_move: symbol %d is not a weight-update symbol with four slots" % n)
        assert max(starts) - min(starts) < model.WINDOW_TONES, "stack_move: windows from %s do not all overlap" % starts
        assert len(after["slots"]) == model.SLOTS and all(e["new"] for e in after["slots"])
        cycles = case.data["sym_cycles"]
        assert cycles[n + 1] == cycles[n] + 1, "stack_move: symbols %d and %d are not back to back" % (n, n + 1)
        assert symbols[n]["bin0"][0] == symbols[n]["bin0"][1]
        assert symbols[n + 1]["bin0"][0] == symbols[n]["bin0"][0] + model.SYMBOL_BINS
        assert after["slots"][0]["slot"] == before["slots"][-1]["slot"], (
            "stack_move: the slot that finishes symbol %d last does not lead symbol %d" % (n, n + 1))
        change = [f["done"] for f in details["frames"] if f["changed"] and f["done"] < cycles[n + 1]][-1]
        case.notes.append("symbol %d, centres %s from %s, symbol %d, centres %s, frm_done at %d, bin 0 at %d and %d"
                          % (n, [e["centre"] for e in before["slots"]], sorted(starts), n + 1,
                             [e["centre"] for e in after["slots"]], change, cycles[n], symbols[n + 1]["bin0"][0]))
    if name == "stack_drop":
        check_stack_drop(case, details)
    if name == "stack_renew":
        check_stack_renew(case, details)
    if name == "workload":
        moved = None
        for n in range(1, len(symbols)):
            before = symbols[n - 1]["table"]
            after = symbols[n]["table"]
            for s in range(model.SLOTS):
                if before[s][1] == 510 and after[s][1] == 8 and before[s][0] and after[s][0]:
                    moved = (n - 1, s)
        assert moved is not None, "workload: no move from bin 510 to bin 8"
        n, s = moved
        assert symbols[n]["trace"]["weight_update"], "workload: symbol %d is not a weight-update symbol" % n
        assert symbols[n]["bin0"][0] == symbols[n]["bin0"][1]
        cycles = case.data["sym_cycles"]
        window = model.COMMIT_MAX - model.COMMIT_MIN + 2 * model.PLACEMENT_MARGIN + 1
        assert cycles[n + 1] == cycles[n] + 1, (
            "workload: symbols %d and %d are not back to back, the commit window and its margins take %d cycles"
            % (n, n + 1, window))
        assert symbols[n + 1]["bin0"][0] == symbols[n]["bin0"][0] + model.SYMBOL_BINS
        change = [f["done"] for f in details["frames"] if f["changed"] and f["done"] < cycles[n + 1]][-1]
        case.notes.append("slot %d moved from bin 510 to bin 8 between back-to-back symbols %d and %d: frm_done "
                          "at %d, bin 0 at %d and %d, %d cycles ahead of and %d after the commit window"
                          % (s, n, n + 1, change, cycles[n], symbols[n + 1]["bin0"][0],
                             change + model.COMMIT_MIN - cycles[n],
                             symbols[n + 1]["bin0"][0] - change - model.COMMIT_MAX))
        assert sum(1 for active, _, _ in symbols[0]["table"] if active) == model.SLOTS


def case_end(case, details):
    """Cycles of the case in the bench up to the check of the last frame's table."""
    data = case.data
    timing = model.symbol_timing({"bin_gap": data["bin_gap"], "sym_cycles": data["sym_cycles"],
                                  "backpressure": bool(data["backpressure"])})
    end = model.sample_cycle(data["first_sample_cycle"], len(data["samples"]) - 1)
    if timing:
        end = max(end, timing[-1][1] + model.SYMBOL_BINS * data["bin_gap"] + model.LATENCY_LIMIT)
    if details["frames"]:
        end = max(end, details["frames"][-1]["done"] + model.COMMIT_MAX + 200)
    return end


def main(names):
    outputs = {}
    total = 0
    for name in names:
        case = CASES[name]()
        expected, details = model.run(case.data)
        check_case(case, expected, details)
        write_case(case, expected, details)
        outputs[name] = expected
        end = case_end(case, details)
        total += end
        rows = window_residuals(case, expected, details)
        gains = [(decibels(*h[0]), decibels(*h[1])) for _, _, _, h, _ in rows]
        erased = sum(e[0] for e in expected)
        slots = sorted({s for _, s, _, _, _ in rows})
        centres = sorted({c for _, _, c, _, _ in rows})
        text = "%-16s %6d samples %2d symbols gap %2d end %7d cycles, slots %s, centres %s, %d erased bins" % (
            name, len(case.data["samples"]), len(case.data["sym_cycles"]), case.gap, end, slots, centres, erased)
        if gains:
            text += ", residual gain lower %.1f..%.1f dB upper %.1f..%.1f dB" % (
                min(g[0] for g in gains), max(g[0] for g in gains), min(g[1] for g in gains), max(g[1] for g in gains))
        print(text)
        print("  " + case.summary)
        for note in case.notes:
            print("  " + note)
    overlap = [outputs[n] for n in ("overlap_gap1", "overlap_gap14") if n in outputs]
    if len(overlap) > 1:
        assert all(o == overlap[0] for o in overlap), "overlap cases differ"
        print("overlap cases give identical expected output")
    print("total %d cycles" % total)


if __name__ == "__main__":
    main(sys.argv[1:] or list(CASES))
