import math

import numpy as np

from model.cordic import angle
from model.cpe import fold

# Error bound in units of 2*pi/8192 for sums of at least 2**13 in magnitude
BOUND = 1.0


def reference(x, y):
    return math.atan2(y, x) * 8192 / (2 * math.pi)


def test_against_atan2():
    rng = np.random.default_rng(4)
    worst = 0.0
    for scale in (1 << 13, 1 << 20, 1 << 31, 1 << 40):
        for x, y in rng.integers(-scale, scale, (3000, 2)):
            x, y = int(x), int(y)
            if max(abs(x), abs(y)) < 1 << 13:
                continue
            difference = (angle(x, y) - reference(x, y) + 4096) % 8192 - 4096
            worst = max(worst, abs(difference))
    assert worst <= BOUND


def test_axes_and_range():
    assert angle(0, 0) == 0
    assert angle(1 << 20, 0) == 0
    assert angle(0, 1 << 20) == 2048
    assert angle(0, -(1 << 20)) == -2048
    assert angle(-(1 << 20), 0) == -4096
    assert angle(-(1 << 20), -1) == 4095 or angle(-(1 << 20), -1) == -4096
    assert -4096 <= angle(-(1 << 30), 1 << 10) <= 4095


def test_fold_to_half_circle():
    assert [fold(a) for a in (-4096, -2049, -2048, 0, 2047, 2048, 4095)] == [0, 2047, -2048, 0, 2047, -2048, -1]
