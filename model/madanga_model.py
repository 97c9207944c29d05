"""Bit-exact reference model of the Madanga-ANC signal path.

We follow the specification sample by sample rather than cycle by cycle: every register that
the specification times is mapped to the sample, frame or bit slot in which it takes effect.
A case is described by the microphone bits from the reset release, the two SRAM images and the
control schedule, and the model returns the amp_dat bits from slot 0 of the start frame on.
"""

import numpy as np

SLOTS_PER_SAMPLE = 8
SAMPLES_PER_FRAME = 4
SLOTS_PER_FRAME = 32

ANC_EN = 1
LMS_EN = 2
ADAPT_EN = 4

FIR_HALF = [-11, 26, 78, 135, 154, 72, -153, -484,
            -781, -823, -386, 641, 2176, 3925, 5460, 6355]
FIR_TAPS = np.array(FIR_HALF + FIR_HALF[::-1], dtype=np.int64)

SECTIONS = 20
CHAIN_SECTIONS = [range(0, 6), range(6, 12), range(12, 20)]
LANES = 3
LANE_TAPS = 128
ADAPTIVE_TAPS = LANES * LANE_TAPS
MODEL_TAPS = 256

DSM_FEEDBACK = (19922944, 51763322, 61397297, 80057137)
DSM_CLAMP_HIGH = (1 << 29) - 1
DSM_CLAMP_LOW = -(1 << 29)
DSM_OVERLOAD_LIMIT = 32


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


# PDM capture and CIC

def cic_decimate(bits):
    """CIC sample k from bits 8k to 8k + 7 of one microphone, integrators zero at reset."""
    pdm = 2 * np.asarray(bits, dtype=np.int64) - 1
    kernel = np.ones(8, dtype=np.int64)
    for _ in range(4):
        kernel = np.convolve(kernel, np.ones(8, dtype=np.int64))
    full = np.convolve(pdm, kernel)[:len(pdm)]
    samples = full[7::8][:len(pdm) // 8]
    return sat_array(samples, 16)


# Biquad engine

def bank_coefficients(coef_words, bank):
    """Sections of one bank as (b0, b1, b2, a1, a2), Q2.22 from bits 23:0."""
    base = 128 * bank
    return [tuple(signed(coef_words[base + 5 * i + n], 24) for n in range(5))
            for i in range(SECTIONS)]


class BiquadEngine:
    def __init__(self, coef_words):
        self.coef_words = coef_words
        self.states = [[0, 0] for _ in range(SECTIONS)]
        self.rounded_feedback = False

    def section(self, index, coefficients, x):
        b0, b1, b2, a1, a2 = coefficients
        s1, s2 = self.states[index]
        y_full = sat(b0 * x + s1, 48)
        y24 = sat((y_full + (1 << 21)) >> 22, 24)
        feedback = y24 << 22 if self.rounded_feedback else y_full
        self.states[index] = [sat(b1 * x + s2 - ((a1 * feedback) >> 22), 48),
                              sat(b2 * x - ((a2 * feedback) >> 22), 48)]
        return y24

    def sample(self, bank, x_ff0, x_ff1, x_fb):
        coefficients = bank_coefficients(self.coef_words, bank)
        outputs = []
        for chain, x_cic in zip(CHAIN_SECTIONS, (x_ff0, x_ff1, x_fb)):
            value = int(x_cic) << 8
            for index in chain:
                value = self.section(index, coefficients[index], value)
            outputs.append(value)
        return outputs


# FIR decimator and DC blocker

class Decimator:
    def __init__(self):
        self.history = np.zeros(32, dtype=np.int64)
        self.blocker = [0]

    def push(self, x_cic):
        self.history = np.roll(self.history, 1)
        self.history[0] = x_cic

    def output(self):
        f = sat((int(np.dot(FIR_TAPS, self.history)) + (1 << 6)) >> 7, 24)
        return blocker_step(self.blocker, f)


def blocker_step(state, f):
    """DC blocker on state [acc]. The 37-bit accumulator cannot wrap for a 24-bit input."""
    d = sat(f - (state[0] >> 12), 24)
    state[0] = signed(state[0] + d, 37)
    return d


# FxLMS engine

class LmsEngine:
    """Weights and histories indexed by delay j, newest first, with the lanes concatenated."""

    def __init__(self, smodel_words, taps=ADAPTIVE_TAPS, model_taps=MODEL_TAPS, references=2):
        self.smodel = [signed(word, 24) for word in smodel_words[:model_taps]]
        self.taps = taps
        self.references = references
        self.depth = max(taps, model_taps)
        self.sign = 1
        self.clear()

    def clear(self, keep_weights=False):
        self.x = [[0] * self.depth for _ in range(self.references)]
        self.x_filtered = [[0] * self.taps for _ in range(self.references)]
        if not keep_weights:
            self.weights = [[0] * self.taps for _ in range(self.references)]

    def run_pass(self, refs, err, mu, adapt):
        for r in range(self.references):
            self.x[r].pop()
            self.x[r].insert(0, refs[r])
            self.x_filtered[r].pop()
            self.x_filtered[r].insert(0, 0)

        # F
        total = 0
        for r in range(self.references):
            total += sum((w >> 8) * x for w, x in zip(self.weights[r], self.x[r]))
        y = sat((total + (1 << 22)) >> 23, 24)

        # S
        for r in range(self.references):
            total = sum(s * x for s, x in zip(self.smodel, self.x[r]))
            self.x_filtered[r][0] = sat((total + (1 << 22)) >> 23, 24)

        # U
        if adapt:
            g = sat((err * mu + (1 << 15)) >> 16, 24)
            for r in range(self.references):
                self.weights[r] = [sat(w - self.sign * ((g * xf + (1 << 14)) >> 15), 32)
                                   for w, xf in zip(self.weights[r], self.x_filtered[r])]
        return y

    def lane_words(self):
        """weights.hex order: lane N, address 128r + t holds the weight of delay 128N + t."""
        words = []
        for lane in range(LANES):
            for r in range(2):
                for t in range(LANE_TAPS):
                    words.append(self.weights[r][LANE_TAPS * lane + t] & 0xFFFFFFFF)
        return words


# Output stage and modulator

class Modulator:
    def __init__(self):
        self.reset()
        self.resets = 0

    def reset(self):
        self.x1 = self.x2 = self.x3 = self.x4 = 0
        self.count = 0

    @property
    def overload(self):
        return self.count != 0

    def step(self, q):
        bit = 1 if self.x4 >= 0 else 0
        f = 1 if bit else -1
        a1, a2, a3, a4 = DSM_FEEDBACK
        sums = [self.x1 + q - f * a1,
                self.x2 + (self.x1 >> 2) - f * a2,
                self.x3 + (self.x2 >> 2) - f * a3,
                self.x4 + (self.x3 >> 1) - f * a4]
        clamped = any(s > DSM_CLAMP_HIGH or s < DSM_CLAMP_LOW for s in sums)
        sums = [min(max(s, DSM_CLAMP_LOW), DSM_CLAMP_HIGH) for s in sums]
        self.count = self.count + 1 if clamped else max(self.count - 1, 0)
        if self.count == DSM_OVERLOAD_LIMIT:
            sums = [0, 0, 0, 0]
            self.count = 0
            self.resets += 1
        self.x1, self.x2, self.x3, self.x4 = sums
        return bit

    def states(self):
        return (self.x1, self.x2, self.x3, self.x4)


def interpolate(previous, end, n):
    return previous + (((end - previous) * (n + 1)) >> 3)


def ramp(gain, up):
    return min(gain + 1, 64) if up else max(gain - 1, 0)


# PDM microphone

def pdm_microphone(signal, clamp=4.0):
    """Second-order one-bit modulator, NTF (1 - z^-1)^2, input in units of full scale."""
    bits = np.empty(len(signal), dtype=np.int64)
    x1 = x2 = 0.0
    for n, u in enumerate(signal):
        v = 1.0 if x2 >= 0.0 else -1.0
        bits[n] = v > 0
        x2 = min(max(x2 + x1 - 2.0 * v, -clamp), clamp)
        x1 = min(max(x1 + u - v, -clamp), clamp)
    return bits


# Whole chip

class Case:
    """Inputs of one run: microphone bits (slots x 3), SRAM images and the control schedule."""

    def __init__(self, mic_bits, coef_words, smodel_words, ctrl, mu, start_frame,
                 adapt_stop_frame=0, bank=0, switch_sample=0, amp_bits=0, ctrl_changes=None):
        self.mic_bits = np.asarray(mic_bits, dtype=np.int64)
        self.coef_words = list(coef_words)
        self.smodel_words = list(smodel_words)
        self.ctrl = ctrl
        self.mu = mu
        self.start_frame = start_frame
        self.adapt_stop_frame = adapt_stop_frame
        self.bank = bank
        self.switch_sample = switch_sample
        self.amp_bits = amp_bits
        self.ctrl_changes = dict(ctrl_changes or {})
        if adapt_stop_frame:
            self.ctrl_changes[adapt_stop_frame] = ctrl & ~ADAPT_EN

    def ctrl_in_frame(self, frame):
        value = 0
        if frame >= self.start_frame:
            value = self.ctrl
        for change in sorted(self.ctrl_changes):
            if change <= frame:
                value = self.ctrl_changes[change]
        return value


class Result:
    def __init__(self):
        self.amp = []
        self.v = {}
        self.y_lms = {}
        self.ya = {}
        self.weights = None
        self.last_adapting_pass = None


def simulate(case):
    """Run a case. ANC starts in frame start_frame with every engine state cleared."""
    f0 = case.start_frame
    total_slots = SLOTS_PER_FRAME * f0 + case.amp_bits
    last_sample = (total_slots + SLOTS_PER_SAMPLE - 1) // SLOTS_PER_SAMPLE + 1

    cic = [cic_decimate(case.mic_bits[:, channel]) for channel in range(3)]
    available = len(cic[0])

    biquads = BiquadEngine(case.coef_words)
    decimators = [Decimator() for _ in range(3)]
    lms = LmsEngine(case.smodel_words)
    result = Result()

    bank = case.bank
    gl = 0
    ya = 0
    lms_running = False
    weights_kept = False
    v = {}

    for k in range(SAMPLES_PER_FRAME * f0, last_sample):
        m = k // SAMPLES_PER_FRAME
        phase = k % SAMPLES_PER_FRAME
        ctrl = case.ctrl_in_frame(m)

        # Adaptive output register at frame_cnt 339
        if phase == 0 and (m - 2) in result.y_lms:
            gl = ramp(gl, bool(ctrl & LMS_EN))
            ya = (result.y_lms[m - 2] * gl) >> 6
            result.ya[m] = ya

        # Bank switch at the CIC valid, then the biquads
        if case.switch_sample and k == case.switch_sample:
            bank ^= 1
        x = [int(cic[channel][k]) if k < available else 0 for channel in range(3)]
        y_ff0, y_ff1, y_fb = biquads.sample(bank, *x)
        v[k] = sat(y_ff0 + y_ff1 + y_fb + ya, 24)

        # FIR and blockers, then pass m early in frame m + 1
        for channel in range(3):
            decimators[channel].push(x[channel])
        if phase != 3:
            continue
        ref0, ref1, err = (decimator.output() for decimator in decimators)
        pass_ctrl = case.ctrl_in_frame(m + 1)
        lms_enabled = bool(pass_ctrl & ANC_EN) and bool(pass_ctrl & LMS_EN)
        if not lms_running and lms_enabled:
            lms_running = True
            lms.clear(keep_weights=weights_kept)
        elif lms_running and not lms_enabled and gl == 0:
            lms_running = False
        if lms_running:
            adapt = lms_enabled and bool(pass_ctrl & ADAPT_EN)
            result.y_lms[m] = lms.run_pass((ref0, ref1), err, case.mu, adapt)
            weights_kept = True
            if adapt:
                result.last_adapting_pass = m

    # Interpolator, ga and modulator from slot 0 of frame f0
    modulator = Modulator()
    ga = 0
    previous = end = 0
    muted = False
    for slot in range(SLOTS_PER_FRAME * f0, total_slots):
        k = slot // SLOTS_PER_SAMPLE
        position = slot % SLOTS_PER_SAMPLE
        if position == 2 and not muted:
            previous = end
            end = v.get(k - 1, 0)
            anc = bool(case.ctrl_in_frame(k // SAMPLES_PER_FRAME) & ANC_EN)
            ga = ramp(ga, anc)
            if not anc and ga == 0:
                muted = True
                modulator.reset()
        if muted:
            result.amp.append(0)
            continue
        n = (position - 2) % SLOTS_PER_SAMPLE
        q = (interpolate(previous, end, n) * ga) >> 6
        result.amp.append(modulator.step(q))

    result.v = v
    result.weights = lms.lane_words()
    result.modulator_resets = modulator.resets
    return result
