#!/usr/bin/env python3
"""Outline figures on a level's path"""

import argparse
import os
import re
import sys

# Figures that follow from one level's outline, which the path of a level with
# another outline must not hold: die and core length, aspect rule or site
# count, strap count, spare grids and global placement density
FIGURES = {
    "base": [
        (r"306\.18", "the base's die length"),
        (r"301\.86", "the base's core length"),
        (r"\b6:1\b|die_aspect_ratio", "the base's 6:1 rule"),
        (r"\b38 (M9 )?straps\b", "the base's 38 straps a net"),
        (r"\{30 3 |30 by 3\b", "the base's 30 by 3 logic groups"),
        (r"\{15 2 |15 by 2\b", "the base's 15 by 2 register groups"),
        (r"\b750 (spare )?cells\b", "the base's 750 spare cells"),
        (r"place_density 0\.60\b", "the base's global placement density"),
    ],
    "compact": [
        (r"263\.304", "the compact's die length"),
        (r"258\.98", "the compact's core length"),
        (r"\b4,?876\b", "the compact's 4,876 sites"),
        (r"\b32 (M9 )?straps\b", "the compact's 32 straps a net"),
        (r"\{26 3 |\b26 by 3\b|\b26x3\b", "the compact's 26 by 3 logic groups"),
        (r"\{13 2 |\b13 by 2\b|\b13x2\b", "the compact's 13 by 2 register groups"),
        (r"\b650 (spare )?cells\b", "the compact's 650 spare cells"),
        (r"\b0\.75\b", "the compact's global placement density"),
    ],
}


def scan(paths, sets):
    hits = []
    for path in paths:
        if not os.path.exists(path):
            hits.append(("missing", f"{path} is missing, so it was not read"))
            continue
        for number, line in enumerate(open(path, errors="replace"), start=1):
            for name in sets:
                for pattern, meaning in FIGURES[name]:
                    if re.search(pattern, line):
                        hits.append((name, f"{path}:{number}: {meaning}: {line.strip()}"))
    return hits


def main():
    parser = argparse.ArgumentParser(description="Search the files of a level's path for other levels' outline figures.")
    parser.add_argument("files", nargs="*", help="the level's settings, stages, sign-off configurations and checks")
    parser.add_argument("--figures", default="base", help="figure sets to search for, among " + ", ".join(FIGURES))
    parser.add_argument("--self-test", metavar="SETUP", help="settings that must hold figures of every chosen set")
    args = parser.parse_args()
    sets = [name for name in args.figures.split(",") if name]
    unknown = [name for name in sets if name not in FIGURES]
    if unknown or not sets:
        parser.error(f"--figures takes {', '.join(FIGURES)}, not '{args.figures}'")

    # Find each chosen set's figures in the settings that they come from
    if args.self_test:
        if not os.path.exists(args.self_test):
            print(f"outline figures self-test: FAIL: {args.self_test} is missing")
            sys.exit(1)
        hits = scan([args.self_test], sets)
        missing = [name for name in sets if not any(hit[0] == name for hit in hits)]
        if missing:
            print(f"outline figures self-test: no {' or '.join(missing)} figure found in {args.self_test}, which is wrong")
            sys.exit(1)
        counts = ", ".join(f"{sum(hit[0] == name for hit in hits)} {name}" for name in sets)
        print(f"outline figures self-test: {counts} figures found in {args.self_test}, as they must be")
        sys.exit(0)

    # Search the level's path
    if not args.files:
        parser.error("name the files of the level's path")
    print(f"outline figures: searching {len(args.files)} files for the {' and '.join(sets)} outline figures", flush=True)
    hits = scan(args.files, sets)
    for name, hit in hits:
        print(f"outline figures: {hit}")
    missing = sum(hit[0] == "missing" for hit in hits)
    counts = ", ".join(f"{sum(hit[0] == name for hit in hits)} {name}" for name in sets)
    print(f"outline figures: {len(args.files) - missing} files read, {missing} missing, outline figures found: {counts}")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
