# ============================================================================
# operations.py : the four atomic operations on a 16-bit object
# ============================================================================

ADD = 0
SET = 1
BOUNDED_ADD = 2
READ = 3

NAMES = {ADD: "add", SET: "set", BOUNDED_ADD: "bounded add", READ: "read"}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def apply(op, prior, operand):
    if op == ADD:
        return (prior + operand) & 0xFFFF
    if op == SET:
        return operand & 0xFFFF
    if op == BOUNDED_ADD:
        total = prior + signed16(operand)
        return total if 0 <= total <= 0xFFFF else prior
    if op == READ:
        return prior
    raise ValueError(f"operation code {op} out of range")
