#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py lane|suppressor PLACED.def

Prints every figure and exits with 1 on any miss (2 when an input can't be
read). The targets are those of the specification and doc/floorplan.rst.
"""

import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
GRID = 0.5  # um per raster cell for area sums

LANE_UTILIZATION = (0.53, 0.02)
TOP_UTILIZATION = (0.57, 0.03)
LANE_PIN_SPAN = 280.0
MAX_CHANNEL = 40.0
TOP_BAND = 500.0
TOP_MARGIN = 20.0
DIE_RATIO = (1.4, 1.6)
KEEP_OUT = 25.0
GAINS_GAP = 15.0
HALO = 10.0
PIN_HALO = 20.0
TOP_METAL1_FREE = 0.60
ROUTING = {"lane": ("Metal2", "Metal5"), "suppressor": ("Metal2", "TopMetal1")}
CHAINS = {"lane": 4, "suppressor": 4}
SCAN_PORTS = {"lane": 4, "suppressor": 20}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Face of an SRAM's pin edge (its south edge in R0) for each DEF orientation
PIN_FACE = {"N": "south", "S": "north", "W": "east", "E": "west",
            "FN": "south", "FS": "north", "FW": "east", "FE": "west"}


class Input(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Input(f"cannot read {path}: {error}")


def read_lef(path, macros):
    """Macro sizes and classes, and routing layer widths and spacings."""
    text = read_text(path)
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS (\w+)", body)
        if not size or not kind:
            raise Input(f"{path}: macro {name} has no SIZE or CLASS")
        macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
        if width and spacing:
            layers[name] = (float(width.group(1)), float(spacing.group(1)))
    return layers


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Input(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = tuple(int(v) / self.scale for v in die.groups())
        self.rows = []
        for x, y, orient, count, step in re.findall(
                r"^ROW \S+ CoreSite (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0, y0 = int(x) / self.scale, int(y) / self.scale
            self.rows.append((x0, y0, x0 + int(count) * int(step) / self.scale, y0 + 3.78))
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(
                r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append(
                (int(start) / self.scale, int(count), int(step) / self.scale))
        self.components = self._components(self.section(text, "COMPONENTS"))
        self.pins = self._pins(self.section(text, "PINS"))
        self.blockages = self._blockages(self.section(text, "BLOCKAGES", required=False))
        self.regions = self._regions(self.section(text, "REGIONS", required=False))
        self.groups = self._groups(self.section(text, "GROUPS", required=False))
        self.special = self._special(self.section(text, "SPECIALNETS", required=False))

    @staticmethod
    def section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if required:
                raise Input(f"no {name} section")
            return ""
        return match.group(1)

    def _components(self, body):
        found = {}
        for statement in body.split(";"):
            head = re.match(r"\s*- (\S+) (\S+)", statement)
            if not head:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            region = re.search(r"\+ REGION (\S+)", statement)
            found[head.group(1).replace("\\", "")] = {
                "master": head.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "orient": place.group(4) if place else None,
                "region": region.group(1) if region else None,
            }
        return found

    def _pins(self, body):
        found = {}
        for statement in body.split(" ;"):
            head = re.match(r"\s*- (\S+) \+ NET (\S+)", statement)
            if not head:
                continue
            use = re.search(r"\+ USE (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            shapes = [(layer, int(a) / self.scale, int(b) / self.scale, int(c) / self.scale, int(d) / self.scale)
                      for layer, a, b, c, d in re.findall(
                          r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
            found[head.group(1).replace("\\", "")] = {
                "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "orient": place.group(4) if place else None,
                "shapes": shapes,
            }
        return found

    def _blockages(self, body):
        found = []
        for statement in body.split(";"):
            kind = re.match(r"\s*- (PLACEMENT|LAYER (\S+))", statement)
            if not kind:
                continue
            for a, b, c, d in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = tuple(int(v) / self.scale for v in (a, b, c, d))
                found.append(("placement" if kind.group(1) == "PLACEMENT" else kind.group(2),
                              "+ SOFT" in statement or "+ PARTIAL" in statement, box))
        return found

    def _regions(self, body):
        found = {}
        for name, rest in re.findall(r"- (\S+)((?:\s*\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", body):
            found[name] = [tuple(int(v) / self.scale for v in box)
                           for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)]
        return found

    @staticmethod
    def _groups(body):
        found = {}
        for statement in body.split(";"):
            match = re.match(r"\s*- (\S+)(.*)", statement, re.S)
            if match:
                region = re.search(r"\+ REGION (\S+)", match.group(2))
                found[match.group(1)] = region.group(1) if region else None
        return found

    def _special(self, body):
        """Special wires as (net, layer, box), vias left out."""
        shapes = []
        for statement in body.split(" ;"):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = head.group(1)
            for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                match = re.match(r"\s*(\S+) (\d+)(.*)", segment, re.S)
                if not match:
                    continue
                layer, width = match.group(1), int(match.group(2)) / self.scale
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", match.group(3))
                if width == 0 or len(points) < 2:
                    continue
                x = y = None
                coordinates = []
                for px, py in points:
                    x = x if px == "*" else int(px) / self.scale
                    y = y if py == "*" else int(py) / self.scale
                    coordinates.append((x, y))
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    half = width / 2
                    if y1 == y2:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    shapes.append((net, layer, box))
        return shapes


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

class Raster:
    """Boolean area map of the die at GRID resolution."""

    def __init__(self, die):
        self.x0, self.y0 = die[0], die[1]
        self.shape = (int(np.ceil((die[3] - die[1]) / GRID)), int(np.ceil((die[2] - die[0]) / GRID)))

    def empty(self):
        return np.zeros(self.shape, dtype=bool)

    def paint(self, area, box, value=True):
        x1 = max(int(round((box[0] - self.x0) / GRID)), 0)
        y1 = max(int(round((box[1] - self.y0) / GRID)), 0)
        x2 = min(int(round((box[2] - self.x0) / GRID)), self.shape[1])
        y2 = min(int(round((box[3] - self.y0) / GRID)), self.shape[0])
        if x2 > x1 and y2 > y1:
            area[y1:y2, x1:x2] = value
        return area

    @staticmethod
    def um2(area):
        return float(area.sum()) * GRID * GRID


def outline(component, macros):
    width, height, _ = macros[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b, slack=1e-3):
    return a[0] >= b[0] - slack and a[1] >= b[1] - slack and a[2] <= b[2] + slack and a[3] <= b[3] + slack


def grow(box, west, south, east, north):
    return (box[0] - west, box[1] - south, box[2] + east, box[3] + north)


def pin_edge(pin, die, slack=0.5):
    """Edge of the die that a pin's shapes touch."""
    if pin["x"] is None:
        return "unplaced"
    boxes = [(pin["x"] + a, pin["y"] + b, pin["x"] + c, pin["y"] + d)
             for _, a, b, c, d in pin["shapes"]] if pin["orient"] == "N" else []
    boxes = boxes or [(pin["x"], pin["y"], pin["x"], pin["y"])]
    for box in boxes:
        if abs(box[1] - die[1]) < slack:
            return "south"
        if abs(box[3] - die[3]) < slack:
            return "north"
        if abs(box[0] - die[0]) < slack:
            return "west"
        if abs(box[2] - die[2]) < slack:
            return "east"
    return "inside"


def is_cell(component, macros):
    kind = macros[component["master"]][2]
    return kind == "CORE" and not re.search(r"fill|decap|tap", component["master"])


# ---------------------------------------------------------------------------
# Settings in the flow scripts
# ---------------------------------------------------------------------------

def routing_setting(level):
    found = set()
    for name in ("floorplan.tcl", "global_place.tcl", "place.tcl"):
        path = os.path.join(ROOT, "flow", level, name)
        if name == "global_place.tcl" and not os.path.exists(path):
            continue
        for signal in re.findall(r"^\s*set_routing_layers\s+.*-signal\s+(\S+)", read_text(path), re.M):
            found.add(signal)
    return found


def chain_setting(level):
    text = read_text(os.path.join(ROOT, "flow", level, "scan.tcl"))
    return [int(n) for n in re.findall(r"^\s*set_dft_config\b.*-max_chains\s+(\d+)", text, re.M)]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, name, value, unit=""):
        print(f"  {name:<44} {value}{unit}")

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'MISS'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def common_checks(level, design, macros, report):
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    report.check("placed", not unplaced,
                 f"{len(design.components)} instances, {len(unplaced)} unplaced"
                 + (f" (first: {unplaced[0]})" if unplaced else ""))

    expected = "-".join(ROUTING[level])
    settings = routing_setting(level)
    report.check("routing layers", settings == {expected},
                 f"set_routing_layers -signal {', '.join(sorted(settings)) or 'missing'} (target {expected})")
    top = LAYERS.index(ROUTING[level][1])
    high = sorted({shape[0] for pin in design.pins.values() if pin["use"] == "SIGNAL"
                   for shape in pin["shapes"] if shape[0] in LAYERS and LAYERS.index(shape[0]) > top})
    report.check("signal pin layers", not high,
                 f"signal pins above {ROUTING[level][1]}: {', '.join(high) or 'none'}")

    chains = chain_setting(level)
    ports_in = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    ports_out = [name for name in design.pins if re.fullmatch(r"scan_out\[\d+\]", name)]
    report.check("scan chains", chains == [CHAINS[level]]
                 and len(ports_in) == len(ports_out) == SCAN_PORTS[level],
                 f"max_chains {chains or 'missing'} (target {CHAINS[level]}), "
                 f"{len(ports_in)} scan_in and {len(ports_out)} scan_out ports (target {SCAN_PORTS[level]})")


def check_lane(design, macros, layers, report):
    die = design.die
    raster = Raster(die)
    rows = raster.empty()
    for row in design.rows:
        raster.paint(rows, row)
    hard = raster.empty()
    for kind, soft, box in design.blockages:
        if kind == "placement" and not soft:
            raster.paint(hard, box)
    placeable = rows & ~hard
    cells = [c for c in design.components.values() if is_cell(c, macros)]
    cell_area = sum(macros[c["master"]][0] * macros[c["master"]][1] for c in cells)
    placeable_area = Raster.um2(placeable)
    utilization = cell_area / placeable_area if placeable_area else 0.0
    target, band = LANE_UTILIZATION
    report.figure("die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}", " um")

    # The top is two lanes wide and two tall over the band, with a channel
    # between them and margins at its edges
    top_width = 2 * (die[2] - die[0]) + MAX_CHANNEL + 2 * TOP_MARGIN
    top_height = TOP_BAND + 2 * (die[3] - die[1]) + MAX_CHANNEL + TOP_MARGIN
    ratio = top_height / top_width
    report.check("lane outline", DIE_RATIO[0] <= ratio <= DIE_RATIO[1],
                 f"gives a die of {top_width:.0f} x {top_height:.0f} um, height over width {ratio:.3f} "
                 f"(target {DIE_RATIO[0]} to {DIE_RATIO[1]})")
    report.figure("standard cells", f"{len(cells)} cells, {cell_area:.0f}", " um2")
    report.figure("placeable area (rows less blockages)", f"{placeable_area:.0f}", " um2")
    report.check("lane utilization", abs(utilization - target) <= band,
                 f"{100 * utilization:.1f}% (target {100 * target:.0f} +- {100 * band:.0f})")

    # SRAM roles, orientation and halos
    srams = {name: c for name, c in design.components.items() if c["master"] == SRAM}
    roles = {}
    for role in ("u_analysis0", "u_analysis1", "u_synthesis0", "u_synthesis1", "u_gain"):
        match = [name for name in srams if f"{role}." in name]
        if len(match) != 1:
            report.check(f"SRAM {role}", False, f"{len(match)} instances match")
            continue
        roles[role] = srams[match[0]]
    if len(roles) == 5:
        boxes = {role: outline(c, macros) for role, c in roles.items()}
        faces = {role: PIN_FACE.get(c["orient"], "?") for role, c in roles.items()}
        wanted = {"u_analysis0": "east", "u_analysis1": "west", "u_synthesis0": "east",
                  "u_synthesis1": "west", "u_gain": "south"}
        for role, face in wanted.items():
            report.check(f"SRAM {role} orientation", faces[role] == face,
                         f"{roles[role]['orient']}, pins face {faces[role]} (target {face})")
        # Each channel's analysis SRAM stands above its synthesis SRAM on
        # its own core edge, and nothing stands between the two columns
        core = (min(row[0] for row in design.rows), max(row[2] for row in design.rows))
        columns = []
        for analysis, synthesis, edge in (("u_analysis0", "u_synthesis0", "west"),
                                          ("u_analysis1", "u_synthesis1", "east")):
            a, s_ = boxes[analysis], boxes[synthesis]
            if edge == "west":
                on_edge = abs(a[0] - core[0]) <= 1.0 and abs(s_[0] - core[0]) <= 1.0
            else:
                on_edge = abs(a[2] - core[1]) <= 1.0 and abs(s_[2] - core[1]) <= 1.0
            stacked = s_[3] <= a[1]
            columns.append((edge, on_edge and stacked, f"{edge}: {analysis} {a[1]:.0f}..{a[3]:.0f}, "
                            f"{synthesis} {s_[1]:.0f}..{s_[3]:.0f} um"
                            + ("" if on_edge else ", off the core edge")
                            + ("" if stacked else ", not below the analysis SRAM")))
        report.check("SRAM columns", all(ok for _, ok, _ in columns),
                     "; ".join(text for _, _, text in columns))
        order = ("u_analysis0", "u_synthesis0", "u_synthesis1", "u_analysis1")
        turned_top = max(boxes[role][3] for role in order)
        gap = boxes["u_gain"][1] - turned_top
        report.check("gains SRAM along the north edge", gap >= GAINS_GAP
                     and boxes["u_gain"][3] >= max(row[3] for row in design.rows) - 1.0,
                     f"{gap:.2f} um below it (target >= {GAINS_GAP:.0f})")
        missing = []
        for role, c in roles.items():
            side = {"west": 0, "south": 1, "east": 2, "north": 3}[faces[role]]
            margins = [HALO] * 4
            margins[side] = PIN_HALO
            halo = raster.paint(raster.empty(), grow(boxes[role], *margins))
            if (halo & placeable).any():
                missing.append(role)
        report.check("SRAM halos", not missing,
                     f"10 um, 20 um on the pin side; placeable area inside: {', '.join(missing) or 'none'}")

    # Pins within the east 280 um of the south edge
    span = (die[2] - LANE_PIN_SPAN, die[2])
    outside = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL"
               and not (pin_edge(pin, die) == "south" and span[0] <= pin["x"] <= span[1])]
    report.check("lane pins", not outside,
                 f"{len(design.pins)} pins, {len(outside)} outside x {span[0]:.1f} .. {span[1]:.1f} "
                 f"on the south edge" + (f" (first: {outside[0]})" if outside else ""))
    supply = [name for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {shape[0] for name in supply for shape in design.pins[name]["shapes"]}
    report.check("supply pins", sorted(supply) == ["VDD", "VSS"] and supply_layers == {"TopMetal1"},
                 f"{', '.join(sorted(supply))} on {', '.join(sorted(supply_layers)) or 'nothing'}")

    # Grid layers, and TopMetal1 tracks left to the top
    grid_layers = sorted({shape[1] for shape in design.special}, key=LAYERS.index)
    report.check("grid layers", set(grid_layers) <= {"Metal1", "Metal5", "TopMetal1"},
                 ", ".join(grid_layers))
    if "TopMetal1" not in layers or ("TopMetal1", "X") not in design.tracks:
        report.check("TopMetal1 tracks", False, "no TopMetal1 rule or tracks")
        return
    wire, spacing = layers["TopMetal1"]
    straps = [shape[2] for shape in design.special if shape[1] == "TopMetal1"]
    positions = np.concatenate([start + step * np.arange(count)
                                for start, count, step in design.tracks[("TopMetal1", "X")]])
    positions = positions[(positions >= die[0]) & (positions <= die[2])]
    blocked = np.zeros(len(positions), dtype=bool)
    for box in straps:
        blocked |= (positions > box[0] - spacing - wire / 2) & (positions < box[2] + spacing + wire / 2)
    free = 1 - blocked.mean()
    report.check("TopMetal1 tracks free", free >= TOP_METAL1_FREE,
                 f"{100 * free:.1f}% of {len(positions)} tracks (target >= {100 * TOP_METAL1_FREE:.0f}%)")


def check_top(design, macros, report):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.figure("die", f"{width:.2f} x {height:.2f}", f" um, ratio {height / width:.3f}")
    report.check("outline near 3:2", DIE_RATIO[0] <= height / width <= DIE_RATIO[1],
                 f"height over width {height / width:.3f} (target 1.5, long side north to south)")

    frontend = [c for c in design.components.values() if c["master"] == "frontend"]
    lanes = {re.sub(r".*(u_lane\d)$", r"\1", name): c
             for name, c in design.components.items() if c["master"] == "lane"}
    if len(frontend) != 1:
        report.check("frontend", False, f"{len(frontend)} frontend instances")
        return
    front = frontend[0]
    front_box = outline(front, macros)
    report.check("frontend place", front["orient"] == "N" and abs(front_box[0] - die[0]) < 1e-3
                 and abs(front_box[1] - die[1]) < 1e-3,
                 f"{front['orient']} at ({front_box[0]:.2f}, {front_box[1]:.2f}), west face on the die edge")

    # Keep-out ring: nothing of ours on the frontend or within 25 um of it
    ring = grow(front_box, KEEP_OUT, KEEP_OUT, KEEP_OUT, KEEP_OUT)
    ring = (max(ring[0], die[0]), max(ring[1], die[1]), ring[2], ring[3])
    intruders = [name for name, c in design.components.items()
                 if c is not front and c["x"] is not None and overlaps(outline(c, macros), ring)]
    report.check("keep-out ring: instances", not intruders,
                 f"{len(intruders)} instances on the frontend or its ring"
                 + (f" (first: {intruders[0]})" if intruders else ""))
    # Straight stubs to the east-face pins stay open on the pin layers
    stubs = {}
    for name, pin in macros_pins(front, front_box).items():
        layer, box = pin
        stubs.setdefault(layer, []).append((box[2], box[1] - 0.5, ring[2], box[3] + 0.5))
    grid = [(net, layer) for net, layer, box in design.special
            if overlaps(box, ring) and net not in ("AVDD", "AVSS")
            and not any(inside(box, (front_box[0], stub[1], ring[2] + 1e3, stub[3]))
                        for stub in stubs.get(layer, []))]
    report.check("keep-out ring: grid", not grid,
                 f"{len(grid)} core supply shapes on the frontend or its ring, stubs aside")
    raster = Raster(die)
    ring_area = raster.paint(raster.paint(raster.empty(), ring), front_box, False)
    placement = raster.empty()
    for kind, soft, box in design.blockages:
        if kind == "placement" and not soft:
            raster.paint(placement, box)
    report.check("keep-out ring: placement blockage", not (ring_area & ~placement).any(),
                 f"{Raster.um2(ring_area & ~placement):.0f} um2 of the ring left open")
    open_layers = []
    for layer in LAYERS:
        covered = raster.empty()
        for kind, soft, box in design.blockages:
            if kind == layer:
                raster.paint(covered, box)
        allowed = raster.empty()
        for box in stubs.get(layer, []):
            raster.paint(allowed, box)
        gap = ring_area & ~covered & ~allowed
        if gap.any():
            open_layers.append(f"{layer} {Raster.um2(gap):.0f} um2")
    report.check("keep-out ring: routing blockages", not open_layers,
                 "every layer blocked, stubs aside" if not open_layers else "open: " + ", ".join(open_layers))

    # Lanes in two rows of two, lanes 0 and 1 to the south
    if sorted(lanes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        report.check("lanes", False, f"lane instances: {', '.join(sorted(lanes)) or 'none'}")
        return
    boxes = {name: outline(c, macros) for name, c in lanes.items()}
    report.check("lane orientation", all(c["orient"] == "N" for c in lanes.values()),
                 ", ".join(f"{name} {c['orient']}" for name, c in sorted(lanes.items())))
    rows_ok = (boxes["u_lane0"][2] <= boxes["u_lane1"][0] and boxes["u_lane2"][2] <= boxes["u_lane3"][0]
               and max(boxes["u_lane0"][3], boxes["u_lane1"][3]) <= min(boxes["u_lane2"][1], boxes["u_lane3"][1]))
    report.check("lane rows", rows_ok, "lanes 0 and 1 south, 2 and 3 north, even lanes west")
    channels = {
        "lane0-lane1": boxes["u_lane1"][0] - boxes["u_lane0"][2],
        "lane2-lane3": boxes["u_lane3"][0] - boxes["u_lane2"][2],
        "south-north rows": min(boxes["u_lane2"][1], boxes["u_lane3"][1]) - max(boxes["u_lane0"][3], boxes["u_lane1"][3]),
    }
    report.check("channels", all(0 <= gap <= MAX_CHANNEL for gap in channels.values()),
                 ", ".join(f"{name} {gap:.2f} um" for name, gap in channels.items())
                 + f" (target <= {MAX_CHANNEL:.0f})")

    # Top logic in its fence
    fenced = [name for name, region in design.groups.items() if region in design.regions]
    if len(fenced) != 1:
        report.check("top-logic region", False, f"{len(fenced)} fenced groups")
    else:
        region = design.regions[design.groups[fenced[0]]]
        region_area = raster.empty()
        for box in region:
            raster.paint(region_area, box)
        free = region_area & ~placement
        members = [c for c in design.components.values() if is_cell(c, macros)
                   and any(inside(outline(c, macros), box) for box in region)]
        others = [c for c in design.components.values() if is_cell(c, macros)
                  and not any(inside(outline(c, macros), box) for box in region)]
        member_area = sum(macros[c["master"]][0] * macros[c["master"]][1] for c in members)
        utilization = member_area / Raster.um2(free) if free.any() else 0.0
        target, band = TOP_UTILIZATION
        report.figure("top-logic region", f"{Raster.um2(free):.0f}", " um2")
        report.figure("cells in it", f"{len(members)} cells, {member_area:.0f}", " um2")
        report.figure("cells outside it", f"{len(others)}")
        report.check("top-logic utilization", abs(utilization - target) <= band,
                     f"{100 * utilization:.1f}% (target {100 * target:.0f} +- {100 * band:.0f})")

    # Pin sides
    wanted = []
    for name, pin in design.pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in ("clk", "rst_n", "pclk", "presetn") or base.startswith(("apb_", "scan_", "test_mode")):
            wanted.append((name, "north"))
        elif base.startswith("dm_"):
            wanted.append((name, "east"))
        elif base in ("AVDD", "AVSS"):
            wanted.append((name, "west"))
    wrong = [name for name, side in wanted if pin_edge(design.pins[name], die) != side]
    stray = sorted(set(design.pins) - {name for name, _ in wanted} - {"VDD", "VSS"})
    report.check("top pins", not wrong and not stray,
                 f"{len(wanted)} pins on their edges, {len(wrong)} misplaced"
                 + (f" (first: {wrong[0]})" if wrong else "") + f", {len(stray)} without a side")
    analog = [name for name in ("AVDD", "AVSS") if name in design.pins]
    on_front = [name for name in analog
                if front_box[1] <= design.pins[name]["y"] <= front_box[3]]
    report.check("frontend supply pins", len(analog) == 2 and on_front == analog,
                 f"{', '.join(analog) or 'none'} on the west edge within the frontend's span")
    power = [layer for net, layer, box in design.special if layer == "TopMetal2" and net not in ("VDD", "VSS")]
    report.check("TopMetal2 power only", not power, f"{len(power)} other shapes on TopMetal2")


FRONTEND_PINS = {}
FRONTEND_WIDTH = {}


def macros_width(component):
    return FRONTEND_WIDTH["frontend"]


def macros_pins(component, box):
    """East-face pins of the frontend as (layer, box) in die coordinates."""
    found = {}
    for name, shapes in FRONTEND_PINS.items():
        for index, (layer, rect) in enumerate(shapes):
            if rect[2] < macros_width(component) - 1e-3:
                continue
            found[f"{name}/{index}"] = (layer, (box[0] + rect[0], box[1] + rect[1],
                                                box[0] + rect[2], box[1] + rect[3]))
    return found


def read_frontend_pins(path):
    text = read_text(path)
    body = re.search(r"^MACRO frontend(.*?)^END frontend", text, re.S | re.M)
    if not body:
        raise Input(f"{path}: no frontend macro")
    FRONTEND_WIDTH["frontend"] = float(re.search(r"SIZE ([\d.]+) BY", body.group(1)).group(1))
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body.group(1), re.S | re.M):
        FRONTEND_PINS[name] = [(layer, tuple(float(v) for v in rect)) for layer, *rect in re.findall(
            r"LAYER (\S+) ;\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin)]


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("lane", "suppressor"):
        print(__doc__)
        return 2
    level, path = sys.argv[1], sys.argv[2]
    macros = {}
    report = Report()
    try:
        layers = read_lef(os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), macros)
        read_lef(os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef"), macros)
        read_lef(os.path.join(PLATFORM, "lef", f"{SRAM}.lef"), macros)
        if level == "suppressor":
            read_lef(os.path.join(ROOT, "build", "lane", "lane.lef"), macros)
            frontend = os.path.join(ROOT, os.environ.get("FRONTEND_VIEWS", "views/frontend"), "frontend.lef")
            read_lef(frontend, macros)
            read_frontend_pins(frontend)
        design = Def(path)
        unknown = sorted({c["master"] for c in design.components.values()} - set(macros))
        if unknown:
            raise Input(f"no LEF for {', '.join(unknown)}")
        print(f"Floorplan check of {level}: {path}")
        common_checks(level, design, macros, report)
        if level == "lane":
            check_lane(design, macros, layers, report)
        else:
            check_top(design, macros, report)
    except Input as error:
        print(f"ERROR  {error}")
        return 2
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
