#!/usr/bin/env python3
# ------------------------------------------------------------------
# converge.py  Consecutive identification passes on a model amplifier
# ------------------------------------------------------------------

import argparse
import sys

import numpy as np

import dpd_model as dpd
from amplifier import Amplifier, to_complex, to_rails

# ------------------------------------------------------------------
# Test signal
# ------------------------------------------------------------------
PERIOD         = 4096
PERIODS        = 6
MEASURE_HALF   = 0.03
LOOP_MAGNITUDE = 0.8
PASS_STRIDE    = 700

# Carriers at 0 and -fs/4 put their third-order product 2*f1 - f2 on the
# subband centre at +fs/4, and both land in the analysis filter's stopband.
# The wide carrier leaves 0.15 fs from its edge to the subband centre, so
# that the subband sits on the shoulder of its third-order spectrum. In
# wide-edge the carrier edge falls on the stopband edge at 0.127 fs and the
# subband sees only the far tail of that spectrum.
TWO_CARRIER = ((0.0, 0.008), (-0.25, 0.008))
WIDE        = ((0.0, 0.1),)
WIDE_EDGE   = ((0.0, 0.07),)
# name: (carriers, subband centre, rms); peaks stay below full scale
SIGNALS     = {"two-carrier": (TWO_CARRIER, 0.25, 0.33),
               "wide":        (WIDE, 0.25, 0.25),
               "wide-edge":   (WIDE_EDGE, 0.2, 0.25)}
RESET_STEP       = 4
RESET_ITERATIONS = 8

# The 45-tap h*h at 2^17 is a trial beside the release filters, not a release.
ANALYSIS_FILTERS = dict(dpd.ANALYSIS_FILTERS)
ANALYSIS_FILTERS["45-tap"] = dpd.AnalysisFilter(dpd.squared_taps(dpd.LPF_TAPS, 13), 17)


def band_signal(length, bands, rms, seed=1):
    """Sum of equal tones on the FFT grid, one group per (centre, half width)."""
    generator = np.random.default_rng(seed)
    spectrum = np.zeros(length, dtype=complex)
    for centre, half in bands:
        bins = np.arange(int(round((centre - half) * length)), int(round((centre + half) * length)) + 1)
        spectrum[bins % length] = np.exp(2j * np.pi * generator.random(len(bins)))
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def frequency_word(frequency):
    return int(round(frequency * (1 << dpd.PHASE_BITS))) & ((1 << dpd.PHASE_BITS) - 1)


def inverse_gain(loop_gain):
    inverse = 1.0 / loop_gain
    return int(round(inverse.real * dpd.GAIN_ONE)), int(round(inverse.imag * dpd.GAIN_ONE))


def inverse_word(amplifier, scale=1.0, spare=None):
    """Store word with the amplifier's first-order inverse in subband 0 and spare codes in subband 1."""
    codes = np.zeros((dpd.MAX_SUBBANDS, dpd.TERMS, 2), dtype=np.int64)
    for term, value in enumerate(amplifier.ideal_coefficients() * scale):
        codes[0, term] = (round(value.real * (1 << 17)), round(value.imag * (1 << 17)))
    if spare is not None:
        codes[1] = spare
    return dpd.pack_store_word(codes)


def loop_error(x, y, loop_gain):
    """Error against the scaled input, e = y - G x, for comparison runs."""
    g_i = int(round(loop_gain.real * dpd.GAIN_ONE))
    g_q = int(round(loop_gain.imag * dpd.GAIN_ONE))
    scaled_i = dpd.round_shift(g_i * x[0] - g_q * x[1], 14)
    scaled_q = dpd.round_shift(g_i * x[1] + g_q * x[0], 14)
    return dpd.sat(y - np.stack([scaled_i, scaled_q]), dpd.SAMPLE_BITS)


# ------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------
class Scenario:
    def __init__(self, signal="two-carrier", phase=0.0, step=RESET_STEP, iterations=RESET_ITERATIONS,
                 analysis="1.0"):
        bands, centre, rms = SIGNALS[signal]
        self.analysis_filter = ANALYSIS_FILTERS[analysis]
        self.bands = bands
        self.centre = centre
        self.frequency = frequency_word(centre)
        self.step = step
        self.iterations = iterations
        self.loop_gain = LOOP_MAGNITUDE * np.exp(1j * np.deg2rad(phase))
        self.amplifier = Amplifier(loop_gain=self.loop_gain)
        self.x = to_rails(np.tile(band_signal(PERIOD, bands, rms), PERIODS))
        frequencies = np.fft.fftfreq(PERIOD)
        self.carrier_bins = np.zeros(PERIOD, dtype=bool)
        for band_centre, half in bands:
            self.carrier_bins |= np.abs(frequencies - band_centre) <= half + 1e-9
        self.subband_bins = np.abs(frequencies - centre) <= MEASURE_HALF

    def level(self, dac):
        """Subband power of the amplifier output relative to the carriers, dBc."""
        output = np.fft.fft(self.amplifier.distorted(to_complex(dac[:, PERIOD:2 * PERIOD])))
        power = np.abs(output) ** 2
        return 10 * np.log10(np.sum(power[self.subband_bins]) / np.sum(power[self.carrier_bins]))

    def inverse_level(self):
        """Subband level with the amplifier's first-order inverse applied."""
        return self.level(dpd.main_path(self.x, [self.frequency], inverse_word(self.amplifier)))

    def run(self, passes, error="inverse", gain_track=True, absolute=False, gain_reset=False):
        """Subband level before each pass and after the last one."""
        word = None
        gain_register = (dpd.GAIN_ONE, 0) if gain_reset else inverse_gain(self.loop_gain)
        estimate = None
        levels = []
        for index in range(passes + 1):
            dac = dpd.main_path(self.x, [self.frequency], word or 0)
            levels.append(self.level(dac))
            if index == passes:
                break
            observed = self.amplifier.observe(dac)
            start = PERIOD + (index * PASS_STRIDE) % ((PERIODS - 2) * PERIOD)
            x_window = self.x[:, start - 1:start + dpd.CAPTURE_LENGTH]
            y_window = observed[:, start:start + dpd.CAPTURE_LENGTH]
            override = None
            if error == "loop":
                override = loop_error(x_window[:, 1:], y_window, self.loop_gain)
            gain = dpd.gain_in_use(gain_track, estimate, gain_register)
            result = dpd.identification_pass(x_window, y_window, gain, [self.frequency], self.step,
                                             self.iterations, None if absolute else word, error=override,
                                             analysis_filter=self.analysis_filter)
            estimate = result.gain_estimate or estimate
            word = result.word
        return levels


# ------------------------------------------------------------------
# Settled level and drift
# ------------------------------------------------------------------
HELD_PASSES  = 3
DRIFT_PASSES = 6


def held(levels):
    """Worst of the last passes."""
    return max(levels[-HELD_PASSES:])


def spread(levels):
    return max(levels[-DRIFT_PASSES:]) - min(levels[-DRIFT_PASSES:])


def rise(levels):
    """Largest rise of one of the last passes above the best pass before it, 0 when none rises."""
    first = len(levels) - DRIFT_PASSES
    return max(0.0, *(levels[index] - min(levels[:index]) for index in range(max(first, 1), len(levels))))


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
def main(argv=None):
    parser = argparse.ArgumentParser(description="Subband distortion over consecutive identification passes")
    parser.add_argument("--passes", type=int, default=12)
    parser.add_argument("--step", type=int, default=RESET_STEP, help="LMS step shift")
    parser.add_argument("--iterations", type=int, default=RESET_ITERATIONS)
    parser.add_argument("--phases", type=float, nargs="+", default=[0, 90, 180, -135])
    parser.add_argument("--signal", choices=sorted(SIGNALS), default="two-carrier")
    parser.add_argument("--analysis", choices=list(ANALYSIS_FILTERS), default="1.0",
                        help="analysis filter: a release, or the 45-tap trial at 2^17")
    parser.add_argument("--loop-error", action="store_true",
                        help="add columns with the error e = y - G x")
    parser.add_argument("--gain-reset", action="store_true",
                        help="leave GAIN at its reset value, so that only the estimate knows the loop phase")
    parser.add_argument("--absolute", action="store_true",
                        help="add columns that store the fit itself instead of set plus increment")
    arguments = parser.parse_args(argv)

    columns = [("1/G", phase, "inverse", False) for phase in arguments.phases]
    if arguments.loop_error:
        columns += [("G", phase, "loop", False) for phase in arguments.phases]
    if arguments.absolute:
        columns += [("abs", phase, "inverse", True) for phase in arguments.phases]

    carriers, subband, rms = SIGNALS[arguments.signal]
    bands = ", ".join(f"{centre:+.3f} fs +/- {half:.3f}" for centre, half in carriers)
    print(f"carriers {bands}, rms {rms}, subband {subband:+.3f} fs "
          f"+/- {MEASURE_HALF}, |G| = {LOOP_MAGNITUDE}")
    taps = ANALYSIS_FILTERS[arguments.analysis].taps
    print(f"analysis filter {arguments.analysis}: {len(taps)} taps, sum {int(taps.sum())}")
    gain_source = "reset value 1.0" if arguments.gain_reset else "1/G"
    print(f"GAIN register {gain_source}, gain tracking on; step shift {arguments.step}, "
          f"iterations {arguments.iterations} "
          f"(LMS register 0x{(arguments.iterations - 1) << 4 | arguments.step:02X}); "
          f"subband level in dBc before each pass")

    table = []
    for label, phase, error, absolute in columns:
        scenario = Scenario(arguments.signal, phase, arguments.step, arguments.iterations, arguments.analysis)
        table.append(scenario.run(arguments.passes, error, absolute=absolute, gain_reset=arguments.gain_reset))

    print(f"{'pass':<7}" + "".join(f"{label + ' ' + format(phase, '+.0f'):>10}" for label, phase, _, _ in columns))
    for index in range(arguments.passes + 1):
        print(f"{index:>4}   " + "".join(f"{levels[index]:>10.1f}" for levels in table))
    for name, figure in (("best", min), ("held", held), ("spread", spread), ("rise", rise)):
        print(f"{name:<7}" + "".join(f"{figure(levels):>10.1f}" for levels in table))
    print(f"held: worst of the last {HELD_PASSES} passes; spread and rise over the last {DRIFT_PASSES}, "
          f"rise above the best pass before each")
    print(f"first-order inverse of the model amplifier: {scenario.inverse_level():.1f} dBc")
    return 0


if __name__ == "__main__":
    sys.exit(main())
