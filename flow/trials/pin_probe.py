# ============================================================================
# pin_probe.py : one pin, its access points and its wire nearby
# ============================================================================

import sys, odb
name = sys.argv[2]
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
inst = b.findInst(name)
print("inst", inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient(), "paidx", inst.getPinAccessIdx())
it = inst.findITerm(sys.argv[3])
net = it.getNet()
print("net", net.getName(), "wire", net.getWire() is not None, "iterms", len(net.getITerms()))
for mpin in it.getMTerm().getMPins():
    for g in mpin.getGeometry():
        print(" pin shape", g.getTechLayer().getName(), g.xMin(), g.yMin(), g.xMax(), g.yMax())
print(" pref APs", [(ap.getPoint(), ap.getLayer().getName(), ap.getMPin().getMTerm().getName()) for ap in it.getPrefAccessPoints()])
bbox = inst.getBBox(); print(" bbox", bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
w = net.getWire()
if w:
    dec = odb.dbWireDecoder(); dec.begin(w)
    x = y = 0; out = []
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            out.append(("path", dec.getLayer().getName()))
        elif op == odb.dbWireDecoder.POINT:
            out.append(tuple(dec.getPoint()))
        elif op == odb.dbWireDecoder.VIA:
            out.append(("via", dec.getVia().getName()))
        elif op == odb.dbWireDecoder.TECH_VIA:
            out.append(("tvia", dec.getTechVia().getName()))
        elif op == odb.dbWireDecoder.ITERM:
            t = dec.getITerm(); out.append(("iterm", t.getInst().getName()[-30:], t.getMTerm().getName()))
        elif op == odb.dbWireDecoder.RECT:
            out.append(("rect",))
    # points near the instance, with the layer of their path
    layer = None; near = []
    x0, y0, x1, y1 = bbox.xMin()-200, bbox.yMin()-200, bbox.xMax()+200, bbox.yMax()+200
    for item in out:
        if item[0] == "path": layer = item[1]
        elif isinstance(item[0], int) and x0 <= item[0] <= x1 and y0 <= item[1] <= y1: near.append((layer,) + tuple(item))
        elif item[0] in ("via", "tvia", "iterm"): near.append(item) if near and near[-1][0] not in ("via","tvia","iterm") else None
    print(" wire near instance", near)
