import numpy as np
import pytest

from model import regs
from model.block import Block
from model.capture import Descriptor
from model.gen_cases import configuration, table_loads
from model.signal import continual_carriers, reserved_carriers

SIZE = 2048
FRAME_LENGTH = 11
STEP_DEGREES = 4.0


def descriptor(symbol, restart, frame):
    return Descriptor(
        size=SIZE,
        guard_code=1,
        pattern=0,
        closing_flag=True,
        frame_length=FRAME_LENGTH,
        symbol=symbol,
        timing=0,
        restart=restart,
        frame=frame,
        open_index=0,
    )


@pytest.fixture(scope="module")
def run():
    """2K frames with a closing symbol: data, data, closing, then P2 x 8, data, data of the next frame."""
    continual = continual_carriers(SIZE)
    reserved = reserved_carriers(SIZE)
    block = Block()
    program = table_loads(continual, reserved)
    program += configuration(0, 1, 0, FRAME_LENGTH, True, 16, 0, continual.size, reserved.size)
    for step in program:
        assert block.registers.write(step[1], step[2])

    # One noise-like symbol, turned by a fixed step from each window to the next
    rng = np.random.default_rng(5)
    base = rng.normal(size=SIZE) + 1j * rng.normal(size=SIZE)
    windows = [(l, l == 8, 0) for l in range(8, FRAME_LENGTH)] + [(l, l == 0, 1) for l in range(10)]
    stored = []
    for n, (l, restart, frame) in enumerate(windows):
        samples = base * 4096 * np.exp(1j * np.radians(STEP_DEGREES) * n)
        real = np.clip(np.rint(samples.real), -32768, 32767).astype(np.int64)
        imag = np.clip(np.rint(samples.imag), -32768, 32767).astype(np.int64)
        block.process(descriptor(l, restart, frame), real, imag)
        stored.append(block.stored_real[: continual.size].copy())
    return block.result.symbols, stored


def test_increments(run):
    symbols, _ = run
    step = STEP_DEGREES * 8192 / 360
    kinds = ["data" if r.kind.data else "P2" if r.kind.p2 else "closing" for r in symbols]
    assert kinds == ["data", "data", "closing"] + ["P2"] * 8 + ["data", "data"]
    increments = [r.increment for r in symbols]

    # Restart data symbol, then a correlation against the data symbol just before
    assert increments[0] == 0
    assert abs(increments[1] - step) < 4

    # Closing and P2: no pass; first data symbol after them: table written, no correlation
    assert increments[2:12] == [0] * 10
    assert abs(increments[12] - step) < 4


def test_phase_held_outside_data_symbols(run):
    symbols, _ = run
    phases = [r.phase for r in symbols]
    assert phases[1] != phases[0]
    assert phases[1:12] == [phases[1]] * 11
    assert phases[12] != phases[11]


def test_table_written_in_data_symbols_only(run):
    _, stored = run
    assert not np.array_equal(stored[1], stored[0])
    for n in range(2, 11):
        assert np.array_equal(stored[n], stored[1])
    assert not np.array_equal(stored[11], stored[10])
    assert not np.array_equal(stored[12], stored[11])
