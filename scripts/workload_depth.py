#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from listed_misses import listed_floor

GOAL = 900
# the bench check takes at most twelve runs at a time
RUNS_PER_BENCH = 12


def copy_rtl(folder, depth):
    """A copy of the RTL in FOLDER/rtl with the depth changed in the package, and nothing else; the design description
    that names the copy."""
    design = json.loads(Path("design.json").read_text())
    files = []
    for name in design["files"]:
        text = Path(name).read_text()
        if name.endswith("tsp_pkg.sv"):
            text, count = re.subn(r"(localparam int SLICE_QUEUE_DEPTH = )\d+;", rf"\g<1>{depth};", text)
            if count != 1:
                sys.exit("SLICE_QUEUE_DEPTH not found in the package")
        copy = folder / "rtl" / Path(name).name
        copy.write_text(text)
        files.append(str(copy))
    design["files"] = files
    return design


def main():
    parser = argparse.ArgumentParser(description="throughput runs of the bench at another slice queue depth")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--tests", default="workload", help="bench tests, separated by commas")
    parser.add_argument("--pending", default="signoff/pending", help="file of listed misses")
    args = parser.parse_args()
    tests = [name for name in args.tests.split(",") if name]

    folder = Path(f"build/depth{args.depth}")
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)

    design = copy_rtl(folder, args.depth)

    # one run for each test and seed, since a run stops at its first failure
    runs = [(test, seed) for test in tests for seed in args.seeds]
    logs = {}
    for batch_start in range(0, len(runs), RUNS_PER_BENCH):
        batch = runs[batch_start:batch_start + RUNS_PER_BENCH]
        batch_folder = folder / f"batch{batch_start // RUNS_PER_BENCH}" if batch_start else folder
        batch_folder.mkdir(exist_ok=True)
        design["bench"]["plusargs"] = [f"+test={test} +seed={seed}" for test, seed in batch]
        (batch_folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        out = batch_folder / "signoff"
        command = ["signoff", "run", "signoff/tsp.toml", "-D", f"design={batch_folder}/design.json", "--only", "bench",
                   "-j", "4", "--out", str(out)]
        print(" ".join(command), flush=True)
        subprocess.run(command, check=False)
        for test, seed in batch:
            logs[(test, seed)] = out / "bench" / f"run.test={test},seed={seed}.log"

    # every run's own figure, and any failure other than the goal
    all_met = True
    for test in tests:
        figures = {}
        for seed in args.seeds:
            log = logs[(test, seed)]
            text = log.read_text() if log.exists() else ""
            found = re.findall(r"^FIGURE (rows_per_kcycle\S*) (\d+)$", text, re.M)
            if not found:
                print(f"depth {args.depth} {test}: seed {seed} printed no rows_per_kcycle figure ({log})")
                all_met = False
                continue
            figure_name = found[-1][0]
            figures[seed] = int(found[-1][1])
            for line in re.findall(r"^BENCH FAIL: .*$", text, re.M):
                if "below the goal of" not in line:
                    print(f"depth {args.depth} {test}: seed {seed}: {line}")
                    all_met = False
        if not figures:
            continue
        values = list(figures.values())
        mean = sum(values) / len(values)
        low = min(values)
        complete = len(figures) == len(args.seeds)
        passed = low >= GOAL and complete
        print(f"{test}: " + "  ".join(f"seed {seed}: {value}" for seed, value in figures.items()))
        print(f"depth {args.depth} {test}: {figure_name} mean {mean:.1f}, lowest {low}, highest {max(values)} over "
              f"{len(values)} seeds, goal {GOAL}: {'met' if passed else 'missed'}")

        # a miss listed in the pending file stands down to the row's lowest figure, and a met goal ends the row
        key = f"throughput-depth{args.depth}-{test}"
        floor = listed_floor(key, args.pending)
        if floor is None:
            all_met = all_met and passed
        elif passed:
            print(f"FAIL  depth {args.depth} {test}: met, so the row {key} in {args.pending} must go")
            all_met = False
        elif complete and low >= floor:
            print(f"MISS  depth {args.depth} {test}: listed in {args.pending} down to {floor}")
        else:
            print(f"FAIL  depth {args.depth} {test}: lowest {low}, below the {floor} listed in {args.pending}")
            all_met = False
    return 0 if all_met else 1


if __name__ == "__main__":
    sys.exit(main())
