#!/usr/bin/env python3
"""Hold a level's design description to another whose design and bench checks it reuses.

The derivative's RTL, bench, clocks and resets are those of functional change 1,
so CI runs sign-off's design and bench checks once, on the change's description,
and the derivative reuses that result. This check passes only where the two
descriptions are equal in everything but the layout settings they name
(flow.config), and every file that they name exists.

    design_reuse.py DESIGN_JSON --same-as OTHER_JSON
    design_reuse.py DESIGN_JSON --same-as OTHER_JSON --self-test --work DIR
"""

import argparse
import copy
import json
import os
import sys

LEVEL_KEYS = (("flow", "config"),)


def fail(message):
    print(f"design reuse: FAIL: {message}")
    return False


def stripped(description):
    text = copy.deepcopy(description)
    for path in LEVEL_KEYS:
        node = text
        for key in path[:-1]:
            node = node.get(key, {})
        node.pop(path[-1], None)
    return text


def compare(path, other_path):
    for name in (path, other_path):
        if not os.path.exists(name):
            return fail(f"{name} is missing")
    try:
        mine = json.load(open(path))
        other = json.load(open(other_path))
    except json.JSONDecodeError as error:
        return fail(f"a description does not parse: {error}")
    if stripped(mine) != stripped(other):
        keys = sorted(key for key in set(mine) | set(other) if stripped(mine).get(key) != stripped(other).get(key))
        return fail(f"{path} differs from {other_path} in {', '.join(keys)}")
    files = list(mine.get("files", [])) + list(mine.get("bench", {}).get("files", []))
    missing = [name for name in files if not os.path.exists(name)]
    if missing:
        return fail(f"{path} names files that are missing: {', '.join(missing)}")
    print(f"design reuse: {path} names the RTL, bench, clocks and resets of {other_path} "
          f"({len(files)} files), and only its own layout settings ({mine.get('flow', {}).get('config')})")
    return True


def self_test(path, other_path, work):
    os.makedirs(work, exist_ok=True)
    description = json.load(open(path))
    description["bench"]["files"] = ["tb/fdeq_lane_tb.sv"]
    broken = os.path.join(work, "other_bench.json")
    json.dump(description, open(broken, "w"), indent=2)
    if compare(broken, other_path):
        print("design reuse self-test: a description with the 1.3 bench PASSED, which is wrong")
        return False
    print("design reuse self-test: a description with the 1.3 bench failed, as it must")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design")
    parser.add_argument("--same-as", required=True)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/selftest/design_reuse")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.design, args.same_as, args.work) else 1)
    sys.exit(0 if compare(args.design, args.same_as) else 1)


if __name__ == "__main__":
    main()
