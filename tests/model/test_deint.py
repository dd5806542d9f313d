import numpy as np
import pytest

from model.deint import Deinterleaver, generator_values, permutation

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
