# ============================================================================
# cacique_sync_tree.sdc : flow constraints added once the tree is built
# ============================================================================

# Flow-only exception, read after cacique_sync_flow.sdc from the clock tree
# on. With scan_mode free, each reset pin also reaches the handshake outputs
# combinationally through its synchronizer's scan bypass. In func that path
# is blocked by scan_mode, and in shift the reset pins are static, so the
# functional bound of one core period, less the ring outputs' 4 ns output
# delay (-2.8 ns at placement), describes no real transfer. Paths from the
# reset pins to the ring outputs get the shift period instead. Sign-off
# times the reset pins by the func and shift files alone.
set shift_period 10000
set_max_delay $shift_period -from [get_ports {rst_core_n rst_ring_n}] -to [get_ports {ring_out_valid ring_out_data*}]
