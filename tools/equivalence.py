#!/usr/bin/env python3
"""Netlist against RTL equivalence with eqcheck"""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

KIT_LIBS = "$FLOW_HOME/platforms/asap7/lib/NLDM"
LIB_GROUPS = ["INVBUF", "AO", "OA", "SEQ", "SIMPLE"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL_INSTANCE = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\([^;]*\)\s*;[ \t]*\n", re.M)
UNKNOWN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def say(text):
    print(f"equivalence: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of this check, rebuilt on every run")
    parser.add_argument("--top", required=True)
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--stages", help="folder of synthesis stages that guide the proof")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in functional mode")
    parser.add_argument("--remove-port", action="append", default=[], help="output that layout rewires")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800, help="wall-clock budget in seconds")
    return parser.parse_args()


def flavours_of(text):
    """The threshold flavours that the netlist's cells use."""
    found = {FLAVOURS[suffix] for suffix in re.findall(r"_ASAP7_75t_(SL|L|R)\b", text)}
    return sorted(found) or ["LVT"]


def kit_libraries(folder, flavours):
    """Unpack the slow-corner libraries of these flavours into folder, once."""
    source = os.path.expandvars(KIT_LIBS)
    paths = []
    for flavour in flavours:
        for group in LIB_GROUPS:
            matches = sorted(glob.glob(f"{source}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if not matches:
                raise SystemExit(f"equivalence: no {group} {flavour} SS library in {source}")
            packed = matches[-1]
            target = os.path.join(folder, os.path.basename(packed).removesuffix(".gz"))
            if not os.path.exists(target):
                say(f"unpacking {os.path.basename(packed)}")
                opener = gzip.open if packed.endswith(".gz") else open
                with opener(packed, "rb") as source_file, open(target + ".part", "wb") as target_file:
                    shutil.copyfileobj(source_file, target_file)
                os.replace(target + ".part", target)
            paths.append(target)
    return paths


def strip_netlist(text, removed_ports):
    """Drop the removed output ports and the physical-only cells from a flat netlist."""
    text, dropped = PHYSICAL_INSTANCE.subn("", text)
    for port in removed_ports:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
        ports = [name.strip() for name in header[1].split(",") if name.strip() != port]
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    return text, dropped


def write_job(path, libraries, arguments, hints):
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    held = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in arguments.hold))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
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
    if hints:
        lines.append("hints: ['in/stages']")
    with open(path, "w") as job:
        job.write("\n".join(lines) + "\n")


def main():
    arguments = parse_arguments()

    # Lay out the work folder: eqcheck refuses linked paths and inputs beside its job
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    libraries = os.path.join(os.path.dirname(work), "lib")
    shutil.rmtree(inputs, ignore_errors=True)
    for name in ("job.yaml", "report.json", "eqcheck.log", "PASS"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    os.makedirs(inputs)
    os.makedirs(libraries, exist_ok=True)

    # Collect the libraries of the netlist's flavours, macros last
    with open(arguments.netlist) as netlist_file:
        netlist = netlist_file.read()
    flavours = flavours_of(netlist)
    say(f"netlist {arguments.netlist}, flavours {' '.join(flavours)}")
    liberty = kit_libraries(libraries, flavours) + [os.path.realpath(os.path.expandvars(path)) for path in arguments.macro_lib]

    # Write the reference without the rewired outputs
    say("writing the reference from the RTL")
    reference = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(arguments.threads)]
    reference += [word for parameter in arguments.parameter for word in ("-G", parameter)]
    reference += [word for path in liberty for word in ("--lib", path)]
    reference += [word for port in arguments.remove_port for word in ("--remove-port", port)]
    reference += arguments.rtl
    if subprocess.run(reference).returncode != 0:
        say("FAIL: the reference could not be written")
        return 1

    # Read the findings: a netlist must match every value of an unknown in the RTL, so name them
    with open(os.path.join(inputs, "ref.findings")) as findings_file:
        findings = [line.strip().split(None, 1) for line in findings_file if line.strip()]
    unknowns = [" ".join(finding) for finding in findings if finding[0] in UNKNOWN_KINDS]
    if unknowns:
        say(f"the RTL leaves values unknown: {'; '.join(unknowns[:8])}")
    for finding in findings:
        if finding[0] in ("stop", "z", "latch", "async"):
            say(f"finding: {' '.join(finding)}")

    # Copy the netlist without the rewired outputs and the physical-only cells
    stripped, dropped = strip_netlist(netlist, set(arguments.remove_port))
    with open(os.path.join(inputs, "net.v"), "w") as netlist_copy:
        netlist_copy.write(stripped)
    say(f"netlist copied without {', '.join(arguments.remove_port) or 'no port'} and {dropped} physical cells")

    # Copy the synthesis stages as hints
    hints = bool(arguments.stages) and os.path.isdir(arguments.stages)
    if hints:
        shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # Run the proof in the real folder
    write_job(os.path.join(work, "job.yaml"), liberty, arguments, hints)
    say(f"proving in {work}")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    meaning = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "eqcheck could not run"}
    verdict = meaning.get(result.returncode, f"exit {result.returncode}")
    if result.returncode != 0:
        if unknowns:
            say("the unknown values of the RTL above may explain a difference there")
        say(f"FAIL: {verdict}; see {work}/eqcheck.log")
        return 1
    open(os.path.join(work, "PASS"), "w").close()
    say(f"PASS: {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
