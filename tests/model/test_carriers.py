import numpy as np

from model.carriers import (
    CONTINUAL,
    DATA,
    EDGE,
    SCATTERED,
    cell_count,
    classify,
    reference_sequence,
    symbol_kind,
)
from model.signal import continual_carriers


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
        classes = classify(2048, 2, symbol, symbol_kind(2048, symbol, False, 12), continual)
        scattered = {k for k in range(1, 1704) if k % 24 == 6 * (symbol % 4)}
        continual_only = set(continual.tolist()) - scattered
        assert classes[0] == EDGE and classes[1704] == EDGE
        assert set(np.flatnonzero(classes == SCATTERED).tolist()) == scattered
        assert set(np.flatnonzero(classes == CONTINUAL).tolist()) == continual_only
        assert cell_count(classes) == 1705 - 2 - len(scattered) - len(continual_only)
        assert np.count_nonzero(classes == DATA) == cell_count(classes)


def test_p2_and_closing_layout():
    continual = continual_carriers(2048)
    p2 = classify(2048, 5, 0, symbol_kind(2048, 0, True, 10), continual)
    assert all(p2[k] in (SCATTERED, EDGE) for k in range(0, 1705, 3))
    closing = classify(2048, 5, 9, symbol_kind(2048, 9, True, 10), continual)
    assert set(np.flatnonzero(closing == SCATTERED).tolist()) == set(range(24, 1704, 24))


def test_continual_lists():
    for size, count in ((2048, 45), (4096, 89), (8192, 177)):
        carriers = continual_carriers(size)
        assert carriers.size == count
        assert np.all(np.diff(carriers) > 0)
        assert carriers[0] > 0 and carriers[-1] < {2048: 1704, 4096: 3408, 8192: 6816}[size]
