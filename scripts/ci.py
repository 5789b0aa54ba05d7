#!/usr/bin/env python3
import subprocess
import sys
import time
from pathlib import Path

LOGS = Path("build/ci")

# steps that run side by side: the function checks and the flow
PARALLEL = [
    ("function", ["make", "function", "SIGNOFF_CORES=6"]),
    ("flow", ["make", "ci-flow", "NUM_CORES=8"]),
]

# steps that need the placed database, in order
AFTER = [
    ("early", ["make", "early"]),
    ("floorplan", ["make", "check-floorplan"]),
]


def start(name, command):
    log = open(LOGS / f"{name}.log", "w")
    print(f"start {name}: {' '.join(command)}", flush=True)
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.time()


def finish(name, process, began, judge_verdicts=True):
    code = process.wait()
    minutes = (time.time() - began) / 60
    text = (LOGS / f"{name}.log").read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
    failed_verdict = any(v.startswith(("SIGNOFF FAIL", "SIGNOFF ERROR")) for v in verdicts)
    passed = code == 0 and not (judge_verdicts and failed_verdict)
    print(f"{'PASS' if passed else 'FAIL'} {name} ({minutes:.1f} min, exit {code})", flush=True)
    for line in verdicts:
        print(f"  {line}")
    if not passed:
        print("\n".join(f"  | {line}" for line in text.splitlines()[-60:]))
    return passed


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    results = []

    model = subprocess.run(["python3", "-m", "pytest", "-q", "model"])
    print(f"{'PASS' if model.returncode == 0 else 'FAIL'} model tests (exit {model.returncode})", flush=True)
    results.append(model.returncode == 0)

    for name, target in (("v1-guards", "check-v1-guards"), ("v1-guards-faults", "check-v1-guards-faults")):
        guards = subprocess.run(["make", "--no-print-directory", target])
        print(f"{'PASS' if guards.returncode == 0 else 'FAIL'} {name} (exit {guards.returncode})", flush=True)
        results.append(guards.returncode == 0)

    running = [(name, *start(name, command)) for name, command in PARALLEL]
    finished = {name: finish(name, process, began) for name, process, began in running}
    results += finished.values()

    # a bench run under the goal fails its own verdict, and a listed miss stands; workload_depth.py judges every run
    for name, target in (("throughput", "throughput-depth8"), ("throughput16", "throughput-depth16")):
        process, began = start(name, ["make", target])
        results.append(finish(name, process, began, judge_verdicts=False))

    for name, command in AFTER:
        if not finished["flow"]:
            print(f"FAIL {name} (not run: the flow failed)")
            results.append(False)
            continue
        process, began = start(name, command)
        results.append(finish(name, process, began))

    failed = results.count(False)
    print(f"ci: {results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
