#!/usr/bin/env python3
"""Cloned netlist against the uncloned netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# Share the library and netlist handling of the check against the RTL
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equivalence import flavours_of, kit_libraries, strip_netlist

LIB_FLAVOURS = ["LVT", "SLVT"]
INSTANCE = re.compile(r"^[ \t]*(?P<master>\w+)[ \t]+(?P<name>\\\S+|\w+)[ \t]*\((?P<pins>.*?)\)[ \t]*;", re.M | re.S)
COPY_NAME = re.compile(r"_clone\d+$")
REGISTER_MASTER = re.compile(r"^(SDF|DFF)")
PROOF_VERDICT = re.compile(r"^Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)\.", re.M)
COUNTEREXAMPLE = re.compile(r"^Output \d+ of miter .* was asserted in frame (\d+)\.", re.M)
SIDES = ("uncloned", "cloned")


def say(text):
    print(f"clone equivalence: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a cloned netlist equal to its uncloned netlist.")
    parser.add_argument("--uncloned", required=True, help="netlist before cloning")
    parser.add_argument("--cloned", required=True, help="netlist after cloning")
    parser.add_argument("--work", required=True, help="folder of this check, rebuilt on every run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a cell that Liberty cannot describe")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty view of a macro, cut at its pins")
    parser.add_argument("--threads", type=int, default=4, help="threads of the two conversions together")
    parser.add_argument("--limit", type=int, default=1200, help="wall-clock budget of the whole check in seconds")
    parser.add_argument("--self-test", choices=["move", "tie"],
                        help="plant a fault in one copy (D moved to its scan input, or D tied high), which must fail")
    parser.add_argument("--fault-copy", default="", help="part of the name of the copy to break, else the first copy")
    return parser.parse_args()


def register_copies(text):
    """Instances of the netlist that are register copies, as match objects."""
    return [match for match in INSTANCE.finditer(text)
            if REGISTER_MASTER.match(match["master"]) and COPY_NAME.search(match["name"].rstrip())]


def plant_fault(text, kind, wanted):
    """Break one register copy, and give the netlist and a description."""
    copies = [match for match in register_copies(text) if wanted in match["name"]]
    if not copies:
        raise SystemExit(f"clone equivalence: FAIL: no register copy matches '{wanted}' for the self-test")
    copy = copies[0]
    pins = copy["pins"]
    data = re.search(r"\.D\(\s*([^()]*?)\s*\)", pins)
    scan_input = re.search(r"\.SI\(\s*([^()]*?)\s*\)", pins)
    if not data or not scan_input or data[1] == scan_input[1]:
        raise SystemExit(f"clone equivalence: FAIL: {copy['name']} has no separate D and SI nets to break")
    new_net = scan_input[1] if kind == "move" else "1'b1"
    broken = pins[:data.start(1)] + new_net + pins[data.end(1):]
    start, end = copy.span("pins")
    name = copy["name"].lstrip("\\").rstrip()
    change = f"moved from {data[1]} to the scan input {new_net}" if kind == "move" else f"tied high instead of {data[1]}"
    return text[:start] + broken + text[end:], f"{name} D {change}"


def macro_names(paths):
    """Cell names of the macros' Liberty views."""
    names = []
    for path in paths:
        with open(path) as liberty:
            names += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", liberty.read(), re.M)
    return names


def write_script(path, settings, netlist, top, aiger):
    lines = ["# Read the cells, the models and the macros as boxes"]
    lines += [f"read_liberty -ignore_miss_func {library}" for library in settings["libraries"]]
    lines += [f"read_verilog -overwrite {model}" for model in settings["models"]]
    lines += [f"read_liberty -lib {library}" for library in settings["macro_libraries"]]
    lines += ["", "# Read the netlist and cut the macros at their pins", f"read_verilog {netlist}", f"hierarchy -check -top {top}"]
    if settings["macros"]:
        lines.append(f"expose -evert {' '.join(f't:{macro}' for macro in settings['macros'])}")
    lines += [
        "",
        "# Flatten and stop on undriven or doubly driven nets",
        "proc",
        "flatten -noscopeinfo",
        "opt_clean",
        "check -assert",
        "",
        "# Clock every register from one global clock, with the clocks as inputs",
        "clk2fflogic",
        "",
        "# Start every register at zero, as the proof assumes, so that each copy starts equal to its original",
        "setundef -init -zero",
        "",
        "# Reduce to and gates and write the graph",
        "techmap",
        "opt -fast -purge",
        "aigmap",
        "opt_clean -purge",
        "stat",
        f"write_aiger -symbols {aiger}",
    ]
    with open(path, "w") as script:
        script.write("\n".join(lines) + "\n")


def aiger_ports(path):
    """Counts of a binary AIGER file, and the names of its inputs and outputs in order."""
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        return None
    with open(path, "rb") as graph:
        data = graph.read()
    header_end = data.find(b"\n")
    words = data[:header_end].split()
    if len(words) < 6 or words[0] != b"aig":
        return None
    counts = dict(zip(("inputs", "latches", "outputs", "ands"), (int(word) for word in words[2:6])))

    # Skip the latch and output lines, then the two packed numbers of every and gate
    position = header_end + 1
    for _ in range(counts["latches"] + counts["outputs"]):
        position = data.index(b"\n", position) + 1
    numbers = 0
    while numbers < 2 * counts["ands"]:
        if data[position] < 0x80:
            numbers += 1
        position += 1

    # Read the symbol table up to the comment
    names = {"i": {}, "o": {}}
    for line in data[position:].decode(errors="replace").splitlines():
        if line == "c":
            break
        symbol, _, name = line.partition(" ")
        if symbol[:1] in names and symbol[1:].isdigit():
            names[symbol[0]][int(symbol[1:])] = name
    counts["input_names"] = [names["i"].get(index) for index in range(counts["inputs"])]
    counts["output_names"] = [names["o"].get(index) for index in range(counts["outputs"])]
    return counts


def start_abc(script, work, log_name, environment):
    """Start an ABC script in work with its output in a log, line by line."""
    with open(os.path.join(work, log_name), "w") as log:
        return subprocess.Popen(["stdbuf", "-oL", "yosys-abc", "-c", script], cwd=work, env=environment,
                                stdout=log, stderr=subprocess.STDOUT)


def read_log(work, log_name):
    with open(os.path.join(work, log_name), errors="replace") as log:
        return log.read()


def remaining(deadline):
    return max(int(deadline - time.monotonic()), 1)


def prepare(arguments, work):
    """Copy both netlists into work, and give the reading settings of the conversion."""
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Collect the libraries of both netlists' flavours, LVT and SLVT at least
    texts = {}
    for side in SIDES:
        path = getattr(arguments, side)
        if not os.path.exists(path):
            say(f"FAIL: {path} is missing")
            return None
        with open(path) as netlist:
            texts[side] = netlist.read()
    flavours = sorted(set(LIB_FLAVOURS) | set(flavours_of(texts["uncloned"] + texts["cloned"])))
    library_folder = os.path.join(os.path.dirname(work), "lib")
    os.makedirs(library_folder, exist_ok=True)
    libraries = kit_libraries(library_folder, flavours)
    models = [os.path.realpath(path) for path in arguments.model]
    macro_libraries = [os.path.realpath(os.path.expandvars(path)) for path in arguments.macro_lib]
    macros = macro_names(macro_libraries)
    say(f"flavours {' '.join(flavours)}, models {' '.join(os.path.basename(path) for path in models)}, "
        f"macros {' '.join(macros)} cut at their pins")

    # Break one copy for the self-test
    if arguments.self_test:
        texts["cloned"], fault = plant_fault(texts["cloned"], arguments.self_test, arguments.fault_copy)
        say(f"self-test fault: {fault}")

    # Copy the netlists without the physical cells
    for side in SIDES:
        stripped, dropped = strip_netlist(texts[side], set())
        with open(os.path.join(inputs, f"{side}.v"), "w") as netlist_copy:
            netlist_copy.write(stripped)
        count = sum(1 for match in INSTANCE.finditer(stripped) if REGISTER_MASTER.match(match["master"]))
        say(f"{side}: {getattr(arguments, side)}, {count} registers, {dropped} physical cells dropped")
    say(f"cloned: {len(register_copies(texts['cloned']))} register copies")
    return {"libraries": libraries, "models": models, "macro_libraries": macro_libraries, "macros": macros}


def convert(arguments, work, settings, environment, deadline):
    """Write both netlists as AIGER files in parallel, and tell whether both were written."""
    jobs = {}
    for side in SIDES:
        folder = os.path.join(work, side)
        os.makedirs(folder)
        write_script(os.path.join(folder, "convert.ys"), settings, os.path.join(work, "in", f"{side}.v"),
                     arguments.top, os.path.join(folder, "design.aig"))
        say(f"{side}: converting to AIGER")
        jobs[side] = subprocess.Popen(["yosys", "-q", "-l", "yosys.log", "convert.ys"], cwd=folder,
                                      env=dict(environment, YOSYS_MAX_THREADS=str(max(arguments.threads // 2, 1))),
                                      stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    converted = True
    for side, job in jobs.items():
        try:
            status = job.wait(timeout=remaining(deadline))
        except subprocess.TimeoutExpired:
            job.kill()
            job.wait()
            status = "time-out"
        if status != 0:
            log_path = os.path.join(work, side, "yosys.log")
            with open(log_path, errors="replace") as log:
                errors = [line.strip() for line in log if line.startswith("ERROR")]
            say(f"FAIL: {side} conversion ended with {status}: {' '.join(errors[:2]) or 'no error line'}; see {log_path}")
            converted = False
    return converted


def compare_ports(work):
    """Report both AIGER files, and tell whether their inputs and outputs pair by name and position."""
    graphs = {}
    for side in SIDES:
        graphs[side] = aiger_ports(os.path.join(work, side, "design.aig"))
        if graphs[side] is None:
            say(f"FAIL: {side} AIGER file is missing, empty or unreadable")
            return False
        say(f"{side}: {graphs[side]['inputs']} inputs, {graphs[side]['outputs']} outputs, "
            f"{graphs[side]['latches']} latches, {graphs[side]['ands']} and gates")
    for kind in ("input_names", "output_names"):
        names = [graphs[side][kind] for side in SIDES]
        if names[0] != names[1] or None in names[0]:
            say(f"FAIL: the {kind.replace('_', ' ')} of the two AIGER files differ, or some are unnamed")
            return False
    say(f"{graphs['cloned']['inputs']} inputs and {graphs['cloned']['outputs']} outputs have the same names "
        f"in the same order in both files")
    with open(os.path.join(work, "ports.txt"), "w") as listing:
        for kind in ("input", "output"):
            for index, name in enumerate(graphs["cloned"][f"{kind}_names"]):
                listing.write(f"{kind} {index} {name}\n")
    return True


def decide(work, environment, deadline):
    """Prove and search for a counterexample side by side, and give the first decisive verdict."""
    say("proving by register correspondence, and searching for a counterexample beside it")
    proof = start_abc("dsec -v uncloned/design.aig cloned/design.aig", work, "dsec.log", environment)
    search_script = "miter uncloned/design.aig cloned/design.aig; sim3 -F 256 -T 120; bmc3"
    search = start_abc(search_script, work, "search.log", environment)
    shown = 0
    verdict = None
    while verdict is None:
        time.sleep(1)
        proof_output = read_log(work, "dsec.log")
        search_output = read_log(work, "search.log")

        # Show the proof's progress
        lines = proof_output.splitlines()
        for line in lines[shown:len(lines) - 1 if proof.poll() is None else len(lines)]:
            if line.strip():
                print(f"  {line}", flush=True)
            shown += 1

        # Take the first decisive answer
        verdicts = PROOF_VERDICT.findall(proof_output)
        found = COUNTEREXAMPLE.search(search_output)
        if found:
            say(f"counterexample: an output differs in frame {found[1]} from all registers at zero; see {work}/search.log")
            verdict = "NOT EQUIVALENT"
        elif proof.poll() is not None and len(verdicts) == 1 and verdicts[0] != "UNDECIDED" and proof.returncode == 0:
            verdict = verdicts[0]
        elif proof.poll() is not None and search.poll() is not None:
            say(f"neither the proof (exit {proof.returncode}) nor the search (exit {search.returncode}) decided")
            verdict = "UNDECIDED"
        elif time.monotonic() > deadline:
            say("the time budget is used up")
            verdict = "UNDECIDED"
    for job in (proof, search):
        if job.poll() is None:
            job.kill()
            job.wait()
    for line in read_log(work, "dsec.log").splitlines()[shown:]:
        if line.strip():
            print(f"  {line}", flush=True)
    return verdict


def prove(arguments, work):
    """Run every step in work, and give the verdict, or None where a step failed."""
    started = time.monotonic()
    deadline = started + arguments.limit

    # Keep the temporary folder short and the terminal set, where ABC can hang otherwise
    environment = dict(os.environ, TMPDIR="/tmp")
    if os.environ.get("TERM", "dumb") == "dumb":
        environment["TERM"] = "xterm"

    settings = prepare(arguments, work)
    if settings is None or not convert(arguments, work, settings, environment, deadline) or not compare_ports(work):
        return None
    verdict = decide(work, environment, deadline)
    say(f"{verdict} after {time.monotonic() - started:.0f} s in all")
    return verdict


def main():
    arguments = parse_arguments()
    work = os.path.realpath(arguments.work)
    verdict = prove(arguments, work)

    # Judge the self-test: only a counterexample counts, never a run that could not finish
    if arguments.self_test:
        if verdict == "NOT EQUIVALENT":
            say("self-test passed: the broken copy was found NOT EQUIVALENT")
            return 0
        say(f"self-test FAILED: the broken copy gave {verdict or 'no verdict'}")
        return 1

    if verdict != "equivalent":
        say(f"FAIL: {verdict or 'no verdict'}")
        return 1
    open(os.path.join(work, "PASS"), "w").close()
    say("PASS: the networks are equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
