import numpy as np
import pytest

from model.deint import WIRINGS, Deinterleaver, generator_values, permutation

CELL_COUNTS = {2048: (1107, 1521, 1589, 1590, 1512), 4096: (2216, 2243, 3043, 3044), 8192: (4427, 6569, 6000)}


@pytest.mark.parametrize("size", [2048, 4096, 8192])
@pytest.mark.parametrize("parity", [0, 1])
def test_generator_is_a_bijection(size, parity):
    assert sorted(generator_values(size, parity)) == list(range(size))


@pytest.mark.parametrize("size", [2048, 4096, 8192])
def test_permutations_are_bijections(size):
    for cells in CELL_COUNTS[size]:
        for parity in (0, 1):
            assert np.array_equal(np.sort(permutation(size, parity, cells)), np.arange(cells))


def test_wirings_differ_and_h1_is_not_the_inverse():
    for size in (2048, 4096, 8192):
        even = permutation(size, 0, size)
        odd = permutation(size, 1, size)
        assert not np.array_equal(even, odd)
        assert not np.array_equal(odd[even], np.arange(size))


def interleave(size, symbol, cells):
    count = cells.size
    if symbol % 2 == 0:
        out = np.empty_like(cells)
        out[permutation(size, 0, count)] = cells
        return out
    return cells[permutation(size, 1, count)]


@pytest.mark.parametrize("size", [2048, 4096, 8192])
def test_two_phase_memory_gives_the_cells_back(size):
    rng = np.random.default_rng(size)
    memory = Deinterleaver()
    counts = CELL_COUNTS[size] * 2
    for symbol, count in enumerate(counts):
        sent = rng.integers(-32768, 32768, (2, count))
        carried_real = interleave(size, symbol, sent[0])
        carried_imag = interleave(size, symbol, sent[1])
        memory.write_phase(size, symbol, carried_real, carried_imag)
        real, imag = memory.read_phase(size, symbol, count)
        assert np.array_equal(real, sent[0]) and np.array_equal(imag, sent[1])


# ETSI EN 302 755, Frequency interleaver: R bit set from each R' bit, R' bits Nr-2 down to 0
STANDARD_WIRINGS = {
    (2048, 0): (0, 7, 5, 1, 8, 2, 6, 9, 3, 4),
    (2048, 1): (3, 2, 7, 0, 1, 5, 8, 4, 9, 6),
    (4096, 0): (7, 10, 5, 8, 1, 2, 4, 9, 0, 3, 6),
    (4096, 1): (6, 2, 7, 10, 8, 0, 3, 4, 1, 9, 5),
    (8192, 0): (5, 11, 3, 0, 10, 8, 6, 9, 2, 4, 1, 7),
    (8192, 1): (8, 10, 7, 6, 0, 5, 2, 1, 3, 9, 4, 11),
}

# H for i = 0 to 11 in the 2K mode, before the skip
STANDARD_2K_START = {
    0: (0, 1024, 16, 1025, 128, 1056, 2, 1280, 4, 1088, 513, 1160),
    1: (0, 1024, 64, 1032, 4, 1152, 1, 1026, 32, 1280, 24, 1540),
}


@pytest.mark.parametrize("size, parity", sorted(STANDARD_WIRINGS))
def test_wiring_is_the_standards(size, parity):
    assert WIRINGS[(size, parity)] == STANDARD_WIRINGS[(size, parity)]


@pytest.mark.parametrize("parity", [0, 1])
def test_2k_sequence_starts_as_in_the_standard(parity):
    assert tuple(generator_values(2048, parity)[:12]) == STANDARD_2K_START[parity]
