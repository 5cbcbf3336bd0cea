# =============================================================================
# cacique_sync.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/cacique_sync.limits.toml"
name    = "cacique_sync-$variant"
design  = "design.json"

[vars]
variant = "base"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/$variant/results/asap7/cacique_sync/$variant/1_2_yosys.v"
odb   = "build/flow/$variant/results/asap7/cacique_sync/$variant/6_final.odb"
gds   = "build/flow/$variant/results/asap7/cacique_sync/$variant/6_final.gds"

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
