"""Sample-level model of the top: frontend words in, four lanes, per-channel outputs out."""

from dataclasses import dataclass

import numpy as np

from lane_model import Lane

LANES = 4
CHANNELS = 2 * LANES
CHANNEL_SPACING = 12
LANE_WINDOW = 0x800
LANE_WINDOW_SIZE = 0x200

VALID_BIT = 27
ON_TIME_BIT = 28
START_BIT = 29
END_BIT = 30


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def pack_word(channel, real, imag, on_time=False, start=False, end=False):
    return (
        (int(real) & 0xFFF)
        | (int(imag) & 0xFFF) << 12
        | (channel & 7) << 24
        | 1 << VALID_BIT
        | int(bool(on_time)) << ON_TIME_BIT
        | int(bool(start)) << START_BIT
        | int(bool(end)) << END_BIT
    )


def lane_address(lane, channel, offset):
    """APB byte address of a channel register in its lane's window."""
    return LANE_WINDOW + lane * LANE_WINDOW_SIZE + (0x20 * channel + offset) * 4


def decode_address(address):
    """(lane, cfg_addr) for a lane-window address, None for any other window."""
    if address < LANE_WINDOW or address > 0xFFF:
        return None
    return (address - LANE_WINDOW) // LANE_WINDOW_SIZE, ((address - LANE_WINDOW) % LANE_WINDOW_SIZE) // 4


@dataclass
class ChannelOutput:
    real: np.ndarray
    imag: np.ndarray
    flags: np.ndarray


def split_stream(words):
    """Per-channel samples from the frontend words, checking the port's rate rules."""
    per_channel = {channel: [] for channel in range(CHANNELS)}
    last_cycle = {}
    for cycle, word in enumerate(words):
        if not (word >> VALID_BIT) & 1:
            continue
        channel = (word >> 24) & 7
        if channel in last_cycle and cycle - last_cycle[channel] < CHANNEL_SPACING:
            raise ValueError(f"channel {channel}: samples {cycle - last_cycle[channel]} cycles apart at cycle {cycle}")
        last_cycle[channel] = cycle
        per_channel[channel].append((cycle, word))
    inputs = {}
    for channel, entries in per_channel.items():
        cycles = np.array([cycle for cycle, _ in entries], dtype=np.int64)
        words_array = np.array([word for _, word in entries], dtype=np.int64)
        real = np.array([signed12(w) for w in words_array], dtype=np.int64)
        imag = np.array([signed12(w >> 12) for w in words_array], dtype=np.int64)
        flags = {
            "on_time": ((words_array >> ON_TIME_BIT) & 1).astype(bool),
            "start": ((words_array >> START_BIT) & 1).astype(bool),
            "end": ((words_array >> END_BIT) & 1).astype(bool),
        }
        inputs[channel] = (real, imag, flags, cycles)
    return inputs


def run(words, setup_writes=(), pushes=(), taps=6, trace_bands=False, check_schedule=True):
    """words: one frontend word per stream cycle; setup_writes: (address, data) before the
    stream; pushes: (cycle, address, data) during it. Returns (outputs, lane results)."""
    inputs = split_stream(words)
    lane_writes = {lane: [] for lane in range(LANES)}
    for address, data in setup_writes:
        decoded = decode_address(address)
        if decoded is not None:
            lane_writes[decoded[0]].append((-1, decoded[1], data))
    for cycle, address, data in pushes:
        decoded = decode_address(address)
        if decoded is not None:
            lane_writes[decoded[0]].append((cycle, decoded[1], data))
    outputs = {}
    results = {}
    for lane in range(LANES):
        model = Lane(taps, trace_bands)
        lane_results = model.run([inputs[2 * lane], inputs[2 * lane + 1]], lane_writes[lane], check_schedule)
        for index, result in enumerate(lane_results):
            channel = 2 * lane + index
            outputs[channel] = ChannelOutput(result.output_real, result.output_imag, result.output_flags)
            results[channel] = result
    return outputs, results
