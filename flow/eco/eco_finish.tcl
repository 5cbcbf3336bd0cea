# ============================================================================
# eco_finish.tcl : fill and supplies on the spliced ECO database
# ============================================================================

read_db $::env(ECO_ROUTED)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_RESULTS)/6_1_fill.odb
