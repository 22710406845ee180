# Raglan-EINJ sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 285000                     # ceiling: twice the planned 142,500 instances at four slots

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0                 # clock-domain crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_gbps"              # FIGURE gbps, east payload bits per ns in the workload run
min = 425

[[goal]]
figure = "bench_latency_cycles"    # FIGURE latency_cycles, west pins to east pins, last-arriving lane
max = 9

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 206.064 x 257.580 um, 46% utilization
min = 53000
max = 53100
