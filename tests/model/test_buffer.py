import numpy as np
import pytest

from model.buffer import location
from model.fft import stages


def test_location_is_a_bijection():
    bank, word, lane = location(np.arange(8192))
    assert np.unique(bank * 4096 + word * 2 + lane).size == 8192
    assert np.bincount(bank).tolist() == [4096, 4096]
    assert word.max() == 2047


@pytest.mark.parametrize("size", [2048, 4096, 8192])
def test_butterflies_and_groups_split_over_both_banks(size):
    spans, radix2 = stages(size)
    for span in spans:
        quarter = span // 4
        for base in range(0, size, span):
            operands = base + np.arange(quarter)[:, None] + quarter * np.arange(4)[None, :]
            bank = location(operands)[0]
            if quarter >= 2:
                assert np.all(bank.sum(axis=1) == 2)

    # Two radix-4 stages of a pass, or a radix-4 and the radix-2 stage
    passes = list(zip(spans[0::2], spans[1::2]))
    for first, second in passes:
        quarter = first // 4
        inner = second // 4
        for base in range(0, size, first):
            for j in range(inner):
                group = base + j + quarter * np.arange(4)[:, None] + inner * np.arange(4)[None, :]
                assert location(group.reshape(-1))[0].sum() == 8
    if len(spans) % 2:
        last = spans[-1]
        for base in range(0, size, last):
            group = base + np.arange(last)
            assert location(group)[0].sum() == last // 2
    assert radix2 == (size != 4096)
