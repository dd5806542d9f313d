import math
from fractions import Fraction

import numpy as np

from model.twiddle import TABLE_COS, TABLE_SIN, lookup, rotate, table_words


def test_table_rule():
    assert list(TABLE_COS[:7]) == [32767] * 7
    assert TABLE_COS[1023] == 23170 and TABLE_SIN[1023] == 23170
    assert table_words()[1023] == 23170 << 16 | 23170
    for word in range(1024):
        angle = 2 * math.pi * (word + 1) / 8192
        assert TABLE_COS[word] == min(32767, round(math.cos(angle) * 32768))
        assert TABLE_SIN[word] == min(32767, round(math.sin(angle) * 32768))
    assert TABLE_COS.min() >= 0 and TABLE_SIN.min() >= 0


def test_lookup_covers_the_circle():
    angle = np.arange(8192)
    cosine, sine = lookup(angle)
    useful = angle % 2048 != 0
    assert np.abs(cosine[useful] - np.cos(2 * np.pi * angle[useful] / 8192) * 32768).max() <= 1.0
    assert np.abs(sine[useful] - np.sin(2 * np.pi * angle[useful] / 8192) * 32768).max() <= 1.0


def test_product_is_rounded_half_to_even():
    rng = np.random.default_rng(2)
    real = rng.integers(-32768, 32768, 4000)
    imag = rng.integers(-32768, 32768, 4000)
    angle = rng.integers(0, 8192, 4000)
    out_real, out_imag = rotate(real, imag, angle)
    cosine, sine = lookup(angle)
    for n in range(4000):
        if angle[n] % 2048 == 0:
            continue
        c, s = int(cosine[n]), int(sine[n])
        expect_real = round(Fraction(int(real[n]) * c + int(imag[n]) * s, 32768))
        expect_imag = round(Fraction(int(imag[n]) * c - int(real[n]) * s, 32768))
        assert out_real[n] == max(-32768, min(32767, expect_real))
        assert out_imag[n] == max(-32768, min(32767, expect_imag))


def test_right_angles_are_exact():
    real = np.array([1000, -32768, 5])
    imag = np.array([-7, -32768, 32767])
    assert [list(v) for v in rotate(real, imag, 0)] == [[1000, -32768, 5], [-7, -32768, 32767]]
    assert [list(v) for v in rotate(real, imag, 2048)] == [[-7, -32768, 32767], [-1000, 32767, -5]]
    assert [list(v) for v in rotate(real, imag, 4096)] == [[-1000, 32767, -5], [7, 32767, -32767]]
    assert [list(v) for v in rotate(real, imag, 6144)] == [[7, 32767, -32767], [1000, -32768, 5]]


def test_full_scale_product_saturates():
    out_real, out_imag = rotate(-32768, -32768, 1024)
    assert (int(out_real), int(out_imag)) == (-32768, 0)
    out_real, out_imag = rotate(32767, -32768, 7168)
    assert int(out_real) == 32767
