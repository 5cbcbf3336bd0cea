#!/usr/bin/env python3
# =============================================================================
# liberty_arcs.py : port arcs of the Liberty models against sign-off's slacks
# =============================================================================

# Run with python3 scripts/liberty_arcs.py VIEWS SIGNOFF [--row PORT:CORNER:CHECK ...]
# where VIEWS holds cacique_sync_<CORNER>.lib and SIGNOFF is a sign-off run's
# timing/func folder (one <CORNER>/sta.tsv each). Without --row, the 14 rows
# of runs/views.rst, section 1. Prints an RST table of slacks in ps.
#
# Sign-off counts port budgets from the mean clock arrival at a reference
# register (the sta.tsv 'reference' line of the port's clock). The model's
# figures are turned into slacks with the same budgets, clock and reference
# (all read from that corner's sta.tsv), the worse of rise and fall:
#   input setup   period - setup uncertainty - (reference + max input delay)
#                 - setup constraint
#   input hold    reference + min input delay - hold constraint
#                 - hold uncertainty
#   output        period - setup uncertainty - max output delay + reference
#                 - clock-to-output delay at the port's set_load
# Sign-off's figure is the worst slack that sta.tsv lists from (input) or at
# (output, 'output setup' check) the port. sta.tsv keeps only each
# endpoint's worst path, so a port's path into a register that another start
# reaches with less slack is not among them.
#
# Exits 1 when a port, arc, table, constraint or sta.tsv line it needs is
# missing or cannot be parsed.

import argparse
import os
import re
import sys

ROWS = [
    ("eng_req_data[0]", "SS", "setup"),
    ("lnk_req_data[0]", "SS", "setup"),
    ("eng_req_valid[0]", "SS", "setup"),
    ("eng_req_data[0]", "FF", "setup"),
    ("lnk_req_data[0]", "FF", "setup"),
    ("eng_req_data[0]", "SS", "hold"),
    ("lnk_req_data[0]", "SS", "hold"),
    ("eng_req_data[0]", "FF", "hold"),
    ("lnk_req_data[0]", "FF", "hold"),
    ("eng_rsp_data[0]", "SS", "output"),
    ("pay_data[0]", "SS", "output"),
    ("eng_rsp_data[0]", "FF", "output"),
    ("eng_req_ready[0]", "SS", "output"),
    ("eng_req_ready[0]", "FF", "output"),
]


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def group_body(text, start):
    """Text between the '{' at or after start and its matching '}'."""
    opening = text.index("{", start)
    depth = 0
    for at in range(opening, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:at]
    raise Missing("unbalanced braces after offset %d" % start)


def groups(text, name):
    """(argument, body) of each group 'name(argument) { ... }' directly in text."""
    found = []
    depth = 0
    at = 0
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % re.escape(name))
    while at < len(text):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(text, at)
            if match:
                body = group_body(text, match.start())
                found.append((match.group(1).strip().strip('"'), body))
                at = match.end() - 1 + len(body) + 2
                continue
        at += 1
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % re.escape(name), body)
    return match.group(1).strip() if match else None


def numbers(body, name):
    match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"" % re.escape(name), body)
    if not match:
        return None
    try:
        return [float(word) for word in match.group(1).replace(",", " ").split()]
    except ValueError:
        raise Missing("cannot parse %s(%s)" % (name, match.group(1)))


class Library:
    def __init__(self, path):
        need(os.path.isfile(path), "no Liberty file %s" % path)
        self.path = path
        with open(path) as handle:
            text = handle.read()
        cells = groups(group_body(text, text.index("library")), "cell")
        need(len(cells) == 1, "%s: expected one cell, found %d" % (path, len(cells)))
        self.pins = {}
        cell = cells[0][1]
        for name, body in groups(cell, "pin"):
            self.pins[name] = body
        for _, bus in groups(cell, "bus"):
            for name, body in groups(bus, "pin"):
                self.pins[name] = body

    def arc(self, port, clock, kind):
        need(port in self.pins, "%s: no pin %s" % (self.path, port))
        arcs = [body for _, body in groups(self.pins[port], "timing")
                if attribute(body, "related_pin") == clock and attribute(body, "timing_type") == kind]
        need(len(arcs) == 1, "%s: pin %s has %d %s arcs from %s" % (self.path, port, len(arcs), kind, clock))
        return arcs[0]

    def constraint(self, port, clock, kind):
        """Worse (larger) of the rise and fall constraints, scalar tables."""
        arc = self.arc(port, clock, kind)
        values = []
        for table in ("rise_constraint", "fall_constraint"):
            for _, body in groups(arc, table):
                found = numbers(body, "values")
                need(found is not None and len(found) == 1, "%s: %s %s %s is not a scalar" % (self.path, port, kind, table))
                values.append(found[0])
        need(values, "%s: pin %s %s arc has no constraint table" % (self.path, port, kind))
        return max(values)

    def delay(self, port, clock, load):
        """Worse (larger) of cell_rise and cell_fall at the load, linear in the load."""
        arc = self.arc(port, clock, "rising_edge")
        values = []
        for table in ("cell_rise", "cell_fall"):
            bodies = groups(arc, table)
            need(len(bodies) == 1, "%s: pin %s has no %s table" % (self.path, port, table))
            index, value = numbers(bodies[0][1], "index_1"), numbers(bodies[0][1], "values")
            need(index and value and len(index) == len(value) and len(index) > 1,
                 "%s: pin %s %s is not a one-variable load table" % (self.path, port, table))
            need(index[0] <= load <= index[-1], "%s: load %g fF outside %s's index" % (self.path, load, table))
            for at in range(len(index) - 1):
                if index[at] <= load <= index[at + 1]:
                    share = (load - index[at]) / (index[at + 1] - index[at])
                    values.append(value[at] + share * (value[at + 1] - value[at]))
                    break
        return max(values)


# ----------------------------------------------------------------------------
# Sign-off facts (sta.tsv of one mode and corner), times in ns
# ----------------------------------------------------------------------------

class Signoff:
    def __init__(self, path):
        need(os.path.isfile(path), "no sign-off facts %s" % path)
        self.path = path
        self.slacks = []
        self.references = {}
        self.periods = {}
        self.uncertainty = {}
        self.delays = {}
        self.loads = {}
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] == "slack":
                    need(len(words) == 7, "%s: cannot parse %r" % (path, line))
                    self.slacks.append((words[1], words[2], float(words[4]), words[5], words[6]))
                elif words[0] == "reference":
                    self.references[words[1]] = (words[2], float(words[3]))
                elif words[0] == "sdc":
                    self.constraint(words[1:])

    def constraint(self, words):
        command, args = words[0], words[1:]
        if command == "create_clock":
            self.periods[args[args.index("-name") + 1]] = float(args[args.index("-period") + 1])
        elif command == "set_clock_uncertainty" and args[0] in ("-setup", "-hold"):
            for clock in args[2:]:
                self.uncertainty[(clock, args[0][1:])] = float(args[1])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = args[args.index("-clock") + 1].split(":", 1)[1]
            sides = [side for side in ("max", "min") if "-" + side in args] or ["max", "min"]
            port = args[-1]
            if not port.startswith("ports:"):
                return
            for side in sides:
                edges = [edge for edge in ("rise", "fall") if "-" + edge in args] or ["rise", "fall"]
                for edge in edges:
                    self.delays.setdefault((command[4:-6], port[6:], side), []).append((float(args[0]), clock, edge))
        elif command == "set_load" and args[-1].startswith("ports:"):  # fF, as the SDC gave it
            self.loads[args[-1][6:]] = float(args[-2])

    def budget(self, way, port, side):
        """(delay in ns, clock): one delay for rise and fall, from one clock."""
        found = self.delays.get((way, port, side), [])
        need(found, "%s: no %s %s delay on %s" % (self.path, side, way, port))
        need(len(found) == 2 and found[0][:2] == found[1][:2],
             "%s: %s %s delays on %s are not one figure: %s" % (self.path, side, way, port, found))
        return found[0][:2]

    def reference(self, clock):
        need(clock in self.references, "%s: no reference line for %s" % (self.path, clock))
        return self.references[clock]

    def worst(self, side, role, port, at):
        """Worst slack of the paths that start (at=4) or end (at=3) at the port."""
        found = [row[2] for row in self.slacks if row[0] == side and row[1] == role and row[at] == port]
        need(found, "%s: no %s %s slack %s port %s" % (self.path, side, role, "from" if at == 4 else "at", port))
        return min(found)


def row(library, signoff, port, check):
    """(model slack, sign-off slack) in ps."""
    way = "output" if check == "output" else "input"
    clock = signoff.budget(way, port, "max")[1]
    need(signoff.budget(way, port, "min")[1] == clock, "%s: %s's delays name two clocks" % (signoff.path, port))
    need(clock in signoff.periods, "%s: no clock %s" % (signoff.path, clock))
    period = signoff.periods[clock] * 1000
    reference = signoff.reference(clock)[1] * 1000
    if check == "setup":
        delay = signoff.budget(way, port, "max")[0] * 1000
        setup = signoff.uncertainty[(clock, "setup")] * 1000
        model = period - setup - (reference + delay) - library.constraint(port, clock, "setup_rising")
        actual = signoff.worst("max", "setup", port, 4)
    elif check == "hold":
        delay = signoff.budget(way, port, "min")[0] * 1000
        hold = signoff.uncertainty[(clock, "hold")] * 1000
        model = reference + delay - library.constraint(port, clock, "hold_rising") - hold
        actual = signoff.worst("min", "hold", port, 4)
    elif check == "output":
        delay = signoff.budget(way, port, "max")[0] * 1000
        setup = signoff.uncertainty[(clock, "setup")] * 1000
        need(port in signoff.loads, "%s: no set_load on %s" % (signoff.path, port))
        model = period - setup - delay + reference - library.delay(port, clock, signoff.loads[port])
        actual = signoff.worst("max", "output setup", port, 3)
    else:
        raise Missing("unknown check %s (setup, hold or output)" % check)
    return model, actual * 1000


def main():
    parser = argparse.ArgumentParser(description="Liberty model port arcs against sign-off (func mode)")
    parser.add_argument("views", help="folder with cacique_sync_<CORNER>.lib")
    parser.add_argument("signoff", help="sign-off timing/func folder with <CORNER>/sta.tsv")
    parser.add_argument("--row", action="append", default=[], help="PORT:CORNER:CHECK, repeatable")
    args = parser.parse_args()
    rows = [tuple(text.rsplit(":", 2)) for text in args.row] or ROWS
    libraries, signoffs = {}, {}
    lines = []
    try:
        for entry in rows:
            need(len(entry) == 3, "bad --row %s" % ":".join(entry))
            need(entry[2] in ("setup", "hold", "output"), "unknown check %s (setup, hold or output)" % entry[2])
        corners = sorted({corner for _, corner, _ in rows})
        for corner in corners:
            libraries[corner] = Library(os.path.join(args.views, "cacique_sync_%s.lib" % corner))
            signoffs[corner] = Signoff(os.path.join(args.signoff, corner, "sta.tsv"))
        for port, corner, check in rows:
            model, actual = row(libraries[corner], signoffs[corner], port, check)
            model, actual = round(model, 1), round(actual, 1)
            lines.append((port, corner, check, "%.1f" % model, "%.1f" % actual, "%+.1f" % (model - actual)))
        references = [(corner, signoffs[corner].reference("clk_core")) for corner in corners]
    except Missing as error:
        sys.exit("liberty_arcs: %s" % error)
    widths = (18, 6, 10, 8, 8, 10)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(("Port", "Corner", "Check", "Model", "Sign-off", "Model less"), widths)).rstrip())
    print("  ".join(text.ljust(width) for text, width in zip(("", "", "", "", "", "sign-off"), widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    for corner, (pin, time) in references:
        print("reference %s clk_core %s %.1f ps" % (corner, pin, time * 1000), file=sys.stderr)


if __name__ == "__main__":
    main()
