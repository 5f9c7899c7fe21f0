#!/usr/bin/env python3
"""DRC windows that hold a change"""

import argparse
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_seeds import Grid, SeedError, read_seed  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def say(text):
    print(f"change windows: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the DRC windows that hold a changed net or a taken spare, "
                                                 "and the sign-off runs that drew each.")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--changes", required=True, help="change list, for its taken spares")
    parser.add_argument("--routes", required=True, help="route comparison report, for the nets whose wires moved")
    parser.add_argument("--drawn", action="append", default=[], help="folder of a whole sign-off DRC run")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def read_def(path, nets):
    """Die box, placed cells and the wire points of the named nets, in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    numbers = [float(value) for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).split()
               if re.fullmatch(r"-?\d+", value)]
    die = tuple(value / units for value in numbers)
    cells = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for line in components.splitlines():
        match = COMPONENT.match(line)
        if match:
            cells[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units)
    wires = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";\n"):
        head = statement.strip()
        if not head.startswith("- "):
            continue
        name = head.split()[1].replace("\\", "")
        if name not in nets:
            continue
        segments = []
        for part in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            points = []
            for x_text, y_text in POINT.findall(part):
                x = points[-1][0] if x_text == "*" else int(x_text) / units
                y = points[-1][1] if y_text == "*" else int(y_text) / units
                points.append((x, y))
            segments.append(points)
        wires[name] = segments
    return die, cells, wires


def cells_on(grid, points):
    """Grid cells under a path, stepping along each straight piece."""
    found = set()
    for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / 0.5))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            y = y0 + (y1 - y0) * step / steps
            found.add(grid.cell(x, y)[0])
    return found


def main():
    arguments = parse_arguments()

    # Read the nets whose wires moved and the spares taken
    nets = set()
    with open(arguments.routes) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[0] == "named" and words[2] in ("changed", "new", "removed"):
                nets.add(words[1].replace("\\", ""))
    taken = []
    with open(arguments.changes) as handle:
        for line in handle:
            words = re.sub(r"#.*", "", line).split()
            if words[:1] == ["take"]:
                taken.append(words[1])
    if not nets or not taken:
        say(f"FAIL: {len(nets)} changed nets in {arguments.routes}, {len(taken)} spares in {arguments.changes}")
        return 1

    # Map every wire, old and new, and every taken spare onto the windows
    holders = {}
    die = None
    for path in (arguments.base, arguments.changed):
        die, cells, wires = read_def(path, nets)
        grid = Grid(die)
        for net, segments in wires.items():
            for points in segments:
                for cell in cells_on(grid, points):
                    holders.setdefault(cell, set()).add(net)
    _, cells, _ = read_def(arguments.changed, set())
    for spare in taken:
        if spare not in cells:
            say(f"FAIL: the taken spare {spare} is not in {arguments.changed}")
            return 1
        holders.setdefault(grid.cell(*cells[spare])[0], set()).add(spare)
    say(f"{len(nets)} changed nets and {len(taken)} taken spares lie in {len(holders)} windows")

    # Note which whole runs drew each window
    drawn = {}
    pool = ProcessPoolExecutor(max_workers=4)
    for folder in arguments.drawn:
        try:
            run = read_seed(folder, pool)
        except SeedError as error:
            say(f"FAIL: {error}")
            return 1
        for cell in run["windows"]:
            drawn.setdefault(cell, []).append(os.path.basename(os.path.normpath(folder)))
    lines = [f"# window (column,row), runs that drew it, what it holds; {grid.columns} x {grid.rows} windows"]
    undrawn = []
    for cell in sorted(holders):
        runs = drawn.get(cell, [])
        if not runs:
            undrawn.append(cell)
        lines.append(f"{cell[0]},{cell[1]}  {' '.join(runs) or 'not drawn'}  {' '.join(sorted(holders[cell]))}")
    verdict = "PASS" if arguments.drawn and not undrawn else "FAIL"
    lines.append(f"# {verdict}: {len(holders) - len(undrawn)} of {len(holders)} windows drawn by {len(arguments.drawn)} runs"
                 + (f"; not drawn: {' '.join(f'{c},{r}' for c, r in undrawn)}" if undrawn else ""))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
