#!/usr/bin/env python3
"""The V1 guard boxes of flow/detail_route.tcl, worked out from the ICGx8DC cell's LEF, and a comparison with them.

The router checks V1 against V1 at the technology's 18 nm in every direction. The deck's corner-to-corner rules for
V1 are 23 nm (both cuts with an M2 end cap), 27 nm and 30 nm, so a VIA12 that the router puts on a cell's pin can
stand 18 to 30 nm corner to corner from one of the cell's own V1 shapes and pass the router's check. This script
takes every VIA12 cut (18 x 18 nm, centred on its place) whose centre lies on the CLK pin's M1 (on the centre line of
a shape 18 nm wide), keeps those that stand corner to corner (apart in both x and y) from one of the cell's V1 shapes
(pins and obstructions) at 18 to 30 nm, and prints, for each such V1 shape, the box that holds all of its cuts, in the
cell's own coordinates (um). With --check FILE it reads the boxes of `set guard_boxes { ... }` in FILE and fails
unless they are the same set. With --survey it lists, for every cell of the LEF, the signal pins that have such places
(at 18 to 23 nm, V1.S.2's range, and at 18 to 30 nm); the flow guards ICGx8DC's CLK pin alone.
"""
import argparse
import math
import os
import re
import sys
from pathlib import Path

CELL = "ICGx8DC_ASAP7_75t_R"
PIN = "CLK"
CUT = 18  # nm, the VIA12 cut
ROUTER_SPACING = 18  # nm, V1 SPACING of the technology LEF
DECK_CORNER = 30  # nm, the largest of the deck's corner-to-corner rules for V1


def macro_shapes(lef_text, cell, pin=PIN):
    """(pin M1 rects, all V1 rects) of the cell, in nm."""
    start = lef_text.find(f"MACRO {cell}\n")
    if start < 0:
        raise SystemExit(f"no MACRO {cell} in the LEF")
    end = lef_text.find(f"END {cell}", start)
    body = lef_text[start:end].splitlines()
    pin_m1, v1 = [], []
    section, layer = None, None
    for line in body:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = words[1]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(v) * 1000) for v in words[1:5])
            if layer == "V1":
                v1.append(rect)
            if layer == "M1" and section == pin:
                pin_m1.append(rect)
    if not pin_m1 or not v1:
        raise SystemExit(f"{cell}: no M1 on {PIN} or no V1 read from the LEF")
    return pin_m1, v1


def guard_boxes(pin_m1, v1, corner=DECK_CORNER):
    zones = {}
    for x0, y0, x1, y1 in pin_m1:
        xs = [x0 + CUT // 2] if x1 - x0 == CUT else range(x0, x1 + 1)
        ys = [y0 + CUT // 2] if y1 - y0 == CUT else range(y0, y1 + 1)
        for cx in xs:
            for cy in ys:
                cut = (cx - CUT // 2, cy - CUT // 2, cx + CUT // 2, cy + CUT // 2)
                for other in v1:
                    dx = max(other[0] - cut[2], cut[0] - other[2])
                    dy = max(other[1] - cut[3], cut[1] - other[3])
                    if dx > 0 and dy > 0 and ROUTER_SPACING <= math.hypot(dx, dy) < corner:
                        box = zones.get(other, cut)
                        zones[other] = (min(box[0], cut[0]), min(box[1], cut[1]),
                                        max(box[2], cut[2]), max(box[3], cut[3]))
    return sorted(zones.values())


def survey(lef_text):
    cells = re.findall(r"^MACRO (\S+)", lef_text, re.M)
    for cell in cells:
        body = lef_text[lef_text.find(f"MACRO {cell}\n"):lef_text.find(f"END {cell}", lef_text.find(f"MACRO {cell}\n"))]
        found = []
        for pin in re.findall(r"^\s*PIN (\S+)\s*$", body, re.M):
            if re.search(rf"PIN {re.escape(pin)}\s*\n\s*DIRECTION INOUT", body) or pin in ("VDD", "VSS"):
                continue
            pin_m1, v1 = [], []
            try:
                pin_m1, v1 = macro_shapes(lef_text, cell, pin)
            except SystemExit:
                continue
            near = len(guard_boxes(pin_m1, v1, 23))
            far = len(guard_boxes(pin_m1, v1, DECK_CORNER))
            if far:
                found.append(f"{pin} {near}/{far}")
        if found:
            print(f"{cell}: " + ", ".join(found))
    print("(pin: V1 shapes with places at 18 to 23 nm / at 18 to 30 nm)")
    return 0


def boxes_in(path):
    text = Path(path).read_text()
    match = re.search(r"set guard_boxes \{(.*?)\n\}", text, re.S)
    if not match:
        raise SystemExit(f"{path}: no 'set guard_boxes {{ ... }}'")
    boxes = re.findall(r"\{([^{}]*)\}", match.group(1))
    if not boxes:
        raise SystemExit(f"{path}: guard_boxes holds no box")
    result = []
    for box in boxes:
        values = box.split()
        if len(values) != 4:
            raise SystemExit(f"{path}: guard box '{box}' is not 'x0 y0 x1 y1'")
        result.append(tuple(round(float(v) * 1000) for v in values))
    return sorted(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"))
    parser.add_argument("--check", metavar="FILE", help="the Tcl file whose guard_boxes must match")
    parser.add_argument("--survey", action="store_true", help="every cell's signal pins with such places")
    args = parser.parse_args()
    if args.survey:
        return survey(Path(args.lef).read_text())
    pin_m1, v1 = macro_shapes(Path(args.lef).read_text(), CELL)
    boxes = guard_boxes(pin_m1, v1)
    for box in boxes:
        print("guard box " + " ".join(f"{v / 1000:.3f}" for v in box))
    if args.check:
        listed = boxes_in(args.check)
        missing = sorted(set(boxes) - set(listed))
        extra = sorted(set(listed) - set(boxes))
        for box in missing:
            print("MISSING in " + args.check + ": " + " ".join(f"{v / 1000:.3f}" for v in box))
        for box in extra:
            print("NOT FROM THE LEF in " + args.check + ": " + " ".join(f"{v / 1000:.3f}" for v in box))
        if missing or extra:
            print(f"FAIL v1 guards: {len(missing)} missing, {len(extra)} not from the LEF")
            return 1
        print(f"PASS v1 guards: {len(boxes)} boxes of {args.check} match the LEF of {CELL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
