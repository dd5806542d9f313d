"""Capture windows from the sample stream, with descriptors, restarts and timing moves."""

from dataclasses import dataclass

import numpy as np

from model.carriers import SIZE_CODES, guard_length

# l is 11 bits wide
SYMBOL_WRAP = 2048


@dataclass
class Descriptor:
    size: int
    guard_code: int
    pattern: int
    closing_flag: bool
    frame_length: int
    symbol: int
    timing: int
    restart: bool
    frame: int
    open_index: int

    @property
    def guard(self):
        return guard_length(self.size, self.guard_code)

    def breaks_chain(self, other):
        return (self.size, self.guard_code, self.pattern, self.closing_flag) != (
            other.size,
            other.guard_code,
            other.pattern,
            other.closing_flag,
        )


class Capture:
    """Window counter of one sample stream.

    A window whose half is still held is not modelled, since the model takes no time to process a window. A window
    whose point has passed when the move due for it is dropped is skipped, as in the block.
    """

    def __init__(self):
        self.running = False
        self.count = 0
        self.symbol = 0
        self.first = False
        self.frame = -1
        self.next_open = 0
        self.next_move = 0
        self.moves = {}
        self.previous = None
        self.window = None
        self.filled = 0
        self.opened = []

    def stop(self):
        """ENABLE cleared: no new window opens; a window already open is completed."""
        self.running = False

    def schedule(self, descriptor, move):
        """A move measured on window w is due for window w + 2; a restart before it drops it."""
        if move:
            self.moves[(descriptor.symbol + 2) % SYMBOL_WRAP] = move

    def restarts(self, descriptor):
        return self.first or descriptor.breaks_chain(self.previous)

    def due(self, registers):
        """Sample count at which the next window opens: the grid point, moved unless that window restarts."""
        if self.next_move == 0 or self.first:
            return self.next_open
        size = SIZE_CODES[registers.size_code]
        probe = Descriptor(
            size=size,
            guard_code=registers.guard_code,
            pattern=registers.pattern,
            closing_flag=registers.closing,
            frame_length=registers.frame_length,
            symbol=self.symbol,
            timing=0,
            restart=False,
            frame=self.frame,
            open_index=0,
        )
        if self.restarts(probe):
            return self.next_open
        return self.next_open + self.next_move

    def open_window(self, index, registers):
        size = SIZE_CODES[registers.size_code]
        descriptor = Descriptor(
            size=size,
            guard_code=registers.guard_code,
            pattern=registers.pattern,
            closing_flag=registers.closing,
            frame_length=registers.frame_length,
            symbol=self.symbol,
            timing=0,
            restart=True,
            frame=self.frame,
            open_index=index,
        )
        restart = self.restarts(descriptor)
        if restart:
            self.moves.clear()
        else:
            descriptor.timing = self.previous.timing + self.next_move
        descriptor.restart = restart

        # Next window position; its move, measured two windows back, is applied only if that window keeps the chain
        self.next_move = self.moves.pop((self.symbol + 1) % SYMBOL_WRAP, 0)
        self.next_open = self.count + size + descriptor.guard

        self.previous = descriptor
        self.first = False
        self.symbol = (self.symbol + 1) % SYMBOL_WRAP

        # Window LF - 1 ends the frame as it opens, whatever LF is written to before the next strobe
        if registers.frame_length and descriptor.symbol >= registers.frame_length - 1:
            self.running = False
        self.window = (descriptor, np.zeros(size, dtype=np.int64), np.zeros(size, dtype=np.int64))
        self.filled = 0
        self.opened.append(descriptor)
        registers.timing = descriptor.timing
        registers.symbol = descriptor.symbol

    def skip_window(self, registers):
        """A window whose point has passed before its move was dropped: no move, the grid goes on from its unmoved
        point, and the next captured window is a restart."""
        size = SIZE_CODES[registers.size_code]
        self.next_open += size + guard_length(size, registers.guard_code)
        self.next_move = 0
        self.moves.clear()
        self.first = True
        registers.skips = min(registers.skips + 1, 0xFFFF)
        skipped = self.symbol
        self.symbol = (self.symbol + 1) % SYMBOL_WRAP
        if registers.frame_length and skipped >= registers.frame_length - 1:
            self.running = False

    def step(self, index, sample_i, sample_q, strobe, registers):
        """Take one valid sample; returns (descriptor, real, imag) when a window is full."""
        # Frame numbers the stream for reports; a strobe while disabled does nothing else
        if strobe:
            self.frame += 1
        if strobe and registers.enable:
            self.window = None
            self.running = True
            self.count = 0
            self.symbol = 0
            self.first = True
            size = SIZE_CODES[registers.size_code]
            self.next_open = guard_length(size, registers.guard_code) // 2
            self.next_move = 0

        if self.running and self.window is None:
            due = self.due(registers)
            if self.count == due:
                self.open_window(index, registers)
            elif self.count > due:
                self.skip_window(registers)

        completed = None
        if self.window is not None:
            descriptor, real, imag = self.window
            real[self.filled] = sample_i * 16
            imag[self.filled] = sample_q * 16
            self.filled += 1
            if self.filled == descriptor.size:
                completed = self.window
                self.window = None

        self.count += 1
        return completed
