# Cacique-SYNC sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells as placed; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram_256x64    = 3.0

# Clocks: core 800 MHz and ring 100 MHz in func, both 100 MHz in shift.
# Uncertainty is [hold, setup]: 10 ps, and 3% of the period.

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets in func, from the mean clock arrival at the registers.
# Each handshake's return signal takes its own interface's budget.

[[timing.port]]
name      = ["eng_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["lnk_req_*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.680]

[[timing.port]]
name      = ["lnk_rsp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.680]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["pay_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in shift, and the scan ports in func, at 40% of the shift period.

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

# Port environment in every mode

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines

[[goal]]
figure = "bench_atomics_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_payload_writes_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_response_latency_cycles"
max    = 7

[[goal]]
figure = "bench_payload_latency_cycles"
max    = 10

# Outline fixed at base RTL freeze for both revisions: die 197.64 x 118.26 um
# around a 193.32 x 113.94 um core (1.70:1), sized so that the final
# revision's scan-inserted cells fill 47% of the core outside the macros.

[[goal]]
figure = "die_area_um2"
max    = 23373.0
