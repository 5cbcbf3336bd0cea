# ============================================================================
# cacique_sync_tree.sdc : flow constraints added once the tree is built
# ============================================================================

# Flow-only exception, read after cacique_sync_flow.sdc from the clock tree
# on. With scan_mode free, each reset pin also reaches the outputs
# combinationally through its synchronizer's scan bypass and the handshake
# gates. In func that path is blocked by scan_mode, and no other path joins
# a reset pin to an output, since the synchronizers' asynchronous clear has
# no timing arc to Q. In shift the reset pins are static. The functional
# bound of one core period, less the input delay at the mean clock arrival
# and the output delay, describes no real transfer (-2.8 ns at the ring
# outputs at placement, -36 ps at lnk_req_ready after the tree), so paths
# from the reset pins to the outputs get the shift period. Sign-off times
# the reset pins by the func and shift files alone.
set shift_period 10000
set_max_delay $shift_period -from [get_ports {rst_core_n rst_ring_n}] -to [all_outputs]
