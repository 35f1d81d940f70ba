#!/usr/bin/env python3
"""LMS convergence figures of the lane model: notch from unity, recovery from the floor, all bands.

Run from the repository root: python3 model/convergence.py
"""

import sys
import time

import numpy as np

import lane_model
import signals
from lane_model import Channel

TAPS = 6
EARLY_POWER_START = 16
SPEC_POWER_START = 2 * TAPS + 16
TONE = 700
CYCLES_PER_SAMPLE = 12
SATURATION = {}


def run_channel(stream, writes, power_start_block, trace=True):
    real, imag = stream.quantized()
    channel = Channel(TAPS, trace_bands=trace, power_start_block=power_start_block)
    cycles = CYCLES_PER_SAMPLE * np.arange(stream.length)
    result = channel.run(real, imag, stream.flags(), cycles, writes)
    for name, count in result.saturation.items():
        SATURATION[name] = SATURATION.get(name, 0) + count
    return result


def magnitudes(result):
    return np.hypot(result.trace["gain_real"], result.trace["gain_imag"]) / lane_model.UNITY


def profile_pushes(stream):
    return signals.profile_writes(stream.bursts, lambda sample: CYCLES_PER_SAMPLE * sample)


def at_samples(gains, band, samples):
    return " ".join(f"{gains[min(len(gains) - 1, s // 8), band]:.3f}" for s in samples)


def notch_from_unity(mu, power_start_block, plan, samples=30000, band=2, seed=7):
    rng = np.random.default_rng(seed)
    stream = signals.ChannelStream(samples, rng)
    signals.burst_train(stream, plan, 200, samples - 200)
    stream.add_tone(signals.band_centre(band), TONE)
    writes = [(-1, lane_model.MU, mu)] + profile_pushes(stream)
    result = run_channel(stream, writes, power_start_block)
    gains = magnitudes(result)
    late = gains[len(gains) * 3 // 4:]
    clean = [k for k in range(16) if k not in (band, (band + 8) % 16) and k not in range(6, 11)]
    return gains, np.median(late[:, band]), late[:, clean].min(), result.saturation


def recovery_from_floor(plan, mu, samples=30000, band=2, seed=11):
    """QPSK bursts with a tone drive the band down while COMMIT_THRESHOLD = 255 commits
    every burst. Then the tone stops, the threshold goes back to 8 and MU to the value
    under test in an idle gap, and clean bursts of the given plan follow."""
    rng = np.random.default_rng(seed)
    stream = signals.ChannelStream(samples, rng)
    switch = 9000
    signals.burst_train(stream, [(signals.QPSK, 300)], 200, switch)
    resume = switch + 700
    signals.burst_train(stream, plan, resume, samples - 200)
    stream.add_tone(signals.band_centre(band), TONE, 0, switch)
    writes = [(-1, lane_model.MU, 4), (-1, lane_model.COMMIT_THRESHOLD, 255)]
    writes.append((CYCLES_PER_SAMPLE * (switch + 150), lane_model.COMMIT_THRESHOLD, 8))
    writes.append((CYCLES_PER_SAMPLE * (switch + 150), lane_model.MU, mu))
    writes += profile_pushes(stream)
    writes.sort(key=lambda write: write[0])
    result = run_channel(stream, writes, EARLY_POWER_START)
    gains = magnitudes(result)
    return gains, switch, resume


def phase_angle(result, band, loop_delay, first, count=200):
    error = result.trace["error_band"][:, band]
    regressor = result.trace["input_band"][:, band]
    blocks = np.arange(first, first + count)
    correlation = np.mean(error[blocks] * np.conj(regressor[blocks - loop_delay]))
    return np.degrees(np.angle(correlation))


def every_band(power_start_block, samples=20000):
    rows = []
    for band in range(16):
        rng = np.random.default_rng(100 + band)
        stream = signals.ChannelStream(samples, rng)
        signals.burst_train(stream, [(signals.QPSK, 300)], 200, samples - 200)
        stream.add_tone(signals.band_centre(band), TONE)
        result = run_channel(stream, profile_pushes(stream), power_start_block)
        gains = magnitudes(result)
        first_update = (stream.bursts[0]["first"] + 95) // 8 + 2 + 2 * TAPS
        rows.append({
            "band": band,
            "median": float(np.median(gains[len(gains) * 3 // 4:, band])),
            "phase": phase_angle(result, band, 2 * TAPS + 1, first_update),
            "phase_wrong_delay": phase_angle(result, band, 2 * TAPS + 2, first_update),
        })
    return rows


def main():
    started = time.time()
    marks = [2000, 5000, 10000, 20000, 29999]
    mixed = [(signals.QAM64, 600), (signals.QPSK, 150)]
    qam_only = [(signals.QAM64, 600)]
    print(f"Notch from unity: tone of amplitude {TONE} at the centre of band 2")
    print(f"|G2| at samples {marks}, median over the last quarter, least clean-band gain there")
    for traffic_name, plan in (("64-QAM data + QPSK requests", mixed), ("64-QAM only", qam_only)):
        for mu in (6, 4):
            for block in (EARLY_POWER_START, SPEC_POWER_START):
                gains, median, clean_min, saturation = notch_from_unity(mu, block, plan)
                print(f"  {traffic_name:28s} MU {mu} P_start block {block:2d}: {at_samples(gains, 2, marks)}"
                      f"  median {median:.3f}  clean min {clean_min:.2f}  saturation {saturation or 'none'}")

    print()
    print("Recovery from the floor: band 2 notched by QPSK bursts with the tone, then clean bursts")
    for traffic_name, plan in (("QPSK + 64-QAM", [(signals.QPSK, 300), (signals.QAM64, 300)]),
                               ("64-QAM only", [(signals.QAM64, 300)])):
        for mu in (6, 4):
            gains, switch, resume = recovery_from_floor(plan, mu)
            samples = [switch, resume + 1000, resume + 2000, resume + 5000, resume + 10000, 29999]
            print(f"  {traffic_name:14s} MU {mu}: |G2| at samples {samples}: {at_samples(gains, 2, samples)}")

    print()
    print(f"Every band: QPSK bursts with a tone of {TONE} at the band centre, MU = 6, 20000 samples")
    print("  band  median |G| (block 16)  median |G| (block 2T+16)  phase of E against the regressor  with L + 1")
    early_rows = every_band(EARLY_POWER_START)
    spec_rows = every_band(SPEC_POWER_START)
    for early_row, spec_row in zip(early_rows, spec_rows):
        print(f"  {spec_row['band']:4d}  {early_row['median']:21.3f}  {spec_row['median']:24.3f}"
              f"  {spec_row['phase']:32.0f}  {spec_row['phase_wrong_delay']:9.0f}")
    notched_early = sum(row["median"] < 0.2 for row in early_rows)
    notched_spec = sum(row["median"] < 0.2 for row in spec_rows)
    in_phase = sum(abs(row["phase"]) > 150 for row in spec_rows)
    print(f"  bands below 0.2: block 16 {notched_early} of 16, block 2T+16 {notched_spec} of 16;"
          f" error within 30 degrees of anti-phase: {in_phase} of 16")
    print(f"\nsaturated words over all runs: {SATURATION or 'none'}")
    print(f"ran in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
