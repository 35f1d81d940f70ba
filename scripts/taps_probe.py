#!/usr/bin/env python3
"""Lag probe of the lanes at every allowed TAPS, over a wide set of channel spacings."""

import argparse
import concurrent.futures
import contextlib
import io
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import lane_model as lm  # noqa: E402
import scenarios  # noqa: E402

# TAPS with coefficient tables in lane_pkg (specification, Coefficients)
ALLOWED_TAPS = (4, 5, 6)
PROBE_BLOCKS = 300
COMMITTED = ("spacing", "spacing_reverse", "drift", "jitter")
RUN_TIMEOUT = 1800
BUILD_TIMEOUT = 3600
PERIOD_NS = 7.2727
P_LIMIT = 180


class ProbeError(Exception):
    pass


# Kit models

def statetable_model(liberty, cell):
    """Verilog model of a one-state Liberty cell, written from its statetable."""
    text = liberty.read_text()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ProbeError(f"{liberty} has no cell {cell}")
    body = text[start:text.find("\n  cell (", start + 1)]
    table = re.search(r'statetable \("([^"]+)", "([^"]+)"\) \{\s*table : "((?:[^"\\]|\\.)*)";', body, re.S)
    function = re.search(r'pin \((\w+)\) \{[^{}]*?direction : "output";[^{}]*?state_function : "([^"]+)";', body, re.S)
    if table is None or function is None:
        raise ProbeError(f"{liberty}: cell {cell} has no statetable or state function in the expected form")
    inputs = table.group(1).split()
    node = table.group(2)
    branches = []
    for row in table.group(3).replace("\\", "").split(","):
        fields = row.split(":")
        levels = fields[0].split()
        if len(fields) != 3 or len(levels) != len(inputs) or fields[1].strip() != "-":
            raise ProbeError(f"{liberty}: cell {cell} has a statetable row that cannot be read: {row.strip()}")
        condition = "1'b1"
        for name, level in zip(inputs, levels):
            if level == "L":
                condition = f"({condition} & ~{name})"
            elif level == "H":
                condition = f"({condition} & {name})"
            elif level != "-":
                raise ProbeError(f"{liberty}: cell {cell} has input level {level}")
        action = {"L": " statet = 1'b0;", "H": " statet = 1'b1;", "N": " ;"}.get(fields[2].strip())
        if action is None:
            raise ProbeError(f"{liberty}: cell {cell} has next state {fields[2].strip()}")
        branches.append(f"if ({condition}){action}")
    output = function.group(1)
    terms = function.group(2).replace(node, "statet").split("*")
    assign = " & ".join(term.strip() for term in terms)
    ports = ", ".join([f"output wire {output}"] + [f"input wire {name}" for name in inputs])
    return (f"module {cell}({ports});\n"
            f"  logic statet; always_latch {' else '.join(branches)}\n"
            f"  assign {output} = ({assign});\n"
            "endmodule\n")


def write_models(path):
    """SRAM, frontend and clock-gate models as sign-off's bench build takes them."""
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            raise ProbeError(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = platform / "verilog" / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    core = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog" / \
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    liberty = platform / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    frontend = ROOT / "tb" / "frontend_model.sv"
    for source in (sram, core, liberty, frontend):
        if not source.is_file():
            raise ProbeError(f"missing {source}")
    guard = "`default_nettype wire\n`timescale 1ns/1ps\n"
    text = "/* verilator coverage_off */ /* verilator tracing_off */\n"
    text += f'{guard}`line 1 "{sram}" 0\n{sram.read_text()}\n'
    text += f'{guard}`include "{frontend}"\n'
    text += f'{guard}`line 1 "{core}" 0\n{core.read_text()}\n'
    text += statetable_model(liberty, "sg13g2_slgcp_1") + guard
    path.write_text(text)


# RTL copy and build

def copy_rtl(source, target, taps):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    files = sorted(source.glob("*.sv"))
    if not files:
        raise ProbeError(f"{source} holds no .sv files")
    for file in files:
        shutil.copy2(file, target / file.name)
    lane = target / "lane.sv"
    if not lane.is_file():
        raise ProbeError(f"{source} has no lane.sv")
    text, count = re.subn(r"(module\s+lane\s*#\(\s*parameter\s+int\s+TAPS\s*=\s*)\d+", rf"\g<1>{taps}",
                          lane.read_text())
    if count != 1:
        raise ProbeError(f"{lane}: the TAPS default of module lane was found {count} times, not once")
    lane.write_text(text)

    # the probe sets TAPS through the default, so no instance may override it
    top = target / "suppressor.sv"
    if not top.is_file() or re.search(r"^\s*lane\s*#", top.read_text(), re.M):
        raise ProbeError(f"{top} is missing or sets a parameter on a lane instance")


def source_files(rtl, models):
    """Bench sources in sign-off's order: the lane's files, then the rest of the top."""
    design = json.loads((ROOT / "signoff" / "designs" / "lane.json").read_text())
    listed = [Path(name) for name in design["files"] + design["bench"]["files"]]
    names = [path.name for path in listed if path.parent.name == "rtl"]
    if names[0] != "lane_pkg.sv":
        raise ProbeError("signoff/designs/lane.json no longer lists lane_pkg.sv first")
    present = {file.name for file in rtl.glob("*.sv")}
    ordered = [name for name in names if name in present]
    ordered += sorted(present - set(names))
    files = [rtl / ordered[0], ROOT / "tb" / "bench_pkg.sv", models]
    files += [rtl / name for name in ordered[1:]]
    files.append(ROOT / "tb" / "suppressor_tb.sv")
    return files


def run_logged(command, log, cwd, timeout):
    Path(str(log) + ".cmd").write_text(f"cd {cwd} && {' '.join(str(part) for part in command)}\n")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit status {result.returncode}"


def build(taps, rtl_source, out, models, make_jobs):
    """Returns (bench binary or None, note)."""
    began = time.time()
    rtl = out / f"rtl_t{taps}"
    folder = out / f"build_t{taps}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    try:
        copy_rtl(rtl_source, rtl, taps)
        files = source_files(rtl, models)
    except ProbeError as error:
        return None, str(error)
    obj = folder / "obj"
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                "-DUNIT_DELAY=", "--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench",
                "--top-module", "suppressor_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", "4", "--output-split-cfuncs", "1000", f"-GTAPS={taps}",
                f"-I{rtl}", f"-I{ROOT / 'tb'}", f"-I{ROOT}"] + files
    problem = run_logged(verilate, folder / "verilate.log", ROOT, BUILD_TIMEOUT)
    if problem:
        return None, f"verilator: {problem}, see {folder / 'verilate.log'}"
    compile_command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", f"-j{make_jobs}", "OPT_FAST=-O1",
                       "OPT_GLOBAL=-O1", "OBJCACHE="]
    problem = run_logged(compile_command, folder / "make.log", ROOT, BUILD_TIMEOUT)
    binary = obj / "bench"
    if problem or not binary.is_file():
        return None, f"make: {problem or 'no binary'}, see {folder / 'make.log'}"
    return binary, f"built in {time.time() - began:.0f} s"


# Cases

def pair_summary(spacings, offsets):
    return (f"Channel 0 of lane 0 sends a sample every {spacings[0]} cycles from cycle {offsets[0]} and "
            f"channel 1 every {spacings[1]} from cycle {offsets[1]}. Where both grids meet in one cycle, the "
            "channel with the longer spacing waits a cycle. The samples are complex noise with no flags, and "
            "every block of both channels is held to the lag limit.")


def fixed_case(name, seed, spacings, offsets, taps):
    case = scenarios.spacing_case(name, seed, spacings, taps, offsets, PROBE_BLOCKS)
    case.summary = pair_summary(spacings, offsets)
    return case


def swapped(arrivals, reverse):
    return {0: arrivals[1], 1: arrivals[0]} if reverse else arrivals


def drift_case(name, seed, pattern, reverse, taps):
    span = PROBE_BLOCKS * lm.BLOCK * (scenarios.SPACING + 1)
    arrivals = scenarios.drift_arrivals({0: pattern, 1: [scenarios.SPACING]}, {0: 0, 1: 6}, span)
    moving = 1 if reverse else 0
    summary = (f"Channel {moving} of lane 0 repeats the gaps {', '.join(str(gap) for gap in pattern)} and channel "
               f"{1 - moving} sends a sample every 12 cycles, so the two drift against each other. Where both "
               f"meet in one cycle, channel {moving}'s sample waits a cycle. Complex noise with no flags, and "
               "every block of both channels held to the lag limit.")
    return scenarios.noise_case(name, seed, summary, swapped(arrivals, reverse), taps)


def random_case(name, seed, late_share, reverse, taps):
    span = PROBE_BLOCKS * lm.BLOCK * (scenarios.SPACING + 1)
    rng = np.random.default_rng(seed)
    gaps = (scenarios.SPACING + (rng.random(span // scenarios.SPACING) < late_share)).tolist()
    arrivals = scenarios.drift_arrivals({0: gaps, 1: [scenarios.SPACING]}, {0: 0, 1: 6}, span)
    moving = 1 if reverse else 0
    summary = (f"Channel {moving} of lane 0 draws each gap at random, 13 cycles with probability {late_share} "
               f"and 12 otherwise (seed {seed}), and channel {1 - moving} sends a sample every 12 cycles. "
               "Complex noise with no flags, and every block of both channels held to the lag limit.")
    return scenarios.noise_case(name, seed, summary, swapped(arrivals, reverse), taps)


def wide_random_case(name, seed, taps):
    span = PROBE_BLOCKS * lm.BLOCK * 14
    rng = np.random.default_rng(seed)
    patterns = {channel: rng.integers(12, 16, span // 12).tolist() for channel in (0, 1)}
    arrivals = scenarios.drift_arrivals(patterns, {0: 0, 1: 6}, span)
    summary = (f"Both channels of lane 0 draw each gap at random from 12 to 15 cycles (seed {seed}). Complex "
               "noise with no flags, and every block of both channels held to the lag limit.")
    return scenarios.noise_case(name, seed, summary, arrivals, taps)


def lanes_case(name, seed, taps):
    arrivals, moved = scenarios.lane_pairs_arrivals(PROBE_BLOCKS)
    summary = ("On every lane the first channel sends a sample every 13 cycles and the second every 12. Where "
               "a 13-cycle grid meets a 12-cycle one, its sample waits a cycle. Complex noise with no flags, "
               "and every block of all eight channels held to the lag limit.")
    case = scenarios.noise_case(name, seed, summary, arrivals, taps)
    case.notes.append(f"{moved} samples wait a cycle.")
    return case


def case_builders():
    """(name, builder) for every case of one TAPS, the committed kinds first."""
    builders = [(name, scenarios.CASES[name]) for name in COMMITTED]
    probe = []
    for first, second in ((12, 14), (14, 12), (12, 16), (13, 14), (12, 12), (13, 13), (14, 13), (15, 12)):
        probe.append((f"fixed_{first}_{second}",
                      lambda taps, seed, spacings=(first, second), name=f"fixed_{first}_{second}":
                      fixed_case(name, seed, spacings, (0, 6), taps)))
    for offset in (1, 2, 3, 4, 5, 7, 8, 9, 10, 11):
        probe.append((f"fixed_12_12_offset{offset}",
                      lambda taps, seed, offset=offset:
                      fixed_case(f"fixed_12_12_offset{offset}", seed, (12, 12), (0, offset), taps)))
    for label, pattern in (("12x7_13", [12] * 7 + [13]), ("12x3_13", [12] * 3 + [13]),
                           ("12x15_13", [12] * 15 + [13]), ("12x2_13", [12, 12, 13])):
        for reverse in (False, True):
            name = f"drift_{label}_channel{int(reverse)}"
            probe.append((name, lambda taps, seed, name=name, pattern=pattern, reverse=reverse:
                          drift_case(name, seed, pattern, reverse, taps)))
    for seed, late_share in ((41, 0.25), (42, 0.5), (43, 0.75)):
        for reverse in (False, True):
            name = f"random_12_13_seed{seed}_channel{int(reverse)}"
            probe.append((name, lambda taps, _, name=name, seed=seed, late_share=late_share, reverse=reverse:
                          random_case(name, seed, late_share, reverse, taps)))
    for seed in (51, 52, 53):
        name = f"random_12_15_seed{seed}"
        probe.append((name, lambda taps, _, name=name, seed=seed: wide_random_case(name, seed, taps)))
    probe.append(("lanes_13_12", lambda taps, seed: lanes_case("lanes_13_12", seed, taps)))
    for index, (name, builder) in enumerate(probe):
        builders.append((name, lambda taps, builder=builder, seed=100 + index: builder(taps, seed)))
    return builders


def same_files(first, second):
    names = sorted(path.name for path in first.iterdir())
    if names != sorted(path.name for path in second.iterdir()):
        return False
    return all((first / name).read_bytes() == (second / name).read_bytes() for name in names)


def generate(taps, index, cases_dir):
    """Writes one case; returns (name, error text or None, model output)."""
    name, builder = case_builders()[index]
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            case = builder(taps)
            if name not in COMMITTED:
                case.generator = "scripts/taps_probe.py"
                case.notes.append(f"Written for lanes with TAPS = {taps}.")
            scenarios.write_case(case, cases_dir)
        if taps == 6 and name in COMMITTED and not same_files(cases_dir / name, scenarios.CASES_DIR / name):
            return name, f"differs from tests/cases/{name}", output.getvalue()
    except Exception:
        return name, traceback.format_exc().strip().splitlines()[-1], output.getvalue() + traceback.format_exc()
    return name, None, output.getvalue()


# Runs and their verdicts

def lag_channels(meta_path):
    for line in meta_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "lag_channels":
            return [int(channel) for channel in fields[1].split(",")]
    return []


def judge(log_text, problem, name, channels):
    """Returns (verdict, worst P text, lag text, first failure line)."""
    lines = log_text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    trace = {}
    for line in lines:
        match = re.fullmatch(r"lag trace: channel (\d) block (\d+) P (-?\d+)", line)
        if match:
            channel = int(match.group(1))
            trace[channel] = max(trace.get(channel, -1), int(match.group(3)))
    worst = {}
    for line in lines:
        match = re.fullmatch(rf"case {re.escape(name)}: channel (\d), (\d+) blocks, worst P (-?\d+) cycles at "
                             r"block (\d+)", line)
        if match:
            worst[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    lag = "-"
    for line in lines:
        match = re.fullmatch(rf"case {re.escape(name)}: gain-update lag of (\d+) cycles", line) or \
            re.fullmatch(r"FIGURE lag_cycles (\d+)", line)
        if match:
            lag = match.group(1)
    seen = max(trace.values()) if trace else None
    worst_text = "-" if seen is None else str(seen)

    if len(verdicts) != 1:
        reason = "no verdict line" if not verdicts else f"{len(verdicts)} verdict lines"
        return "FAIL", worst_text, lag, f"{reason}{', ' + problem if problem else ''}"
    if verdicts[0].startswith("BENCH FAIL"):
        overrun = re.search(r"channel (\d) block (\d+): output \d+ has not left (\d+) cycles", verdicts[0])
        if overrun:
            worst_text = f">{P_LIMIT} (channel {overrun.group(1)} block {overrun.group(2)})"
        return "FAIL", worst_text, lag, verdicts[0]
    if problem:
        return "FAIL", worst_text, lag, f"BENCH PASS but {problem}"

    # a pass must give every lag channel's worst P, and the trace must agree with it
    if not any(line.startswith(f"case {name}: every output matched") for line in lines):
        return "FAIL", worst_text, lag, "no 'every output matched' line"
    for channel in channels:
        if channel not in worst:
            return "FAIL", worst_text, lag, f"no worst P line for channel {channel}"
        if trace.get(channel) != worst[channel][0]:
            return "FAIL", worst_text, lag, f"trace and summary disagree on channel {channel}"
    if not channels or lag == "-":
        return "FAIL", worst_text, lag, "no lag channels or no lag figure"
    channel = max(worst, key=lambda key: worst[key][0])
    return "PASS", f"{worst[channel][0]} (channel {channel} block {worst[channel][1]})", lag, "-"


def run_case(binary, taps, name, cases_dir, runs_dir):
    command = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", binary, "+verilator+seed+1"]
    command += [f"+test={name}"] if name in COMMITTED else ["+test=case", f"+case={name}"]
    command += [f"+period_ns={PERIOD_NS}", f"+cases={cases_dir}", "+lag_trace"]
    log = runs_dir / f"{name}.log"
    problem = run_logged(command, log, ROOT, RUN_TIMEOUT)
    channels = lag_channels(cases_dir / name / "meta.txt")
    return judge(log.read_text(errors="replace"), problem, name, channels)


# Slot-counted concurrency, so that builds and model runs share one core budget

class Slots:
    def __init__(self, count):
        self.free = count
        self.condition = threading.Condition()

    def acquire(self, count):
        with self.condition:
            self.condition.wait_for(lambda: self.free >= count)
            self.free -= count

    def release(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()

    @contextlib.contextmanager
    def hold(self, count):
        self.acquire(count)
        try:
            yield
        finally:
            self.release(count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with a full copy of rtl/*.sv")
    parser.add_argument("--taps", default=",".join(str(taps) for taps in ALLOWED_TAPS),
                        help="comma-separated TAPS values")
    parser.add_argument("--out", default=str(ROOT / "build" / "taps_probe"))
    parser.add_argument("--jobs", type=int, default=4, help="cores used at once")
    arguments = parser.parse_args()
    began = time.time()

    try:
        taps_list = [int(value) for value in arguments.taps.split(",")]
    except ValueError:
        parser.error(f"--taps {arguments.taps} is not a list of integers")
    for taps in taps_list:
        if taps not in ALLOWED_TAPS:
            parser.error(f"TAPS {taps} is not one of {ALLOWED_TAPS}")
    if arguments.jobs < 1:
        parser.error("--jobs must be at least 1")
    rtl_source = Path(arguments.rtl).resolve()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "make", "prlimit"):
        if shutil.which(tool) is None:
            print(f"TAPS PROBE FAIL: {tool} not found")
            return 1
    models = out / "models.sv"
    try:
        write_models(models)
    except ProbeError as error:
        print(f"TAPS PROBE FAIL: {error}")
        return 1

    # builds and cases side by side, one core kept for the model
    slots = Slots(arguments.jobs)
    make_jobs = max(1, min(arguments.jobs, (arguments.jobs - 1) // len(taps_list)))
    builds = {}
    generated = {}
    names = [name for name, _ in case_builders()]

    def build_one(taps):
        try:
            builds[taps] = build(taps, rtl_source, out, models, make_jobs)
        except Exception as error:
            builds[taps] = (None, f"build stopped: {error!r}")
        finally:
            slots.release(make_jobs)
        print(f"TAPS {taps}: {builds[taps][1]}", flush=True)

    def generate_one(taps, index):
        with slots.hold(1):
            try:
                name, error, text = models_pool.submit(generate, taps, index, out / f"cases_t{taps}").result()
            except Exception as problem:
                name, error, text = names[index], f"model stopped: {problem!r}", ""
        generated[(taps, name)] = error
        with open(out / f"cases_t{taps}.log", "a") as stream:
            stream.write(text + (f"  {name}: FAILED: {error}\n" if error else ""))

    for taps in taps_list:
        if (out / f"cases_t{taps}").exists():
            shutil.rmtree(out / f"cases_t{taps}")
        (out / f"cases_t{taps}").mkdir()
        (out / f"cases_t{taps}.log").write_text("")

    # the builds take their cores first, so that the model never holds them up
    threads = []
    for taps in taps_list:
        slots.acquire(make_jobs)
        threads.append(threading.Thread(target=build_one, args=(taps,)))
        threads[-1].start()
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as models_pool, \
            concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda job: generate_one(*job), [(taps, index) for taps in taps_list
                                                       for index in range(len(names))]))
    print(f"cases written in {time.time() - began:.0f} s", flush=True)
    for thread in threads:
        thread.join()
    built = time.time()

    # every case at every TAPS
    results = {}

    def run_one(taps, name):
        binary, note = builds[taps]
        if binary is None:
            results[(taps, name)] = ("FAIL", "-", "-", f"no bench: {note}")
        elif (taps, name) not in generated or generated[(taps, name)]:
            results[(taps, name)] = ("FAIL", "-", "-", f"no case: {generated.get((taps, name), 'not written')}")
        else:
            runs_dir = out / f"runs_t{taps}"
            runs_dir.mkdir(exist_ok=True)
            try:
                results[(taps, name)] = run_case(binary, taps, name, out / f"cases_t{taps}", runs_dir)
            except Exception as error:
                results[(taps, name)] = ("FAIL", "-", "-", f"run stopped: {error!r}")

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda job: run_one(*job), [(taps, name) for taps in taps_list for name in names]))
    finished = time.time()

    # summary
    width = max(len(name) for name in names)
    lines = [f"TAPS probe of {rtl_source}", f"P limit {P_LIMIT} cycles, lag limit {scenarios.LAG_LIMIT_CYCLES}", ""]
    for taps in taps_list:
        lines.append(f"TAPS {taps}: bench {builds[taps][1]}")
    lines.append("")
    lines.append(f"{'TAPS':<5} {'case':<{width}} {'verdict':<7} {'worst P':<28} {'lag':<4} first failure")
    for taps in taps_list:
        for name in names:
            verdict, worst, lag, failure = results[(taps, name)]
            lines.append(f"{taps:<5} {name:<{width}} {verdict:<7} {worst:<28} {lag:<4} {failure}")
    failures = sum(1 for result in results.values() if result[0] != "PASS")
    lines.append("")
    lines.append(f"{len(results) - failures} of {len(results)} runs pass; builds and cases {built - began:.0f} s, "
                 f"runs {finished - built:.0f} s, total {finished - began:.0f} s")
    lines.append("TAPS PROBE PASS" if failures == 0 else "TAPS PROBE FAIL")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
