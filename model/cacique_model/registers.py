# ============================================================================
# registers.py : ring register map and status codes
# ============================================================================

OK = 1
CORE_RESET = 2
REFUSED = 3
NO_REGISTER = 4
NOT_ANSWERED = -1

STATUS_NAMES = {
    OK: "OK",
    CORE_RESET: "CORE_RESET",
    REFUSED: "REFUSED",
    NO_REGISTER: "NO_REGISTER",
    NOT_ANSWERED: "not answered",
}

BLOCK_ID = 0x0000
MONITOR_BASE = 0x0100
MONITOR_END = 0x0200
PAYLOAD_BASE = (0x1000, 0x1100)
MAGIC = 0x43534E43

# Register kinds
IDENTITY = "BLOCK_ID"
CONFIG = "MON_CFG"
CONTROL = "MON_CTRL"
STATUS = "MON_STATUS"
PAYLOAD = "PAY"

# MON_CFG fields: name, lowest bit, width
CONFIG_FIELDS = (
    ("group", 0, 9),
    ("mask", 9, 8),
    ("condition", 17, 2),
    ("emitter", 19, 1),
    ("list_base", 20, 8),
    ("list_length", 28, 4),
    ("target", 32, 16),
    ("stride", 48, 16),
)

ARMED_BIT = 0
REARM_BIT = 1
CLEAR_OVERRUN_BIT = 2


def decode(address, monitor_count):
    """Return (kind, number) for a register address, or (None, None)."""
    if address == BLOCK_ID:
        return IDENTITY, 0
    if MONITOR_BASE <= address < MONITOR_END:
        number, offset = divmod(address - MONITOR_BASE, 4)
        if number < monitor_count and offset < 3:
            return (CONFIG, CONTROL, STATUS)[offset], number
        return None, None
    for emitter, base in enumerate(PAYLOAD_BASE):
        if base <= address < base + 256:
            return PAYLOAD, (emitter, address - base)
    return None, None


def field(word, lowest, width):
    return (word >> lowest) & ((1 << width) - 1)


def pack_config(monitor, final):
    values = {
        "group": monitor.group,
        "mask": monitor.mask,
        "condition": monitor.condition,
        "emitter": monitor.emitter,
        "list_base": monitor.list_base,
        "list_length": monitor.list_length - 1,
        "target": monitor.target,
        "stride": monitor.stride if final else 0,
    }
    word = 0
    for name, lowest, width in CONFIG_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << lowest
    return word


def unpack_config(monitor, word, final):
    values = {name: field(word, lowest, width) for name, lowest, width in CONFIG_FIELDS}
    monitor.group = values["group"]
    monitor.mask = values["mask"]
    monitor.condition = values["condition"]
    monitor.emitter = values["emitter"]
    monitor.list_base = values["list_base"]
    monitor.list_length = values["list_length"] + 1
    monitor.target = values["target"]
    monitor.stride = values["stride"] if final else 0
