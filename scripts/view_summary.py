#!/usr/bin/env python3
"""Hand-off view summary"""

import argparse
import bisect
import re
import sys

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
    parser.add_argument("--ports", action="append", required=True,
                        help="CORNER=FILE, the clock arrival at each port's own registers")
    parser.add_argument("--core-period-ps", type=float, required=True, help="clk_core period; clk_cfg has twice it")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--load-ff", type=float, required=True,
                        help="external load on every port, beyond the model's own pin capacitance")
    parser.add_argument("--clock-transition-ps", type=float, required=True, help="transition at the clock ports")
    parser.add_argument("--input-transition-ps", action="append", required=True,
                        help="transition at the data input ports, as CORNER=VALUE or one VALUE for every corner")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    arguments.input_transitions = {}
    for entry in arguments.input_transition_ps:
        corner, _, value = entry.rpartition("=")
        try:
            arguments.input_transitions[corner or "*"] = float(value)
        except ValueError:
            parser.error(f"--input-transition-ps {entry} is not CORNER=VALUE or VALUE")
    return arguments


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


# Split Liberty text into comments, strings, punctuation and words
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


# Parse Liberty text into nested groups with their simple and complex attributes
def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\"]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            arguments = [argument.strip('"') for argument in tokens[position + 2:end] if argument != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[token] = arguments
        else:
            raise ValueError(f"unexpected Liberty token {token!r} before {following!r}")
    if len(stack) != 1:
        raise ValueError("Liberty groups are not closed")
    return root


# Turn comma-separated number strings into floats
def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise ValueError(f"table template {name} is not defined")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
            if index is None:
                raise ValueError(f"table template {name} has no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(index))
        rows = [numbers([row]) for row in group.complex.get("values", [])]
        if not self.axes:
            self.values = rows[0][0]
        elif len(self.axes) == 1:
            self.values = [value for row in rows for value in row]
        elif len(self.axes) == 2:
            self.values = rows
        else:
            raise ValueError(f"table template {name} has three axes")
        self.largest = max(numbers(group.complex.get("values", [])))
        self.check_shape(self.values, self.axes, name)

    def check_shape(self, values, axes, name):
        if not axes:
            return
        if not isinstance(values, list) or len(values) != len(axes[0]):
            raise ValueError(f"a table on template {name} does not match its index sizes")
        for entry in values:
            self.check_shape(entry, axes[1:], name)

    # Give the value at the named conditions, linear between entries and beyond the edges
    def value_at(self, conditions):
        missing = [variable for variable in self.variables if variable not in conditions]
        if missing:
            raise ValueError(f"no condition given for the table variable {missing[0]}")
        return interpolate(self.axes, self.values, [conditions[variable] for variable in self.variables])


# Interpolate along each axis in turn, from the two entries around the point or the two at the nearest edge
def interpolate(axes, values, point):
    if not axes:
        return values
    axis = axes[0]
    if len(axis) == 1:
        return interpolate(axes[1:], values[0], point[1:])
    low = min(max(bisect.bisect_right(axis, point[0]) - 1, 0), len(axis) - 2)
    fraction = (point[0] - axis[low]) / (axis[low + 1] - axis[low])
    below = interpolate(axes[1:], values[low], point[1:])
    above = interpolate(axes[1:], values[low + 1], point[1:])
    return below + fraction * (above - below)


class Arc:
    def __init__(self, related, kind, early, tables):
        self.related = related
        self.kind = kind
        self.early = early
        self.tables = tables


class Pin:
    def __init__(self, direction, capacitance, is_clock, arcs):
        self.direction = direction
        self.capacitance = capacitance
        self.is_clock = is_clock
        self.arcs = arcs


# Read each pin's direction, capacitance and timing arcs with their tables
#
# The model keeps its early times in the timing groups that carry an sdf_cond,
# so those groups are marked and left out of the setup and output checks.
def read_liberty(path):
    library = parse_liberty(open(path).read()).groups("library")
    if len(library) != 1:
        raise ValueError(f"{path} does not hold one library")
    library = library[0]
    if library.attributes.get("time_unit") != "1ps":
        raise ValueError(f"{path} does not give time in ps")
    unit = library.complex.get("capacitive_load_unit", [])
    if [value.strip().lower() for value in unit] != ["1", "ff"]:
        raise ValueError(f"{path} does not give capacitance in fF")
    templates = {group.arguments[0]: group for group in library.groups("lu_table_template")}
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} does not hold one cell")
    pin_groups = []
    pending = list(cells[0].children)
    while pending:
        group = pending.pop(0)
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind == "bus":
            pending.extend(group.children)
    pins = {}
    for group in pin_groups:
        name = group.arguments[0]
        arcs = []
        for timing in group.groups("timing"):
            kind = timing.attributes.get("timing_type")
            tables = {table.kind: Table(table, templates) for table in timing.children
                      if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            if kind and tables:
                arcs.append(Arc(timing.attributes.get("related_pin", name), kind,
                                "sdf_cond" in timing.attributes, tables))
        pins[name] = Pin(group.attributes.get("direction", "unknown"),
                         float(group.attributes.get("capacitance", "0")),
                         group.attributes.get("clock") == "true", arcs)
    return pins


# Give the conditions of an arc to a pin: transitions at both ends and the output load
def arc_conditions(pin, arc, lib_pins, clock_transition, input_transition, load):
    def transition(name):
        clocked = name in lib_pins and lib_pins[name].is_clock
        return clock_transition if clocked else input_transition

    return {"input_net_transition": transition(arc.related),
            "related_pin_transition": transition(arc.related),
            "constrained_pin_transition": transition(pin),
            "total_output_net_capacitance": lib_pins[pin].capacitance + load}


# Give an arc's worst value over its rise and fall tables at the conditions, and its largest table entry
def arc_value(pin, arc, lib_pins, clock_transition, input_transition, load):
    conditions = arc_conditions(pin, arc, lib_pins, clock_transition, input_transition, load)
    names = ("rise_constraint", "fall_constraint") if arc.kind.startswith("setup") else ("cell_rise", "cell_fall")
    tables = [arc.tables[name] for name in names if name in arc.tables]
    if not tables:
        raise ValueError(f"{pin} has a {arc.kind} arc without {' or '.join(names)}")
    return max(table.value_at(conditions) for table in tables), max(table.largest for table in tables)


# Read the clock arrival at each port's own registers: {port: {clock: (count, mean, least, most)}}
def read_port_clocks(path):
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "clock", "registers", "mean_ps", "least_ps", "most_ps"]:
            raise ValueError(f"{path} is not a table of port clock arrivals")
        for line in table:
            port, clock, count, mean, least, most = line.split()
            rows.setdefault(port, {})[clock] = (int(count), float(mean), float(least), float(most))
    return rows


def main():
    arguments = parse_arguments()
    problems = []
    lines = []
    core_period = arguments.core_period_ps
    cfg_period = 2 * core_period
    port_tables = dict(corner_file.split("=", 1) for corner_file in arguments.ports)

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
    clock_transition = arguments.clock_transition_ps
    load = arguments.load_ff
    for corner_file in arguments.lib:
        corner, path = corner_file.split("=", 1)
        input_transition = arguments.input_transitions.get(corner, arguments.input_transitions.get("*"))
        if input_transition is None:
            problems.append(f"{corner}: no input transition given")
            continue
        say(f"reading {path} ({corner})")
        lib_pins = read_liberty(path)
        if corner not in port_tables:
            problems.append(f"{corner}: no table of the clock at the port registers")
            port_clocks = {}
        else:
            say(f"reading {port_tables[corner]} ({corner})")
            port_clocks = read_port_clocks(port_tables[corner])
        absent = sorted(signal_pins - set(lib_pins))
        extra = sorted(set(lib_pins) - signal_pins)
        if absent:
            problems.append(f"{corner}: ports without a Liberty pin: {' '.join(absent[:5])}")
        if extra:
            problems.append(f"{corner}: Liberty pins without a LEF pin: {' '.join(extra[:5])}")
        lines.append(f"{corner} conditions: clock transition {clock_transition:.1f} ps at the clock ports, "
                     f"data transition {input_transition:.1f} ps at the input ports, {load:.1f} fF on every "
                     f"output beyond the model's own pin capacitance")

        # Read the insertion delay of each clock's rising edge at the clock transition
        #
        # The port register table is timed with a sharp edge at the clock port, so
        # its arrivals are moved by the change in insertion delay from a sharp edge
        # to the clock transition, as the model's clock tree arcs give it.
        insertion = {}
        shift = {}
        for clock in ("clk_core", "clk_cfg"):
            for arc in lib_pins[clock].arcs if clock in lib_pins else []:
                if arc.kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc.tables:
                    table = arc.tables["cell_rise"]
                    insertion[(clock, arc.kind[:3])] = table.value_at({"input_net_transition": clock_transition})
                    shift[(clock, arc.kind[:3])] = (insertion[(clock, arc.kind[:3])]
                                                    - table.value_at({"input_net_transition": 0.0}))
            if (clock, "min") not in insertion or (clock, "max") not in insertion:
                problems.append(f"{corner}: {clock} has no clock tree path arcs")
                for end in ("min", "max"):
                    insertion.setdefault((clock, end), 0.0)
                    shift.setdefault((clock, end), 0.0)
            lines.append(f"{corner} {clock} insertion delay {insertion[(clock, 'min')]:.1f} to "
                         f"{insertion[(clock, 'max')]:.1f} ps, {shift[(clock, 'min')]:.1f} and "
                         f"{shift[(clock, 'max')]:.1f} ps later than from a sharp edge")

        # Find each port group's largest setup and clock-to-output value, in the model and from its own registers
        #
        # Clock to output is counted from the earliest clock at the launching
        # registers, and setup to the latest at the capturing ones, so that a port
        # with several registers is never read better than its worst path.
        largest = {}
        worst = {}
        table_largest = {}
        unrelated = []
        unregistered = []
        for name, pin in sorted(lib_pins.items()):
            if name in ("clk_core", "clk_cfg"):
                continue
            group = "core"
            if name.startswith("s_axi_") or name == "rst_cfg_n":
                group = "axi"
            elif name.startswith("scan_"):
                group = "scan"
            kinds = [arc.kind for arc in pin.arcs]
            if pin.direction == "input" and "setup_rising" not in kinds:
                unrelated.append(name)
            for arc in pin.arcs:
                related, kind = arc.related, arc.kind
                clock = "clk_cfg" if group == "axi" or name in CFG_SCAN_PORTS else "clk_core"
                if related != clock:
                    problems.append(f"{corner}: {name} has a {kind} arc against {related}, not {clock}")
                if kind not in ("setup_rising", "rising_edge") or arc.early:
                    continue
                value, entry = arc_value(name, arc, lib_pins, clock_transition, input_transition, load)
                key = (group, kind)
                if key not in largest or value > largest[key][0]:
                    largest[key] = (value, name, related)
                if key not in table_largest or entry > table_largest[key][0]:
                    table_largest[key] = (entry, name)
                if related not in port_clocks.get(name, {}):
                    if name not in unregistered:
                        unregistered.append(name)
                    continue
                _, _, least, most = port_clocks[name][related]
                if kind == "setup_rising":
                    arrival = most + shift[(related, "max")]
                    referred = value + arrival
                else:
                    arrival = least + shift[(related, "min")]
                    referred = value - arrival
                if key not in worst or referred > worst[key][0]:
                    worst[key] = (referred, arrival, value, name, related)
        if unregistered:
            problems.append(f"{corner}: ports with arcs but no register on their clock in the table "
                            f"({len(unregistered)}): {' '.join(unregistered[:5])}")
        for group, kind, external, period in (("core", "setup_rising", INPUT_BUDGET_PS, core_period),
                                              ("core", "rising_edge", OUTPUT_BUDGET_PS, core_period),
                                              ("axi", "setup_rising", AXI_BUDGET_PS, cfg_period),
                                              ("axi", "rising_edge", AXI_BUDGET_PS, cfg_period),
                                              ("scan", "setup_rising", SHIFT_BUDGET_PS, SHIFT_PERIOD_PS),
                                              ("scan", "rising_edge", SHIFT_BUDGET_PS, SHIFT_PERIOD_PS)):
            if (group, kind) not in largest:
                problems.append(f"{corner}: no {kind} arc on the {group} ports")
                continue
            label = "setup" if kind == "setup_rising" else "clock to output"
            share = period - external

            # Give the largest model value against the model's insertion delay, for reference
            value, name, clock = largest[(group, kind)]
            if kind == "setup_rising":
                edge, insertion_value = "largest", insertion[(clock, "max")]
                insertion_referred = value + insertion_value
            else:
                edge, insertion_value = "least", insertion[(clock, "min")]
                insertion_referred = value - insertion_value
            lines.append(f"{corner} {group} largest {label} in the model {value:.1f} ps at {name} ({clock}), "
                         f"{insertion_referred:.1f} ps from the model's {edge} insertion delay "
                         f"({insertion_value:.1f} ps)")
            entry, entry_name = table_largest[(group, kind)]
            lines.append(f"{corner} {group} largest {label} entry in any table {entry:.1f} ps at {entry_name}, "
                         f"not judged")

            # Judge the port that is worst from the clock at its own registers
            if (group, kind) not in worst:
                problems.append(f"{corner}: no {group} port with a {kind} arc has its registers in the table")
                continue
            referred, arrival, value, name, clock = worst[(group, kind)]
            lines.append(f"{corner} {group} largest {label} {value:.1f} ps at {name} ({clock}), "
                         f"{referred:.1f} ps from the clock at its own port registers ({arrival:.1f} ps), "
                         f"inside {share:.1f} ps (period {period:.2f} less {external:.0f} ps outside)")
            if referred > share:
                problems.append(f"{corner}: {label} {referred:.1f} ps at {name} from the clock at its own port "
                                f"registers exceeds {share:.1f} ps")
        lines.append(f"{corner} inputs without a setup arc: {' '.join(unrelated) or 'none'}")

    # Write the report and the verdict
    with open(arguments.report, "w") as report:
        report.write("# Hand-off LEF and Liberty as the top reads them (scripts/view_summary.py)\n")
        report.write("# Clock to output counts from the earliest clock at the port's launching registers, "
                     "setup from the latest at its capturing registers\n")
        report.write("# Each arc is read at the conditions below, linear between table entries and beyond the "
                     "table's edges\n")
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
