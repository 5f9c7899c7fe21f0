#!/usr/bin/env python3
"""DRC windows over seeds"""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")
WINDOW_UM = 10.0

# A window's shapes include whole cells and wires that cross its edge, so its
# extent is taken between these quantiles of the shape edges, not at the extremes.
EDGE_QUANTILE = 0.002

# A window whose centre lies farther than this from its cell's centre, in cell
# pitches, cannot be named safely
CENTRE_TOLERANCE = 0.3

MAP_SYMBOLS = "0123456789abcdefghijklmnopqrstuvwxyz"


class SeedError(Exception):
    pass


def say(text):
    print(f"drc-seeds: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Table the DRC windows that each seed's sign-off run checked.")
    parser.add_argument("folders", nargs="*", help="output folder of one seed's run each, named seedN")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--jobs", type=int, default=4, help="processes that read the window layouts")
    parser.add_argument("--self-test", metavar="FOLDER", help="break copies of this passing folder, each of which must fail")
    parser.add_argument("--work", default="build/checks/selftest/drc_seeds", help="folder for the self-test's copies")
    return parser.parse_args()


def seed_label(folder):
    name = os.path.basename(os.path.normpath(folder))
    return name[len("seed"):] if name.startswith("seed") and len(name) > len("seed") else name


def read_die(folder):
    """Die box in um from the DEF that the run exported."""
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        raise SeedError(f"{path} is missing")
    units = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if units is None or len(numbers) != 4:
                    raise SeedError(f"{path}: cannot read '{line.strip()}'")
                return tuple(number / units for number in numbers)
            if words[:1] == ["COMPONENTS"]:
                break
    raise SeedError(f"{path} has no DIEAREA")


def read_run(folder):
    """Verdict, window count and layout hash of one seed's run."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise SeedError(f"{path} is missing")
    with open(path) as source:
        report = json.load(source)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise SeedError(f"{path} has no drc check")
    status = drc.get("status", "missing")
    failing = [item.get("name", "?") for item in drc.get("items", []) if item.get("status") != "pass"]
    sample = None
    for note in drc.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            sample = (int(match.group(1)), int(match.group(2)))
    if sample is None:
        raise SeedError(f"{path} does not say how many windows the deck ran on")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")}
    if not layouts:
        raise SeedError(f"{path} names no GDS among its inputs")
    return {"status": status, "failing": failing, "checked": sample[0], "die_windows": sample[1],
            "layout": tuple(sorted(layouts.items())), "seconds": drc.get("seconds")}


def window_files(folder, expected):
    """Window layouts that the deck ran on, numbered from 0."""
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise SeedError(f"{drc} is missing")
    numbers = sorted(int(match.group(1)) for match in map(WINDOW_FILE.match, os.listdir(drc)) if match)
    if numbers != list(range(expected)):
        raise SeedError(f"{drc} holds {len(numbers)} window layouts, and the run says the deck ran on {expected}")
    return [os.path.join(drc, f"window{number}.gds") for number in numbers]


def window_centre(path):
    """Centre of one window layout, in um."""
    import klayout.db as database

    layout = database.Layout()
    layout.read(path)
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for layer in layout.layer_indexes():
        region = database.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = False
        for polygon in region.each():
            box = polygon.bbox()
            lefts.append(box.left)
            rights.append(box.right)
            bottoms.append(box.bottom)
            tops.append(box.top)
    if not lefts:
        raise SeedError(f"{path} holds no shapes")
    for edges in (lefts, rights, bottoms, tops):
        edges.sort()
    low = int(EDGE_QUANTILE * (len(lefts) - 1))
    high = len(lefts) - 1 - low
    x = (rights[low] + lefts[high]) / 2 * layout.dbu
    y = (tops[low] + bottoms[high]) / 2 * layout.dbu
    return path, x, y


class Grid:
    """The die's 10 um windows as columns and rows."""

    def __init__(self, die):
        self.x0, self.y0, x1, y1 = die
        self.width = x1 - self.x0
        self.height = y1 - self.y0
        self.columns = math.ceil(self.width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / WINDOW_UM - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows

    def cell(self, x, y):
        """Column and row whose cell holds a centre, and its distance from the cell's centre."""
        column = min(max(int((x - self.x0) // self.pitch_x), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.pitch_y), 0), self.rows - 1)
        offset_x = (x - self.x0) / self.pitch_x - column - 0.5
        offset_y = (y - self.y0) / self.pitch_y - row - 0.5
        return (column, row), max(abs(offset_x), abs(offset_y))

    def all_cells(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows)}


def read_seed(folder, pool):
    """Everything the table needs from one seed's folder."""
    run = read_run(folder)
    grid = Grid(read_die(folder))
    if grid.columns * grid.rows != run["die_windows"]:
        raise SeedError(f"{folder}: a grid of {grid.columns} x {grid.rows} windows does not give the run's "
                        f"{run['die_windows']} windows")
    files = window_files(folder, run["checked"])
    windows = set()
    for path, x, y in pool.map(window_centre, files):
        cell, offset = grid.cell(x, y)
        if offset > CENTRE_TOLERANCE:
            raise SeedError(f"{path}: centre ({x:.3f}, {y:.3f}) um lies between grid cells")
        if cell in windows:
            raise SeedError(f"{path}: column {cell[0]} row {cell[1]} was drawn twice")
        windows.add(cell)
    run.update(grid=grid, windows=windows)
    return run


def row_lines(grid, cells, indent):
    """Columns of each row that holds one of the cells."""
    lines = []
    for row in range(grid.rows):
        columns = sorted(column for column, cell_row in cells if cell_row == row)
        if columns:
            low = grid.y0 + row * grid.pitch_y
            lines.append(f"{indent}row {row} ({low:.1f}-{low + grid.pitch_y:.1f} um): columns "
                         + " ".join(str(column) for column in columns))
    return lines


def write_table(seeds, problems, report_path):
    """Print the table and the windows never checked, and write them to the report."""
    lines = ["DRC windows over seeds", ""]
    readable = [(label, run) for label, run in seeds if run is not None]
    grid = readable[0][1]["grid"] if readable else None
    if grid is not None:
        lines.append(f"The die is {grid.width:.3f} x {grid.height:.3f} um, {grid.columns} columns by {grid.rows} rows, "
                     f"{grid.columns * grid.rows} windows.")
        lines.append(f"A window is named by the grid cell ({grid.pitch_x:.3f} x {grid.pitch_y:.3f} um) that holds its centre.")
        lines.append("Column 0 is at the west edge and row 0 at the south edge.")
        lines.append("")

    # Tabulate each seed and the running union
    header = f"{'seed':<8} {'verdict':<8} {'checked':>7} {'new':>5} {'union':>6} {'union %':>8} {'seconds':>8}"
    lines += [header, "-" * len(header)]
    union = set()
    first_seed = {}
    for order, (label, run) in enumerate(seeds):
        if run is None:
            lines.append(f"{label:<8} {'unread':<8}")
            continue
        new = run["windows"] - union
        union |= run["windows"]
        for cell in new:
            first_seed[cell] = order
        seconds = f"{run['seconds']:.0f}" if run["seconds"] is not None else "-"
        share = 100.0 * len(union) / (grid.columns * grid.rows)
        lines.append(f"{label:<8} {run['status']:<8} {len(run['windows']):>7} {len(new):>5} {len(union):>6} "
                     f"{share:>8.1f} {seconds:>8}")
    lines.append("")

    # List the windows of each seed
    if grid is not None:
        lines.append("Windows of each seed")
        for label, run in readable:
            lines.append(f"  seed {label}")
            lines += row_lines(grid, run["windows"], "    ")
        lines.append("")

        # Draw the die, north at the top, with the seed that first checked each window
        lines.append("First seed to check each window ('.' for none)")
        for row in reversed(range(grid.rows)):
            marks = "".join(MAP_SYMBOLS[first_seed[(column, row)] % len(MAP_SYMBOLS)] if (column, row) in first_seed
                            else "." for column in range(grid.columns))
            lines.append(f"  row {row} {marks}")
        lines.append("  " + ", ".join(f"{MAP_SYMBOLS[order % len(MAP_SYMBOLS)]} = seed {label}"
                                      for order, (label, run) in enumerate(seeds) if run is not None))
        lines.append("")

        never = grid.all_cells() - union
        lines.append(f"Windows never checked: {len(never)} of {grid.columns * grid.rows}")
        lines += row_lines(grid, never, "  ")
        lines.append("")

    # Judge the seeds
    for label, run in readable:
        if run["status"] != "pass":
            problems.append(f"seed {label}: drc verdict {run['status']}, failing items: "
                            + (", ".join(run["failing"]) or "none named"))
    layouts = {run["layout"] for label, run in readable}
    if len(layouts) > 1:
        problems.append("the seeds judged different layouts, so their windows do not add up")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    verdict = "FAIL" if problems or not seeds else "PASS"
    lines.append(f"{verdict}: {len(readable)} of {len(seeds)} seeds read, "
                 f"{len(union)} windows checked in all" + (f" of {grid.columns * grid.rows}" if grid else ""))

    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if report_path:
        folder = os.path.dirname(report_path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(report_path, "w") as report:
            report.write(text)
        say(f"report written to {report_path}")
    return 0 if verdict == "PASS" else 1


def check(folders, report_path, jobs):
    """Read every seed's folder and table them."""
    if not folders:
        say("FAIL: no seed folders given")
        return 1
    seeds = []
    problems = []
    with ProcessPoolExecutor(max_workers=max(1, min(jobs, 4))) as pool:
        for folder in folders:
            label = seed_label(folder)
            say(f"reading seed {label} in {folder}")
            try:
                run = read_seed(folder, pool)
            except (SeedError, OSError, ValueError, RuntimeError) as error:
                problems.append(f"seed {label}: {error}")
                say(f"seed {label} cannot be read: {error}")
                run = None
            else:
                say(f"seed {label}: drc {run['status']}, {len(run['windows'])} windows")
            seeds.append((label, run))
    return write_table(seeds, problems, report_path)


def copy_folder(source, target, report=True, windows=True):
    """Copy a seed's folder, linking its large files."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(os.path.join(target, "drc"))
    os.symlink(os.path.abspath(os.path.join(source, "layout")), os.path.join(target, "layout"))
    if report:
        shutil.copy(os.path.join(source, "report.json"), os.path.join(target, "report.json"))
    if windows:
        for name in os.listdir(os.path.join(source, "drc")):
            if WINDOW_FILE.match(name):
                os.symlink(os.path.abspath(os.path.join(source, "drc", name)), os.path.join(target, "drc", name))
    return target


def edit_report(folder, change):
    path = os.path.join(folder, "report.json")
    with open(path) as source:
        report = json.load(source)
    change(report)
    with open(path, "w") as target:
        json.dump(report, target, indent=1)


def fail_deck(report):
    drc = report["checks"]["drc"]
    drc["status"] = "fail"
    for item in drc["items"]:
        if item["name"] == "deck":
            item["status"] = "fail"


def add_window(report):
    notes = report["checks"]["drc"]["notes"]
    for index, note in enumerate(notes):
        notes[index] = WINDOW_NOTE.sub(lambda match: f"the deck ran on {int(match.group(1)) + 1} of the die's "
                                       f"{match.group(2)} windows", note)


def other_layout(report):
    for name in report["inputs"]:
        if name.endswith(".gds"):
            report["inputs"][name] = "0" * 64


def self_test(folder, work, jobs):
    """Run the table on the folder, which must pass, and on broken copies, which must fail."""
    script = os.path.abspath(__file__)
    os.makedirs(work, exist_ok=True)

    def run(name, folders):
        say(f"self-test: {name}")
        command = [sys.executable, script, *folders, "--jobs", str(jobs),
                   "--report", os.path.join(work, f"{name}.txt")]
        return subprocess.run(command).returncode

    # Build the broken copies
    failing = os.path.join(work, "seedfail")
    copy_folder(folder, failing)
    edit_report(failing, fail_deck)
    no_report = copy_folder(folder, os.path.join(work, "seednoreport"), report=False)
    no_windows = copy_folder(folder, os.path.join(work, "seednowindows"), windows=False)
    short = os.path.join(work, "seedshort")
    copy_folder(folder, short)
    edit_report(short, add_window)
    moved = os.path.join(work, "seedmoved")
    copy_folder(folder, moved)
    edit_report(moved, other_layout)

    # Run the good folder and each copy beside it
    if run("reference", [folder]) != 0:
        say(f"self-test FAILED: {folder} does not pass, so the copies prove nothing")
        return 1
    cases = [("a failing drc verdict", failing), ("no report.json", no_report),
             ("no window layouts", no_windows), ("one window fewer than the run names", short),
             ("another layout's hash", moved)]
    passed = []
    for description, copy in cases:
        status = run(os.path.basename(copy), [folder, copy])
        say(f"self-test: {description}: exit status {status}")
        if status == 0:
            passed.append(description)
    if passed:
        say("self-test FAILED: the table passed with " + ", ".join(passed))
        return 1
    say(f"self-test passed: all {len(cases)} broken copies failed")
    return 0


def main():
    arguments = parse_arguments()
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        say("FAIL: the klayout Python module is missing, so no window can be read")
        return 1
    if arguments.self_test:
        if not os.path.isdir(arguments.self_test):
            say(f"FAIL: {arguments.self_test} is missing")
            return 1
        return self_test(arguments.self_test, arguments.work, arguments.jobs)
    return check(arguments.folders, arguments.report, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
