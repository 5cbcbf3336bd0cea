# =============================================================================
# cacique_sync_common.toml : sign-off settings shared by both revisions
# =============================================================================

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/$variant/results/asap7/cacique_sync/$variant/1_2_yosys.v"
odb   = "build/flow/$layout/results/asap7/cacique_sync/$layout/6_final.odb"
gds   = "build/flow/$layout/results/asap7/cacique_sync/$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/cacique_sync_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/cacique_sync_shift.sdc"]

# -----------------------------------------------------------------------------
# Test structures
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan masters after the floorplan and chains are stitched after placement"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cs_ring_node"
text   = ["end else if (!acknowledge_sync) begin"]
reason = "the implicit else (frame held while the previous acknowledge is still high) needs the core to take a whole frame before its acknowledge falls, which the synchronizers rule out at clk_core >= 4 x clk_ring (ring crossing model, design specification section 10)"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_notify.u_ring_node.request", "u_notify.u_ring_target.acknowledge"]
reason = "request and acknowledge of the four-phase ring access handshake, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously and released through the two-flop reset synchronizers of clk_core and of the ring side"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
modes  = ["func"]
reason = "ring reset pin, asserted asynchronously and released through the two-flop reset synchronizer of clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_notify.u_ring_target.read_data", "u_notify.u_ring_target.status"]
reason = "read data and status are held while the acknowledge is high, and the ring node loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_notify.u_ring_node.address", "u_notify.u_ring_node.write", "u_notify.u_ring_node.write_data"]
reason = "command, address and data are held while the request is high, and the core side acts only on the synchronized request"
