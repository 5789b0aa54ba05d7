"""Hold buffers of a database by region of the floorplan and by the pin that each chain of them feeds."""

import argparse
import collections
import re
import sys

import odb


def region(x, y, west, channel_east, bank1_east, north):
    if y >= north:
        return "north band"
    if x < west:
        return "west strip"
    if x < channel_east:
        return "bank 0 and register channel"
    if x < bank1_east:
        return "bank 1"
    return "east"


def cause(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "SRAM input"
    if re.match(r"(SDF|DFF)", master.getName()):
        return "scan input" if pin == "SI" else "register data"
    if master.getName().startswith("ICG"):
        return "clock gate enable"
    return "logic ahead of a register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"]
    if len(banks) != 18:
        print(f"FAIL  expected 18 reorder macros, found {len(banks)}")
        sys.exit(1)
    bank0 = [inst.getBBox() for inst in banks if "bank0" in inst.getName()]
    bank1 = [inst.getBBox() for inst in banks if "bank1" in inst.getName()]
    west = min(box.xMin() for box in bank0)
    channel_east = min(box.xMin() for box in bank1)
    bank1_east = max(box.xMax() for box in bank1)
    north = max(box.yMax() for box in bank0 + bank1)

    holds = [inst for inst in block.getInsts() if re.match(r"hold\d+$", inst.getName())]
    by_region = collections.Counter()
    by_cause = collections.Counter()
    by_master = collections.Counter()
    for inst in holds:
        x, y = inst.getLocation()
        by_region[region(x, y, west, channel_east, bank1_east, north)] += 1
        by_master[inst.getMaster().getName()] += 1
        # follow the chain to the pins it feeds
        seen = set()
        pending = [inst]
        while pending:
            current = pending.pop()
            for output in current.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                for load in output.getNet().getITerms():
                    if load.isOutputSignal():
                        continue
                    if re.match(r"hold\d+$", load.getInst().getName()):
                        if load.getInst().getName() not in seen:
                            seen.add(load.getInst().getName())
                            pending.append(load.getInst())
                    else:
                        by_cause[cause(load)] += 1

    print(f"hold buffers {len(holds)}")
    for name, count in by_master.most_common():
        print(f"  cell    {name:28s} {count:6d}")
    for name, count in by_region.most_common():
        print(f"  region  {name:28s} {count:6d}")
    print("pins fed by hold buffer chains")
    for name, count in by_cause.most_common():
        print(f"  pin     {name:28s} {count:6d}")


main()
