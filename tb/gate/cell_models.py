#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models for the cells a netlist uses
# ============================================================================

import argparse
import glob
import os
import re
import sys

# The kit ships RVT models only. LVT and SLVT cells have the same function,
# so each model is written out again under the name the netlist uses.
KIT_SUFFIX   = "_ASAP7_75t_R"
CELL_PATTERN = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL     = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS       = ("fakeregfile_64x64", "fakeram_256x64")
FLOP         = re.compile(r"^(DFF|SDF)")
KEYWORDS     = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# The models have no delays, so a buffered clock reaches some flops a delta
# later than others, and those could capture data already shifted. Flop
# outputs get this delay (ns) so that no clock tree depth can race the data.
CLOCK_TO_Q   = "0.010"


def used_cells(netlist):
    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = set()
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.S):
        if match.group(1) not in KEYWORDS:
            cells.add(match.group(1))
    return cells


def read_kit(directory):
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"cell_models.py: no ASAP7 cell models in {directory}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser(description="Write the cell models a netlist needs.")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)

    cells = set()
    for netlist in args.netlists:
        cells |= used_cells(netlist)

    # cells with a model, empty modules and cells without a model
    wanted = []
    empty = []
    missing = []
    for cell in sorted(cells):
        if cell in MACROS:
            continue
        match = CELL_PATTERN.match(cell)
        if match and PHYSICAL.match(cell):
            empty.append(cell)
        elif match and match.group(1) + KIT_SUFFIX in modules:
            wanted.append((cell, modules[match.group(1) + KIT_SUFFIX]))
        else:
            missing.append(cell)
    if missing:
        sys.exit("cell_models.py: no model for " + ", ".join(missing))

    # models, then the primitives they use
    used = set()
    with open(args.out, "w") as out:
        out.write("// run-time copy of the kit's cell models, renamed to the netlist's cells\n")
        out.write("`timescale 1ns/1ps\n")
        for cell, body in wanted:
            body = re.sub(r"^module\s+\w+", "module " + cell, body, count=1, flags=re.M)
            if FLOP.match(cell):
                body, count = re.subn(r"^(\s*)buf\s*\((Q|QN),", r"\1buf #(%s) (\2," % CLOCK_TO_Q, body, flags=re.M)
                if count != 1:
                    sys.exit(f"cell_models.py: {cell} has no single output buffer to delay")
            out.write("\n`celldefine\n" + body + "\n`endcelldefine\n")
            for name in primitives:
                if re.search(r"^\s*%s\s*\(" % re.escape(name), body, re.M):
                    used.add(name)
        for cell in empty:
            out.write(f"\nmodule {cell};\nendmodule\n")
        for name in sorted(used):
            out.write("\n" + primitives[name] + "\n")

    print(f"cell_models.py: {len(wanted)} cell models, {len(empty)} empty cells, {len(used)} primitives")


if __name__ == "__main__":
    main()
