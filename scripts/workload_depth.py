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

    report = json.loads((out / "report.json").read_text())
    figures = report.get("figures", {})
    runs = [item for check in report.get("checks", []) if isinstance(check, dict) for item in check.get("items", [])]
    low = figures.get("bench_min_rows_per_kcycle")
    if low is None:
        print(f"depth {args.depth}: no rows_per_kcycle figure in {out}/report.json")
        return 1
    passed = low >= GOAL
    print(f"depth {args.depth}: rows_per_kcycle {figures.get('bench_rows_per_kcycle')} "
          f"(lowest of {len(args.seeds)} seeds {low}), goal {GOAL}: {'met' if passed else 'missed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
