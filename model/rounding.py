"""Round half to even and 16-bit saturation, for Python integers and numpy int64 arrays."""

import numpy as np

LOW = -32768
HIGH = 32767


def rhe(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, LOW, HIGH)
    return max(LOW, min(HIGH, value))


def neg16(value):
    return sat16(-value)
