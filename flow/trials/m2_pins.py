# ============================================================================
# m2_pins.py : masters with M2 pin shapes, and the nets on them
# ============================================================================

import sys, collections, odb
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])
b = db.getChip().getBlock()
m2 = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        terms = []
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"): continue
            for mpin in mterm.getMPins():
                if any(g.getTechLayer() and g.getTechLayer().getName() == "M2" for g in mpin.getGeometry()):
                    terms.append(mterm.getName())
        if terms: m2[master.getName()] = terms
used = collections.Counter(); nets = set()
for inst in b.getInsts():
    name = inst.getMaster().getName()
    if name in m2:
        used[name] += 1
        for t in m2[name]:
            it = inst.findITerm(t)
            if it and it.getNet(): nets.add(it.getNet().getName())
print("masters with M2 pin shapes in use:", dict(used))
print("pins:", {k: m2[k] for k in used})
print("nets on such pins:", len(nets))
