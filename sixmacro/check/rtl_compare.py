#!/usr/bin/env python3
"""Port comparison of two levels' RTL under the bench"""

import argparse
import json
import os
import re
import shutil
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]+\])?\s*(\w+)")
TRACER = "rtl_compare_trace"
DETAIL_PORTS = 4

# Faults for the self-test: each rewrites one address of the store
READ_ADDRESS = re.compile(r"(wire\s*\[5:0\]\s*read_address\s*=\s*)([^;]+);")
WRITE_ADDRESS = re.compile(r"(wire\s*\[5:0\]\s*write_address\s*=\s*)([^;]+);")
FAULTS = ("read-page", "write-alias")


class CompareError(Exception):
    pass


def say(text):
    print(f"rtl compare: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prepare or judge the cycle-by-cycle port comparison.")
    parser.add_argument("step", choices=["prepare", "verdict"])
    parser.add_argument("--folder", required=True, help="folder of the comparison")
    parser.add_argument("--design", help="NAME=JSON of the level under check")
    parser.add_argument("--reference", help="NAME=JSON of the level it is compared with")
    parser.add_argument("--groups", type=int, default=2, help="simulations per level that share the runs")
    parser.add_argument("--store", help="coefficient store of the level under check, for --fault")
    parser.add_argument("--fault", choices=FAULTS, help="write a broken copy of the store")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when the traces differ, as on a broken copy")
    return parser.parse_args()


def named_json(text, option):
    if not text or "=" not in text:
        raise CompareError(f"{option} needs NAME=JSON")
    name, path = text.split("=", 1)
    if not os.path.isfile(path):
        raise CompareError(f"design description {path} is missing")
    with open(path) as source:
        return name, path, json.load(source)


def test_name(run):
    """The name that the bench and the tracer take from +test=."""
    for word in run.split():
        if word.startswith("+test="):
            return word[len("+test="):]
    raise CompareError(f"run '{run}' gives no +test=")


def log_name(run):
    """The log's name as the bench script writes it."""
    name = re.sub(r"^\+", "", run)
    name = re.sub(r" \+", ",", name)
    return re.sub(r"[^A-Za-z0-9=,._-]", "_", name) + ".log"


def break_store(store, fault, copy):
    with open(store) as source:
        text = source.read()

    # Read at the block's page register, or write at {page, bin} cut to six bits
    if fault == "read-page":
        matches = READ_ADDRESS.findall(text)
        if len(matches) != 1 or len(re.findall(r"\bread_page\b", matches[0][1])) != 1:
            raise CompareError(f"{store} has no single read address on read_page to break")
        broken = READ_ADDRESS.sub(lambda match: match.group(1) + re.sub(r"\bread_page\b", "block_page",
                                                                         match.group(2)) + ";", text)
    else:
        if len(WRITE_ADDRESS.findall(text)) != 1:
            raise CompareError(f"{store} has no single write address to break")
        broken = WRITE_ADDRESS.sub(lambda match: match.group(1) + "{wr_page, wr_bin[5:0]};", text)

    with open(copy, "w") as target:
        target.write(broken)
    for old, new in zip(text.splitlines(), broken.splitlines()):
        if old != new:
            say(f"fault {fault} in {copy}:")
            say(f"  was  {old.strip()}")
            say(f"  now  {new.strip()}")


def prepare(arguments):
    design_name, design_path, design = named_json(arguments.design, "--design")
    reference_name, reference_path, reference = named_json(arguments.reference, "--reference")

    # Hold both levels to the same bench
    for key in ("top", "files", "plusargs"):
        if design["bench"].get(key) != reference["bench"].get(key):
            raise CompareError(f"bench {key} of {design_path} and {reference_path} differ")
    if design["top"] != reference["top"]:
        raise CompareError(f"{design_path} and {reference_path} have different tops")
    runs = design["bench"]["plusargs"]
    names = [test_name(run) for run in runs]
    if not runs or len(set(names)) != len(names):
        raise CompareError(f"{design_path} lists no runs, or one test twice: {names}")

    # Show where the two RTL lists part
    only_design = [path for path in design["files"] if path not in reference["files"]]
    only_reference = [path for path in reference["files"] if path not in design["files"]]
    say(f"{len(runs)} runs of {design['bench']['top']} on {design_name} and {reference_name}")
    say(f"RTL only in {design_name}: {' '.join(only_design) or 'none'}")
    say(f"RTL only in {reference_name}: {' '.join(only_reference) or 'none'}")

    # Empty the folder's own results
    os.makedirs(arguments.folder, exist_ok=True)
    for side in (design_name, reference_name):
        shutil.rmtree(os.path.join(arguments.folder, side), ignore_errors=True)
    for stale in ("manifest.json", "report.txt", "coef_store.v"):
        if os.path.exists(os.path.join(arguments.folder, stale)):
            os.remove(os.path.join(arguments.folder, stale))

    # Deal the runs out to the groups, each with its runs file and tracer binding
    groups = {}
    for index, run in enumerate(runs):
        groups.setdefault(f"group{index % arguments.groups + 1}", []).append(run)
    for side in (design_name, reference_name):
        for group, members in groups.items():
            folder = os.path.join(arguments.folder, side, group)
            os.makedirs(folder)
            with open(os.path.join(folder, "runs.txt"), "w") as runs_file:
                runs_file.write("\n".join(members) + "\n")
            with open(os.path.join(folder, "trace_bind.sv"), "w") as binding:
                binding.write(f"// Tracer of {side}, {group}\n\n")
                binding.write(f"bind {design['bench']['top']} {TRACER} #(.FOLDER(\"{folder}\")) u_{TRACER} ();\n")

    # Break a copy of the store
    if arguments.fault:
        if not arguments.store:
            raise CompareError("--fault needs --store")
        break_store(arguments.store, arguments.fault, os.path.join(arguments.folder, "coef_store.v"))

    manifest = {
        "design": design_name,
        "reference": reference_name,
        "top_files": design["files"],
        "top": design["top"],
        "runs": runs,
        "groups": groups,
        "fault": arguments.fault,
    }
    with open(os.path.join(arguments.folder, "manifest.json"), "w") as target:
        json.dump(manifest, target, indent=2)
    say(f"prepared {len(groups)} groups per level in {arguments.folder}")
    return 0


def output_ports(files, top):
    """Output ports of the top, in their order of declaration."""
    declaration = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    for path in files:
        with open(path) as source:
            lines = source.read().splitlines()
        starts = [number for number, line in enumerate(lines) if declaration.match(line)]
        if not starts:
            continue
        ports = []
        for line in lines[starts[0]:]:
            match = OUTPUT.match(line)
            if match:
                ports.append(match.group(1))
            if re.match(r"^\s*\);", line):
                break
        if not ports:
            raise CompareError(f"no output ports found for {top} in {path}")
        return ports
    raise CompareError(f"no file declares module {top}")


def read_trace(path, ports):
    """Values of every cycle, as text fields."""
    if not os.path.isfile(path):
        raise CompareError(f"trace {path} is missing")
    with open(path) as trace:
        header = trace.readline().split()
        if not header:
            raise CompareError(f"trace {path} is empty")
        if header != ["cycle"] + ports:
            raise CompareError(f"trace {path} holds {header[1:]}, not the top's outputs {ports}")
        cycles = []
        for number, line in enumerate(trace, 2):
            fields = line.split()
            if len(fields) != len(header) or fields[0] != str(len(cycles)):
                raise CompareError(f"{path}:{number}: cannot read '{line.strip()}'")
            cycles.append(fields[1:])
    if not cycles:
        raise CompareError(f"trace {path} holds no cycle")
    return cycles


def bench_verdict(folder, run):
    """Whether the run passed, by the bench script's line and by its own log."""
    try:
        with open(os.path.join(folder, "bench.txt")) as output:
            lines = [line.strip() for line in output]
    except FileNotFoundError:
        return False, "no bench output"
    if f"bench: pass {run}" not in lines:
        return False, "failed"
    logs = [os.path.join(folder, entry, log_name(run)) for entry in sorted(os.listdir(folder))]
    logs = [path for path in logs if os.path.isfile(path)]
    if len(logs) != 1:
        return False, f"{len(logs)} logs"
    with open(logs[0]) as log:
        lines = [line.rstrip() for line in log]
    last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]
    if last != ["BENCH PASS"] or "BENCH FAIL" in lines:
        return False, "no BENCH PASS"
    return True, "pass"


def compare(design_cycles, reference_cycles, ports, names):
    """Differing cycles, and the first one's ports with both values."""
    differing = 0
    first = None
    for cycle, (ours, theirs) in enumerate(zip(design_cycles, reference_cycles)):
        if ours == theirs:
            continue
        differing += 1
        if first is None:
            changed = [f"{port} {names[0]}={a} {names[1]}={b}"
                       for port, a, b in zip(ports, ours, theirs) if a != b]
            more = len(changed) - DETAIL_PORTS
            first = f"cycle {cycle}: " + ", ".join(changed[:DETAIL_PORTS]) + (f" and {more} more" if more > 0 else "")
    return differing, first


def judge_run(folder, group, run, ports, design, reference):
    """One run's table row and problems."""
    name = test_name(run)
    row = {"run": name, "cycles": "-", "differing": "-"}
    problems = []

    # Read both benches' verdicts
    for side, key in ((design, "design"), (reference, "reference")):
        passed, text = bench_verdict(os.path.join(folder, side, group), run)
        row[key] = text
        if not passed:
            problems.append(f"{name}: the bench run on {side} did not pass ({text})")

    # Compare the traces cycle by cycle
    try:
        design_cycles = read_trace(os.path.join(folder, design, group, f"{name}.trace"), ports)
        reference_cycles = read_trace(os.path.join(folder, reference, group, f"{name}.trace"), ports)
    except CompareError as error:
        say(f"{name}: {error}")
        row["missing"] = True
        return row, problems + [f"{name}: {error}"]
    differing, first = compare(design_cycles, reference_cycles, ports, (design, reference))
    row["cycles"] = str(min(len(design_cycles), len(reference_cycles)))
    row["differing"] = str(differing)
    if len(design_cycles) != len(reference_cycles):
        problems.append(f"{name}: {len(design_cycles)} cycles on {design}, {len(reference_cycles)} on {reference}")
    if differing:
        problems.append(f"{name}: {differing} differing cycles, first at {first}")
        say(f"{name}: first difference at {first}")
    else:
        say(f"{name}: {row['cycles']} cycles alike")
    return row, problems


def verdict(arguments):
    with open(os.path.join(arguments.folder, "manifest.json")) as source:
        manifest = json.load(source)
    design, reference = manifest["design"], manifest["reference"]
    ports = output_ports(manifest["top_files"], manifest["top"])
    say(f"{len(ports)} output ports of {manifest['top']}: {' '.join(ports)}")

    # Compare each run's traces
    group_of = {run: group for group, runs in manifest["groups"].items() for run in runs}
    rows = []
    problems = []
    for run in manifest["runs"]:
        row, run_problems = judge_run(arguments.folder, group_of[run], run, ports, design, reference)
        rows.append(row)
        problems += run_problems
    differences_found = sum(1 for row in rows if row["differing"] not in ("-", "0"))
    reference_failed = sum(1 for row in rows if row["reference"] != "pass")

    # Table the runs
    headings = ("Run", "Cycles compared", "Differing cycles", f"Bench on {design}", f"Bench on {reference}")
    keys = ("run", "cycles", "differing", "design", "reference")
    widths = [max(len(heading), *(len(row[key]) for row in rows)) for heading, key in zip(headings, keys)]
    table = ["  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip()]
    table.append("  ".join("-" * width for width in widths))
    for row in rows:
        table.append("  ".join(row[key].ljust(width) for key, width in zip(keys, widths)).rstrip())
    with open(os.path.join(arguments.folder, "report.txt"), "w") as report:
        report.write("\n".join(table + [""] + problems) + "\n")
    for line in table:
        print(line, flush=True)

    # Judge, a broken copy by its differences
    fault = manifest.get("fault") or "the broken copy"
    if arguments.expect_difference:
        missing = [row["run"] for row in rows if row.get("missing")]
        if missing or reference_failed:
            say(f"FAIL: traces missing ({', '.join(missing) or 'none'}) or {reference_failed} runs on {reference} "
                f"failed, so {fault} was not judged")
            return 1
        for problem in problems:
            say(f"found: {problem}")
        if differences_found == 0:
            say(f"FAIL: {fault} left every port of every run unchanged, so the comparison misses it")
            return 1
        say(f"PASS: the comparison fails on {fault}, with differences in {differences_found} of {len(rows)} runs")
        return 0
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        failed = sum(1 for row in rows if any(problem.startswith(f"{row['run']}: ") for problem in problems))
        say(f"FAIL: {failed} of {len(rows)} runs fail the comparison")
        return 1
    total = sum(int(row["cycles"]) for row in rows)
    say(f"PASS: {len(rows)} runs, {total} cycles, every output port alike on {design} and {reference}")
    return 0


def main():
    arguments = parse_arguments()
    try:
        if arguments.step == "prepare":
            return prepare(arguments)
        return verdict(arguments)
    except (CompareError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
