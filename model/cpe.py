"""Common phase error pass over the continual pilots, and the phase loop."""

import numpy as np

from model.carriers import CENTRE
from model.cordic import angle
from model.twiddle import FULL_CIRCLE, rotate

PHASE_MODULUS = 1 << 17


def ramp_angles(size, bins, timing):
    """Angle of the ramp b*T that earlier window moves put on each bin."""
    return (np.asarray(bins, dtype=np.int64) * timing * (FULL_CIRCLE // size)) % FULL_CIRCLE


def cpe_pass(spectrum_real, spectrum_imag, size, continual, stored_real, stored_imag, timing):
    """Returns the correlation (Cr, Ci) and the ramp-corrected pilots u that replace the stored ones."""
    bins = np.asarray(continual, dtype=np.int64) - CENTRE[size]
    index = bins % size
    u_real, u_imag = rotate(spectrum_real[index], spectrum_imag[index], ramp_angles(size, bins, timing))
    correlation_real = int(np.sum(stored_real * u_real + stored_imag * u_imag))
    correlation_imag = int(np.sum(stored_real * u_imag - stored_imag * u_real))
    return correlation_real, correlation_imag, u_real, u_imag


def fold(value):
    """Angle folded modulo 180 degrees into -2048 to 2047."""
    if value >= 2048:
        return value - 4096
    if value < -2048:
        return value + 4096
    return value


class PhaseLoop:
    def __init__(self):
        self.phase = 0
        self.pilots_current = False

    def update(self, correlation_real, correlation_imag, gain, restart):
        """Data symbol. The stored pilots count only if they come from the data symbol just before."""
        if self.pilots_current and not restart:
            increment = fold(angle(correlation_real, correlation_imag))
        else:
            increment = 0
        self.phase = (self.phase + increment * gain) % PHASE_MODULUS
        self.pilots_current = True
        return increment

    def skip(self):
        """P2 or closing symbol: no CPE pass, and the stored pilots are no longer those of the symbol before."""
        self.pilots_current = False
        return 0

    def derotation(self):
        return ((self.phase + 8) >> 4) % FULL_CIRCLE
