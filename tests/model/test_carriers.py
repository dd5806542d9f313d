import numpy as np

import pytest

from model.carriers import (
    CARRIERS,
    CONTINUAL,
    DATA,
    EDGE,
    RESERVED,
    SCATTERED,
    SymbolKind,
    cell_count,
    classify,
    reference_sequence,
    symbol_kind,
    walk,
)
from model.signal import continual_carriers, reserved_carriers


def test_reference_sequence():
    register = [1] * 11
    expect = []
    for _ in range(3000):
        expect.append(register[10])
        feedback = register[8] ^ register[10]
        register = [feedback] + register[:10]
    assert list(reference_sequence(3000)) == expect
    sequence = reference_sequence(4200)
    assert list(sequence[:11]) == [1] * 11
    assert np.array_equal(sequence[:2047], sequence[2047:4094])


def test_symbol_kinds():
    assert symbol_kind(2048, 7, False, 12).p2
    assert symbol_kind(2048, 8, False, 12).data
    assert symbol_kind(2048, 11, True, 12).closing
    assert symbol_kind(8192, 1, True, 2).p2
    assert symbol_kind(4096, 4, False, 0).data


def test_classes_2k_pp3():
    continual = continual_carriers(2048)
    for symbol in range(8, 12):
        classes = classify(2048, 2, symbol, symbol_kind(2048, symbol, False, 12), continual, reserved_carriers(2048))
        scattered = {k for k in range(1, 1704) if k % 24 == 6 * (symbol % 4)}
        continual_only = set(continual.tolist()) - scattered
        assert classes[0] == EDGE and classes[1704] == EDGE
        assert set(np.flatnonzero(classes == SCATTERED).tolist()) == scattered
        assert set(np.flatnonzero(classes == CONTINUAL).tolist()) == continual_only
        assert cell_count(classes) == 1705 - 2 - len(scattered) - len(continual_only)
        assert np.count_nonzero(classes == DATA) == cell_count(classes)


def test_p2_and_closing_layout():
    continual = continual_carriers(2048)
    reserved = reserved_carriers(2048)
    p2 = classify(2048, 5, 0, symbol_kind(2048, 0, True, 10), continual, reserved)
    assert all(p2[k] in (SCATTERED, EDGE) for k in range(0, 1705, 3))
    assert set(np.flatnonzero(p2 == RESERVED).tolist()) == set(reserved.tolist())
    assert not np.any(p2 == CONTINUAL)
    closing = classify(2048, 5, 9, symbol_kind(2048, 9, True, 10), continual, reserved)
    assert set(np.flatnonzero(closing == SCATTERED).tolist()) == set(range(24, 1704, 24))
    assert not np.any((closing == CONTINUAL) | (closing == RESERVED))
    data = classify(2048, 5, 8, symbol_kind(2048, 8, True, 10), continual, reserved)
    assert not np.any(data == RESERVED)
    assert np.any(data == CONTINUAL)


def test_continual_lists():
    for size, count in ((2048, 45), (4096, 89), (8192, 177)):
        carriers = continual_carriers(size)
        assert carriers.size == count
        assert np.all(np.diff(carriers) > 0)
        assert carriers[0] > 0 and carriers[-1] < {2048: 1704, 4096: 3408, 8192: 6816}[size]


def test_list_walk():
    assert walk([10, 30, 20, 40], 1705).tolist() == [10, 30]
    assert walk([10, 10, 20], 1705).tolist() == [10]
    assert walk([5, 1705, 1700], 1705).tolist() == [5]
    assert walk([], 1705).tolist() == []
    reserved = [4, 7, 2, 10]
    p2 = classify(2048, 0, 0, symbol_kind(2048, 0, False, 0), [], reserved)
    assert np.flatnonzero(p2 == RESERVED).tolist() == [4, 7]


def test_reserved_lists():
    for size, count in ((2048, 18), (4096, 36), (8192, 72)):
        carriers = reserved_carriers(size)
        assert carriers.size == count
        assert np.all(np.diff(carriers) > 0)
        assert np.all(carriers % 3 != 0) and carriers[-1] < CARRIERS[size] - 1


# Cells of a P2 symbol (SISO) and of a frame-closing symbol: ETSI EN 302 755, Frame builder, the tables of
# available cells in one P2 symbol and in the frame-closing symbol
P2_CELLS = {2048: 1118, 4096: 2236, 8192: 4472}
CLOSING_CELLS = {
    2048: {0: 1136, 1: 1420, 2: 1420, 3: 1562, 4: 1562, 6: 1632},
    4096: {0: 2272, 1: 2840, 2: 2840, 3: 3124, 4: 3124, 6: 3266},
    8192: {0: 4544, 1: 5680, 2: 5680, 3: 6248, 4: 6248, 6: 6532},
}
P2 = SymbolKind(p2=True, closing=False)
CLOSING = SymbolKind(p2=False, closing=True)


@pytest.mark.parametrize("pattern", range(8))
@pytest.mark.parametrize("size", (2048, 4096, 8192))
def test_p2_cell_count(size, pattern):
    classes = classify(size, pattern, 1, P2, continual_carriers(size), reserved_carriers(size))
    assert cell_count(classes) == P2_CELLS[size]
    assert np.count_nonzero(classes == RESERVED) == {2048: 18, 4096: 36, 8192: 72}[size]
    assert np.count_nonzero((classes == SCATTERED) | (classes == EDGE)) == (CARRIERS[size] - 1) // 3 + 1


def closing_cases():
    for size, counts in CLOSING_CELLS.items():
        for pattern, cells in counts.items():
            marks = ()
            if size == 2048 and pattern == 6:
                # The block follows the rule, which gives 1,633 (block specification, Open items)
                reason = "the standard lists 1,632 cells for the 2K PP7 closing symbol, the rule gives 1,633"
                marks = pytest.mark.xfail(strict=True, reason=reason)
            yield pytest.param(size, pattern, cells, marks=marks, id=f"{size}-PP{pattern + 1}")


@pytest.mark.parametrize("size, pattern, cells", list(closing_cases()))
def test_closing_cell_count(size, pattern, cells):
    classes = classify(size, pattern, 10, CLOSING, continual_carriers(size), reserved_carriers(size))
    assert cell_count(classes) == cells
