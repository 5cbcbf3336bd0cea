# ============================================================================
# eco_route_probe.tcl : ECO route from the stage's placed database
# ============================================================================

read_db $::env(PROBE_ODB)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(PROBE_OUT)/route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS) {*}$::env(PROBE_ARGS)
puts "probe: [detailed_route_num_drvs] violations"
write_db $::env(PROBE_OUT)/routed.odb
