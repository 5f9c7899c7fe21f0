#!/usr/bin/env python3
"""Scope of a functional change between two netlists"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

# Share the library and netlist handling of the other checks
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equivalence import flavours_of, kit_libraries, strip_netlist
from clone_equivalence import INSTANCE, REGISTER_MASTER
from final_equivalence import MEANING, OUTPUT_PINS, Netlist, pin_span, read_report, replace_nets

SIDES = ("reference", "changed")
DRIVING_PINS = OUTPUT_PINS | {"H", "L"}
TIMESTAMP = re.compile(r"^\[[^\]]*\]\s*")
CONSTANT = re.compile(r"^\d*'[bh][01]+$")
PLAIN_DOLLAR_NAME = re.compile(r"^([ \t]*\w+[ \t]+)([A-Za-z_]\w*\$[\w$]*)([ \t]*\()", re.M)
CUT_PORT = "scope_cut"
CONE_LIMIT = 400
SELF_TESTS = ("extra", "missing")
MEANINGS = {**MEANING, 3: "changed netlist refused"}


def say(text):
    print(f"change equivalence: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Prove that two netlists differ exactly at the next state of the given registers.")
    parser.add_argument("--reference", required=True, help="netlist before the change")
    parser.add_argument("--changed", required=True, help="netlist after the change")
    parser.add_argument("--work", required=True, help="folder of this check, whose runs are replaced on every run")
    parser.add_argument("--expect", action="append", required=True,
                        help="register whose next state must differ, by instance name with or without "
                             "the suffix that synthesis adds after '$'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty view of a macro, compared at its pins")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in functional mode")
    parser.add_argument("--remove-port", action="append", default=[], help="output that layout rewires")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="wall-clock budget of each proof in seconds")
    parser.add_argument("--self-test", choices=SELF_TESTS,
                        help="extra: move the D pin of the fault register to its own inverted output; "
                             "missing: give one expected register its reference logic again; the check must fail")
    parser.add_argument("--fault-register", default="", help="register that the self-test changes")
    return parser.parse_args()


def find_register(netlist, wanted):
    """The one register named wanted, whole or up to the suffix after '$', or None."""
    found = [register for register in netlist.registers()
             if register["name"] == wanted or register["name"].split("$", 1)[0] == wanted]
    return found[0] if len(found) == 1 else None


def escape_names(text):
    """Write instance names that hold '$' as escaped names, which mean the same and which the parser reads."""
    return PLAIN_DOLLAR_NAME.sub(lambda match: f"{match[1]}\\{match[2]} {match[3]}", text)


def spaced(net):
    """An escaped name ends at white space, so keep it apart from the closing parenthesis."""
    return net + " " if net.startswith("\\") else net


def input_ports(text):
    return set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))


def drivers(netlist):
    """The driving instance and pin of every net, tie cells included."""
    found = {}
    for instance in netlist.instances:
        for pin, net in instance["pins"].items():
            if pin in DRIVING_PINS:
                found[net] = (instance, pin)
    return found


def break_register(text, wanted):
    """Move a register's D pin to its own inverted output, so that its next state differs."""
    netlist = Netlist(text)
    register = find_register(netlist, wanted)
    if register is None or "D" not in register["pins"] or "QN" not in register["pins"]:
        raise SystemExit(f"change equivalence: FAIL: no register with D and QN pins matches '{wanted}'")
    data, inverted = register["pins"]["D"], register["pins"]["QN"]
    text = replace_nets(text, [(pin_span(register, "D"), inverted)])
    return text, f"{register['name']} D moved from {data} to its own output {inverted}"


def restore_register(reference_text, changed_text, wanted):
    """Copy the reference's logic cone of one register's D pin into the changed netlist."""
    reference, changed = Netlist(reference_text), Netlist(changed_text)
    reference_register, changed_register = find_register(reference, wanted), find_register(changed, wanted)
    if reference_register is None or changed_register is None:
        raise SystemExit(f"change equivalence: FAIL: '{wanted}' is not one register in both netlists")
    reference_drivers = drivers(reference)
    ports = input_ports(changed_text)
    changed_registers = {register["name"]: register for register in changed.registers()}

    # Walk back from the D pin to register outputs, input ports and constants
    mapping = {}
    cells = []
    pending = [reference_register["pins"]["D"]]
    while pending:
        net = pending.pop()
        if net in mapping:
            continue
        if CONSTANT.match(net) or net.split("[")[0] in ports:
            mapping[net] = net
            continue
        driver = reference_drivers.get(net)
        if driver is None:
            raise SystemExit(f"change equivalence: FAIL: the cone of {wanted} reaches {net}, which has no driver")
        instance, pin = driver
        if REGISTER_MASTER.match(instance["master"]):
            twin = changed_registers.get(instance["name"])
            if twin is None or pin not in twin["pins"]:
                raise SystemExit(f"change equivalence: FAIL: {instance['name']} is missing in the changed netlist")
            mapping[net] = twin["pins"][pin]
            continue
        if instance["master"].startswith("ICG") or len(cells) >= CONE_LIMIT:
            raise SystemExit(f"change equivalence: FAIL: the cone of {wanted} is not plain logic of "
                             f"under {CONE_LIMIT} cells")
        for output, value in instance["pins"].items():
            if output in DRIVING_PINS and value not in mapping:
                mapping[value] = f"scope_restored_net{len(mapping)}"
        cells.append(instance)
        pending += [value for name, value in instance["pins"].items() if name not in DRIVING_PINS]

    # Move the D pin to the copied cone
    root = mapping[reference_register["pins"]["D"]]
    text = replace_nets(changed_text, [(pin_span(changed_register, "D"), root)])

    # Declare the new nets ahead of every use, and write the copied cells at the end of the module
    wires = "".join(f"\n wire {net};" for net in mapping.values() if net.startswith("scope_restored_net"))
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, re.S)
    text = text[:header.end()] + wires + text[header.end():]
    lines = [f" {instance['master']} scope_restored_cell{index} ("
             + ", ".join(f".{pin}({spaced(mapping[net])})" for pin, net in instance["pins"].items()) + ");"
             for index, instance in enumerate(cells)]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    return text, f"{changed_register['name']} D given the reference's cone of {len(cells)} cells again"


def cut_registers(text, names):
    """Drive the D pins of the named registers from new inputs, which both netlists share."""
    netlist = Netlist(text)
    edits = []
    ports = []
    for index, name in enumerate(names):
        register = find_register(netlist, name)
        ports.append(f"{CUT_PORT}{index}")
        edits.append((pin_span(register, "D"), ports[-1]))
    text = replace_nets(text, edits)

    # Add the inputs to the port list and declare them
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    declarations = "".join(f"\n input {port};" for port in ports)
    return text[:header.end(1)] + ", " + ", ".join(ports) + text[header.end(1):header.end()] + declarations + \
        text[header.end():]


def write_job(path, libraries, arguments, points):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.hold))
    lines = [
        "input_paths: ['in/reference.v', 'in/changed.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "registers: paired",
        f"clock: {quoted(arguments.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "max_reported_differences: 64",
    ]
    # Sweep every point once and list those left, instead of stopping at the first differences
    if points:
        lines.append("search: points")
    # Two clocks, so glitches on clocks and resets are left to timing
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")
    if held:
        lines.append(f"constants: {{{held}}}")
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def prepare(arguments, work):
    """Write both jobs' inputs, and give the libraries and the registers' full names, or None."""
    # Clear the last run, keeping make's stamp beside it
    for job in ("points", "rest"):
        shutil.rmtree(os.path.join(work, job), ignore_errors=True)
    for name in ("excerpt.txt", "PASS"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(work, exist_ok=True)

    # Read both netlists
    texts = {}
    for side in SIDES:
        path = getattr(arguments, side)
        if not os.path.exists(path):
            say(f"FAIL: {path} is missing")
            return None
        with open(path) as netlist:
            texts[side] = escape_names(netlist.read())

    # Collect the libraries of both netlists' flavours, macros last
    flavours = flavours_of(texts["reference"] + texts["changed"])
    library_folder = os.path.join(os.path.dirname(work), "lib")
    os.makedirs(library_folder, exist_ok=True)
    macros = [os.path.realpath(os.path.expandvars(path)) for path in arguments.macro_lib]
    libraries = kit_libraries(library_folder, flavours) + macros
    say(f"flavours {' '.join(flavours)}, {len(macros)} macro libraries")

    # Change the changed netlist for a self-test
    if arguments.self_test == "extra":
        texts["changed"], change = break_register(texts["changed"], arguments.fault_register)
        say(f"self-test extra: {change}")
    if arguments.self_test == "missing":
        texts["changed"], change = restore_register(texts["reference"], texts["changed"], arguments.fault_register)
        say(f"self-test missing: {change}")

    # Name each expected register in full, the same in both netlists
    names = []
    netlists = [Netlist(texts[side]) for side in SIDES]
    for wanted in arguments.expect:
        found = [find_register(netlist, wanted) for netlist in netlists]
        if None in found or found[0]["name"] != found[1]["name"]:
            say(f"FAIL: '{wanted}' is not one register of the same name in both netlists")
            return None
        names.append(found[0]["name"])

    # Copy both without the rewired outputs and the physical-only cells, whole and with the expected D pins cut
    for side in SIDES:
        stripped, dropped = strip_netlist(texts[side], set(arguments.remove_port))
        for job, text in (("points", stripped), ("rest", cut_registers(stripped, names))):
            os.makedirs(os.path.join(work, job, "in"), exist_ok=True)
            with open(os.path.join(work, job, "in", f"{side}.v"), "w") as netlist_copy:
                netlist_copy.write(text)
        count = sum(1 for match in INSTANCE.finditer(stripped) if match["master"] != "module")
        say(f"{side}: {getattr(arguments, side)}, {count} instances, {dropped} physical cells dropped, "
            f"without {', '.join(arguments.remove_port) or 'no port'}")
    return libraries, names


def run_checker(arguments, folder):
    """Run eqcheck in folder, and give its exit code and report, or None where it could not be judged."""
    started = time.monotonic()
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, timeout=arguments.wall + 120)
    except subprocess.TimeoutExpired:
        say(f"FAIL: eqcheck ran past {arguments.wall + 120} s in {folder}")
        return None, None
    except OSError as error:
        say(f"FAIL: eqcheck could not start: {error}")
        return None, None
    code = result.returncode
    say(f"eqcheck: {MEANINGS.get(code, f'exit {code}')} after {time.monotonic() - started:.0f} s")
    if code not in (0, 1, 2):
        return None, None
    try:
        with open(os.path.join(folder, "report.json")) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError):
        say(f"FAIL: {folder}/report.json is missing or unreadable")
        return None, None

    # Accept only a comparison register by register, with every register and port paired
    summary = read_report(folder)
    if summary is None or summary["strictness"] != "strict" or summary["one_sided"]:
        say("FAIL: the comparison is not register by register, or leaves a register or port unpaired")
        return None, None
    say(f"{summary['registers']} registers and clock gates paired, {summary['points']} compare points, "
        f"strictness {summary['strictness']}")
    return code, report


def sweep_points(report, code):
    """Points that differ and points left undecided by the sweep, or None where the report does not say."""
    if code == 0:
        return set(), set()
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    diagnosis = report.get("diagnosis") or {}
    if code != 2 or len(reasons) != 1 or reasons[0].get("objects_count") != len(reasons[0].get("objects", [])):
        return None
    differing, undecided = set(), set()
    for item in reasons[0]["objects"]:
        kind, _, point = item.partition(" ")
        (differing if kind == "differs" else undecided).add(point if kind == "differs" else item)

    # The report's list of failing points must agree
    failing = {entry.get("golden") for entry in diagnosis.get("failing", [])}
    if failing != differing:
        return None
    return differing, undecided


def write_excerpt(work, arguments, expected, outcome):
    """Keep the checker's lines on the failing points and its verdicts, for the run record."""
    lines = [f"# {arguments.changed} against {arguments.reference}, expected to differ at: {' '.join(sorted(expected))}"]
    names = sorted(expected | outcome["differing"] | outcome["extra"])
    for job in ("points", "rest"):
        lines.append(f"# {job}: " + ("every point swept once" if job == "points" else
                                     "the expected D pins cut to shared inputs, every other point proved"))
        try:
            with open(os.path.join(work, job, "eqcheck.log")) as log:
                for line in log:
                    line = TIMESTAMP.sub("", line.rstrip())
                    if "Verdict" in line or "Found difference for PO" in line or any(name in line for name in names):
                        lines.append(line)
        except OSError:
            lines.append(f"{job}/eqcheck.log is missing")
    lines += [f"change equivalence: {line}" for line in outcome["summary"]]
    with open(os.path.join(work, "excerpt.txt"), "w") as excerpt:
        excerpt.write("\n".join(lines) + "\n")
    say(f"excerpt written to {work}/excerpt.txt")


def check(arguments, work):
    """Run both proofs, and give the outcome: the point sets and whether the scope holds."""
    outcome = {"holds": False, "differing": set(), "extra": set(), "missing": set(), "undecided": set(),
               "summary": []}
    prepared = prepare(arguments, work)
    if prepared is None:
        return outcome
    libraries, names = prepared
    expected = {f"{name}:data" for name in names}

    # Sweep every point of the whole netlists
    folder = os.path.join(work, "points")
    write_job(os.path.join(folder, "job.yaml"), libraries, arguments, points=True)
    say(f"sweeping every compare point in {folder}")
    code, report = run_checker(arguments, folder)
    swept = None if report is None else sweep_points(report, code)
    if swept is None:
        outcome["undecided"].add("every point: the sweep gave no list of points")
    else:
        outcome["differing"], outcome["undecided"] = swept
        outcome["extra"] = outcome["differing"] - expected
        open_points = {item.partition(" ")[2] for item in outcome["undecided"]}
        outcome["missing"] = expected - outcome["differing"] - open_points

    # Prove every other point with the expected D pins cut
    folder = os.path.join(work, "rest")
    write_job(os.path.join(folder, "job.yaml"), libraries, arguments, points=False)
    say(f"proving every other point in {folder}")
    code, report = run_checker(arguments, folder)
    if code == 1:
        differences = report["comparison"].get("differences", [])
        outcome["extra"] |= {difference["golden"] for difference in differences}
        if report["comparison"].get("differences_truncated"):
            outcome["undecided"].add("every other point: more differences than the report lists")
    elif code != 0:
        given = "no verdict" if code is None else MEANINGS.get(code, f"exit {code}")
        outcome["undecided"].add(f"every other point: {given}")

    # Judge the scope
    outcome["holds"] = code == 0 and swept is not None and not (outcome["extra"] or outcome["missing"] or
                                                                outcome["undecided"])
    outcome["summary"] = [f"expected to differ: {len(expected)}",
                          f"found to differ: {len(outcome['differing']) if swept is not None else 'unknown'}",
                          f"every other point proved: {'yes' if code == 0 else 'no'}"]
    for kind in ("differing", "extra", "missing", "undecided"):
        for point in sorted(outcome[kind]):
            outcome["summary"].append(f"{kind}: {point}")
    for line in outcome["summary"]:
        say(line)
    write_excerpt(work, arguments, expected, outcome)
    return outcome


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    started = time.monotonic()
    outcome = check(arguments, work)
    say(f"{time.monotonic() - started:.0f} s in all")

    # Judge the self-test: the check must fail, at the changed register alone
    if arguments.self_test:
        register = find_register(Netlist(escape_names(open(arguments.changed).read())), arguments.fault_register)
        point = {f"{register['name']}:data"}
        wanted = {"extra": (point, set()), "missing": (set(), point)}[arguments.self_test]
        if not outcome["holds"] and (outcome["extra"], outcome["missing"]) == wanted and not outcome["undecided"]:
            say(f"self-test passed: the check failed with {arguments.self_test} point {next(iter(point))} alone")
            return 0
        say(f"self-test FAILED: the check did not fail with {arguments.self_test} point {next(iter(point))} alone")
        return 1

    if not outcome["holds"]:
        say("FAIL: the change is not proved to be exactly the expected registers")
        return 1
    open(os.path.join(work, "PASS"), "w").close()
    say("PASS: the netlists differ exactly at the expected registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
