"""Output pass: derotation, pilot output with the reference removed, data cells and the scattered-pilot slope."""

from dataclasses import dataclass

import numpy as np

from model.carriers import CARRIERS, DATA, EDGE, SCATTERED, bins, reference_sequence
from model.rounding import neg16
from model.twiddle import FULL_CIRCLE, rotate


@dataclass
class OutputPass:
    pilot_index: np.ndarray
    pilot_real: np.ndarray
    pilot_imag: np.ndarray
    cell_real: np.ndarray
    cell_imag: np.ndarray
    slope_real: int
    slope_imag: int


def output_pass(spectrum_real, spectrum_imag, size, classes, derotation, timing):
    signed_bin, index = bins(size)
    angle = (derotation + signed_bin * timing * (FULL_CIRCLE // size)) % FULL_CIRCLE
    real, imag = rotate(spectrum_real[index], spectrum_imag[index], angle)

    # Pilots
    pilot = (classes == EDGE) | (classes == SCATTERED)
    negate = reference_sequence(CARRIERS[size]) == 1
    pilot_real = np.where(negate, neg16(real), real)
    pilot_imag = np.where(negate, neg16(imag), imag)

    # Slope between neighbouring scattered pilots
    scattered = classes[pilot] == SCATTERED
    g_real = pilot_real[pilot][scattered]
    g_imag = pilot_imag[pilot][scattered]
    slope_real = int(np.sum(g_real[1:] * g_real[:-1] + g_imag[1:] * g_imag[:-1]))
    slope_imag = int(np.sum(g_imag[1:] * g_real[:-1] - g_real[1:] * g_imag[:-1]))

    data = classes == DATA
    return OutputPass(
        pilot_index=np.flatnonzero(pilot),
        pilot_real=pilot_real[pilot],
        pilot_imag=pilot_imag[pilot],
        cell_real=real[data],
        cell_imag=imag[data],
        slope_real=slope_real,
        slope_imag=slope_imag,
    )
