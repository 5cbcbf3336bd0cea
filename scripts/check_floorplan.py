#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

BANKS = 16
PAYLOADS = 2
BANK_MASTER = "fakeregfile_64x64"
PAYLOAD_MASTER = "fakeram_256x64"
CHANNEL_UM = (9.5, 10.5)
PIN_LAYERS = {"south": {"M5", "M7"}, "west": {"M4", "M6"}}
SUPPLY_PIN_LAYER = "M9"
MAX_ROUTING_LAYER = "M7"
ASPECT_RATIO = (1.6, 1.8)

# Utilization as the specification defines it: standard-cell area of the
# scan-inserted netlist over the core area outside the macros. The outline
# gives the final revision 47%, so anything above 47.5% fails.
MAX_UTILIZATION = 0.475

PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


# ----------------------------------------------------------------------------
# Extraction, run inside openroad -python
# ----------------------------------------------------------------------------

def extract(odb_path, out_path, mutation):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    mutate(block, macros, mutation)

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "pins": {}, "macros": [], "rows": [], "cells": 0, "cell_area": 0.0,
             "flops": [], "masters": {}}

    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape),
                               "status": bpin.getPlacementStatus()})
        facts["pins"][bterm.getName()] = {"type": bterm.getSigType(), "shapes": shapes}

    for inst in macros:
        halo = inst.getHalo()
        pin_x = [iterm.getBBox().xMin() / dbu for iterm in inst.getITerms()
                 if iterm.getSigType() not in ("POWER", "GROUND")]
        facts["macros"].append({
            "name": inst.getName(), "master": inst.getMaster().getName(),
            "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
            "box": box(inst.getBBox()),
            "halo": None if halo is None else box(halo),
            "pin_x": sum(pin_x) / len(pin_x) if pin_x else None})

    for row in block.getRows():
        facts["rows"].append(box(row.getBBox()))

    scan_port = block.findBTerm("scan_en")
    scan_net = scan_port.getNet().getName() if scan_port and scan_port.getNet() else None

    def source_port(net):
        # Follow buffers back to the port that drives the net
        for _ in range(32):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                return None
            source = drivers[0].getInst().findITerm("A")
            net = source.getNet() if source else None
        return None

    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        facts["masters"][name] = facts["masters"].get(name, 0) + 1
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        facts["cells"] += 1
        facts["cell_area"] += master.getWidth() * master.getHeight() / dbu / dbu
        if not FLOP.match(name):
            continue
        flop = {"name": inst.getName(), "master": name,
                "async": any(inst.findITerm(pin) is not None for pin in ("RESETN", "SETN"))}
        se = inst.findITerm("SE")
        si = inst.findITerm("SI")
        qn = inst.findITerm("QN")
        if se is not None:
            flop["se_source"] = source_port(se.getNet())
            flop["si_on_own_output"] = (si.getNet() is not None and qn is not None
                                        and si.getNet() == qn.getNet())
        facts["flops"].append(flop)

    facts["scan_net"] = scan_net
    with open(out_path, "w") as handle:
        json.dump(facts, handle)


def mutate(block, macros, mutation):
    import odb

    if mutation == "none":
        return
    if mutation == "rotate_macro":
        macros[0].setPlacementStatus("PLACED")
        macros[0].setOrient("R180")
        macros[0].setPlacementStatus("FIRM")
    elif mutation == "swap_pins":
        names = ("eng_req_data[3]", "eng_req_data[4]")
        shapes = []
        for name in names:
            bpin = block.findBTerm(name).getBPins()[0]
            shape = bpin.getBoxes()[0]
            shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                           bpin.getPlacementStatus()))
            odb.dbBPin.destroy(bpin)
        for name, (layer, x0, y0, x1, y1, status) in zip(names, reversed(shapes)):
            bpin = odb.dbBPin.create(block.findBTerm(name))
            odb.dbBox.create(bpin, layer, x0, y0, x1, y1)
            bpin.setPlacementStatus(status)
    elif mutation == "plain_flop":
        db = block.getDb()
        for inst in block.getInsts():
            match = re.match(r"^SDFH(x\d+)(_ASAP7_75t_\w+)$", inst.getMaster().getName())
            if match:
                plain = db.findMaster("DFFHQN" + match.group(1) + match.group(2))
                odb.dbInst.create(block, plain, "self_test_plain_flop")
                return
        raise RuntimeError("no scan flop to mutate")
    elif mutation == "unstitched_flop":
        for inst in block.getInsts():
            if re.match(r"^SDFH", inst.getMaster().getName()):
                si = inst.findITerm("SI")
                si.disconnect()
                si.connect(inst.findITerm("QN").getNet())
                return
        raise RuntimeError("no scan flop to mutate")
    else:
        raise RuntimeError(f"unknown mutation {mutation}")


# ----------------------------------------------------------------------------
# Settings and pin order
# ----------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {"south": [], "west": []}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["edge", "port", "first_bit", "last_bit"]:
        raise RuntimeError(f"{path}: unexpected header")
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != 4 or row[0] not in order:
            raise RuntimeError(f"{path}:{number}: cannot read {row}")
        edge, port, first, last = row
        if first == "" and last == "":
            order[edge].append(port)
            continue
        first, last = int(first), int(last)
        step = 1 if last >= first else -1
        order[edge] += [f"{port}[{bit}]" for bit in range(first, last + step, step)]
    return order


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, item, passed, detail=""):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {item:<28} {detail}")
        if not passed:
            self.failures += 1

    def note(self, item, detail):
        self.lines.append(f"NOTE  {item:<28} {detail}")


def index_of(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else None


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def check_facts(facts, settings, order):
    result = Result()
    die, core = facts["die"], facts["core"]

    # Outline and settings
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratio = core_width / core_height
    result.check("outline", ASPECT_RATIO[0] <= ratio <= ASPECT_RATIO[1],
                 f"core {core_width:.3f} x {core_height:.3f} um, {ratio:.2f}:1")
    configured = [float(value) for value in settings.get("CORE_AREA", "").split()]
    result.check("core area setting", len(configured) == 4
                 and all(near(a, b) for a, b in zip(configured, core)),
                 f"CORE_AREA {settings.get('CORE_AREA')}")
    result.check("routing layers", settings.get("MAX_ROUTING_LAYER") == MAX_ROUTING_LAYER,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")

    # Macros
    macros = facts["macros"]
    banks = sorted((m for m in macros if m["master"] == BANK_MASTER), key=lambda m: index_of(m["name"]) or 0)
    payloads = sorted((m for m in macros if m["master"] == PAYLOAD_MASTER), key=lambda m: index_of(m["name"]) or 0)
    result.check("macro count", len(banks) == BANKS and len(payloads) == PAYLOADS
                 and len(macros) == BANKS + PAYLOADS,
                 f"{len(banks)} banks, {len(payloads)} payload SRAMs, {len(macros)} macros")
    result.check("macro indices", [index_of(m["name"]) for m in banks] == list(range(len(banks)))
                 and [index_of(m["name"]) for m in payloads] == list(range(len(payloads))),
                 "banks 0 to 15 and payloads 0 to 1 by name")
    bad_orient = [m["name"] for m in macros if m["orient"] not in ("R0", "MY")]
    result.check("macro orientation", not bad_orient, ", ".join(bad_orient) or "R0 and MY only")
    unfixed = [m["name"] for m in macros if m["status"] not in ("FIRM", "LOCKED", "COVER")]
    result.check("macros fixed", not unfixed, ", ".join(unfixed) or "all FIRM")
    outside = [m["name"] for m in macros if m["box"][0] < core[0] - 1e-3 or m["box"][1] < core[1] - 1e-3
               or m["box"][2] > core[2] + 1e-3 or m["box"][3] > core[3] + 1e-3]
    result.check("macros inside core", not outside, ", ".join(outside))

    # Pins face the channel or the core: pin column on the side nearer the core centre
    centre_x = (core[0] + core[2]) / 2
    facing = []
    for m in macros:
        if m["pin_x"] is None:
            facing.append(m["name"])
            continue
        pins_east = m["pin_x"] > (m["box"][0] + m["box"][2]) / 2
        expected_east = m["orient"] == "MY"
        if pins_east != expected_east:
            facing.append(m["name"])
    result.check("macro pin side", not facing, ", ".join(facing) or "pins follow orientation")

    if len(banks) == BANKS:
        arrangement = []
        # The banks fill the north 56 um of the 108 um core
        north = core[1] + 0.45 * (core[3] - core[1])
        for pair in range(BANKS // 2):
            west, east = banks[2 * pair], banks[2 * pair + 1]
            channel = east["box"][0] - west["box"][2]
            if west["orient"] != "MY" or east["orient"] != "R0":
                arrangement.append(f"pair {pair} orientation {west['orient']}/{east['orient']}")
            if not (CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]) or not near(west["box"][1], east["box"][1]):
                arrangement.append(f"pair {pair} channel {channel:.2f} um")
            if west["box"][1] < north:
                arrangement.append(f"pair {pair} outside the north half")
        for row in (0, 1):
            pairs = [banks[2 * p] for p in range(4 * row, 4 * row + 4)]
            xs = [m["box"][0] for m in pairs]
            ys = [m["box"][1] for m in pairs]
            if xs != sorted(xs) or max(ys) - min(ys) > 0.01:
                arrangement.append(f"row {row} not ordered west to east in one line")
        if banks[8]["box"][1] <= banks[0]["box"][1]:
            arrangement.append("pairs 4 to 7 are not above pairs 0 to 3")
        left = min(m["box"][0] for m in banks)
        right = max(m["box"][2] for m in banks)
        if abs((left + right) / 2 - centre_x) > 1.0:
            arrangement.append(f"bank array centre {(left + right) / 2:.2f} against core {centre_x:.2f}")
        result.check("bank arrangement", not arrangement, "; ".join(arrangement)
                     or f"8 mirrored pairs in two rows, {right - left:.2f} um wide, centred")

    if len(payloads) == PAYLOADS:
        west, east = payloads
        placement = []
        if west["orient"] != "MY" or not near(west["box"][0], core[0], 0.1):
            placement.append(f"payload 0 {west['orient']} at x {west['box'][0]:.2f}")
        if east["orient"] != "R0" or not near(east["box"][2], core[2], 0.1):
            placement.append(f"payload 1 {east['orient']} at x {east['box'][2]:.2f}")
        for m in payloads:
            if m["box"][1] < core[1] + 0.45 * (core[3] - core[1]):
                placement.append(f"{m['name']} outside the north half")
        result.check("payload placement", not placement, "; ".join(placement)
                     or "west MY and east R0, pins inward, north half")

    # Keep-outs: every macro has a halo, and no row reaches into macro plus halo
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    no_halo = [m["name"] for m in macros if m["halo"] is None
               or m["halo"][0] < halo_x - 1e-3 or m["halo"][1] < halo_y - 1e-3]
    result.check("macro halos", not no_halo and halo_x > 0 and halo_y > 0,
                 ", ".join(no_halo) or f"{halo_x} x {halo_y} um on every macro")
    intruding = 0
    for m in macros:
        x0, y0 = m["box"][0] - halo_x + 1e-3, m["box"][1] - halo_y + 1e-3
        x1, y1 = m["box"][2] + halo_x - 1e-3, m["box"][3] + halo_y - 1e-3
        for row in facts["rows"]:
            if row[0] < x1 and x0 < row[2] and row[1] < y1 and y0 < row[3]:
                intruding += 1
    result.check("rows clear of keep-outs", intruding == 0, f"{intruding} row overlaps")

    # Pins: sides, order and layers
    pins = {name: pin for name, pin in facts["pins"].items() if pin["type"] not in ("POWER", "GROUND")}
    listed = order["south"] + order["west"]
    result.check("pin table", sorted(listed) == sorted(pins) and len(set(listed)) == len(listed),
                 f"{len(listed)} listed, {len(pins)} ports")
    edges = {"south": [], "west": [], "other": []}
    unplaced = []
    for name, pin in pins.items():
        if not pin["shapes"] or pin["shapes"][0]["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            unplaced.append(name)
            continue
        shape = pin["shapes"][0]["box"]
        if near(shape[1], die[1], 1e-3):
            edges["south"].append((shape[0], name, pin))
        elif near(shape[0], die[0], 1e-3):
            edges["west"].append((-shape[1], name, pin))
        else:
            edges["other"].append((0, name, pin))
    result.check("pins placed", not unplaced, ", ".join(unplaced[:5]))
    for edge in ("south", "west"):
        found = [name for _, name, _ in sorted(edges[edge])]
        mismatch = next((i for i, (a, b) in enumerate(zip(found, order[edge])) if a != b), None)
        detail = f"{len(found)} pins"
        if mismatch is not None:
            detail += f", first difference at {mismatch}: {found[mismatch]} where the table has {order[edge][mismatch]}"
        result.check(f"{edge} pin order", found == order[edge], detail)
        layers = {shape["layer"] for _, _, pin in edges[edge] for shape in pin["shapes"]}
        result.check(f"{edge} pin layers", layers <= PIN_LAYERS[edge], " ".join(sorted(layers)))
    result.check("no pins elsewhere", not edges["other"], ", ".join(n for _, n, _ in edges["other"][:5]))
    supply_layers = {shape["layer"] for pin in facts["pins"].values() if pin["type"] in ("POWER", "GROUND")
                     for shape in pin["shapes"]}
    result.check("supply pins", supply_layers == {SUPPLY_PIN_LAYER}, " ".join(sorted(supply_layers)) or "none")

    # Utilization
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    free_area = core_width * core_height - macro_area
    utilization = facts["cell_area"] / free_area
    result.check("utilization", utilization <= MAX_UTILIZATION,
                 f"{100 * utilization:.1f}% ({facts['cell_area']:.0f} um2 of cells over {free_area:.0f} um2 "
                 f"outside the macros; {facts['cells']} cells)")

    # Scan
    flops = facts["flops"]
    plain = [f for f in flops if not SCAN_FLOP.match(f["master"])]
    plain_sync = [f for f in plain if not f["async"]]
    result.check("scan flops", not plain_sync and flops,
                 f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                 + (f"; not scan: {', '.join(f['name'] for f in plain_sync[:5])}" if plain_sync else ""))
    if plain:
        result.note("no scan twin", f"{len(plain)} flops with asynchronous set or reset: "
                    + ", ".join(f"{f['name']} ({f['master']})" for f in plain))
    scan = [f for f in flops if SCAN_FLOP.match(f["master"])]
    off_port = [f["name"] for f in scan if f.get("se_source") != "scan_en"]
    result.check("scan enable", not off_port, f"{len(off_port)} SE pins not driven from scan_en"
                 + (f": {', '.join(off_port[:5])}" if off_port else ""))
    looped = sum(1 for f in scan if f.get("si_on_own_output"))
    result.check("chains stitched", looped == 0,
                 f"{looped} of {len(scan)} scan flops have SI on their own QN; chain count, order and "
                 "length are traced by the scan shift check on the final netlist")
    result.note("routing", "no signal routing at this stage; wires above "
                f"{MAX_ROUTING_LAYER} are judged by sign-off's routing check")
    return result


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

def gather(odb_path, mutation, workdir):
    out_path = os.path.join(workdir, f"facts_{mutation}.json")
    command = ["openroad", "-python", "-exit", "-threads", "1", os.path.abspath(__file__),
               "--extract", odb_path, out_path, mutation]
    done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if done.returncode != 0 or not os.path.exists(out_path):
        raise RuntimeError(f"openroad could not read {odb_path}:\n{done.stdout[-2000:]}\n{done.stderr[-2000:]}")
    with open(out_path) as handle:
        return json.load(handle)


def run_check(args, mutation="none", pins=None):
    with tempfile.TemporaryDirectory() as workdir:
        facts = gather(os.path.abspath(args.odb), mutation, workdir)
    return check_facts(facts, read_config(args.config), read_pin_order(pins or args.pins))


def self_test(args):
    # Each broken copy must fail on its own item, which the intact design
    # passes; other items may fail on both without deciding anything.
    def failing(result):
        return {line[6:34].strip() for line in result.lines if line.startswith("FAIL")}

    intact = failing(run_check(args))
    cases = [("rotate_macro", None, "macro orientation"),
             ("swap_pins", None, "south pin order"),
             ("plain_flop", None, "scan flops"),
             ("unstitched_flop", None, "chains stitched"),
             ("none", os.path.join(ROOT, "tests/cases/floorplan_pin_order_swapped.csv"), "south pin order")]
    failed = 0
    for mutation, pins, item in cases:
        broken = failing(run_check(args, mutation, pins))
        passed = item not in intact and item in broken
        label = mutation if pins is None else os.path.relpath(pins, ROOT)
        print(f"self-test {label:<45} {'fails' if passed else 'WRONG'} on '{item}'")
        if not passed:
            failed += 1
    return failed


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3], sys.argv[4])
        return 0

    parser = argparse.ArgumentParser(description="Check the placed floorplan against its targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "flow/pins/pin_order.csv"))
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            failed = self_test(args)
            print(f"self-test: {'FAIL' if failed else 'PASS'}")
            return 1 if failed else 0
        result = run_check(args)
    except Exception as error:
        print(f"check_floorplan: FAIL, cannot complete the check: {error}")
        return 2

    text = "\n".join(result.lines) + f"\n\nfloorplan check: {'FAIL' if result.failures else 'PASS'}\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
