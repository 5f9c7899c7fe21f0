#!/usr/bin/env python3
"""Find the base's outline figures on a level's path.

The base's outline gives figures that a level with another outline must not
carry: its die length, its 6:1 rule, its strap count, its spare grids and its
global placement density. This check reads every file of a level's path (its
settings folder, the stage library and scripts, its sign-off configurations and
checks) and fails on any line that holds one of them.

    outline_figures.py FILE...
    outline_figures.py --self-test BASE_SETUP
"""

import argparse
import os
import re
import sys

PATTERNS = [
    (r"306\.18", "the base's die length"),
    (r"301\.86", "the base's core length"),
    (r"\b6:1\b|die_aspect_ratio", "the base's 6:1 rule"),
    (r"\b38 (M9 )?straps\b", "the base's 38 straps a net"),
    (r"\{30 3 |30 by 3\b", "the base's 30 by 3 logic groups"),
    (r"\{15 2 |15 by 2\b", "the base's 15 by 2 register groups"),
    (r"\b750 (spare )?cells\b", "the base's 750 spare cells"),
    (r"place_density 0\.60\b", "the base's global placement density"),
]


def scan(paths):
    hits = []
    for path in paths:
        if not os.path.exists(path):
            print(f"outline figures: FAIL: {path} is missing")
            sys.exit(1)
        for number, line in enumerate(open(path, errors="replace"), start=1):
            for pattern, meaning in PATTERNS:
                if re.search(pattern, line):
                    hits.append(f"{path}:{number}: {meaning}: {line.strip()}")
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("files", nargs="*")
    parser.add_argument("--self-test")
    args = parser.parse_args()
    if args.self_test:
        hits = scan([args.self_test])
        if not hits:
            print(f"outline figures self-test: {args.self_test} passed, which is wrong")
            sys.exit(1)
        print(f"outline figures self-test: {len(hits)} base figures found in {args.self_test}, as they must be")
        sys.exit(0)
    if not args.files:
        parser.error("name the files of the level's path")
    hits = scan(args.files)
    for hit in hits:
        print(f"outline figures: {hit}")
    print(f"outline figures: {len(args.files)} files read, {len(hits)} base outline figures found")
    sys.exit(1 if hits else 0)


if __name__ == "__main__":
    main()
