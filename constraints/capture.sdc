# Seaway-RAQ scan capture mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode high so that both root multiplexers pass scan_clk to the core and ring trees.
set_case_analysis 1 [get_ports test_mode]

# Hold clk and ring_clk low, since test_mode deselects them at the root multiplexers and they carry no data.
set_case_analysis 0 [get_ports {clk ring_clk}]

# Time the group roots aligned, as at every capture edge, where scan_en is low and no switch passes its
# delayed branch. Only the branch's way into each root is cut, so its latches and gate stay timed.
set_disable_timing -from B -to Y [get_cells u_*_shift_roots.u_switch*.combine]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macro has a typical view only, so it is derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan enable, which the tester changes in a window after the scan_clk rise. Counted from the mean capture edge,
# 5.0 ns comes before the window opens and 6.0 ns after it closes, at every corner, so a fall late in it is timed
# for setup at the next capture edge.
set_input_delay {*}$scan -min 5000 [get_ports scan_en]
set_input_delay {*}$scan -max 6000 [get_ports scan_en]

# Scan chains
set_input_delay {*}$scan -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# Functional ports, driven by the tester
set tester_in [get_ports {rst_n ren_valid ren_tid[*] ren_count[*] ren_uop[*] crd_* ring_rst_n ring_stop_id[*] ring_in_*}]
set_input_delay {*}$scan -max 5000 $tester_in
set_input_delay {*}$scan -min 0 $tester_in
set tester_out [get_ports {ren_ready[*] dsp_* ring_out_*}]
set_output_delay {*}$scan -max 5000 $tester_out
set_output_delay {*}$scan -min 0 $tester_out
