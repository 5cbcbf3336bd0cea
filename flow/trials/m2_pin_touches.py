# ============================================================================
# m2_pin_touches.py : wires that end on M2 pin shapes off access points
# ============================================================================

import sys, collections, odb
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
has_m2 = {}
def m2_shapes(it):
    key = it.getMTerm()
    if key not in has_m2:
        has_m2[key] = any(g.getTechLayer() and g.getTechLayer().getName() == "M2" for mpin in key.getMPins() for g in mpin.getGeometry())
    if not has_m2[key]: return []
    return [r for layer, r in it.getGeometries() if layer.getName() == "M2"]
def pref_points(it):
    t = odb.dbTransform(it.getInst().getOrient(), odb.Point(*it.getInst().getLocation())); pts = []
    for ap in it.getPrefAccessPoints():
        p = odb.Point(*ap.getPoint()); t.apply(p); pts.append((p.x(), p.y()))
    return pts
risky = set(); touches = 0; kinds = collections.Counter(); far = collections.Counter()
for net in b.getNets():
    if net.isSpecial(): continue
    w = net.getWire()
    if w is None: continue
    pins = [(it, m2_shapes(it)) for it in net.getITerms()]
    pins = [(it, s) for it, s in pins if s]
    if not pins: continue
    dec = odb.dbWireDecoder(); dec.begin(w); layer = None; points = []
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = dec.getLayer().getName()
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            v = dec.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else dec.getVia()
            layer = v.getTopLayer().getName()
            if v.getBottomLayer().getName() == "M2" and points: points.append(points[-1][:2] + ("M2",))
        elif op == odb.dbWireDecoder.POINT:
            p = dec.getPoint(); points.append((p[0], p[1], layer))
    for it, shapes in pins:
        aps = pref_points(it)
        for x, y, l in points:
            if l != "M2": continue
            if any(r.xMin() <= x <= r.xMax() and r.yMin() <= y <= r.yMax() for r in shapes):
                touches += 1
                d = min((abs(x - ax) + abs(y - ay) for ax, ay in aps), default=10**9)
                if d > 0:
                    risky.add(net.getName()); kinds[it.getMTerm().getName()] += 1
                    far[min(d // 100, 10)] += 1
print("M2 touches on pins with M2 shapes:", touches)
print("nets touching such a pin away from its preferred access point:", len(risky))
print("by pin:", dict(kinds)); print("distance to the AP, 0.1 um bins:", sorted(far.items()))
if len(sys.argv) > 2:
    open(sys.argv[2], "w").write("\n".join(sorted(risky)) + "\n")
