import numpy as np

from model.carriers import CENTRE, PILOT_PATTERNS, guard_length
from model.timing import TimingLoop, slope_angle, slope_scale

TABLE = {
    2048: (349525, 174763, 87381, 43691),
    4096: (699051, 349525, 174763, 87381),
    8192: (1398101, 699051, 349525, 174763),
}
PATTERN_FOR_SPACING = {12: 0, 24: 2, 48: 4, 96: 6}


def test_scale_table():
    for size, row in TABLE.items():
        for spacing, expect in zip((12, 24, 48, 96), row):
            pattern = PATTERN_FOR_SPACING[spacing]
            assert slope_scale(size, pattern) == expect
            assert abs(slope_scale(size, pattern) - 2048 * size / spacing) <= 0.5


def test_pattern_spacings():
    assert [dx * dy for dx, dy in PILOT_PATTERNS] == [12, 12, 24, 24, 48, 48, 96, 96]


def pilot_slope(size, pattern, early, moved):
    """Slope sum of scattered pilots of a window opened `early` samples early, with the ramp of T removed."""
    dx, dy = PILOT_PATTERNS[pattern]
    k = np.arange(0, 1700, dx * dy)
    b = k - CENTRE[size]
    phase = -2 * np.pi * b * early / size - 2 * np.pi * b * moved / size + 0.3
    g = np.rint(20000 * np.exp(1j * phase))
    product = g[1:] * np.conj(g[:-1])
    return int(product.real.sum()), int(product.imag.sum())


def test_slope_measures_the_captured_window():
    # 10 samples early at first; after moves of T = 4 the captured window is 6 samples early
    size, pattern = 2048, 2
    scale = slope_scale(size, pattern)
    for early, moved in ((10, 0), (6, 4), (-3, -2)):
        slope = slope_angle(size, pattern, 0, *pilot_slope(size, pattern, early, moved), moved)
        error = (-slope * scale) >> 16
        assert abs(error - 256 * early) <= 16


def test_loop_rounding_and_limit():
    loop = TimingLoop()
    assert loop.update(-2048, 87381, 16) == (2730, 2)
    assert loop.accumulator == 2730 - 512
    loop = TimingLoop()
    assert loop.update(40, 174763, 16) == (-107, 0)
    assert loop.update(40, 174763, 16) == (-107, -1)
    assert loop.accumulator == 42
    loop = TimingLoop()
    error, move = loop.update(100, 174763, 8)
    assert error == (-100 * 174763) >> 16 and move == -1


def test_accumulator_is_20_bits():
    loop = TimingLoop()
    for _ in range(200):
        loop.update(-4096, 1398101, 15)
    assert loop.accumulator <= (1 << 19) - 1
    assert loop.accumulator == (1 << 19) - 1 - 512


def test_loop_holds_window_half_a_guard_early():
    # Every guard interval with every pattern, including those where Ng*Dx*Dy is N or more
    size = 2048
    for guard in (16, 64, 128, 152, 256, 304, 512):
        for pattern in range(8):
            slope = slope_angle(size, pattern, guard, *pilot_slope(size, pattern, guard / 2, 0), 0)
            error, move = TimingLoop().update(slope, slope_scale(size, pattern), 16)
            assert abs(error) <= 16 and move == 0, (guard, pattern)


def test_loop_pulls_back_from_either_side():
    # A window off the target by up to 80% of N/(2*Dx*Dy) reads an error of its own sign
    for size in (2048, 8192):
        for guard_code in range(7):
            guard = guard_length(size, guard_code)
            for pattern in range(8):
                dx, dy = PILOT_PATTERNS[pattern]
                for offset in (-0.8 * size / (2 * dx * dy), -3, 3, 0.8 * size / (2 * dx * dy)):
                    early = guard / 2 + offset
                    slope = slope_angle(size, pattern, guard, *pilot_slope(size, pattern, early, 0), 0)
                    error, _ = TimingLoop().update(slope, slope_scale(size, pattern), 16)
                    assert abs(error - 256 * offset) <= 16, (size, guard, pattern, offset)
