# ------------------------------------------------------------------
# test_model.py  Self-checks of the reference model
# ------------------------------------------------------------------

import math
import pathlib
import shutil
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import budget                                    # noqa: E402
import dpd_model as dpd                          # noqa: E402
import make_vectors                              # noqa: E402
from converge import Scenario, held, rise        # noqa: E402

CORNERS = (-32768, -32767, -1, 0, 1, 32767)


# ------------------------------------------------------------------
# NCO table
# ------------------------------------------------------------------
def check_quarter_wave(cos, sin):
    size = len(cos)
    quarter = size // 4
    for index in range(size):
        assert cos[index] == cos[(size - index) % size]
        assert cos[index] == -cos[(size // 2 - index) % size]
        assert sin[index] == cos[(index - quarter) % size]
    for index in range(quarter + 1):
        assert cos[index] == math.floor(32767 * math.cos(2 * math.pi * index / size) + 0.5)
    assert cos[0] == 32767 and cos[quarter] == 0 and sin[quarter] == 32767


def test_table_symmetry():
    check_quarter_wave(dpd.COS_TABLE, dpd.SIN_TABLE)


def test_table_symmetry_rejects_bad_entry():
    broken = dpd.COS_TABLE.copy()
    broken[300] += 1
    with pytest.raises(AssertionError):
        check_quarter_wave(broken, dpd.SIN_TABLE)


# ------------------------------------------------------------------
# Saturation corners
# ------------------------------------------------------------------
def scalar_terms(xi, xq):
    """phi1 and phi2 of one sample, written out with Python integers."""
    m2 = min((xi * xi + xq * xq + (1 << 14)) >> 15, 65535)
    m4 = min((m2 * m2 + (1 << 14)) >> 15, 65535)
    clamp = lambda value: max(-2048, min(2047, value))
    cubic = [clamp((value * m2 + (1 << 18)) >> 19) for value in (xi, xq)]
    fifth = [clamp((value * m4 + (1 << 18)) >> 19) for value in (xi, xq)]
    return cubic, fifth


def check_basis_corners(basis):
    pairs = [(i, q) for i in CORNERS for q in CORNERS]
    x = np.array(pairs, dtype=np.int64).T
    phi = basis(x)
    for n, (xi, xq) in enumerate(pairs):
        cubic, fifth = scalar_terms(xi, xq)
        assert list(phi[0, :, n]) == cubic, (xi, xq)
        assert list(phi[1, :, n]) == fifth, (xi, xq)
        if n > 0:
            assert list(phi[2, :, n]) == list(phi[0, :, n - 1])
    assert list(phi[0, :, 0]) == [-2048, -2048]


def wrapping_basis(x):
    x = dpd.as_stream(x)
    m2, m4 = dpd.magnitudes(x)
    wrap = lambda value: ((value + 2048) & 0xFFF) - 2048
    cubic = wrap(dpd.round_shift(x * m2, 19))
    fifth = wrap(dpd.round_shift(x * m4, 19))
    late = np.concatenate([np.zeros((2, 1), dtype=np.int64), cubic[:, :-1]], axis=1)
    return np.stack([cubic, fifth, late])


def test_basis_corners():
    check_basis_corners(dpd.basis)


def test_basis_corners_reject_wrapping():
    with pytest.raises(AssertionError):
        check_basis_corners(wrapping_basis)


def check_coefficient_corners(to_w16):
    assert to_w16((1 << 19) - 1) == 32767
    assert to_w16(-(1 << 19)) == -32768
    assert to_w16(8) == 1 and to_w16(7) == 0 and to_w16(-8) == 0 and to_w16(-9) == -1


def test_coefficient_corners():
    check_coefficient_corners(lambda code: int(dpd.actuator_coefficients(dpd.pack_store_word([[[code, 0]] * 3]), 1)[0, 0, 0]))


def test_coefficient_corners_reject_truncation():
    with pytest.raises(AssertionError):
        check_coefficient_corners(lambda code: max(-32768, min(32767, code >> 4)))


def check_output_saturation(main_path):
    x = np.array([[32767] * 80 + [-32768] * 80, [0] * 160], dtype=np.int64)
    codes = np.zeros((2, 3, 2), dtype=np.int64)
    codes[0, 0, 0] = (1 << 19) - 1
    y = main_path(x, [0, 0], dpd.pack_store_word(codes), 1)
    assert np.all(y[0, 64:80] == 32767)
    assert np.all(y[0, 100:149] == -32768)
    assert np.all(y[:, :64] == x[:, :64])


def test_output_saturation():
    check_output_saturation(dpd.main_path)


def test_output_saturation_rejects_wrapping():
    def wrapping(x, frequencies, word, subbands):
        z = dpd.subband_correction(x, dpd.actuator_coefficients(word, subbands)[0], frequencies[0])
        y = ((x + z + 32768) & 0xFFFF) - 32768
        y[:, :dpd.SETTLE_SAMPLES] = x[:, :dpd.SETTLE_SAMPLES]
        return y
    with pytest.raises(AssertionError):
        check_output_saturation(wrapping)


def check_settle(main_path):
    x = np.full((2, 100), 20000, dtype=np.int64)
    codes = np.zeros((2, 3, 2), dtype=np.int64)
    codes[0, 0, 0] = 1 << 18
    y = main_path(x, [0, 0], dpd.pack_store_word(codes), 1)
    assert np.array_equal(y[:, :dpd.SETTLE_SAMPLES], x[:, :dpd.SETTLE_SAMPLES])
    assert np.all(y[0, dpd.SETTLE_SAMPLES:80] != x[0, dpd.SETTLE_SAMPLES:80])


def test_settle_rule():
    check_settle(dpd.main_path)


def test_settle_check_rejects_early_correction():
    with pytest.raises(AssertionError):
        check_settle(lambda *arguments: dpd.main_path(*arguments, first_corrected=dpd.SETTLE_SAMPLES - 1))


# ------------------------------------------------------------------
# Alignment
# ------------------------------------------------------------------
class WriteFirstAligner(dpd.Aligner):
    def cycle(self, advance, x34, obs_beat, obs):
        if advance:
            self.history[self.writes % 256] = tuple(x34)
            self.writes += 1
        if obs_beat:
            return self.history[(self.writes - 2 - self.delay) % 256], tuple(obs)
        return None


def check_alignment(aligner_class):
    for delay in (0, 5, 255):
        aligner = aligner_class(delay)
        for cycle in range(600):
            pair = aligner.cycle(True, (cycle, -cycle), True, (cycle, 0))
            source = cycle - 1 - delay
            assert pair[0] == (None if source < 0 else (source, -source)), (delay, cycle, pair)
    aligner = aligner_class(3)
    aligner.cycle(True, (1, 1), False, (0, 0))
    aligner.cycle(False, (2, 2), False, (0, 0))
    assert aligner.cycle(False, (3, 3), True, (9, 9)) == (None, (9, 9))
    aligner.cycle(True, (4, 4), False, (0, 0))
    aligner.cycle(True, (5, 5), False, (0, 0))
    aligner.cycle(True, (6, 6), False, (0, 0))
    assert aligner.cycle(False, (7, 7), True, (8, 8)) == ((1, 1), (8, 8))


def test_alignment_pairing():
    check_alignment(dpd.Aligner)


def test_alignment_check_rejects_write_before_read():
    with pytest.raises(AssertionError):
        check_alignment(WriteFirstAligner)


# ------------------------------------------------------------------
# Words
# ------------------------------------------------------------------
def test_store_word_layout():
    codes = np.arange(12, dtype=np.int64).reshape(2, 3, 2) * 40000 - 220000
    word = dpd.pack_store_word(codes)
    assert np.array_equal(dpd.unpack_store_word(word), codes)
    assert word >> 240 == 0
    assert (word >> 20) & 0xFFFFF == codes[0, 0, 1] & 0xFFFFF
    assert (word >> 220) & 0xFFFFF == codes[1, 2, 1] & 0xFFFFF
    with pytest.raises(ValueError):
        dpd.pack_store_word(codes * 4)


def check_spare_subband(store_update):
    codes = np.zeros((2, 3, 2), dtype=np.int64)
    codes[1] = [[5, -6], [7, -8], [-(1 << 19), (1 << 19) - 1]]
    increment = np.full((3, 2), 160, dtype=np.int64)
    new = dpd.unpack_store_word(store_update(dpd.pack_store_word(codes), [increment]))
    assert np.array_equal(new[1], codes[1])
    assert np.all(new[0] == 10)


def test_store_update_keeps_subband_one():
    check_spare_subband(dpd.store_update)


def test_spare_subband_check_rejects_cleared_fields():
    def clearing(word, increments):
        codes = dpd.unpack_store_word(dpd.store_update(word, increments))
        codes[1] = 0
        return dpd.pack_store_word(codes)
    with pytest.raises(AssertionError):
        check_spare_subband(clearing)


def test_capture_word_layout():
    phi = [[1, 2], [3, 4], [5, -1]]
    word = dpd.capture_word(phi, (-2, 7))
    assert word & 0xFFF == 1 and (word >> 60) & 0xFFF == 0xFFF
    assert (word >> 72) & 0xFFFF == 0xFFFE and (word >> 88) & 0xFFFF == 7
    assert word >> 104 == 0
    assert dpd.capture_location(1, 300) == (3, 44)


# ------------------------------------------------------------------
# Analysis filter
# ------------------------------------------------------------------
STOPBAND_EDGE = 0.127
STOPBAND_DB   = 40.0
TONE          = 30000


def tone_gain(decimate, frequency):
    """Gain of the decimated output for a complex tone, over outputs with a full filter span."""
    n = np.arange(dpd.CAPTURE_LENGTH)
    tone = TONE * np.exp(2j * np.pi * frequency * n)
    m = np.stack([np.floor(tone.real + 0.5), np.floor(tone.imag + 0.5)]).astype(np.int64)
    d = decimate(m)
    inner = slice(-(-dpd.LPF_DELAY // dpd.DECIMATION), (dpd.CAPTURE_LENGTH - 1 - dpd.LPF_DELAY) // dpd.DECIMATION + 1)
    return float(np.max(np.hypot(d[0, inner], d[1, inner]))) / TONE


def check_analysis_stopband(decimate):
    assert abs(20 * np.log10(tone_gain(decimate, 0.0))) < 0.1
    for frequency in np.arange(STOPBAND_EDGE, 0.5, 0.001):
        for sign in (1, -1):
            gain = tone_gain(decimate, sign * frequency)
            assert 20 * np.log10(max(gain, 1e-9)) <= -STOPBAND_DB, (sign * frequency, gain)


def analysis_lane(m):
    zero = np.zeros((3, 2, m.shape[1]), dtype=np.int64)
    return dpd.analysis(zero, m, 0).error


def four_sample_average(m):
    return dpd.sat(dpd.round_shift(m.reshape(2, -1, dpd.DECIMATION).sum(axis=2), 2), dpd.SAMPLE_BITS)


def test_analysis_stopband():
    check_analysis_stopband(analysis_lane)


def test_analysis_stopband_rejects_average():
    with pytest.raises(AssertionError):
        check_analysis_stopband(four_sample_average)


def check_analysis_edges(decimate):
    m = np.zeros((2, dpd.CAPTURE_LENGTH), dtype=np.int64)
    m[0, 0] = 32767
    m[0, -1] = 32767
    d = decimate(m)
    assert d.shape == (2, dpd.DECIMATED_LENGTH)
    assert d[0, 0] == dpd.round_shift(dpd.LPF_TAPS[11] * 32767, 15)
    assert d[0, 3] == 0
    assert d[0, -1] == dpd.round_shift(dpd.LPF_TAPS[11 - 3] * 32767, 15)


def circular_lane(m):
    """The filter run over a repeated capture instead of zero history and flush."""
    wrapped = analysis_lane(np.concatenate([m, m, m], axis=1))
    return wrapped[:, dpd.DECIMATED_LENGTH:2 * dpd.DECIMATED_LENGTH]


def test_analysis_edges():
    check_analysis_edges(analysis_lane)


def test_analysis_edges_reject_wrapped_history():
    with pytest.raises(AssertionError):
        check_analysis_edges(circular_lane)


# ------------------------------------------------------------------
# Release 1.1 analysis filter
# ------------------------------------------------------------------
SQUARED_HALF = (2, 4, 6, 6, -1, -20, -56, -108, -168, -213, -209, -107, 146, 595, 1265, 2147, 3190, 4304, 5369,
                6254, 6840, 7044)
SQUARED_TAPS = SQUARED_HALF + SQUARED_HALF[-2::-1]
RELEASE_1_1  = dpd.ANALYSIS_FILTERS["1.1"]


def release_1_1_lane(m):
    zero = np.zeros((3, 2, m.shape[1]), dtype=np.int64)
    return dpd.analysis(zero, m, 0, RELEASE_1_1).error


def check_tap_shape(taps, total):
    assert len(taps) % 2 == 1, len(taps)
    assert np.array_equal(taps, taps[::-1]), taps
    assert int(np.sum(taps)) == total, int(np.sum(taps))


def test_squared_taps_sum_and_symmetry():
    check_tap_shape(RELEASE_1_1.taps, 1 << 16)


def test_tap_shape_rejects_untrimmed_centre():
    untrimmed = dpd.round_shift(np.convolve(dpd.LPF_TAPS, dpd.LPF_TAPS), 14)[1:-1]
    with pytest.raises(AssertionError):
        check_tap_shape(untrimmed, 1 << 16)


def test_tap_shape_rejects_one_sided_trim():
    with pytest.raises(AssertionError):
        check_tap_shape(dpd.squared_taps(dpd.LPF_TAPS, 14)[2:], 1 << 16)


def check_typed_taps(taps):
    assert list(taps) == list(SQUARED_TAPS)


def test_squared_taps_equal_typed_set():
    check_typed_taps(RELEASE_1_1.taps)


def test_typed_set_check_rejects_truncated_taps():
    truncated = np.convolve(dpd.LPF_TAPS, dpd.LPF_TAPS)[1:-1] >> 14
    truncated[21] += (1 << 16) - int(np.sum(truncated))
    with pytest.raises(AssertionError):
        check_typed_taps(truncated)


def written_out_decimation(m, taps, shift):
    """D(k) = sat16((sum_j c[j]*m(4k + N - j) + 2^(shift-1)) >> shift) with N the centre tap."""
    centre = (len(taps) - 1) // 2
    length = m.shape[1]
    out = np.zeros((2, length // dpd.DECIMATION), dtype=np.int64)
    for rail in range(2):
        values = [int(v) for v in m[rail]]
        for k in range(length // dpd.DECIMATION):
            total = 0
            for j, tap in enumerate(int(t) for t in taps):
                n = dpd.DECIMATION * k + centre - j
                if 0 <= n < length:
                    total += tap * values[n]
            out[rail, k] = max(-32768, min(32767, (total + (1 << (shift - 1))) >> shift))
    return out


def decimation_input(taps, seed=5):
    """Random full-scale codes, with one output driven into saturation on each rail."""
    generator = np.random.default_rng(seed)
    m = generator.integers(-32768, 32768, size=(2, dpd.CAPTURE_LENGTH)).astype(np.int64)
    centre = (len(taps) - 1) // 2
    for j, tap in enumerate(taps):
        m[0, 200 + centre - j] = 32767 if tap >= 0 else -32768
        m[1, 300 + centre - j] = -32768 if tap >= 0 else 32767
    return m


def check_decimation(decimate, taps, shift):
    m = decimation_input(taps)
    expected = written_out_decimation(m, taps, shift)
    assert expected[0, 50] == 32767 and expected[1, 75] == -32768
    d = decimate(m)
    assert d.shape == expected.shape
    assert np.array_equal(d, expected), np.argwhere(d != expected)[:5]


def test_decimation_release_1_1():
    check_decimation(lambda m: dpd.decimate(m, RELEASE_1_1), SQUARED_TAPS, 16)


def test_decimation_check_rejects_wrapping_sum():
    def wrapping(m):
        taps, shift = RELEASE_1_1
        sums = np.stack([np.convolve(m[rail], taps)[21:21 + m.shape[1]] for rail in range(2)])
        return ((dpd.round_shift(sums, shift) + 32768) & 0xFFFF)[:, ::dpd.DECIMATION] - 32768
    with pytest.raises(AssertionError):
        check_decimation(wrapping, SQUARED_TAPS, 16)


def check_default_analysis(decimate, lane):
    check_decimation(decimate, dpd.LPF_TAPS, 15)
    m = decimation_input(dpd.LPF_TAPS)
    mixed = dpd.mix_down(m, np.zeros(m.shape[1], dtype=np.int64))
    assert np.array_equal(lane(m), written_out_decimation(mixed, dpd.LPF_TAPS, 15))


def test_default_analysis_is_release_1_0():
    check_default_analysis(dpd.decimate, analysis_lane)


def test_default_check_rejects_release_1_1():
    with pytest.raises(AssertionError):
        check_default_analysis(lambda m: dpd.decimate(m, RELEASE_1_1), release_1_1_lane)


def test_default_check_rejects_release_1_1_lane():
    with pytest.raises(AssertionError):
        check_default_analysis(dpd.decimate, release_1_1_lane)


IMPULSES = (103, 200, 301, 402)


def check_impulses(lane, taps, shift):
    """Impulses at all four decimation phases through the error lane at frequency 0."""
    m = np.zeros((2, dpd.CAPTURE_LENGTH), dtype=np.int64)
    m[0, list(IMPULSES)] = 32767
    mixed = int(dpd.mix_down(m[:, IMPULSES[0]:IMPULSES[0] + 1], np.zeros(1, dtype=np.int64))[0, 0])
    centre = (len(taps) - 1) // 2
    d = lane(m)
    seen = set()
    for k in range(dpd.DECIMATED_LENGTH):
        expected = 0
        for n in IMPULSES:
            j = dpd.DECIMATION * k + centre - n
            if 0 <= j < len(taps):
                expected = dpd.round_shift(int(taps[j]) * mixed, shift)
                seen.add(j)
        assert d[0, k] == expected, (k, d[0, k], expected)
        assert d[1, k] == 0
    assert seen == set(range(len(taps)))


def test_impulses_through_analysis_release_1_1():
    check_impulses(release_1_1_lane, SQUARED_TAPS, 16)


def test_impulse_check_rejects_late_decimation():
    def late(m):
        index = np.zeros(m.shape[1], dtype=np.int64)
        return dpd.centred_filter(dpd.mix_down(m, index), *RELEASE_1_1)[:, 1::dpd.DECIMATION]
    with pytest.raises(AssertionError):
        check_impulses(late, SQUARED_TAPS, 16)


def test_impulse_check_rejects_release_1_0_filter():
    with pytest.raises(AssertionError):
        check_impulses(analysis_lane, SQUARED_TAPS, 16)


def test_analysis_stopband_release_1_1():
    check_analysis_stopband(release_1_1_lane)


# ------------------------------------------------------------------
# LMS
# ------------------------------------------------------------------
def regression_bank(seed=3):
    generator = np.random.default_rng(seed)
    terms = generator.normal(0, 500, size=(3, 2, dpd.DECIMATED_LENGTH))
    target = np.array([[0.3, -0.2], [-0.1, 0.05], [0.15, 0.1]])
    error = np.zeros((2, dpd.DECIMATED_LENGTH))
    for term in range(3):
        error[0] -= target[term, 0] * terms[term, 0] - target[term, 1] * terms[term, 1]
        error[1] -= target[term, 0] * terms[term, 1] + target[term, 1] * terms[term, 0]
    error += generator.normal(0, 3, size=error.shape)
    lanes = [np.round(lane).astype(np.int64) for lane in (*terms, error)]
    return dpd.Decimated(*lanes)


def check_lms_reduces(bank, lms):
    increments = lms(bank, 4, 8)
    before = dpd.lms_residual(bank, np.zeros((3, 2)))
    after = dpd.lms_residual(bank, increments)
    assert after < 0.25 * before, (before, after)


def test_lms_reduces_residual():
    check_lms_reduces(regression_bank(), dpd.lms)


def test_lms_check_rejects_wrong_sign():
    with pytest.raises(AssertionError):
        check_lms_reduces(regression_bank(), lambda bank, step, iterations: -dpd.lms(bank, step, iterations))


def test_lms_lag():
    bank = regression_bank()
    assert not np.array_equal(dpd.lms(bank, 4, 1, lag=1), dpd.lms(bank, 4, 1))


def check_step_scale(lms):
    # One update from zero with e = 1 and a = 2^14 on phi1 I: r = 4, g = 2^16.
    lanes = [np.zeros((2, dpd.DECIMATED_LENGTH), dtype=np.int64) for _ in range(4)]
    lanes[0][0, 0] = 1 << 14
    lanes[3][0, 0] = 1
    bank = dpd.Decimated(*lanes)
    for step in (0, 4, 15):
        assert lms(bank, step, 1)[0, 0] == -(((1 << 16) + (1 << (2 + step))) >> (3 + step))


def test_lms_step_scale():
    check_step_scale(dpd.lms)


def test_lms_step_scale_rejects_earlier_range():
    with pytest.raises(AssertionError):
        check_step_scale(lambda bank, step, iterations: dpd.lms(bank, min(step + 8, 15), iterations))


# ------------------------------------------------------------------
# Convergence
# ------------------------------------------------------------------
PASSES = 12


def check_convergence(levels):
    """At least 10 dB gained, ending within 2 dB of the best pass and not rising by 1 dB a pass."""
    assert levels[-1] < levels[0] - 10.0, levels
    assert levels[-1] < min(levels) + 2.0, levels
    for earlier, later in zip(levels[-5:], levels[-4:]):
        assert later < earlier + 1.0, levels


def test_convergence_two_carrier_at_90_degrees():
    check_convergence(Scenario("two-carrier", 90.0).run(PASSES))


def test_convergence_wide_carrier_at_minus_135_degrees():
    check_convergence(Scenario("wide", -135.0).run(PASSES))


def test_convergence_check_rejects_loop_gain_error():
    with pytest.raises(AssertionError):
        check_convergence(Scenario("two-carrier", 90.0).run(PASSES, error="loop"))


def test_convergence_check_rejects_loop_gain_error_on_wide_carrier():
    with pytest.raises(AssertionError):
        check_convergence(Scenario("wide", 180.0).run(PASSES, error="loop"))


# ------------------------------------------------------------------
# Release 1.1 convergence
# ------------------------------------------------------------------
WIDE_BAR  = -81.0
DRIFT_MAX = 0.5


def check_wide_bar(levels):
    """Best and the last three passes at the bar or better, no late pass 0.5 dB above the best before it."""
    assert min(levels) <= WIDE_BAR, levels
    assert held(levels) <= WIDE_BAR, levels
    assert rise(levels) <= DRIFT_MAX, levels


def test_wide_carrier_bar_release_1_1():
    check_wide_bar(Scenario("wide", -135.0, analysis="1.1").run(PASSES))


def test_wide_carrier_bar_rejects_release_1_0():
    with pytest.raises(AssertionError):
        check_wide_bar(Scenario("wide", -135.0).run(PASSES))


# ------------------------------------------------------------------
# Cycle budget
# ------------------------------------------------------------------
def test_budget_within_limit():
    assert budget.main([]) == 0


def test_budget_check_rejects_overrun(monkeypatch):
    monkeypatch.setattr(budget, "PASS_LIMIT", 3000)
    assert budget.main([]) == 1


def test_budget_release_1_1():
    assert budget.zero_slots("1.0") == (0, dpd.LPF_DELAY)
    assert budget.zero_slots("1.1") == (21, 24)
    assert budget.main(["--compare"]) == 0


def test_budget_compare_rejects_release_1_1_overrun(monkeypatch):
    monkeypatch.setattr(budget, "PASS_LIMIT", 4000)
    assert budget.main(["--release", "1.0"]) == 0
    assert budget.main(["--compare"]) == 1


# ------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------
def test_vectors_current():
    assert make_vectors.main(["--check"]) == 0


def test_vectors_check_rejects_edited_file(tmp_path):
    shutil.copytree(make_vectors.CASES, tmp_path, dirs_exist_ok=True)
    target = tmp_path / "main_s1_expected.hex"
    lines = target.read_text().splitlines()
    lines[100] = "1" + "0" * 8
    target.write_text("\n".join(lines) + "\n")
    assert make_vectors.main(["--out", str(tmp_path), "--check"]) == 1


def test_vectors_check_rejects_stray_file(tmp_path):
    shutil.copytree(make_vectors.CASES, tmp_path, dirs_exist_ok=True)
    (tmp_path / "main_s3_input.hex").write_text(make_vectors.HEADER + "\n0\n")
    assert make_vectors.main(["--out", str(tmp_path), "--check"]) == 1


def test_vectors_check_rejects_edited_release_1_1_file(tmp_path):
    shutil.copytree(make_vectors.CASES, tmp_path, dirs_exist_ok=True)
    target = tmp_path / make_vectors.ECO / "ident_wide_decimated.hex"
    lines = target.read_text().splitlines()
    lines[40] = format(int(lines[40], 16) ^ 1, "016X")
    target.write_text("\n".join(lines) + "\n")
    assert make_vectors.main(["--out", str(tmp_path), "--check"]) == 1


def test_vectors_check_rejects_missing_release_1_1_file(tmp_path):
    shutil.copytree(make_vectors.CASES, tmp_path, dirs_exist_ok=True)
    (tmp_path / make_vectors.ECO / "ident_wide_increment.hex").unlink()
    assert make_vectors.main(["--out", str(tmp_path), "--check"]) == 1
