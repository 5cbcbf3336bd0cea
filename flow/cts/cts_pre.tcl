# ============================================================================
# cts_pre.tcl : clock wire model for the tree builder
# ============================================================================

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M5 (19 ohm/um), so the builder is given M5's values.
set_wire_rc -clock -layer M5
