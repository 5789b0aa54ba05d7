#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

GOAL = 900


def main():
    parser = argparse.ArgumentParser(description="workload run of the bench at another slice queue depth")
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    args = parser.parse_args()

    folder = Path(f"build/depth{args.depth}")
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)

    # a copy of the RTL with the depth changed in the package, and nothing else
    design = json.loads(Path("design.json").read_text())
    files = []
    for name in design["files"]:
        text = Path(name).read_text()
        if name.endswith("tsp_pkg.sv"):
            text, count = re.subn(r"(localparam int SLICE_QUEUE_DEPTH = )\d+;", rf"\g<1>{args.depth};", text)
            if count != 1:
                sys.exit("SLICE_QUEUE_DEPTH not found in the package")
        copy = folder / "rtl" / Path(name).name
        copy.write_text(text)
        files.append(str(copy))
    design["files"] = files
    design["bench"]["plusargs"] = [f"+test=workload +seed={seed}" for seed in args.seeds]
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    out = folder / "signoff"
    command = ["signoff", "run", "signoff/tsp.toml", "-D", f"design={folder}/design.json", "--only", "bench",
               "-j", "4", "--out", str(out)]
    print(" ".join(command), flush=True)
    subprocess.run(command, check=False)

    # every seed's own figure, from its run's log
    figures = {}
    for seed in args.seeds:
        log = out / "bench" / f"run.test=workload,seed={seed}.log"
        found = re.findall(r"^FIGURE rows_per_kcycle (\d+)$", log.read_text(), re.M) if log.exists() else []
        if not found:
            print(f"depth {args.depth}: seed {seed} printed no rows_per_kcycle figure ({log})")
            return 1
        figures[seed] = int(found[-1])
    values = list(figures.values())
    mean = sum(values) / len(values)
    low = min(values)
    passed = low >= GOAL
    print("  ".join(f"seed {seed}: {value}" for seed, value in figures.items()))
    print(f"depth {args.depth}: rows_per_kcycle mean {mean:.1f}, lowest {low}, highest {max(values)} over "
          f"{len(values)} seeds, goal {GOAL}: {'met' if passed else 'missed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
