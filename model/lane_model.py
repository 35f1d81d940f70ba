"""Bit-exact sample-level model of one lane (two channels)."""

import bisect
from dataclasses import dataclass, field

import numpy as np

from coefficients import BANDS, CONSTELLATION_UNIT, SHIFTS, TABLES, coefficient_tables

BLOCK = 8
ERROR_OFFSET = 9
UNITY = 2048
PROFILE_DEPTH = 2
MARKS_IN_FLIGHT = 8
# P_start is taken after block 2T + 16 of a burst (specification, Bursts at
# the update stage, step 2)
POWER_START_EXTRA = 16
STATUS_NO_PROFILE = 1 << 8
STATUS_QUEUE_FULL = 1 << 9
STATUS_EXPIRED = 1 << 10
MARK_OVERFLOW = 1 << 16

# register offsets within a channel's 32-word window
CTRL = 0x00
MU = 0x01
NOTCH_FLOOR = 0x02
COMMIT_THRESHOLD = 0x03
PROFILE_START = 0x04
PROFILE_PUSH = 0x05
PROFILE_STATUS = 0x06
SAMPLE_COUNT = 0x07
PROFILE_WINDOW = 0x08
GAIN_SELECT = 0x09

# A write may land anywhere from its issue cycle to 3000 cycles later, and
# the lane acts on a block up to a few hundred cycles after the block's last
# sample arrived. No event that reads a register may fall in this window
# around a write to it, or the outcome would depend on timing.
SCHEDULE_BEFORE = 1000
SCHEDULE_AFTER = 4000


class ScheduleError(Exception):
    """A register write lands too close to an event that reads it."""


class AmbiguousInput(Exception):
    """The stream asks for something whose outcome the specification leaves to timing."""


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


# transform constants
_QUARTER_COS = np.array([1, 0, -1, 0], dtype=np.int64)
_QUARTER_SIN = np.array([0, -1, 0, 1], dtype=np.int64)
_POWERS = np.outer(np.arange(4), np.arange(4)) % 4
_DFT4_COS = _QUARTER_COS[_POWERS]
_DFT4_SIN = _QUARTER_SIN[_POWERS]
_TWIDDLE_INDEX = np.outer(np.arange(4), np.arange(4))
_TWIDDLE_I = np.asarray(TABLES["twiddle_i"], dtype=np.int64)[_TWIDDLE_INDEX]
_TWIDDLE_Q = np.asarray(TABLES["twiddle_q"], dtype=np.int64)[_TWIDDLE_INDEX]


class SaturationCounter:
    def __init__(self):
        self.counts = {}

    def check(self, name, value, bits):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        hits = int(np.count_nonzero((value < low) | (value > high)))
        if hits:
            self.counts[name] = self.counts.get(name, 0) + hits
        return np.clip(value, low, high)


def _dft4(real, imag):
    """4-point DFT along the second-last axis, result indexed [..., column, k]."""
    real_t = np.swapaxes(real, -1, -2)
    imag_t = np.swapaxes(imag, -1, -2)
    out_real = real_t @ _DFT4_COS - imag_t @ _DFT4_SIN
    out_imag = real_t @ _DFT4_SIN + imag_t @ _DFT4_COS
    return out_real, out_imag


def transform(real, imag, shift, counter=None, name="transform"):
    """F(u, S) on arrays of shape (..., 16), exactly as the specification's Transform."""
    shape = real.shape[:-1]
    u_real = real.reshape(shape + (4, 4))
    u_imag = imag.reshape(shape + (4, 4))
    a_real, a_imag = _dft4(u_real, u_imag)
    b_real = rnd(a_real * _TWIDDLE_I - a_imag * _TWIDDLE_Q, 14)
    b_imag = rnd(a_real * _TWIDDLE_Q + a_imag * _TWIDDLE_I, 14)
    c_real, c_imag = _dft4(b_real, b_imag)
    c_real = np.swapaxes(c_real, -1, -2).reshape(shape + (BANDS,))
    c_imag = np.swapaxes(c_imag, -1, -2).reshape(shape + (BANDS,))
    out_real = rnd(c_real, shift)
    out_imag = rnd(c_imag, shift)
    if counter is not None:
        return counter.check(name, out_real, 16), counter.check(name, out_imag, 16)
    return sat(out_real, 16), sat(out_imag, 16)


HALF_LEVELS = (1, 2, 2, 3, 4)


def decide(value, unit, half_levels):
    """Nearest level (2i + 1) * unit of one part, a tie going to the larger level."""
    index = max(-half_levels, min(half_levels - 1, value // (2 * unit)))
    return (2 * index + 1) * unit


def slice_sample(y_real, y_imag, modulation):
    code = min(modulation, 4)
    unit = CONSTELLATION_UNIT[code]
    d_real = decide(y_real, unit, HALF_LEVELS[code])
    d_imag = decide(y_imag, unit, 1 if code == 1 else HALF_LEVELS[code])
    # 32-QAM has no (5, 5) corners: the smaller part moves in to 3
    if code == 3 and abs(d_real) == 5 * unit and abs(d_imag) == 5 * unit:
        if abs(y_imag) < abs(y_real):
            d_imag = 3 * unit if d_imag > 0 else -3 * unit
        else:
            d_real = 3 * unit if d_real > 0 else -3 * unit
    return d_real, d_imag


def gain_update(gain_real, gain_imag, e_real, e_imag, step_real, step_imag, mu_shift, notch_floor):
    """Sign-regressor step with the clamp: a new gain outside [floor, 1] is not taken."""
    delta_real = rnd(e_real * step_real + e_imag * step_imag, mu_shift)
    delta_imag = rnd(e_imag * step_real - e_real * step_imag, mu_shift)
    new_real = gain_real + delta_real
    new_imag = gain_imag + delta_imag
    magnitude = new_real * new_real + new_imag * new_imag
    accept = (magnitude >= notch_floor * notch_floor) & (magnitude <= UNITY * UNITY)
    return np.where(accept, new_real, gain_real), np.where(accept, new_imag, gain_imag)


def power_average(power_recent, e_real, e_imag):
    power = np.minimum(255, (e_real * e_real + e_imag * e_imag) >> SHIFTS["S_P"])
    return power_recent + (power - power_recent + 4) // 8


@dataclass
class ChannelSettings:
    adapt_enable: int = 1
    default_modulation: int = 0
    mu_shift: int = 6
    notch_floor: int = 64
    commit_threshold: int = 8
    profile_start: int = 0
    profile_window: int = 256
    gain_select: int = 0

    def copy(self):
        return ChannelSettings(**self.__dict__)


@dataclass
class Burst:
    modulation: int
    adapt: bool


@dataclass
class ChannelResult:
    output_real: np.ndarray
    output_imag: np.ndarray
    output_flags: np.ndarray
    gains: dict
    registers: dict
    saturation: dict
    trace: dict = field(default_factory=dict)


class Channel:
    """One channel of a lane. Feed it the whole input and its register writes, then run()."""

    def __init__(self, taps=6, trace_bands=False, power_start_block=None):
        self.taps = taps
        if power_start_block is None:
            power_start_block = 2 * taps + POWER_START_EXTRA
        self.power_start_block = power_start_block
        self.length = BANDS * taps
        self.delay = self.length - 1
        self.loop_delay = 2 * taps + 1
        analysis, synthesis = coefficient_tables(taps)
        self.analysis = analysis.astype(np.int64)
        self.synthesis = synthesis.astype(np.int64)
        self.trace_bands = trace_bands

    # input stage -------------------------------------------------------

    def _input_stage(self, flags, cycles, writes):
        """Profile queue, marks and register writes in arrival order."""
        count = len(cycles)
        settings = ChannelSettings()
        queue = []
        status = 0
        start_modulation = np.zeros(count, dtype=np.int64)
        start_adapt = np.zeros(count, dtype=bool)
        kept_start = flags["start"].copy()
        kept_end = flags["end"].copy()
        timeline_cycles = [-(1 << 62)]
        timeline = [settings.copy()]
        consumers = {}
        fetches = []

        def consume(register, cycle):
            consumers.setdefault(register, []).append(cycle)

        mark_positions = np.flatnonzero(flags["start"] | flags["end"])
        events = [(int(cycles[n]), 0, int(n)) for n in mark_positions]
        events += [(int(cycle), 1, index) for index, (cycle, _, _) in enumerate(writes)]
        events.sort()
        kept_marks = []
        bursts = []
        for cycle, kind, item in events:
            if kind == 1:
                _, offset, data = writes[item]
                data &= 0xFFFF
                if offset == CTRL:
                    settings.adapt_enable = data & 1
                    settings.default_modulation = (data >> 1) & 7
                elif offset == MU:
                    settings.mu_shift = data & 0xF
                elif offset == NOTCH_FLOOR:
                    settings.notch_floor = data & 0x7FF
                elif offset == COMMIT_THRESHOLD:
                    settings.commit_threshold = data & 0xFF
                elif offset == PROFILE_START:
                    settings.profile_start = data
                elif offset == PROFILE_PUSH:
                    if len(queue) < PROFILE_DEPTH:
                        queue.append((data & 7, settings.profile_start))
                    else:
                        status |= STATUS_QUEUE_FULL
                elif offset == PROFILE_STATUS:
                    status &= ~(data & (STATUS_NO_PROFILE | STATUS_QUEUE_FULL | STATUS_EXPIRED))
                elif offset == PROFILE_WINDOW:
                    settings.profile_window = data
                elif offset == GAIN_SELECT:
                    settings.gain_select = data & 0xF
                    fetches.append((cycle, data & 0xF))
                timeline_cycles.append(cycle)
                timeline.append(settings.copy())
                continue

            n = item
            # marks in flight: certainly until output n + 95 is due, possibly
            # for a further few blocks of processing
            certain = sum(1 for k in kept_marks if k > n - (self.delay - 7))
            possible = sum(1 for k in kept_marks if k > n - (self.delay + 40))
            if possible >= MARKS_IN_FLIGHT and certain < MARKS_IN_FLIGHT:
                raise AmbiguousInput(f"mark at sample {n}: in-flight count depends on timing")
            if certain >= MARKS_IN_FLIGHT:
                kept_start[n] = False
                kept_end[n] = False
                status |= MARK_OVERFLOW
                continue
            kept_marks.append(n)
            if not flags["start"][n]:
                continue
            consume(PROFILE_PUSH, cycle)
            consume(PROFILE_WINDOW, cycle)
            consume(PROFILE_STATUS, cycle)
            consume(CTRL, cycle)
            sample_count = n & 0xFFFF
            while queue:
                distance = (sample_count - queue[0][1]) & 0xFFFF
                if settings.profile_window <= distance < (1 << 15):
                    queue.pop(0)
                    status |= STATUS_EXPIRED
                else:
                    break
            if queue and ((sample_count - queue[0][1]) & 0xFFFF) < settings.profile_window:
                modulation, _ = queue.pop(0)
                start_modulation[n] = modulation
                start_adapt[n] = True
            else:
                start_modulation[n] = settings.default_modulation
                start_adapt[n] = False
                status |= STATUS_NO_PROFILE
            bursts.append((n, int(start_modulation[n]), bool(start_adapt[n])))

        return {
            "start": kept_start,
            "end": kept_end,
            "modulation": start_modulation,
            "adapt": start_adapt,
            "timeline_cycles": timeline_cycles,
            "timeline": timeline,
            "consumers": consumers,
            "fetches": fetches,
            "queue": queue,
            "status": status,
            "settings": settings,
            "bursts": bursts,
        }

    # analysis ----------------------------------------------------------

    def _branch_sums(self, windows_real, windows_imag, shift, counter, name):
        """acc_p for windows holding x[N_m - l], l = 0 .. 16T - 1, along the last axis."""
        shape = windows_real.shape[:-1]
        acc_real = (windows_real * self.analysis).reshape(shape + (self.taps, BANDS)).sum(axis=-2)
        acc_imag = (windows_imag * self.analysis).reshape(shape + (self.taps, BANDS)).sum(axis=-2)
        return (
            counter.check(name, rnd(acc_real, shift), 16),
            counter.check(name, rnd(acc_imag, shift), 16),
        )

    # the whole channel -------------------------------------------------

    def run(self, real, imag, flags, cycles, writes=(), check_schedule=True):
        """real, imag: input samples; flags: dict of bool arrays on_time, start, end;
        cycles: arrival cycle of every sample; writes: (cycle, offset, data) in order."""
        real = np.asarray(real, dtype=np.int64)
        imag = np.asarray(imag, dtype=np.int64)
        cycles = np.asarray(cycles, dtype=np.int64)
        count = len(real)
        blocks = count // BLOCK
        counter = SaturationCounter()
        shifts = SHIFTS
        marks = self._input_stage(flags, cycles, list(writes))
        consumers = marks["consumers"]

        def settings_at(cycle):
            index = bisect.bisect_left(marks["timeline_cycles"], cycle) - 1
            return marks["timeline"][index]

        def consume(register, cycle):
            consumers.setdefault(register, []).append(cycle)

        # input bands for every block at once
        pad = self.length
        padded_real = np.concatenate([np.zeros(pad, dtype=np.int64), real])
        padded_imag = np.concatenate([np.zeros(pad, dtype=np.int64), imag])
        block_ends = BLOCK * np.arange(blocks) + BLOCK - 1
        gather = pad + block_ends[:, None] - np.arange(self.length)[None, :]
        u_real, u_imag = self._branch_sums(padded_real[gather], padded_imag[gather], shifts["S_AX"], counter, "u")
        band_real, band_imag = transform(u_real, u_imag, shifts["S_FX"], counter, "X")
        sign_real = band_real < 0
        sign_imag = band_imag < 0

        # state
        gain_real = np.full(BANDS, UNITY, dtype=np.int64)
        gain_imag = np.zeros(BANDS, dtype=np.int64)
        committed_real = np.full(BANDS, UNITY // 4, dtype=np.int64)
        committed_imag = np.zeros(BANDS, dtype=np.int64)
        power_recent = np.zeros(BANDS, dtype=np.int64)
        power_start = np.zeros(BANDS, dtype=np.int64)
        positions = count + self.length + 2 * BLOCK + ERROR_OFFSET
        error_real = np.zeros(pad + positions, dtype=np.int64)
        error_imag = np.zeros(pad + positions, dtype=np.int64)
        accumulator_real = np.zeros(positions + self.length, dtype=np.int64)
        accumulator_imag = np.zeros(positions + self.length, dtype=np.int64)
        output_real = np.zeros(blocks * BLOCK, dtype=np.int64)
        output_imag = np.zeros(blocks * BLOCK, dtype=np.int64)
        output_flags = np.zeros(blocks * BLOCK, dtype=np.int64)
        block_marks = {}
        update = {"active": False, "adapt": False, "counter": 0, "pending": None}
        slicer = {"active": False, "burst": Burst(0, False)}
        fetches = list(marks["fetches"])
        fetched = []
        trace = {"gain_real": [], "gain_imag": [], "power": [], "error_band": [], "input_band": []} if self.trace_bands else {}
        synthesis_phase = (np.arange(self.length) + 1) % BANDS
        lag_index = np.arange(self.length)

        def gains_word(band):
            return {
                "working_i": int(gain_real[band]),
                "working_q": int(gain_imag[band]),
                "committed_i": int(committed_real[band]),
                "committed_q": int(committed_imag[band]),
                "power_recent": int(power_recent[band]),
                "power_start": int(power_start[band]),
            }

        def finish(settings):
            nonlocal gain_real, gain_imag, committed_real, committed_imag
            if not (update["adapt"] and settings.adapt_enable):
                return
            keep = (power_recent <= settings.commit_threshold) | (
                (update["counter"] >= self.power_start_block) & (power_recent <= power_start)
            )
            committed_real = np.where(keep, rnd(gain_real, 2), committed_real)
            committed_imag = np.where(keep, rnd(gain_imag, 2), committed_imag)
            gain_real = np.where(keep, gain_real, 4 * committed_real)
            gain_imag = np.where(keep, gain_imag, 4 * committed_imag)

        for m in range(blocks):
            end_sample = BLOCK * m + BLOCK - 1
            cycle = int(cycles[end_sample])
            while fetches and fetches[0][0] < cycle:
                fetched.append((fetches[0][0], fetches[0][1], gains_word(fetches[0][1])))
                fetches.pop(0)
            settings = settings_at(cycle)

            # error bands of block m
            window = pad + end_sample - lag_index
            ue_real, ue_imag = self._branch_sums(error_real[window], error_imag[window], shifts["S_AE"], counter, "u_e")
            e_real, e_imag = transform(ue_real, ue_imag, shifts["S_FE"], counter, "E")

            # update stage, marks of output block m - 2
            has_start, has_end, end_first, burst = block_marks.pop(m - 2, (False, False, False, None))
            starts = []
            if update["pending"] is not None:
                starts.append(update["pending"])
                update["pending"] = None
            if has_start and has_end and end_first:
                update["pending"] = burst
            elif has_start:
                starts.append(burst)
            touched = bool(starts) or update["active"]
            for new_burst in starts:
                if update["active"]:
                    finish(settings)
                update["active"] = True
                update["adapt"] = new_burst.adapt
                update["counter"] = 0
                power_recent[:] = 0
            if update["active"] and update["adapt"] and settings.adapt_enable:
                if m >= self.loop_delay:
                    step_real = 1 - 2 * sign_real[m - self.loop_delay].astype(np.int64)
                    step_imag = 1 - 2 * sign_imag[m - self.loop_delay].astype(np.int64)
                else:
                    step_real = np.ones(BANDS, dtype=np.int64)
                    step_imag = np.ones(BANDS, dtype=np.int64)
                gain_real, gain_imag = gain_update(
                    gain_real, gain_imag, e_real, e_imag, step_real, step_imag,
                    settings.mu_shift, settings.notch_floor,
                )
                power_recent = power_average(power_recent, e_real, e_imag)
                update["counter"] += 1
                if update["counter"] == self.power_start_block:
                    power_start = power_recent.copy()
                for register in (MU, NOTCH_FLOOR, CTRL):
                    consume(register, cycle)
            if has_end and update["active"]:
                finish(settings)
                consume(COMMIT_THRESHOLD, cycle)
                update["active"] = False
            if touched or has_end:
                consume(GAIN_SELECT, cycle)
                consume(CTRL, cycle)
            if self.trace_bands:
                trace["gain_real"].append(gain_real.copy())
                trace["gain_imag"].append(gain_imag.copy())
                trace["power"].append(power_recent.copy())
                trace["error_band"].append(e_real + 1j * e_imag)
                trace["input_band"].append(band_real[m] + 1j * band_imag[m])

            # gain and synthesis
            x_real = band_real[m]
            x_imag = band_imag[m]
            y_real = counter.check("Y", rnd(gain_real * x_real - gain_imag * x_imag, 11), 16)
            y_imag = counter.check("Y", rnd(gain_real * x_imag + gain_imag * x_real, 11), 16)
            v_real, v_imag = transform(y_real, y_imag, shifts["S_FY"], counter, "V")
            span = slice(end_sample, end_sample + self.length)
            accumulator_real[span] = counter.check(
                "A", accumulator_real[span] + rnd(self.synthesis * v_real[synthesis_phase], shifts["S_SY"]), 16
            )
            accumulator_imag[span] = counter.check(
                "A", accumulator_imag[span] + rnd(self.synthesis * v_imag[synthesis_phase], shifts["S_SY"]), 16
            )
            done = slice(end_sample, end_sample + BLOCK)
            out_real = counter.check("y", rnd(accumulator_real[done], shifts["S_OUT"]), 12)
            out_imag = counter.check("y", rnd(accumulator_imag[done], shifts["S_OUT"]), 12)
            output_real[BLOCK * m:BLOCK * m + BLOCK] = out_real
            output_imag[BLOCK * m:BLOCK * m + BLOCK] = out_imag

            # slicer and error ring
            sequence = []
            errors = []
            for k in range(BLOCK):
                o = end_sample + k
                n = o - self.delay
                on_time = start = end = False
                if n >= 0:
                    on_time = bool(flags["on_time"][n])
                    start = bool(marks["start"][n])
                    end = bool(marks["end"][n])
                    if start:
                        new_burst = Burst(int(marks["modulation"][n]), bool(marks["adapt"][n]))
                        slicer["active"] = True
                        slicer["burst"] = new_burst
                        sequence.append(("start", new_burst))
                    if end:
                        sequence.append(("end", None))
                output_flags[BLOCK * m + k] = int(on_time) | (int(start) << 1) | (int(end) << 2)
                error = None
                if on_time and slicer["active"] and slicer["burst"].adapt:
                    y_r = int(out_real[k])
                    y_i = int(out_imag[k])
                    d_real, d_imag = slice_sample(y_r, y_i, slicer["burst"].modulation)
                    error = (
                        sat_int(rnd(d_real - y_r, shifts["S_ERR"]), 8),
                        sat_int(rnd(d_imag - y_i, shifts["S_ERR"]), 8),
                    )
                errors.append(error)
                if end:
                    slicer["active"] = False
            for pair in range(BLOCK // 2):
                early = errors[2 * pair]
                late = errors[2 * pair + 1]
                position = pad + end_sample + 2 * pair + ERROR_OFFSET
                if late is not None:
                    error_real[position + 1], error_imag[position + 1] = late
                elif early is not None:
                    error_real[position], error_imag[position] = early

            kinds = [kind for kind, _ in sequence]
            if kinds.count("start") > 1 or kinds.count("end") > 1:
                raise AmbiguousInput(f"output block {m} holds {kinds}, more marks than one block carries")
            if kinds:
                new_burst = next((b for kind, b in sequence if kind == "start"), None)
                block_marks[m] = (
                    "start" in kinds,
                    "end" in kinds,
                    kinds[0] == "end" and "start" in kinds,
                    new_burst,
                )

        for fetch_cycle, band, _ in [(c, b, None) for c, b in fetches]:
            fetched.append((fetch_cycle, band, gains_word(band)))

        # no register write may land near an event that reads it
        for cycle, offset, _ in writes:
            if cycle < 0 or not check_schedule:
                continue
            for used in consumers.get(offset, []):
                if cycle - SCHEDULE_BEFORE <= used <= cycle + SCHEDULE_AFTER:
                    raise ScheduleError(
                        f"write to offset {offset:#x} at cycle {cycle} is {used - cycle:+d} cycles from an event that reads it"
                    )

        gains = {band: gains_word(band) for band in range(BANDS)}
        settings = marks["settings"]
        registers = {
            CTRL: settings.adapt_enable | (settings.default_modulation << 1),
            MU: settings.mu_shift,
            NOTCH_FLOOR: settings.notch_floor,
            COMMIT_THRESHOLD: settings.commit_threshold,
            PROFILE_START: settings.profile_start,
            PROFILE_STATUS: len(marks["queue"]) | (marks["status"] & 0x700),
            SAMPLE_COUNT: count & 0xFFFF,
            PROFILE_WINDOW: settings.profile_window,
            GAIN_SELECT: settings.gain_select,
        }
        if self.trace_bands:
            trace = {key: np.array(value) for key, value in trace.items()}
        trace["fetched"] = fetched
        trace["mark_overflow"] = bool(marks["status"] & MARK_OVERFLOW)
        trace["bursts"] = marks["bursts"]
        return ChannelResult(output_real, output_imag, output_flags, gains, registers, dict(counter.counts), trace)


def gains_word_value(word):
    """64-bit gains memory word as the specification lays it out."""
    def field(value, bits):
        return value & ((1 << bits) - 1)

    return (
        field(word["working_i"], 13)
        | field(word["working_q"], 13) << 13
        | field(word["committed_i"], 11) << 26
        | field(word["committed_q"], 11) << 37
        | field(word["power_recent"], 8) << 48
        | field(word["power_start"], 8) << 56
    )


class Lane:
    """Two channels; lane-wide registers have no effect on the outputs."""

    def __init__(self, taps=6, trace_bands=False):
        self.channels = [Channel(taps, trace_bands), Channel(taps, trace_bands)]

    def run(self, inputs, writes, check_schedule=True):
        """inputs[c] = (real, imag, flags, cycles); writes: (cycle, cfg_addr, data)."""
        results = []
        for index, channel in enumerate(self.channels):
            own = [(cycle, address & 0x1F, data) for cycle, address, data in writes
                   if address < 0x40 and (address >> 5) == index]
            real, imag, flags, cycles = inputs[index]
            results.append(channel.run(real, imag, flags, cycles, own, check_schedule))
        return results
