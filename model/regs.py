"""AHB register map, table access and refusal rules, as seen from the bus."""

import numpy as np

from model.twiddle import WORDS as TWIDDLE_WORDS

IDENTITY = 0x46455001

ID = 0x000
CTRL = 0x004
MODE = 0x008
FRAME = 0x00C
GAINS = 0x010
CP_COUNT = 0x014
STATUS = 0x018
SKIPS = 0x01C
PHASE = 0x020
TIMING = 0x024
SYMBOL = 0x028
RC_COUNT = 0x02C

TWIDDLE_BASE = 0x1000
CPILOT_BASE = 0x2000
CPILOT_WORDS = 256

WRITE_MASKS = {CTRL: 0x1, MODE: 0x773, FRAME: 0x107FF, GAINS: 0xF1F, CP_COUNT: 0x1FF, RC_COUNT: 0x1FF}
READ_ONLY = (ID, STATUS, PHASE, TIMING, SYMBOL)


class Registers:
    """Register state in the clk domain; BUSY is taken as clear, since the model has no cycle timing."""

    def __init__(self):
        self.values = {CTRL: 0, MODE: 0, FRAME: 0, GAINS: 0, CP_COUNT: 0, RC_COUNT: 0}
        self.twiddle = np.zeros(TWIDDLE_WORDS, dtype=np.int64)
        self.cpilot = np.zeros(CPILOT_WORDS, dtype=np.int64)
        self.twiddle_loaded = False
        self.cpilot_loaded = False
        self.bist_running = False
        self.bist_done = False
        self.bist_fail = False
        self.skips = 0
        self.phase = 0
        self.timing = 0
        self.symbol = 0

    # Fields
    @property
    def enable(self):
        return bool(self.values[CTRL] & 1)

    @property
    def size_code(self):
        return self.values[MODE] & 3

    @property
    def guard_code(self):
        return (self.values[MODE] >> 4) & 7

    @property
    def pattern(self):
        return (self.values[MODE] >> 8) & 7

    @property
    def frame_length(self):
        return self.values[FRAME] & 0x7FF

    @property
    def closing(self):
        return bool((self.values[FRAME] >> 16) & 1)

    @property
    def cpe_gain(self):
        return self.values[GAINS] & 0x1F

    @property
    def timing_gain(self):
        return (self.values[GAINS] >> 8) & 0xF

    @property
    def continual(self):
        return self.cpilot[: self.values[CP_COUNT]].copy()

    @property
    def reserved(self):
        first = self.values[CP_COUNT]
        return self.cpilot[first : first + self.values[RC_COUNT]].copy()

    def status(self):
        return (
            int(self.enable)
            | int(self.twiddle_loaded) << 2
            | int(self.cpilot_loaded) << 3
            | int(self.bist_running) << 4
            | int(self.bist_done) << 5
            | int(self.bist_fail) << 6
        )

    # Address decode
    @staticmethod
    def table_of(address):
        if TWIDDLE_BASE <= address < TWIDDLE_BASE + 4 * TWIDDLE_WORDS:
            return "twiddle"
        if CPILOT_BASE <= address < CPILOT_BASE + 4 * CPILOT_WORDS:
            return "cpilot"
        return None

    def mapped(self, address):
        if address & 3:
            return False
        return address <= RC_COUNT or self.table_of(address) is not None

    def engine_locked(self):
        return self.enable or self.bist_running

    def read(self, address):
        """Returns (okay, data)."""
        if not self.mapped(address):
            return False, 0
        table = self.table_of(address)
        if table is not None or address in (CP_COUNT, RC_COUNT):
            if self.engine_locked():
                return False, 0
        if table == "twiddle":
            return True, int(self.twiddle[(address - TWIDDLE_BASE) >> 2])
        if table == "cpilot":
            return True, int(self.cpilot[(address - CPILOT_BASE) >> 2]) & 0x1FFF
        fixed = {
            ID: IDENTITY,
            STATUS: self.status(),
            SKIPS: self.skips,
            PHASE: self.phase,
            TIMING: self.timing % 8192,
            SYMBOL: self.symbol,
        }
        if address in fixed:
            return True, fixed[address]
        return True, self.values[address]

    def write(self, address, data):
        """Returns okay; a refused write changes nothing."""
        if not self.mapped(address):
            return False
        table = self.table_of(address)
        if table is not None or address in (CP_COUNT, RC_COUNT):
            if self.engine_locked():
                return False

        if table == "twiddle":
            index = (address - TWIDDLE_BASE) >> 2
            self.twiddle[index] = data
            if index == TWIDDLE_WORDS - 1:
                self.twiddle_loaded = True
            return True
        if table == "cpilot":
            index = (address - CPILOT_BASE) >> 2
            self.cpilot[index] = data & 0x1FFF
            if index == CPILOT_WORDS - 1:
                self.cpilot_loaded = True
            return True

        if address == CTRL and data & 1:
            if not (self.twiddle_loaded and self.cpilot_loaded) or self.bist_running:
                return False
            if self.values[CP_COUNT] + self.values[RC_COUNT] > CPILOT_WORDS:
                return False
        if address == MODE:
            if data & 3 == 3 or (data >> 4) & 7 == 7:
                return False
        if address in (CP_COUNT, RC_COUNT) and data & 0x1FF > CPILOT_WORDS:
            return False
        if address == SKIPS:
            self.skips = 0
            return True

        # Writes to read-only registers are accepted and ignored
        if address in READ_ONLY:
            return True
        self.values[address] = data & WRITE_MASKS[address]
        return True

    def run_bist(self, fail=False):
        """State after a BIST run that the testbench starts by its pin."""
        self.bist_running = False
        self.bist_done = True
        self.bist_fail = fail
        self.twiddle_loaded = False
        self.cpilot_loaded = False
