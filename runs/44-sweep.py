#!/usr/bin/env python3
"""Run 44's sweep: the bench's latency_limits test with the slices' fixed delay changed.

Run from the top of the tree: python3 runs/44-sweep.py --depth 8 --delays 52 53 54 55 56 --seeds 1 2 ... 24

For each delay it writes a copy of the RTL with SLICE_QUEUE_DEPTH set (as scripts/workload_depth.py does) and a copy of
tb/tsp_tb.sv in which test_latency_limits calls partners_in_order(D, D) in place of (54, 54), runs the sign-off
command's bench item on them in build/sweep44, and prints each run's figure and partner means. Nothing else in the
bench or the RTL changes. It judges nothing: the record runs/44-latency-limits-band.rst reads its table.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from workload_depth import copy_rtl  # noqa: E402

RUNS_PER_BENCH = 12


def prepare(folder, depth, delay):
    (folder / "rtl").mkdir(parents=True)
    (folder / "tb").mkdir()
    design = copy_rtl(folder, depth)
    bench_files = []
    for name in design["bench"]["files"]:
        text = Path(name).read_text()
        if name.endswith("tsp_tb.sv"):
            # only the first test's call: test_latency_limits comes before test_latency_limits_long
            head, sep, tail = text.partition("task automatic test_latency_limits();")
            if not sep:
                sys.exit("test_latency_limits not found in the bench")
            tail, count = re.subn(r"partners_in_order\(54, 54\);", f"partners_in_order({delay}, {delay});", tail,
                                  count=1)
            if count != 1:
                sys.exit("partners_in_order(54, 54) not found in test_latency_limits")
            text = head + sep + tail
        copy = folder / "tb" / Path(name).name
        copy.write_text(text)
        bench_files.append(str(copy))
    design["bench"]["files"] = bench_files
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--delays", type=int, nargs="+", default=[54])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    args = parser.parse_args()
    status = 0
    for delay in args.delays:
        folder = Path(f"build/sweep44/depth{args.depth}_delay{delay}")
        if folder.exists():
            shutil.rmtree(folder)
        design = prepare(folder, args.depth, delay)
        for start in range(0, len(args.seeds), RUNS_PER_BENCH):
            seeds = args.seeds[start:start + RUNS_PER_BENCH]
            design["bench"]["plusargs"] = [f"+test=latency_limits +seed={seed}" for seed in seeds]
            batch = folder / f"batch{start // RUNS_PER_BENCH}"
            batch.mkdir()
            (batch / "design.json").write_text(json.dumps(design, indent=2) + "\n")
            out = batch / "signoff"
            subprocess.run(["signoff", "run", "signoff/tsp.toml", "-D", f"design={batch}/design.json", "--only",
                            "bench", "-j", "4", "--out", str(out)], check=False, stdout=subprocess.DEVNULL)
            for seed in seeds:
                log = out / "bench" / f"run.test=latency_limits,seed={seed}.log"
                text = log.read_text() if log.exists() else ""
                figure = re.search(r"^FIGURE rows_per_kcycle_latency_limits (\d+)$", text, re.M)
                means = re.search(r"probe round trip mean ([\d.]+) ns \(limit 110 ns\), probe plus slice mean ([\d.]+) ns",
                                  text)
                if figure is None or means is None:
                    print(f"depth {args.depth} delay {delay} seed {seed}: no figure or no means ({log})")
                    status = 1
                    continue
                print(f"depth {args.depth} delay {delay} seed {seed}: {figure.group(1)} rows per kcycle, "
                      f"probe round trip {means.group(1)} ns, probe plus slice {means.group(2)} ns", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
