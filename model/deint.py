"""Frequency deinterleaver: permutation generator and the two-phase memory."""

from functools import lru_cache

import numpy as np

FEEDBACK_TAPS = {2048: (0, 3), 4096: (0, 2), 8192: (0, 1, 4, 6)}

# R bit driven by each R' bit, listed from R' bit Nr-2 down to 0
WIRINGS = {
    (2048, 0): (0, 7, 5, 1, 8, 2, 6, 9, 3, 4),
    (2048, 1): (3, 2, 7, 0, 1, 5, 8, 4, 9, 6),
    (4096, 0): (7, 10, 5, 8, 1, 2, 4, 9, 0, 3, 6),
    (4096, 1): (6, 2, 7, 10, 8, 0, 3, 4, 1, 9, 5),
    (8192, 0): (5, 11, 3, 0, 10, 8, 6, 9, 2, 4, 1, 7),
    (8192, 1): (8, 10, 7, 6, 0, 5, 2, 1, 3, 9, 4, 11),
}


def generator_values(size, parity):
    """H for i = 0 to N-1, before the skip of values at or above C."""
    width = size.bit_length() - 2
    wiring = WIRINGS[(size, parity)]
    taps = FEEDBACK_TAPS[size]
    values = []
    register = 0
    for i in range(size):
        if i < 2:
            register = 0
        elif i == 2:
            register = 1
        else:
            feedback = 0
            for tap in taps:
                feedback ^= (register >> tap) & 1
            register = (register >> 1) | (feedback << (width - 1))
        wired = 0
        for position, target in enumerate(wiring):
            source = width - 1 - position
            wired |= ((register >> source) & 1) << target
        values.append((i & 1) * (1 << width) + wired)
    return values


@lru_cache(maxsize=None)
def permutation(size, parity, cells):
    """H(q) for q = 0 to C-1, parity 0 for H0 and 1 for H1."""
    values = [h for h in generator_values(size, parity) if h < cells]
    return np.array(values, dtype=np.int64)


class Deinterleaver:
    """One cell memory used in a write phase and a read phase for each symbol."""

    def __init__(self):
        self.real = np.zeros(8192, dtype=np.int64)
        self.imag = np.zeros(8192, dtype=np.int64)

    def write_phase(self, size, symbol, cells_real, cells_imag):
        count = len(cells_real)
        if symbol % 2 == 0:
            address = np.arange(count)
        else:
            address = permutation(size, 1, count)
        self.real[address] = cells_real
        self.imag[address] = cells_imag

    def read_phase(self, size, symbol, count):
        if symbol % 2 == 0:
            address = permutation(size, 0, count)
        else:
            address = np.arange(count)
        return self.real[address].copy(), self.imag[address].copy()
