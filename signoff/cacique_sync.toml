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
synth = "build/$variant/results/1_synth.v"
odb   = "build/$variant/results/6_final.odb"
gds   = "build/$variant/results/6_final.gds"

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
