#!/usr/bin/env python3
"""Register stages of the weighting slice"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# Pins that start a new register stage, and pins that carry no data
STAGE_INPUTS = {"D"}
CLOCK_PINS = {"CLK", "rclk", "wclk"}
EXTRA_STAGES = 4


def say(text):
    gate_netlist.say("slice", text)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count the register stages between two groups of registers.")
    parser.add_argument("netlist")
    parser.add_argument("--from", dest="start", required=True, help="regular expression of the first stage's registers")
    parser.add_argument("--to", dest="end", required=True, help="regular expression of the last stage's registers")
    parser.add_argument("--limit", type=int, required=True, help="most stages allowed")
    parser.add_argument("--self-test", action="store_true", help=f"add {EXTRA_STAGES} stages in a copy, which must fail")
    parser.add_argument("--work", default="build/checks/slice", help="folder for the self-test's copy")
    return parser.parse_args()


def plain(name):
    return name.lstrip("\\")


class StageGraph:
    """Registers and macros, joined where logic leads from one to the next."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.stages = {}
        for name, instance in netlist.instances.items():
            pins = set(instance.pins)
            if instance.master.startswith("ICG"):
                continue
            if "CLK" in pins and "D" in pins or "rclk" in pins:
                self.stages[name] = instance
        self.successors = {}

    def outputs(self, name):
        instance = self.netlist.instances[name]
        return [bit for pin, bits in instance.pins.items() for bit in bits if self.netlist.drivers.get(bit) == (name, pin)]

    def next_stages(self, name):
        """Registers and macros that logic from this one reaches, without passing another."""
        if name in self.successors:
            return self.successors[name]
        found = set()
        seen = set()
        bits = list(self.outputs(name))
        while bits:
            bit = bits.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for load, pin in self.netlist.loads.get(bit, []):
                if load in ("port", "assign"):
                    continue
                if load in self.stages:
                    instance = self.stages[load]
                    if pin in STAGE_INPUTS or ("rclk" in instance.pins and pin not in CLOCK_PINS):
                        found.add(load)
                    continue
                instance = self.netlist.instances[load]
                if instance.master.startswith("ICG"):
                    continue
                bits += self.outputs(load)
        found.discard(name)
        self.successors[name] = found
        return found


def depth(netlist, start_pattern, end_pattern):
    """Longest and shortest count of stages from a start register to an end register."""
    graph = StageGraph(netlist)
    starts = sorted(name for name in graph.stages if re.search(start_pattern, plain(name)))
    ends = set(name for name in graph.stages if re.search(end_pattern, plain(name)))
    if not starts:
        raise gate_netlist.NetlistError(f"no register matches {start_pattern}")
    if not ends:
        raise gate_netlist.NetlistError(f"no register matches {end_pattern}")
    say(f"{len(starts)} first-stage registers, {len(ends)} last-stage registers, {len(graph.stages)} registers and macros in all")

    # Keep the stages that lie between the two groups
    forward = set(starts)
    queue = list(starts)
    while queue:
        name = queue.pop()
        if name in ends:
            continue
        for successor in graph.next_stages(name):
            if successor not in forward:
                forward.add(successor)
                queue.append(successor)
    between = {name: {successor for successor in graph.next_stages(name) if successor in forward} if name not in ends else set()
               for name in forward}
    reaching = set(ends & forward)
    changed = True
    while changed:
        changed = False
        for name, successors in between.items():
            if name not in reaching and successors & reaching:
                reaching.add(name)
                changed = True
    between = {name: successors & reaching for name, successors in between.items() if name in reaching}
    if not any(name in between for name in starts):
        raise gate_netlist.NetlistError("no path leads from the first-stage registers to the last")

    # Count stages along every path, which must not loop
    longest = {}
    shortest = {}
    state = {}

    def visit(name):
        if state.get(name) == "open":
            raise gate_netlist.NetlistError(f"the slice loops through {plain(name)}")
        if state.get(name) == "done":
            return
        state[name] = "open"
        if name in ends:
            longest[name] = (1, [name])
            shortest[name] = 1
        else:
            best = None
            least = None
            # Prefer a macro among equal paths, to show the read
            for successor in sorted(between[name], key=lambda item: ("rclk" not in netlist.instances[item].pins, item)):
                visit(successor)
                if best is None or longest[successor][0] + 1 > best[0]:
                    best = (longest[successor][0] + 1, [name] + longest[successor][1])
                least = shortest[successor] + 1 if least is None else min(least, shortest[successor] + 1)
            longest[name] = best
            shortest[name] = least
        state[name] = "done"

    for name in starts:
        if name in between:
            visit(name)
    reached = [name for name in starts if name in longest]
    worst = max((longest[name] for name in reached), key=lambda item: item[0])
    least = min(shortest[name] for name in reached)
    return worst, least


def add_stages(netlist, end_pattern, folder):
    """Put extra registers in front of one last-stage register, in a copy of the netlist."""
    target = sorted(name for name, instance in netlist.instances.items()
                    if re.search(end_pattern, plain(name)) and "D" in instance.pins)[0]
    instance = netlist.instances[target]
    data = instance.pins["D"][0]
    clock = instance.pins["CLK"][0]
    master = instance.master
    statement = netlist.text[instance.start:instance.end]
    rewired, count = re.subn(rf"\.D\(\s*{re.escape(data)}\s*\)", ".D(extra_stage_q0)", statement)
    if count != 1:
        raise gate_netlist.NetlistError(f"cannot rewire {target}/D")
    added = []
    for index in range(EXTRA_STAGES):
        source = data if index == EXTRA_STAGES - 1 else f"extra_stage_q{index + 1}"
        added.append(f" wire extra_stage_q{index};")
        added.append(f" {master} extra_stage_{index} (.CLK({clock} ), .D({source} ), .QN(extra_stage_q{index}), .SE(1'b0), .SI(1'b0));")
    text = netlist.text[:instance.start] + rewired + netlist.text[instance.end:]
    text = re.sub(r"\bendmodule\b", "\n".join(added) + "\nendmodule", text, count=1)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "slice_broken.v")
    with open(path, "w") as copy:
        copy.write(text)
    say(f"self-test: {EXTRA_STAGES} registers put in front of {plain(target)} in {path}")
    return path


def judge(path, arguments):
    say(f"reading {path}")
    netlist = gate_netlist.Netlist(path)
    netlist.connect(gate_netlist.read_pin_directions())
    (stages, path_names), least = depth(netlist, arguments.start, arguments.end)
    say("deepest path, the macro read counted as one stage:")
    for number, name in enumerate(path_names, 1):
        kind = "macro read" if "rclk" in netlist.instances[name].pins else "register"
        say(f"  stage {number}: {plain(name)} ({kind})")
    print(f"FIGURE weighting_slice_stages {stages}", flush=True)
    say(f"{stages} stages on the deepest path, {least} on the shallowest, limit {arguments.limit}")
    if stages <= arguments.limit:
        say(f"PASS: {stages} stages, at most {arguments.limit} allowed")
        return 0
    say(f"FAIL: {stages} stages, over the limit of {arguments.limit}")
    return 1


def main():
    arguments = parse_arguments()
    if not arguments.self_test:
        return judge(arguments.netlist, arguments)
    netlist = gate_netlist.Netlist(arguments.netlist)
    status = judge(add_stages(netlist, arguments.end, arguments.work), arguments)
    if status != 0:
        say("self-test passed: the copy failed")
        return 0
    say("self-test FAILED: the copy passed")
    return 1


if __name__ == "__main__":
    gate_netlist.main_guard(main)
