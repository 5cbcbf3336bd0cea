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
# The first routed base was repaired with a 20 ps margin and read +10.1 ps
# of hold at FF in sign-off, so the flow read its worst endpoint about 10 ps
# better than sign-off. 15 ps leaves about 5 ps, and the ECO stage mends
# what is left.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/layer_rc.tcl

# Routing settings, kept apart so that a change to them reruns only routing
include $(FLOW_DIR)/config_route.mk
