#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a gate netlist
# ============================================================================

import argparse
import re
import sys

# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        tokens.append((kind, match.group(0), match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(32))]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if step is None:
        value = int(digits)
        width = int(size) if size else 32
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    for digit in digits:
        if digit in "xz?":
            bits += ["1'bx" if digit == "x" else "1'bz"] * step
        else:
            bits += [f"1'b{b}" for b in format(int(digit, 16), f"0{step}b")]
    width = int(size) if size else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name)
        self.ranges = {}         # name -> (msb, lsb)
        self.instances = {}      # name -> Instance
        self.assigns = []        # (lhs bit, rhs bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port_direction, name in self.ports if port_direction == direction
                for bit in self.bits(name)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}           # pin -> [bits], most significant first
        self.spans = {}          # pin -> (start, end) of the connection text


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text), len(self.text))

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError("unexpected end of file")
        if value is not None and token[1] != value:
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"line {line}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def error(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise NetlistError(f"line {line}: {message}")

    def identifier(self):
        kind, value, _, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            self.index -= 1
            self.error(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _, _ = self.take()
        if kind != "number" or "'" in value:
            self.index -= 1
            self.error(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # A connection or assign side: name, bit, part select, constant or concatenation.
    def expression(self, module):
        kind, value, _, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek()[1] == ",":
            self.take(",")
            bits += self.expression(module)
        return bits

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.error(f"expected 'module', found {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.error("ANSI port lists are not read")
                header.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in DIRECTIONS or keyword in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")

        declared = {name for _, name in module.ports}
        for name in header:
            if name not in declared:
                raise NetlistError(f"module {module.name}: port {name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take()[1]
        if keyword in DIRECTIONS and self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in DIRECTIONS:
                module.ports.append((keyword, name))
            if self.peek()[1] == "=":
                self.error("a declaration with an assignment is not read")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            right = right[len(right) - len(left):]
            module.assigns += list(zip(left, right))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"{instance.name}: only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            end = self.tokens[self.index - 1][3] if bits else start
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            self.error(f"instance {instance.name} is declared twice")
        module.instances[instance.name] = instance


def read_netlist(path, top):
    text = open(path).read()
    modules = Parser(text).modules()
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return text, modules[top]


# Pin directions of every cell and macro, from their simulation models.
def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for declared in declaration.finditer(match.group(2)):
                for name in re.split(r"\s*,\s*", declared.group(2).strip()):
                    pins[name] = declared.group(1)
    return directions


# ============================================================================
# Connectivity
# ============================================================================

BUFFER   = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN     = re.compile(r"^SDF[HL]x")
SEQUENCE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE     = re.compile(r"^ICGx")
SYNC     = re.compile(r"^DFFASR")


class Design:
    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.errors = []

        unknown = sorted({i.cell for i in module.instances.values() if i.cell not in directions})
        if unknown:
            raise NetlistError("no model for cell " + ", ".join(unknown))

        for bit in module.port_bits("input"):
            self.drive(bit, ("port", bit))
        for left, right in module.assigns:
            self.drive(left, ("assign", right))
        for instance in module.instances.values():
            pins = directions[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                if pins[pin] == "output":
                    for bit in bits:
                        if not bit.startswith("1'b"):
                            self.drive(bit, ("cell", instance, pin))

    def drive(self, bit, source):
        if bit in self.driver:
            self.errors.append(f"net {bit} has more than one driver")
        self.driver[bit] = source

    # Follows a net back through buffers, inverters and assigns.
    # Returns (kind, object, pin, inversions): kind is cell, port, const or open.
    def source(self, bit, through_gates=False):
        inversions = 0
        for _ in range(10000):
            if bit.startswith("1'b"):
                return "const", bit, None, inversions
            driver = self.driver.get(bit)
            if driver is None:
                return "open", bit, None, inversions
            if driver[0] == "port":
                return "port", bit, None, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            if BUFFER.match(instance.cell):
                inversions += bool(INVERTER.match(instance.cell))
                bit = pin_net(instance, "A")
                continue
            if through_gates and GATE.match(instance.cell) and pin == "GCLK":
                bit = pin_net(instance, "CLK")
                continue
            return "cell", instance, pin, inversions
        return "loop", bit, None, inversions


def pin_net(instance, pin):
    bits = instance.pins.get(pin)
    return bits[0] if bits else f"<{instance.name}/{pin} unconnected>"


def describe(source):
    kind, item, pin, _ = source
    if kind == "cell":
        return f"{item.cell} {item.name}/{pin}"
    if kind == "const":
        return f"constant {item}"
    if kind == "open":
        return f"undriven net {item}"
    if kind == "loop":
        return f"a buffer loop at {item}"
    return f"port {item}"


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.domains = set()
        self.complete = False


def trace(design, ring_chain):
    module = design.module
    errors = design.errors
    notes = []

    flops = [i for i in module.instances.values() if SCAN.match(i.cell)]
    others = [i for i in module.instances.values() if SEQUENCE.match(i.cell) and not SCAN.match(i.cell)]
    gates = [i for i in module.instances.values() if GATE.match(i.cell)]
    scan_in = module.port_bits("input")
    scan_in = [bit for bit in scan_in if re.match(r"^scan_in(\[\d+\])?$", bit)]
    scan_out = [bit for bit in module.port_bits("output") if re.match(r"^scan_out(\[\d+\])?$", bit)]

    if not flops:
        errors.append("the netlist has no scan flops")
    if not scan_in or len(scan_in) != len(scan_out):
        errors.append(f"scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}")
    count = min(len(scan_in), len(scan_out))
    scan_in = sorted(scan_in, key=lambda b: int(re.sub(r"\D", "", b) or 0))
    scan_out = sorted(scan_out, key=lambda b: int(re.sub(r"\D", "", b) or 0))

    # flops left off the chains
    plain = []
    for instance in others:
        if SYNC.match(instance.cell):
            notes.append(f"not scanned: {instance.name} ({instance.cell})")
        else:
            plain.append(instance)
    if plain:
        errors.append(f"{len(plain)} flops are not scan flops, for example {plain[0].name} ({plain[0].cell})")

    # scan enables of flops and clock gates
    for instance in flops + gates:
        source = design.source(pin_net(instance, "SE"))
        if source[0] != "port" or source[1] != "scan_en" or source[3] % 2:
            errors.append(f"{instance.name}/SE is driven by {describe(source)}, not scan_en")

    # each SI back to a QN or a scan_in port
    scan_flops = {i.name for i in flops}
    previous = {}
    heads = {bit: [] for bit in scan_in}
    following = {}
    looped = []
    for instance in flops:
        source = design.source(pin_net(instance, "SI"))
        kind, item, pin, inversions = source
        if kind == "cell" and item.name in scan_flops and pin == "QN":
            if item is instance:
                looped.append(instance.name)
                continue
            previous[instance.name] = (item.name, inversions)
            following.setdefault(item.name, []).append(instance.name)
        elif kind == "port" and item in heads:
            heads[item].append((instance.name, inversions))
        else:
            errors.append(f"{instance.name}/SI is driven by {describe(source)}")

    if looped:
        errors.append(f"{len(looped)} scan flops have SI on their own QN (not stitched), for example {looped[0]}")
    for name, successors in following.items():
        if len(successors) > 1:
            errors.append(f"{name}/QN feeds {len(successors)} SI pins: {', '.join(sorted(successors)[:4])}")

    # each scan_out back to a QN
    tails = {}
    tail_inversions = {}
    for index, bit in enumerate(scan_out[:count]):
        source = design.source(bit)
        kind, item, pin, inversions = source
        if kind == "cell" and item.name in scan_flops and pin == "QN":
            tails[index] = item.name
            tail_inversions[index] = inversions
        else:
            errors.append(f"{bit} is driven by {describe(source)}")

    # walk every chain
    clocks = {}
    for instance in flops:
        source = design.source(pin_net(instance, "CLK"), through_gates=True)
        clocks[instance.name] = source[1] if source[0] == "port" else "unknown"
    owner = {}
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        entries = heads[scan_in[index]]
        if len(entries) != 1:
            errors.append(f"chain {index}: {scan_in[index]} reaches {len(entries)} SI pins")
            if not entries:
                continue
        name, inversions = entries[0]
        chain.inversions = inversions
        while True:
            if name in owner:
                if owner[name] == index:
                    errors.append(f"chain {index}: loops back to {name}")
                else:
                    errors.append(f"chain {index}: joins chain {owner[name]} at {name}")
                break
            owner[name] = index
            chain.flops.append(name)
            chain.inversions += 1
            chain.domains.add(clocks[name])
            successors = following.get(name, [])
            if not successors:
                break
            if name == tails.get(index):
                errors.append(f"chain {index}: continues past scan_out at {name}")
                break
            name = successors[0]
            chain.inversions += previous[name][1]

        last = chain.flops[-1] if chain.flops else None
        if last is not None and last == tails.get(index):
            chain.complete = True
            chain.inversions += tail_inversions[index]
        elif last is not None:
            ends = [i for i, tail in tails.items() if tail == last]
            if ends:
                errors.append(f"chain {index}: crosses to scan_out[{ends[0]}] after {len(chain.flops)} flops")
            else:
                errors.append(f"chain {index}: breaks after {len(chain.flops)} flops at {last}, which drives no scan_out")
        if last is not None and "first_stage" in last:
            errors.append(f"chain {index}: ends on a synchronizer first stage, {last}")
        for position, name in enumerate(chain.flops[:-1]):
            if "first_stage" in name and chain.flops[position + 1] != name.replace("first_stage", "data_out"):
                errors.append(f"chain {index}: {name} is followed by {chain.flops[position + 1]}, "
                              f"not by its own second stage")

        expected = "clk_ring" if index == ring_chain else "clk_core"
        if chain.domains - {expected}:
            errors.append(f"chain {index}: holds flops clocked from {', '.join(sorted(chain.domains))}, "
                          f"expected {expected} only")

    stray = [i.name for i in flops if i.name not in owner]
    if stray:
        errors.append(f"{len(stray)} of {len(flops)} scan flops are on no chain, for example {stray[0]}")
    for name in stray:
        seen = []
        while name not in seen and name not in owner and len(following.get(name, [])) == 1:
            seen.append(name)
            name = following[name][0]
        if name in seen:
            loop = seen[seen.index(name):]
            errors.append(f"{len(loop)} scan flops form a closed loop through {name}")
            for member in loop:
                owner[member] = None

    return chains, len(flops), notes


# ============================================================================
# Broken copy for the self-test
# ============================================================================

# One SI of chain A moves to a QN of chain B (wrong bits at scan_out A), and
# two flops of chain C are bypassed (chain C two flops short, same parity).
def break_netlist(text, module, chains, output, listing):
    usable = [c for c in chains if c.complete and len(c.flops) >= 8]
    if len(usable) < 3:
        raise NetlistError("a broken copy needs three complete chains of 8 flops or more")
    moved, donor, shortened = usable[1], usable[2], usable[0]
    instances = module.instances

    target = instances[moved.flops[len(moved.flops) // 2]]
    source = instances[donor.flops[len(donor.flops) // 3]]
    first = instances[shortened.flops[len(shortened.flops) // 2]]
    third = instances[shortened.flops[len(shortened.flops) // 2 + 2]]

    edits = [
        (target.spans["SI"], text[slice(*source.spans["QN"])]),
        (third.spans["SI"], text[slice(*first.spans["SI"])]),
    ]
    # An escaped name ends at white space, so every replacement gets one.
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + " " + text[end:]
    open(output, "w").write(text)
    open(listing, "w").write(f"{min(moved.index, shortened.index)} {max(moved.index, shortened.index)}\n")
    print(f"scan-chains: {target.name}/SI moved to {source.name}/QN (chain {moved.index} from chain {donor.index})")
    print(f"scan-chains: {third.name}/SI moved to the SI net of {first.name} (chain {shortened.index} two flops short)")


# ============================================================================
# Main
# ============================================================================

def write_table(path, chains):
    with open(path, "w") as table:
        for chain in chains:
            table.write(f"{chain.index} {len(chain.flops)} {chain.inversions % 2}\n")


def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models (pin directions)")
    parser.add_argument("--top", default="cacique_sync")
    parser.add_argument("--ring-chain", type=int, default=15)
    parser.add_argument("--table", help="chain lengths and inversions for the shift testbench")
    parser.add_argument("--break-to", help="write a copy with two chains broken")
    parser.add_argument("--broken-list", help="where to list the chains the copy breaks")
    args = parser.parse_args()
    if bool(args.break_to) != bool(args.broken_list):
        parser.error("--break-to and --broken-list go together")

    try:
        text, module = read_netlist(args.netlist, args.top)
        design = Design(module, read_directions(args.models))
        chains, flop_count, notes = trace(design, args.ring_chain)
    except (NetlistError, OSError) as error:
        print(f"scan-chains: FAIL, {error}")
        return 1

    # per-chain table
    print(f"scan-chains: {args.netlist}")
    print(f"{'chain':>5}  {'flops':>5}  {'clock':<9}  {'output':<9}  {'first flop':<48}  last flop")
    for chain in chains:
        domain = ",".join(sorted(chain.domains)) or "-"
        output = ("inverted" if chain.inversions % 2 else "true") if chain.complete else "broken"
        first = chain.flops[0] if chain.flops else "-"
        last = chain.flops[-1] if chain.flops else "-"
        print(f"{chain.index:>5}  {len(chain.flops):>5}  {domain:<9}  {output:<9}  {first:<48}  {last}")
    for note in notes:
        print(f"scan-chains: {note}")

    total = sum(len(c.flops) for c in chains)
    lengths = [len(c.flops) for c in chains] or [0]
    print(f"scan-chains: {len(chains)} chains, {total} of {flop_count} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}")

    for error in design.errors[:50]:
        print(f"scan-chains: error: {error}")
    if len(design.errors) > 50:
        print(f"scan-chains: ... {len(design.errors) - 50} more errors")
    if design.errors:
        count = len(design.errors)
        print(f"scan-chains: FAIL ({count} error{'s' if count > 1 else ''})")
        return 1

    if args.table:
        write_table(args.table, chains)
    if args.break_to:
        try:
            break_netlist(text, module, chains, args.break_to, args.broken_list)
        except NetlistError as error:
            print(f"scan-chains: FAIL, {error}")
            return 1
    print("scan-chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
