from model import regs
from model.regs import Registers
from model.twiddle import table_words


def load(registers):
    for word, value in enumerate(table_words()):
        assert registers.write(regs.TWIDDLE_BASE + 4 * word, int(value))
    for word in range(regs.CPILOT_WORDS):
        assert registers.write(regs.CPILOT_BASE + 4 * word, 10 + word)


def test_reset_values_and_masks():
    registers = Registers()
    assert registers.read(regs.ID) == (True, 0x46455001)
    every = (regs.CTRL, regs.MODE, regs.FRAME, regs.GAINS, regs.CP_COUNT, regs.STATUS, regs.PHASE, regs.RC_COUNT)
    for address in every:
        assert registers.read(address) == (True, 0)
    assert registers.write(regs.FRAME, 0xFFFFFFFF) and registers.read(regs.FRAME) == (True, 0x107FF)
    assert registers.write(regs.GAINS, 0xFFFFFFFF) and registers.read(regs.GAINS) == (True, 0xF1F)
    assert registers.write(regs.MODE, 0xFFFFF061) and registers.read(regs.MODE) == (True, 0x061)
    assert registers.write(regs.RC_COUNT, 0xFFFFFE00 | 256) and registers.read(regs.RC_COUNT) == (True, 256)


def test_refusals():
    registers = Registers()
    assert not registers.write(regs.CTRL, 1)
    assert not registers.write(regs.MODE, 0x3)
    assert not registers.write(regs.MODE, 0x70)
    assert registers.read(regs.MODE) == (True, 0)
    for address in (0x030, 0x0800, 0x2400, 0x3FFC, 0x006):
        assert registers.read(address) == (False, 0)
        assert not registers.write(address, 1)

    load(registers)
    assert registers.read(regs.STATUS) == (True, 0xC)
    assert registers.write(regs.CP_COUNT, 45)
    assert registers.write(regs.CTRL, 1)
    assert registers.read(regs.STATUS) == (True, 0xD)
    assert not registers.write(regs.TWIDDLE_BASE, 0)
    assert registers.read(regs.CPILOT_BASE) == (False, 0)
    assert not registers.write(regs.CP_COUNT, 3)
    assert registers.read(regs.CP_COUNT) == (False, 0)
    assert not registers.write(regs.RC_COUNT, 3)
    assert registers.read(regs.RC_COUNT) == (False, 0)
    assert registers.write(regs.CTRL, 0)
    assert registers.read(regs.CP_COUNT) == (True, 45)
    assert registers.read(regs.RC_COUNT) == (True, 0)


def test_reserved_count_refusals():
    registers = Registers()
    load(registers)
    assert not registers.write(regs.RC_COUNT, 257)
    assert not registers.write(regs.RC_COUNT, 0x1FF)
    assert registers.write(regs.RC_COUNT, 18)
    assert registers.write(regs.CP_COUNT, 239)
    assert not registers.write(regs.CTRL, 1)
    assert registers.read(regs.CTRL) == (True, 0)
    assert registers.write(regs.CP_COUNT, 238)
    assert registers.write(regs.CTRL, 1)
    assert not registers.write(regs.RC_COUNT, 0)
    assert registers.write(regs.CTRL, 0)

    # The lists follow each other in the table
    assert registers.write(regs.CP_COUNT, 3) and registers.write(regs.RC_COUNT, 2)
    assert registers.continual.tolist() == [10, 11, 12]
    assert registers.reserved.tolist() == [13, 14]


def test_tables_and_bist():
    registers = Registers()
    load(registers)
    assert registers.read(regs.TWIDDLE_BASE + 4 * 1023) == (True, 23170 << 16 | 23170)
    assert registers.write(regs.CPILOT_BASE + 4 * 3, 0xFFFFE000 | 0x1ABC)
    assert registers.read(regs.CPILOT_BASE + 4 * 3) == (True, 0x1ABC)
    registers.run_bist()
    assert registers.read(regs.STATUS) == (True, 0x20)
    assert not registers.write(regs.CTRL, 1)
    load(registers)
    assert registers.write(regs.CTRL, 1)
