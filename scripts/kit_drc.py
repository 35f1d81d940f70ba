#!/usr/bin/env python3
"""The kit's KLayout DRC deck over one GDS: the stand-in for the top's drc group.

`signoff`'s drc group gives the top no verdict on this machine (README,
Open items, and the 'tool:' row in signoff/pending): it counts the top's
own cells (5,668 with signal pins) against its 10,000-cell bar for leaving
out the kit's extra rules, and then runs those rules flat, one thread a
part, over the whole die with the four lanes' layout in it, where two
parts at once outgrow the machine's memory. This script runs the kit's
own deck as the kit ships it, with switches that fit the machine:

    front    ihp-sg13g2.drc (tables 'main', the rules a release of over
             10,000 cells runs), front-end rules only, in deep mode, which
             keeps the hierarchy, so that the four lanes are one cell
    back     the same deck's back-end, grid, angle, pin and forbidden-layer
             rules, in deep mode (on the top's GDS the deck's tiling mode took
             5,456 s and 23.6 GB on 6 threads, deep mode 3,654 s and 11.7 GB,
             with the same verdict)
    maximal  sg13g2_maximal.drc (the extra rules) in deep mode

Markers whose centre lies inside an instance of a black box (the kit's
SRAM macros and the frontend's placeholder, as sign-off takes them), or
that deep mode reports in a cell of a black box, are listed and not
counted; one that deep mode reports in any other cell counts. The verdict
is the last line: KIT DRC PASS, or
KIT DRC FAIL with the count. A deck that does not reach its closing log
line, a missing report or an unread marker is a failure (exit 2).

    scripts/kit_drc.py GDS --top suppressor --deck front --out DIR [--threads 8]
"""
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

BLACK_BOXES = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "frontend"]
MAIN_FINISHED = re.compile(r"KLayout DRC run for tables '[\w ]+' completed")
FINISHED = {"front": MAIN_FINISHED, "back": MAIN_FINISHED,
            "maximal": re.compile(r"KLayout DRC run for maximum ruleSet completed")}


def deck_path(kind):
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    return os.path.join(root, "rule_decks/sg13g2_maximal.drc" if kind == "maximal" else "ihp-sg13g2.drc")


def emptied(gds, top, names, out):
    """A copy of the GDS in which the named cells keep their names but lose their content."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise SystemExit(f"kit_drc: no cell {name} in {gds}")
        cell.clear_shapes()
        cell.clear_insts()
    layout.cell(top).write(out)
    return out


def run_deck(args, report, log):
    switches = {"input": os.path.abspath(args.gds), "topcell": args.top, "report": report,
                "threads": str(args.threads), "log": log}
    if args.deck == "front":
        switches.update(run_mode="deep", no_beol="true", no_offgrid="true", no_angle="true", no_pin="true",
                        no_forbidden="true")
    elif args.deck == "back":
        switches.update(run_mode="deep", no_feol="true")
    else:
        switches.update(run_mode="deep", no_recommended="false")
    if args.mode:
        switches["run_mode"] = args.mode
    command = ["klayout", "-b", "-r", deck_path(args.deck)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    with open(os.path.join(args.out, "command.txt"), "w") as stream:
        stream.write(" ".join(command) + "\n")
    start = time.time()
    with open(os.path.join(args.out, "klayout.out"), "w") as stream:
        code = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    return code, time.time() - start


def black_box_areas(gds, top, patterns):
    """Boxes (um) of every instance, at any depth, of a cell matching a pattern, and the names of
    those cells and of every cell below them."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"kit_drc: no cell {top} in {gds}")
    wanted = {c.cell_index() for c in layout.each_cell() if any(fnmatch.fnmatch(c.name, p) for p in patterns)}
    boxes, inner = [], set()
    for index in wanted:
        inner |= {layout.cell(called).name for called in layout.cell(index).called_cells()} | {layout.cell(index).name}
    if not wanted:
        return boxes, inner
    iterator = cell.begin_instances_rec()
    iterator.targets = list(wanted)
    while not iterator.at_end():
        instance_cell = layout.cell(iterator.inst_cell().cell_index())
        box = instance_cell.dbbox().transformed(iterator.dtrans() * iterator.inst_dtrans())
        boxes.append((instance_cell.name, box.left, box.bottom, box.right, box.top))
        iterator.next()
    return boxes, inner


def markers(report):
    """(rule, cell, x, y) for each marker of a KLayout report database; in deep mode a marker
    stands in the coordinates of the cell that it names."""
    found = []
    root = ET.parse(report).getroot()
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        values = [value.text or "" for value in item.find("values")]
        shape = next((v for v in values if re.match(r"(polygon|box|edge-pair|edge|text|path)", v.strip())), None)
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape.split(":", 1)[1])] if shape else []
        if len(numbers) < 2:
            raise SystemExit(f"kit_drc: marker of {rule} not read: {values[:1]}")
        xs, ys = numbers[0::2], numbers[1::2]
        cell = (item.find("cell").text or "").split(":")[0]
        found.append((rule, cell, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", choices=["front", "back", "maximal"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--mode", choices=["deep", "tiling", "flat"], help="the deck's run mode, instead of the part's own")
    parser.add_argument("--empty", action="append", default=[],
                        help="check a copy in which this cell (a block checked on its own) is left empty")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    if args.empty:
        args.gds = emptied(args.gds, args.top, args.empty, os.path.join(args.out, "checked.gds"))
    report, log = os.path.join(args.out, f"{args.deck}.lyrdb"), os.path.join(args.out, f"{args.deck}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    code, seconds = run_deck(args, report, log)
    text = "".join(open(path, errors="replace").read() for path in (log, os.path.join(args.out, "klayout.out"))
                   if os.path.exists(path))
    if code != 0 or not FINISHED[args.deck].search(text) or not os.path.exists(report):
        print(f"kit_drc: the {args.deck} deck did not run to its end (exit {code}, {seconds:.0f} s); see {args.out}")
        print("KIT DRC FAIL: no verdict")
        return 2
    found = markers(report)
    boxes, inner = black_box_areas(args.gds, args.top, BLACK_BOXES)
    counted, inside = collections.Counter(), collections.Counter()
    for rule, cell, x, y in found:
        # A marker in the top cell is placed by its position; one in a black box's own cells is
        # inside it; one in any other cell (a block, a standard cell) counts
        if cell in inner:
            box = True
        elif cell in (args.top, ""):
            box = next((b for b in boxes if b[1] <= x <= b[3] and b[2] <= y <= b[4]), None)
        else:
            box = None
        (inside if box else counted)[rule] += 1
    lines = [f"deck {args.deck} ({deck_path(args.deck)}), {args.mode or 'its own'} mode, {args.threads} threads, "
             f"{seconds:.0f} s, on {args.gds}" + (f" (cells left empty: {', '.join(args.empty)})" if args.empty else ""),
             f"{len(boxes)} black-box instances ({', '.join(BLACK_BOXES)})"]
    lines += [f"  {rule}: {count}" for rule, count in sorted(counted.items())]
    lines += [f"  inside a black box, not counted: {rule}: {count}" for rule, count in sorted(inside.items())]
    total = sum(counted.values())
    lines.append(f"KIT DRC {'PASS' if total == 0 else 'FAIL'}: {total} markers outside black boxes, "
                 f"{sum(inside.values())} inside, {args.deck} deck")
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
