#!/usr/bin/env python3
# ============================================================================
# break_reset.py : netlist copy with one output flop left without reset
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the reset of one output flop removed.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--port", default="eng_rsp_valid[0]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, module = scan_chains.read_netlist(args.netlist, "cacique_sync")
        design = scan_chains.Design(module, scan_chains.read_directions(args.models))
    except (scan_chains.NetlistError, OSError) as error:
        sys.exit(f"break_reset.py: {error}")

    # the flop nearest the port, through buffers and the output gate
    kind, gate, pin, _ = design.source(args.port)
    if kind != "cell":
        sys.exit(f"break_reset.py: {args.port} is driven by {scan_chains.describe((kind, gate, pin, 0))}")
    candidates = [(gate, pin)] + [design.source(bits[0])[1:3] for name, bits in gate.pins.items()
                                  if name != pin and bits]
    flop = None
    for instance, output in candidates:
        if isinstance(instance, scan_chains.Instance) and scan_chains.SEQUENCE.match(instance.cell) \
                and not scan_chains.SYNC.match(instance.cell) and output == "QN":
            flop = instance
            break
    if flop is None:
        sys.exit(f"break_reset.py: no flop drives {args.port} through one gate")

    # D on the flop's own QN: it toggles from its unknown start forever
    start, end = flop.spans["D"]
    replacement = text[slice(*flop.spans["QN"])]
    open(args.out, "w").write(text[:start] + replacement + " " + text[end:])
    print(f"break_reset.py: {flop.name}/D moved to its own QN, which drives {args.port} through {gate.name}")


if __name__ == "__main__":
    main()
