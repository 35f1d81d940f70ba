#!/usr/bin/env python3
"""Prototype filter, fixed-point shifts and the generated rtl/lane_pkg.sv.

Run from the repository root: python3 model/coefficients.py
"""

import math
import pathlib
import sys

import numpy as np

BANDS = 16
DECIMATION = 8
TAP_CHOICES = (4, 5, 6)
KAISER_BETA = 8.0
COEFFICIENT_PEAK = 32767
TWIDDLE_ONE = 16384
INPUT_FULL_SCALE = 2048
ERROR_FULL_SCALE = 128
WORD_LIMIT = 32767

# Shifts that are not set by overflow bounds: the error quantizer, the
# error-band scale that puts the MU reset value at a stable LMS step, and
# the band power scale. The specification gives their reasons under
# Fixed-point shifts.
S_ERR = 1
ERROR_BAND_EXTRA_SHIFT = 4
S_P = 12

CONSTELLATION_UNIT = (724, 418, 324, 229, 158, 158, 158, 158)


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


def kaiser_sinc(length, cutoff):
    centre = (length - 1) / 2
    n = np.arange(length) - centre
    return 2 * cutoff * np.sinc(2 * cutoff * n) * np.kaiser(length, KAISER_BETA)


def magnitude_at(filter_taps, frequency):
    n = np.arange(len(filter_taps))
    return abs(np.sum(filter_taps * np.exp(-2j * np.pi * frequency * n)))


def prototype(taps):
    """Kaiser-windowed sinc whose response at the band edge is -3 dB.

    A cutoff of exactly 1/32 leaves |H|^2 at 0.25 where two bands cross, so
    the pass would dip by 6 dB between band centres. The cutoff is moved up
    by bisection until |H(1/32)| = |H(0)| / sqrt(2), which makes adjacent
    bands close to power complementary.
    """
    length = BANDS * taps
    low = 1 / 32
    high = 1.5 / 32
    for _ in range(60):
        middle = (low + high) / 2
        candidate = kaiser_sinc(length, middle)
        if magnitude_at(candidate, 1 / 32) < magnitude_at(candidate, 0) / math.sqrt(2):
            low = middle
        else:
            high = middle
    cutoff = (low + high) / 2
    return kaiser_sinc(length, cutoff), cutoff


def twiddles():
    angles = -2 * np.pi * np.arange(10) / BANDS
    return round_half_up(TWIDDLE_ONE * np.cos(angles)), round_half_up(TWIDDLE_ONE * np.sin(angles))


def pass_kernel(analysis, synthesis):
    """Kernel g[r][d] from x[o - d] to y[o] for output phase r = (o - 7) mod 8.

    With unity gains and no rounding, y[o] = 16 * sum over blocks of
    F_s[o - N_m] * H[N_m - n] for every d = o - n with d mod 16 = 15.
    """
    length = len(analysis)
    kernel = np.zeros((DECIMATION, 2 * length - 1))
    for phase in range(DECIMATION):
        picked = np.zeros(length)
        picked[phase::DECIMATION] = synthesis[phase::DECIMATION]
        kernel[phase] = BANDS * np.convolve(picked, analysis)
    lag = np.arange(kernel.shape[1])
    kernel[:, (lag % BANDS) != BANDS - 1] = 0
    return kernel


def bits_needed(bound, limit=WORD_LIMIT):
    """Smallest right shift that brings bound (plus half an LSB) under limit."""
    shift = 0
    while bound / 2**shift + 0.5 > limit:
        shift += 1
    return shift


def tone_band_sum(analysis, points=4096):
    """Largest sum of the 16 band magnitudes for a unit tone at any frequency."""
    frequencies = np.arange(points) / points
    n = np.arange(len(analysis))
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequencies, n)) @ analysis)
    worst = 0.0
    for offset in range(points // BANDS):
        picks = offset + np.arange(BANDS) * (points // BANDS)
        worst = max(worst, response[picks].sum())
    return worst


def derive(taps):
    """Integer tables and the bounds that fix the shifts, for one TAPS value."""
    proto, cutoff = prototype(taps)
    analysis = round_half_up(proto * COEFFICIENT_PEAK / np.max(np.abs(proto)))
    branch_l1 = np.abs(analysis).reshape(taps, BANDS).sum(axis=0)
    total_l1 = np.abs(analysis).sum()
    complex_input = INPUT_FULL_SCALE * math.sqrt(2)
    complex_error = ERROR_FULL_SCALE * math.sqrt(2)
    return {
        "taps": taps,
        "cutoff": cutoff,
        "proto": proto,
        "analysis": analysis,
        "branch_bound_x": branch_l1.max() * complex_input,
        "band_bound_x": total_l1 * complex_input,
        "branch_bound_e": branch_l1.max() * complex_error,
        "band_bound_e": total_l1 * complex_error,
        "tone_band_sum": tone_band_sum(analysis.astype(np.float64)) * INPUT_FULL_SCALE,
    }


def choose_shifts(designs):
    shifts = {}
    shifts["S_AX"] = max(bits_needed(d["branch_bound_x"]) for d in designs)
    shifts["S_FX"] = max(
        bits_needed(d["band_bound_x"] / 2 ** shifts["S_AX"] + BANDS * 0.5, WORD_LIMIT - 1)
        for d in designs
    )
    shifts["S_AE"] = max(bits_needed(d["branch_bound_e"]) for d in designs)
    no_overflow_fe = max(
        bits_needed(d["band_bound_e"] / 2 ** shifts["S_AE"] + BANDS * 0.5) for d in designs
    )
    shifts["S_FE"] = no_overflow_fe + ERROR_BAND_EXTRA_SHIFT

    # With unity gains V is 16 u[-p] over both transform shifts. With a
    # full-scale tone and any gains of magnitude at most 1 it is bounded by
    # the sum of the 16 band magnitudes.
    band_scale = 2 ** (shifts["S_AX"] + shifts["S_FX"])
    v_before_shift = max(
        max(BANDS * d["branch_bound_x"], d["tone_band_sum"]) / band_scale for d in designs
    ) + BANDS
    shifts["S_FY"] = bits_needed(v_before_shift)
    return shifts, v_before_shift / 2 ** shifts["S_FY"]


def synthesis_tables(designs, shifts, v_bound):
    """Scale F_s for unit gain, pick S_OUT from the accumulator bound and S_SY for precision."""
    chain_scale = 2.0 ** (shifts["S_AX"] + shifts["S_FX"] + shifts["S_FY"])
    for d in designs:
        analysis = d["analysis"].astype(np.float64)
        kernel = pass_kernel(analysis / chain_scale, analysis)
        gain_per_unit = np.mean(kernel[:, BANDS * d["taps"] - 1])
        d["unit"] = 1.0 / gain_per_unit
        d["kernel"] = kernel / gain_per_unit
        # partial sums of A in output LSBs, every contribution at its largest V
        d["partial_y"] = v_bound * max(
            np.abs(analysis[phase::DECIMATION] * d["unit"]).sum() for phase in range(DECIMATION)
        )
    worst_partial = max(d["partial_y"] for d in designs)
    s_out = 0
    while worst_partial * 2 ** (s_out + 1) + 2 * max(TAP_CHOICES) <= WORD_LIMIT:
        s_out += 1
    shifts["S_OUT"] = s_out
    largest = max(np.max(np.abs(d["analysis"])) * d["unit"] for d in designs)
    s_sy = 0
    while largest * 2 ** (s_out + s_sy + 1) <= WORD_LIMIT:
        s_sy += 1
    shifts["S_SY"] = s_sy
    for d in designs:
        d["synthesis"] = round_half_up(d["analysis"] * d["unit"] * 2 ** (s_out + s_sy))
        d["partial_bound"] = d["partial_y"] * 2**s_out
    return shifts


def build():
    designs = [derive(taps) for taps in TAP_CHOICES]
    shifts, v_bound = choose_shifts(designs)
    shifts = synthesis_tables(designs, shifts, v_bound)
    shifts["S_ERR"] = S_ERR
    shifts["S_P"] = S_P
    twiddle_i, twiddle_q = twiddles()
    return {
        "designs": {d["taps"]: d for d in designs},
        "shifts": shifts,
        "twiddle_i": twiddle_i,
        "twiddle_q": twiddle_q,
        "constellation_unit": CONSTELLATION_UNIT,
        "v_bound": v_bound,
    }


TABLES = build()
SHIFTS = TABLES["shifts"]


def coefficient_tables(taps):
    design = TABLES["designs"][taps]
    return design["analysis"], design["synthesis"]


def pass_error(taps):
    """Largest and rms deviation of the float pass from a pure 16T - 1 delay."""
    kernel = TABLES["designs"][taps]["kernel"].copy()
    kernel[:, BANDS * taps - 1] -= 1
    return np.abs(kernel).sum(axis=1).max(), math.sqrt((kernel**2).sum(axis=1).mean())


def signed_literal(value):
    return f"-16'sd{-value}" if value < 0 else f"16'sd{value}"


def table_block(name, values):
    literals = [signed_literal(int(v)) for v in values]
    rows = []
    for start in range(0, len(literals), 6):
        rows.append("    " + ", ".join(literals[start:start + 6]))
    body = ",\n".join(rows)
    return (
        f"  localparam logic signed [15:0] {name} [{len(values)}] = '{{\n{body}\n  }};\n"
    )


def coefficient_function(function_name, prefix):
    lines = [
        f"  function automatic logic signed [15:0] {function_name}(input int taps, input int index);",
        "    case (taps)",
    ]
    for taps in TAP_CHOICES:
        lines.append(f"      {taps}: return {prefix}_{taps}[index % {BANDS * taps}];")
    lines.append(f"      default: return {prefix}_6[index % {BANDS * 6}];")
    lines.append("    endcase")
    lines.append("  endfunction")
    return "\n".join(lines) + "\n"


def render_package():
    shifts = SHIFTS
    out = ["// Generated by model/coefficients.py from the prototype filter; do not edit.\n"]
    out.append("package lane_pkg;\n\n")
    out.append("  // fixed-point shifts\n")
    for name in ("S_AX", "S_AE", "S_FX", "S_FE", "S_FY", "S_SY", "S_OUT", "S_ERR", "S_P"):
        out.append(f"  localparam int {name} = {shifts[name]};\n")
    out.append("\n  // twiddles T[q] = round(16384 exp(-j 2 pi q / 16))\n")
    out.append(table_block("TWIDDLE_I", TABLES["twiddle_i"]))
    out.append(table_block("TWIDDLE_Q", TABLES["twiddle_q"]))
    out.append("\n  // constellation unit A_mod by modulation code\n")
    units = ", ".join(f"11'd{u}" for u in CONSTELLATION_UNIT)
    out.append(f"  localparam logic [10:0] CONSTELLATION_UNIT [8] = '{{{units}}};\n")
    for taps in TAP_CHOICES:
        analysis, synthesis = coefficient_tables(taps)
        out.append(f"\n  // TAPS = {taps}\n")
        out.append(table_block(f"ANALYSIS_{taps}", analysis))
        out.append(table_block(f"SYNTHESIS_{taps}", synthesis))
    out.append("\n  // coefficient lookup by TAPS\n")
    out.append(coefficient_function("analysis_coefficient", "ANALYSIS"))
    out.append("\n")
    out.append(coefficient_function("synthesis_coefficient", "SYNTHESIS"))
    out.append("\n  function automatic logic signed [15:0] twiddle_i(input int q);\n")
    out.append("    return TWIDDLE_I[q % 10];\n  endfunction\n\n")
    out.append("  function automatic logic signed [15:0] twiddle_q(input int q);\n")
    out.append("    return TWIDDLE_Q[q % 10];\n  endfunction\n\n")
    out.append("  function automatic logic [10:0] constellation_unit(input int code);\n")
    out.append("    return CONSTELLATION_UNIT[code % 8];\n  endfunction\n\n")
    out.append("endpackage\n")
    return "".join(out)


def report():
    shifts = SHIFTS
    print("shifts: " + ", ".join(f"{k}={v}" for k, v in shifts.items()))
    for taps in TAP_CHOICES:
        d = TABLES["designs"][taps]
        largest, rms = pass_error(taps)
        print(
            f"TAPS={taps}: cutoff {d['cutoff'] * 32:.4f}/32, "
            f"H peak {np.max(np.abs(d['analysis']))}, F_s peak {np.max(np.abs(d['synthesis']))}, "
            f"pass error rms {20 * math.log10(rms):.1f} dB, worst {20 * math.log10(largest):.1f} dB"
        )
        print(
            f"  bounds: u {d['branch_bound_x'] / 2 ** shifts['S_AX']:.0f}, "
            f"X {d['band_bound_x'] / 2 ** (shifts['S_AX'] + shifts['S_FX']):.0f}, "
            f"u_e {d['branch_bound_e'] / 2 ** shifts['S_AE']:.0f}, "
            f"E {d['band_bound_e'] / 2 ** (shifts['S_AE'] + shifts['S_FE']):.0f}, "
            f"A partial {d['partial_bound']:.0f}"
        )


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "lane_pkg.sv"
    target.write_text(render_package())
    report()
    print(f"wrote {target.relative_to(root)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
