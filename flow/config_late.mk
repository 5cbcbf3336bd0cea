# ============================================================================
# config_late.mk : ORFS settings from the clock tree to the GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/layer_rc.tcl
