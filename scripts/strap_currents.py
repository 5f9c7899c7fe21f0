#!/usr/bin/env python3
"""Supply current of each M9 strap"""

import argparse
import csv
import os
import sys
import tomllib

SOURCE_HALF_SIZE_UM = 1.0
TOLERANCE_UM = 1e-6


def say(text):
    print(f"straps: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Give the current that each feed point of the M9 straps delivers, "
                                     "from the segment currents of a sign-off drop run.")
    parser.add_argument("config", help="sign-off configuration whose [power] sources name the feed points")
    parser.add_argument("ir_folder", help="folder with NET.current.csv of a sign-off run")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="drop one feed point's segments from a copy, which must fail the balance")
    return parser.parse_args()


# Read the feed points of each net from the configuration or the files it includes
def read_sources(path):
    with open(path, "rb") as config:
        settings = tomllib.load(config)
    sources = settings.get("power", {}).get("sources", {})
    if not sources:
        included = settings.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            try:
                return read_sources(name)
            except ValueError:
                continue
        raise ValueError(f"{path} and the files it includes have no [power] sources")
    return {net: [(layer, float(x), float(y)) for layer, x, y in points] for net, points in sources.items()}


# Give the index of the feed point whose box holds a node, or None
def source_index(points, layer, x, y):
    for index, (source_layer, source_x, source_y) in enumerate(points):
        if layer == source_layer and abs(x - source_x) <= SOURCE_HALF_SIZE_UM + TOLERANCE_UM \
                and abs(y - source_y) <= SOURCE_HALF_SIZE_UM + TOLERANCE_UM:
            return index
    return None


# Sum the current of every segment that leaves a feed point's box
def strap_currents(path, points, skip_source=None):
    currents = [0.0] * len(points)
    total_rows = 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            total_rows += 1
            if len(row) != 7:
                raise ValueError(f"{path}: cannot read row {total_rows}: {row}")
            first = source_index(points, row[0], float(row[1]), float(row[2]))
            second = source_index(points, row[3], float(row[4]), float(row[5]))
            if (first is None) == (second is None):
                continue
            index = first if first is not None else second
            if index == skip_source:
                continue
            currents[index] += abs(float(row[6]))
    return currents, total_rows


def main():
    arguments = parse_arguments()
    sources = read_sources(arguments.config)
    lines = ["# Current delivered at each M9 feed point, in mA, from the sign-off drop run's segment currents",
             f"# {arguments.ir_folder}"]
    problems = []
    totals = {}
    for net, points in sources.items():
        path = os.path.join(arguments.ir_folder, f"{net}.current.csv")
        if not os.path.exists(path):
            problems.append(f"{path} is missing")
            continue
        say(f"reading {path}")
        currents, rows = strap_currents(path, points, 0 if arguments.self_test else None)
        total = sum(currents)
        totals[net] = total
        lines.append(f"{net} straps {len(points)} total_mA {1000 * total:.2f} mean_mA {1000 * total / len(points):.3f} "
                     f"max_mA {1000 * max(currents):.3f} min_mA {1000 * min(currents):.3f}")
        for (layer, x, y), current in zip(points, currents):
            lines.append(f"{net} {layer} {x:.3f} {y:.3f} {1000 * current:.3f}")
        if min(currents) <= 0.0:
            problems.append(f"{net}: a feed point delivers no current")

    # Judge the balance: both nets carry the same current within 1%
    if len(totals) == 2:
        first, second = totals.values()
        if abs(first - second) > 0.01 * max(first, second):
            problems.append(f"the nets' totals differ: {', '.join(f'{net} {1000 * value:.2f} mA' for net, value in totals.items())}")
    else:
        problems.append("both supply nets are needed")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        if " straps " in line:
            say(line)
    if arguments.self_test:
        if problems:
            say(f"self-test passed: the copy without one feed point failed: {problems[0]}")
            return 0
        say("self-test FAILED: the copy without one feed point passed")
        return 1
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        return 1
    say(f"PASS: report in {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
