"""Timing loop: slope angle to a whole-sample window move."""

from model.carriers import PILOT_PATTERNS
from model.cordic import angle
from model.twiddle import FULL_CIRCLE

MOVE_LIMIT = 2
ACCUMULATOR_LOW = -(1 << 19)
ACCUMULATOR_HIGH = (1 << 19) - 1


def slope_scale(size, pattern):
    """M = 2048*N/(Dx*Dy), rounded half to even."""
    dx, dy = PILOT_PATTERNS[pattern]
    quotient, remainder = divmod(2048 * size, dx * dy)
    if 2 * remainder > dx * dy or (2 * remainder == dx * dy and quotient & 1):
        quotient += 1
    return quotient


def target_angle(size, pattern, guard):
    """Slope angle of a window Ng/2 samples into the guard interval, 4096*Dx*Dy*Ng/N."""
    dx, dy = PILOT_PATTERNS[pattern]
    return (FULL_CIRCLE // 2) * dx * dy * guard // size


def slope_angle(size, pattern, guard, slope_real, slope_imag, timing):
    """Angle of the slope of the window itself, taken from the loop's target.

    The pilots leave with the ramp of the accumulated move T removed, so their slope is that of a window that never
    moved. Adding the ramp's own slope back measures the window that was captured; without it the loop would keep
    moving the window by the same error in every symbol. The slope gives the window's offset only modulo N/(Dx*Dy)
    samples, so the target's own angle is added before the wrap, which centres that range on the target.
    """
    dx, dy = PILOT_PATTERNS[pattern]
    total = angle(slope_real, slope_imag) + dx * dy * timing * (FULL_CIRCLE // size) + target_angle(size, pattern, guard)
    total %= FULL_CIRCLE
    return total - FULL_CIRCLE if total >= FULL_CIRCLE // 2 else total


class TimingLoop:
    def __init__(self):
        self.accumulator = 0

    def update(self, slope, scale, gain):
        """Returns (e_t, D) for a data symbol, from a slope angle taken from the target."""
        error = (-slope * scale) >> 16
        total = self.accumulator + ((error * gain) >> 4)
        self.accumulator = max(ACCUMULATOR_LOW, min(ACCUMULATOR_HIGH, total))
        move = max(-MOVE_LIMIT, min(MOVE_LIMIT, (self.accumulator + 128) >> 8))
        self.accumulator -= 256 * move
        return error, move
