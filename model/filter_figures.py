#!/usr/bin/env python3
# ------------------------------------------------------------------
# filter_figures.py  Passband and stopband of the analysis filters
# ------------------------------------------------------------------

import sys

import numpy as np

import dpd_model as dpd
from converge import ANALYSIS_FILTERS

PASSBAND_EDGE = 0.034
STOPBAND_EDGE = 0.127
GRID_STEP     = 1e-5


def gain_db(analysis_filter, frequencies):
    """Gain of the coefficients at each frequency in fractions of the sample rate, dB."""
    taps, shift = analysis_filter
    frequencies = np.atleast_1d(np.asarray(frequencies, dtype=np.float64))
    phases = np.exp(-2j * np.pi * np.outer(frequencies, np.arange(len(taps))))
    response = np.abs(phases @ (taps.astype(np.float64) / (1 << shift)))
    return 20 * np.log10(np.maximum(response, 1e-12))


def droop(analysis_filter, edge=PASSBAND_EDGE):
    """Largest loss against DC from DC to the passband edge, dB."""
    grid = np.arange(0.0, edge + GRID_STEP / 2, GRID_STEP)
    return float(gain_db(analysis_filter, 0.0)[0] - np.min(gain_db(analysis_filter, grid)))


def stopband(analysis_filter, edge=STOPBAND_EDGE):
    """Attenuation against DC at the worst frequency from the edge to half the sample rate: (dB, frequency)."""
    grid = np.arange(edge, 0.5 + GRID_STEP / 2, GRID_STEP)
    gains = gain_db(analysis_filter, grid)
    worst = int(np.argmax(gains))
    return float(gain_db(analysis_filter, 0.0)[0] - gains[worst]), float(grid[worst])


def sum_bits(analysis_filter):
    """Signed width of the largest tap sum for 16-bit inputs."""
    largest = int(np.sum(np.abs(analysis_filter.taps))) << (dpd.SAMPLE_BITS - 1)
    return largest.bit_length() + 1


def main():
    print(f"{'filter':<8}{'taps':>6}{'sum':>8}{'shift':>7}"
          f"{'droop at ' + str(PASSBAND_EDGE):>18}{'stopband from ' + str(STOPBAND_EDGE):>22}"
          f"{'worst at':>10}{'sum bits':>10}")
    for name, analysis_filter in ANALYSIS_FILTERS.items():
        attenuation, frequency = stopband(analysis_filter)
        print(f"{name:<8}{len(analysis_filter.taps):>6}{int(np.sum(analysis_filter.taps)):>8}"
              f"{analysis_filter.shift:>7}{droop(analysis_filter):>15.2f} dB{attenuation:>19.1f} dB"
              f"{frequency:>10.4f}{sum_bits(analysis_filter):>10}")
    print("frequencies in fractions of the sample rate, gains of the coefficients against DC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
