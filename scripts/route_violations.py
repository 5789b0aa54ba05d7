"""Detailed-route violations of a router report by type, layer and region of the floorplan."""

import argparse
import collections
import re
import sys

import odb

ENTRY = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def regions(block):
    banks = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_128x64"]
    if len(banks) != 18:
        print(f"FAIL  expected 18 reorder macros, found {len(banks)}")
        sys.exit(1)
    dbu = block.getDbUnitsPerMicron()
    xs = sorted({box.xMin() for box in banks})
    west = xs[0] / dbu
    bank1 = xs[-1] / dbu
    width = (banks[0].xMax() - banks[0].xMin()) / dbu
    north = max(box.yMax() for box in banks) / dbu

    def name(x, y):
        if y >= north:
            return "north band"
        if x < west:
            return "west strip"
        if x < west + width:
            return "bank 0"
        if x < bank1:
            return "register channel"
        if x < bank1 + width:
            return "bank 1"
        return "east"

    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="routed database, for the floorplan and the cells")
    parser.add_argument("report", help="the detailed router's violation report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    region = regions(block)

    types = collections.Counter()
    layers = collections.Counter()
    places = collections.Counter()
    kind = None
    total = 0
    entries = 0
    with open(args.report) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                entries += 1
                continue
            match = ENTRY.search(line)
            if not match:
                continue
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            layer = match.group(5)
            total += 1
            types[kind] += 1
            layers[layer] += 1
            places[region((x0 + x1) / 2, (y0 + y1) / 2)] += 1
    if total != entries:
        print(f"FAIL  {entries} violations in {args.report}, but {total} with a box and a layer")
        sys.exit(1)

    print(f"violations {total}")
    for title, counter in (("type", types), ("layer", layers), ("region", places)):
        for name, count in counter.most_common(12):
            print(f"  {title:7s} {name:32s} {count:7d}")


main()
