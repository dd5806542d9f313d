"""Carrier counts, pilot patterns, carrier classes and the pilot reference sequence."""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

SIZE_CODES = {0: 2048, 1: 4096, 2: 8192}
CARRIERS = {2048: 1705, 4096: 3409, 8192: 6817}
CENTRE = {2048: 852, 4096: 1704, 8192: 3408}
P2_SYMBOLS = {2048: 8, 4096: 4, 8192: 2}

# PP1 to PP8 as (Dx, Dy)
PILOT_PATTERNS = ((3, 4), (6, 2), (6, 4), (12, 2), (12, 4), (24, 2), (24, 4), (6, 16))

# GI codes 0 to 6 as fractions of N
GUARD_FRACTIONS = ((1, 128), (1, 32), (1, 16), (19, 256), (1, 8), (19, 128), (1, 4))

DATA = 0
CONTINUAL = 1
SCATTERED = 2
EDGE = 3
RESERVED = 4


def guard_length(size, guard_code):
    numerator, denominator = GUARD_FRACTIONS[guard_code]
    return size * numerator // denominator


@dataclass(frozen=True)
class SymbolKind:
    p2: bool
    closing: bool

    @property
    def data(self):
        return not self.p2 and not self.closing


def symbol_kind(size, symbol, closing_flag, frame_length):
    if symbol < P2_SYMBOLS[size]:
        return SymbolKind(p2=True, closing=False)
    if closing_flag and symbol == frame_length - 1:
        return SymbolKind(p2=False, closing=True)
    return SymbolKind(p2=False, closing=False)


def bins(size):
    """Signed bin b and FFT index f of every carrier k."""
    k = np.arange(CARRIERS[size], dtype=np.int64)
    b = k - CENTRE[size]
    return b, b % size


@lru_cache(maxsize=None)
def reference_sequence(carrier_count):
    register = 0x7FF
    sequence = np.zeros(carrier_count, dtype=np.int64)
    for k in range(carrier_count):
        sequence[k] = (register >> 10) & 1
        feedback = ((register >> 8) ^ (register >> 10)) & 1
        register = ((register << 1) | feedback) & 0x7FF
    return sequence


def walk(entries, count):
    """Carriers that a list marks: the pointer advances on a match, and an entry that k never meets ends the walk."""
    marked = []
    pointer = 0
    for k in range(count):
        if pointer < len(entries) and entries[pointer] == k:
            marked.append(k)
            pointer += 1
    return np.array(marked, dtype=np.int64)


def classify(size, pattern, symbol, kind, continual, reserved):
    """Class of every carrier k; continual pilots exist in data symbols only, reserved carriers in P2 symbols only."""
    dx, dy = PILOT_PATTERNS[pattern]
    count = CARRIERS[size]
    k = np.arange(count, dtype=np.int64)
    classes = np.full(count, DATA, dtype=np.int64)

    if kind.data:
        classes[walk(continual, count)] = CONTINUAL
    elif kind.p2:
        classes[walk(reserved, count)] = RESERVED

    if kind.p2:
        scattered = k % 3 == 0
    elif kind.closing:
        scattered = k % dx == 0
    else:
        scattered = k % (dx * dy) == dx * (symbol % dy)
    classes[scattered] = SCATTERED

    classes[0] = EDGE
    classes[count - 1] = EDGE
    return classes


def cell_count(classes):
    return int(np.count_nonzero(classes == DATA))
