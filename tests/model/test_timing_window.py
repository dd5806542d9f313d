import numpy as np
import pytest

from model import regs
from model.block import Block
from model.carriers import CARRIERS, CENTRE, guard_length
from model.gen_cases import GI_1_8, GI_1_128, PP2, PP7, SIZE_2K, configuration, table_loads
from model.signal import continual_carriers, reserved_carriers, transmit_symbol

SIZE = 2048
GAP = 2048

# GI 1/8 with PP2 has Ng*Dx*Dy above N; GI 1/128 with PP7 has the narrowest slope range, 21.3 samples
SETTINGS = [(GI_1_8, PP2), (GI_1_128, PP7)]


def run_block(guard_code, pattern, count, early, timing_gain, seed=5):
    """Block run on QPSK symbols over an ideal channel; window 0 opens Ng/2 + early samples before the useful part."""
    rng = np.random.default_rng(seed)
    continual = continual_carriers(SIZE)
    reserved = reserved_carriers(SIZE)
    guard = guard_length(SIZE, guard_code)
    symbols = [transmit_symbol(rng, SIZE, guard, pattern, l, False, 0, continual, reserved, 4) for l in range(count)]

    # Integer sample times, so each symbol is an inverse FFT with its cyclic prefix
    level = np.sqrt(np.mean([np.sum(np.abs(symbol.carriers) ** 2) for symbol in symbols]))
    pieces = [(rng.normal(size=GAP) + 1j * rng.normal(size=GAP)) * level / np.sqrt(2)]
    for symbol in symbols:
        spectrum = np.zeros(SIZE, dtype=complex)
        spectrum[(np.arange(CARRIERS[SIZE]) - CENTRE[SIZE]) % SIZE] = symbol.carriers
        useful = np.fft.ifft(spectrum) * SIZE
        pieces.append(np.concatenate([useful[-guard:], useful]))
    pieces.append(np.zeros(SIZE // 2))
    values = np.concatenate(pieces) * 256 / level
    sample_i = np.clip(np.rint(values.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.rint(values.imag), -2048, 2047).astype(np.int64)
    strobe = np.zeros(sample_i.size, dtype=bool)
    strobe[GAP - early] = True

    program = table_loads(continual, reserved)
    program += configuration(SIZE_2K, guard_code, pattern, 0, False, 0, timing_gain, continual.size, reserved.size)
    program += [("write", regs.CTRL, 1), ("wait", sample_i.size)]
    return Block().run(sample_i, sample_q, strobe, program)


@pytest.mark.parametrize("guard_code, pattern", SETTINGS)
@pytest.mark.parametrize("early", [-3, 0, 3])
def test_window_off_target_reads_its_offset(guard_code, pattern, early):
    # Timing gain 0, so the first data symbol is measured where window 0 opened
    result = run_block(guard_code, pattern, 9, early, 0)
    record = result.symbols[8]
    assert record.kind.data and record.move == 0
    assert abs(record.error - 256 * early) <= 16, f"e_t {record.error}"


def test_loop_holds_wide_guard_window():
    result = run_block(GI_1_8, PP2, 14, 0, 8)
    timing = [record.descriptor.timing for record in result.symbols]
    assert len(timing) == 14
    assert max(abs(t) for t in timing) <= 2, f"T by window {timing}"


def test_loop_pulls_early_window_back_to_target():
    # Window 0 opens 4 samples ahead of Ng/2 = 8, 12 samples before the useful part of a 16-sample guard
    guard = guard_length(SIZE, GI_1_128)
    result = run_block(GI_1_128, PP7, 14, 4, 8)
    early = [guard // 2 + 4 - record.descriptor.timing for record in result.symbols]
    assert len(early) == 14
    assert all(0 <= e <= guard for e in early), f"samples early by window {early}"
    assert abs(early[-1] - guard // 2) <= 2, f"samples early by window {early}"
