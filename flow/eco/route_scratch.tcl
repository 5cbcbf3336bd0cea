# ============================================================================
# route_scratch.tcl : route the changed nets around held wiring
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(SCRATCH_DEF)
read_guides $::env(SCRATCH_GUIDES)
set_thread_count $::env(NUM_CORES)

# A DEF carries no routing layers, so the router would judge the rules of
# every layer up to Pad: in the final revision it left four MINIMUMCUT
# markers on Pad on a joined M6/M7 net that the flow's route had left
# clean. The flow's layers are set as the floorplan stage sets them, and
# the router takes them from the database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
puts "route-scratch: routing layers [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] to [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"

detailed_route -output_drc $::env(SCRATCH_REPORT) -droute_end_iter $::env(SCRATCH_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "route-scratch: $violations violations"
write_db $::env(SCRATCH_ODB)
