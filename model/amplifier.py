# ------------------------------------------------------------------
# amplifier.py  Power amplifier and observation loop model
# ------------------------------------------------------------------

import numpy as np

FULL_SCALE = 1 << 15


def to_complex(rails):
    rails = np.asarray(rails, dtype=np.float64)
    return (rails[0] + 1j * rails[1]) / FULL_SCALE


def to_rails(signal):
    """Round a complex signal to saturated 16-bit I and Q codes."""
    scaled = np.asarray(signal) * FULL_SCALE
    rails = np.stack([np.floor(scaled.real + 0.5), np.floor(scaled.imag + 0.5)])
    return np.clip(rails, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


class Amplifier:
    """Odd-order memory polynomial with a complex loop gain to the observation port.

    y(n) = g * (x(n) + a3 x(n)|x(n)|^2 + a5 x(n)|x(n)|^4 + b3 x(n-1)|x(n-1)|^2)
    The observation is G * y(n) / g, rounded to 16 bits, so that G is the loop
    gain from the converter input to the observation samples.
    """

    def __init__(self, a3=-0.08 + 0.03j, a5=0.02 - 0.01j, b3=0.03 + 0.02j, gain=10.0, loop_gain=1.0):
        self.a3 = a3
        self.a5 = a5
        self.b3 = b3
        self.gain = gain
        self.loop_gain = loop_gain

    def distorted(self, x):
        """Amplifier output divided by its small-signal gain."""
        power = np.abs(x) ** 2
        late = np.concatenate([[0.0], x[:-1] * power[:-1]])
        return x + self.a3 * x * power + self.a5 * x * power ** 2 + self.b3 * late

    def output(self, x):
        return self.gain * self.distorted(x)

    def observe(self, dac_rails):
        """Observation samples for the converter codes, same sample index."""
        return to_rails(self.loop_gain * self.distorted(to_complex(dac_rails)))

    def ideal_coefficients(self):
        """First-order inverse as real values (phi1, phi2, phi3)."""
        return np.array([-self.a3, -self.a5, -self.b3])
