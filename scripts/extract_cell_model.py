#!/usr/bin/env python3
# =============================================================================
# extract_cell_model.py : copy one cell model under another name
# =============================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: extract_cell_model.py LIBRARY.v CELL NEW_NAME")
    library, cell, new_name = sys.argv[1:]
    text = open(library).read()
    match = re.search(r"^module\s+%s\b.*?^endmodule\b" % re.escape(cell), text, re.S | re.M)
    if not match:
        sys.exit(f"extract_cell_model.py: {cell} not found in {library}")
    body = match.group(0)
    primitives = re.findall(r"^primitive\s+([A-Za-z_][A-Za-z0-9_]*)", text, re.M)
    used = [p for p in primitives if re.search(r"^\s*%s\s*\(" % re.escape(p), body, re.M)]
    print(re.sub(r"^module\s+%s\b" % re.escape(cell), "module " + new_name, body, flags=re.M))
    for name in sorted(used):
        primitive = re.search(r"^primitive\s+%s\b.*?^endprimitive\b" % re.escape(name), text, re.S | re.M)
        print(primitive.group(0))


if __name__ == "__main__":
    main()
