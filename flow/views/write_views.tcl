# ============================================================================
# write_views.tcl : timing model and abstract of one corner
# ============================================================================

# Run through ORFS's 'run' target with one corner loaded (CORNERS holds one
# name), since with several corners loaded the fast model takes the slow
# clock-to-output. Reads VIEW_ODB with sign-off's parasitics of that corner
# (VIEW_SPEF) and writes VIEW_LIB, and VIEW_LEF when it is set.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)

# The functional constraints, without their input driving cells: the model
# would otherwise count the clock port's driver into every arc.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc [file join $::env(FLOW_SDC_DIR) cacique_sync_func.sdc]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cacique_sync_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
