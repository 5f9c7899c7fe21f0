#!/usr/bin/env python3
"""Sample latency from the bench runs"""

import argparse
import glob
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$")


def say(text):
    print(f"latency: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the latency that the bench runs print.")
    parser.add_argument("folder", help="folder of the bench logs")
    parser.add_argument("--limit", type=int, default=184, help="most clk_core cycles allowed")
    parser.add_argument("--workload", default="test=workload", help="run that must print the figure")
    parser.add_argument("--self-test", action="store_true", help="check made-up logs with two latencies, which must fail")
    return parser.parse_args()


def judge(folder, limit, workload):
    logs = sorted(glob.glob(os.path.join(folder, "*.log")))
    logs = [path for path in logs if os.path.basename(path) != "build.log"]
    if not logs:
        say(f"FAIL: no bench logs in {folder}")
        return 1

    # Read each run's figure and verdict
    figures = {}
    failed = []
    for path in logs:
        run = os.path.basename(path)[:-len(".log")]
        with open(path) as log:
            lines = [line.rstrip() for line in log]
        values = [int(match.group(1)) for match in map(FIGURE.match, lines) if match]
        last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]
        if last != ["BENCH PASS"]:
            failed.append(run)
        if len(set(values)) > 1:
            say(f"{run} prints latencies {sorted(set(values))}")
        if values:
            figures[run] = values[-1]
            say(f"{run}: {values[-1]} cycles")
        else:
            say(f"{run}: no latency printed")

    # Judge
    status = 0
    if failed:
        say(f"FAIL: runs {', '.join(failed)} did not pass, so their latency is not trusted")
        status = 1
    if workload not in figures:
        say(f"FAIL: the run {workload} printed no latency")
        return 1
    values = sorted(set(figures.values()))
    print(f"FIGURE latency_cycles {figures[workload]}", flush=True)
    if len(values) > 1:
        say(f"FAIL: the latency differs between runs: {values}")
        status = 1
    if max(values) > limit:
        say(f"FAIL: {max(values)} cycles, over the limit of {limit}")
        status = 1
    if status == 0:
        say(f"PASS: {figures[workload]} cycles in all {len(figures)} runs that print it, at most {limit} allowed")
    return status


def self_test(folder, limit, workload):
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*.log")):
        os.remove(stale)
    with open(os.path.join(folder, f"{workload}.log"), "w") as log:
        log.write(f"FIGURE latency_cycles {limit - 40}\nBENCH PASS\n")
    with open(os.path.join(folder, "test=other.log"), "w") as log:
        log.write(f"FIGURE latency_cycles {limit + 1}\nBENCH PASS\n")
    say(f"self-test: logs with {limit - 40} and {limit + 1} cycles in {folder}")
    if judge(folder, limit, workload) != 0:
        say("self-test passed: the logs failed")
        return 0
    say("self-test FAILED: the logs passed")
    return 1


def main():
    arguments = parse_arguments()
    if arguments.self_test:
        return self_test(arguments.folder, arguments.limit, arguments.workload)
    return judge(arguments.folder, arguments.limit, arguments.workload)


if __name__ == "__main__":
    sys.exit(main())
