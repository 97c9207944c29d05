#!/usr/bin/env python3
"""Tests of the reference model. With --bad every test runs on its own wrong input and must fail."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import madanga_model as model  # noqa: E402

FULL_SCALE = 1 << 23


def secondary_path(taps):
    """Plant of the tone loop: two passes of output delay, then a damped 2 kHz resonance."""
    j = np.arange(taps, dtype=float)
    response = np.where(j >= 2, np.exp(-(j - 2) / 16.0) * np.sin(2 * np.pi * (j - 2) / 48.0),
                        0.0)
    response *= 0.5 / np.max(np.abs(response))
    response[2:] -= (np.sum(response) - 0.2) / (taps - 2)
    return [int(round(value * FULL_SCALE)) for value in response]


def plant(path, outputs):
    """Output of the path at pass m from y[m - 1], y[m - 2] and so on (tap 0 is zero)."""
    return sum(s * y for s, y in zip(path[1:], outputs)) >> 23


# Update sign

def closed_loop_tone(sign, passes=6000):
    """The error microphone hears a 200 Hz tone plus the output through the exact path.

    The tone reaches the ear as the filtered reference times 0.3, delayed by 16 passes. A
    filter of 32 equal weights then cancels it, which is the fast mode of a tone.
    """
    path = secondary_path(32)
    engine = model.LmsEngine([s & 0xFFFFFF for s in path], taps=32, model_taps=32,
                             references=1)
    engine.sign = sign
    references = [0] * 48
    outputs = [0] * 32
    errors = []
    disturbances = []
    for m in range(passes):
        reference = int(0.25 * FULL_SCALE * math.sin(2 * math.pi * 200 * m / 96e3))
        references = [reference] + references[:-1]
        disturbance = (3 * (sum(s * x for s, x in zip(path, references[16:])) >> 23)) // 10
        error = model.sat(disturbance + plant(path, outputs), 24)
        errors.append(error)
        disturbances.append(disturbance)
        y = engine.run_pass([reference], error, 0x1000, True)
        outputs = [y] + outputs[:-1]
    residual = np.mean(np.square(errors[-480:], dtype=float))
    alone = np.mean(np.square(disturbances[-480:], dtype=float))
    return 10 * math.log10(residual / alone)


def test_update_sign(bad):
    descending = closed_loop_tone(-1 if bad else 1)
    climbing = closed_loop_tone(1 if bad else -1)
    ok = descending < -30 and climbing > 20
    return ok, "error against the tone alone %.1f dB with w - mu e x', %+.1f dB with w + mu e x'" % (
        descending, climbing)


# Biquad noise floor

def section_error(rounded, samples=1 << 16):
    """A 100 Hz lowpass at 384 kHz against the same quantized section in double precision."""
    w = 2 * math.pi * 100 / 384e3
    alpha = math.sin(w) / (2 * 0.707)
    c = math.cos(w)
    a0 = 1 + alpha
    real = [(1 - c) / 2 / a0, (1 - c) / a0, (1 - c) / 2 / a0, -2 * c / a0, (1 - alpha) / a0]
    words = [int(round(value * (1 << 22))) for value in real]
    words[3] = int(round((1 + real[3] + real[4]) * (1 << 22))) - (1 << 22) - words[4]
    b0, b1, b2, a1, a2 = (value / (1 << 22) for value in words)

    engine = model.BiquadEngine([0] * 256)
    engine.rounded_feedback = rounded
    rng = np.random.default_rng(7)
    x = rng.integers(-FULL_SCALE // 8, FULL_SCALE // 8, samples)
    x1 = x2 = y1 = y2 = 0.0
    error = np.empty(samples)
    for n in range(samples):
        xn = float(x[n])
        exact = b0 * xn + b1 * x1 + b2 * x2 - a1 * y1 - a2 * y2
        x2, x1, y2, y1 = x1, xn, y1, exact
        error[n] = engine.section(0, words, int(x[n])) - exact
    settled = error[samples // 4:]
    return 10 * math.log10(np.mean(settled ** 2) / FULL_SCALE ** 2)


def test_biquad_noise_floor(bad):
    full = section_error(rounded=bad)
    rounded = section_error(rounded=True)
    difference = rounded - full
    ok = 70 < difference < 95
    return ok, "error floor %.1f dBFS with y_full, %.1f dBFS with rounded y, %.1f dB apart" % (
        full, rounded, difference)


# Modulator

def max_run(bits):
    best = current = 1
    for previous, bit in zip(bits, bits[1:]):
        current = current + 1 if bit == previous else 1
        best = max(best, current)
    return best


def interpolated(values):
    slots = []
    previous = 0
    for value in values:
        slots.extend(model.interpolate(previous, value, n) for n in range(8))
        previous = value
    return slots


def modulator_run(inputs, overload_limit):
    saved = model.DSM_OVERLOAD_LIMIT
    model.DSM_OVERLOAD_LIMIT = overload_limit
    try:
        modulator = model.Modulator()
        bits = []
        clamped = 0
        peak = 0
        for q in inputs:
            bits.append(modulator.step(q))
            clamped += modulator.overload
            peak = max(peak, max(abs(s) for s in modulator.states()))
        return bits, clamped, peak, modulator.resets
    finally:
        model.DSM_OVERLOAD_LIMIT = saved


def test_modulator(bad):
    rng = np.random.default_rng(11)
    top = FULL_SCALE - 1
    segment = 20000
    rest = [0] * 6000
    in_range = {
        "DC +FS": [top] * segment,
        "DC -FS": [-FULL_SCALE] * segment,
        "1 kHz FS": [int(top * math.sin(2 * math.pi * 1e3 * n / 3.072e6)) for n in range(segment)],
        "20 kHz FS": [int(top * math.sin(2 * math.pi * 20e3 * n / 3.072e6)) for n in range(segment)],
        "noise FS": interpolated(list(rng.integers(-FULL_SCALE, FULL_SCALE, segment // 8))),
    }
    over_range = {
        "DC 2 FS": [2 * FULL_SCALE] * segment,
        "1 kHz 3 FS": [int(3 * FULL_SCALE * math.sin(2 * math.pi * 1e3 * n / 3.072e6))
                       for n in range(segment)],
        "noise 3 FS": interpolated(list(rng.integers(-3 * FULL_SCALE, 3 * FULL_SCALE,
                                                      segment // 8))),
    }
    # The wrong input turns the overload reset off, which leaves a stuck limit cycle
    limit = 10 ** 9 if bad else model.DSM_OVERLOAD_LIMIT
    failures = []
    largest = 0
    for name, inputs in in_range.items():
        bits, clamped, peak, _ = modulator_run(inputs + rest, limit)
        largest = max(largest, peak)
        if clamped or max_run(bits[-2000:]) > 4:
            failures.append(name)
    resets = 0
    for name, inputs in over_range.items():
        bits, _, _, count = modulator_run(inputs + rest, limit)
        resets += count
        tail = bits[-2000:]
        if max_run(tail) > 4 or abs(sum(tail) / len(tail) - 0.5) > 0.02 or count == 0:
            failures.append(name)
    ok = not failures
    detail = "largest state 2^%.2f at full scale, %d resets over range" % (math.log2(largest), resets)
    if failures:
        detail += ", failed: " + ", ".join(failures)
    return ok, detail


# CIC

def wrap_16(values, bits):
    return (values + (1 << 15)) % (1 << 16) - (1 << 15)


def test_cic_run_of_ones(bad):
    bits = np.ones(8 * 20, dtype=np.int64)
    saved = model.sat_array
    # The wrong input is a CIC output that wraps instead of saturating
    if bad:
        model.sat_array = wrap_16
    try:
        samples = model.cic_decimate(bits)
    finally:
        model.sat_array = saved
    ok = all(int(value) == 32767 for value in samples[5:])
    return ok, "samples after a run of ones are %d" % int(samples[-1])


# DC offset

def test_dc_offset(bad, seconds=20.0):
    """1% DC on every microphone, closed loop at 96 kHz with 8 taps and a 6-tap path."""
    path = [int(value * FULL_SCALE) for value in (0.0, 0.0, 0.6, 0.2, -0.3, -0.4)]
    engine = model.LmsEngine([s & 0xFFFFFF for s in path], taps=8, model_taps=6, references=1)
    rng = np.random.default_rng(13)
    offset = FULL_SCALE // 100
    passes = int(seconds * 96e3)
    white = (rng.standard_normal(passes + 6) * 0.02 * FULL_SCALE).astype(np.int64)
    noise = (white[1:] - white[:-1]).tolist()
    reference_blocker = [0]
    error_blocker = [0]
    outputs = [0] * 6
    limit = 1 << 30
    halfway = None
    largest = 0
    for m in range(passes):
        reference = noise[m + 4] + offset
        disturbance = (noise[m] >> 2) + offset
        error = model.sat(disturbance + plant(path, outputs), 24)
        if not bad:
            reference = model.blocker_step(reference_blocker, reference)
            error = model.blocker_step(error_blocker, error)
        y = engine.run_pass([reference], error, 0x8000, True)
        outputs = [y] + outputs[:-1]
        if m % 4800 == 0:
            largest = max(largest, max(abs(w) for w in engine.weights[0]))
            if largest >= limit:
                return False, "a weight reaches 2^%.2f after %.2f s" % (math.log2(largest),
                                                                       m / 96e3)
        if m == passes // 2:
            halfway = largest
    growth = largest / halfway - 1
    ok = growth < 0.02
    return ok, "largest weight 2^%.2f after %.0f s, %.2f%% more than at half time" % (
        math.log2(largest), seconds, 100 * growth)


TESTS = [test_update_sign, test_biquad_noise_floor, test_modulator, test_cic_run_of_ones,
         test_dc_offset]


def main():
    bad = "--bad" in sys.argv[1:]
    passed = failed = 0
    for test in TESTS:
        try:
            ok, detail = test(bad)
        except Exception as error:  # a test that cannot run counts as failed
            ok, detail = False, "%s: %s" % (type(error).__name__, error)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", test.__name__, detail), flush=True)
        passed += ok
        failed += not ok
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
