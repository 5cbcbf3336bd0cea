# ============================================================================
# __init__.py : Cacique-SYNC transaction-level reference model
# ============================================================================

from .block import Block, PORTS, BANKS, OBJECTS, CREDITS, RESPONSE_DELAY, LANE_DELAY
from .emitter import Emitter, ENTRIES, SLOTS
from .monitor import Monitor, EQUAL, NOT_EQUAL, AT_LEAST, BELOW, OWED_LIMIT
from . import operations
from . import registers
from . import trace
