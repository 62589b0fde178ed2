# Seaway-RAQ: the specification's limits for the level raq (flat block).

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; the bar is twice that, because synthesis settings alone move the count by half.
cells = 100000

# Static IR limit is 3% per rail at 1.25 times peak functional power. Drop is linear in current, so at the peak
# workload that sign-off measures the bar is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power from the bumps.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each macro counts at 1.5 mW for power and IR.
[power]
macro_mw.fakeregfile_64x64 = 1.5

# Core clock 850 MHz, ring clock 200 MHz, scan shift and capture 100 MHz; uncertainty 8 ps hold, 35 ps setup.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets in functional mode: rename in 470 ps, stall (ren_ready) out 530 ps.
[[timing.port]]
name = ["ren_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

# Dispatch out 530 ps.
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# Credit returns in 645 ps.
[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.645]

# Register ring 2.5 ns each way.
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Neighbouring blocks drive and load every port alike.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate of eight micro-ops per cycle in and out, from the workload run's FIGURE lines.
[[goal]]
figure = "bench_rename_uops_per_cycle"
min = 7.98

[[goal]]
figure = "bench_dispatch_uops_per_cycle"
min = 7.98

# Latency of at most 8 cycles through the banks and 5 through the bypass, registered ports and SRAM read included.
[[goal]]
figure = "bench_max_bank_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_bypass_latency_cycles"
max = 5

# Outline fixed at RTL freeze: the 5:1 strip that 52% starting utilization gives, die 360.13 x 73.98 um.
[[goal]]
figure = "die_area_um2"
max = 26650
