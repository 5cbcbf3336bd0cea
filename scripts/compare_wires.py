# ============================================================================
# compare_wires.py : nets whose wires an ECO round changed
# ============================================================================

import argparse
import hashlib
import sys

import odb


def wire_signatures(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    signatures = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            pins = len(net.getITerms()) + len(net.getBTerms())
            signatures[net.getName()] = None if pins > 1 else "no pins to join"
            continue
        digest = hashlib.sha1()
        for index in range(wire.length()):
            digest.update(b"%d:%d;" % (wire.getOpcode(index), wire.getData(index)))
        signatures[net.getName()] = digest.hexdigest()
    return signatures


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--eco-nets", required=True, help="nets that the ECO round changed, one a line")
parser.add_argument("--allow", type=int, default=300, help="changed wires allowed beyond the ECO's own nets")
parser.add_argument("--out", help="list of every net whose wires changed")
args = parser.parse_args()

with open(args.eco_nets) as handle:
    eco_nets = {line.strip() for line in handle if line.strip()}
if not eco_nets:
    sys.exit("compare-wires: FAIL, the ECO's net list is empty")

before = wire_signatures(args.before)
after = wire_signatures(args.after)
if not before or not after:
    sys.exit("compare-wires: FAIL, a database holds no signal nets")

kept = changed = new = removed = unrouted = 0
changed_nets = []
for name, signature in after.items():
    if signature is None:
        unrouted += 1
    if name not in before:
        new += 1
        changed_nets.append(name)
    elif before[name] != signature:
        changed += 1
        changed_nets.append(name)
    else:
        kept += 1
removed = sum(1 for name in before if name not in after)
outside = sorted(name for name in changed_nets if name not in eco_nets)

if args.out:
    with open(args.out, "w") as handle:
        handle.writelines(name + "\n" for name in sorted(changed_nets))

print(f"compare-wires: {len(after)} signal nets after, {kept} with the same wires, "
      f"{changed} rerouted, {new} new, {removed} removed, {unrouted} without wires")
print(f"compare-wires: the ECO changed {len(eco_nets)} nets; "
      f"{len(outside)} rerouted nets are outside that list (allowed {args.allow})")
for name in outside[:10]:
    print(f"compare-wires:   outside the list: {name}")
if unrouted:
    print("compare-wires: FAIL, signal nets without wires after the round")
    sys.exit(1)
if len(outside) > args.allow:
    print("compare-wires: FAIL, the round rerouted nets that it did not change")
    sys.exit(1)
print("compare-wires: PASS")
