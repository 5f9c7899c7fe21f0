#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

OWN_CELL_MODELS = {"ICGx1_ASAP7_75t_L"}
EXTRA_CYCLES = 64
BENCH_TOP = "scan_shift_tb"


def say(text):
    gate_netlist.say("scan", text)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prepare or judge the scan shift simulation.")
    parser.add_argument("step", choices=["prepare", "verdict"])
    parser.add_argument("--folder", required=True, help="folder of the simulation")
    parser.add_argument("--netlist", help="netlist with stitched chains")
    parser.add_argument("--chains", help="chain report of the layout")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--break-chain", action="store_true", help="rewire one scan input in a copy of the netlist")
    return parser.parse_args()


def read_chains(path, chain_count):
    """Chain members in shift order, from the layout's report."""
    if not path or not os.path.exists(path):
        raise gate_netlist.NetlistError(f"chain report {path} is missing")
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[2].isdigit():
                raise gate_netlist.NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, position, name = int(words[0]), words[1], int(words[2]), words[3]
            members = chains.setdefault(chain, {"clock": clock, "flops": []})["flops"]
            if position != len(members):
                raise gate_netlist.NetlistError(f"{path}:{number}: position {position} of chain {chain} out of order")
            members.append(name.replace("\\", ""))
    if sorted(chains) != list(range(chain_count)):
        raise gate_netlist.NetlistError(f"{path} lists chains {sorted(chains)}, {chain_count} expected")
    return chains


def netlist_name(netlist, name):
    """The netlist's key of an instance named in the layout's report."""
    for key in (name, "\\" + name):
        if key in netlist.instances:
            return key
    raise gate_netlist.NetlistError(f"the netlist has no instance {name} of the chain report")


def break_chain(netlist, chains):
    """Rewire one flop's scan input past its predecessor, in a copy of the netlist text."""
    chain = max(chains, key=lambda index: len(chains[index]["flops"]))
    flops = chains[chain]["flops"]
    position = len(flops) // 2
    victim = netlist.instances[netlist_name(netlist, flops[position])]
    skipped_source = netlist.instances[netlist_name(netlist, flops[position - 2])]
    source_net = skipped_source.pins["QN"][0]
    statement = netlist.text[victim.start:victim.end]
    rewired, count = re.subn(r"\.SI\((\\\S+ |[^)]*)\)", lambda match: f".SI({source_net} )", statement)
    if count != 1:
        raise gate_netlist.NetlistError(f"no scan input found on {victim.name}")
    say(f"self-test: chain {chain} position {position} ({victim.name}) now takes its scan input from position {position - 2}")
    return netlist.text[:victim.start] + rewired + netlist.text[victim.end:], chain


def write_bench(path, netlist, chains):
    """A bench that shifts a pattern through every chain and compares what leaves."""
    declarations = gate_netlist.port_declarations(netlist)
    lengths = [len(chains[index]["flops"]) for index in range(len(chains))]
    longest = max(lengths)
    cycles = longest + EXTRA_CYCLES
    lines = [
        "// Scan shift bench",
        "",
        "`timescale 1ns / 1ps",
        "",
        f"module {BENCH_TOP};",
        "",
        f"  localparam int CHAINS = {len(lengths)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        "",
        *declarations,
        "",
        "  real period_ns = 10.0;",
        "  logic [CHAINS-1:0] pattern [CYCLES];",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "",
        "  fdeq_lane dut (.*);",
        "",
        "  // Run both clocks together, as in scan shift",
        "  initial begin",
        "    void'($value$plusargs(\"period_ns=%f\", period_ns));",
        "    clk_core = 1'b0;",
        "    clk_cfg = 1'b0;",
        "    forever begin",
        "      #(period_ns / 2.0);",
        "      clk_core = ~clk_core;",
        "      clk_cfg = ~clk_cfg;",
        "    end",
        "  end",
        "",
        "  // Shift a pseudo-random pattern into every chain and compare what comes out",
        "  initial begin",
        "    logic [31:0] state;",
        "    logic expected;",
        "    int failed;",
        "",
        "    state = 32'h1d87_2b41;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "        pattern[cycle][chain] = state[0];",
        "      end",
        "    end",
        "",
        "    // Hold the lane in shift, every other input quiet",
        *[f"    {name} = '0;" for name, (direction, _) in sorted(netlist.ports.items())
          if direction == "input" and name not in ("clk_core", "clk_cfg")],
        "    rst_core_n = 1'b1;",
        "    rst_cfg_n = 1'b1;",
        "    scan_en = 1'b1;",
        "    $display(\"scan: shifting %0d cycles through %0d chains at %0.1f ns\", CYCLES, CHAINS, period_ns);",
        "",
        "    @(negedge clk_core);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[chain] = pattern[cycle][chain];",
        "      end",
        "      @(posedge clk_core);",
        "      @(negedge clk_core);",
        "",
        "      // A kit scan flop inverts, so a chain of odd length inverts its pattern",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain] - 1) begin",
        "          expected = pattern[cycle - LENGTH[chain] + 1][chain] ^ LENGTH[chain][0];",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (errors[chain] == 0) begin",
        "              $display(\"scan: chain %0d wrong at cycle %0d, scan_out %b where %b was shifted in %0d cycles earlier\",",
        "                       chain, cycle, scan_out[chain], expected, LENGTH[chain] - 1);",
        "            end",
        "            errors[chain]++;",
        "          end",
        "        end",
        "      end",
        "    end",
        "",
        "    // Report each chain",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (errors[chain] == 0) begin",
        "        $display(\"scan: chain %0d passed, %0d flops, %0d bits compared\", chain, LENGTH[chain], checked[chain]);",
        "      end else begin",
        "        $display(\"scan: chain %0d FAILED, %0d of %0d bits wrong\", chain, errors[chain], checked[chain]);",
        "        failed++;",
        "      end",
        "    end",
        "    $display(\"FIGURE scan_chains_passed %0d\", CHAINS - failed);",
        "    if (failed == 0) begin",
        "      $display(\"BENCH PASS\");",
        "    end else begin",
        "      $display(\"BENCH FAIL\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def prepare(arguments):
    folder = arguments.folder
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*", "*.log")):
        os.remove(stale)

    # Read the netlist and the chains
    say(f"reading {arguments.netlist}")
    netlist = gate_netlist.Netlist(arguments.netlist)
    netlist.connect(gate_netlist.read_pin_directions())
    chains = read_chains(arguments.chains, arguments.chain_count)
    for chain in chains.values():
        for name in chain["flops"]:
            netlist_name(netlist, name)
    lengths = [len(chains[index]["flops"]) for index in sorted(chains)]
    say(f"{len(chains)} chains from {arguments.chains}, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")

    # Write the netlist to simulate, broken for the self-test
    text = netlist.text
    if arguments.break_chain:
        text, chain = break_chain(netlist, chains)
        with open(os.path.join(folder, "broken_chain.txt"), "w") as note:
            note.write(f"{chain}\n")
    elif os.path.exists(os.path.join(folder, "broken_chain.txt")):
        os.remove(os.path.join(folder, "broken_chain.txt"))
    with open(os.path.join(folder, "netlist.v"), "w") as copy:
        copy.write(text)

    # Write the cell models, the bench and its run
    masters = {instance.master for instance in netlist.instances.values()}
    gate_netlist.kit_cell_models(masters, OWN_CELL_MODELS, os.path.join(folder, "cells.v"))
    write_bench(os.path.join(folder, f"{BENCH_TOP}.sv"), netlist, chains)
    with open(os.path.join(folder, "runs.txt"), "w") as runs:
        runs.write("+test=scan_shift\n")
    say(f"bench, cells and netlist written to {folder}")
    return 0


def verdict(arguments):
    logs = glob.glob(os.path.join(arguments.folder, "*", "test=scan_shift.log"))
    if len(logs) != 1:
        say(f"FAIL: {len(logs)} simulation logs in {arguments.folder}, one expected")
        return 1
    log_path = logs[0]
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("scan: chain"):
            print(line, flush=True)
    passed = [line for line in lines if re.match(r"scan: chain \d+ passed", line)]
    failed = [int(re.match(r"scan: chain (\d+) FAILED", line).group(1)) for line in lines if re.match(r"scan: chain \d+ FAILED", line)]
    last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]
    broken_note = os.path.join(arguments.folder, "broken_chain.txt")

    # Expect exactly the broken chain to fail in the self-test
    if os.path.exists(broken_note):
        with open(broken_note) as note:
            broken = int(note.read())
        if failed == [broken] and len(passed) == arguments.chain_count - 1:
            say(f"self-test passed: the rewired chain {broken} failed and the other {len(passed)} passed")
            return 0
        say(f"self-test FAILED: chain {broken} was rewired, the simulation failed chains {failed} and passed {len(passed)}")
        return 1

    if len(passed) == arguments.chain_count and not failed and last == ["BENCH PASS"]:
        say(f"PASS: all {arguments.chain_count} chains shift")
        return 0
    say(f"FAIL: {len(passed)} chains passed, chains {failed} failed; see {log_path}")
    return 1


def main():
    arguments = parse_arguments()
    if arguments.step == "prepare":
        return prepare(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    gate_netlist.main_guard(main)
