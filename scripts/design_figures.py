import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from listed_misses import judge_utilization  # noqa: E402

SLVT_LIMIT = 0.28
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  no database {path}")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise SystemExit(f"FAIL  cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL  {path} holds no design")
    return db, chip.getBlock()


def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        yield inst


def scan_size(db, master):
    # a flop counts at the size of its scan twin, as the floorplan is sized for the scan netlist
    match = re.match(r"DFF([HL])QN?x(\d)(_ASAP7_75t_\w+)$", master.getName())
    if match:
        twin = db.findMaster(f"SDF{match.group(1)}x{match.group(2)}{match.group(3)}")
        if twin is not None:
            return twin.getWidth() * twin.getHeight()
    return master.getWidth() * master.getHeight()


def keepout_box(block):
    core = block.getCoreArea()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMax() >= core.xMax() and box.yMax() >= core.yMax():
            return box
    return None


def overlap(a, b):
    return max(0, min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())) * max(
        0, min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    )


def utilization(db, block):
    keepout = keepout_box(block)
    if keepout is None:
        raise SystemExit(f"FAIL  {block.getName()} has no north-east keep-out")
    dbu = block.getDbUnitsPerMicron()
    cells = sum(scan_size(db, inst.getMaster()) for inst in logic_cells(block))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    core = block.getCoreArea()
    usable = core.dx() * core.dy() - overlap(core, keepout)
    return cells / dbu**2, macros / dbu**2, usable / dbu**2, (cells + macros) / usable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database whose cells are counted")
    parser.add_argument("--start", required=True, help="floorplan after scan insertion, before any repair")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    args = parser.parse_args()
    settings = read_settings(args.config)

    db, block = load(args.db)
    cells = slvt = 0
    by_flavour = {}
    for inst in logic_cells(block):
        flavour = inst.getMaster().getName().rsplit("_", 1)[-1]
        by_flavour[flavour] = by_flavour.get(flavour, 0) + 1
        cells += 1
        if flavour == "SL":
            slvt += 1
    if not cells:
        raise SystemExit(f"FAIL  no cells in {args.db}")
    share = slvt / cells
    print(f"INFO  {args.db}: {cells} cells, " + ", ".join(f"{name} {count}" for name, count in sorted(by_flavour.items())))
    check(share <= SLVT_LIMIT, f"SLVT {slvt} of {cells} cells, {100 * share:.1f}% against {100 * SLVT_LIMIT:.0f}% at most")

    target = float(settings["FLOORPLAN_UTILIZATION"])
    tolerance = float(settings["FLOORPLAN_UTILIZATION_TOLERANCE"])
    start_db, start = load(args.start)
    area, macros, usable, value = utilization(start_db, start)
    judge_utilization(check, value, target, tolerance,
                      f"starting utilization {100 * value:.2f}% (cells {area:.0f} um2, macros {macros:.0f} um2, "
                      f"free core {usable:.0f} um2) against {100 * target:.0f}% +- {100 * tolerance:.1f}")
    area, macros, usable, value = utilization(db, block)
    print(f"INFO  utilization of {args.db} {100 * value:.2f}% (cells {area:.0f} um2, macros {macros:.0f} um2)")

    if failures:
        print(f"design_figures: {len(failures)} failed")
        sys.exit(1)
    print("design_figures: all passed")


main()
