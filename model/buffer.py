"""Sample address to macro bank, word and lane, for the symbol buffer and the deinterleaver memory alike."""

import numpy as np


def location(address):
    """Returns (bank, word, lane) of 13-bit sample addresses."""
    address = np.asarray(address, dtype=np.int64)
    lane = address & 1
    upper = address >> 1
    bank = np.zeros_like(address)
    for bit in range(12):
        bank ^= (upper >> bit) & 1
    return bank, address >> 2, lane
