# =============================================================================
# cacique_sync.toml : sign-off configuration of the base revision
# =============================================================================

include = ["signoff/cacique_sync.limits.toml", "signoff/cacique_sync_common.toml"]
name    = "cacique_sync-$variant"
design  = "design.json"

# The routed database is the ECO stage's; layout = base judges the flow's own
[vars]
variant = "base"
layout  = "base_eco"
