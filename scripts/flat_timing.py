#!/usr/bin/env python3
"""Flat timing and clock insertion of the suppressor with its lanes, one OpenSTA session per mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SCRIPTS = PROJECT / "scripts"

# Limits of the specification (Timing budgets)
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.8

BANNER = re.compile(r"(OpenSTA \d|License GPL|This is free software|under certain conditions|This program comes with)")
VERDICT = re.compile(r"(FLAT (PASS|FAIL)|INSERTION (PASS|INFO))")


# Kit corner names, as sign-off names its SPEF files
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def corner_path(pattern, corner):
    return pattern.replace("{corner_name}", CORNER_NAMES[corner]).replace("{corner}", corner)


def run_session(script, name, environment, out, threads, timeout):
    """Run one session; return (passed, summary lines)."""
    log = out / f"{name}.log"
    command = ["sta", "-no_init", "-exit", "-threads", str(threads), str(script)]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=out)
    except subprocess.TimeoutExpired:
        return False, [f"{name}: timed out after {timeout} s, see {log}"]
    except OSError as error:
        return False, [f"{name}: sta did not start ({error})"]

    header = f"== {name} ({time.monotonic() - start:.0f} s)"
    lines = log.read_text(errors="replace").splitlines()
    summary = [line for line in lines if line.strip() and not BANNER.match(line)]
    verdicts = [line for line in lines if VERDICT.match(line)]
    if result.returncode != 0:
        reason = verdicts[-1] if verdicts else f"sta exited with {result.returncode} and no verdict"
        return False, [header] + summary + [f"{name}: {reason}, see {log}"]
    if not verdicts or verdicts[-1].startswith("FLAT FAIL"):
        return False, [header] + summary + [f"{name}: no verdict line, see {log}"]
    return True, [header] + summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["timing", "insertion"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="path, with {corner} for slow or fast, or {corner_name} for the kit corner")
    parser.add_argument("--lane-spef", required=True, help="path, with {corner} for slow or fast, or {corner_name} for the kit corner")
    parser.add_argument("--out", required=True, help="folder for logs and reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--frontend-views", default=str(PROJECT / "views/frontend"))
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT_NS)
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_NS)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    base = dict(os.environ,
                PLATFORM_DIR=str(Path(flow_home) / "platforms/ihp-sg13g2"),
                FLAT_FRONTEND_VIEWS=str(Path(arguments.frontend_views).resolve()),
                FLAT_TOP_NETLIST=str(Path(arguments.top_netlist).resolve()),
                FLAT_LANE_NETLIST=str(Path(arguments.lane_netlist).resolve()),
                FLAT_REPORTS=str(out))

    # Clock insertion is judged at the slow corner. The fast corner is
    # printed for information and fails only when it cannot run.
    sessions = []
    if arguments.check == "timing":
        for mode in arguments.modes:
            for corner in arguments.corners:
                sessions.append((f"{mode}_{corner}", mode, corner, SCRIPTS / "flat_timing.tcl", {}))
    else:
        if "slow" not in arguments.corners:
            parser.error("clock insertion is judged at the slow corner, which --corners leaves out")
        for corner in arguments.corners:
            limits = {"FLAT_INSERTION_LIMIT": str(arguments.insertion_limit),
                      "FLAT_SKEW_LIMIT": str(arguments.skew_limit),
                      "FLAT_ENFORCE": "1" if corner == "slow" else "0"}
            sessions.append((f"insertion_{corner}", "func", corner, SCRIPTS / "clock_insertion.tcl", limits))

    passed = True
    for name, mode, corner, script, extra in sessions:
        environment = dict(base, **extra,
                           FLAT_MODE=mode,
                           FLAT_CORNER=corner,
                           FLAT_SDC=str(PROJECT / f"flow/suppressor/constraints_{mode}.sdc"),
                           FLAT_TOP_SPEF=str(Path(corner_path(arguments.top_spef, corner)).resolve()),
                           FLAT_LANE_SPEF=str(Path(corner_path(arguments.lane_spef, corner)).resolve()))
        ok, summary = run_session(script, name, environment, out, arguments.threads, arguments.timeout)
        print("\n".join(summary), flush=True)
        passed = passed and ok

    label = "FLAT TIMING" if arguments.check == "timing" else "CLOCK INSERTION"
    print(f"{label} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
