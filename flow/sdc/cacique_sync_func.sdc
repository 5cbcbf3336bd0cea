# ============================================================================
# cacique_sync_func.sdc : functional mode constraints, ps and fF
# ============================================================================

set core_period 1250
set ring_period 10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks clk_ring]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_ring}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: shift and the reset and SRAM bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Environment and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

set engine_in  [get_ports {eng_req_valid* eng_req_data* eng_rsp_ready*}]
set engine_out [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_data*}]
set_input_delay  {*}$outside -max 560 $engine_in
set_input_delay  {*}$outside -min 0   $engine_in
set_output_delay {*}$outside -max 560 $engine_out
set_output_delay {*}$outside -min 0   $engine_out

set link_request_in  [get_ports {lnk_req_valid* lnk_req_data*}]
set link_request_out [get_ports {lnk_req_ready*}]
set_input_delay  {*}$outside -max 680 $link_request_in
set_input_delay  {*}$outside -min 0   $link_request_in
set_output_delay {*}$outside -max 680 $link_request_out
set_output_delay {*}$outside -min 0   $link_request_out

set link_response_in  [get_ports {lnk_rsp_ready*}]
set link_response_out [get_ports {lnk_rsp_valid* lnk_rsp_data*}]
set_input_delay  {*}$outside -max 680 $link_response_in
set_input_delay  {*}$outside -min 0   $link_response_in
set_output_delay {*}$outside -max 560 $link_response_out
set_output_delay {*}$outside -min 0   $link_response_out

set payload_in  [get_ports {pay_ready*}]
set payload_out [get_ports {pay_valid* pay_data*}]
set_input_delay  {*}$outside -max 625 $payload_in
set_input_delay  {*}$outside -min 0   $payload_in
set_output_delay {*}$outside -max 625 $payload_out
set_output_delay {*}$outside -min 0   $payload_out

# Chains 0 to 14 hold the clk_core flops; chain 15 is timed with clk_ring
set scan_in_ports  [get_ports {scan_en scan_mode}]
set scan_out_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_in_ports  [get_ports "scan_in\[$chain\]"]
  lappend scan_out_ports [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 560 $scan_in_ports
set_input_delay  {*}$outside -min 0   $scan_in_ports
set_output_delay {*}$outside -max 560 $scan_out_ports
set_output_delay {*}$outside -min 0   $scan_out_ports

# ----------------------------------------------------------------------------
# clk_ring interface
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_ring]

set ring_in  [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$outside -max 4000 $ring_in
set_input_delay  {*}$outside -min 0    $ring_in
set_output_delay {*}$outside -max 4000 $ring_out
set_output_delay {*}$outside -min 0    $ring_out

set ring_scan_in  [get_ports {scan_in[15]}]
set ring_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$outside -max 560 $ring_scan_in
set_input_delay  {*}$outside -min 0   $ring_scan_in
set_output_delay {*}$outside -max 560 $ring_scan_out
set_output_delay {*}$outside -min 0   $ring_scan_out

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so a path from either pin is bounded to one core period
# and has no hold check.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival clk_core] -max 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_ring] -max 0 [get_ports rst_ring_n]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 [get_ports rst_ring_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The two clocks are asynchronous. Every crossing is a four-phase handshake
# through two-flop synchronizers, with the request's address and data held
# while the request is high and the read data held while the acknowledge is
# high, so crossing paths are bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Each handshake output is ANDed with its domain's reset synchronizer output.
# Its assertion is asynchronous, and at its release the registers behind the
# gate still hold the port closed, so the path from the synchronizer's last
# stage to the pin is bounded to one period of its domain with no hold check.
# The testbench asserts both halves on every run: no handshake output is high
# at an edge of its clock while its reset pin is low, and req_ready first
# rises 65 to 73 clk_core edges after rst_core_n rises (design specification,
# section 4).
set reset_release  [get_cells *.second_stage*]
set core_handshake [get_ports {eng_req_ready* eng_rsp_valid* lnk_req_ready* lnk_rsp_valid* pay_valid*}]
set ring_handshake [get_ports ring_out_valid]
set_max_delay $core_period -ignore_clock_latency -from $reset_release -to $core_handshake
set_max_delay $ring_period -ignore_clock_latency -from $reset_release -to $ring_handshake
set_false_path -hold -from $reset_release -to [concat $core_handshake $ring_handshake]
