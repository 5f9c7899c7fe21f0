#!/usr/bin/env python3
"""Summarize the maps of a placed stage by band along the lane.

Reads PREFIX_density.csv, PREFIX_congestion.csv, PREFIX_ir_VDD.csv and
PREFIX_ir_VSS.csv as the layout's maps step writes them (one row per bin:
x0,y0,x1,y1,value), and the stage's DEF for the die and the macros. Splits the
core into the west band, the macro block and the east band at the macros'
outer halos, and gives each band's placement density (mean and densest bin)
and congestion (worst bin), a profile along the lane in 10 um columns, and the
worst static drop bins of each net. Fails on a missing or unparsed table.

    map_summary.py PREFIX --def DEF [--halo UM] --report FILE
    map_summary.py --self-test --work DIR
"""

import argparse
import csv
import os
import re
import sys

MACRO_SIZES_UM = {}


def fail(message):
    print(f"maps: FAIL: {message}")
    sys.exit(1)


def read_bins(path):
    """Read a heat map table: x0, y0, x1, y1 and a value per row."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    bins = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0] or not rows[0][0].strip().startswith("x0"):
        fail(f"{path} has no x0,y0,x1,y1,value header")
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            x0, y0, x1, y1, value = (float(item) for item in row[:5])
        except ValueError:
            fail(f"{path} line {number} is not five numbers: {row}")
        bins.append((x0, y0, x1, y1, value))
    if not bins:
        fail(f"{path} holds no bin")
    return bins


def macro_sizes():
    """Read the register files' sizes from the kit's LEF files."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    sizes = {}
    for name in ("fakeregfile_64x64", "fakeregfile_32x46"):
        path = os.path.join(lef_dir, name + ".lef")
        if not os.path.exists(path):
            fail(f"{path} is missing; FLOW_HOME must name the flow's folder")
        text = open(path).read()
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            fail(f"{path} gives no SIZE")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Give the die box and the macros' x spans in um."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    sizes = macro_sizes()
    macros = []
    pattern = r"- (\S+) (fakeregfile_\w+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, text):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x = int(x) / scale
        y = int(y) / scale
        macros.append((name, x, x + width, y, y + height))
    if len(macros) != 8:
        fail(f"{path} places {len(macros)} register files, not 8")
    return die_box, macros


def centre(item):
    return (item[0] + item[2]) / 2.0, (item[1] + item[3]) / 2.0


def over_macro(item, macros):
    x, y = centre(item)
    return any(macro[1] <= x < macro[2] and macro[3] <= y < macro[4] for macro in macros)


def summarize(prefix, def_path, halo):
    die, macros = read_def(def_path)
    density = read_bins(prefix + "_density.csv")
    # A register file blocks the tracks of its layers, which reads as full: leave its bins out
    congestion = [item for item in read_bins(prefix + "_congestion.csv") if not over_macro(item, macros)]
    drops = {net: read_bins(f"{prefix}_ir_{net}.csv") for net in ("VDD", "VSS")}
    block_west = min(item[1] for item in macros) - halo
    block_east = max(item[2] for item in macros) + halo
    bands = [("west band", die[0], block_west), ("macro block", block_west, block_east),
             ("east band", block_east, die[2])]
    lines = [f"maps of {prefix}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
             f"macro block from x = {block_west:.2f} to {block_east:.2f} um (outer halos of {halo:.1f} um)",
             "placement density in 10 um bins; congestion in the global router's bins, those over a register",
             "file left out; static drop in mV, as the maps step estimates it at default activity"]
    lines.append("")
    lines.append(f"{'band':<12} {'x from':>8} {'x to':>8} {'length':>8} {'density mean':>13} "
                 f"{'densest bin':>12} {'congestion worst':>17} {'congestion 99%':>15}")
    for name, low, high in bands:
        in_band = [item for item in density if low <= centre(item)[0] < high]
        jammed = [item for item in congestion if low <= centre(item)[0] < high]
        if not in_band or not jammed:
            fail(f"the {name} holds no bin")
        mean = sum(item[4] for item in in_band) / len(in_band)
        ranked = sorted(item[4] for item in jammed)
        lines.append(f"{name:<12} {low:8.2f} {high:8.2f} {high - low:8.2f} {mean:12.1f}% "
                     f"{max(item[4] for item in in_band):11.1f}% {ranked[-1]:16.1f}% "
                     f"{ranked[int(0.99 * (len(ranked) - 1))]:14.1f}%")
    lines.append("")
    lines.append("profile along the lane, 10 um columns: placement density mean and most, congestion most")
    start = die[0]
    while start < die[2]:
        end = start + 10.0
        column = [item for item in density if start <= centre(item)[0] < end]
        jammed = [item for item in congestion if start <= centre(item)[0] < end]
        if column:
            mean = sum(item[4] for item in column) / len(column)
            worst_jam = max(item[4] for item in jammed) if jammed else 0.0
            lines.append(f"  x {start:6.1f} to {end:6.1f}: density {mean:5.1f}% mean, "
                         f"{max(item[4] for item in column):5.1f}% most; congestion {worst_jam:5.1f}% most")
        start = end
    lines.append("")
    for net, bins in drops.items():
        worst = sorted(bins, key=lambda item: -item[4])[:5]
        lines.append(f"{net} static drop, worst 2.5 um bins:")
        for item in worst:
            x, y = centre(item)
            lines.append(f"  {item[4]:.3f} at ({x:.1f}, {y:.1f}) um")
    return lines


def self_test(work):
    """Hold the summary to failing on a missing table and on an unparsed row."""
    os.makedirs(work, exist_ok=True)
    prefix = os.path.join(work, "broken")
    with open(prefix + "_density.csv", "w") as handle:
        handle.write("x0,y0,x1,y1,value (%)\n0,0,10,10,fifty\n")
    verdicts = []
    for case, action in (("unparsed row", lambda: read_bins(prefix + "_density.csv")),
                         ("missing table", lambda: read_bins(prefix + "_congestion.csv"))):
        try:
            action()
        except SystemExit as stop:
            verdicts.append((case, stop.code != 0))
            continue
        verdicts.append((case, False))
    for case, failed in verdicts:
        print(f"maps self-test: {case}: {'failed, as it must' if failed else 'PASSED, which is wrong'}")
    return all(failed for _, failed in verdicts)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("prefix", nargs="?")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/selftest/maps")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.work) else 1)
    if not args.prefix or not args.def_path or not args.report:
        parser.error("PREFIX, --def and --report are needed")
    lines = summarize(args.prefix, args.def_path, args.halo)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
