from fractions import Fraction

import numpy as np

from model.rounding import neg16, rhe, sat16


def reference_rhe(value, shift):
    # round() of a Fraction is half to even
    return round(Fraction(value, 1 << shift))


def test_ties_go_to_even():
    assert [rhe(v, 1) for v in (1, 3, 5, 7, -1, -3, -5, -7)] == [0, 2, 2, 4, 0, -2, -2, -4]
    assert [rhe(v, 2) for v in (2, 6, 10, 14, -2, -6, -10)] == [0, 2, 2, 4, 0, -2, -2]
    assert rhe(12345, 0) == 12345


def test_arrays_match_exact_rounding():
    rng = np.random.default_rng(1)
    values = rng.integers(-(1 << 33), 1 << 33, 20000)
    values[:64] = np.arange(-32, 32) * (1 << 14)
    for shift in (1, 15):
        rounded = rhe(values, shift)
        assert all(int(r) == reference_rhe(int(v), shift) for r, v in zip(rounded, values))


def test_saturation():
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768
    assert neg16(-32768) == 32767
    assert list(sat16(np.array([-32769, -32768, 32767, 32768]))) == [-32768, -32768, 32767, 32767]
