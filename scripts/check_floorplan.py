import argparse
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from listed_misses import judge_utilization  # noqa: E402

SOUTH_PREFIXES = ("apb_", "core_clk", "scan_clk", "rst_", "div_", "test_mode", "scan_")
SIDES = {"eng_": "west", "snp_": "north", "slc": "east"}
FILL_TYPES = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER"}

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
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL  {path} holds no design")
    return db, chip.getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box):
    return max(0, box.xMax() - box.xMin()) * max(0, box.yMax() - box.yMin())


def overlap(a, b):
    return max(0, min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())) * max(
        0, min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    )


def find_keepout(block):
    for blockage in block.getBlockages():
        box = rect(blockage.getBBox())
        if box.xMax() >= block.getCoreArea().xMax() and box.yMax() >= block.getCoreArea().yMax():
            return box
    return None


def utilization(block, keepout):
    dbu = block.getDbUnitsPerMicron()
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in FILL_TYPES:
            continue
        size = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += size
        else:
            cells += size
    core = block.getCoreArea()
    usable = area(core) - overlap(core, keepout)
    return cells / dbu**2, macros / dbu**2, (cells + macros) / usable


def check_utilization(start, placed, settings):
    target = float(settings["FLOORPLAN_UTILIZATION"])
    tolerance = float(settings["FLOORPLAN_UTILIZATION_TOLERANCE"])
    _, block = load(start)
    keepout = find_keepout(block)
    if keepout is None:
        check(False, "starting floorplan has a keep-out")
        return
    cells, macros, value = utilization(block, keepout)
    judge_utilization(check, value, target, tolerance,
                      f"starting utilization {100 * value:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2) "
                      f"against {100 * target:.0f}% +- {100 * tolerance:.1f}")
    cells, macros, value = utilization(placed, find_keepout(placed))
    print(f"INFO  placed utilization {100 * value:.2f}% (cells and taps {cells:.0f} um2)")


def check_keepout(block, settings):
    keepout = find_keepout(block)
    if keepout is None:
        check(False, "keep-out placement blockage at the north-east corner")
        return None
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    share = area(keepout) / area(die)
    check(
        keepout.xMax() == die.xMax() and keepout.yMax() == die.yMax(),
        "keep-out reaches the die's north and east edges",
    )
    check(0.08 <= share <= 0.12, f"keep-out is {100 * share:.1f}% of the outline (about a tenth)")
    check(keepout.dx() > keepout.dy(), "keep-out is wide and short")
    inside = [
        inst.getName()
        for inst in block.getInsts()
        if inst.getPlacementStatus() != "NONE" and overlap(rect(inst.getBBox()), keepout) > 0
    ]
    check(not inside, f"no cell inside the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    for name in settings["KEEPOUT_LAYERS"].split():
        covered = any(
            obstruction.getBBox().getTechLayer() is not None
            and obstruction.getBBox().getTechLayer().getName() == name
            and overlap(rect(obstruction.getBBox()), keepout) == area(keepout)
            for obstruction in block.getObstructions()
        )
        check(covered, f"keep-out obstructed on {name}")
    closed = set(settings["KEEPOUT_LAYERS"].split())
    wires = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in closed and overlap(rect(shape), keepout) > 0:
                    wires += 1
    check(wires == 0, f"no supply wire on {' '.join(sorted(closed))} inside the keep-out ({wires} found)")
    print(f"INFO  keep-out {keepout.dx() / dbu:.2f} x {keepout.dy() / dbu:.2f} um")
    return keepout


def pin_side(block, bterm):
    die = block.getDieArea()
    pins = list(bterm.getBPins())
    if not pins:
        return None, None, None
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box.xMin() <= die.xMin():
        return "west", layer, box
    if box.xMax() >= die.xMax():
        return "east", layer, box
    if box.yMax() >= die.yMax():
        return "north", layer, box
    if box.yMin() <= die.yMin():
        return "south", layer, box
    return "inside", layer, box


def check_pins(block, settings, keepout):
    horizontal = set(settings["PIN_LAYERS_HORIZONTAL"].split())
    vertical = set(settings["PIN_LAYERS_VERTICAL"].split())
    wrong = []
    layers = []
    in_keepout = []
    unplaced = []
    lowest_request = None
    highest_response = None
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        name = bterm.getName()
        side, layer, box = pin_side(block, bterm)
        if side is None:
            unplaced.append(name)
            continue
        expected = "south" if name.startswith(SOUTH_PREFIXES) else None
        for prefix, edge in SIDES.items():
            if name.startswith(prefix):
                expected = edge
        if side != expected:
            wrong.append(f"{name} on {side}")
        allowed = horizontal if side in ("east", "west") else vertical
        if layer not in allowed:
            layers.append(f"{name} on {layer}")
        if keepout is not None and overlap(box, keepout) > 0:
            in_keepout.append(name)
        if re.match(r"slc\d_req_", name):
            lowest_request = box.yMin() if lowest_request is None else min(lowest_request, box.yMin())
        if re.match(r"slc\d_rsp_", name):
            highest_response = box.yMax() if highest_response is None else max(highest_response, box.yMax())
    check(not unplaced, f"every port has a pin ({len(unplaced)} without)")
    check(not wrong, f"pin sides by prefix ({len(wrong)} misplaced{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    check(not layers, f"pin layers {' '.join(sorted(horizontal))} east and west, {' '.join(sorted(vertical))} north and south"
          f" ({len(layers)} off{': ' + ', '.join(layers[:5]) if layers else ''})")
    check(not in_keepout, f"no pin on the keep-out's edges ({len(in_keepout)} found)")
    check(
        lowest_request is not None and highest_response is not None and lowest_request >= highest_response,
        "slice request pins lie above the response pins on the east edge",
    )


def facing(inst):
    if re.search(r"bank0\D", inst.getName()) and inst.getMaster().getName() == "fakeram7_128x64":
        return "MY"
    return "R0"


def check_macros(block, settings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 19, f"19 macros ({len(macros)} found)")
    turned = [inst.getName() for inst in macros if inst.getOrient() != facing(inst)]
    check(not turned, f"every macro's pins face its channel: bank 0 in MY, bank 1 and the tracker in R0 ({len(turned)} turned)")
    loose = [inst.getName() for inst in macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check(not loose, f"every macro fixed ({len(loose)} loose)")
    outside = [inst.getName() for inst in macros if overlap(rect(inst.getBBox()), core) != area(rect(inst.getBBox()))]
    check(not outside, f"every macro inside the core ({len(outside)} outside)")
    crossing = [
        (a.getName(), b.getName())
        for i, a in enumerate(macros)
        for b in macros[i + 1 :]
        if overlap(rect(a.getBBox()), rect(b.getBBox())) > 0
    ]
    check(not crossing, f"no macros overlap ({len(crossing)} pairs)")
    rob = {}
    tracker = None
    for inst in macros:
        match = re.search(r"bank([01])\D.*word\W*([0-8])\D", inst.getName())
        if inst.getMaster().getName() == "fakeram7_128x64" and match:
            rob[(int(match.group(1)), int(match.group(2)))] = rect(inst.getBBox())
        elif "tracker" in inst.getName():
            tracker = rect(inst.getBBox())
    check(len(rob) == 18, f"18 reorder macros by bank and word ({len(rob)} found)")
    if len(rob) == 18:
        columns = {bank: {box.xMin() for (b, _), box in rob.items() if b == bank} for bank in (0, 1)}
        check(
            all(len(x) == 1 for x in columns.values()),
            f"each bank in one column ({len(columns[0])} and {len(columns[1])} found)",
        )
        bank0_east = max(box.xMax() for (bank, _), box in rob.items() if bank == 0)
        bank1_west = min(box.xMin() for (bank, _), box in rob.items() if bank == 1)
        check(bank0_east < bank1_west, "bank 0 west of bank 1, across one channel")
        rows = {word: box.yMin() for (bank, word), box in rob.items() if bank == 0}
        level = all(rows[word] == box.yMin() for (bank, word), box in rob.items() if bank == 1)
        check(level, "word w of both banks at the same height")
        # abutted macros leave the upper macro's lowest M4 pin against the lower macro's M4 obstruction
        space = round(float(settings["MACRO_ROW_SPACE"]) * block.getDbUnitsPerMicron())
        tight = []
        for bank in (0, 1):
            stack = sorted((box for (b, _), box in rob.items() if b == bank), key=lambda box: box.yMin())
            tight += [upper.yMin() - lower.yMax() for lower, upper in zip(stack, stack[1:]) if upper.yMin() - lower.yMax() < space]
        check(not tight, f"stacked reorder macros at least {settings['MACRO_ROW_SPACE']} um apart ({len(tight)} closer)")
        if tracker is not None:
            check(tracker.yMin() >= max(box.yMax() for box in rob.values()), "tracker in the north band")


def clock_domain(net, cache):
    if net is None:
        return None
    key = net.getName()
    if key in cache:
        return cache[key]
    result = "core"
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if inst.getName().endswith("u_slice_gate.u_icg"):
            result = "slice"
        elif inst.getName().endswith("u_cfg_gate.u_icg"):
            result = "cfg"
        elif master.startswith("ICG"):
            result = clock_domain(inst.findITerm("CLK").getNet(), cache)
        elif re.match(r"(BUF|INV|HB)", master):
            for other in inst.getITerms():
                if other.isInputSignal():
                    result = clock_domain(other.getNet(), cache)
    cache[key] = result
    return result


def reach(net):
    # scan inputs and ports that a net drives, through buffers, inverters and the scan_out gates
    inputs, ports, seen, pending = [], [], set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                inputs.append(inst)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                pending.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal())
            elif re.match(r"AND2x", inst.getMaster().getName()) and iterm.getMTerm().getName() in ("A", "B"):
                # the gate that holds scan_out low while test_mode is 0 passes the chain if its other input is
                # test_mode
                other = inst.findITerm("B" if iterm.getMTerm().getName() == "A" else "A").getNet()
                if follows_port(other, "test_mode"):
                    pending.extend(o.getNet() for o in inst.getITerms() if o.isOutputSignal())
    return inputs, ports


def follows_port(net, port):
    # true where a net is an input port's own net, or is driven from it through buffers alone
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        net = drivers[0].getInst().findITerm("A").getNet()
    return False


def check_scan(block, settings):
    expected = int(settings["SCAN_CHAINS"])
    cache = {}
    chained = set()
    chains = []
    broken = []
    for index in range(expected):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or block.findBTerm(f"scan_out[{index}]") is None:
            broken.append(f"scan port {index} missing")
            continue
        net = port.getNet()
        members = []
        ends = []
        while True:
            inputs, ends = reach(net)
            if len(inputs) != 1:
                if len(inputs) > 1:
                    broken.append(f"chain {index} forks after {members[-1].getName() if members else 'its input'}")
                break
            flop = inputs[0]
            if flop.getName() in chained:
                broken.append(f"chain {index} loops at {flop.getName()}")
                break
            chained.add(flop.getName())
            members.append(flop)
            net = flop.findITerm("QN").getNet()
        if not members or f"scan_out[{index}]" not in ends:
            broken.append(f"chain {index} does not run from scan_in to scan_out")
            continue
        domains = {clock_domain(flop.findITerm("CLK").getNet(), cache) for flop in members}
        chains.append((index, domains, members))
    check(not broken and len(chains) == expected,
          f"{expected} scan chains traced from scan_in to scan_out ({len(chains)} found{'; ' + '; '.join(broken) if broken else ''})")
    scan_flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in chained]
    check(not missing, f"every scan flop on a chain ({len(missing)} left off)")
    mixed = [index for index, domains, _ in chains if len(domains) != 1]
    check(not mixed, f"each chain within one clock domain ({len(mixed)} mixed)")
    synchronizers = [
        index for index, _, members in chains if any(re.search(r"reset_sync|synchron", flop.getName()) for flop in members)
    ]
    check(not synchronizers, f"no synchronizer flop on a chain ({len(synchronizers)} chains)")
    by_domain = {}
    for index, domains, members in chains:
        if len(domains) == 1:
            by_domain.setdefault(next(iter(domains)), []).append(len(members))
    check(len(by_domain.get("cfg", [])) == 1, f"one cfg chain ({len(by_domain.get('cfg', []))} found)")
    for name in ("core", "slice"):
        lengths = by_domain.get(name, [])
        if not lengths:
            check(False, f"{name} chains present")
            continue
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= 0.10, f"{len(lengths)} {name} chains of {min(lengths)} to {max(lengths)} flops, within 10%")
    for index, domains, members in chains:
        print(f"INFO  chain {index:2d} {'/'.join(sorted(d or '?' for d in domains)):5s} {len(members)} flops")


def check_layers(block, settings, allowed):
    top = settings["MAX_ROUTING_LAYER"]
    check(top == allowed, f"flow routes signals up to {top} ({allowed} allowed)")
    tech = block.getTech() if hasattr(block, "getTech") else block.getDataBase().getTech()
    limit = tech.findLayer(top).getRoutingLevel()
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high_pins.append(bterm.getName())
    check(not high_pins, f"no signal pin above {top} ({len(high_pins)} found)")
    high_wires = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high_wires += 1
                break
    check(high_wires == 0, f"no signal wire above {top} ({high_wires} nets)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database after the scan stage, before any repair")
    parser.add_argument("--placed", required=True, help="placed and stitched database")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--limits", default="signoff/tsp.limits.toml", help="locked limits")
    args = parser.parse_args()

    settings = read_settings(args.config)
    _, placed = load(args.placed)
    check_utilization(args.start, placed, settings)
    keepout = check_keepout(placed, settings)
    check_pins(placed, settings, keepout)
    check_macros(placed, settings)
    check_scan(placed, settings)
    with open(args.limits, "rb") as file:
        allowed = tomllib.load(file)["routing"]["top_layer"]
    check_layers(placed, settings, allowed)

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: all passed")


main()
