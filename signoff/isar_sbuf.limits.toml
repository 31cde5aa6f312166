kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.4               # 3% per rail at 1.25 times full-load power, taken at the workload's power (static drop scales with current)

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # grid on M8 and M9

[power]
macro_mw.fakeram_256x128 = 4.0      # each cell bank at full load
macro_mw.fakeregfile_128x64 = 2.0   # each link macro
macro_mw.fakeram7_256x32 = 1.0      # group table

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_pclk"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tap_tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tap_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"                      # ingress, egress, core clock and reset, scan
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_throughput_pct"   # FIGURE throughput_pct, overloaded workload
min = 99.0

[[goal]]
figure = "bench_latency_cycles"   # FIGURE latency_cycles, worst cut-through on an idle output
max = 44

[[goal]]
figure = "bench_mbist_cycles"     # FIGURE mbist_cycles, March C- on all eleven macros
max = 4999

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 53% utilization of the scan-inserted cells and the macros, 3:2, with the core margin
max = 39436
