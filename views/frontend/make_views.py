#!/usr/bin/env python3
"""Writes the frontend macro's LEF abstract and its Liberty views at three corners."""

import argparse
import pathlib

GENERATOR = "views/frontend/make_views.py"
NAME = "frontend"
WIDTH = 600.0
HEIGHT = 450.0

# Track grid of the kit's technology LEF: Metal3 runs east to west on a
# 0.42 um pitch from y = 0, so every signal pin leaves the east face on its
# own track.
TRACK = 0.42
PIN_SPACING = 6
PIN_DEPTH = 1.0
PIN_WIDTH = 0.26
SUPPLY_DEPTH = 2.0
SUPPLY_HEIGHT = 10.0
ANALOG_DEPTH = 4.0
ANALOG_HEIGHT = 20.0
OBSTRUCTION_GAP = 0.3

# Antenna areas (um2) for the router's check, taken like the kit SRAM's pins
# until the frontend's designers give their own
ANTENNA_GATE_AREA = 0.2
ANTENNA_DIFF_AREA = 0.6

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PIN_LAYER = "Metal3"
ANALOG_LAYER = "TopMetal2"

# Pins south to north along the east face, the clock in the middle of its group
SAMPLE_GROUP = (
    [f"fe_i[{bit}]" for bit in range(12)]
    + [f"fe_channel[{bit}]" for bit in range(3)]
    + ["fe_valid", "clk", "fe_on_time", "fe_burst_start", "fe_burst_end"]
    + [f"fe_q[{bit}]" for bit in range(12)]
)
REGISTER_GROUP = (
    [f"reg_rdata[{bit}]" for bit in range(16)]
    + ["reg_sel", "reg_write"]
    + [f"reg_addr[{bit}]" for bit in range(4)]
    + ["reg_clk"]
    + [f"reg_addr[{bit}]" for bit in range(4, 8)]
    + [f"reg_wdata[{bit}]" for bit in range(16)]
)
SAMPLE_FIRST_TRACK = 240
REGISTER_FIRST_TRACK = 612
SUPPLY_PAIRS_Y = [30.0, 208.0, 410.0]
ANALOG_PINS_Y = {"AVSS": 196.0, "AVDD": 236.0}

BUSES = {
    "fe_i": ("output", 12),
    "fe_q": ("output", 12),
    "fe_channel": ("output", 3),
    "reg_addr": ("input", 8),
    "reg_wdata": ("input", 16),
    "reg_rdata": ("output", 16),
}
SCALARS = {
    "clk": "input",
    "fe_valid": "output",
    "fe_on_time": "output",
    "fe_burst_start": "output",
    "fe_burst_end": "output",
    "reg_clk": "input",
    "reg_sel": "input",
    "reg_write": "input",
}

# Interface figures at the pins (ns, pF). The insertion sits inside the
# sample figures, which count from clk at the pin.
INSERTION = 1.4
SAMPLE_VALID = 3.2
SAMPLE_HELD = 1.5
REGISTER_SETUP = 1.0
REGISTER_HOLD = 0.4
READ_VALID = 4.0
READ_HELD = 1.0
CLOCK_CAPACITANCE = 0.008
INPUT_CAPACITANCE = 0.004
MAX_INPUT_TRANSITION = 0.5
MAX_OUTPUT_CAPACITANCE = 0.1
RATED_LOAD = 0.02
DRIVE_RESISTANCE = 2.0
TRANSITION_AT_ZERO = 0.08
LOADS = [0.001, 0.005, 0.01, 0.02, 0.05, 0.1]

CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.20, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}


def signal_direction(pin):
    base = pin.split("[")[0]
    return BUSES[base][0] if base in BUSES else SCALARS[base]


def signal_pins():
    """(name, x0, y0, x1, y1) of every signal pin."""
    pins = []
    for first, group in ((SAMPLE_FIRST_TRACK, SAMPLE_GROUP), (REGISTER_FIRST_TRACK, REGISTER_GROUP)):
        for index, name in enumerate(group):
            centre = (first + PIN_SPACING * index) * TRACK
            pins.append((name, WIDTH - PIN_DEPTH, centre - PIN_WIDTH / 2, WIDTH, centre + PIN_WIDTH / 2))
    return pins


def supply_pins():
    """(name, use, layer, x0, y0, x1, y1) of every supply pin."""
    pins = []
    for bottom in SUPPLY_PAIRS_Y:
        pins.append(("VDD", "POWER", PIN_LAYER, WIDTH - SUPPLY_DEPTH, bottom, WIDTH, bottom + SUPPLY_HEIGHT))
        top = bottom + SUPPLY_HEIGHT + 4.0
        pins.append(("VSS", "GROUND", PIN_LAYER, WIDTH - SUPPLY_DEPTH, top, WIDTH, top + SUPPLY_HEIGHT))
    for name, bottom in ANALOG_PINS_Y.items():
        use = "POWER" if name == "AVDD" else "GROUND"
        pins.append((name, use, ANALOG_LAYER, 0.0, bottom, ANALOG_DEPTH, bottom + ANALOG_HEIGHT))
    return pins


def face_obstruction(shapes, face_x0, face_x1, west_side):
    """Obstruction rectangles for a strip along one face, cut back around its pins."""
    spans = sorted((y0 - OBSTRUCTION_GAP, y1 + OBSTRUCTION_GAP, x0, x1) for x0, y0, x1, y1 in shapes)
    rectangles = []
    bottom = 0.0
    for low, high, x0, x1 in spans:
        if low > bottom:
            rectangles.append((face_x0, bottom, face_x1, low))
        if west_side and x1 + OBSTRUCTION_GAP < face_x1:
            rectangles.append((x1 + OBSTRUCTION_GAP, low, face_x1, high))
        if not west_side and x0 - OBSTRUCTION_GAP > face_x0:
            rectangles.append((face_x0, low, x0 - OBSTRUCTION_GAP, high))
        bottom = high
    if bottom < HEIGHT:
        rectangles.append((face_x0, bottom, face_x1, HEIGHT))
    return rectangles


def obstructions():
    """{layer: rectangles} covering the macro on every routing layer, apart from the pin shapes."""
    east = [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in signal_pins()]
    east += [(x0, y0, x1, y1) for _, _, layer, x0, y0, x1, y1 in supply_pins() if layer == PIN_LAYER]
    west = [(x0, y0, x1, y1) for _, _, layer, x0, y0, x1, y1 in supply_pins() if layer == ANALOG_LAYER]
    strip = SUPPLY_DEPTH + OBSTRUCTION_GAP
    layers = {layer: [(0.0, 0.0, WIDTH, HEIGHT)] for layer in ROUTING_LAYERS}
    layers[PIN_LAYER] = [(0.0, 0.0, WIDTH - strip, HEIGHT)] + face_obstruction(east, WIDTH - strip, WIDTH, False)
    layers[ANALOG_LAYER] = [(ANALOG_DEPTH + OBSTRUCTION_GAP, 0.0, WIDTH, HEIGHT)]
    layers[ANALOG_LAYER] += face_obstruction(west, 0.0, ANALOG_DEPTH + OBSTRUCTION_GAP, True)
    return layers


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def lef_text():
    lines = [
        f"# Generated by {GENERATOR}; do not edit",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {NAME}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  FOREIGN {NAME} 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, x0, y0, x1, y1 in signal_pins():
        direction = signal_direction(name)
        use = "CLOCK" if name in ("clk", "reg_clk") else "SIGNAL"
        if direction == "input":
            antenna = f"ANTENNAGATEAREA {ANTENNA_GATE_AREA}"
        else:
            antenna = f"ANTENNADIFFAREA {ANTENNA_DIFF_AREA}"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            f"    {antenna} LAYER {PIN_LAYER} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        {rect(x0, y0, x1, y1)}",
            "    END",
            f"  END {name}",
        ]
    supplies = {}
    for name, use, layer, x0, y0, x1, y1 in supply_pins():
        supplies.setdefault((name, use), []).append((layer, x0, y0, x1, y1))
    for (name, use), shapes in supplies.items():
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for layer, x0, y0, x1, y1 in shapes:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect(x0, y0, x1, y1)}", "    END"]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for layer, rectangles in obstructions().items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(*box)}" for box in rectangles]
    lines += ["  END", f"END {NAME}", "", "END LIBRARY", ""]
    return "\n".join(lines)


def values(numbers):
    return ", ".join(f"{number:.4f}" for number in numbers)


def load_table(kind, numbers):
    return [
        f"        {kind} (frontend_load) {{",
        f'          index_1 ("{values(LOADS)}");',
        f'          values ("{values(numbers)}");',
        "        }",
    ]


def output_arcs(related, valid, held):
    """Two arcs from the clock: the latest change bounds setup, the earliest bounds hold.

    OpenSTA takes two arcs that differ only in their tables for one, so each
    carries its own sdf_cond label. No SDF is ever written for this macro.
    """
    late = [valid + DRIVE_RESISTANCE * max(0.0, load - RATED_LOAD) for load in LOADS]
    early = [held] * len(LOADS)
    transition = [TRANSITION_AT_ZERO + DRIVE_RESISTANCE * load for load in LOADS]
    lines = []
    for label, delays in (("latest_change", late), ("earliest_change", early)):
        lines += [
            "      timing () {",
            f'        related_pin : "{related}";',
            "        timing_type : rising_edge;",
            "        timing_sense : non_unate;",
            f'        sdf_cond : "{label}";',
        ]
        for kind in ("cell_rise", "cell_fall"):
            lines += load_table(kind, delays)
        for kind in ("rise_transition", "fall_transition"):
            lines += load_table(kind, transition)
        lines.append("      }")
    return lines


def scalar_check(kind, related, value):
    return [
        "      timing () {",
        f'        related_pin : "{related}";',
        f"        timing_type : {kind};",
        f'        rise_constraint (scalar) {{ values ("{value:.4f}"); }}',
        f'        fall_constraint (scalar) {{ values ("{value:.4f}"); }}',
        "      }",
    ]


def pin_body(name, direction):
    lines = [f"      direction : {direction};"]
    if name in ("clk", "reg_clk"):
        lines += ["      clock : true;", f"      capacitance : {CLOCK_CAPACITANCE:.4f};"]
        lines += [f"      max_transition : {MAX_INPUT_TRANSITION:.4f};"]
    elif direction == "input":
        lines += [f"      capacitance : {INPUT_CAPACITANCE:.4f};", f"      max_transition : {MAX_INPUT_TRANSITION:.4f};"]
    else:
        lines += [f"      max_capacitance : {MAX_OUTPUT_CAPACITANCE:.4f};"]
    lines += ['      related_power_pin : "VDD";', '      related_ground_pin : "VSS";']
    if name == "clk":
        # Internal clock tree of the macro, for clock tree synthesis and latency reports
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            lines += [
                "      timing () {",
                f"        timing_type : {kind};",
                "        timing_sense : positive_unate;",
                f'        cell_rise (scalar) {{ values ("{INSERTION:.4f}"); }}',
                f'        cell_fall (scalar) {{ values ("{INSERTION:.4f}"); }}',
                "      }",
            ]
    base = name.split("[")[0]
    if base.startswith("fe_"):
        lines += output_arcs("clk", SAMPLE_VALID, SAMPLE_HELD)
    elif base == "reg_rdata":
        lines += output_arcs("reg_clk", READ_VALID, READ_HELD)
    elif base.startswith("reg_") and base != "reg_clk":
        lines += scalar_check("setup_rising", "reg_clk", REGISTER_SETUP)
        lines += scalar_check("hold_rising", "reg_clk", REGISTER_HOLD)
    return lines


def liberty_text(corner):
    volts, celsius = CORNERS[corner]
    library = f"{NAME}_{corner}"
    lines = [
        f"/* Generated by {GENERATOR}; do not edit */",
        f"library ({library}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ns\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1uA\";",
        "  leakage_power_unit : \"1nW\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  capacitive_load_unit (1, pf);",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20;",
        "  slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80;",
        "  slew_upper_threshold_pct_fall : 80;",
        "  slew_derate_from_library : 1;",
        "  nom_process : 1;",
        f"  nom_temperature : {celsius:g};",
        f"  nom_voltage : {volts:.2f};",
        f"  operating_conditions ({corner}) {{",
        "    process : 1;",
        f"    temperature : {celsius:g};",
        f"    voltage : {volts:.2f};",
        "  }",
        f"  default_operating_conditions : {corner};",
        f"  voltage_map (VDD, {volts:.2f});",
        "  voltage_map (VSS, 0.00);",
        f"  voltage_map (AVDD, {volts:.2f});",
        "  voltage_map (AVSS, 0.00);",
        "  lu_table_template (frontend_load) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{values(LOADS)}");',
        "  }",
    ]
    for base, (_, width) in BUSES.items():
        lines += [
            f"  type ({base}_bus) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    lines += [
        f"  cell ({NAME}) {{",
        f"    area : {WIDTH * HEIGHT:.1f};",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    interface_timing : true;",
        "    /* The 12 mA that the macro draws from VDD is given to sign-off as",
        "       the macro's power, so it is left out here to avoid counting it twice. */",
    ]
    for name, use in (("VDD", "primary_power"), ("VSS", "primary_ground"), ("AVDD", "primary_power"), ("AVSS", "primary_ground")):
        lines += [f"    pg_pin ({name}) {{", f"      voltage_name : {name};", f"      pg_type : {use};", "    }"]
    for name, direction in SCALARS.items():
        lines += [f"    pin ({name}) {{"] + pin_body(name, direction) + ["    }"]
    for base, (direction, width) in BUSES.items():
        lines += [f"    bus ({base}) {{", f"      bus_type : {base}_bus;", f"      direction : {direction};"]
        lines += [f"    pin ({base}[{width - 1}:0]) {{"] + pin_body(base, direction)[1:] + ["    }", "    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=str(pathlib.Path(__file__).parent))
    folder = pathlib.Path(parser.parse_args().folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{NAME}.lef").write_text(lef_text())
    for corner in CORNERS:
        (folder / f"{NAME}_{corner}.lib").write_text(liberty_text(corner))


if __name__ == "__main__":
    main()
