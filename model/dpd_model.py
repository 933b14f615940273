# ------------------------------------------------------------------
# dpd_model.py  Bit-accurate model of the predistortion datapath
# ------------------------------------------------------------------
#
# Complex integer streams are numpy int64 arrays of shape (2, N), rail 0 = I
# and rail 1 = Q. Basis terms are (3, 2, N) arrays, term 0..2 = phi1..phi3.
# Store words are Python ints of 256 bits.

import math
from typing import NamedTuple, Optional

import numpy as np

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------
SAMPLE_BITS      = 16
TERM_BITS        = 12
TERMS            = 3
PHASE_BITS       = 24
TABLE_BITS       = 10
TABLE_SIZE       = 1 << TABLE_BITS
MAIN_STAGES      = 35
SETTLE_SAMPLES   = 64
LPF_DELAY        = 11
CAPTURE_LENGTH   = 512
DECIMATION       = 4
DECIMATED_LENGTH = CAPTURE_LENGTH // DECIMATION
LMS_LAG          = 4
INCREMENT_BITS   = 24
STORE_BITS       = 20
COEF_BITS        = 16
GAIN_ONE         = 1 << 14
MAX_SUBBANDS     = 2

LPF_HALF = (-83, -159, -210, -168, 43, 480, 1153, 2010, 2933, 3765, 4344, 4552)
LPF_TAPS = np.array(LPF_HALF + LPF_HALF[-2::-1], dtype=np.int64)


# ------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(int(value), low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def as_stream(rails):
    return np.asarray(rails, dtype=np.int64).reshape(2, -1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


# ------------------------------------------------------------------
# Basis generator
# ------------------------------------------------------------------
def magnitudes(x):
    x = as_stream(x)
    power = x[0] * x[0] + x[1] * x[1]
    m2 = np.minimum(round_shift(power, 15), 65535)
    m4 = np.minimum(round_shift(m2 * m2, 15), 65535)
    return m2, m4


def basis(x, previous=(0, 0)):
    """phi1, phi2, phi3 of every sample; previous is the sample before x[:, 0]."""
    x = as_stream(x)
    m2, m4 = magnitudes(x)
    cubic = sat(round_shift(x * m2, 19), TERM_BITS)
    fifth = sat(round_shift(x * m4, 19), TERM_BITS)
    first = as_stream(previous)
    first_m2, _ = magnitudes(first)
    first_cubic = sat(round_shift(first * first_m2, 19), TERM_BITS)
    late = np.concatenate([first_cubic, cubic[:, :-1]], axis=1)
    return np.stack([cubic, fifth, late])


# ------------------------------------------------------------------
# Coefficient words
# ------------------------------------------------------------------
def coef_offset(subband, term, rail):
    return STORE_BITS * (6 * subband + 2 * term + rail)


def pack_store_word(codes):
    """codes: (subbands, 3, 2) signed 20-bit values."""
    codes = np.asarray(codes, dtype=np.int64)
    word = 0
    for subband in range(codes.shape[0]):
        for term in range(TERMS):
            for rail in range(2):
                value = int(codes[subband, term, rail])
                if value != sat(value, STORE_BITS):
                    raise ValueError("coefficient outside 20 bits")
                word |= (value & 0xFFFFF) << coef_offset(subband, term, rail)
    return word


def unpack_store_word(word, subbands=MAX_SUBBANDS):
    codes = np.zeros((subbands, TERMS, 2), dtype=np.int64)
    for subband in range(subbands):
        for term in range(TERMS):
            for rail in range(2):
                codes[subband, term, rail] = to_signed(word >> coef_offset(subband, term, rail), STORE_BITS)
    return codes


def actuator_coefficients(word, subbands):
    return sat(round_shift(unpack_store_word(word, subbands), 4), COEF_BITS)


def coef_bus(w16):
    """Actuator coefficient bus: w16 of subband s, term k, rail r at bits 16*(6s+2k+r)."""
    bus = 0
    for subband in range(w16.shape[0]):
        for term in range(TERMS):
            for rail in range(2):
                bus |= (int(w16[subband, term, rail]) & 0xFFFF) << (16 * (6 * subband + 2 * term + rail))
    return bus


# ------------------------------------------------------------------
# Weighting
# ------------------------------------------------------------------
def weighting(w16, phi):
    """w16: (3, 2) of one subband, phi: (3, 2, N)."""
    w_i = np.asarray(w16, dtype=np.int64)[:, 0][:, None]
    w_q = np.asarray(w16, dtype=np.int64)[:, 1][:, None]
    acc_i = np.sum(w_i * phi[:, 0] - w_q * phi[:, 1], axis=0)
    acc_q = np.sum(w_i * phi[:, 1] + w_q * phi[:, 0], axis=0)
    return sat(round_shift(np.stack([acc_i, acc_q]), 9), SAMPLE_BITS)


# ------------------------------------------------------------------
# NCO and mixers
# ------------------------------------------------------------------
def _table(function):
    return np.array([math.floor(32767 * function(2 * math.pi * index / TABLE_SIZE) + 0.5)
                     for index in range(TABLE_SIZE)], dtype=np.int64)


COS_TABLE = _table(math.cos)
SIN_TABLE = _table(math.sin)


def nco_phase(count, frequency, start=0):
    steps = np.arange(count, dtype=np.int64)
    return (start + steps * int(frequency)) & ((1 << PHASE_BITS) - 1)


def table_index(phase):
    return np.asarray(phase, dtype=np.int64) >> (PHASE_BITS - TABLE_BITS)


def mix_down(a, index):
    cos, sin = COS_TABLE[index], SIN_TABLE[index]
    mixed_i = round_shift(a[0] * cos + a[1] * sin, 15)
    mixed_q = round_shift(a[1] * cos - a[0] * sin, 15)
    return sat(np.stack([mixed_i, mixed_q]), SAMPLE_BITS)


def mix_up(a, index):
    cos, sin = COS_TABLE[index], SIN_TABLE[index]
    mixed_i = round_shift(a[0] * cos - a[1] * sin, 15)
    mixed_q = round_shift(a[1] * cos + a[0] * sin, 15)
    return sat(np.stack([mixed_i, mixed_q]), SAMPLE_BITS)


# ------------------------------------------------------------------
# Actuator low-pass
# ------------------------------------------------------------------
def centred_filter(v, taps, shift):
    """Linear-phase FIR centred on each sample; samples outside the stream count as 0."""
    delay = (len(taps) - 1) // 2
    length = v.shape[1]
    rails = [np.convolve(v[rail], taps)[delay:delay + length] for rail in range(2)]
    return sat(round_shift(np.stack(rails), shift), SAMPLE_BITS)


def low_pass(v):
    """lp(m) from v(m-11) .. v(m+11)."""
    return centred_filter(v, LPF_TAPS, 15)


# ------------------------------------------------------------------
# Main path
# ------------------------------------------------------------------
def subband_correction(x, w16, frequency, previous=(0, 0)):
    """z of one subband for a stream of accepted samples, sample 0 with phase 0."""
    x = as_stream(x)
    phi = basis(x, previous)
    u = weighting(w16, phi)
    index = table_index(nco_phase(x.shape[1], frequency))
    v = mix_down(u, index)
    return mix_up(low_pass(v), index)


def final_sum(x, frequencies, store_word, subbands=1):
    """x(m) + z(m) before the saturation, for every accepted sample since reset."""
    x = as_stream(x)
    w16 = actuator_coefficients(store_word, subbands)
    total = x.copy()
    for subband in range(subbands):
        total += subband_correction(x, w16[subband], frequencies[subband])
    return total


def main_path(x, frequencies, store_word, subbands=1, correct=True, first_corrected=SETTLE_SAMPLES):
    """y(m) for every accepted sample since reset.

    Samples before first_corrected pass unchanged (settle rule). The last
    LPF_DELAY samples of the stream lack their later neighbours and are only
    meaningful when the stream goes on.
    """
    x = as_stream(x)
    if not correct:
        return x.copy()
    y = sat(final_sum(x, frequencies, store_word, subbands), SAMPLE_BITS)
    y[:, :first_corrected] = x[:, :first_corrected]
    return y


def output_clamps(x, frequencies, store_word, subbands=1, correct=True, first_corrected=SETTLE_SAMPLES):
    """True for each sample of main_path whose final sum is clamped on either rail."""
    x = as_stream(x)
    clamps = np.zeros(x.shape[1], dtype=bool)
    if correct:
        total = final_sum(x, frequencies, store_word, subbands)
        clamps = np.any(total != sat(total, SAMPLE_BITS), axis=0)
        clamps[:first_corrected] = False
    return clamps


# ------------------------------------------------------------------
# Register readback
# ------------------------------------------------------------------
METAL_REVISION        = 1
STATUS_OUTPUT_CLIPPED = 1 << 11


def id_value(subbands):
    """The ID register, with the metal revision in bits 7:4."""
    return 0x4450_0100 + (METAL_REVISION << 4) + subbands


class StickyFlag:
    """A sticky STATUS bit such as output_clipped, stepped once a core cycle.

    event and clear are the values of the event and of the registered sticky
    clear in that cycle, and the event wins when both are high. rst_n clears
    the flag through reset(), and a soft reset leaves it as it is.
    """

    def __init__(self):
        self.value = False

    def cycle(self, event, clear):
        self.value = bool(event) or (self.value and not clear)
        return self.value

    def reset(self):
        self.value = False


# ------------------------------------------------------------------
# Alignment
# ------------------------------------------------------------------
class Aligner:
    """Observation pairing in the 256-entry input history, one call a cycle."""

    def __init__(self, delay):
        self.delay = delay
        self.history = [None] * 256
        self.writes = 0

    def cycle(self, advance, x34, obs_beat, obs):
        pair = None
        if obs_beat:
            index = (self.writes - 1 - self.delay) % 256
            pair = (self.history[index], tuple(obs))
        if advance:
            self.history[self.writes % 256] = tuple(x34)
            self.writes += 1
        return pair


# ------------------------------------------------------------------
# Error and loop gain
# ------------------------------------------------------------------
def capture_error(x, y, gain):
    x = as_stream(x)
    y = as_stream(y)
    h_i, h_q = gain
    t_i = h_i * y[0] - h_q * y[1]
    t_q = h_i * y[1] + h_q * y[0]
    return sat(round_shift(np.stack([t_i, t_q]), 14) - x, SAMPLE_BITS)


def gain_estimate(x, y):
    """New inverse loop gain from one capture, or None when P = 0."""
    x_i = [int(v) for v in x[0]]
    x_q = [int(v) for v in x[1]]
    y_i = [int(v) for v in y[0]]
    y_q = [int(v) for v in y[1]]
    a = sum(xi * yi + xq * yq for xi, xq, yi, yq in zip(x_i, x_q, y_i, y_q))
    b = sum(xq * yi - xi * yq for xi, xq, yi, yq in zip(x_i, x_q, y_i, y_q))
    p = sum(yi * yi + yq * yq for yi, yq in zip(y_i, y_q))
    if p == 0:
        return None
    return sat(trunc_div(a << 14, p), 16), sat(trunc_div(b << 14, p), 16)


def gain_in_use(gain_track, estimate, register):
    """H of the next capture: the estimate since the last identification reset, else GAIN."""
    return estimate if (gain_track and estimate is not None) else register


def gain_word(gain):
    return (gain[0] & 0xFFFF) | ((gain[1] & 0xFFFF) << 16)


# ------------------------------------------------------------------
# Capture word
# ------------------------------------------------------------------
def capture_word(phi, e):
    """phi: (3, 2) of one sample, e: (2,)."""
    word = 0
    for term in range(TERMS):
        for rail in range(2):
            word |= (int(phi[term][rail]) & 0xFFF) << (24 * term + 12 * rail)
    word |= (int(e[0]) & 0xFFFF) << 72
    word |= (int(e[1]) & 0xFFFF) << 88
    return word


def capture_location(bank, sample):
    """(RAM number, address) of capture sample n in bank b."""
    return 2 * bank + (sample >> 8), sample & 0xFF


# ------------------------------------------------------------------
# Analysis filters
# ------------------------------------------------------------------
class AnalysisFilter(NamedTuple):
    taps: np.ndarray
    shift: int


def squared_taps(taps, shift):
    """conv(h, h) / 2^shift rounded, zero end taps dropped, centre trimmed to the exact sum."""
    full = np.convolve(taps, taps)
    rounded = round_shift(full, shift)
    while rounded[0] == 0 and rounded[-1] == 0:
        rounded = rounded[1:-1]
    rounded[len(rounded) // 2] += (int(np.sum(full)) >> shift) - int(np.sum(rounded))
    return rounded


# Release 1.1 filters the analysis streams with h*h. Error at the subband
# edge, where the actuator's own filter is well down, then no longer pulls
# the fit away from the amplifier's inverse.
ANALYSIS_FILTERS = {"1.0": AnalysisFilter(LPF_TAPS, 15),
                    "1.1": AnalysisFilter(squared_taps(LPF_TAPS, 14), 16)}


# ------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------
class Decimated(NamedTuple):
    phi1: np.ndarray
    phi2: np.ndarray
    phi3: np.ndarray
    error: np.ndarray


def decimate(m, analysis_filter=ANALYSIS_FILTERS["1.0"]):
    """Filter output at every fourth sample, zero history and zero flush."""
    return centred_filter(m, *analysis_filter)[:, ::DECIMATION]


def analysis(phi, e, frequency, analysis_filter=ANALYSIS_FILTERS["1.0"]):
    index = table_index(nco_phase(phi.shape[2], frequency))
    streams = (phi[0] << 4, phi[1] << 4, phi[2] << 4, e)
    return Decimated(*(decimate(mix_down(stream, index), analysis_filter) for stream in streams))


def decimated_words(decimated):
    """256 words of one decimated bank, address 2k + pass."""
    words = []
    for k in range(DECIMATED_LENGTH):
        for a, b in ((decimated.phi1, decimated.phi2), (decimated.phi3, decimated.error)):
            fields = (a[0, k], a[1, k], b[0, k], b[1, k])
            words.append(sum((int(value) & 0xFFFF) << (16 * place) for place, value in enumerate(fields)))
    return words


# ------------------------------------------------------------------
# Delayed LMS
# ------------------------------------------------------------------
def lms(decimated, step, iterations, lag=LMS_LAG):
    """Weight increments (3, 2) in code/2^21 after one pass of one subband."""
    terms = [(decimated.phi1[0].tolist(), decimated.phi1[1].tolist()),
             (decimated.phi2[0].tolist(), decimated.phi2[1].tolist()),
             (decimated.phi3[0].tolist(), decimated.phi3[1].tolist())]
    error_i = decimated.error[0].tolist()
    error_q = decimated.error[1].tolist()
    zero = [(0, 0)] * TERMS
    states = [zero]
    half = 1 << (2 + step)
    shift = 3 + step
    for j in range(iterations * DECIMATED_LENGTH):
        k = j % DECIMATED_LENGTH
        seen = states[max(j - lag + 1, 0)]
        sum_i = error_i[k] << 21
        sum_q = error_q[k] << 21
        for (a_i, a_q), (w_i, w_q) in zip(terms, seen):
            sum_i += w_i * a_i[k] - w_q * a_q[k]
            sum_q += w_i * a_q[k] + w_q * a_i[k]
        r_i = sat(round_shift(sum_i, 19), 18)
        r_q = sat(round_shift(sum_q, 19), 18)
        current = states[-1]
        updated = []
        for (a_i, a_q), (w_i, w_q) in zip(terms, current):
            g_i = r_i * a_i[k] + r_q * a_q[k]
            g_q = r_q * a_i[k] - r_i * a_q[k]
            updated.append((sat(w_i - ((g_i + half) >> shift), INCREMENT_BITS),
                            sat(w_q - ((g_q + half) >> shift), INCREMENT_BITS)))
        states.append(updated)
    return np.array(states[-1], dtype=np.int64)


def lms_residual(decimated, increments):
    """Real-valued residual energy of e + dw * phi over the decimated bank."""
    total = decimated.error.astype(np.float64) * 2.0 ** 21
    for term, a in enumerate((decimated.phi1, decimated.phi2, decimated.phi3)):
        w_i, w_q = (float(v) for v in increments[term])
        total[0] += w_i * a[0] - w_q * a[1]
        total[1] += w_i * a[1] + w_q * a[0]
    return float(np.sum(total ** 2)) / 2.0 ** 72


# ------------------------------------------------------------------
# Store update
# ------------------------------------------------------------------
def store_update(stored_word, increments):
    """New store word; stored_word is None when the state's valid bit is clear."""
    base = unpack_store_word(stored_word if stored_word is not None else 0)
    new = base.copy()
    for subband, delta in enumerate(increments):
        new[subband] = sat(base[subband] + round_shift(np.asarray(delta, dtype=np.int64), 4), STORE_BITS)
    return pack_store_word(new)


# ------------------------------------------------------------------
# Identification pass
# ------------------------------------------------------------------
class PassResult(NamedTuple):
    phi: np.ndarray
    error: np.ndarray
    decimated: list
    increments: list
    word: int
    gain_estimate: Optional[tuple]


def identification_pass(x_aligned, y_observed, gain, frequencies, step, iterations,
                        stored_word=None, subbands=1, error=None, analysis_filter=ANALYSIS_FILTERS["1.0"]):
    """One pass over a capture.

    x_aligned holds CAPTURE_LENGTH + 1 samples: the sample paired before the
    window (its cubic term is phi3 of capture sample 0) and the window itself.
    error overrides the captured error, for comparison runs only.
    """
    x_aligned = as_stream(x_aligned)
    y_observed = as_stream(y_observed)
    if x_aligned.shape[1] != CAPTURE_LENGTH + 1 or y_observed.shape[1] != CAPTURE_LENGTH:
        raise ValueError("a capture holds 512 pairs and the input sample before them")
    window = x_aligned[:, 1:]
    phi = basis(window, x_aligned[:, 0])
    if error is None:
        error = capture_error(window, y_observed, gain)
    decimated = [analysis(phi, error, frequencies[s], analysis_filter) for s in range(subbands)]
    increments = [lms(decimated[s], step, iterations) for s in range(subbands)]
    word = store_update(stored_word, increments)
    return PassResult(phi, error, decimated, increments, word, gain_estimate(window, y_observed))
