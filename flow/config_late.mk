# ============================================================================
# config_late.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export FLOW_CTS_DIR           = $(FLOW_DIR)/cts
export FLOW_SCAN_DIR          = $(FLOW_DIR)/scan
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Sign-off read the first routed base's worst hold endpoint (an SRAM address
# pin) 10 ps below the flow's margin, so the flow repairs hold to 10 ps. A
# larger margin buys nothing: most shift paths within one leaf of the tree
# sit at +10 to +15 ps, so a 15 ps margin put a hold buffer on about 2,000
# of them (4,436 hold buffers in all). The ECO stage mends what sign-off's
# parasitics still show.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/layer_rc.tcl

# Routing settings, kept apart so that a change to them reruns only routing
include $(FLOW_DIR)/config_route.mk
