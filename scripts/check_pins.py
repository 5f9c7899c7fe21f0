#!/usr/bin/env python3
"""Signal pins against another level's"""

import argparse
import os
import re
import sys

SUPPLY_USES = {"POWER", "GROUND"}

# Orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


class LayoutError(Exception):
    pass


def say(text):
    print(f"pins: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the signal pins of a layout with those of a reference layout.")
    parser.add_argument("layout", help="DEF of the level under check")
    parser.add_argument("reference", help="DEF of the level whose pins it must keep")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--self-test", action="store_true", help="move one pin in a copy of the layout, which must fail")
    parser.add_argument("--work", default="build/checks/selftest/pins", help="folder for the self-test's copy")
    return parser.parse_args()


def placed_box(rectangle, origin, orientation):
    """Absolute box of a pin shape placed at origin in orientation."""
    if orientation not in ORIENTATIONS:
        raise LayoutError(f"orientation {orientation}")
    a, b, c, d = ORIENTATIONS[orientation]
    x1, y1, x2, y2 = rectangle
    corners = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in ((x1, y1), (x2, y2))]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pin(statement, path):
    """Name, use, direction and placed shapes of one PINS statement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise LayoutError(f"{path}: cannot read pin '{statement[:60]}'")
    pin = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
    ports = []
    shapes = []
    index = 2

    def coordinates(start, count):
        numbers = []
        position = start
        while len(numbers) < count:
            if words[position] in ("(", ")"):
                position += 1
                continue
            numbers.append(int(words[position]))
            position += 1
        while position < len(words) and words[position] == ")":
            position += 1
        return numbers, position

    try:
        while index < len(words):
            word = words[index]
            if word != "+":
                raise LayoutError(f"{path}: pin {pin['name']}: unexpected '{word}'")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                value = words[index + 2]
                if keyword == "DIRECTION":
                    pin["direction"] = value
                elif keyword == "USE":
                    pin["use"] = value
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                if shapes:
                    raise LayoutError(f"{path}: pin {pin['name']}: a port without a placement")
                index += 2
            elif keyword == "LAYER":
                layer = words[index + 2]
                rectangle, index = coordinates(index + 3, 4)
                shapes.append((layer, tuple(rectangle)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                origin, index = coordinates(index + 2, 2)
                orientation = words[index]
                index += 1
                ports.append((shapes, origin, orientation))
                shapes = []
            else:
                raise LayoutError(f"{path}: pin {pin['name']}: cannot read '+ {keyword}'")
    except (IndexError, ValueError):
        raise LayoutError(f"{path}: pin {pin['name']}: cannot read '{statement.strip()[:80]}'")
    if shapes or not ports:
        raise LayoutError(f"{path}: pin {pin['name']} has a shape without a placement")
    for port_shapes, origin, orientation in ports:
        for layer, rectangle in port_shapes:
            pin["shapes"].append((layer, placed_box(rectangle, origin, orientation)))
    return pin


def read_pins(path):
    """Die box and every pin of a DEF's PINS section."""
    if not os.path.exists(path):
        raise LayoutError(f"{path} is missing")
    with open(path) as layout:
        text = layout.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not die or not units:
        raise LayoutError(f"{path} has no DIEAREA or UNITS line")
    if not section:
        raise LayoutError(f"{path} has no PINS section")
    statements = [part for part in section.group(2).split(";") if part.strip()]
    pins = [parse_pin(statement, path) for statement in statements]
    if len(pins) != int(section.group(1)):
        raise LayoutError(f"{path} announces {section.group(1)} pins and lists {len(pins)}")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise LayoutError(f"{path} lists a pin twice")
    return tuple(int(value) for value in die.groups()), int(units.group(1)), {pin["name"]: pin for pin in pins}


def describe(pin, die, units):
    """Layer, edge, centre height and size of each shape of a signal pin, in um."""
    x_low, y_low, x_high, y_high = die
    shapes = []
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        distances = {"west": x1 - x_low, "east": x_high - x2, "south": y1 - y_low, "north": y_high - y2}
        edge = min(distances, key=distances.get)
        if distances[edge] > 0:
            edge = "inside"
        height = f"{(y1 + y2) / 2 / units:.3f}" if edge in ("west", "east") else "-"
        shapes.append({
            "layer": layer,
            "edge": edge,
            "height": height,
            "size": f"{(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f}",
        })
    return {"direction": pin["direction"], "shapes": sorted(shapes, key=lambda shape: sorted(shape.items()))}


def compare(layout_path, reference_path, report_path):
    """Compare every signal pin of the layout with the reference's, print the table,
    and return the status and the names of the differing pins."""
    try:
        say(f"reading {layout_path}")
        die, units, pins = read_pins(layout_path)
        say(f"reading {reference_path}")
        reference_die, reference_units, reference_pins = read_pins(reference_path)
    except LayoutError as error:
        say(f"FAIL: {error}")
        return 1, set()

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    reference_signals = {name: pin for name, pin in reference_pins.items() if pin["use"] not in SUPPLY_USES}
    width = (die[2] - die[0]) / units
    reference_width = (reference_die[2] - reference_die[0]) / reference_units
    height = (die[3] - die[1]) / units
    reference_height = (reference_die[3] - reference_die[1]) / reference_units
    say(f"comparing {len(signals)} signal pins on a die {width:.3f} x {height:.3f} um with "
        f"{len(reference_signals)} on {reference_width:.3f} x {reference_height:.3f} um")

    # Compare pin for pin, on dies of one height
    differences = []
    if abs(height - reference_height) > 1e-9:
        differences.append(("(die)", "height", f"{height:.3f}", f"{reference_height:.3f}"))
    counts = {}
    for name in sorted(set(signals) | set(reference_signals)):
        if name not in signals:
            differences.append((name, "pin", "missing", "present"))
            continue
        if name not in reference_signals:
            differences.append((name, "pin", "present", "missing"))
            continue
        this = describe(signals[name], die, units)
        other = describe(reference_signals[name], reference_die, reference_units)
        edges = "+".join(sorted({shape["edge"] for shape in this["shapes"]}))
        layers = "+".join(sorted({shape["layer"] for shape in this["shapes"]}))
        row = counts.setdefault((edges, layers), [0, 0])
        row[0] += 1
        if this == other:
            continue
        row[1] += 1
        if this["direction"] != other["direction"]:
            differences.append((name, "direction", this["direction"], other["direction"]))
        if len(this["shapes"]) != len(other["shapes"]):
            differences.append((name, "shapes", str(len(this["shapes"])), str(len(other["shapes"]))))
            continue
        for shape, other_shape in zip(this["shapes"], other["shapes"]):
            for field in ("layer", "edge", "height", "size"):
                if shape[field] != other_shape[field]:
                    differences.append((name, field, shape[field], other_shape[field]))

    # Tabulate
    lines = [
        f"Signal pins of {layout_path} against {reference_path}",
        "",
        f"{'Edge':<8} {'Layer':<6} {'Pins':>5} {'Differing':>10}",
    ]
    for (edges, layers), (number, differing) in sorted(counts.items()):
        lines.append(f"{edges:<8} {layers:<6} {number:>5} {differing:>10}")
    lines.append("")
    if differences:
        lines.append(f"{'Pin':<24} {'Field':<10} {'This layout':>16} {'Reference':>16}")
        for name, field, value, other_value in differences:
            lines.append(f"{name:<24} {field:<10} {value:>16} {other_value:>16}")
    else:
        lines.append("Every signal pin has the reference's name, direction, layer, edge, height and size.")
    for line in lines:
        print(line)
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")

    differing = {difference[0] for difference in differences} - {"(die)"}
    if not signals:
        say("FAIL: the layout has no signal pin")
        return 1, differing
    if differences:
        heights = ", and the die heights differ" if any(name == "(die)" for name, *_ in differences) else ""
        say(f"FAIL: {len(differing)} of {len(set(signals) | set(reference_signals))} signal pins differ{heights}")
        return 1, differing
    say(f"PASS: {len(signals)} signal pins as in the reference (die widths {width:.3f} and {reference_width:.3f} um)")
    return 0, differing


def break_copy(path, folder):
    """Move the first west signal pin up by 1 um in a copy of the layout."""
    die, units, pins = read_pins(path)
    victim = None
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in SUPPLY_USES and describe(pin, die, units)["shapes"][0]["edge"] == "west":
            victim = name
            break
    if victim is None:
        raise LayoutError(f"{path} has no west signal pin to move")
    with open(path) as layout:
        text = layout.read()
    pattern = re.compile(r"(^\s*- " + re.escape(victim) + r" \+[^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", re.M | re.S)
    text, moved = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + units), text, count=1)
    if moved != 1:
        raise LayoutError(f"the self-test could not move {victim}")
    os.makedirs(folder, exist_ok=True)
    copy_path = os.path.join(folder, "pins_moved.def")
    with open(copy_path, "w") as copy:
        copy.write(text)
    say(f"self-test: {victim} moved up 1 um in {copy_path}")
    return copy_path, victim


def main():
    arguments = parse_arguments()
    if not arguments.self_test:
        return compare(arguments.layout, arguments.reference, arguments.report)[0]
    try:
        copy_path, victim = break_copy(arguments.layout, arguments.work)
    except LayoutError as error:
        say(f"self-test FAILED: {error}")
        return 1
    status, differing = compare(copy_path, arguments.reference, os.path.join(arguments.work, "pins.txt"))
    if status != 0 and victim in differing:
        say(f"self-test passed: the layout with {victim} moved failed on it")
        return 0
    if status != 0:
        say(f"self-test FAILED: the comparison failed, but not on {victim}")
        return 1
    say(f"self-test FAILED: the layout with {victim} moved passed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
