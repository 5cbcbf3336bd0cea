# ============================================================================
# route_changed.py : hold kept wires, and splice the ECO's new wires
# ============================================================================

# A new router session on a routed block sweeps every worker of the die in
# its first iteration, and it stops there on DRT-1231 wherever a kept wire
# ends on an M2 pin shape away from the pin's access points (the scan
# flip-flops' D, SI and SE pins). The ECO therefore routes its nets in a
# scratch session: every kept wire becomes special wiring of its own net,
# which the router takes as fixed, and only the changed nets are routed.
# The router crashes on such a database read from .odb (in
# updateDbAccessPoints), so the scratch session reads it from DEF. The new
# wires are then copied into the ECO's own database, where every kept wire
# is still as it was.

import argparse
import functools
import sys

import odb

print = functools.partial(print, flush=True)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def lines(path):
    if not path:
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def hold(args):
    database, block = read(args.odb)
    release = lines(args.release)
    regular = lines(args.regular)
    held = boxes = patches = 0
    routed = []
    guides = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None and net.getName() in release:
            odb.dbWire_destroy(wire)
            wire = None
        if wire is not None and net.getName() in regular:
            routed.append(net.getName())
            guides.append((net.getName(), [(guide.getBox(), guide.getLayer().getName()) for guide in net.getGuides()]))
            continue
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                routed.append(net.getName())
                guides.append((net.getName(), [(guide.getBox(), guide.getLayer().getName()) for guide in net.getGuides()]))
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                # COREWIRE, not NONE: the router extends both ends of a
                # NONE special wire by half its width, so it saw every held
                # wire longer than it is and judged false violations there
                # and no corner spacing at the real ends
                if box.isVia():
                    x, y = box.getViaXY()
                    odb.dbSBox_create(swire, box.getTechVia() or box.getVia(), x, y, "COREWIRE")
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "COREWIRE")
                boxes += 1
        # The router's patches too: without them the scratch route saw no
        # obstacle where a held net has a patch, and the check found the
        # new wires in spacing to such patches.
        for layer, x1, y1, x2, y2 in wire_patches(wire):
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "COREWIRE")
            boxes += 1
            patches += 1
        odb.dbWire_destroy(wire)
        net.clearGuides()
        net.setSpecial()
        held += 1
    missing = [name for name, rects in guides if not rects]
    if missing:
        sys.exit(f"route-changed: FAIL, no global route for {len(missing)} nets: {' '.join(missing[:5])}")
    odb.write_def(block, args.out_def)
    with open(args.out_guides, "w") as handle:
        for name, rects in guides:
            handle.write(name + "\n(\n")
            for rect, layer in rects:
                handle.write(f"{rect.xMin()} {rect.yMin()} {rect.xMax()} {rect.yMax()} {layer}\n")
            handle.write(")\n")
    with open(args.out_nets, "w") as handle:
        handle.writelines(name + "\n" for name in routed)
    print(f"route-changed: {held} nets held as {boxes} fixed shapes ({patches} patches), {len(routed)} nets to route")


def copy_wire(source, target_net, target_block):
    tech = target_block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    # The decoder cannot hand over a patch rectangle's offsets in Python, so
    # they are read from the wire's own codes (a RECT code and three operands)
    codes = [(source.getOpcode(index) & 0x0F, source.getData(index)) for index in range(source.length())]
    rects = [tuple(data for _, data in codes[index:index + 4])
             for index, (code, _) in enumerate(codes) if code == 14]
    rects.reverse()
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            junction = decoder.getJunctionValue() if opcode != odb.dbWireDecoder.PATH else None

            # a non-default rule follows its path
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                source_rule = decoder.getRule()
                rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName()).getLayerRule(layer)
            arguments = [wire_type] if rule is None else [wire_type, rule]
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, *arguments)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[junction], *arguments)
            else:
                encoder.newPathShort(junctions[junction], layer, *arguments)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_block.findVia(decoder.getVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rects.pop()
            junctions[decoder.getJunctionId()] = encoder.addRect(x1, y1, x2, y2)
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"route-changed: FAIL, wire opcode {opcode} of {target_net.getName()} not copied")
    encoder.end()
    if rects:
        sys.exit(f"route-changed: FAIL, {len(rects)} patch rectangles of {target_net.getName()} not copied")
    return wire


def splice(args):
    database, block = read(args.odb)
    scratch_database, scratch = read(args.scratch)
    names = lines(args.nets)
    copied = 0
    for name in sorted(names):
        source = scratch.findNet(name)
        target = block.findNet(name)
        if source is None or target is None or source.getWire() is None:
            sys.exit(f"route-changed: FAIL, net {name} has no routed wire to copy")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        wire = copy_wire(source.getWire(), target, block)
        # Codes and operands must match, but for the ids of pins and vias,
        # which differ between the two databases
        original = source.getWire()
        same = wire.length() == original.length() and wire.getLength() == original.getLength() and all(
            (wire.getOpcode(index), wire.getData(index)) == (original.getOpcode(index), original.getData(index))
            or wire.getOpcode(index) & 0x0F in (7, 9, 10) and wire.getOpcode(index) == original.getOpcode(index)
            for index in range(wire.length()))
        if not same:
            sys.exit(f"route-changed: FAIL, the copy of {name} differs from its route")
        copied += 1
    odb.write_db(database, args.out)
    print(f"route-changed: {copied} routed nets copied into {args.out}")


def wire_patches(wire):
    """The router's patch rectangles of a wire, as (layer, x1, y1, x2, y2).

    The path iterator leaves them out. A patch is a RECT code whose offsets
    count from the last point; the decoder cannot hand the offsets over in
    Python, so they are read from the wire's own codes."""
    codes = [(wire.getOpcode(index) & 0x0F, wire.getData(index)) for index in range(wire.length())]
    offsets = [tuple(data for _, data in codes[index:index + 4])
               for index, (code, _) in enumerate(codes) if code == 14]
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets.pop(0)
            patches.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if offsets:
        sys.exit("route-changed: FAIL, patch rectangles left unread")
    return patches


def wire_pieces(wire):
    pieces = set()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [box.getTechLayer()]
            for layer in layers:
                if layer is not None:
                    pieces.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # A patch alone can break a rule: sign-off's M3 corner spacing marker
    # lay on a patch that the ECO route had added to a net whose paths it
    # kept.
    for layer, x1, y1, x2, y2 in wire_patches(wire):
        pieces.add(("patch " + layer.getName(), x1, y1, x2, y2))
    return pieces


def special_pieces(net):
    pieces = []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [box.getTechLayer()]
            pieces.extend((layer.getName(), rect) for layer in layers if layer is not None)
    return pieces


BIN_SIZE = 1000


def held_buckets(block):
    """Every held wire of the scratch database, by layer and bin."""
    buckets = {}
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, rect in special_pieces(net):
            for bx in range(rect.xMin() // BIN_SIZE, rect.xMax() // BIN_SIZE + 1):
                for by in range(rect.yMin() // BIN_SIZE, rect.yMax() // BIN_SIZE + 1):
                    buckets.setdefault((layer, bx, by), []).append((rect, net.getName()))
    return buckets


def held_near(buckets, layer, rect, halo):
    found = set()
    x1, y1, x2, y2 = rect.xMin() - halo, rect.yMin() - halo, rect.xMax() + halo, rect.yMax() + halo
    for bx in range(x1 // BIN_SIZE, x2 // BIN_SIZE + 1):
        for by in range(y1 // BIN_SIZE, y2 // BIN_SIZE + 1):
            for other, other_name in buckets.get((layer, bx, by), ()):
                if other.xMin() <= x2 and other.xMax() >= x1 and other.yMin() <= y2 and other.yMax() >= y1:
                    found.add(other_name)
    return found


def near(args):
    """Kept nets whose wiring lies within the halo of a routed net's wires.

    The router does not judge every rule between a new wire and special
    wiring (sign-off found M3 corner spacing between the two), so the kept
    nets next to new wires are routed again with them."""
    database, block = read(args.scratch)
    routed = lines(args.nets)
    halo = int(args.halo * block.getDbUnitsPerMicron())
    buckets = held_buckets(block)
    # Only wires that the route changed can break a rule with kept wiring
    before_database, before = read(args.before)
    found = set()
    moved = 0
    for name in routed:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        pieces_now = wire_pieces(net.getWire())
        kept = before.findNet(name)
        if kept is not None and kept.getWire() is not None and wire_pieces(kept.getWire()) == pieces_now:
            continue
        moved += 1
        for layer, x_min, y_min, x_max, y_max in pieces_now:
            found |= held_near(buckets, layer.split()[-1], odb.Rect(x_min, y_min, x_max, y_max), halo)
    with open(args.out, "w") as handle:
        handle.writelines(name + "\n" for name in sorted(found))
    print(f"route-changed: {moved} nets with new wires, {len(found)} kept nets within {args.halo} um of them")


def boxes(args):
    """Nets whose wires the route changed, and boxes around those wires.

    The router in the scratch session takes the held wiring as fixed and
    does not judge every rule against it (sign-off found an M3 corner
    spacing between a moved wire and a held one). The router's checker is
    therefore run again on the spliced database, around the changed wires
    alone: each wire piece widened by the margin, gathered on a grid of bins
    and merged into rectangles, row by row."""
    database, block = read(args.after)
    before_database, before = read(args.before)
    units = block.getDbUnitsPerMicron()
    margin = int(args.margin * units)
    bin_size = int(args.bin * units)
    die = block.getDieArea()
    moved = []
    bins = set()
    for name in sorted(lines(args.nets)):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"route-changed: FAIL, routed net {name} has no wire in {args.after}")
        pieces_now = wire_pieces(net.getWire())
        kept = before.findNet(name)
        if kept is not None and kept.getWire() is not None and wire_pieces(kept.getWire()) == pieces_now:
            continue
        moved.append(name)
        for _, x_min, y_min, x_max, y_max in pieces_now:
            x1, y1 = max(x_min - margin, die.xMin()), max(y_min - margin, die.yMin())
            x2, y2 = min(x_max + margin, die.xMax()), min(y_max + margin, die.yMax())
            for bx in range((x1 - die.xMin()) // bin_size, (x2 - die.xMin()) // bin_size + 1):
                for by in range((y1 - die.yMin()) // bin_size, (y2 - die.yMin()) // bin_size + 1):
                    bins.add((bx, by))
    # runs of bins along each row, then equal runs of neighbouring rows
    runs = {}
    for bx, by in sorted(bins, key=lambda b: (b[1], b[0])):
        row = runs.setdefault(by, [])
        if row and row[-1][1] == bx - 1:
            row[-1][1] = bx
        else:
            row.append([bx, bx])
    rects = []
    open_rects = {}
    for by in sorted(runs):
        now = {}
        for x1, x2 in runs[by]:
            key = (x1, x2)
            rect = open_rects.get(key)
            if rect is not None and rect[3] == by - 1:
                rect[3] = by
            else:
                rect = [x1, by, x2, by]
                rects.append(rect)
            now[key] = rect
        open_rects = now
    with open(args.out_nets, "w") as handle:
        handle.writelines(name + "\n" for name in moved)
    with open(args.out_boxes, "w") as handle:
        for x1, y1, x2, y2 in rects:
            handle.write("%d %d %d %d\n" % (
                die.xMin() + x1 * bin_size, die.yMin() + y1 * bin_size,
                min(die.xMin() + (x2 + 1) * bin_size, die.xMax()), min(die.yMin() + (y2 + 1) * bin_size, die.yMax())))
    area = sum((x2 - x1 + 1) * (y2 - y1 + 1) for x1, y1, x2, y2 in rects) * (bin_size / units) ** 2
    print(f"route-changed: {len(moved)} of {len(lines(args.nets))} routed nets have new wires, "
          f"{len(rects)} check boxes, {area:.0f} um2")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("hold")
step.add_argument("odb")
step.add_argument("--release", help="nets whose wires are routed again")
step.add_argument("--regular", help="nets that keep their wires as ordinary routing, which the router may change")
step.add_argument("--out-def", required=True)
step.add_argument("--out-guides", required=True)
step.add_argument("--out-nets", required=True)
step.set_defaults(run=hold)
step = steps.add_parser("splice")
step.add_argument("odb")
step.add_argument("scratch")
step.add_argument("--nets", required=True)
step.add_argument("--out", required=True)
step.set_defaults(run=splice)
step = steps.add_parser("near")
step.add_argument("scratch")
step.add_argument("before", help="the database before the route")
step.add_argument("--nets", required=True)
step.add_argument("--halo", type=float, default=0.1)
step.add_argument("--out", required=True)
step.set_defaults(run=near)
step = steps.add_parser("boxes")
step.add_argument("after", help="the spliced database")
step.add_argument("before", help="the database before the route")
step.add_argument("--nets", required=True, help="nets that the scratch route wrote")
step.add_argument("--margin", type=float, default=1.0)
step.add_argument("--bin", type=float, default=4.0)
step.add_argument("--out-nets", required=True)
step.add_argument("--out-boxes", required=True)
step.set_defaults(run=boxes)
args = parser.parse_args()
args.run(args)
