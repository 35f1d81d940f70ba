#!/usr/bin/env python3
"""Builds the testbench cases in tests/cases/ from the reference model.

Run from the repository root: python3 model/scenarios.py [case ...]
"""

import heapq
import itertools
import pathlib
import sys

import numpy as np

import lane_model as lm
import signals as sg
import top_model as top

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"
SPACING = top.CHANNEL_SPACING
DRAIN_CYCLES = 2000
ISSUE_SLACK = 3000
LAG_LIMIT_CYCLES = 288
NOTCH_LIMIT = 0.1
RECOVERED_LIMIT = 0.9


class Case:
    def __init__(self, name, seed, summary, taps=6):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.seed = seed
        self.summary = summary
        self.taps = taps
        self.generator = "model/scenarios.py"
        self.streams = {}
        self.arrivals = {}
        self.setup = []
        self.pushes = []
        self.meta = {}
        self.gain_reports = []
        self.fetches = []
        self.notes = []

    def channel(self, channel, samples, offset, noise_rms=6.0, arrivals=None):
        stream = sg.ChannelStream(samples, self.rng, noise_rms)
        self.streams[channel] = (stream, offset)
        if arrivals is not None:
            self.arrivals[channel] = np.asarray(arrivals, dtype=np.int64)
        return stream

    def cycle_of(self, channel, sample):
        if channel in self.arrivals:
            return int(self.arrivals[channel][sample])
        return self.streams[channel][1] + SPACING * sample

    def write(self, channel, offset, data, cycle=-1):
        address = top.lane_address(channel // 2, channel % 2, offset)
        if cycle < 0:
            self.setup.append((address, data))
        else:
            self.pushes.append((cycle, address, data))

    def write_lane(self, lane, word, data, cycle):
        address = top.LANE_WINDOW + lane * top.LANE_WINDOW_SIZE + 4 * word
        self.pushes.append((cycle, address, data))

    def fetch(self, channel, band, cycle, label):
        """GAIN_SELECT write at cycle, then timed reads of the fetched word."""
        self.write(channel, lm.GAIN_SELECT, band, cycle)
        self.fetches.append((channel, band, cycle, label))

    def profiles(self, channel, bursts=None, ahead=2):
        stream = self.streams[channel][0]
        chosen = stream.bursts if bursts is None else bursts
        for cycle, offset, data in sg.profile_writes(chosen, lambda s: self.cycle_of(channel, s), ahead):
            self.write(channel, offset, data, cycle)

    def report_gain(self, channel, band, label=None, limit=None, below=True):
        self.gain_reports.append((channel, band, label, limit, below))

    def words(self):
        length = max(self.cycle_of(c, s.length - 1) for c, (s, _) in self.streams.items()) + 1
        words = np.zeros(length, dtype=np.int64)
        for channel, (stream, offset) in self.streams.items():
            real, imag = stream.quantized()
            if channel in self.arrivals:
                cycles = self.arrivals[channel]
            else:
                cycles = offset + SPACING * np.arange(stream.length)
            if np.any(words[cycles]):
                raise ValueError(f"{self.name}: channel {channel} collides with another channel")
            for k, cycle in enumerate(cycles):
                words[cycle] = top.pack_word(
                    channel, real[k], imag[k], stream.on_time[k], stream.start[k], stream.end[k]
                )
        return words


def gains_figures(result, band):
    word = result.gains[band]
    magnitude = np.hypot(word["working_i"], word["working_q"]) / lm.UNITY
    return lm.gains_word_value(word), magnitude


def run_model(case, words, pushes, check_schedule=True):
    return top.run(words, case.setup, pushes, taps=case.taps, check_schedule=check_schedule)


def same_results(first, second):
    outputs_a, results_a = first
    outputs_b, results_b = second
    for channel in outputs_a:
        a = outputs_a[channel]
        b = outputs_b[channel]
        if not (np.array_equal(a.real, b.real) and np.array_equal(a.imag, b.imag)
                and np.array_equal(a.flags, b.flags)):
            return False
        if results_a[channel].gains != results_b[channel].gains:
            return False
        if results_a[channel].registers != results_b[channel].registers:
            return False
        fetched_a = [word for _, _, word in results_a[channel].trace["fetched"]]
        fetched_b = [word for _, _, word in results_b[channel].trace["fetched"]]
        if fetched_a != fetched_b:
            return False
    return True


GAIN_WORKING_I = 0x0A
GAIN_WORKING_Q = 0x0B
GAIN_COMMITTED_I = 0x0C
GAIN_COMMITTED_Q = 0x0D
BAND_POWER = 0x0E


def fetch_checks(case, results):
    """checks.apb lines for every fetch of the case, and a line of figures for each."""
    checks = []
    figures = []
    for channel, band, cycle, label in case.fetches:
        matches = [word for when, chosen, word in results[channel].trace["fetched"]
                   if when == cycle and chosen == band]
        if len(matches) != 1:
            raise RuntimeError(f"{case.name}: no single model fetch of channel {channel} band {band} at {cycle}")
        word = matches[0]
        values = {
            lm.GAIN_SELECT: band,
            GAIN_WORKING_I: word["working_i"] & 0x1FFF,
            GAIN_WORKING_Q: word["working_q"] & 0x1FFF,
            GAIN_COMMITTED_I: word["committed_i"] & 0x7FF,
            GAIN_COMMITTED_Q: word["committed_q"] & 0x7FF,
            BAND_POWER: word["power_start"] << 8 | word["power_recent"],
        }
        for offset, value in values.items():
            address = top.lane_address(channel // 2, channel % 2, offset)
            checks.append((cycle, address, value))
        working = np.hypot(word["working_i"], word["working_q"]) / lm.UNITY
        committed = np.hypot(word["committed_i"], word["committed_q"]) / (lm.UNITY // 4)
        figures.append(f"  channel {channel} band {band:2d}, stream cycle {cycle:6d}, {label}: "
                       f"working {working:.3f}, committed {committed:.3f}, "
                       f"P_recent {word['power_recent']}, P_start {word['power_start']}")
    checks.sort(key=lambda check: check[0])
    return checks, figures


def write_case(case, cases_dir=CASES_DIR):
    words = case.words()
    pushes = sorted(case.pushes, key=lambda push: push[0])
    outputs, results = run_model(case, words, pushes)

    # every push must give the same outcome when issued as late as allowed
    late = [(cycle + ISSUE_SLACK, address, data) for cycle, address, data in pushes]
    if not same_results((outputs, results), run_model(case, words, late, check_schedule=False)):
        raise RuntimeError(f"{case.name}: outputs depend on when the pushes are issued")

    folder = pathlib.Path(cases_dir) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stream.hex").write_text("".join(f"{int(w):08X}\n" for w in words))
    (folder / "setup.apb").write_text("".join(f"{a:03X} {d:08X}\n" for a, d in case.setup))
    (folder / "pushes.apb").write_text("".join(f"{c:08X} {a:03X} {d:08X}\n" for c, a, d in pushes))
    checks, figures = fetch_checks(case, results)
    if checks:
        (folder / "checks.apb").write_text("".join(f"{c:08X} {a:03X} {d:08X}\n" for c, a, d in checks))
    lines = []
    for channel in range(top.CHANNELS):
        out = outputs[channel]
        for real, imag, flags in zip(out.real, out.imag, out.flags):
            lines.append(f"{channel:X} {int(flags):X} {int(real) & 0xFFF:03X} {int(imag) & 0xFFF:03X}\n")
    (folder / "expected.hex").write_text("".join(lines))

    meta = {"stream_cycles": len(words)}
    for channel in range(top.CHANNELS):
        meta[f"outputs_ch{channel}"] = len(outputs[channel].real)
    meta["drain_cycles"] = DRAIN_CYCLES
    saturation = {}
    for channel in range(top.CHANNELS):
        if channel not in case.streams:
            continue
        registers = results[channel].registers
        meta[f"sample_count_ch{channel}"] = registers[lm.SAMPLE_COUNT]
        meta[f"profile_status_ch{channel}"] = f"0x{registers[lm.PROFILE_STATUS]:03X}"
        for name, count in results[channel].saturation.items():
            saturation[name] = saturation.get(name, 0) + count
    for channel, band, label, limit, below in case.gain_reports:
        word, magnitude = gains_figures(results[channel], band)
        meta[f"gains_ch{channel}_band{band:02d}"] = f"0x{word:016X}"
        meta[f"gain_magnitude_ch{channel}_band{band:02d}"] = f"{magnitude:.4f}"
        if limit is not None:
            meta[f"gain_{'below' if below else 'above'}_ch{channel}_band{band:02d}"] = f"{limit}"
            met = magnitude < limit if below else magnitude > limit
            if not met:
                print(f"  {case.name}: channel {channel} band {band} ends at {magnitude:.3f}, "
                      f"limit {'<' if below else '>'} {limit} NOT MET")
    meta.update(case.meta)
    (folder / "meta.txt").write_text("".join(f"{key} {value}\n" for key, value in meta.items()))
    readme = f"Generated by {case.generator} (case {case.name}, seed {case.seed}); do not edit.\n\n{case.summary}\n"
    if figures:
        readme += "\nGains words that checks.apb reads, as the model gives them:\n\n" + "\n".join(figures) + "\n"
    for note in case.notes:
        readme += f"\n{note}\n"
    (folder / "README").write_text(readme)
    total = sum(len(outputs[c].real) for c in outputs)
    print(f"  {case.name}: {len(words)} stream cycles, {len(case.setup)} setup writes, "
          f"{len(pushes)} pushes, {total} outputs, saturation {saturation or 'none'}")
    return meta


# jittered arrivals ---------------------------------------------------------------

JITTER_GAPS = (12, 12, 12, 12, 13, 13, 14, 15, 16, 18)


def full_rate_spans(rng, horizon):
    """Alternating spans of cycles in which a lane runs at full rate or not, as (first, end, full)."""
    spans = []
    cycle = 0
    full = bool(rng.integers(2))
    while cycle < horizon:
        length = int(rng.integers(1500, 4000)) if full else int(rng.integers(2000, 5000))
        spans.append((cycle, cycle + length, full))
        cycle += length
        full = not full
    return spans


class ChannelPace:
    """Gaps of one channel: exactly SPACING inside its lane's full-rate spans, otherwise
    segments of small jitter or slower random gaps, with a rare pause."""

    def __init__(self, rng, spans):
        self.rng = rng
        self.spans = spans
        self.slow = False
        self.left = 0

    def gap(self, cycle):
        for first, end, full in self.spans:
            if first <= cycle < end:
                break
        if full:
            return SPACING
        if self.left == 0:
            self.slow = self.rng.random() < 0.25
            self.left = int(self.rng.integers(30, 200))
        self.left -= 1
        if self.rng.random() < 0.004:
            return SPACING + int(self.rng.integers(30, 120))
        if self.slow:
            return int(self.rng.integers(SPACING, 2 * SPACING + 1))
        return int(self.rng.choice(JITTER_GAPS))


def jittered_arrivals(rng, samples):
    """Arrival cycles of every channel, never closer than SPACING on one channel and
    one sample a cycle on the port; a sample whose cycle is taken waits a cycle."""
    spans = [full_rate_spans(rng, samples * 2 * SPACING) for _ in range(top.LANES)]
    paces = [ChannelPace(rng, spans[channel // 2]) for channel in range(top.CHANNELS)]
    arrivals = {channel: [] for channel in range(top.CHANNELS)}
    pending = [(int(rng.integers(0, SPACING)), channel) for channel in range(top.CHANNELS)]
    heapq.heapify(pending)
    taken = set()
    while pending:
        cycle, channel = heapq.heappop(pending)
        if cycle in taken:
            heapq.heappush(pending, (cycle + 1, channel))
            continue
        taken.add(cycle)
        arrivals[channel].append(cycle)
        if len(arrivals[channel]) < samples:
            heapq.heappush(pending, (cycle + paces[channel].gap(cycle), channel))
    return arrivals


# fixed unequal spacings -----------------------------------------------------------

SPACING_BLOCKS = 400
DRIFT_BLOCKS = 300
SPACING_LANES_BLOCKS = 24
SPACING_NOISE_RMS = 300.0


def fixed_spacing_arrivals(spacings, offsets, lengths):
    """Arrival cycles of channels, each on its own fixed grid. Where two grids
    meet in one cycle, the sample of the channel with the longer spacing (of two
    equal ones, the lower channel) waits one cycle, so its gaps there are one
    longer and one shorter but never under SPACING, and a channel with the
    shortest spacing keeps its grid exactly. With two channels, the one that
    waits is returned with the count of its samples that do."""
    grids = [offset + spacing * np.arange(length) for spacing, offset, length in zip(spacings, offsets, lengths)]
    waiting = int(np.argmax(spacings))
    taken = set()
    moved = 0
    for index in sorted(range(len(grids)), key=lambda index: (spacings[index], -index)):
        late = np.array([cycle in taken for cycle in grids[index].tolist()])
        grids[index] = grids[index] + late
        moved += int(late.sum())
        cycles = set(grids[index].tolist())
        if cycles & taken:
            raise ValueError("fixed spacings still meet in one cycle")
        taken |= cycles
    for grid in grids:
        if np.min(np.diff(grid)) < SPACING:
            raise ValueError("fixed spacings give a gap under the channel spacing")
    return grids, waiting, moved


def noise_case(name, seed, summary, arrivals, taps=6):
    """Complex noise on the channels of arrivals, every block of each held to the lag limit."""
    case = Case(name, seed, summary, taps)
    for channel in sorted(arrivals):
        grid = arrivals[channel]
        case.channel(channel, len(grid), int(grid[0]), SPACING_NOISE_RMS, arrivals=grid)
    case.meta["lag_limit_cycles"] = LAG_LIMIT_CYCLES
    case.meta["lag_block_samples"] = lm.BLOCK
    case.meta["lag_channels"] = ",".join(str(channel) for channel in sorted(arrivals))
    return case


def spacing_case(name, seed, spacings, taps=6, offsets=(0, 6), blocks=SPACING_BLOCKS):
    span = blocks * lm.BLOCK * max(spacings)
    lengths = [span // (lm.BLOCK * spacing) * lm.BLOCK for spacing in spacings]
    summary = (f"Channel 0 of lane 0 sends a sample every {spacings[0]} cycles and channel 1 "
               f"every {spacings[1]}, {lengths[0] // lm.BLOCK} and {lengths[1] // lm.BLOCK} blocks over the "
               "same span, so the two channels close their blocks at every relative phase in turn and the "
               "faster one at the full rate of one sample per 12 cycles. The samples are complex noise of "
               f"{SPACING_NOISE_RMS:.0f} LSB rms with no on-time or burst flags, and no register is written "
               "after the lane has cleared. The bench measures, for every block m of both channels, the "
               "cycles P from the arrival of input sample N_m to the departure of output sample N_m, and "
               "fails as soon as 108 + P would exceed lag_limit_cycles, whether or not that output ever "
               "leaves. Every output is checked against the model, and LANE_STATUS must read 0 at the end.")
    grids, waiting, moved = fixed_spacing_arrivals(spacings, offsets, lengths)
    case = noise_case(name, seed, summary, {0: grids[0], 1: grids[1]}, taps)
    case.notes.append(f"Where the two grids meet in one cycle, channel {waiting}'s sample waits one cycle; "
                      f"{moved} of its {lengths[waiting]} samples do.")
    return case


def drift_arrivals(patterns, offsets, span, order=(1, 0)):
    """Arrival cycles of the channels in order, each repeating its own gap pattern
    over the span. Where a sample meets an earlier channel's in one cycle, it waits
    a cycle and its next gap counts from there, so no gap falls under its pattern."""
    taken = set()
    arrivals = {}
    for channel in order:
        gaps = itertools.cycle(patterns[channel])
        cycle = offsets[channel]
        grid = []
        while cycle < span:
            while cycle in taken:
                cycle += 1
            taken.add(cycle)
            grid.append(cycle)
            cycle += next(gaps)
        arrivals[channel] = np.array(grid[:len(grid) // lm.BLOCK * lm.BLOCK])
    return arrivals


def lane_pairs_arrivals(blocks):
    """Arrival cycles of all eight channels over blocks 13-cycle blocks, the first
    channel of every lane every 13 cycles and the second every 12, with the count
    of samples that wait a cycle."""
    # 13-cycle grids two cycles apart and 12-cycle grids three apart, so a
    # sample that waits a cycle always finds that cycle free
    spacings = [13, 12] * top.LANES
    offsets = [0, 7, 2, 10, 4, 13, 6, 16]
    span = blocks * lm.BLOCK * 13
    lengths = [span // (lm.BLOCK * spacing) * lm.BLOCK for spacing in spacings]
    grids, _, moved = fixed_spacing_arrivals(spacings, offsets, lengths)
    return dict(enumerate(grids)), moved


# cases -------------------------------------------------------------------------


def smoke():
    case = Case("smoke", 1, "One QPSK burst on channel 0 and one 16-QAM burst on channel 5, "
                "on-time at even and odd samples.")
    first = case.channel(0, 480, 0)
    first.add_burst(40, 180, sg.QPSK)
    case.profiles(0)
    second = case.channel(5, 480, 8)
    second.add_burst(64, 150, sg.QAM16, phase=1)
    case.profiles(5)
    return case


def workload():
    case = Case("workload", 2, "All eight channels at one sample per 12 cycles (one per 6 cycles "
                "per lane), bursts of every modulation with matched profiles, ingress tones on "
                "channels 1, 4, 6 and 7.")
    tones = {1: (3, 400, 0), 4: (14, 500, 0), 6: (8, 600, 0), 7: (11, 300, 1500)}
    modulations = [sg.QPSK, sg.QAM8, sg.QAM16, sg.QAM32, sg.QAM64]
    for channel in range(top.CHANNELS):
        lane = channel // 2
        stream = case.channel(channel, 3000, lane + 6 * (channel % 2))
        plan = [(modulations[(channel + k) % 5], 140 + 30 * ((channel + 2 * k) % 5)) for k in range(5)]
        sg.burst_train(stream, plan, 30 + 11 * channel, 2995, gap=24, start_spacing=470,
                       phases=(channel % 2, 1 - channel % 2))
        if channel in tones:
            band, amplitude, first = tones[channel]
            stream.add_tone(sg.band_centre(band), amplitude, first)
            case.write(channel, lm.MU, 4)
        case.profiles(channel)
    case.meta["samples_per_channel"] = 3000
    case.meta["lane_sample_spacing"] = 6
    return case


def tone():
    case = Case("tone", 3, "Channel 0: a tone at the centre of band 13 under one long QPSK burst; "
                "the working gains start at unity and band 13 must end below 0.1. Channel 1: "
                "NOTCH_FLOOR is raised to 512 (0.25) and a first QPSK burst with a tone at the "
                "centre of band 2 pins that band on the floor (COMMIT_THRESHOLD = 255 makes the "
                "burst end commit it); the tone then stops and a second QPSK burst must bring the "
                "band back above 0.9. Both channels end inside a burst, so no burst end touches "
                "the gains that are read back.")
    samples = 3300
    notch = case.channel(0, samples, 0)
    notch.add_burst(96, (samples - 100) // 2, sg.QPSK)
    notch.add_tone(sg.band_centre(13), 700)
    case.write(0, lm.MU, 4)
    case.profiles(0)
    case.report_gain(0, 13, limit=NOTCH_LIMIT, below=True)

    floor = case.channel(1, samples, 6)
    end_first = floor.add_burst(96, 500, sg.QPSK)
    floor.add_tone(sg.band_centre(2), 700, 0, end_first)
    floor.add_burst(end_first + 160, (samples - end_first - 164) // 2, sg.QPSK)
    case.write(1, lm.MU, 4)
    case.write(1, lm.NOTCH_FLOOR, 512)
    case.write(1, lm.COMMIT_THRESHOLD, 255)
    case.profiles(1)
    case.report_gain(1, 2, limit=RECOVERED_LIMIT, below=False)
    return case


def guard():
    case = Case("guard", 4, "Back-to-back bursts with an 8-symbol guard on channel 2 and a "
                "2-symbol guard on channel 7, where a burst end and the next start fall in one "
                "output block. A tone on both keeps the gains moving.")
    for channel, guard_symbols, first in ((2, 8, 40), (7, 2, 0)):
        stream = case.channel(channel, 3100, 2 if channel == 2 else 9)
        modulations = [sg.QPSK, sg.QAM16, sg.QAM64, sg.QAM8, sg.QAM32]
        position = first
        if guard_symbols == 2:
            # put the first burst end where the 5-sample step to the next start stays in one block
            while (position + 1 + 2 * 249 + 88) % 8 > 2:
                position += 1
        index = 0
        while position + 2 * 250 + 2 < stream.length:
            last = stream.add_burst(position, 250, modulations[index % 5], phase=1)
            position = last + 2 * guard_symbols + 1
            index += 1
        stream.add_tone(sg.band_centre(2 if channel == 2 else 13), 500)
        case.write(channel, lm.MU, 4)
        case.profiles(channel)
    return case


def profiles():
    case = Case("profiles", 5, "Channel 3: mixed modulations from the profile queue; a burst with "
                "the queue empty (default 16-QAM, no adaptation); a late entry that expires; an "
                "entry for a burst that never comes, which expires at the next one (PROFILE_WINDOW = "
                "128); a burst that "
                "arrives before its entry's start; a clear of the sticky bits; and a push to a "
                "full queue at the end. Channel 6: 64-QAM bursts pushed with codes 5, 6 and 7, "
                "and a short and a long QPSK burst whose end marks are missing, so that the next "
                "start finishes them (the short one restores, the long one commits); the start "
                "that ends the short one has no entry.")
    channel = 3
    stream = case.channel(channel, 3300, 7)
    stream.add_tone(sg.band_centre(1), 400)
    spacing = 470
    firsts = [30 + spacing * k for k in range(7)]
    bursts = []
    plan = [sg.QPSK, sg.QAM64, sg.QPSK, sg.QAM8, sg.QAM32, sg.QPSK, sg.QAM16]
    for first, modulation in zip(firsts, plan):
        stream.add_burst(first, 110, modulation)
        bursts.append(stream.bursts[-1])
    case.write(channel, lm.CTRL, 1 | (sg.QAM16 << 1))
    case.write(channel, lm.MU, 4)
    case.write(channel, lm.PROFILE_WINDOW, 128)

    def push(cycle, start, modulation):
        case.write(channel, lm.PROFILE_START, start & 0xFFFF, cycle)
        case.write(channel, lm.PROFILE_PUSH, modulation, cycle)

    def gap_after(index):
        return case.cycle_of(channel, firsts[index]) + 1200

    # bursts 0 and 1 matched from the setup
    push(-1, firsts[0], plan[0])
    push(-1, firsts[1], plan[1])
    # burst 2: nothing pushed, so the queue is empty
    # burst 3: a late entry ahead of its own
    push(gap_after(2), firsts[3] - 600, sg.QAM64)
    push(gap_after(2), firsts[3], plan[3])
    # burst 4: an entry for a burst that never came, 250 samples after burst 3,
    # so 220 samples old when burst 4 arrives and past the 128-sample window
    push(gap_after(3), firsts[3] + 250, sg.QAM64)
    push(gap_after(3), firsts[4], plan[4])
    case.write(channel, lm.PROFILE_STATUS, 0x700, gap_after(3))
    # burst 5 comes before the start of the only entry, which burst 6 then takes
    push(gap_after(4), firsts[6], plan[6])
    # three pushes at the end: the queue takes two and drops the third
    for k in range(3):
        push(gap_after(6), firsts[6] + 1000 + 100 * k, sg.QPSK)

    # channel 6: codes 5 to 7 slice as 64-QAM, and bursts whose end mark is
    # missing are finished by the next start. The first one is too short for a
    # snapshot, so the bands whose error is still high restore; the long one
    # commits.
    other = 6
    stream = case.channel(other, 3300, 3)
    stream.add_tone(sg.band_centre(9), 450)
    coded = []
    last = stream.add_burst(30, 80, sg.QPSK)
    stream.end[last] = False
    coded.append(stream.bursts[-1])
    # no entry for this one, so it starts without adaptation
    stream.add_burst(200, 60, sg.QPSK, phase=1)
    stream.add_burst(500, 110, sg.QAM64)
    coded.append(dict(stream.bursts[-1], modulation=5))
    last = stream.add_burst(970, 200, sg.QPSK, phase=1)
    stream.end[last] = False
    coded.append(stream.bursts[-1])
    stream.add_burst(1440, 110, sg.QAM64)
    coded.append(dict(stream.bursts[-1], modulation=7))
    stream.add_burst(1910, 110, sg.QAM64, phase=1)
    coded.append(dict(stream.bursts[-1], modulation=6))
    case.write(other, lm.MU, 4)

    # entries pushed two at a time once the queue has emptied, so that no push
    # is pending when the start without an entry looks at the queue
    def push_other(cycle, burst):
        case.write(other, lm.PROFILE_START, burst["first"] & 0xFFFF, cycle)
        case.write(other, lm.PROFILE_PUSH, burst["modulation"], cycle)

    push_other(-1, coded[0])
    push_other(-1, coded[1])
    for after, index in ((1, 2), (1, 3), (3, 4)):
        push_other(case.cycle_of(other, coded[after]["first"]) + 1200, coded[index])
    case.report_gain(other, 9)
    return case


def phase():
    case = Case("phase", 6, "Channel 4: bursts with on-time samples at even sample numbers, then "
                "odd, then even, with a tone so that the errors and gains matter.")
    stream = case.channel(4, 3200, 2)
    sg.burst_train(stream, [(sg.QAM16, 220), (sg.QPSK, 220), (sg.QAM64, 220)], 40, 3190,
                   gap=40, start_spacing=470, phases=(0, 1))
    stream.add_tone(sg.band_centre(5), 500)
    case.write(4, lm.MU, 4)
    case.profiles(4)
    return case


def lag():
    case = Case("lag", 7, "Channels 0 and 1 of lane 0 with their samples one cycle apart, so both "
                "channels close a block in the same few cycles and compete for the gains port. "
                "Tones keep every band updating. The bench measures, for every block m of both "
                "channels, the cycles from the arrival of input sample N_m to the departure of "
                "output sample N_m, and holds it to lag_limit_cycles.")
    for channel, band in ((0, 4), (1, 12)):
        stream = case.channel(channel, 3200, channel)
        sg.burst_train(stream, [(sg.QPSK, 400), (sg.QAM16, 400)], 40, 3190, gap=30, start_spacing=470)
        stream.add_tone(sg.band_centre(band), 600)
        case.write(channel, lm.MU, 4)
        case.profiles(channel)
    case.meta["lag_limit_cycles"] = LAG_LIMIT_CYCLES
    case.meta["lag_block_samples"] = lm.BLOCK
    case.meta["lag_channels"] = "0,1"
    return case


def jitter(taps=6):
    case = Case("jitter", 8, "All eight channels with their own randomly varying sample spacing, "
                "never under 12 cycles: spans in which both channels of a lane run at exactly 12 "
                "cycles (one sample per 6 cycles per lane) alternate with spans of small jitter, "
                "slower stretches and rare pauses, so the channels drift against each other. "
                "Bursts of every modulation with matched profiles, ingress tones on channels 0, "
                "3, 5 and 6, and the gains of the tone bands read back at the end. The bench holds "
                "every block of every channel to the lag limit, as in the lag case.", taps)
    case.meta["lag_limit_cycles"] = LAG_LIMIT_CYCLES
    case.meta["lag_block_samples"] = lm.BLOCK
    case.meta["lag_channels"] = ",".join(str(channel) for channel in range(top.CHANNELS))
    samples = 2600
    arrivals = jittered_arrivals(case.rng, samples)
    tones = {0: (3, 500, 0), 3: (10, 400, 0), 5: (14, 600, 900), 6: (7, 450, 0)}
    modulations = [sg.QPSK, sg.QAM8, sg.QAM16, sg.QAM32, sg.QAM64]
    for channel in range(top.CHANNELS):
        stream = case.channel(channel, samples, arrivals[channel][0], arrivals=arrivals[channel])
        plan = [(modulations[(channel + 3 * k) % 5], 130 + 40 * ((channel + k) % 4)) for k in range(5)]
        sg.burst_train(stream, plan, 20 + 13 * channel, samples - 5, gap=24, start_spacing=470,
                       phases=(1 - channel % 2, channel % 2))
        if channel in tones:
            band, amplitude, first = tones[channel]
            stream.add_tone(sg.band_centre(band), amplitude, first)
            case.write(channel, lm.MU, 4)
            case.report_gain(channel, band)
        case.profiles(channel)
    return case


def carry():
    case = Case("carry", 9, "Every channel adapts under a tone. Channel 2: a tone at the centre of "
                "band 13 and QPSK bursts of 240 symbols (60 blocks), each too short to notch it, so the notch "
                "grows only because each burst end commits the progress (the error fell since the "
                "snapshot), and the committed gain is read after every burst. Channel 7: band 11 is "
                "notched and committed by a long QPSK burst, then an idle gap of about 90 blocks "
                "follows with the tone and the on-time flags still present, and the gains word is "
                "read at both ends of the gap and after the next burst. Channel 6: a burst of 16 "
                "blocks, then longer ones, so the block counter must restart at each start. "
                "Channel 3: short bursts whose end mark is carried by the last output of an output "
                "block, each restoring its band. Channels 0, 1, 4 and 5: burst trains of every "
                "modulation with tones. A lane-wide word (cfg_addr 0x49) of lane 3 is written "
                "just before a channel 7 fetch and must change nothing.")
    samples = 4200
    modulations = [sg.QPSK, sg.QAM8, sg.QAM16, sg.QAM32, sg.QAM64]

    def offset(channel):
        return channel // 2 + 6 * (channel % 2)

    def after_end(channel, last):
        # first stream cycle at which no block of the burst is still updated
        return case.cycle_of(channel, last + 112) + lm.SCHEDULE_BEFORE + 12

    # burst trains with tones
    tones = {0: (4, 500), 1: (12, 450), 4: (15, 550), 5: (2, 600)}
    for channel, (band, amplitude) in tones.items():
        stream = case.channel(channel, samples, offset(channel))
        plan = [(sg.QPSK, 220), (modulations[(channel + 1) % 5], 160), (sg.QPSK, 180),
                (modulations[(channel + 3) % 5], 140)]
        sg.burst_train(stream, plan, 24 + 9 * channel, samples - 5, gap=40, start_spacing=470,
                       phases=(channel % 2, 1 - channel % 2))
        stream.add_tone(sg.band_centre(band), amplitude)
        case.write(channel, lm.MU, 5)
        case.profiles(channel)
        case.report_gain(channel, band)

    # carry-over of progress across short bursts
    stream = case.channel(2, samples, offset(2))
    stream.add_tone(sg.band_centre(13), 600)
    position = 60
    for index in range(4):
        last = stream.add_burst(position, 240, sg.QPSK)
        case.fetch(2, 13, after_end(2, last), f"after burst {index}")
        position = last + 480
    case.write(2, lm.MU, 5)
    case.profiles(2)
    case.report_gain(2, 13)

    # block counter restart: a short burst, then longer ones
    stream = case.channel(6, samples, offset(6))
    stream.add_tone(sg.band_centre(3), 600)
    last = stream.add_burst(80, 64, sg.QPSK)
    case.fetch(6, 3, after_end(6, last), "after the short burst")
    position = last + 480
    for index in range(3):
        last = stream.add_burst(position, 200, sg.QPSK, phase=1)
        case.fetch(6, 3, after_end(6, last), f"after long burst {index}")
        position = last + 480
    case.write(6, lm.MU, 5)
    case.profiles(6)
    case.report_gain(6, 3)

    # end marks on the last output of an output block: input sample 8j + 7
    stream = case.channel(3, samples, offset(3))
    stream.add_tone(sg.band_centre(5), 600)
    position = 40
    while position + 400 < samples:
        first = position + (7 - (position + 2 * 79)) % 8
        stream.add_burst(first, 80, sg.QPSK)
        position += 470
    case.write(3, lm.MU, 5)
    case.profiles(3)
    case.report_gain(3, 5)

    # notched band across an idle gap
    stream = case.channel(7, samples, offset(7))
    stream.add_tone(sg.band_centre(11), 600)
    end_notch = stream.add_burst(100, 560, sg.QPSK)
    gap_first = end_notch + 1
    restart = end_notch + 760
    stream.on_time[gap_first:restart:2] = True
    before = after_end(7, end_notch)
    after = case.cycle_of(7, restart + 104) - lm.SCHEDULE_AFTER - 12
    case.fetch(7, 11, before, "gap begins")
    case.write_lane(3, 0x49, 3, after)
    case.fetch(7, 11, after, "gap ends, after a write to cfg_addr 0x49")
    last = stream.add_burst(restart, 200, sg.QPSK)
    case.fetch(7, 11, after_end(7, last), "after the next burst")
    case.write(7, lm.MU, 4)
    case.profiles(7)
    case.report_gain(7, 11)
    case.notes.append(f"Channel 7's gap runs from sample {gap_first} to {restart - 1} "
                      f"({(restart - gap_first) // lm.BLOCK} blocks).")
    return case


def clamp():
    case = Case("clamp", 21, "Channel 6: a tone at the centre of band 11 and a QPSK burst of 560 "
                "symbols notch band 11 and commit it, while the other bands stay near unity. After "
                "the burst the stream carries four blocks of full-scale samples whose signs drive "
                "the real or the imaginary part of the synthesis transform's output above 32767 or "
                "below -32768, one block for each, so the transform must clamp them "
                "(specification, Transform, step 4).")
    samples = 2000
    channel = 6
    stream = case.channel(channel, samples, 3)
    stream.add_tone(sg.band_centre(11), 600, 0, 1400)
    stream.add_burst(100, 560, sg.QPSK)
    case.write(channel, lm.MU, 4)
    case.profiles(channel)
    case.report_gain(channel, 11)

    # gains after the burst, which no later block changes
    _, results = run_model(case, case.words(), sorted(case.pushes, key=lambda push: push[0]))
    gains = results[channel].gains
    gain = np.array([gains[b]["working_i"] + 1j * gains[b]["working_q"] for b in range(lm.BANDS)]) / lm.UNITY

    # Four full-scale blocks whose windows do not overlap. Each takes the
    # signs of the branch sums that push one part of V[1] furthest up or
    # down, with V = F(G X) and X = F(u) / 16 taken without rounding.
    analysis = lm.Channel().analysis
    basis = np.eye(lm.BANDS)

    def weights(part):
        pick = (lambda value: value.imag) if part == "Q" else (lambda value: value.real)
        real = [pick(np.fft.fft(gain * np.fft.fft(basis[q]) / 16)[1]) for q in range(lm.BANDS)]
        imag = [pick(np.fft.fft(gain * np.fft.fft(1j * basis[q]) / 16)[1]) for q in range(lm.BANDS)]
        return np.sign(real), np.sign(imag)

    for part, direction, block in [("Q", 1, 190), ("Q", -1, 205), ("I", 1, 220), ("I", -1, 235)]:
        real_sign, imag_sign = weights(part)
        last = lm.BLOCK * block + lm.BLOCK - 1
        for lag in range(len(analysis)):
            tap_sign = 1 if analysis[lag] >= 0 else -1
            real = direction * real_sign[lag % lm.BANDS] * tap_sign
            imag = direction * imag_sign[lag % lm.BANDS] * tap_sign
            stream.signal[last - lag] = (2047 if real > 0 else -2048) + 1j * (2047 if imag > 0 else -2048)
        case.notes.append(f"Block {block} (samples {last - len(analysis) + 1} to {last}) drives V_{part}[1] "
                          f"{'above 32767' if direction > 0 else 'below -32768'}.")

    _, results = run_model(case, case.words(), sorted(case.pushes, key=lambda push: push[0]))
    if results[channel].saturation.get("V", 0) != 4:
        raise RuntimeError(f"clamp: V saturates {results[channel].saturation.get('V', 0)} times, not 4")
    return case


def lanes():
    case = Case("lanes", 22, "The same traffic on every lane: channel 2k carries stream A and channel "
                "2k + 1 stream B, the second channel of a lane 4 cycles after the first, so both "
                "close their blocks together. Lanes 0 and 2 run first, lane 2 two cycles after lane "
                "0, and lanes 1 and 3 then run the same way once the first two have drained. The "
                "gains port of a lane alternates read and write cycles counted from reset, so only "
                "shifts by an even number of cycles keep a lane's schedule, and two lanes 2 cycles "
                "apart never meet at the merge, since a lane gives at most one sample every 4 "
                "cycles. The bench holds every block's latency on every lane to lane 0's, and "
                "measures the lag on every channel. Tones keep every band updating.")
    samples = 480
    second_pair = 6000
    plans = ([(sg.QPSK, 90), (sg.QAM16, 90)], [(sg.QAM16, 90), (sg.QPSK, 90)])
    streams = []
    for index, band in enumerate((4, 12)):
        stream = sg.ChannelStream(samples, case.rng)
        sg.burst_train(stream, plans[index], 30 + 3 * index, samples - 5, gap=30, start_spacing=230,
                       phases=(index, 1 - index))
        stream.add_tone(sg.band_centre(band), 600)
        streams.append(stream)
    for lane, start in ((0, 0), (2, 2), (1, second_pair), (3, second_pair + 2)):
        for index, stream in enumerate(streams):
            channel = 2 * lane + index
            case.streams[channel] = (stream, start + 4 * index)
            case.write(channel, lm.MU, 4)
            case.profiles(channel)
    case.meta["lag_limit_cycles"] = LAG_LIMIT_CYCLES
    case.meta["lag_block_samples"] = lm.BLOCK
    case.meta["lag_channels"] = ",".join(str(channel) for channel in range(top.CHANNELS))
    case.meta["same_latency_lanes"] = "1,2,3"
    return case


def spacing(taps=6):
    return spacing_case("spacing", 23, (13, 12), taps)


def spacing_reverse(taps=6):
    return spacing_case("spacing_reverse", 24, (12, 13), taps)


def drift(taps=6):
    summary = ("Channel 0 of lane 0 repeats gaps of 12 cycles seven times and then one "
               "of 13, a block every 97 cycles, and channel 1 sends a sample every 12 cycles, a block "
               "every 96, so the two channels drift one cycle a block against each other and stay "
               "for dozens of blocks at each relative phase, the one where the faster channel waits "
               "longest for the gains port included. The samples are complex noise of "
               f"{SPACING_NOISE_RMS:.0f} LSB rms with no on-time or burst flags. The bench holds "
               "every block of both channels to the lag limit and checks every output and LANE_STATUS.")
    arrivals = drift_arrivals({0: [SPACING] * 7 + [SPACING + 1], 1: [SPACING]}, {0: 0, 1: 6},
                              DRIFT_BLOCKS * lm.BLOCK * (SPACING + 1))
    return noise_case("drift", 25, summary, arrivals, taps)


def spacing_lanes(taps=6):
    arrivals, moved = lane_pairs_arrivals(SPACING_LANES_BLOCKS)
    blocks = [len(arrivals[channel]) // lm.BLOCK for channel in (0, 1)]
    starts = [int(arrivals[channel][0]) for channel in sorted(arrivals)]
    summary = ("On every lane the first channel sends a sample every 13 cycles and the second every 12, "
               f"{blocks[0]} and {blocks[1]} blocks over the same span, as channels 0 and 1 do in spacing. The "
               f"13-cycle grids of lanes 0 to 3 start at cycles {', '.join(map(str, starts[0::2]))} and the "
               f"12-cycle grids at {', '.join(map(str, starts[1::2]))}, so each lane's two channels close "
               "their blocks at their own set of relative phases. The samples are complex noise of "
               f"{SPACING_NOISE_RMS:.0f} LSB rms with no on-time or burst flags. The bench holds every "
               "block of all eight channels to the lag limit and checks every output, SAMPLE_COUNT and "
               "LANE_STATUS.")
    case = noise_case("spacing_lanes", 26, summary, arrivals, taps)
    case.notes.append(f"Where a 13-cycle grid meets a 12-cycle one in a port cycle, the 13-cycle channel's "
                      f"sample waits one cycle; {moved} samples do.")
    return case


CASES = {
    "smoke": smoke,
    "workload": workload,
    "tone": tone,
    "guard": guard,
    "profiles": profiles,
    "phase": phase,
    "lag": lag,
    "jitter": jitter,
    "carry": carry,
    "clamp": clamp,
    "lanes": lanes,
    "spacing": spacing,
    "spacing_reverse": spacing_reverse,
    "drift": drift,
    "spacing_lanes": spacing_lanes,
}


def main(names):
    chosen = names or list(CASES)
    for name in chosen:
        write_case(CASES[name]())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
