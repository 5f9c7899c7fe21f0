#!/usr/bin/env python3
"""Slack of the changed D pins before and after a change"""

import argparse
import os
import sys

READINGS = (("base_slow", "setup before"), ("fix_slow", "setup after"),
            ("base_fast", "hold before"), ("fix_fast", "hold after"))


def read_table(path):
    values = {}
    order = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, slack = line.rstrip("\n").split("\t")
            values[pin] = float(slack)
            order.append(pin)
    return order, values


def main():
    parser = argparse.ArgumentParser(description="Table the slack of the changed D pins before and after a change.")
    parser.add_argument("folder", help="folder with base_slow, fix_slow, base_fast and fix_fast readings")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the four readings, which must name the same pins
    tables = {}
    order = None
    for name, _ in READINGS:
        path = os.path.join(arguments.folder, name, "slack.tsv")
        if not os.path.exists(path):
            print(f"slack table: FAIL: {path} is missing", flush=True)
            return 1
        pins, values = read_table(path)
        if order is None:
            order = pins
        if pins != order or not pins:
            print(f"slack table: FAIL: {path} names other pins than the first reading", flush=True)
            return 1
        tables[name] = values

    # Write one row per pin, in ps
    lines = ["# pin, setup slack at SS before and after, hold slack at FF before and after, in ps"]
    for pin in order:
        row = "  ".join(f"{tables[name][pin]:8.1f}" for name, _ in READINGS)
        lines.append(f"{pin.replace(chr(92), ''):40s}{row}")
    for name, label in READINGS:
        lines.append(f"# worst {label}: {min(tables[name].values()):.1f} ps")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
