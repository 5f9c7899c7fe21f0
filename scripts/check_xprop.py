#!/usr/bin/env python3
"""Four-state simulation of the netlist after reset"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

OWN_CELL_MODELS = {"ICGx1_ASAP7_75t_L"}
BENCH_TOP = "reset_xprop_tb"
CONTROL_OUTPUTS = ["out_valid", "out_block_start", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                   "s_axi_arready", "s_axi_rvalid"]
DATA_OUTPUTS = ["out_i0", "out_q0", "out_i1", "out_q1", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp"]
QUIET_INPUTS = ["in_valid", "in_block_start", "s_axi_awvalid", "s_axi_wvalid", "s_axi_arvalid",
                "s_axi_bready", "s_axi_rready", "scan_en"]
UNKNOWN_INPUTS = ["in_i0", "in_q0", "in_i1", "in_q1", "s_axi_awaddr", "s_axi_wdata", "s_axi_wstrb",
                  "s_axi_araddr", "scan_in"]
RESET_CYCLES = 12
CHECK_FROM = 8
RUN_CYCLES = 200
BROKEN_RESET = "rst_cfg_n"
BROKEN_OUTPUT = "s_axi_bvalid"
BUFFERS = {r"^(BUF|HB)": 0, r"^INV": 1}

# Matrix registers and the bits that each reset value sets
MATRIX_REGISTERS = ["staged_m00", "staged_m01", "staged_m10", "staged_m11", "m00", "m01", "m10", "m11"]
MATRIX_BITS = 13
MATRIX_RESETS = {"identity": {("staged_m00", 10), ("staged_m11", 10), ("m00", 10), ("m11", 10)}, "zero": set()}


def say(text):
    gate_netlist.say("xprop", text)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prepare or judge the four-state reset simulation.")
    parser.add_argument("step", choices=["prepare", "verdict"])
    parser.add_argument("--folder", required=True, help="folder of the simulation")
    parser.add_argument("--netlist", help="netlist to simulate")
    parser.add_argument("--break-reset", action="store_true", help="remove the reset of one register in a copy of the netlist")
    parser.add_argument("--matrix", choices=sorted(MATRIX_RESETS),
                        help="also hold the staged and committed matrix registers to this reset value")
    return parser.parse_args()


def break_reset(netlist):
    """Remove the clk_cfg reset from the register behind s_axi_bvalid, in a copy of the netlist text.

    The reset input of that register's next-state logic is tied to the level
    of a released reset. The register holds its value while bready is low, so
    without its reset it keeps the unknown value that it starts with.
    """
    (register, _), _ = gate_netlist.trace_back(netlist, BROKEN_OUTPUT, BUFFERS)
    if register not in netlist.instances or "D" not in netlist.instances[register].pins:
        raise gate_netlist.NetlistError(f"{BROKEN_OUTPUT} does not come from a register")
    gates = [(netlist.drivers[netlist.instances[register].pins["D"][0]][0], 0)]
    seen = set()
    while gates:
        name, depth = gates.pop(0)
        if name in seen or name not in netlist.instances:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        for pin, bits in instance.pins.items():
            if not bits or netlist.drivers.get(bits[0]) == (name, pin):
                continue
            source, inversions = gate_netlist.trace_back(netlist, bits[0], BUFFERS)
            if source == ("port", BROKEN_RESET):
                idle = (1 + inversions) % 2
                statement = netlist.text[instance.start:instance.end]
                rewired, count = re.subn(rf"\.{pin}\(\s*{re.escape(bits[0])}\s*\)", f".{pin}(1'b{idle})", statement)
                if count != 1:
                    raise gate_netlist.NetlistError(f"cannot rewire {name}/{pin}")
                say(f"self-test: {name}/{pin}, in the next state of {register}, no longer sees {BROKEN_RESET} and is tied to {idle}")
                return netlist.text[:instance.start] + rewired + netlist.text[instance.end:]
            if depth < 4 and source[0] in netlist.instances and "CLK" not in netlist.instances[source[0]].pins:
                gates.append((source[0], depth + 1))
    raise gate_netlist.NetlistError(f"no {BROKEN_RESET} input found in the next state of {register}")


def net_reference(name):
    """A hierarchical name of a net inside dut, escaped where it needs it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"dut.{name}"
    return f"dut.\\{name.lstrip(chr(92))} "


def matrix_checks(netlist, reset):
    """The QN net of every matrix register and the level it must hold after a full reset."""
    checks = []
    for register in MATRIX_REGISTERS:
        for bit in range(MATRIX_BITS):
            name = f"\\u_cfg_core.{register}[{bit}]$_DFF_P_"
            instance = netlist.instances.get(name)
            if instance is None or len(instance.pins.get("QN", [])) != 1:
                raise gate_netlist.NetlistError(f"no register {name} with a QN output")
            level = 0 if (register, bit) in MATRIX_RESETS[reset] else 1
            checks.append((f"{register}[{bit}]", net_reference(instance.pins["QN"][0]), level))
    return checks


def write_bench(path, netlist, matrix=None):
    """A bench that resets the lane from an unknown state with unknown data and watches the control outputs."""
    for name in CONTROL_OUTPUTS + QUIET_INPUTS + UNKNOWN_INPUTS + ["rst_core_n", "rst_cfg_n", "clk_core", "clk_cfg"]:
        if name not in netlist.ports:
            raise gate_netlist.NetlistError(f"the netlist has no port {name}")
    data_outputs = [name for name in DATA_OUTPUTS if name in netlist.ports]
    checks = matrix_checks(netlist, matrix) if matrix else []
    matrix_lines = [
        "      // Read each matrix register's QN, which nothing has written since the reset",
        *[f"      if ({reference} !== 1'b{level}) begin\n"
          f"        $display(\"xprop: matrix register {label} has QN %b, 1'b{level} expected\", {reference});\n"
          f"        matrix_wrong++;\n"
          f"      end" for label, reference, level in checks],
        f"      $display(\"xprop: matrix registers at the {matrix} reset value: %0d of {len(checks)}\", {len(checks)} - matrix_wrong);",
    ] if checks else []
    lines = [
        "// Reset bench in four states",
        "",
        "`timescale 1ns / 1ps",
        "",
        f"module {BENCH_TOP};",
        "",
        f"  localparam int RESET_CYCLES = {RESET_CYCLES};",
        f"  localparam int CHECK_FROM = {CHECK_FROM};",
        f"  localparam int RUN_CYCLES = {RUN_CYCLES};",
        "",
        *gate_netlist.port_declarations(netlist),
        "",
        "  real period_ns = 0.88889;",
        "  int unknown_cycles [string];",
        "  int data_unknown_cycles [string];",
        "  int cycle = 0;",
        "  int unknown_at_start = 0;",
        "  int matrix_wrong = 0;",
        "",
        "  fdeq_lane dut (.*);",
        "",
        "  // Run clk_cfg at half the rate of clk_core, rising edges aligned",
        "  initial begin",
        "    void'($value$plusargs(\"period_ns=%f\", period_ns));",
        "    clk_core = 1'b0;",
        "    clk_cfg = 1'b0;",
        "    forever begin",
        "      #(period_ns / 2.0);",
        "      clk_core = 1'b1;",
        "      clk_cfg = ~clk_cfg;",
        "      #(period_ns / 2.0);",
        "      clk_core = 1'b0;",
        "    end",
        "  end",
        "",
        "  always @(posedge clk_core) begin",
        "    cycle <= cycle + 1;",
        "  end",
        "",
        "  // Note an unknown output at the falling edge of clk_core",
        "  task automatic note(string name, logic unknown, bit control);",
        "    if (unknown) begin",
        "      if (control) begin",
        "        if (!unknown_cycles.exists(name)) begin",
        "          $display(\"xprop: %s unknown at cycle %0d\", name, cycle);",
        "          unknown_cycles[name] = 0;",
        "        end",
        "        unknown_cycles[name]++;",
        "      end else begin",
        "        if (!data_unknown_cycles.exists(name)) begin",
        "          data_unknown_cycles[name] = 0;",
        "        end",
        "        data_unknown_cycles[name]++;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    int failed;",
        "",
        "    // Hold valid and ready inputs low and the data unknown, with both resets asserted",
        *[f"    {name} = '0;" for name in QUIET_INPUTS],
        *[f"    {name} = 'x;" for name in UNKNOWN_INPUTS],
        "    rst_core_n = 1'b0;",
        "    rst_cfg_n = 1'b0;",
        "    $display(\"xprop: both resets for %0d clk_core cycles, checked from cycle %0d to %0d\", RESET_CYCLES, CHECK_FROM, RUN_CYCLES);",
        "",
        "    // Release both resets together, between clock edges",
        "    wait (cycle == RESET_CYCLES);",
        "    @(negedge clk_core);",
        "    rst_core_n = 1'b1;",
        "    rst_cfg_n = 1'b1;",
        "  end",
        "",
        "  // Check every cycle once the resets have acted",
        "  always @(negedge clk_core) begin",
        "    if (cycle == 1) begin",
        *[f"      unknown_at_start += $isunknown({name});" for name in CONTROL_OUTPUTS],
        "    end",
        "    if (cycle >= CHECK_FROM && cycle < RUN_CYCLES) begin",
        *[f"      note(\"{name}\", $isunknown({name}), 1'b1);" for name in CONTROL_OUTPUTS],
        *[f"      note(\"{name}\", $isunknown({name}), 1'b0);" for name in data_outputs],
        "    end",
        "    if (cycle == RUN_CYCLES) begin",
        *matrix_lines,
        "      $display(\"xprop: %0d control outputs unknown after the first edge\", unknown_at_start);",
        "      foreach (data_unknown_cycles[name]) begin",
        "        $display(\"xprop: data output %s unknown in %0d cycles, not judged\", name, data_unknown_cycles[name]);",
        "      end",
        "      if (unknown_at_start == 0) begin",
        "        $display(\"xprop: the lane did not start unknown, so the check shows nothing\");",
        "        $display(\"BENCH FAIL\");",
        "      end else if (matrix_wrong != 0) begin",
        "        $display(\"BENCH FAIL\");",
        "      end else if (unknown_cycles.size() == 0) begin",
        f"        $display(\"xprop: no control output unknown in cycles %0d to %0d\", CHECK_FROM, RUN_CYCLES - 1);",
        "        $display(\"BENCH PASS\");",
        "      end else begin",
        "        foreach (unknown_cycles[name]) begin",
        "          $display(\"xprop: control output %s unknown in %0d cycles\", name, unknown_cycles[name]);",
        "        end",
        "        $display(\"BENCH FAIL\");",
        "      end",
        "      $finish;",
        "    end",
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

    # Read the netlist
    say(f"reading {arguments.netlist}")
    netlist = gate_netlist.Netlist(arguments.netlist)
    netlist.connect(gate_netlist.read_pin_directions())

    # Write the netlist to simulate, broken for the self-test
    text = netlist.text
    note = os.path.join(folder, "broken_reset.txt")
    if arguments.break_reset:
        text = break_reset(netlist)
        with open(note, "w") as note_file:
            note_file.write(BROKEN_RESET + "\n")
    elif os.path.exists(note):
        os.remove(note)
    with open(os.path.join(folder, "netlist.v"), "w") as copy:
        copy.write(text)

    # Write the cell models, the bench and its run
    masters = {instance.master for instance in netlist.instances.values()}
    gate_netlist.kit_cell_models(masters, OWN_CELL_MODELS, os.path.join(folder, "cells.v"))
    write_bench(os.path.join(folder, f"{BENCH_TOP}.sv"), netlist, arguments.matrix)
    expectation = os.path.join(folder, "matrix.txt")
    if arguments.matrix:
        with open(expectation, "w") as matrix_file:
            matrix_file.write(arguments.matrix + "\n")
    elif os.path.exists(expectation):
        os.remove(expectation)
    with open(os.path.join(folder, "runs.txt"), "w") as runs:
        runs.write("+test=reset_xprop\n")
    say(f"bench, cells and netlist written to {folder}")
    return 0


def verdict(arguments):
    logs = glob.glob(os.path.join(arguments.folder, "*", "test=reset_xprop.log"))
    if len(logs) != 1:
        say(f"FAIL: {len(logs)} simulation logs in {arguments.folder}, one expected")
        return 1
    log_path = logs[0]
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith("xprop:"):
            print(line, flush=True)
    unknown = [re.match(r"xprop: control output (\S+) unknown", line).group(1)
               for line in lines if re.match(r"xprop: control output \S+ unknown", line)]
    clean = any(line.startswith("xprop: no control output unknown") for line in lines)
    last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]

    # Expect the AXI side to stay unknown in the self-test
    if os.path.exists(os.path.join(arguments.folder, "broken_reset.txt")):
        if BROKEN_OUTPUT in unknown and last == ["BENCH FAIL"]:
            say(f"self-test passed: without {BROKEN_RESET} the check found {', '.join(unknown)} unknown")
            return 0
        say(f"self-test FAILED: with {BROKEN_RESET} cut, the check found {unknown or 'nothing'} unknown")
        return 1

    # Hold the matrix to its expected reset value where one is given
    expectation = os.path.join(arguments.folder, "matrix.txt")
    if os.path.exists(expectation):
        with open(expectation) as matrix_file:
            matrix = matrix_file.read().strip()
        counts = [re.match(r"xprop: matrix registers at the \S+ reset value: (\d+) of (\d+)", line) for line in lines]
        counts = [match for match in counts if match]
        if len(counts) != 1 or counts[0].group(1) != counts[0].group(2):
            say(f"FAIL: the matrix registers do not all hold the {matrix} reset value; see {log_path}")
            return 1
        say(f"the matrix holds the {matrix} reset value in all {counts[0].group(2)} registers")

    if clean and not unknown and last == ["BENCH PASS"]:
        say(f"PASS: no control output unknown after reset")
        return 0
    say(f"FAIL: {', '.join(unknown) or 'the bench'} unknown after reset; see {log_path}")
    return 1


def main():
    arguments = parse_arguments()
    if arguments.step == "prepare":
        return prepare(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    gate_netlist.main_guard(main)
