# ============================================================================
# cts_post.tcl : port budgets from the built tree, then timing repair
# ============================================================================

# Port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here and
# repair runs after that (the flow's own repair in this stage is skipped).
set ::clock_tree_built 1
read_sdc [file join $::env(FLOW_SDC_DIR) cacique_sync_flow.sdc]
read_sdc [file join $::env(FLOW_CTS_DIR) cacique_sync_tree.sdc]
estimate_parasitics -placement

# Leaf buffers, clock gates, then the chains along the tree's leaves
source [file join $::env(FLOW_CTS_DIR) leaf_buffer_placement.tcl]
estimate_parasitics -placement
source [file join $::env(FLOW_CTS_DIR) clock_gate_sizing.tcl]
source [file join $::env(FLOW_SCAN_DIR) scan_reorder.tcl]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and slack summary
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
