#!/usr/bin/env python3
"""Power by group of cells"""

import argparse
import collections
import csv
import re
import sys

# Groups, first match wins: (group, test on instance name and cell name)
GROUPS = [
    ("register files", lambda name, cell: cell.startswith("fakeregfile")),
    ("hold buffers", lambda name, cell: re.fullmatch(r"hold\d+", name) is not None),
    ("clock tree", lambda name, cell: cell.startswith("ICG") or name.startswith("clkbuf")
     or re.match(r"clk_(cfg|core)_delay", name) is not None),
    ("registers", lambda name, cell: re.match(r"(SDF|DFF|DLL)", cell) is not None),
    ("fill and taps", lambda name, cell: re.match(r"(FILLER|TAPCELL|DECAP)", cell) is not None),
    ("logic", lambda name, cell: True),
]
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def say(text):
    print(f"power groups: {text}", flush=True)


def read_groups(path):
    """Sum each group's power in mW, and count its cells."""
    sums = collections.defaultdict(lambda: collections.Counter())
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in ("instance", "cell") + COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise SystemExit(f"power groups: FAIL: {path} has no column {', '.join(missing)}")
        rows = 0
        for row in reader:
            rows += 1
            group = next(group for group, test in GROUPS if test(row["instance"], row["cell"]))
            sums[group]["cells"] += 1
            for column in COLUMNS:
                try:
                    sums[group][column] += float(row[column]) * 1000.0
                except ValueError:
                    raise SystemExit(f"power groups: FAIL: line {rows + 1} of {path} has '{row[column]}' for {column}")
    if rows == 0:
        raise SystemExit(f"power groups: FAIL: {path} lists no instance")
    return sums


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power of each instance into groups of cells.")
    parser.add_argument("tables", nargs="+", help="LABEL=instances.tsv of a sign-off power run")
    parser.add_argument("--report", help="file to write the table to")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.tables:
        label, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"power groups: FAIL: give LABEL=PATH, not {entry}")
        say(f"reading {label} from {path}")
        runs.append((label, read_groups(path)))

    lines = ["# Power at the sign-off power corner by group of cells, in mW", ""]
    header = f"{'group':16s}" + "".join(f" {label + ' cells':>14s} {label + ' mW':>11s} {label + ' leak':>10s}"
                                        for label, _ in runs)
    lines.append(header)
    for group, _ in GROUPS:
        line = f"{group:16s}"
        for _, sums in runs:
            counts = sums.get(group, collections.Counter())
            line += f" {counts['cells']:14d} {counts['total_w']:11.3f} {counts['leakage_w']:10.3f}"
        lines.append(line)
    line = f"{'all':16s}"
    for _, sums in runs:
        line += f" {sum(c['cells'] for c in sums.values()):14d} {sum(c['total_w'] for c in sums.values()):11.3f}" \
                f" {sum(c['leakage_w'] for c in sums.values()):10.3f}"
    lines.append(line)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
        say(f"wrote {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
