from model import regs
from model.capture import Capture
from model.regs import Registers

SYMBOL_2K = 2048 + 16


def registers_for(mode=0x200, frame=0):
    registers = Registers()
    registers.values[regs.CTRL] = 1
    registers.values[regs.MODE] = mode
    registers.values[regs.FRAME] = frame
    return registers


def drive(capture, registers, length, strobes=(), moves=None, actions=None):
    """Zero samples; returns the descriptors of completed windows."""
    completed = []
    for index in range(length):
        if actions and index in actions:
            actions[index](capture, registers)
        window = capture.step(index, 0, 0, index in strobes, registers)
        if window is not None:
            descriptor = window[0]
            completed.append(descriptor)
            if moves and descriptor.symbol in moves:
                capture.schedule(descriptor, moves[descriptor.symbol])
    return completed


def test_window_grid_from_strobe():
    capture = Capture()
    windows = drive(capture, registers_for(), 100 + 4 * SYMBOL_2K, strobes=(100,))
    assert [w.open_index for w in windows] == [108 + l * SYMBOL_2K for l in range(4)]
    assert [w.restart for w in windows] == [True, False, False, False]


def test_move_reaches_window_two_later():
    capture = Capture()
    windows = drive(capture, registers_for(), 100 + 6 * SYMBOL_2K, strobes=(100,), moves={0: 2, 2: -1})
    opens = [w.open_index for w in windows]
    assert opens[:3] == [108, 108 + SYMBOL_2K, 108 + 2 * SYMBOL_2K + 2]
    assert opens[3] == opens[2] + SYMBOL_2K
    assert opens[4] == opens[3] + SYMBOL_2K - 1
    assert [w.timing for w in windows] == [0, 0, 2, 2, 1, 1]


def test_restart_drops_the_move():
    def change_pattern(capture, registers):
        registers.values[regs.MODE] = 0x300

    capture = Capture()
    actions = {108 + SYMBOL_2K // 2: change_pattern}
    windows = drive(capture, registers_for(), 100 + 4 * SYMBOL_2K, strobes=(100,), moves={0: 2}, actions=actions)
    assert [w.restart for w in windows] == [True, True, False, False]
    assert windows[2].open_index == 108 + 2 * SYMBOL_2K
    assert windows[2].timing == 0


def test_restart_after_the_unmoved_point_skips_the_window():
    """Window 2 is due 2 samples late; a write that makes it a restart drops the move. Before its unmoved point the
    window opens there; after it, that point has passed, so the window is skipped and the grid goes on from it."""

    def change_pattern(capture, registers):
        registers.values[regs.MODE] = 0x300

    unmoved = 108 + 2 * SYMBOL_2K
    for write_at, opens in ((unmoved - 1, True), (unmoved + 1, False)):
        capture = Capture()
        registers = registers_for()
        actions = {write_at: change_pattern}
        windows = drive(capture, registers, 100 + 5 * SYMBOL_2K, strobes=(100,), moves={0: 2}, actions=actions)
        if opens:
            assert [w.symbol for w in windows] == [0, 1, 2, 3, 4]
            assert windows[2].open_index == unmoved and windows[2].restart and windows[2].timing == 0
            assert registers.skips == 0
        else:
            assert [w.symbol for w in windows] == [0, 1, 3, 4]
            assert windows[2].open_index == unmoved + SYMBOL_2K and windows[2].restart and windows[2].timing == 0
            assert registers.skips == 1


def test_frame_length_and_strobe():
    capture = Capture()
    second = 100 + 5 * SYMBOL_2K + 1000
    windows = drive(capture, registers_for(frame=2), second + 3 * SYMBOL_2K, strobes=(100, second))
    assert [(w.frame, w.symbol) for w in windows] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert windows[2].open_index == second + 8


def test_strobe_abandons_an_open_window():
    capture = Capture()
    second = 108 + SYMBOL_2K + 1000
    windows = drive(capture, registers_for(), second + 2 * SYMBOL_2K, strobes=(100, second))
    assert [(w.frame, w.symbol) for w in windows] == [(0, 0), (1, 0), (1, 1)]


def test_enable_cleared_finishes_the_open_window():
    def disable(capture, registers):
        registers.values[regs.CTRL] = 0
        capture.stop()

    def enable(capture, registers):
        registers.values[regs.CTRL] = 1

    capture = Capture()
    restart_at = 108 + 3 * SYMBOL_2K
    second = restart_at + 3 * SYMBOL_2K
    actions = {108 + SYMBOL_2K + 1000: disable, restart_at: enable}
    windows = drive(capture, registers_for(), second + 2 * SYMBOL_2K, strobes=(100, second), actions=actions)
    assert [(w.frame, w.symbol) for w in windows] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    assert windows[2].open_index == second + 8


def test_strobe_while_disabled_does_nothing():
    def disable(capture, registers):
        registers.values[regs.CTRL] = 0
        capture.stop()

    capture = Capture()
    second = 108 + SYMBOL_2K + 1000
    actions = {108 + SYMBOL_2K + 500: disable}
    windows = drive(capture, registers_for(), second + 2 * SYMBOL_2K, strobes=(100, second), actions=actions)
    assert [(w.frame, w.symbol) for w in windows] == [(0, 0), (0, 1)]


def test_symbol_wraps_after_2047():
    capture = Capture()
    actions = {110: lambda capture, registers: setattr(capture, "symbol", 2046)}
    windows = drive(capture, registers_for(), 100 + 4 * SYMBOL_2K + 1, strobes=(100,), moves={2046: 1}, actions=actions)
    assert [w.symbol for w in windows] == [0, 2046, 2047, 0]
    assert [w.restart for w in windows] == [True, False, False, False]

    # The move measured on l = 2046 reaches the wrapped l = 0
    assert [w.open_index for w in windows] == [108 + l * SYMBOL_2K for l in range(3)] + [109 + 3 * SYMBOL_2K]
    assert windows[3].timing == 1
