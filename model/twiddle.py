"""Twiddle table contents, octant lookup and the rounded twiddle product."""

import numpy as np

from model.rounding import rhe, sat16, neg16

WORDS = 1024
FULL_CIRCLE = 8192


def table():
    angle = np.arange(1, WORDS + 1)
    cosine = np.rint(np.cos(2 * np.pi * angle / FULL_CIRCLE) * 32768).astype(np.int64)
    sine = np.rint(np.sin(2 * np.pi * angle / FULL_CIRCLE) * 32768).astype(np.int64)
    return np.minimum(cosine, 32767), np.minimum(sine, 32767)


TABLE_COS, TABLE_SIN = table()


def table_words():
    return (TABLE_SIN << 16) | TABLE_COS


def lookup(angle):
    """Cosine and sine of W(e) for angles that are not multiples of 2048."""
    angle = np.asarray(angle, dtype=np.int64) % FULL_CIRCLE
    quadrant = angle >> 11
    residue = angle & 2047
    low_half = residue <= 1024
    word = np.clip(np.where(low_half, residue - 1, 2047 - residue), 0, WORDS - 1)
    cos0 = np.where(low_half, TABLE_COS[word], TABLE_SIN[word])
    sin0 = np.where(low_half, TABLE_SIN[word], TABLE_COS[word])
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cos0, -sin0, -cos0], sin0)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sin0, cos0, -sin0], -cos0)
    return cosine, sine


def rotate(real, imag, angle):
    """Return z * W(e) as (I, Q); multiples of 90 degrees are exact swaps and negations."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    angle = np.broadcast_to(np.asarray(angle, dtype=np.int64) % FULL_CIRCLE, np.broadcast(real, imag).shape)
    real, imag = np.broadcast_arrays(real, imag)
    cosine, sine = lookup(angle)

    # Products
    product_i = sat16(rhe(real * cosine + imag * sine, 15))
    product_q = sat16(rhe(imag * cosine - real * sine, 15))

    # Exact quadrant cases
    quadrant = angle >> 11
    exact_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [real, imag, neg16(real)], neg16(imag))
    exact_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [imag, neg16(real), neg16(imag)], real)

    exact = (angle & 2047) == 0
    return np.where(exact, exact_i, product_i), np.where(exact, exact_q, product_q)
