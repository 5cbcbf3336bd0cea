# =============================================================================
# compare_pins.py : die, core and pins of two routed databases
# =============================================================================

# Run with openroad -python -exit scripts/compare_pins.py BASE.odb FINAL.odb
# [--out TABLE]. Writes one row for the die, one for the core and one for
# each pin shape, both revisions side by side, and ends with the count of
# rows that differ. Exits 1 on any difference, or when a database cannot be
# read or has no pins. With --self-test, the second database's first signal
# pin is moved by one track in memory, and the comparison must find it.

import argparse
import sys

import odb


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"compare_pins: cannot read {path}")
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    return block, units


def box_text(box, units):
    return "{:.3f} {:.3f} {:.3f} {:.3f}".format(
        box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def edge(box, die):
    sides = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


def move_first_pin(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer, pitch = box.getTechLayer(), box.getTechLayer().getPitch()
        rect = (box.xMin() + pitch, box.yMin(), box.xMax() + pitch, box.yMax())
        odb.dbBox.destroy(box)
        odb.dbBox.create(bpin, layer, *rect)
        return bterm.getName()
    sys.exit("compare_pins: no signal pin to move")


def facts(path, self_test=False):
    block, units = read(path)
    if self_test:
        print(f"compare_pins: self-test moved {move_first_pin(block)}")
    die = block.getDieArea()
    rows = {
        "die": box_text(die, units),
        "core": box_text(block.getCoreArea(), units),
    }
    pins = 0
    for bterm in block.getBTerms():
        for number, bpin in enumerate(bterm.getBPins()):
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                key = f"pin {bterm.getName()} {number}"
                rows[key] = f"{edge(box, die)} {layer} {box_text(box, units)}"
                pins += 1
    if pins == 0:
        sys.exit(f"compare_pins: {path} has no pin shapes")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    base = facts(args.base)
    final = facts(args.final, args.self_test)
    lines = [f"{'item':<28} {'base':<52} {'final':<52} same"]
    differ = 0
    for key in sorted(base.keys() | final.keys()):
        left = base.get(key, "missing")
        right = final.get(key, "missing")
        same = left == right
        differ += not same
        lines.append(f"{key:<28} {left:<52} {right:<52} {'yes' if same else 'NO'}")
    lines.append(f"{len(lines) - 1} rows, {differ} differences")

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as table:
            table.write(text)
    print(lines[-1])
    if args.self_test:
        if differ != 1:
            sys.exit(f"compare_pins: self-test found {differ} differences, 1 expected")
        print("compare_pins: self-test found the moved pin")
        sys.exit(0)
    sys.exit(1 if differ else 0)


main()
