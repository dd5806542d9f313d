"""Decimation-in-frequency FFT of radix-4 stages with a final radix-2 stage, and its output address map."""

import numpy as np

from model.rounding import rhe, sat16
from model.twiddle import FULL_CIRCLE, rotate

RADIX4_SPANS = {
    2048: (2048, 512, 128, 32, 8),
    4096: (4096, 1024, 256, 64, 16, 4),
    8192: (8192, 2048, 512, 128, 32, 8),
}


def radix4_stage(real, imag, span):
    size = real.size
    quarter = span // 4
    a_real = real.reshape(size // span, 4, quarter)
    a_imag = imag.reshape(size // span, 4, quarter)

    # Butterfly
    t0r = a_real[:, 0] + a_real[:, 2]
    t0i = a_imag[:, 0] + a_imag[:, 2]
    t1r = a_real[:, 0] - a_real[:, 2]
    t1i = a_imag[:, 0] - a_imag[:, 2]
    t2r = a_real[:, 1] + a_real[:, 3]
    t2i = a_imag[:, 1] + a_imag[:, 3]
    t3r = a_real[:, 1] - a_real[:, 3]
    t3i = a_imag[:, 1] - a_imag[:, 3]
    y_real = np.stack([t0r + t2r, t1r + t3i, t0r - t2r, t1r - t3i], axis=1)
    y_imag = np.stack([t0i + t2i, t1i - t3r, t0i - t2i, t1i + t3r], axis=1)

    # Stage shift
    z_real = sat16(rhe(y_real, 1))
    z_imag = sat16(rhe(y_imag, 1))

    # Twiddles
    j = np.arange(quarter, dtype=np.int64)
    m = np.arange(4, dtype=np.int64)[:, None]
    angle = (j * m * (FULL_CIRCLE // span)) % FULL_CIRCLE
    out_real, out_imag = rotate(z_real, z_imag, angle[None, :, :])
    return out_real.reshape(size), out_imag.reshape(size)


def radix2_stage(real, imag):
    a_real = real.reshape(-1, 2)
    a_imag = imag.reshape(-1, 2)
    out_real = sat16(np.stack([a_real[:, 0] + a_real[:, 1], a_real[:, 0] - a_real[:, 1]], axis=1))
    out_imag = sat16(np.stack([a_imag[:, 0] + a_imag[:, 1], a_imag[:, 0] - a_imag[:, 1]], axis=1))
    return out_real.reshape(-1), out_imag.reshape(-1)


def stages(size):
    spans = list(RADIX4_SPANS[size])
    radix2 = spans[-1] != 4
    return spans, radix2


def total_shift(size):
    return len(RADIX4_SPANS[size])


def transform(real, imag):
    """Run every stage in place; returns the buffer contents in address order."""
    real = np.asarray(real, dtype=np.int64).copy()
    imag = np.asarray(imag, dtype=np.int64).copy()
    spans, radix2 = stages(real.size)
    for span in spans:
        real, imag = radix4_stage(real, imag, span)
    if radix2:
        real, imag = radix2_stage(real, imag)
    return real, imag


def address_map(size):
    """Buffer address A(f) of frequency index f."""
    spans, radix2 = stages(size)
    radices = [4] * len(spans) + ([2] if radix2 else [])
    frequency = np.arange(size, dtype=np.int64)
    address = np.zeros(size, dtype=np.int64)
    weight_in = 1
    weight_out = size
    for radix in radices:
        weight_out //= radix
        digit = (frequency // weight_in) % radix
        address += digit * weight_out
        weight_in *= radix
    return address


def spectrum(real, imag):
    """Transform and return X[f] in frequency order."""
    buffer_real, buffer_imag = transform(real, imag)
    address = address_map(real.size)
    return buffer_real[address], buffer_imag[address]
