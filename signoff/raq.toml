# Seaway-RAQ sign-off configuration

include = ["signoff/raq.limits.toml", "signoff/raq.bumps.toml"]
design = "design.json"

# Give every tool five times its time-out. The timing audit of shift at SS searches from each of the 1,300 or
# so ports twice, at about 3 s a search with the four group clocks, and from every register of each group at
# about 97 s a search; it had not finished after 60 minutes in runs 10 and 13, after 113 in run 15, or after
# 70 on run 15's block with one clock a group, when it was still in its first pass. func and capture took about 20.
patience = 5

[files]
synth = "build/raq/orfs/results/asap7/raq/base/1_2_yosys.v"
odb = "build/raq/final/raq.odb"
gds = "build/raq/final/raq.gds"

# Register file macro with the project's own model of its platform pins
[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port budgets the specification leaves to the block: the core reset arrives with the rename budget,
# and the scan ports, idle in func, get half the core period
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# scan_en changes only in its window after the scan_clk rise (interface specification, section Scan): in shift
# counted from group 3's edge for hold, in capture from the capture edge for setup
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.25, 1.3]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [5.0, 6.0]

# In the test modes the tester drives and samples every port at half the 10 ns scan period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Each shift-group root switches between its aligned and delayed clock through two latched gates
[[allow]]
what = "latch"
names = ["u_core_shift_roots.u_switch*", "u_ring_shift_roots.u_switch*"]
reason = "the latches hold each switch's select while its clock is low, so that a change of scan_en never cuts a clock pulse"

# Scan flip-flops and chains come from the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage of the flow swaps in scan flip-flops and stitches the chains after placement"

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "other"
from = ["u_ring_stop.*"]
to = ["scan_out"]
reason = "the ring flip-flops end each group's last chain, and drive its scan_out port, which the tester reads only in test mode, where every register runs on scan_clk"

[[crossing]]
scheme = "other"
from = ["ren_count", "ren_tid", "ren_valid"]
modes = ["shift"]
reason = "the tester holds the rename controls while shifting, and they reach only D pins and clock gate enables, which scan_en, high at every shift edge, leaves unused; capture times them against the capture edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.copy_request", "u_config_sync.copy_acknowledge", "u_config_sync.status_copy_valid", "u_config_sync.status_range_waiting"]
reason = "request, acknowledge and status flags of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.hold_cap", "u_ring_stop.hold_reserve", "u_ring_stop.hold_base", "u_ring_stop.hold_size", "u_ring_stop.hold_clear", "u_ring_stop.hold_cap_changed"]
reason = "the ring side holds the configuration stable from the request until the acknowledge, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_occupancy", "u_config_sync.status_held", "u_config_sync.status_free", "u_config_sync.status_flags"]
reason = "the core holds the status snapshot stable while its valid flag crosses, and the ring side loads it only on the synchronized flag"

# Power from the workload run's steady state, where all four threads allocate eight a cycle
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
