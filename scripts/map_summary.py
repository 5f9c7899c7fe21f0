#!/usr/bin/env python3
"""Summarize the maps of a placed stage by band along the lane.

Reads PREFIX_density.csv, PREFIX_congestion.csv, PREFIX_ir_VDD.csv and
PREFIX_ir_VSS.csv as the layout's maps step writes them (one row per bin:
x0,y0,x1,y1,value), and the stage's DEF for the die and the macros. Splits the
core into the west band, the macro block and the east band at the macros'
outer halos, and gives each band's placement density (mean and densest bin)
and congestion (worst bin), a profile along the lane in 10 um columns, and the
worst static drop bins of each net. Where rows stand between a macro column
and the north core edge, as in a level with stacked or single macros, it
gives the cells placed in that corridor by unit. Fails on a missing or
unparsed table, and on a layout without the level's number of macros.

    map_summary.py PREFIX --def DEF [--halo UM] [--macros N] --report FILE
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


def cell_sizes():
    """Read the standard cells' sizes from the kit's LEF files."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    sizes = {}
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        path = os.path.join(lef_dir, name)
        if not os.path.exists(path):
            fail(f"{path} is missing")
        for match in re.finditer(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(),
                                 re.MULTILINE | re.DOTALL):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not sizes:
        fail("the kit's cell LEF files give no cell size")
    return sizes


def read_def(path, macro_count):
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
    if len(macros) != macro_count:
        fail(f"{path} places {len(macros)} register files, not {macro_count}")
    return die_box, macros


def corridor_cells(def_path, macros, halo):
    """Give each corridor over a macro column, its rows' area and its cells' area by unit."""
    text = open(def_path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x) / scale, int(y) / scale) for x, y in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.MULTILINE)]
    if not rows:
        fail(f"{def_path} holds no ROW")
    core_top = max(y for _, y in rows) + 0.27
    columns = []
    for macro in sorted(macros, key=lambda item: item[1]):
        if columns and macro[1] < columns[-1][1] and macro[2] > columns[-1][0]:
            low, high, top = columns[-1]
            columns[-1] = (min(low, macro[1]), max(high, macro[2]), max(top, macro[4]))
        else:
            columns.append((macro[1], macro[2], macro[4]))
    corridors = [(low - halo, high + halo, top + halo, core_top) for low, high, top in columns
                 if core_top - (top + halo) > 2.0]
    if not corridors:
        return []
    sizes = cell_sizes()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not components:
        fail(f"{def_path} has no COMPONENTS section")
    used = [dict() for _ in corridors]
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         components.group(1)):
        if master not in sizes:
            continue
        width, height = sizes[master]
        x_mid = int(x) / scale + width / 2.0
        y_mid = int(y) / scale + height / 2.0
        for index, (x0, x1, y0, y1) in enumerate(corridors):
            if x0 <= x_mid < x1 and y0 <= y_mid < y1:
                unit = name.split(".")[0] if "." in name else "top"
                used[index][unit] = used[index].get(unit, 0.0) + width * height
    return list(zip(corridors, used))


def centre(item):
    return (item[0] + item[2]) / 2.0, (item[1] + item[3]) / 2.0


def over_macro(item, macros):
    x, y = centre(item)
    return any(macro[1] <= x < macro[2] and macro[3] <= y < macro[4] for macro in macros)


def summarize(prefix, def_path, halo, macro_count):
    die, macros = read_def(def_path, macro_count)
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
    corridors = corridor_cells(def_path, macros, halo)
    if corridors:
        lines.append("")
        lines.append("corridors over the macro columns, up to the north core edge: cells by unit (um2)")
        total_rows = 0.0
        total_cells = 0.0
        for (x0, x1, y0, y1), units in corridors:
            area = (x1 - x0) * (y1 - y0)
            cells = sum(units.values())
            total_rows += area
            total_cells += cells
            ranked = ", ".join(f"{unit} {value:.1f}" for unit, value in sorted(units.items(), key=lambda item: -item[1]))
            lines.append(f"  x {x0:6.2f} to {x1:6.2f}, y {y0:5.2f} to {y1:5.2f}: {cells:6.1f} of {area:6.1f} um2 "
                         f"({100 * cells / area:4.1f}%): {ranked}")
        lines.append(f"  all corridors: {total_cells:.1f} um2 of cells on {total_rows:.1f} um2 "
                     f"({100 * total_cells / total_rows:.1f}%)")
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
    parser.add_argument("--macros", type=int, default=8)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", default="build/checks/selftest/maps")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test(args.work) else 1)
    if not args.prefix or not args.def_path or not args.report:
        parser.error("PREFIX, --def and --report are needed")
    lines = summarize(args.prefix, args.def_path, args.halo, args.macros)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
