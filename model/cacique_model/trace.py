# ============================================================================
# trace.py : parser for the testbench transaction trace
# ============================================================================

FIELDS = {
    "REQ": ("cycle", "port", "index", "op", "operand", "tag"),
    "RSP": ("cycle", "port", "tag", "prior"),
    "PAY": ("cycle", "emitter", "address", "data"),
    "RING": ("write", "addr", "data", "status"),
    "RESET": ("domain",),
    "TIMING": ("loose",),
    "END": (),
}
OPTIONAL = {"RING": ("cycle", "opened", "early", "applied"), "RESET": ("cycle",), "TIMING": ("cycle",), "END": ("cycle",)}
LIMITS = {
    "port": 7, "index": 4095, "op": 3, "operand": 0xFFFF, "tag": 63, "prior": 0xFFFF,
    "emitter": 1, "address": 0xFFFFFFFF, "data": (1 << 64) - 1, "write": 1,
    "addr": 0xFFFF, "loose": 1, "early": 1,
}


class TraceError(ValueError):
    pass


class Line:

    def __init__(self, number, kind, values, text):
        self.number = number
        self.kind = kind
        self.values = values
        self.text = text

    def __getattr__(self, name):
        try:
            return self.values[name]
        except KeyError:
            raise AttributeError(name) from None


def number(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def parse(text, line_number):
    """Parse one TRACE line; raise TraceError if it does not follow the format."""
    words = text.split()
    if len(words) < 2 or words[0] != "TRACE":
        raise TraceError("not a TRACE line")
    kind = words[1]
    if kind not in FIELDS:
        raise TraceError(f"unknown kind {kind}")
    values = {}
    for word in words[2:]:
        key, separator, value = word.partition("=")
        if not separator or not value:
            raise TraceError(f"field {word!r} is not key=value")
        if key not in FIELDS[kind] and key not in OPTIONAL.get(kind, ()):
            raise TraceError(f"unknown field {key} in {kind}")
        if key in values:
            raise TraceError(f"field {key} given twice")
        if key == "domain":
            if value not in ("core", "ring"):
                raise TraceError(f"domain {value} is neither core nor ring")
            values[key] = value
            continue
        try:
            values[key] = number(value)
        except ValueError:
            raise TraceError(f"field {key}={value} is not a number") from None
        if key == "status":
            if values[key] not in (-1, 1, 2, 3, 4):
                raise TraceError(f"status {values[key]} is not a status code")
        elif values[key] < 0 or values[key] > LIMITS.get(key, values[key]):
            raise TraceError(f"field {key}={value} out of range")
    missing = [key for key in FIELDS[kind] if key not in values]
    if missing:
        raise TraceError(f"{kind} line lacks {', '.join(missing)}")
    return Line(line_number, kind, values, text)
