#!/usr/bin/env python3
"""Windows that DRC seeds will draw"""

import argparse
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_seeds import CENTRE_TOLERANCE, Grid, SeedError, read_die, window_centre  # noqa: E402

# Sign-off writes every window's layout before its deck runs on any of them, so
# a run stopped once they are all written tells which windows that seed draws.
# Only a whole run of the seed (make drc-seeds) checks them.
WAIT_SECONDS = 900


def say(text):
    print(f"drc-seed-windows: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Find the windows that each seed draws, and list the seeds that "
                                                 "draw windows that no earlier seed drew.")
    parser.add_argument("config", help="sign-off configuration")
    parser.add_argument("--seeds", required=True, help="seeds to try, in order, as FIRST-LAST or a list A,B,C")
    parser.add_argument("--seen", action="append", default=[], help="folder of a whole seed run whose windows count as drawn")
    parser.add_argument("--want", type=int, default=1, help="least number of unseen windows for a seed to be kept")
    parser.add_argument("--target", default="", help="windows that count, as C,R C,R ...; all windows where empty")
    parser.add_argument("--at-once", type=int, default=4, help="runs started side by side")
    parser.add_argument("--work", required=True, help="folder for the stopped runs")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def windows_of(folder, pool):
    """Grid cells of the window layouts in a run folder, whose own die gives the window count."""
    grid = Grid(read_die(folder))
    expected = window_count(grid)
    drc = os.path.join(folder, "drc")
    files = [os.path.join(drc, f"window{number}.gds") for number in range(expected)]
    cells = set()
    for path, x, y in pool.map(window_centre, files):
        cell, offset = grid.cell(x, y)
        if offset > CENTRE_TOLERANCE:
            raise SeedError(f"{path}: centre ({x:.3f}, {y:.3f}) um lies between grid cells")
        cells.add(cell)
    return grid, cells


def window_count(grid):
    """Windows that the deck runs on: 36, or a fifth of the die's, whichever is more."""
    total = grid.columns * grid.rows
    return max(36, -(-total // 5))


def start(config, seed, folder):
    log = open(folder + ".log", "w")
    return subprocess.Popen(["signoff", "run", config, "--only", "drc", "-j", "1", "--seed", str(seed), "--out", folder],
                            stdout=log, stderr=subprocess.STDOUT, start_new_session=True)


def written(folder):
    """Tell whether every window layout is written, and the deck has started on one.

    The window count follows from the die of the layout that the run exported,
    so it is known only once that layout is written.
    """
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        return False
    try:
        expected = window_count(Grid(read_die(folder)))
    except (SeedError, OSError):
        return False
    names = os.listdir(drc)
    return all(f"window{number}.gds" in names for number in range(expected)) and any(name.endswith(".cmd") for name in names)


def main():
    args = parse_arguments()
    if "-" in args.seeds:
        first, last = (int(part) for part in args.seeds.split("-"))
        seeds = list(range(first, last + 1))
    else:
        seeds = [int(part) for part in args.seeds.split(",")]
    target = {tuple(int(part) for part in window.split(",")) for window in args.target.split()}
    os.makedirs(args.work, exist_ok=True)
    pool = ProcessPoolExecutor(max_workers=4)
    seen = set()
    grid = None
    for folder in args.seen:
        from drc_seeds import read_seed
        run = read_seed(folder, pool)
        grid = run["grid"]
        seen |= run["windows"]
        say(f"{folder}: {len(run['windows'])} windows drawn, {len(seen)} in all")
    lines = [f"# seed new_windows windows (column,row) of {args.config}"]
    report = open(args.report, "w")
    report.write(lines[0] + "\n")
    kept = []
    pending = list(seeds)
    running = {}
    while pending or running:
        while pending and len(running) < args.at_once:
            seed = pending.pop(0)
            folder = os.path.join(args.work, f"seed{seed}")
            running[seed] = (start(args.config, seed, folder), folder, time.time())
        time.sleep(5)
        for seed, (process, folder, started) in list(running.items()):
            if written(folder) or process.poll() is not None or time.time() - started > WAIT_SECONDS:
                os.killpg(process.pid, 15)
                process.wait()
                del running[seed]
                try:
                    grid, cells = windows_of(folder, pool)
                except (SeedError, OSError) as error:
                    say(f"seed {seed}: FAIL: {error}")
                    return 1

                # Remove the stopped run, whose window layouts take about 350 MB
                shutil.rmtree(folder, ignore_errors=True)
                new = cells - seen
                if target:
                    new &= target
                line = f"{seed} {len(new)} " + " ".join(f"{column},{row}" for column, row in sorted(cells))
                lines.append(line)
                report.write(line + "\n")
                report.flush()
                if len(new) >= args.want:
                    kept.append(seed)
                    seen |= cells
                    say(f"seed {seed}: {len(new)} unseen windows, kept; {len(seen)} of {grid.columns * grid.rows} drawn")
                else:
                    say(f"seed {seed}: {len(new)} unseen windows")
    never = sorted((target or grid.all_cells()) - seen) if grid else []
    lines.append(f"# kept: {' '.join(map(str, kept))}")
    lines.append(f"# windows drawn by the seen runs and the kept seeds: {len(seen)}; never: "
                 + " ".join(f"{column},{row}" for column, row in never))
    report.write("\n".join(lines[-2:]) + "\n")
    report.close()
    say(f"kept seeds {' '.join(map(str, kept))}; {len(never)} windows not drawn; report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
