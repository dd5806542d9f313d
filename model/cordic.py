"""Vectoring CORDIC angle in units of 2*pi/8192."""

import math

ITERATIONS = 14
# Python's round() is half to even; no entry is a tie
ANGLES = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(ITERATIONS)]


def angle(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0

    # Normalize to 14 bits
    shift = max(0, max(abs(x), abs(y)).bit_length() - 14)
    x >>= shift
    y >>= shift

    # Left half plane
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768

    for i in range(ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            z += ANGLES[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            z -= ANGLES[i]

    result = ((z + 4) >> 3) % 8192
    return result - 8192 if result >= 4096 else result
