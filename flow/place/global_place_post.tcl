# ============================================================================
# global_place_post.tcl : scan chains, setup repair and supply connections
# ============================================================================

source [file join [file dirname [info script]] .. scan scan_stitch.tcl]

# Setup repair on the placed netlist with ideal clocks. SLVT enters only
# here and in the later repairs.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Port and repair buffers join no supply net until the flow's next
# global_connect, so connect them before the placed database is written.
global_connect
