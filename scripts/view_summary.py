#!/usr/bin/env python3
"""Hand-off view summary"""

import argparse
import re
import sys

CORE_PERIOD_PS = 888.89
CFG_PERIOD_PS = 2 * CORE_PERIOD_PS
AXI_BUDGET_PS = 800.0
INPUT_BUDGET_PS = 445.0
OUTPUT_BUDGET_PS = 355.0
SHIFT_PERIOD_PS = 10000.0
SHIFT_BUDGET_PS = 2500.0
CFG_SCAN_PORTS = {"scan_in[0]", "scan_out[0]"}
SIGNAL_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_LAYER = "M9"
EDGE_TOLERANCE_UM = 0.2


def say(text):
    print(f"views: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off LEF and Liberty models as the top will.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# Read the outline, the pins with their shapes and the obstruction layers
def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect:
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"\n\s*OBS(.*?)\n\s*END\b", text, re.S)
    obstruction_layers = re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    return (float(size.group(1)), float(size.group(2))), pins, obstruction_layers


# Give the die edge that a shape touches
def edge_of(box, width, height):
    x_low, y_low, x_high, y_high = box
    if x_low <= EDGE_TOLERANCE_UM:
        return "west"
    if x_high >= width - EDGE_TOLERANCE_UM:
        return "east"
    if y_low <= EDGE_TOLERANCE_UM:
        return "south"
    if y_high >= height - EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


# Read each pin's direction and its timing arcs with their largest value
def read_liberty(path):
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
    if not unit or unit.group(1) != "ps":
        raise ValueError(f"{path} does not give time in ps")
    pins = {}
    starts = [match for match in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
            timing_body = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                                            " ".join(re.findall(r'values\(([^;]*)\)', timing_body)))]
            if kind and values:
                arcs.append((related.group(1) if related else match.group(1), kind.group(1), max(values), values[0]))
        pins[match.group(1)] = (direction.group(1) if direction else "unknown", arcs)
    return pins


def main():
    arguments = parse_arguments()
    problems = []
    lines = []

    # Read the LEF
    say(f"reading {arguments.lef}")
    (width, height), lef_pins, obstruction_layers = read_lef(arguments.lef)
    lines.append(f"LEF outline {width:.2f} x {height:.2f} um")
    if abs(width - arguments.width) > 0.005 or abs(height - arguments.height) > 0.005:
        problems.append(f"outline {width} x {height} um is not {arguments.width} x {arguments.height} um")

    # Sort the signal pins by edge and layer
    edges = {}
    layers = set()
    supply_layers = set()
    for name, (use, shapes) in sorted(lef_pins.items()):
        if not shapes:
            problems.append(f"pin {name} has no shape")
            continue
        if use in ("POWER", "GROUND"):
            supply_layers.update(layer for layer, _ in shapes)
            continue
        for layer, box in shapes:
            edge = edge_of(box, width, height)
            edges.setdefault(edge, []).append(name)
            layers.add(layer)
            if edge not in ("west", "east"):
                problems.append(f"pin {name} is on the {edge} edge")
            if layer not in SIGNAL_LAYERS:
                problems.append(f"pin {name} is on {layer}")
    for edge in sorted(edges):
        lines.append(f"LEF signal pins on the {edge} edge: {len(edges[edge])}")
    lines.append(f"LEF signal pin layers: {' '.join(sorted(layers))}")
    lines.append(f"LEF supply pin layers: {' '.join(sorted(supply_layers)) or 'none'}")
    lines.append(f"LEF obstruction layers: {' '.join(obstruction_layers) or 'none'}")
    if supply_layers != {SUPPLY_LAYER}:
        problems.append(f"supply pins on {sorted(supply_layers)}, not on {SUPPLY_LAYER} alone")
    missing_obstructions = sorted({f"M{level}" for level in range(1, 10)} - set(obstruction_layers))
    if missing_obstructions:
        problems.append(f"no obstruction on {' '.join(missing_obstructions)}")
    signal_pins = {name for name, (use, _) in lef_pins.items() if use not in ("POWER", "GROUND")}

    # Read each corner's Liberty model
    for corner_file in arguments.lib:
        corner, path = corner_file.split("=", 1)
        say(f"reading {path} ({corner})")
        lib_pins = read_liberty(path)
        absent = sorted(signal_pins - set(lib_pins))
        extra = sorted(set(lib_pins) - signal_pins)
        if absent:
            problems.append(f"{corner}: ports without a Liberty pin: {' '.join(absent[:5])}")
        if extra:
            problems.append(f"{corner}: Liberty pins without a LEF pin: {' '.join(extra[:5])}")

        # Read the insertion delay of each clock at its sharpest edge
        insertion = {}
        for clock in ("clk_core", "clk_cfg"):
            for _, kind, _, first in lib_pins.get(clock, ("", []))[1]:
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    insertion[(clock, kind[:3])] = first
            if (clock, "min") not in insertion or (clock, "max") not in insertion:
                problems.append(f"{corner}: {clock} has no clock tree path arcs")
                insertion.setdefault((clock, "min"), 0.0)
                insertion.setdefault((clock, "max"), 0.0)
            lines.append(f"{corner} {clock} insertion delay {insertion[(clock, 'min')]:.1f} to "
                         f"{insertion[(clock, 'max')]:.1f} ps")

        # Find the largest setup and clock-to-output value of each port group
        worst = {}
        unrelated = []
        for name, (direction, arcs) in sorted(lib_pins.items()):
            if name in ("clk_core", "clk_cfg"):
                continue
            group = "core"
            if name.startswith("s_axi_") or name == "rst_cfg_n":
                group = "axi"
            elif name.startswith("scan_"):
                group = "scan"
            kinds = [kind for _, kind, _, _ in arcs]
            if direction == "input" and "setup_rising" not in kinds:
                unrelated.append(name)
            for related, kind, value, _ in arcs:
                clock = "clk_cfg" if group == "axi" or name in CFG_SCAN_PORTS else "clk_core"
                if related != clock:
                    problems.append(f"{corner}: {name} has a {kind} arc against {related}, not {clock}")
                if kind in ("setup_rising", "rising_edge"):
                    key = (group, kind)
                    if key not in worst or value > worst[key][0]:
                        worst[key] = (value, name, related)
        for group, kind, external, period in (("core", "setup_rising", INPUT_BUDGET_PS, CORE_PERIOD_PS),
                                              ("core", "rising_edge", OUTPUT_BUDGET_PS, CORE_PERIOD_PS),
                                              ("axi", "setup_rising", AXI_BUDGET_PS, CFG_PERIOD_PS),
                                              ("axi", "rising_edge", AXI_BUDGET_PS, CFG_PERIOD_PS),
                                              ("scan", "setup_rising", SHIFT_BUDGET_PS, SHIFT_PERIOD_PS),
                                              ("scan", "rising_edge", SHIFT_BUDGET_PS, SHIFT_PERIOD_PS)):
            if (group, kind) not in worst:
                problems.append(f"{corner}: no {kind} arc on the {group} ports")
                continue
            # Refer each value to the clock at the lane's registers, as the port budgets are
            value, name, clock = worst[(group, kind)]
            share = period - external
            if kind == "setup_rising":
                label = "setup"
                referred = value + insertion[(clock, "max")]
            else:
                label = "clock to output"
                referred = value - insertion[(clock, "min")]
            lines.append(f"{corner} {group} largest {label} {value:.1f} ps at {name} ({clock}), "
                         f"{referred:.1f} ps from the clock at the registers, inside {share:.1f} ps "
                         f"(period {period:.2f} less {external:.0f} ps outside)")
            if referred > share:
                problems.append(f"{corner}: {label} {referred:.1f} ps at {name} exceeds {share:.1f} ps")
        lines.append(f"{corner} inputs without a setup arc: {' '.join(unrelated) or 'none'}")

    # Write the report and the verdict
    with open(arguments.report, "w") as report:
        report.write("# Hand-off LEF and Liberty as the top reads them (scripts/view_summary.py)\n")
        for line in lines:
            report.write(line + "\n")
        for problem in problems:
            report.write("PROBLEM " + problem + "\n")
    for line in lines:
        say(line)
    for problem in problems:
        say("PROBLEM " + problem)
    if problems:
        say(f"FAIL, {len(problems)} problems")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
