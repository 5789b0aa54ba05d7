#!/usr/bin/env python3
"""Nets whose global-route guides run far beyond their span: guides longer than twice the pins' half-perimeter plus
20 um, counted over the routing layers; the longest of those that touch an instance of the reorder banks are listed.
Run with: openroad -no_init -no_splash -exit -python scripts/detours.py DATABASE"""
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
u = block.getDbUnitsPerMicron()
det = 0; det_clock = 0; total = 0; wd = []
for net in block.getNets():
    if net.isSpecial(): continue
    gs = list(net.getGuides())
    if not gs: continue
    xs=[]; ys=[]
    for it in net.getITerms():
        ok, x, y = it.getAvgXY()
        if ok: xs.append(x); ys.append(y)
    for bt in net.getBTerms():
        b = bt.getBBox(); xs.append(b.xCenter()); ys.append(b.yCenter())
    if len(xs) < 2: continue
    span = (max(xs)-min(xs)+max(ys)-min(ys))/u
    glen = sum(max(g.getBox().dx(), g.getBox().dy()) for g in gs if g.getLayer().getRoutingLevel() > 1)/u
    total += glen
    if glen > 2*span + 20:
        if net.getSigType() == "CLOCK": det_clock += 1
        else: det += 1
        if "bank" in "".join(it.getInst().getName() for it in net.getITerms()): wd.append((glen, span, net.getName()))
if total == 0:
    sys.exit("no global-route guides in " + sys.argv[1])
print("guide length %.0f um, detoured signal nets %d, clock %d, touching the reorder banks %d" % (total, det, det_clock, len(wd)))
for w in sorted(wd, reverse=True)[:5]: print("  %.0f um guides for %.0f um span: %s" % w)
