#!/usr/bin/env python3
"""Scan flush of a stitched netlist: shift a pattern through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

SHIFT_PERIOD_NS = 40
MARKER = [1, 1, 1, 1, 1, 1, 1, 0]
INDEX_BITS = 8
TAIL_BITS = 64
CHAINS_PER_LEVEL = 4
TOP_DOMAINS = ["clk", "clk", "clk", "pclk"]


class FlushError(Exception):
    pass


def read_chains(path):
    """Chain list of flow/scan_stitch.tcl: {index: (domain, [instances])}."""
    chains = {}
    lengths = {}
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
            index = int(fields[1])
            if index in chains:
                raise FlushError(f"{path}:{number}: chain {index} listed twice")
            chains[index] = (fields[2], [])
            lengths[index] = int(fields[3])
        elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
            index, order = int(fields[0]), int(fields[1])
            if index not in chains:
                raise FlushError(f"{path}:{number}: flop of chain {index} before its chain line")
            members = chains[index][1]
            if order != len(members):
                raise FlushError(f"{path}:{number}: chain {index} position {order}, expected {len(members)}")
            members.append(fields[2])
        else:
            raise FlushError(f"{path}:{number}: cannot parse: {line}")
    if sorted(chains) != list(range(CHAINS_PER_LEVEL)):
        raise FlushError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS_PER_LEVEL - 1}")
    for index, (domain, members) in chains.items():
        if len(members) != lengths[index]:
            raise FlushError(f"{path}: chain {index} has {len(members)} flops, its line says {lengths[index]}")
        if not members:
            raise FlushError(f"{path}: chain {index} is empty")
    return chains


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module):
    """Ports and scan flop instances of one module of a netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{module}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        raise FlushError(f"{path}: no module {module}")
    body = match.group(0)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        raise FlushError(f"{path}: module {module} has no ports")
    flops = [unescape(name) for name in
             re.findall(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", body, re.M)]
    cells = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
    return ports, flops, cells


def check_cover(level, chains, flops):
    listed = [name for _, members in chains.values() for name in members]
    doubled = {name for name, count in Counter(listed).items() if count > 1}
    missing = set(flops) - set(listed)
    unknown = set(listed) - set(flops)
    problems = []
    if doubled:
        problems.append(f"flops listed twice: {len(doubled)} ({sorted(doubled)[0]})")
    if missing:
        problems.append(f"scan flops on no chain: {len(missing)} ({sorted(missing)[0]})")
    if unknown:
        problems.append(f"listed flops missing from the netlist: {len(unknown)} ({sorted(unknown)[0]})")
    if problems:
        raise FlushError(f"{level}: " + "; ".join(problems))


def run(command, log, cwd):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    return result.returncode


def cell_models(work, platform, project):
    """Cells from the kit's Liberty, our clock gate, and port stubs of the SRAM and the frontend."""
    library = Path(platform) / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    sram = Path(platform) / "lib" / "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
    frontend = Path(project) / "views" / "frontend" / "frontend_slow_1p08V_125C.lib"
    for path in (library, sram, frontend):
        if not path.is_file():
            raise FlushError(f"missing {path}")
    script = (f"read_liberty -ignore_miss_func {library}; write_verilog -noattr cells.v; design -reset; "
              f"read_liberty -lib {sram}; read_liberty -lib {frontend}; write_verilog -blackboxes -noattr stubs.v")
    if run(["yosys", "-q", "-p", script], work / "yosys.log", work) != 0:
        raise FlushError(f"yosys failed, see {work / 'yosys.log'}")

    # read_liberty leaves out the clock gate, whose state is a statetable
    (work / "clock_gate.v").write_text(
        "module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\n"
        "  reg enable;\n"
        "  always @(CLK or GATE or SCE)\n"
        "    if (!CLK)\n"
        "      enable = GATE | SCE;\n"
        "  assign GCLK = CLK & enable;\n"
        "endmodule\n")

    # Stubs drive 0 on every output. During shift every flop takes its SI,
    # so no SRAM or frontend output reaches a chain. The frontend stub also
    # flags reg_sel and reg_write whenever either is 1.
    text = (work / "stubs.v").read_text()
    modules = []
    for module in re.findall(r"^module.*?^endmodule", text, re.S | re.M):
        name = re.match(r"module\s+(\w+)", module).group(1)
        outputs = re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+);", module, re.M)
        body = "".join(f"  assign {port} = '0;\n" for port in outputs)
        if name == "frontend":
            body += ("  reg strobe_seen = 1'b0;\n"
                     "  always @(reg_sel or reg_write)\n"
                     "    if (reg_sel !== 1'b0 || reg_write !== 1'b0)\n"
                     "      strobe_seen = 1'b1;\n")
        modules.append(module.replace("endmodule", body + "endmodule"))
    missing = {"frontend", "RM_IHPSG13_1P_64x64_c2_bm_bist"} - {
        re.match(r"module\s+(\w+)", module).group(1) for module in modules}
    if missing:
        raise FlushError(f"no stub written for {sorted(missing)}")
    (work / "stubs.v").write_text("\n".join(modules) + "\n")
    return [work / "cells.v", work / "clock_gate.v", work / "stubs.v"]


def testbench(level, ports, lengths, domains):
    """Flush bench: reset, then scan_en and test_mode at 1 while every chain shifts."""
    chain_count = len(lengths)
    cycles = max(lengths) + TAIL_BITS
    clocks = sorted(set(domains))
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    for clock in clocks:
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  always #{SHIFT_PERIOD_NS // 2} {clock} = ~{clock};")
    connections = []
    for direction, width, name in ports:
        if name in clocks:
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
        else:
            value = "'1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"  reg {width} {name} = {value};")
            connections.append(f".{name}({name})")
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "rst_n"):
        if name not in [port[2] for port in ports]:
            raise FlushError(f"{level}: no port {name}")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    lines.append(f"  localparam int CHAINS = {chain_count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  int length [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};")
    # A marker, the chain's number, then 0011 repeated. The number shows a
    # scan_in that reaches another chain of the same length.
    index_end = len(MARKER) + INDEX_BITS
    lines.append("  function automatic bit pattern(int chain, int index);")
    lines.append(f"    if (index < {len(MARKER)})")
    lines.append(f"      return {len(MARKER)}'b{''.join(str(bit) for bit in reversed(MARKER))} >> index;")
    lines.append(f"    if (index < {index_end})")
    lines.append(f"      return chain >> (index - {len(MARKER)});")
    lines.append(f"    return ((index - {index_end}) % 4) >= 2;")
    lines.append("  endfunction")
    lines.append("  int errors [CHAINS] = '{default: 0};")
    lines.append("  int checked [CHAINS] = '{default: 0};")
    resets = [name for name in ("rst_n", "presetn") if name in [port[2] for port in ports]]
    lines.append("  initial begin")
    lines.append(f"    repeat (4) @(negedge {clocks[0]});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    repeat (2) @(negedge {clocks[0]});")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("        scan_in[chain] = pattern(chain, cycle);")
    lines.append(f"      @(negedge {clocks[0]});")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain] - 1) begin")
    lines.append("          checked[chain]++;")
    lines.append("          if (scan_out[chain] !== pattern(chain, cycle - length[chain] + 1)) begin")
    lines.append("            if (errors[chain] < 5)")
    lines.append('              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b",')
    lines.append("                       chain, cycle + 1, scan_out[chain], pattern(chain, cycle - length[chain] + 1));")
    lines.append("            errors[chain]++;")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append('      $display("CHAIN %0d length %0d checked %0d errors %0d", chain, length[chain], '
                 'checked[chain], errors[chain]);')
    if level == "suppressor":
        lines.append('    $display("STROBES reg_sel_or_reg_write %0d", dut.u_frontend.strobe_seen);')
    lines.append('    $display("FLUSH DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "suppressor"])
    parser.add_argument("netlist", help="netlist written from the stitched database")
    parser.add_argument("chains", help="chain list written by flow/scan_stitch.tcl")
    parser.add_argument("--lane-netlist", help="stitched lane netlist (suppressor only)")
    parser.add_argument("--lane-chains", help="lane chain list (suppressor only)")
    parser.add_argument("--work", required=True, help="build folder for the simulation")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    default_platform = os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2"))
    parser.add_argument("--platform", default=default_platform)
    args = parser.parse_args()
    project = Path(__file__).resolve().parent.parent
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Chains and netlists
    chains = read_chains(args.chains)
    ports, flops, cells = read_netlist(args.netlist, args.level)
    check_cover(args.level, chains, flops)
    netlists = [Path(args.netlist).resolve()]
    if args.level == "lane":
        if any(chains[i][0] != "clk" for i in chains):
            raise FlushError("every lane chain must be on clk")
        lengths = [len(chains[i][1]) for i in range(CHAINS_PER_LEVEL)]
        domains = ["clk"] * CHAINS_PER_LEVEL
    else:
        if not (args.lane_netlist and args.lane_chains):
            raise FlushError("the suppressor needs --lane-netlist and --lane-chains")
        if [chains[i][0] for i in range(CHAINS_PER_LEVEL)] != TOP_DOMAINS:
            raise FlushError(f"top chains on {[chains[i][0] for i in range(4)]}, expected {TOP_DOMAINS}")
        lane_chains = read_chains(args.lane_chains)
        _, lane_flops, _ = read_netlist(args.lane_netlist, "lane")
        check_cover("lane", lane_chains, lane_flops)
        if "lane" not in cells or "frontend" not in cells:
            raise FlushError(f"{args.netlist}: no lane or frontend instance")
        netlists.append(Path(args.lane_netlist).resolve())
        lane_lengths = [len(lane_chains[i][1]) for i in range(CHAINS_PER_LEVEL)]
        lengths = [len(chains[i][1]) for i in range(CHAINS_PER_LEVEL)] + lane_lengths * 4
        domains = TOP_DOMAINS + ["clk"] * 16
    scan_width = [width for _, width, name in ports if name == "scan_in"]
    if scan_width != [f"[{len(lengths) - 1}:0]"]:
        raise FlushError(f"scan_in is {scan_width}, expected [{len(lengths) - 1}:0]")

    # Build
    models = cell_models(work, args.platform, project)
    bench = work / "scan_flush_tb.sv"
    bench.write_text(testbench(args.level, ports, lengths, domains))
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", "scan_flush_tb", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-lint", "-Wno-style", "-Mdir", "obj",
               *map(str, models), *map(str, netlists), str(bench)]
    build_start = time.time()
    if run(command, work / "verilator.log", work) != 0:
        raise FlushError(f"verilator failed, see {work / 'verilator.log'}")
    build_time = time.time() - build_start

    # Simulation, with every flop's initial state random
    run_start = time.time()
    status = run([str(work / "obj" / "Vscan_flush_tb"), "+verilator+rand+reset+2",
                  f"+verilator+seed+{args.seed}"], work / "simulation.log", work)
    run_time = time.time() - run_start
    log = (work / "simulation.log").read_text()
    if status != 0:
        raise FlushError(f"simulation exited with {status}, see {work / 'simulation.log'}")
    if "FLUSH DONE" not in log:
        raise FlushError(f"simulation did not finish, see {work / 'simulation.log'}")

    # Verdict
    failed = False
    results = {}
    for line in log.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif line.startswith("MISMATCH"):
            print(line)
    print(f"{'chain':>5} {'clock':>5} {'length':>7} {'checked':>8} {'errors':>7}")
    for index, length in enumerate(lengths):
        if index not in results:
            raise FlushError(f"no result for chain {index}")
        _, checked, errors = results[index]
        if checked != max(lengths) + TAIL_BITS - length + 1 or errors:
            failed = True
        print(f"{index:>5} {domains[index]:>5} {length:>7} {checked:>8} {errors:>7}")
    if args.level == "suppressor":
        match = re.search(r"^STROBES reg_sel_or_reg_write (\d+)$", log, re.M)
        if not match:
            raise FlushError("no reg_sel and reg_write result")
        if match.group(1) != "0":
            print("reg_sel or reg_write rose during shift")
            failed = True
        else:
            print("reg_sel and reg_write stayed 0 during shift")
    print(f"build {build_time:.0f} s, simulation {run_time:.1f} s, total {time.time() - start:.0f} s")
    print("SCAN FLUSH FAIL" if failed else "SCAN FLUSH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        print("SCAN FLUSH FAIL")
        sys.exit(1)
    except (OSError, UnicodeDecodeError) as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        print("SCAN FLUSH FAIL")
        sys.exit(1)
