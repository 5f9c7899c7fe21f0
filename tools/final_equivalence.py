#!/usr/bin/env python3
"""Final netlist against the cloned placement netlist"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Share the library and netlist handling of the other two checks
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equivalence import flavours_of, kit_libraries, strip_netlist
from clone_equivalence import INSTANCE, REGISTER_MASTER

PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SIDES = ("reference", "final")
MEANING = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "final netlist refused",
           4: "job, library or reference netlist refused", 5: "eqcheck could not run"}
# Expected exit code of each self-test
SELF_TESTS = {"register": 1, "hold": 1, "restitch": 0}


def say(text):
    print(f"final equivalence: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove the final netlist equal to the cloned placement netlist.")
    parser.add_argument("--reference", required=True, help="cloned placement netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--work", required=True, help="folder of this check, rebuilt on every run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty view of a macro, compared at its pins")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in functional mode")
    parser.add_argument("--remove-port", action="append", default=[], help="output that layout rewires")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200, help="wall-clock budget in seconds")
    parser.add_argument("--self-test", choices=sorted(SELF_TESTS),
                        help="register or hold: move one D-path pin to the register's scan input, which must fail; "
                             "restitch: reverse the order of all scan inputs, which must pass")
    parser.add_argument("--fault-instance", default="", help="part of the name of the instance to break")
    return parser.parse_args()


class Netlist:
    """Instances of a flat netlist with their pins, and the driver of every net."""

    def __init__(self, text):
        self.text = text
        self.instances = []
        self.driver = {}
        self.readers = {}
        for match in INSTANCE.finditer(text):
            if match["master"] == "module":
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match["pins"])}
            instance = {"match": match, "master": match["master"], "name": match["name"].lstrip("\\").rstrip(),
                        "pins": pins}
            self.instances.append(instance)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = instance
                else:
                    self.readers.setdefault(net, []).append((instance, pin))

    def registers(self):
        return [instance for instance in self.instances if REGISTER_MASTER.match(instance["master"])]

    def source(self, net):
        """The cell that drives net, looking through buffers and inverters."""
        for _ in range(64):
            cell = self.driver.get(net)
            if cell is None or not PASS_THROUGH.match(cell["master"]):
                return cell
            inputs = [value for pin, value in cell["pins"].items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                return cell
            net = inputs[0]
        return None

    def is_logic(self, net):
        """Whether net comes from a gate of several inputs, not a register, a tie or a port."""
        cell = self.source(net)
        if cell is None or REGISTER_MASTER.match(cell["master"]):
            return False
        return sum(1 for pin in cell["pins"] if pin not in OUTPUT_PINS) > 1


def pin_span(instance, pin):
    """Start and end of a pin's net in the whole text."""
    match = instance["match"]
    found = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", match["pins"])
    return match.start("pins") + found.start(1), match.start("pins") + found.end(1)


def replace_nets(text, edits):
    """Put new nets at the given spans, keeping an escaped name apart from the closing parenthesis."""
    pieces = []
    last = 0
    for (start, end), net in sorted(edits):
        pieces += [text[last:start], net + " " if net.startswith("\\") else net]
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def plant_fault(text, kind, wanted):
    """Change the final netlist for a self-test, and give the netlist and a description."""
    netlist = Netlist(text)
    registers = [register for register in netlist.registers() if "D" in register["pins"] and "SI" in register["pins"]]

    # Reverse the order of every scan input, as a re-stitched chain would change it
    if kind == "restitch":
        nets = [register["pins"]["SI"] for register in registers]
        edits = [(pin_span(register, "SI"), net) for register, net in zip(registers, reversed(nets))]
        return replace_nets(text, edits), f"scan inputs of {len(registers)} registers reversed in order"

    # Find one register whose D comes from logic and whose scan input is another net
    for register in registers:
        data, scan_input = register["pins"]["D"], register["pins"]["SI"]
        if not netlist.is_logic(data) or data == scan_input:
            continue
        if kind == "register" and wanted in register["name"]:
            edit = (pin_span(register, "D"), scan_input)
            return replace_nets(text, [edit]), f"{register['name']} D moved from {data} to its scan input {scan_input}"

        # Find a hold buffer that drives this D directly
        buffer = netlist.driver.get(data)
        if kind == "hold" and buffer and HOLD_BUFFER.match(buffer["name"]) and wanted in buffer["name"]:
            edit = (pin_span(buffer, "A"), scan_input)
            change = f"input moved from {buffer['pins']['A']} to {scan_input}, the scan input of {register['name']}"
            return replace_nets(text, [edit]), f"hold buffer {buffer['name']} {change}"
    raise SystemExit(f"final equivalence: FAIL: no {kind} matches '{wanted}' for the self-test")


def write_job(path, libraries, arguments):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.hold))
    lines = [
        "input_paths: ['in/reference.v', 'in/final.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired",
        f"clock: {quoted(arguments.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
    ]
    # Two clocks, so glitches on clocks and resets are left to timing
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append(f"constants: {{{held}}}")
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def prepare(arguments, work):
    """Copy both netlists into work, and give the libraries, or None where an input is missing."""
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Read both netlists
    texts = {}
    for side in SIDES:
        path = getattr(arguments, side)
        if not os.path.exists(path):
            say(f"FAIL: {path} is missing")
            return None
        with open(path) as netlist:
            texts[side] = netlist.read()

    # Collect the libraries of both netlists' flavours, macros last
    flavours = flavours_of(texts["reference"] + texts["final"])
    library_folder = os.path.join(os.path.dirname(work), "lib")
    os.makedirs(library_folder, exist_ok=True)
    macros = [os.path.realpath(os.path.expandvars(path)) for path in arguments.macro_lib]
    libraries = kit_libraries(library_folder, flavours) + macros
    say(f"flavours {' '.join(flavours)}, {len(macros)} macro libraries")

    # Change the final netlist for a self-test
    if arguments.self_test:
        texts["final"], change = plant_fault(texts["final"], arguments.self_test, arguments.fault_instance)
        say(f"self-test {arguments.self_test}: {change}")

    # Copy both without the rewired outputs and the physical-only cells
    for side in SIDES:
        stripped, dropped = strip_netlist(texts[side], set(arguments.remove_port))
        with open(os.path.join(inputs, f"{side}.v"), "w") as netlist_copy:
            netlist_copy.write(stripped)
        count = sum(1 for match in INSTANCE.finditer(stripped) if match["master"] != "module")
        say(f"{side}: {getattr(arguments, side)}, {count} instances, {dropped} physical cells dropped, "
            f"without {', '.join(arguments.remove_port) or 'no port'}")
    return libraries


def read_report(work):
    """The report's verdict, strictness and compare point counts, or None."""
    try:
        with open(os.path.join(work, "report.json")) as report_file:
            report = json.load(report_file)
        points = [design["compare_points"] for design in report["designs"]]
        variables = [design["free_variables"] for design in report["designs"]]
        return {"strictness": report["mode"]["strictness"],
                "claim": report.get("claim", ""),
                "points": points[0]["common"],
                "registers": variables[0]["sequential_outputs"],
                "one_sided": sum(item["one_sided"] for item in points + variables)}
    except (OSError, ValueError, KeyError, IndexError, TypeError):
        return None


def prove(arguments, work):
    """Run the proof in work, and give eqcheck's exit code, or None where it could not be judged."""
    started = time.monotonic()
    libraries = prepare(arguments, work)
    if libraries is None:
        return None

    # Run the proof in the real folder: eqcheck refuses linked paths and inputs beside its job
    write_job(os.path.join(work, "job.yaml"), libraries, arguments)
    say(f"proving register by register in {work}")
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=arguments.wall + 120)
    except subprocess.TimeoutExpired:
        say(f"FAIL: eqcheck ran past {arguments.wall + 120} s")
        return None
    code = result.returncode
    say(f"eqcheck: {MEANING.get(code, f'exit {code}')} after {time.monotonic() - started:.0f} s in all")

    # Accept a pass only as a strict one, with every register and port paired
    report = read_report(work)
    if report is None:
        say(f"FAIL: {work}/report.json is missing or unreadable")
        return None
    say(f"{report['registers']} registers and clock gates paired, {report['points']} compare points, "
        f"{report['one_sided']} one-sided, strictness {report['strictness']}")
    if code == 0 and (report["strictness"] != "strict" or report["one_sided"]):
        say("FAIL: the pass is not register by register, or leaves a register or port unpaired")
        return None
    return code


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    code = prove(arguments, work)

    # Judge the self-test by the exit code that its change must give
    if arguments.self_test:
        expected = SELF_TESTS[arguments.self_test]
        if code == expected:
            say(f"self-test passed: the changed netlist was found {MEANING[expected]}")
            return 0
        given = "no verdict" if code is None else MEANING.get(code, f"exit {code}")
        say(f"self-test FAILED: the changed netlist gave {given}, where {MEANING[expected]} was expected")
        return 1

    if code != 0:
        given = "no verdict" if code is None else MEANING.get(code, f"exit {code}")
        say(f"FAIL: {given}; see {work}/eqcheck.log")
        return 1
    open(os.path.join(work, "PASS"), "w").close()
    say("PASS: equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
