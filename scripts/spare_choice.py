#!/usr/bin/env python3
"""Nearest free spares to the registers of a change"""

import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def say(text):
    print(f"spare choice: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="List the free spares of one kind nearest to each register.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("spares", help="spare plan, reports/spares.tsv")
    parser.add_argument("--kind", default="NOR2x2", help="spare cell kind")
    parser.add_argument("--register", action="append", required=True, help="register instance name as in the DEF")
    parser.add_argument("--count", type=int, default=3, help="spares listed per register")
    parser.add_argument("--taken", action="append", default=[], help="spare already used")
    return parser.parse_args()


def read_places(def_file):
    places = {}
    units = 1000.0
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name = match[1].replace("\\", "")
                    places[name] = (match[2], int(match[3]) / units, int(match[4]) / units)
    return places


def main():
    arguments = parse_arguments()
    places = read_places(arguments.def_file)
    say(f"{len(places)} placed cells in {arguments.def_file}")

    # Take the free spares of the kind from the plan
    spares = []
    with open(arguments.spares) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) > 4 and fields[4] == arguments.kind and fields[0] not in arguments.taken:
                spares.append(fields[0])
    missing = [name for name in spares if name not in places]
    if not spares or missing:
        say(f"FAIL: {len(spares)} free {arguments.kind} spares, {len(missing)} of them not in the DEF")
        return 1

    # Rank them by Manhattan distance from each register's origin
    for register in arguments.register:
        name = register.replace("\\", "")
        if name not in places:
            say(f"FAIL: no register {name} in the DEF")
            return 1
        _, x, y = places[name]
        ranked = sorted(spares, key=lambda spare: abs(places[spare][1] - x) + abs(places[spare][2] - y))
        listing = ", ".join(f"{spare} {abs(places[spare][1] - x) + abs(places[spare][2] - y):.1f} um"
                            for spare in ranked[:arguments.count])
        print(f"{name} at ({x:.3f}, {y:.3f}): {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
