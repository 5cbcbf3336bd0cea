# ============================================================================
# route_scratch.tcl : route the changed nets around held wiring
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(SCRATCH_DEF)
read_guides $::env(SCRATCH_GUIDES)
set_thread_count $::env(NUM_CORES)

detailed_route -output_drc $::env(SCRATCH_REPORT) -droute_end_iter $::env(SCRATCH_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]
puts "route-scratch: $violations violations"
write_db $::env(SCRATCH_ODB)
