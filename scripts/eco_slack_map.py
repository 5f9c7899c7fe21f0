#!/usr/bin/env python3
"""ECO slack map table"""

import argparse
import math
import os
import re
import sys

CORNER_LINE = re.compile(r"^# corner (slow|fast), (setup|hold) slack, layout (\S+), clk_core period ([0-9.]+) ps$")
HEADER = "group\tkind\tendpoints\tslack_ps"
KINDS = ("stage", "control")
CHECKS = {"slow": "setup", "fast": "hold"}
TRANSFORM_STEP = re.compile(r"^(forward|inverse) step (\d+) (butterfly|rotator products|rotator sum)$")
WEIGHTING_STAGE = re.compile(r"^weighting stage (\d+)\b")
STEP_PARTS = ("butterfly", "rotator products", "rotator sum")


class MapError(Exception):
    pass


def say(text):
    print(f"eco map: {text}", flush=True)


def grade_argument(text):
    name, equals, files = text.partition("=")
    paths = files.split(",")
    if not name or not equals or len(paths) != 2 or not all(paths):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=SLOW.tsv,FAST.tsv")
    return name, paths[0], paths[1]


def cost_argument(text):
    name, equals, values = text.partition("=")
    parts = values.split(",")
    try:
        gate, near = (float(part) for part in parts)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=GATE_PS,NEAR_PS")
    if not name or not equals:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=GATE_PS,NEAR_PS")
    return name, gate, near


def rehearsal_argument(text):
    """Read the costs from a rehearsal's record of an inserted inverter pair, as NAME=FILE.

    The pair's loss of setup slack at the changed pin is taken as the cost of one
    gate at the full reach (it adds two gates and the wire between two groups),
    and half of it as the cost of one gate beside the path.
    """
    name, equals, path = text.partition("=")
    if not name or not equals or not os.path.isfile(path):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=FILE of an existing rehearsal record")
    losses = []
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                before, after = float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                raise argparse.ArgumentTypeError(f"{path}: unparsed line: {line.strip()}")
            losses.append(before - after)
    if len(losses) != 1 or losses[0] <= 0:
        raise argparse.ArgumentTypeError(f"{path}: one changed pin with a loss of slack expected, found {losses}")
    return name, round(losses[0], 1), round(losses[0] / 2, 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge the per-corner slack tables of each grade into the ECO slack map.")
    parser.add_argument("--grade", type=grade_argument, action="append", default=[],
                        help="NAME=SLOW.tsv,FAST.tsv, once per grade")
    parser.add_argument("--cost", type=cost_argument, action="append", default=[],
                        help="NAME=GATE_PS,NEAR_PS, once per grade: the setup cost at SS of one spare gate at the full"
                             " reach and of one beside the path")
    parser.add_argument("--rehearsal", type=rehearsal_argument, action="append", default=[], dest="cost",
                        help="NAME=FILE, a rehearsal's metal_change.txt, in place of --cost")
    parser.add_argument("--reach-um", type=float, default=14.0, help="farthest distance from a path to a spare gate")
    parser.add_argument("--run", help="run that measured the two costs")
    parser.add_argument("--out", help="reStructuredText table to write")
    parser.add_argument("--summary", help="plain text summary, by default beside --out with .txt")
    parser.add_argument("--self-test", action="store_true", help="feed made-up broken tables, which must fail")
    parser.add_argument("--work", default="build/checks/eco_map", help="folder for the self-test's tables")
    arguments = parser.parse_args()
    if not arguments.self_test:
        missing = [option for option, value in (("--grade", arguments.grade), ("--cost", arguments.cost),
                                                ("--run", arguments.run), ("--out", arguments.out)) if value in (None, [])]
        if missing:
            parser.error("missing " + ", ".join(missing))
    return arguments


def read_table(path, corner):
    """Groups of one corner's table, as {group: (kind, endpoints, slack)}, and its period."""
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        raise MapError(f"{path} holds {len(lines)} lines, fewer than a corner line, a header and one group")

    # Check the corner line and the header
    match = CORNER_LINE.match(lines[0])
    if not match:
        raise MapError(f"{path}:1: cannot read the corner line '{lines[0]}'")
    found_corner, check, _, period = match.groups()
    if found_corner != corner or check != CHECKS[corner]:
        raise MapError(f"{path}:1: holds {check} slack at the {found_corner} corner, {CHECKS[corner]} at the {corner} corner expected")
    if lines[1] != HEADER:
        raise MapError(f"{path}:2: header '{lines[1]}' is not '{HEADER}'")

    # Read the groups
    groups = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        try:
            group, kind, endpoints, slack = fields
            endpoints = int(endpoints)
            slack = float(slack)
        except ValueError:
            raise MapError(f"{path}:{number}: cannot read '{line}'") from None
        if not group or kind not in KINDS or endpoints < 1 or not math.isfinite(slack):
            raise MapError(f"{path}:{number}: cannot read '{line}'")
        if group in groups:
            raise MapError(f"{path}:{number}: {group} is listed twice")
        groups[group] = (kind, endpoints, slack)
    return groups, float(period)


def read_grades(grades):
    """Setup and hold tables of each grade, with every group in every table."""
    names = [name for name, _, _ in grades]
    if len(set(names)) != len(names):
        raise MapError("a grade is named twice")
    merged = {}
    for name, slow_path, fast_path in grades:
        say(f"{name}: reading {slow_path} and {fast_path}")
        setup, slow_period = read_table(slow_path, "slow")
        hold, fast_period = read_table(fast_path, "fast")
        if slow_period != fast_period:
            raise MapError(f"{name}: the slow table was timed at {slow_period} ps and the fast one at {fast_period} ps")
        merged[name] = {"setup": setup, "hold": hold, "period": slow_period}

    # Compare the groups of every table with the first
    first = names[0]
    reference = merged[first]["setup"]
    for name in names:
        for check in ("setup", "hold"):
            groups = merged[name][check]
            missing = sorted(set(reference) - set(groups))
            extra = sorted(set(groups) - set(reference))
            if missing or extra:
                raise MapError(f"{name} {check}: groups missing {missing or 'none'}, groups not in {first} {extra or 'none'}")
            for group, (kind, _, _) in groups.items():
                if kind != reference[group][0]:
                    raise MapError(f"{name} {check}: {group} is a {kind} group, a {reference[group][0]} group in {first}")
    return merged


def stage_order(group):
    """Data flow order of the stages: forward transform, weighting slice, inverse transform."""
    match = TRANSFORM_STEP.match(group)
    if match:
        transform, step, part = match.groups()
        return (0 if transform == "forward" else 2, int(step), STEP_PARTS.index(part), group)
    match = WEIGHTING_STAGE.match(group)
    if match:
        return (1, int(match.group(1)), 0, group)
    return (3, 0, 0, group)


def row_order(groups):
    stages = sorted((group for group, (kind, _, _) in groups.items() if kind == "stage"), key=stage_order)
    controls = sorted((group for group, (kind, _, _) in groups.items() if kind == "control"), key=lambda group: (group == "top", group))
    return stages + controls


def classify(slack, gate_cost, near_cost):
    if slack >= gate_cost:
        return "metal"
    if slack >= near_cost:
        return "resize"
    return "base layers"


def write_map(merged, costs, reach, run, out_path, summary_path):
    names = list(merged)
    first = merged[names[0]]["setup"]
    rows = row_order(first)
    endpoint_counts = {group: [merged[name]["setup"][group][1] for name in names] for group in rows}
    counts_differ = any(len(set(counts)) > 1 for counts in endpoint_counts.values())

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    lines = [
        ".. Generated by scripts/eco_slack_map.py from the timing of the routed layouts. Do not edit it by hand.",
        "",
        "Each row gives the worst setup slack at the slow corner (SS) and the worst hold slack at the fast corner (FF)"
        " over the register data pins and clock gate enables of one arithmetic stage or control unit, timed on the"
        " routed layout of each grade with its extracted wires.",
        f"The class tells you whether a functional fix fits as a metal-only change with one spare gate added into the path."
        f" One spare gate at the full reach of {reach:g} um costs C ps of setup at SS, and one beside the path N ps: "
        + ", ".join(f"C = {costs[name][0]:g} and N = {costs[name][1]:g} in {name}" for name in merged)
        + f", as measured in run {run}.",
        "A group is class metal where its setup slack is at least C. It is class resize where the slack lies from N up to C,"
        " since the gate fits there only if it stands nearer than the reach, or if cells of the path are resized, which"
        " changes base layers. Below N it is class base layers. A spare gate only adds delay, so hold slack does not limit the fix.",
    ]
    if counts_differ:
        lines.append("Where the grades time a different number of endpoints in a group, the counts are given in the order of the grades.")
    lines += [
        "",
        ".. list-table:: Worst slack of each stage and control group, and the class of a spare gate fix",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - Kind",
        "     - Endpoints",
    ]
    for name in names:
        lines += [f"     - {name} setup SS (ps)", f"     - {name} hold FF (ps)", f"     - {name} class"]
    for group in rows:
        counts = endpoint_counts[group]
        endpoints = str(counts[0]) if len(set(counts)) == 1 else " / ".join(str(count) for count in counts)
        lines += [f"   * - {group}", f"     - {first[group][0]}", f"     - {endpoints}"]
        for name in names:
            setup = merged[name]["setup"][group][2]
            hold = merged[name]["hold"][group][2]
            lines += [f"     - {setup:.1f}", f"     - {hold:.1f}", f"     - {classify(setup, *costs[name])}"]
    with open(out_path, "w") as table:
        table.write("\n".join(lines) + "\n")
    say(f"wrote {out_path}, {len(rows)} groups and {len(names)} grades")

    # Write the summary
    summary = [f"ECO slack map, reach {reach:g} um, costs from run {run}"]
    for name in names:
        setup = merged[name]["setup"]
        hold = merged[name]["hold"]
        worst_setup = min(rows, key=lambda group: setup[group][2])
        worst_hold = min(rows, key=lambda group: hold[group][2])
        classes = {group: classify(setup[group][2], *costs[name]) for group in rows}
        summary.append(f"{name} (clk_core {merged[name]['period']:g} ps, C = {costs[name][0]:g} ps, N = {costs[name][1]:g} ps): worst setup {setup[worst_setup][2]:.1f} ps in {worst_setup},"
                       f" worst hold {hold[worst_hold][2]:.1f} ps in {worst_hold}")
        for kind in ("metal", "resize", "base layers"):
            members = [group for group in rows if classes[group] == kind]
            summary.append(f"  {kind}: {len(members)} of {len(rows)} groups")
            if kind != "metal":
                summary += [f"    {group} ({setup[group][2]:.1f} ps)" for group in members]
    summary_path = summary_path or os.path.splitext(out_path)[0] + ".txt"
    with open(summary_path, "w") as text:
        text.write("\n".join(summary) + "\n")
    for line in summary:
        say(line)
    say(f"wrote {summary_path}")


def build(grades, cost_list, reach, run, out_path, summary_path=None):
    costs = {name: (gate, near) for name, gate, near in cost_list}
    for name, _, _ in grades:
        if name not in costs:
            raise MapError(f"no --cost for {name}")
        if costs[name][1] > costs[name][0]:
            raise MapError(f"the near cost {costs[name][1]:g} ps of {name} exceeds its gate cost {costs[name][0]:g} ps")
    merged = read_grades(grades)
    write_map(merged, costs, reach, run, out_path, summary_path)


def self_test(folder):
    """Build from made-up tables: the good set must pass, and each broken set must fail."""
    os.makedirs(folder, exist_ok=True)

    def table(name, corner, rows):
        path = os.path.join(folder, name)
        with open(path, "w") as out:
            out.write(f"# corner {corner}, {CHECKS[corner]} slack, layout made-up.odb, clk_core period 800.000 ps\n")
            out.write(HEADER + "\n")
            out.writelines(row + "\n" for row in rows)
        return path

    # Write one good grade and the broken tables
    groups = ["forward step 0 butterfly\tstage\t46\t{}", "weighting stage 4, products\tstage\t300\t{}", "u_cfg_core\tcontrol\t251\t{}"]
    good_slow = table("good_slow.tsv", "slow", [row.format(slack) for row, slack in zip(groups, (80.0, 40.0, 10.0))])
    good_fast = table("good_fast.tsv", "fast", [row.format(slack) for row, slack in zip(groups, (20.0, 12.0, 15.0))])
    unparsed_slow = table("unparsed_slow.tsv", "slow", [groups[0].format(80.0), "weighting stage 4, products\tstage\t300", groups[2].format(10.0)])
    short_slow = table("short_slow.tsv", "slow", [row.format(50.0) for row in groups[:2]])
    short_fast = table("short_fast.tsv", "fast", [row.format(20.0) for row in groups[:2]])
    cases = [
        ("good tables", [("good", good_slow, good_fast)], True),
        ("a slow table with a line of three fields", [("good", good_slow, good_fast), ("unparsed", unparsed_slow, good_fast)], False),
        ("a grade without the u_cfg_core group", [("good", good_slow, good_fast), ("short", short_slow, short_fast)], False),
        ("the fast table given as the slow one", [("swapped", good_fast, good_fast)], False),
        ("a missing table", [("missing", os.path.join(folder, "none.tsv"), good_fast)], False),
    ]

    # Build each set, expecting the good one to pass and the others to fail
    wrong = 0
    for label, grades, should_pass in cases:
        say(f"self-test: {label}")
        try:
            costs = [(name, 70.0, 25.0) for name, _, _ in grades]
            build(grades, costs, 14.0, "self-test", os.path.join(folder, "map.rst"))
            passed = True
        except MapError as error:
            say(f"self-test: refused: {error}")
            passed = False
        if passed != should_pass:
            say(f"self-test: {label} {'passed' if passed else 'failed'}, which it must not")
            wrong += 1
    if wrong:
        say(f"self-test FAILED: {wrong} of {len(cases)} sets gave the wrong outcome")
        return 1
    say(f"self-test passed: the good set built the map and the {len(cases) - 1} broken sets failed")
    return 0


def main():
    arguments = parse_arguments()
    if arguments.self_test:
        return self_test(arguments.work)
    try:
        build(arguments.grade, arguments.cost, arguments.reach_um, arguments.run, arguments.out, arguments.summary)
    except MapError as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
