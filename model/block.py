"""Block-level model: samples and AHB program in, cells, pilots and register reads out."""

from dataclasses import dataclass, field

import numpy as np

from model import regs
from model.capture import Capture
from model.carriers import cell_count, classify, symbol_kind
from model.cpe import PhaseLoop, cpe_pass
from model.deint import Deinterleaver
from model.fft import spectrum
from model.outpass import output_pass
from model.regs import Registers
from model.timing import TimingLoop, slope_angle, slope_scale

OPCODE_WRITE = 1
OPCODE_WRITE_ERROR = 2
OPCODE_READ = 3
OPCODE_WAIT = 4
OPCODE_READ_ERROR = 5


@dataclass
class SymbolRecord:
    descriptor: object
    kind: object
    cells: int
    pilots: int
    increment: int
    phase: int
    first_cell: int
    slope: int = 0
    error: int = 0
    move: int = 0


@dataclass
class Result:
    ops: list = field(default_factory=list)
    op_positions: list = field(default_factory=list)
    cells: list = field(default_factory=list)
    pilots: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    strobes: list = field(default_factory=list)


class Block:
    def __init__(self):
        self.registers = Registers()
        self.capture = Capture()
        self.phase_loop = PhaseLoop()
        self.timing_loop = TimingLoop()
        self.deinterleaver = Deinterleaver()
        self.stored_real = np.zeros(regs.CPILOT_WORDS, dtype=np.int64)
        self.stored_imag = np.zeros(regs.CPILOT_WORDS, dtype=np.int64)
        self.result = Result()

    def process(self, descriptor, real, imag):
        registers = self.registers
        size = descriptor.size
        spectrum_real, spectrum_imag = spectrum(real, imag)

        # Common phase error, in data symbols only
        kind = symbol_kind(size, descriptor.symbol, descriptor.closing_flag, descriptor.frame_length)
        continual = registers.continual
        if kind.data:
            count = continual.size
            correlation_real, correlation_imag, u_real, u_imag = cpe_pass(
                spectrum_real,
                spectrum_imag,
                size,
                continual,
                self.stored_real[:count],
                self.stored_imag[:count],
                descriptor.timing,
            )
            self.stored_real[:count] = u_real
            self.stored_imag[:count] = u_imag
            increment = self.phase_loop.update(
                correlation_real, correlation_imag, registers.cpe_gain, descriptor.restart
            )
        else:
            increment = self.phase_loop.skip()
        registers.phase = self.phase_loop.phase

        # Output pass
        classes = classify(size, descriptor.pattern, descriptor.symbol, kind, continual, registers.reserved)
        passed = output_pass(
            spectrum_real, spectrum_imag, size, classes, self.phase_loop.derotation(), descriptor.timing
        )
        record = SymbolRecord(
            descriptor=descriptor,
            kind=kind,
            cells=cell_count(classes),
            pilots=passed.pilot_index.size,
            increment=increment,
            phase=self.phase_loop.phase,
            first_cell=len(self.result.cells),
        )

        # Timing loop
        if descriptor.restart:
            self.timing_loop.accumulator = 0
        if kind.data:
            record.slope = slope_angle(
                size, descriptor.pattern, descriptor.guard, passed.slope_real, passed.slope_imag, descriptor.timing
            )
            record.error, record.move = self.timing_loop.update(
                record.slope, slope_scale(size, descriptor.pattern), registers.timing_gain
            )
            self.capture.schedule(descriptor, record.move)

        # Deinterleaver
        self.deinterleaver.write_phase(size, descriptor.symbol, passed.cell_real, passed.cell_imag)
        cell_real, cell_imag = self.deinterleaver.read_phase(size, descriptor.symbol, record.cells)

        # Port streams
        symbol = [descriptor.symbol] * record.pilots
        self.result.pilots.extend(
            zip(symbol, passed.pilot_index.tolist(), passed.pilot_imag.tolist(), passed.pilot_real.tolist())
        )
        symbol = [descriptor.symbol] * record.cells
        self.result.cells.extend(zip(symbol, range(record.cells), cell_imag.tolist(), cell_real.tolist()))
        self.result.symbols.append(record)

    def write(self, address, data):
        was_enabled = self.registers.enable
        okay = self.registers.write(address, data)
        if okay and was_enabled and not self.registers.enable:
            self.capture.stop()

        # FRAME.LF lowered to the next window's l or below ends the frame at once
        limit = self.registers.frame_length
        if okay and limit and self.capture.symbol >= limit:
            self.capture.stop()
        return okay

    def run(self, samples_i, samples_q, strobes, program):
        """Run an AHB program of ('write', address, data), ('read', address) and ('wait', samples) steps.

        Register accesses take effect at the sample position of the last wait. Samples flow from the first wait on
        and all of them are taken after the program has ended.
        """
        position = 0

        def advance(end):
            for index in range(position, end):
                strobe = bool(strobes[index])
                if strobe:
                    self.result.strobes.append(index)
                sample_i = int(samples_i[index])
                sample_q = int(samples_q[index])
                completed = self.capture.step(index, sample_i, sample_q, strobe, self.registers)
                if completed is not None:
                    self.process(*completed)

        for step in program:
            if step[0] == "wait":
                advance(step[1])
                position = step[1]
                self.result.ops.append((OPCODE_WAIT, step[1], 0))
            elif step[0] == "write":
                okay = self.write(step[1], step[2])
                self.result.ops.append((OPCODE_WRITE if okay else OPCODE_WRITE_ERROR, step[1], step[2]))
            else:
                okay, data = self.registers.read(step[1])
                self.result.ops.append((OPCODE_READ if okay else OPCODE_READ_ERROR, step[1], data))
            self.result.op_positions.append(position)

        advance(len(samples_i))
        return self.result

    @property
    def windows(self):
        return self.capture.opened
