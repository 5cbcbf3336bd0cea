# ============================================================================
# write_sdc.tcl : one mode's constraints, written out with their values
# ============================================================================

# Run through ORFS's 'run' target. The mode's SDC counts port budgets from
# the registers' mean clock arrival with sign-off's helper; written out, the
# constraints carry the resulting numbers and need no helper.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc [file join $::env(FLOW_SDC_DIR) cacique_sync_$::env(VIEW_MODE).sdc]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
write_sdc -no_timestamp $::env(VIEW_SDC)
puts "views: wrote $::env(VIEW_SDC)"
