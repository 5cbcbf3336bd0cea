# ============================================================================
# cacique_sync_shift.sdc : scan shift mode constraints, ps and fF
# ============================================================================

set core_period 10000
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

# Shift mode: the chains shift, the reset synchronizers are bypassed and the
# SRAM enables are held off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
# Ports
# ----------------------------------------------------------------------------

# Every port has 4 ns from the mean clock arrival of its own domain
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Chains 0 to 14 hold the clk_core flops and chain 15 the clk_ring flops
set core_in  [get_ports {eng_req_valid* eng_req_data* eng_rsp_ready* lnk_req_valid* lnk_req_data* lnk_rsp_ready* pay_ready* scan_en scan_mode}]
set core_out [get_ports {eng_req_ready* eng_rsp_valid* eng_rsp_data* lnk_req_ready* lnk_rsp_valid* lnk_rsp_data* pay_valid* pay_data*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_in  [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max 4000 $core_in
set_input_delay  {*}$outside -min 0    $core_in
set_output_delay {*}$outside -max 4000 $core_out
set_output_delay {*}$outside -min 0    $core_out

set outside [at_mean_arrival clk_ring]

set ring_in  [get_ports {ring_in_valid ring_in_data* scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay  {*}$outside -max 4000 $ring_in
set_input_delay  {*}$outside -min 0    $ring_in
set_output_delay {*}$outside -max 4000 $ring_out
set_output_delay {*}$outside -min 0    $ring_out

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# The reset pins are held inactive while the chains shift and are not part
# of any shift path, so, as in functional mode, a path from either pin is
# bounded to one core period and has no hold check.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4000 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_ring] -max 4000 [get_ports rst_ring_n]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 [get_ports rst_ring_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The two clocks stay asynchronous and no chain crosses between them. Every
# functional crossing is a four-phase handshake through two-flop
# synchronizers, with address and data held while the request is high and
# read data held while the acknowledge is high, so crossing paths are
# bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
