"""Self-check of the reference model (python3 model/check_model.py [--broken])."""

import math
import os
import sys

sys.dont_write_bytecode = True

import numpy as np

import gen_cases
import rfi_model as model

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def test_frames(rng):
    frames = []
    for index in range(12):
        noise = rng.normal(0.0, 500.0 + 900.0 * index, 1024)
        t = np.arange(1024)
        tone = (4000.0 + 700 * index) * np.cos(2 * np.pi * rng.uniform(1, 500) * t / 1024 + rng.uniform(0, 6.3))
        frames.append([int(v) for v in np.clip(np.round(noise + tone), -32768, 32767)])
    frames.append([32767 if (i // 3) % 2 else -32768 for i in range(1024)])
    return frames


def half_away(values):
    return [int(v) for v in np.sign(values) * np.floor(np.abs(values) + 0.5)]


def check_tables():
    i = np.arange(1024)
    m = np.arange(256)
    k = np.arange(512)
    offset = np.arange(64) - 32.5
    window = half_away(32767 * np.sin(np.pi * (i + 0.5) / 1024) ** 2)
    twiddle = list(zip(half_away(32767 * np.cos(2 * np.pi * m / 512)), half_away(-32767 * np.sin(2 * np.pi * m / 512))))
    split = list(zip(half_away(32767 * np.cos(np.pi * k / 512)), half_away(32767 * np.sin(np.pi * k / 512))))
    kernel = [(v, 0) for v in half_away(32767 * np.sinc(offset))]
    check(model.WINDOW == window and model.TWIDDLE == twiddle and model.SPLIT == split and model.KERNEL == kernel,
          "window, twiddle, split and kernel tables match numpy")
    w = model.WINDOW
    check(all(w[i] == w[1023 - i] for i in range(512)) and max(w) == 32767 and w[0] == 0,
          "Hann table symmetric, w[0] = %d, w[511] = %d" % (w[0], w[511]))
    check(model.TWIDDLE[0] == (32767, 0) and model.TWIDDLE[128] == (0, -32767) and model.TWIDDLE[64] == (23170, -23170),
          "twiddles W[0], W[64], W[128] = %s %s %s" % (model.TWIDDLE[0], model.TWIDDLE[64], model.TWIDDLE[128]))
    kernel = [v for v, _ in model.KERNEL]
    alternating = (all(kernel[33 + j] * (-1) ** j > 0 for j in range(31))
                   and all(kernel[32 - j] * (-1) ** j > 0 for j in range(33)))
    check(kernel[32] == kernel[33] == 20860 and alternating,
          "kernel = %d at c and c+1, tails alternating from there" % kernel[32])


def check_fft(frames):
    worst = 0.0
    squares = []
    for frame in frames:
        points = model.window_frame(frame)
        got = np.array([complex(*z) for z in model.fft512(points)])
        reference = np.fft.fft(np.array([complex(*z) for z in points])) / 512
        error = np.abs(got - reference)
        worst = max(worst, error.max())
        squares.append(np.mean(error ** 2))
    rms = math.sqrt(sum(squares) / len(squares))
    check(rms < 1.2 and worst < 5.0, "FFT against numpy: rms error %.2f LSB, largest %.2f LSB (limits 1.2, 5)"
          % (rms, worst))

    stages = model.fft512_stages(model.window_frame(frames[0]))
    final = [stages[-1][model.bitrev9(k)] for k in range(512)]
    check(len(stages) == 9 and final == model.fft512(model.window_frame(frames[0])), "stage arrays end in the FFT result")


def check_split(frames):
    worst = 0.0
    power_error = 0.0
    for frame in frames:
        points = model.window_frame(frame)
        bins, powers = model.split_power(model.fft512(points))
        interleaved = np.array([v for z in points for v in z], dtype=float)
        reference = np.fft.rfft(interleaved)[:512] / 512
        got = np.array([complex(*x) for x in bins])
        worst = max(worst, np.abs(got - reference).max())
        for k in range(512):
            exact = abs(reference[k]) ** 2 / 128
            if exact > 400:
                power_error = max(power_error, abs(powers[k] - exact) / exact)
    check(worst < 6.0, "split against numpy rfft: largest bin error %.2f LSB (limit 6)" % worst)
    check(power_error < 0.05, "p24 against numpy above 400: largest relative error %.4f (limit 0.05)" % power_error)

    # Only X = (-32768, -32768) gives p = 2^31, the one power that p24 clamps
    z = [(0, 0)] * 512
    z[1] = (-32767, -32768)
    z[511] = (-32768, 32767)
    x, p24 = model.split_bin(z, 1)
    check(x == (-32768, -32768) and p24 == (1 << 24) - 1, "bin 1 of a full-scale frame: X = %s, p24 = %d" % (x, p24))


def check_fast_powers(frames):
    same = all(list(gen_cases.fast_powers(frame)) == model.split_power(model.fft512(model.window_frame(frame)))[1]
               for frame in frames)
    check(same, "the generator's numpy powers equal the model's on every test frame")


def check_latency_bound():
    entry = {"slot": 0, "new": False, "kb": 505, "centre": 2020}
    plain = model.latency_bound({"weight_update": False, "slots": [entry]}, 1)
    update = model.latency_bound({"weight_update": True, "slots": [entry]}, 1)
    fresh = model.latency_bound({"weight_update": False, "slots": [dict(entry, new=True)]}, 1)
    empty = model.latency_bound(None, 1)

    # Up to four slots keep a turn every eight cycles in a weight-update symbol
    rate = update == plain if model.SLOTS <= 4 else update - plain >= 72 * 8
    check(rate and fresh - plain >= 5 * 8 and empty < 100,
          "latency bound of a slot at tone 2,020: %d plain, %d in a weight-update symbol, %d new, %d with no slot"
          % (plain, update, fresh, empty))


def check_mapping(rng):
    wrong = []
    for _ in range(40):
        tone = rng.uniform(50, 1990)
        if abs((tone / 4) % 1 - 0.5) < 0.075:
            continue
        t = np.arange(1024)
        frame = [int(v) for v in np.round(8000 * np.cos(2 * np.pi * tone / 4 * t / 1024 + 0.3))]
        _, powers = model.split_power(model.fft512(model.window_frame(frame)))
        peak = int(np.argmax(powers))
        expected = int(tone / 4 + 0.5)
        if peak != expected:
            wrong.append((round(tone, 2), peak, expected))
    check(not wrong, "a carrier at main tone t peaks in detector bin round(t/4) %s" % (wrong or ""))


def judged(averages, thresh=160, min_power=4):
    config = model.Config()
    config.det_cfg = gen_cases.det_cfg(3, thresh, 1, 1, min_power)
    detector = model.Detector()
    detector.average = list(averages)
    detector.judge(config)
    return detector.candidates


def check_candidates():
    flat = [100] * 512
    edges = list(flat)
    edges[3] = 5000
    edges[508] = 5000
    edges[511] = 9000
    check(judged(edges) == [3, 508], "peaks at bins 3 and 508 judged on one side, bin 511 never: %s" % judged(edges))

    pair = list(flat)
    pair[200] = 100000
    pair[208] = 8000
    two_sided = 288 * pair[208] > 160 * sum(pair[208 - j] + pair[208 + j] for j in range(4, 13))
    check(judged(pair) == [200, 208] and not two_sided,
          "a carrier 8 bins from a stronger one is found on its quiet side: %s" % judged(pair))

    quiet = [0] * 512
    quiet[300] = 64
    louder = list(quiet)
    louder[300] = 65
    faint = [0] * 512
    faint[300] = 1
    check(judged(quiet) == [] and judged(louder) == [300] and judged(faint, min_power=0) == [300],
          "MIN_POWER 4 needs an average above 64 where the floor is zero")


def check_no_carrier_floor():
    case = gen_cases.case_no_carrier()
    counts = []
    for min_power in (0, 4):
        writes = [(address, (data & 0x00FFFFFF) | (min_power << 24)) if address == 0x004 else (address, data)
                  for address, data in case.data["cfg"]]
        registers = model.Registers()
        for address, data in writes:
            registers.write(address, data)
        detector = model.Detector()
        assigned = set()
        samples = case.data["samples"]
        for frame in range((len(samples) - 512) // 512):
            points = model.window_frame(samples[512 * frame:512 * frame + 1024])
            detector.frame(model.fft512(points), registers.config)
            assigned |= {kb for active, kb, _ in detector.table() if active}
        counts.append(len(assigned))
    check(counts[0] > 0 and counts[1] == 0,
          "no_carrier: MIN_POWER 0 would assign %d bins, MIN_POWER 4 none" % counts[0])


def probe_symbol(rng, carrier, level, loads):
    values = []
    for x in range(model.SYMBOL_BINS):
        b = loads[x]
        data = (int(rng.integers(-16384, 16384)), int(rng.integers(-16384, 16384)))
        point = model.slice_point(data, b) if b else (0, 0)
        leak = level * np.sinc(x - carrier)
        values.append((model.sat16(point[0] + int(round(leak))), point[1]))
    return values


def check_centre_move(rng):
    wrong = []
    for b in (0, 4):
        loads = [6] * model.SYMBOL_BINS
        for x in range(198, 203):
            loads[x] = b
        for carrier in np.arange(198.1, 202.0, 0.2):
            values = probe_symbol(rng, carrier, 3000, loads)
            centre = model.centre_move(values, loads, 50)
            if centre != int(carrier):
                wrong.append((b, round(carrier, 2), centre))
    check(not wrong, "centre move puts carriers at 198.1 to 201.9 between c and c+1, probes with b = 0 and 4 %s"
          % (wrong or ""))

    loads = [4] * model.SYMBOL_BINS
    grid = probe_symbol(rng, 0.0, 0, loads)
    check(model.centre_move(grid, loads, 50) == 198, "centre move on data exactly on the grid takes the lowest tone")


def check_new_slot():
    config = model.Config()
    config.exc_en = 1
    config.loop_cfg = gen_cases.loop_cfg(0, 0, 2)
    cfg = model.LoopConfig(config)
    loads = [2] * model.SYMBOL_BINS
    values = [(0, 0)] * model.SYMBOL_BINS
    loop = model.Loop()
    empty = [(False, 0, 0)] * model.SLOTS
    sequence = [(True, 50, 1), (True, 50, 1), (True, 60, 1), (True, 60, 0), (False, 60, 0), (True, 60, 0)]
    seen = []
    for entry in sequence:
        loop.symbol(values, loads, cfg, tuple([entry] + empty[1:]))
        slots = loop.trace[-1]["slots"]
        seen.append(slots[0]["new"] if slots else None)
    check(seen == [True, False, True, True, None, True],
          "slot 0 is new on a first assignment, another bin, another generation bit and after a gap: %s" % seen)


def check_detection():
    for name in ("phase_step", "cluster", "sloped", "band_edges", "workload"):
        case = gen_cases.CASES[name]()
        _, details = model.run(case.data)
        table = details["symbols"][0]["table"]
        found = sorted(kb for active, kb, _ in table if active)
        expected = sorted(gen_cases.EXPECTED_BINS[name])
        check(found == expected, "%s: detector assigns bins %s, carriers at %s" % (name, found, expected))


def residual_gains(case):
    expected, details = model.run(case.data)
    rows = gen_cases.window_residuals(case, expected, details)
    return [(n, gen_cases.decibels(*h[0]), gen_cases.decibels(*h[1])) for n, _, _, h, _ in rows]


def check_excision():
    case = gen_cases.case_phase_step()
    gains = residual_gains(case)
    for n, lower, upper in gains:
        print("      phase_step symbol %d: lower half %.1f dB, upper half %.1f dB" % (n, lower, upper))
    check(all(lower > 3.0 and upper > 3.0 for _, lower, upper in gains),
          "phase_step: excision lowers the interference on both halves of the window in every symbol")

    # Carrier position against the centre, judged from a quarter to three quarters of a tone.
    # Closer to a tone the half-tone kernel does not fit, and those rows are printed only.
    plan = [0, "b2b", "b2b", 0, "b2b", "b2b"]
    middle = []
    for position in (200.02, 200.1, 200.25, 200.4, 200.5, 200.6, 200.75, 200.9, 200.98):
        carriers = [gen_cases.Carrier(gen_cases.tone(position), 2500, 22000, phase=0.3)]
        other = gen_cases.build("position", carriers, gen_cases.FLAT, plan, seed=101)
        rows = residual_gains(other)
        lower = [g for _, g, _ in rows]
        upper = [g for _, _, g in rows]
        print("      carrier at tone %.2f: lower half %.1f..%.1f dB, upper half %.1f..%.1f dB"
              % (position, min(lower), max(lower), min(upper), max(upper)))
        if 200.25 <= position <= 200.75:
            middle.append(min(lower + upper))
    check(min(middle) > 3.0, "carriers 0.25 to 0.75 tone above the centre: every symbol gains at least %.1f dB"
          % min(middle))


def check_case_files():
    root = gen_cases.CASE_ROOT
    names = sorted(os.listdir(root)) if os.path.isdir(root) else []
    check(set(gen_cases.CASES) <= set(names), "every listed case has files in tests/cases")
    for name in names:
        case, expected = model.load_case(os.path.join(root, name))
        try:
            result, details = model.run(case)
        except RuntimeError as error:
            check(False, "%s: case files run through the model (%s)" % (name, error))
            continue
        check(result == expected, "%s: case files reproduce expect.hex (%d bins)" % (name, len(expected)))
        check(model.state_of(details) == model.load_state(os.path.join(root, name)),
              "%s: case files reproduce slots.hex, hist.hex, latency.hex and status.hex" % name)


def main():
    if "--broken" in sys.argv:
        twiddle = model.TWIDDLE[37]
        model.TWIDDLE[37] = (twiddle[1], twiddle[0])
        print("twiddle 37 deliberately broken: real and imaginary parts swapped")
    rng = np.random.default_rng(7)
    frames = test_frames(rng)
    check_tables()
    check_fft(frames)
    check_split(frames)
    check_fast_powers(frames)
    check_latency_bound()
    check_mapping(rng)
    check_candidates()
    check_no_carrier_floor()
    check_centre_move(rng)
    check_new_slot()
    check_detection()
    check_excision()
    if "--quick" not in sys.argv:
        check_case_files()
    print("%d failures" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
