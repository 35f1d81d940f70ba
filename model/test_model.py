"""Self-test of the reference model. Run with pytest, or as python3 model/test_model.py."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import coefficients  # noqa: E402
import lane_model as lm  # noqa: E402
import signals as sg  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent


def band_limited_noise(length, rms, seed):
    rng = np.random.default_rng(seed)
    spectrum = np.fft.fft(rng.normal(size=length) + 1j * rng.normal(size=length))
    spectrum[np.abs(np.fft.fftfreq(length)) > 0.3] = 0
    signal = np.fft.ifft(spectrum)
    return signal * rms / np.std(signal)


def idle_flags(length):
    return {"on_time": np.zeros(length, bool), "start": np.zeros(length, bool), "end": np.zeros(length, bool)}


def test_transform_matches_fft():
    rng = np.random.default_rng(1)
    real = rng.integers(-16384, 16384, size=(200, 16))
    imag = rng.integers(-16384, 16384, size=(200, 16))
    reference = np.fft.fft(real + 1j * imag, axis=1)
    for shift, tolerance in ((4, 1.0), (0, 4.0)):
        out_real, out_imag = lm.transform(real >> (4 - shift), imag >> (4 - shift), shift)
        scaled = np.fft.fft((real >> (4 - shift)) + 1j * (imag >> (4 - shift)), axis=1) / 2**shift
        assert np.max(np.abs(out_real - scaled.real)) <= tolerance
        assert np.max(np.abs(out_imag - scaled.imag)) <= tolerance
    assert reference.shape == (200, 16)


def test_pass_is_a_delay_of_16t_minus_1():
    length = 6000
    signal = band_limited_noise(length, 600, 2)
    real = np.round(signal.real).astype(np.int64)
    imag = np.round(signal.imag).astype(np.int64)
    for taps in (4, 5, 6):
        result = lm.Channel(taps).run(real, imag, idle_flags(length), 12 * np.arange(length))
        delay = 16 * taps - 1
        outputs = result.output_real + 1j * result.output_imag
        index = np.arange(len(outputs)) + 7
        reference = signal[index - delay]
        error = outputs[200:] - reference[200:]
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5
        assert result.saturation == {}


def test_full_scale_tones_leave_every_internal_word_unsaturated():
    length = 2000
    n = np.arange(length)
    for frequency in (0.0, -1 / 32, 0.11, 0.25, -0.4375):
        tone = 2047 * np.exp(2j * np.pi * frequency * n)
        real = np.round(tone.real).astype(np.int64)
        imag = np.round(tone.imag).astype(np.int64)
        result = lm.Channel(6).run(real, imag, idle_flags(length), 12 * n)
        assert set(result.saturation) <= {"y"}


def test_loop_delay_keeps_error_and_regressor_in_phase():
    for taps in (4, 5, 6):
        loop_delay = 2 * taps + 1
        assert 8 * loop_delay - (16 * taps - 1) - lm.ERROR_OFFSET == 0


def test_clamp_rejects_steps_outside_floor_and_unity():
    gain_real = np.array([2040, 70, 1000])
    gain_imag = np.array([0, 0, 0])
    error_real = np.array([640, -2240, 640])
    error_imag = np.zeros(3, dtype=np.int64)
    ones = np.ones(3, dtype=np.int64)
    new_real, new_imag = lm.gain_update(gain_real, gain_imag, error_real, error_imag, ones, ones, 6, 64)
    assert list(new_real) == [2040, 70, 1010]
    assert list(new_imag) == [0, 0, -10]


def test_power_average_moves_an_eighth_with_rounding():
    recent = np.array([0, 4, 5, 255])
    zeros = np.zeros(4, dtype=np.int64)
    assert list(lm.power_average(recent, zeros, zeros)) == [0, 4, 4, 223]
    loud = np.full(4, 1 << 12)
    assert list(lm.power_average(recent, loud, loud)) == [32, 35, 36, 255]


def test_slicer_levels_ties_and_corners():
    assert lm.slice_sample(0, -1, 0) == (724, -724)
    assert lm.slice_sample(632, 0, 4) == (790, 158)
    assert lm.slice_sample(2000, -2000, 4) == (1106, -1106)
    assert lm.slice_sample(900, 900, 1) == (1254, 418)
    unit = 229
    assert lm.slice_sample(5 * unit + 10, 5 * unit, 3) == (5 * unit, 3 * unit)
    assert lm.slice_sample(5 * unit, 5 * unit, 3) == (3 * unit, 5 * unit)


def profile_run(writes, starts, length=2400):
    flags = idle_flags(length)
    for first in starts:
        flags["start"][first] = True
        flags["end"][first + 99] = True
    return lm.Channel(6).run(np.zeros(length, np.int64), np.zeros(length, np.int64), flags, 12 * np.arange(length), writes)


def test_profile_window_rules():
    writes = [
        (-1, lm.PROFILE_WINDOW, 100),
        (-1, lm.CTRL, 1 | (3 << 1)),
        (-1, lm.PROFILE_START, 0),
        (-1, lm.PROFILE_PUSH, 4),
        (-1, lm.PROFILE_START, 590),
        (-1, lm.PROFILE_PUSH, 2),
    ]
    result = profile_run(writes, [50, 600, 1200, 1700])
    bursts = result.trace["bursts"]
    assert bursts[0] == (50, 4, True)
    assert bursts[1] == (600, 2, True)
    assert bursts[2] == (1200, 3, False)
    status = result.registers[lm.PROFILE_STATUS]
    assert status & 3 == 0
    assert status & lm.STATUS_NO_PROFILE

    late = [(-1, lm.PROFILE_START, 0), (-1, lm.PROFILE_PUSH, 1),
            (-1, lm.PROFILE_START, 700), (-1, lm.PROFILE_PUSH, 3)]
    result = profile_run(late, [300, 700])
    assert result.trace["bursts"][0] == (300, 0, False)
    assert result.trace["bursts"][1] == (700, 3, True)
    assert result.registers[lm.PROFILE_STATUS] & lm.STATUS_EXPIRED

    future = [(-1, lm.PROFILE_START, 900), (-1, lm.PROFILE_PUSH, 4)]
    result = profile_run(future, [300, 900])
    assert result.trace["bursts"] == [(300, 0, False), (900, 4, True)]
    assert not result.registers[lm.PROFILE_STATUS] & lm.STATUS_EXPIRED

    # an entry exactly PROFILE_WINDOW old has expired, one a sample younger is taken
    edge = [(-1, lm.PROFILE_WINDOW, 100), (-1, lm.PROFILE_START, 0), (-1, lm.PROFILE_PUSH, 1)]
    result = profile_run(edge, [100])
    assert result.trace["bursts"] == [(100, 0, False)]
    assert result.registers[lm.PROFILE_STATUS] == lm.STATUS_EXPIRED | lm.STATUS_NO_PROFILE
    result = profile_run(edge, [99])
    assert result.trace["bursts"] == [(99, 1, True)]
    assert result.registers[lm.PROFILE_STATUS] == 0

    full = [(-1, lm.PROFILE_PUSH, 0)] * 3
    result = profile_run(full, [])
    assert result.registers[lm.PROFILE_STATUS] == 2 | lm.STATUS_QUEUE_FULL


def test_a_push_close_to_a_burst_start_is_refused():
    writes = [(12 * 700 - 500, lm.PROFILE_START, 700), (12 * 700 - 500, lm.PROFILE_PUSH, 0)]
    try:
        profile_run(writes, [700])
    except lm.ScheduleError:
        return
    raise AssertionError("a push 500 cycles before its burst was accepted")


def tone_burst(length, band, writes, symbols, seed=3):
    rng = np.random.default_rng(seed)
    stream = sg.ChannelStream(length, rng)
    stream.add_burst(96, symbols, sg.QPSK)
    stream.add_tone(sg.band_centre(band), 700)
    real, imag = stream.quantized()
    writes = [(-1, lm.PROFILE_START, 96), (-1, lm.PROFILE_PUSH, sg.QPSK)] + writes
    channel = lm.Channel(6, trace_bands=True)
    return channel.run(real, imag, stream.flags(), 12 * np.arange(length), writes)


def test_tone_at_an_odd_band_notches():
    result = tone_burst(2400, 5, [(-1, lm.MU, 4)], 1150)
    gains = np.hypot(result.trace["gain_real"][:, 5], result.trace["gain_imag"][:, 5]) / lm.UNITY
    assert gains[-1] < 0.2
    others = np.hypot(result.trace["gain_real"][-1], result.trace["gain_imag"][-1]) / lm.UNITY
    assert others[[0, 1, 2, 14, 15]].min() > 0.8


def test_burst_end_commits_or_restores():
    committed = tone_burst(1600, 3, [(-1, lm.MU, 4), (-1, lm.COMMIT_THRESHOLD, 255)], 500)
    for word in committed.gains.values():
        assert word["committed_i"] == lm.rnd(word["working_i"], 2)
        assert word["committed_q"] == lm.rnd(word["working_q"], 2)
    assert committed.gains[3]["working_i"] < 1024

    # a burst of 15 blocks cannot use the progress rule, so the loud band restores
    restored = tone_burst(1600, 3, [(-1, lm.MU, 4), (-1, lm.COMMIT_THRESHOLD, 0)], 60)
    word = restored.gains[3]
    moved = np.hypot(restored.trace["gain_real"][:, 3] - 2048, restored.trace["gain_imag"][:, 3])
    assert moved.max() > 50
    assert word["power_recent"] > 0
    assert (word["committed_i"], word["committed_q"]) == (512, 0)
    assert (word["working_i"], word["working_q"]) == (2048, 0)


def test_lane_package_is_current():
    assert (ROOT / "rtl" / "lane_pkg.sv").read_text() == coefficients.render_package()


def main():
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:  # report every failure and carry on
            failed += 1
            print(f"FAILED {name}: {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
