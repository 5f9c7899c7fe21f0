#!/usr/bin/env python3
"""SLVT share of the cells"""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    gate_netlist.say("slvt", text)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the threshold flavours of a layout's or a netlist's cells.")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit-pct", type=float, default=28.0)
    parser.add_argument("--self-test", action="store_true", help="check a copy with a third of the cells made SLVT, which must fail")
    parser.add_argument("--work", default="build/checks/slvt", help="folder for the self-test's copy")
    return parser.parse_args()


def def_masters(path):
    """Master of every component of a DEF."""
    masters = []
    inside = False
    expected = None
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise gate_netlist.NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
                masters.append(words[2])
    if expected is None:
        raise gate_netlist.NetlistError(f"{path} has no COMPONENTS section")
    if len(masters) != expected:
        raise gate_netlist.NetlistError(f"{path} announces {expected} components and lists {len(masters)}")
    return masters


def count(path, limit):
    """Print the share of each flavour and judge the SLVT share."""
    say(f"reading {path}")
    if path.endswith(".def"):
        masters = def_masters(path)
    else:
        masters = [instance.master for instance in gate_netlist.Netlist(path).instances.values()]
    flavours = {"LVT": 0, "RVT": 0, "SLVT": 0}
    physical = 0
    others = []
    for master in masters:
        flavour = gate_netlist.cell_flavour(master)
        if flavour is None:
            others.append(master)
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[flavour] += 1
    cells = sum(flavours.values())
    if cells == 0:
        say("FAIL: no kit cells found")
        return 1
    say(f"{cells} cells with a function, {physical} taps, fillers and decaps left out, {len(others)} macros and others")
    for flavour, number in flavours.items():
        say(f"{flavour:<4} {number:6d} cells, {100.0 * number / cells:5.1f}%")
    share = 100.0 * flavours["SLVT"] / cells
    print(f"FIGURE slvt_share_pct {share:.1f}", flush=True)
    if share <= limit:
        say(f"PASS: SLVT share {share:.1f}%, at most {limit:.0f}% allowed")
        return 0
    say(f"FAIL: SLVT share {share:.1f}% over the limit of {limit:.0f}%")
    return 1


def break_copy(path, folder):
    """Make every third LVT cell SLVT in a copy of the design."""
    os.makedirs(folder, exist_ok=True)
    copy_path = os.path.join(folder, "slvt_broken" + os.path.splitext(path)[1])
    with open(path) as source:
        text = source.read()
    counter = itertools.count()
    text = re.sub(r"(\b\w+_ASAP7_75t_)L\b", lambda match: match.group(1) + ("SL" if next(counter) % 3 == 0 else "L"), text)
    with open(copy_path, "w") as copy:
        copy.write(text)
    say(f"self-test: every third LVT cell made SLVT in {copy_path}")
    return copy_path


def main():
    arguments = parse_arguments()
    if not os.path.exists(arguments.design):
        say(f"FAIL: {arguments.design} is missing")
        return 1
    if not arguments.self_test:
        return count(arguments.design, arguments.limit_pct)
    status = count(break_copy(arguments.design, arguments.work), arguments.limit_pct)
    if status != 0:
        say("self-test passed: the copy failed")
        return 0
    say("self-test FAILED: the copy passed")
    return 1


if __name__ == "__main__":
    gate_netlist.main_guard(main)
