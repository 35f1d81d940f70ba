"""Test signals for the lane: ATDMA-like bursts at two samples per symbol, tones and noise."""

import numpy as np

from coefficients import CONSTELLATION_UNIT

SAMPLES_PER_SYMBOL = 2
ROLL_OFF = 0.25
PULSE_SPAN = 12

QPSK = 0
QAM8 = 1
QAM16 = 2
QAM32 = 3
QAM64 = 4
MODULATION_NAMES = {QPSK: "QPSK", QAM8: "8-QAM", QAM16: "16-QAM", QAM32: "32-QAM", QAM64: "64-QAM"}


def raised_cosine():
    """Nyquist pulse at two samples per symbol, so on-time samples carry the symbols exactly."""
    t = np.arange(-PULSE_SPAN * SAMPLES_PER_SYMBOL, PULSE_SPAN * SAMPLES_PER_SYMBOL + 1) / SAMPLES_PER_SYMBOL
    denominator = 1 - (2 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    pulse = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / safe
    pulse[singular] = np.pi / 4 * np.sinc(1 / (2 * ROLL_OFF))
    return pulse * np.kaiser(len(t), 4.0)


def symbols(modulation, count, rng):
    """Random constellation points in output LSBs."""
    unit = CONSTELLATION_UNIT[modulation]
    if modulation == QPSK:
        real = rng.choice([-1, 1], count)
        imag = rng.choice([-1, 1], count)
    elif modulation == QAM8:
        real = rng.choice([-3, -1, 1, 3], count)
        imag = rng.choice([-1, 1], count)
    elif modulation == QAM16:
        real = rng.choice([-3, -1, 1, 3], count)
        imag = rng.choice([-3, -1, 1, 3], count)
    elif modulation == QAM32:
        grid = [(a, b) for a in (-5, -3, -1, 1, 3, 5) for b in (-5, -3, -1, 1, 3, 5)
                if not (abs(a) == 5 and abs(b) == 5)]
        picks = rng.integers(0, len(grid), count)
        real = np.array([grid[k][0] for k in picks])
        imag = np.array([grid[k][1] for k in picks])
    else:
        levels = [-7, -5, -3, -1, 1, 3, 5, 7]
        real = rng.choice(levels, count)
        imag = rng.choice(levels, count)
    return unit * (real + 1j * imag)


class ChannelStream:
    """Samples of one channel built up burst by burst, in float until quantized."""

    def __init__(self, length, rng, noise_rms=6.0):
        self.length = length
        self.rng = rng
        self.signal = noise_rms / np.sqrt(2) * (rng.normal(size=length) + 1j * rng.normal(size=length))
        self.on_time = np.zeros(length, dtype=bool)
        self.start = np.zeros(length, dtype=bool)
        self.end = np.zeros(length, dtype=bool)
        self.bursts = []

    def add_burst(self, first, symbol_count, modulation, phase=0):
        """Burst of symbol_count symbols whose first sample is first; on-time at first + phase + 2k."""
        pulse = raised_cosine()
        points = symbols(modulation, symbol_count, self.rng)
        last = first + phase + SAMPLES_PER_SYMBOL * (symbol_count - 1)
        train = np.zeros(self.length, dtype=complex)
        centres = first + phase + SAMPLES_PER_SYMBOL * np.arange(symbol_count)
        train[centres] = points
        self.signal += np.convolve(train, pulse, mode="same")
        self.on_time[centres] = True
        self.start[first] = True
        self.end[last] = True
        self.bursts.append({"first": first, "last": last, "modulation": modulation, "phase": phase})
        return last

    def add_tone(self, frequency, amplitude, first=0, last=None):
        last = self.length - 1 if last is None else last
        n = np.arange(first, last + 1)
        phase = self.rng.uniform(0, 2 * np.pi)
        self.signal[first:last + 1] += amplitude * np.exp(1j * (2 * np.pi * frequency * n + phase))

    def quantized(self):
        real = np.clip(np.round(self.signal.real), -2048, 2047).astype(np.int64)
        imag = np.clip(np.round(self.signal.imag), -2048, 2047).astype(np.int64)
        return real, imag

    def flags(self):
        return {"on_time": self.on_time.copy(), "start": self.start.copy(), "end": self.end.copy()}


def band_centre(band):
    """Band k sits at the normalised frequency -k/16."""
    return -band / 16


def profile_writes(bursts, cycle_of_sample, ahead=2, settle_cycles=1200, lead_cycles=4200):
    """PROFILE_START and PROFILE_PUSH writes for every burst, as (cycle, offset, data).

    The entries of the first `ahead` bursts are pushed before the stream
    (cycle -1). Burst j's entry is pushed settle_cycles after burst j - ahead
    starts and at least lead_cycles before the next burst start, so that it
    lands in the queue wherever within 3000 cycles it is issued.
    """
    writes = []
    starts = [cycle_of_sample(burst["first"]) for burst in bursts]
    for index, burst in enumerate(bursts):
        if index < ahead:
            cycle = -1
        else:
            cycle = starts[index - ahead] + settle_cycles
            following = starts[index - ahead + 1]
            if following - cycle < lead_cycles:
                raise ValueError(f"burst {index}: starts too close for its profile push")
        writes.append((cycle, 0x04, burst["first"] & 0xFFFF))
        writes.append((cycle, 0x05, burst["modulation"]))
    return writes


def burst_train(stream, plan, first, last, gap=120, start_spacing=450, phases=(0, 1)):
    """Bursts from sample first up to sample last, cycling through plan = [(modulation, symbols)].

    Starts are at least start_spacing samples apart, which at 12 cycles a
    sample leaves room for the profile pushes between them.
    """
    position = first
    index = 0
    while True:
        modulation, symbol_count = plan[index % len(plan)]
        if position + SAMPLES_PER_SYMBOL * symbol_count + 2 > last:
            break
        phase = phases[index % len(phases)]
        end = stream.add_burst(position, symbol_count, modulation, phase)
        position = max(end + gap, position + start_spacing)
        index += 1
    return stream.bursts
