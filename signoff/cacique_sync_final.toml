# =============================================================================
# cacique_sync_final.toml : sign-off configuration of the final revision
# =============================================================================

include = ["signoff/cacique_sync.limits.toml", "signoff/cacique_sync_common.toml"]
name    = "cacique_sync-$variant"
design  = "design_final.json"

[vars]
variant = "final"
layout  = "final_eco2"

# Both revisions ship in one outline and one pin placement
[frozen]
start  = "build/flow/base_eco/results/asap7/cacique_sync/base_eco/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final revision is built in the base revision's frozen outline and pin placement"
