#!/usr/bin/env python3
"""Divider-sync simulation: slice_clk and cfg_clk phase against core_clk after div_sync, as a cycle table and a VCD."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from scan_shift import CheckError, require_icarus_13, run, simulation_copy


def read_rows(log):
    rows = []
    notes = []
    done = None
    with open(log) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["row"]:
                if len(fields) != 13:
                    raise CheckError(f"cannot read {line.strip()!r}")
                rows.append({
                    "edge": int(fields[1]), "sync": fields[2], "reset_n": fields[3], "slice_reset_n": fields[4],
                    "cfg_reset_n": fields[5], "core_high": int(fields[6]), "slice": fields[7], "slice_high": int(fields[8]),
                    "cfg": fields[9], "cfg_high": int(fields[10]), "slice_phase": fields[11], "cfg_phase": fields[12],
                })
            elif line.startswith("unknown or high divided clock"):
                notes.append(line.strip())
            elif line.startswith("DIVIDER SYNC DONE"):
                done = fields
    if done is None or not rows:
        raise CheckError(f"simulation ended early (log {log})")
    return rows, notes, int(done[5])


# A domain pin reaches the domain's logic through two flops of its own clock, so a domain is taken as in reset
# (or out of it) at a core edge only when its pin has been low (or high) over this many core edges before it.
DOMAIN_LAG = {"slice_reset_n": 5, "cfg_reset_n": 9}


def domain_state(rows, index, pin):
    """'in', 'out' or 'changing' for the domain of pin at the core edge of rows[index]."""
    lag = DOMAIN_LAG[pin]
    levels = set()
    for earlier in range(index - lag, index):
        if earlier < 0:
            levels.add("0")
        elif rows[earlier]["reset_n"] == "0":
            levels.add("0")
        else:
            levels.add(rows[earlier][pin])
    if levels == {"0"}:
        return "in"
    if levels == {"1"}:
        return "out"
    return "changing"


def honoured(rows):
    """Per row: whether the interface specification has div_sync taken at its edge (None where it was low)."""
    taken = []
    for index, row in enumerate(rows):
        if row["sync"] != "1":
            taken.append(None)
            continue
        states = {domain_state(rows, index, pin) for pin in DOMAIN_LAG}
        if states == {"in"}:
            taken.append(True)
        elif "out" in states:
            taken.append(False)
        else:
            raise CheckError(f"div_sync at edge {row['edge']} comes while a divided domain enters or leaves reset, "
                             "where the testbench cannot tell whether it is honoured")
    return taken


def check(rows, release_edge):
    """Failures against the divider rule, and the edges at which div_sync was taken."""
    failures = []
    taken = honoured(rows)
    anchors = [row["edge"] for row, yes in zip(rows, taken) if yes]
    if not anchors or anchors[0] > release_edge:
        failures.append(f"div_sync not honoured before the reset release at edge {release_edge}")
    if not any(row["edge"] >= release_edge + 8 for row in rows):
        failures.append("fewer than 8 edges after the reset release")
    for row in rows:
        before = [edge for edge in anchors if edge < row["edge"]]
        if not before:
            continue
        anchor = before[-1]
        offset = row["edge"] - anchor
        slice_rise = "1" if offset % 2 == 0 else "0"
        cfg_rise = "1" if offset % 4 == 0 else "0"
        problems = []
        if row["slice"] != slice_rise:
            problems.append(f"slice_clk {row['slice']}, expected {slice_rise}")
        if row["cfg"] != cfg_rise:
            problems.append(f"cfg_clk {row['cfg']}, expected {cfg_rise}")
        if row["slice"] == "1" and row["slice_high"] != row["core_high"]:
            problems.append(f"slice_clk high {row['slice_high']} ps, core_clk {row['core_high']} ps")
        if row["cfg"] == "1" and row["cfg_high"] != row["core_high"]:
            problems.append(f"cfg_clk high {row['cfg_high']} ps, core_clk {row['core_high']} ps")
        if row["slice_phase"] != slice_rise:
            problems.append(f"div_slice_phase {row['slice_phase']}, expected {slice_rise}")
        if row["cfg_phase"] != cfg_rise:
            problems.append(f"div_cfg_phase {row['cfg_phase']}, expected {cfg_rise}")
        if problems:
            failures.append(f"edge E{len(before) - 1}+{offset} ({row['edge']}): " + ", ".join(problems))
    return failures, anchors, taken


def write_report(path, subject, rows, anchors, taken, release_edge, failures):
    mark = {"1": "rise", "0": "-"}
    with open(path, "w") as stream:
        stream.write(f"Divider sync simulation of {subject}\n\n")
        if anchors:
            names = ", ".join(f"E{number} = {edge}" for number, edge in enumerate(anchors))
            stream.write(f"div_sync is honoured at core edges {names}. The three resets are first released 100 ps after "
                         f"edge {release_edge}.\n")
        stream.write("A row is the core cycle that starts at its edge. A divided clock shows rise when it rises at that core "
                     "edge. The column taken says whether div_sync, sampled high at that edge, is honoured.\n\n")
        stream.write(f"{'edge':>5} {'offset':>7} {'div_sync':>8} {'taken':>5} {'rst_core_n':>10} {'rst_slice_n':>11} "
                     f"{'rst_cfg_n':>9} {'slice_clk':>9} {'cfg_clk':>7} {'div_slice_phase':>15} {'div_cfg_phase':>13}\n")
        for row, yes in zip(rows, taken):
            before = [edge for edge in anchors if edge < row["edge"]]
            offset = f"E{len(before) - 1}+{row['edge'] - before[-1]}" if before else ""
            answer = "" if yes is None else ("yes" if yes else "no")
            stream.write(f"{row['edge']:>5} {offset:>7} {row['sync']:>8} {answer:>5} {row['reset_n']:>10} "
                         f"{row['slice_reset_n']:>11} {row['cfg_reset_n']:>9} "
                         f"{mark.get(row['slice'], row['slice']):>9} {mark.get(row['cfg'], row['cfg']):>7} "
                         f"{row['slice_phase']:>15} {row['cfg_phase']:>13}\n")
        stream.write("\n")
        if failures:
            stream.write("FAIL\n")
            for failure in failures:
                stream.write(f"  {failure}\n")
        else:
            stream.write("PASS: after each honoured div_sync at edge E, slice_clk rises at E+2 and every second core edge "
                         "after it and cfg_clk at E+4 and every fourth, each high for one core high phase, with "
                         "div_slice_phase and div_cfg_phase in step. The phase holds through the reset release and "
                         "through a reset of one divided domain, in which div_sync is ignored.\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate netlist to simulate in place of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--plusargs", help="file of plusargs for the testbench")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=240)
    arguments = parser.parse_args()
    started = time.time()
    failures = []
    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    subject = arguments.netlist or "the RTL"
    if arguments.patch:
        subject += f" patched with {arguments.patch}"
    if arguments.plusargs:
        subject += f" with {arguments.plusargs}"

    try:
        require_icarus_13()
        with open(arguments.design) as stream:
            design = json.load(stream)
        sources = list(design["files"])
        for path in sources + arguments.models:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        plusargs = []
        if arguments.plusargs:
            with open(arguments.plusargs) as stream:
                plusargs = stream.read().split()
            if not plusargs or not all(word.startswith("+") for word in plusargs):
                raise CheckError(f"{arguments.plusargs}: plusargs expected")
        release_edge = 16
        for word in plusargs:
            if word.startswith("+release_edge="):
                release_edge = int(word.split("=", 1)[1])

        # design under test
        defines = []
        if arguments.netlist:
            if not os.path.isfile(arguments.netlist):
                raise CheckError(f"{arguments.netlist} not found")
            with open(arguments.netlist) as stream:
                text = stream.read()

            # divided clocks at the outputs of the divider gates, found by instance name
            probes = os.path.join(arguments.work, "clock_probes.svh")
            with open(probes, "w") as stream:
                for gate, macro in (("u_slice_gate", "SLICE_CLOCK"), ("u_cfg_gate", "CFG_CLOCK")):
                    match = re.search(r"\\\S*" + gate + r"\.u_icg\s*\((.*?)\);", text, re.S)
                    output = re.search(r"\.GCLK\s*\(\s*(\\\S+|[\w$\[\]]+)\s*\)", match.group(1)) if match else None
                    if not output:
                        raise CheckError(f"no {gate} clock gate output in {arguments.netlist}")
                    stream.write(f"`define {macro} dut.{output.group(1)}\n")
            defines = ["-DCLOCK_PROBES", "-I", arguments.work]
            copy = os.path.join(arguments.work, "netlist.v")
            renamed = simulation_copy(arguments.netlist, copy)
            if renamed:
                print(f"{renamed} instances named as a net renamed in the copy that is simulated")
            design_files = [copy]
        else:
            design_files = sources
            if arguments.patch:
                copy = os.path.join(arguments.work, "rtl")
                for path in sources:
                    target = os.path.join(copy, path)
                    os.makedirs(os.path.dirname(target), exist_ok=True)
                    shutil.copy(path, target)
                with open(arguments.patch) as stream:
                    result = subprocess.run(["patch", "-p1", "--batch", "-d", copy], stdin=stream, capture_output=True,
                                            text=True)
                if result.returncode != 0:
                    raise CheckError(f"patch {arguments.patch} does not apply: {result.stdout.strip()}")
                design_files = [os.path.join(copy, path) for path in sources]
        cells = os.path.join(arguments.work, "cells.sv")
        run([sys.executable, os.path.join(os.path.dirname(__file__), "liberty_models.py"), *design_files, "--output", cells],
            os.path.join(arguments.work, "cells.log"), arguments.timeout)

        # simulation
        image = os.path.join(arguments.work, "divider_sync.vvp")
        run(["iverilog", "-g2012", *defines, "-o", image, "-s", "divider_sync_tb", "-I", "tb/checks", *design_files, cells,
             *arguments.models, "tb/checks/divider_sync_tb.sv"], os.path.join(arguments.work, "compile.log"),
            arguments.timeout)
        log = os.path.join(arguments.work, "simulation.log")
        vcd = os.path.join(arguments.work, "divider_sync.vcd")
        run(["vvp", "-n", image, f"+vcd={vcd}", *plusargs], log, arguments.timeout)

        rows, notes, stray = read_rows(log)
        failures, anchors, taken = check(rows, release_edge)
        if stray:
            failures.append(f"{stray} divided rising edges off a core rising edge")
        if anchors:
            failures += [note for note in notes if int(note.split("edge ")[1].split(":")[0]) > anchors[0]]
        report = os.path.join(arguments.work, "divider_sync.txt")
        write_report(report, subject, rows, anchors, taken, release_edge, failures)
        print(f"cycle table {report}, waveform {vcd}")
        ignored = [row["edge"] for row, yes in zip(rows, taken) if yes is False]
        if anchors:
            print(f"div_sync to be honoured at core edges {', '.join(map(str, anchors))} and ignored at "
                  f"{', '.join(map(str, ignored)) or 'none'}; {rows[-1]['edge'] - anchors[0]} core cycles checked")
    except (CheckError, OSError, KeyError, ValueError) as error:
        failures.append(str(error))

    elapsed = time.time() - started
    shown = failures[:6]
    for failure in shown:
        print(f"FAIL  {failure}")
    if len(failures) > len(shown):
        print(f"FAIL  ... and {len(failures) - len(shown)} more")
    if failures:
        print(f"DIVIDER SYNC FAIL ({subject}, {elapsed:.0f} s)")
        return 1
    print(f"DIVIDER SYNC PASS ({subject}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
