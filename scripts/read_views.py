#!/usr/bin/env python3
# =============================================================================
# read_views.py : hand-off views read back by OpenSTA, yosys and KLayout
# =============================================================================

# Run with $PYTHON_EXE scripts/read_views.py VIEWS WORK [--corners SS TT FF]
# where VIEWS holds cacique_sync.lef, .gds, .v and cacique_sync_<CORNER>.lib,
# and WORK is a scratch folder. Needs sta and yosys on PATH and KLayout's
# Python module (klayout.db).
#
# Liberty: a top (view_top) that instantiates the block once, one port for
# each signal pin of the LEF, is linked against each model in OpenSTA
# (sta), which then times it with the block's two clocks; yosys reads each
# model with read_liberty -lib and elaborates the same top. The model's pins
# and the netlist's ports must be the LEF's signal pins (the model may add the
# LEF's supply pins).
# LEF and GDS: the macro's SIZE against the GDS top cell's bounding box; each
# LEF pin rectangle covered by a pin shape (datatype 251) on the same metal;
# each LEF pin with a text of its name (datatype 2) on that metal inside one
# of its rectangles; and every such GDS text and pin shape inside a LEF pin.
#
# Prints one line per finding and a summary. Exits 1 when a file is missing
# or unparsed, a tool fails or reports an error or a warning (the views of
# run "final, ECO 2" give none), or any check above fails.

import argparse
import os
import re
import subprocess
import sys

CELL = "cacique_sync"
# KLayout layer of each metal in the kit's map (flow/platforms/asap7/KLayout/asap7.lyt)
METALS = {"M%d" % number: layer for number, layer in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
LABEL, PIN = 2, 251


class Failed(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Failed(message)


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self, path):
        need(os.path.isfile(path), "no LEF %s" % path)
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
        need(match and match.group(1) == CELL, "%s: no MACRO %s" % (path, CELL))
        body = match.group(2)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        need(size, "%s: no SIZE" % path)
        self.size = (float(size.group(1)), float(size.group(2)))
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
        self.origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        self.pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            name, text = pin.group(1), pin.group(2)
            use = re.search(r"USE\s+(\w+)\s*;", text)
            direction = re.search(r"DIRECTION\s+(\w+)\s*;", text)
            need(direction, "%s: pin %s has no DIRECTION" % (path, name))
            need("POLYGON" not in text and "VIA " not in text, "%s: pin %s has shapes other than RECT" % (path, name))
            shapes, layer = [], None
            for line in text.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    need(layer and len(words) >= 5, "%s: pin %s: cannot parse %r" % (path, name, line.strip()))
                    shapes.append((layer, tuple(float(word) for word in words[-4:])))
            need(shapes, "%s: pin %s has no RECT" % (path, name))
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1), "shapes": shapes}
        need(self.pins, "%s: no PIN" % path)

    def signals(self):
        return {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def buses(names):
    """{base: sorted bit list or None for a scalar}."""
    found = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            found.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            need(name not in found, "port %s is both a scalar and a bus" % name)
            found[name] = None
    for base, bits in found.items():
        if bits is not None:
            need(sorted(bits) == list(range(len(bits))), "bus %s has holes: %s" % (base, sorted(bits)))
    return found


def write_top(lef, path):
    signals = lef.signals()
    grouped = buses(signals)
    direction = {}
    for name, pin in signals.items():
        base = re.sub(r"\[\d+\]$", "", name)
        word = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
        need(word, "pin %s has DIRECTION %s" % (name, pin["direction"]))
        need(direction.setdefault(base, word) == word, "bus %s mixes directions" % base)
    lines = ["// read_views.py: one instance of %s, a port for each LEF signal pin" % CELL,
             "module view_top (%s);" % ", ".join(sorted(grouped))]
    for base in sorted(grouped):
        bits = grouped[base]
        lines.append("  %s %s%s;" % (direction[base], "" if bits is None else "[%d:0] " % (len(bits) - 1), base))
    lines.append("  %s u_block (" % CELL)
    lines.append(",\n".join("    .%s(%s)" % (base, base) for base in sorted(grouped)))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return grouped, direction


def netlist_ports(path):
    """Port names, bits expanded, of the netlist's module CELL, from its declarations."""
    need(os.path.isfile(path), "no netlist %s" % path)
    ports = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % CELL, line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
                if match:
                    if match.group(2) is None:
                        ports.add(match.group(4))
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        ports.update("%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1))
                elif ports and re.match(r"\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()", line):
                    break
    need(ports, "%s: no ports of module %s" % (path, CELL))
    return ports


# ----------------------------------------------------------------------------
# Liberty, through OpenSTA and yosys
# ----------------------------------------------------------------------------

STA = """read_liberty {%(lib)s}
read_verilog {%(top)s}
link_design view_top
if {[llength [get_lib_cells -quiet */%(cell)s]] != 1} { error "not one lib cell %(cell)s" }
foreach pin [get_pins u_block/*] {
    puts "read_views_pin [string range [get_full_name $pin] 8 end] [get_property $pin direction]"
}
puts "read_views_instances [llength [get_cells *]]"
create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay 0 -clock clk_ring $ring_inputs
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [concat [get_ports {clk_core clk_ring}] $ring_inputs]]
set_output_delay 0 -clock clk_ring [get_ports {ring_out_valid ring_out_data*}]
set_output_delay 0 -clock clk_core [delete_from_list [all_outputs] [get_ports {ring_out_valid ring_out_data*}]]
puts "read_views_checked [llength [find_timing_paths -path_delay min_max -group_path_count 100000]]"
report_checks -path_delay max -format end -group_path_count 3
puts "read_views finished"
"""


def problems(text):
    """(errors, warnings): lines of a tool's output."""
    errors = [line for line in text.splitlines() if re.search(r"\berror\b", line, re.I)]
    warnings = [line for line in text.splitlines() if re.search(r"\b(warning|WARNING)\b", line, re.I)]
    return errors, warnings


def run(command, log, cwd):
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return status, handle.read()


def check_liberty(lib, top, work, corner, signals, supplies, report):
    need(os.path.isfile(lib), "no Liberty model %s" % lib)
    script = os.path.join(work, "sta_%s.tcl" % corner)
    with open(script, "w") as handle:
        handle.write(STA % {"lib": lib, "top": top, "cell": CELL})
    status, text = run(["sta", "-no_splash", "-exit", script], os.path.join(work, "sta_%s.log" % corner), work)
    errors, warnings = problems(text)
    need(status == 0 and "read_views finished" in text and not errors,
         "sta %s: exit %d, %d errors: %s" % (corner, status, len(errors), errors[:3]))
    pins = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["read_views_pin"]:
            pins[words[1]] = words[2]
    instances = int(re.search(r"read_views_instances (\d+)", text).group(1))
    checked = int(re.search(r"read_views_checked (\d+)", text).group(1))
    need(instances == 1, "sta %s: %d instances in the top" % (corner, instances))
    extra = sorted(set(pins) - set(signals) - set(supplies))
    missing = sorted(set(signals) - set(pins))
    need(not extra and not missing, "sta %s: model pins not the LEF's: extra %s, missing %s" % (corner, extra[:5], missing[:5]))
    wrong = sorted(name for name, pin in signals.items() if pins[name] != pin["direction"].lower())
    need(not wrong, "sta %s: pin directions differ from the LEF: %s" % (corner, wrong[:5]))
    need(checked > 0, "sta %s: the linked top has no timing paths" % corner)
    kept = sorted(set(pins) & set(supplies))
    report("liberty %s sta: read, linked 1 instance, %d pins = %d LEF signal pins%s; %d checked paths; %d warnings"
           % (corner, len(pins), len(signals), " + " + " ".join("%s (%s)" % (name, pins[name]) for name in kept) if kept else "",
              checked, len(warnings)))
    for line in warnings:
        report("  sta %s warning: %s" % (corner, line.strip()))
    need(not warnings, "sta %s: %d warnings reading the model" % (corner, len(warnings)))
    status, text = run(["yosys", "-p", "read_liberty -lib %s; read_verilog %s; hierarchy -check -top view_top; stat" % (lib, top)],
                       os.path.join(work, "yosys_%s.log" % corner), work)
    errors, warnings = problems(text)
    need(status == 0 and not errors, "yosys %s: exit %d, errors: %s" % (corner, status, errors[:3]))
    need(re.search(r"\b%s\b" % CELL, text.split("Printing statistics")[-1]), "yosys %s: %s not in the statistics" % (corner, CELL))
    report("liberty %s yosys: read_liberty -lib and hierarchy -check passed; %d warnings" % (corner, len(warnings)))
    for line in warnings:
        report("  yosys %s warning: %s" % (corner, line.strip()))
    need(not warnings, "yosys %s: %d warnings" % (corner, len(warnings)))


# ----------------------------------------------------------------------------
# GDS against the LEF
# ----------------------------------------------------------------------------

def check_gds(path, lef, tolerance, report):
    import klayout.db as db
    need(os.path.isfile(path), "no GDS %s" % path)
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == CELL]
    need(len(tops) == 1, "%s: no top cell %s (tops: %s)" % (path, CELL, [cell.name for cell in layout.top_cells()]))
    top = tops[0]
    box = top.dbbox()
    want = db.DBox(lef.origin[0], lef.origin[1], lef.origin[0] + lef.size[0], lef.origin[1] + lef.size[1])
    same = all(abs(a - b) <= 0.0005 for a, b in ((box.left, want.left), (box.bottom, want.bottom),
                                                   (box.right, want.right), (box.top, want.top)))
    report("gds: top cell %s bounding box %.3f %.3f %.3f %.3f; LEF SIZE %.3f BY %.3f at %.3f %.3f: %s"
           % (CELL, box.left, box.bottom, box.right, box.top, lef.size[0], lef.size[1], lef.origin[0], lef.origin[1],
              "equal" if same else "DIFFERENT"))
    failures = [] if same else ["bounding box"]
    dbu = layout.dbu
    texts, shapes = {}, {}
    for name, layer in METALS.items():
        index = layout.find_layer(layer, LABEL)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts.setdefault((shape.text_string, name), []).append(shape.text_pos.to_dtype(dbu))
        index = layout.find_layer(layer, PIN)
        if index is not None:
            shapes[name] = db.Region(top.shapes(index))
    count, bad, wanted = 0, [], {}
    for pin_name, pin in sorted(lef.pins.items()):
        labelled = set()
        for layer, rect in pin["shapes"]:
            count += 1
            need(layer in METALS, "LEF pin %s on unknown layer %s" % (pin_name, layer))
            exact = db.DBox(*rect).to_itype(dbu)
            wanted.setdefault(layer, db.Region()).insert(exact)
            area = db.DBox(*rect).enlarged(tolerance, tolerance)
            if any(area.contains(point) for point in texts.get((pin_name, layer), [])):
                labelled.add(layer)
            if layer not in shapes or not (db.Region(exact) - shapes[layer]).is_empty():
                bad.append("%s %s %s: no pin shape covers it" % (pin_name, layer, rect))
        for layer in sorted({layer for layer, _ in pin["shapes"]} - labelled):
            bad.append("%s %s: no label of the name inside its rectangles" % (pin_name, layer))
    pins = {name for name, _ in lef.pins.items()}
    strays = sorted("%s on %s" % key for key in texts if key[0] not in pins or
                    not any(layer == key[1] for layer, _ in lef.pins[key[0]]["shapes"]))
    bad.extend("GDS label %s has no LEF pin there" % text for text in strays)
    for layer, region in sorted(shapes.items()):
        left = region - wanted.get(layer, db.Region())
        if not left.is_empty():
            bad.append("GDS pin shapes on %s outside every LEF pin: %d, first at %s" % (layer, left.count(), left[0].bbox().to_dtype(dbu)))
    report("gds: %d LEF pins, %d rectangles: each rectangle against pin shapes (datatype %d), each pin against a label of its name"
           " (datatype %d, within %.3f um); %d GDS labels and every pin shape against the LEF: %d mismatches"
           % (len(lef.pins), count, PIN, LABEL, tolerance, sum(len(points) for points in texts.values()), len(bad)))
    for line in bad[:20]:
        report("  mismatch: " + line)
    if bad:
        failures.append("%d pin mismatches" % len(bad))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Read hand-off views back with OpenSTA, yosys and KLayout")
    parser.add_argument("views", help="folder with %s.lef, .gds, .v and %s_<CORNER>.lib" % (CELL, CELL))
    parser.add_argument("work", help="scratch folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=0.0, help="um a label may lie outside its LEF rectangle")
    parser.add_argument("--skip-gds", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    lines = []

    def report(text):
        print(text, flush=True)
        lines.append(text)

    try:
        lef = Lef(os.path.join(args.views, CELL + ".lef"))
        signals = lef.signals()
        supplies = sorted(set(lef.pins) - set(signals))
        top = os.path.join(work, "view_top.v")
        grouped, _ = write_top(lef, top)
        report("lef: MACRO %s SIZE %.3f BY %.3f, %d pins (%d signal, supplies %s), %d ports in %s"
               % (CELL, lef.size[0], lef.size[1], len(lef.pins), len(signals), " ".join(supplies), len(grouped), top))
        ports = netlist_ports(os.path.join(args.views, CELL + ".v"))
        need(ports == set(signals), "netlist ports are not the LEF's signal pins: extra %s, missing %s"
             % (sorted(ports - set(signals))[:5], sorted(set(signals) - ports)[:5]))
        report("netlist: module %s has the %d LEF signal pins as ports" % (CELL, len(ports)))
        for corner in args.corners:
            check_liberty(os.path.abspath(os.path.join(args.views, "%s_%s.lib" % (CELL, corner))), top, work, corner,
                          signals, supplies, report)
        failures = [] if args.skip_gds else check_gds(os.path.join(args.views, CELL + ".gds"), lef, args.tolerance, report)
    except Failed as error:
        sys.exit("read_views: %s" % error)
    if failures:
        sys.exit("read_views: FAILED: " + ", ".join(failures))
    print("read_views: all checks passed")


if __name__ == "__main__":
    main()
