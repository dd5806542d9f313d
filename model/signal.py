"""Synthetic T2-Lite-like test signals made by this project: carriers, frames and the receive channel."""

from dataclasses import dataclass

import numpy as np

from model.carriers import CARRIERS, CENTRE, DATA, RESERVED, classify, reference_sequence, symbol_kind
from model.deint import permutation

CONTINUAL_COUNTS = {2048: 45, 4096: 89, 8192: 177}
RESERVED_COUNTS = {2048: 18, 4096: 36, 8192: 72}
PILOT_AMPLITUDE = 4 / 3
GOLDEN = 0.6180339887498949


def continual_carriers(size):
    """This project's own continual-pilot list: one carrier in each of equal slots, placed by a golden-ratio walk."""
    count = CONTINUAL_COUNTS[size]
    slot = (CARRIERS[size] - 2) / count
    n = np.arange(count)
    offset = 0.15 + 0.7 * ((n * GOLDEN) % 1.0)
    return (1 + np.floor((n + offset) * slot)).astype(np.int64)


def reserved_carriers(size):
    """This project's own P2 reserved-carrier list, in equal slots like the continual list and off k mod 3 = 0."""
    count = RESERVED_COUNTS[size]
    slot = (CARRIERS[size] - 2) / count
    n = np.arange(count)
    offset = 0.2 + 0.6 * ((n * GOLDEN + 0.5) % 1.0)
    carriers = (1 + np.floor((n + offset) * slot)).astype(np.int64)
    return carriers + (carriers % 3 == 0)


def frame_sign(symbol):
    """Pilot sign of a whole symbol, standing in for the standard's frame-level sequence."""
    return ((symbol * 2654435761) >> 13) & 1


def constellation(rng, count, order):
    if order == 4:
        levels = np.array([-1.0, 1.0])
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


@dataclass
class TransmitSymbol:
    size: int
    guard: int
    carriers: np.ndarray
    cells: np.ndarray
    cell_carriers: np.ndarray


def transmit_symbol(rng, size, guard, pattern, symbol, closing_flag, frame_length, continual, reserved, order):
    """Carrier values of one symbol; data cells go through the transmitter's frequency interleaver."""
    kind = symbol_kind(size, symbol, closing_flag, frame_length)
    classes = classify(size, pattern, symbol, kind, continual, reserved)
    data_carriers = np.flatnonzero(classes == DATA)
    count = data_carriers.size
    cells = constellation(rng, count, order)

    # Interleaver: y[H0(q)] = x[q] in even symbols, y[q] = x[H1(q)] in odd ones
    interleaved = np.zeros(count, dtype=complex)
    if symbol % 2 == 0:
        interleaved[permutation(size, 0, count)] = cells
        cell_carriers = data_carriers[permutation(size, 0, count)]
    else:
        interleaved = cells[permutation(size, 1, count)]
        order_of = np.empty(count, dtype=np.int64)
        order_of[permutation(size, 1, count)] = np.arange(count)
        cell_carriers = data_carriers[order_of]

    carriers = np.zeros(CARRIERS[size], dtype=complex)
    carriers[data_carriers] = interleaved
    # Reserved carriers are sent empty
    pilot = (classes != DATA) & (classes != RESERVED)
    sign = reference_sequence(CARRIERS[size]) ^ frame_sign(symbol)
    carriers[pilot] = PILOT_AMPLITUDE * (1 - 2 * sign[pilot])
    return TransmitSymbol(size=size, guard=guard, carriers=carriers, cells=cells, cell_carriers=cell_carriers)


@dataclass
class Channel:
    phase: float = 0.0
    frequency: float = 0.0
    drift: float = 0.0
    offset: float = 0.0
    snr_db: float = 30.0
    strobe_error: int = 0
    rms: float = 256.0


def evaluate_symbol(symbol, time):
    """OFDM waveform of one symbol at fractional times measured from the start of its guard interval."""
    signed_bin = np.arange(CARRIERS[symbol.size]) - CENTRE[symbol.size]
    values = np.empty(time.size, dtype=complex)
    chunk = max(1, (1 << 22) // signed_bin.size)
    for start in range(0, time.size, chunk):
        useful = time[start : start + chunk] - symbol.guard
        rotation = np.exp(2j * np.pi * np.outer(useful, signed_bin) / symbol.size)
        values[start : start + chunk] = rotation @ symbol.carriers
    return values


def receive(rng, frames, gap, tail, channel):
    """Sample stream of frames, each a P1 gap and symbols, as seen through the channel.

    Returns (i, q, strobe) arrays with the strobe on the sample nearest to the start of each frame's symbol 0,
    displaced by the channel's strobe error.
    """
    segments = []
    start = 0.0
    frame_starts = []
    for symbols in frames:
        segments.append((start, None))
        start += gap
        frame_starts.append(start)
        for symbol in symbols:
            segments.append((start, symbol))
            start += symbol.size + symbol.guard
    segments.append((start, None))
    end = start + tail

    count = int(np.floor((end - channel.offset) / (1 + channel.drift)))
    time = channel.offset + np.arange(count) * (1 + channel.drift)
    starts = np.array([segment[0] for segment in segments])
    owner = np.searchsorted(starts, time, side="right") - 1

    # Waveform, with the gaps as noise of the same power
    powers = [np.sum(np.abs(symbol.carriers) ** 2) for symbols in frames for symbol in symbols]
    level = np.sqrt(np.mean(powers))
    values = (rng.normal(size=count) + 1j * rng.normal(size=count)) * level / np.sqrt(2)
    for index, (segment_start, symbol) in enumerate(segments):
        if symbol is not None:
            mask = owner == index
            values[mask] = evaluate_symbol(symbol, time[mask] - segment_start)

    # Channel phase, frequency offset and noise
    n = np.arange(count)
    values *= np.exp(1j * (channel.phase + 2 * np.pi * channel.frequency * n))
    values *= channel.rms / level
    noise = channel.rms / 10 ** (channel.snr_db / 20)
    values += (rng.normal(size=count) + 1j * rng.normal(size=count)) * noise / np.sqrt(2)

    sample_i = np.clip(np.rint(values.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.rint(values.imag), -2048, 2047).astype(np.int64)
    strobe = np.zeros(count, dtype=bool)
    for frame_start in frame_starts:
        strobe[int(np.rint((frame_start - channel.offset) / (1 + channel.drift))) + channel.strobe_error] = True
    return sample_i, sample_q, strobe


def error_vector_db(received, sent, cell_carriers, size):
    """Error of received cells against the sent ones after removing one gain and one phase ramp, in dB."""
    ratio = received / sent
    signed_bin = cell_carriers - CENTRE[size]

    # Coarse slope from the peak of a padded transform, then a straight-line fit of what is left
    padded = 16 * size
    line = np.zeros(padded, dtype=complex)
    line[signed_bin + CENTRE[size]] = ratio / np.abs(ratio)
    peak = np.argmax(np.abs(np.fft.fft(line)))
    coarse_slope = np.angle(np.exp(2j * np.pi * peak / padded))
    coarse = ratio * np.exp(-1j * coarse_slope * signed_bin)
    residual = np.angle(coarse * np.conj(np.sum(coarse)))
    slope = coarse_slope + np.polyfit(signed_bin, residual, 1)[0]
    flattened = received * np.exp(-1j * slope * signed_bin)

    gain = np.sum(flattened * np.conj(sent)) / np.sum(np.abs(sent) ** 2)
    error = flattened - gain * sent
    return 10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(gain * sent) ** 2))
