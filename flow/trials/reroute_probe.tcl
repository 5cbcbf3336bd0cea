# ============================================================================
# reroute_probe.tcl : detailed route again on the flow's routed database
# ============================================================================

# The route stage's own database, read by the flow's loader and routed with
# the route stage's own arguments, with nothing changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
}
puts "probe: $wired signal nets with wires, none changed"

detailed_route -output_drc $::env(PROBE_OUT)/route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
puts "probe: [detailed_route_num_drvs] violations"
