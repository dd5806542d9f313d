import numpy as np
import pytest

from model import regs
from model.block import Block
from model.gen_cases import configuration, table_loads
from model.signal import PILOT_AMPLITUDE, Channel, continual_carriers, error_vector_db, frame_sign, receive
from model.signal import reserved_carriers
from model.signal import transmit_symbol

FRAME_LENGTH = 10
GUARD = 64
PHASE_STEP = 3.0


@pytest.fixture(scope="module")
def run():
    rng = np.random.default_rng(11)
    continual = continual_carriers(2048)
    reserved = reserved_carriers(2048)
    sent = [
        transmit_symbol(rng, 2048, GUARD, 2, l, False, FRAME_LENGTH, continual, reserved, 4 if l < 8 else 16)
        for l in range(FRAME_LENGTH)
    ]
    channel = Channel(phase=1.0, frequency=PHASE_STEP / 360 / (2048 + GUARD), offset=0.25, strobe_error=-2)
    sample_i, sample_q, strobe = receive(rng, [sent], 2048, 4000, channel)
    program = table_loads(continual, reserved)
    program += configuration(0, 1, 2, FRAME_LENGTH, False, 16, 4, continual.size, reserved.size)
    program += [("write", regs.CTRL, 1), ("wait", sample_i.size), ("read", regs.PHASE), ("read", regs.SYMBOL)]
    block = Block()
    result = block.run(sample_i, sample_q, strobe, program)
    return sent, np.flatnonzero(strobe)[0], block, result


def test_windows(run):
    sent, strobe, block, result = run
    expect = [strobe + GUARD // 2 + l * (2048 + GUARD) for l in range(FRAME_LENGTH)]
    assert [w.open_index for w in block.windows] == expect
    assert [r.descriptor.restart for r in result.symbols] == [True] + [False] * (FRAME_LENGTH - 1)


def test_cells_and_pilots(run):
    sent, strobe, block, result = run
    cells = np.array(result.cells)
    pilots = np.array(result.pilots)
    for record in result.symbols:
        l = record.descriptor.symbol
        own = cells[cells[:, 0] == l]
        assert np.array_equal(own[:, 1], np.arange(record.cells))
        received = own[:, 3] + 1j * own[:, 2]
        assert error_vector_db(received, sent[l].cells, sent[l].cell_carriers, 2048) < -20

        own = pilots[pilots[:, 0] == l]
        assert np.all(np.diff(own[:, 1]) > 0)
        expected = np.full(own.shape[0], PILOT_AMPLITUDE * (1 - 2 * frame_sign(l)))
        assert error_vector_db(own[:, 3] + 1j * own[:, 2], expected, own[:, 1], 2048) < -20


def test_phase_and_timing_loops(run):
    sent, strobe, block, result = run
    # Only the second data symbol has a data symbol just before it
    step = PHASE_STEP * 8192 / 360
    increments = [r.increment for r in result.symbols]
    assert increments[:9] == [0] * 9
    assert abs(increments[9] - step) < 20
    assert [op[2] for op in result.ops[-2:]] == [result.symbols[-1].phase, FRAME_LENGTH - 1]

    # Window 0 opens Ng/2 plus the strobe error early; the loop aims at Ng/2, so only the strobe error remains
    early = 2
    errors = [r.error for r in result.symbols if r.descriptor.symbol >= 8]
    assert all(abs(e - 256 * early) < 128 for e in errors)
