# Seaway-RAQ scan shift mode

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Name each group's roots once the tree is built. Before that, the clocks are ideal, every group root carries
# scan_clk with no delay, and clocks on the roots would stop the tree builder (CTS-0114).
set group_clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set group_clock {scan_clk scan_clk scan_clk scan_clk}
if {$group_clocks} {
  for {set group 0} {$group < 4} {incr group} {
    # Clock group g's two roots with one clock, as the plan names the shift clocks: the core tree's root,
    # scan_clk behind the group's delay line, and the ring tree's root, scan_clk behind the ring's own delay line.
    create_generated_clock -name shift_clk$group -source [get_ports scan_clk] -combinational \
      [get_pins [list u_core_shift_roots.u_switch$group.combine/Y u_ring_shift_roots.u_switch$group.combine/Y]]
    lset group_clock $group shift_clk$group
  }
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold test_mode high so that both root multiplexers pass scan_clk to the core and ring trees.
set_case_analysis 1 [get_ports test_mode]

# Hold clk and ring_clk low, since test_mode deselects them at the root multiplexers and they carry no data.
set_case_analysis 0 [get_ports {clk ring_clk}]

# Hold the functional inputs as the tester does while shifting, the resets high and the rest low. They reach
# only D pins that SE = 1 leaves unused, clock gate enables that the test enable overrides, and the macros,
# whose enables scan_en forces low, so nothing captures them at a shift edge. Timed against the group clocks
# instead, each reached all four groups, and sign-off's shift timing audit at SS had not finished after 60
# minutes (run 10).
# Resets held low would block the paths between the trees that the hold exceptions below name. The rename
# controls stay timed, because they reach the input stage's clock gate enables, and held they would leave those
# registers and all behind them unclocked.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
set_case_analysis 0 [get_ports {ren_uop[*] crd_* ring_stop_id[*] ring_in_*}]

# Hold the group switches' latched selects at 1, as scan_en high at every scan_clk rise holds them, so that each
# root passes its delayed clock only. OpenSTA carries no constant through a latch, and would otherwise pass both
# branches.
set_case_analysis 1 [get_pins {u_*_shift_roots.u_switch*.aligned_latch/Q u_*_shift_roots.u_switch*.delayed_latch/Q}]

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

# Scan chains, each port against its own group's clock, because the tester drives and samples a group's
# chains around that group's delayed edge.
for {set chain 0} {$chain < 16} {incr chain} {
  set edge [at_mean_arrival [lindex $group_clock [expr {$chain / 4}]]]
  set_input_delay {*}$edge -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max 5000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Rename controls, held by the tester. They count from the last group's edge, so that every group samples them
# after they settle.
set last [at_mean_arrival [lindex $group_clock 3]]
set held_in [get_ports {ren_valid ren_tid[*] ren_count[*]}]
set_input_delay {*}$last -max 5000 $held_in
set_input_delay {*}$last -min 0 $held_in

# Scan enable, counted from the last group's edge as well, so that every SE pin and clock gate test enable is
# timed for hold against its own group's delayed edge. 0.25 ns after group 3's mean edge comes before the window
# in which the tester changes scan_en opens, at every corner, and 1.3 ns after it comes after the window closes
# at SS. The capture constraints time the window's end at every corner.
set_input_delay {*}$last -min 250 [get_ports scan_en]
set_input_delay {*}$last -max 1300 [get_ports scan_en]

# Functional outputs, ignored by the tester. Each must settle within 5 ns of the last group's edge, and change
# only after the first group's edge. Counted from the first group's edge for setup too, the outputs of group 3's
# registers had 1.1 ns to settle, and run 15 read -19.0 ps at SS on dsp_valid[1].
set held_out [get_ports {ren_ready[*] dsp_* ring_out_*}]
set_output_delay {*}[at_mean_arrival [lindex $group_clock 3]] -max 5000 $held_out
set_output_delay {*}[at_mean_arrival [lindex $group_clock 0]] -min 0 -add_delay $held_out

# Paths between groups and trees
if {$group_clocks} {
  # Drop setup from the rename controls to the three earlier groups. Counted from group 3's edge with the
  # tester's 5 ns, they would have to settle in the 0.4 ns that the delay line leaves before group 0's next
  # edge (run 13: -152.8 ps at SS into the input stage's tail row). They end at D pins that SE = 1 leaves
  # unused and at clock gate enables that the test enable overrides, so nothing captures them while shifting.
  set_false_path -setup -from [get_ports {ren_valid ren_tid[*] ren_count[*]}] -to [get_clocks [lrange $group_clock 0 2]]

  for {set group 0} {$group < 4} {incr group} {
    # Split the group's flip-flops by tree. The ring tree clocks the ring stop's flip-flops and nothing else.
    set core {}
    set ring {}
    foreach cell [all_registers -clock shift_clk$group -cells] {
      if {[string match u_ring_stop.* [get_full_name $cell]]} { lappend ring $cell } else { lappend core $cell }
    }

    # Drop hold from each group to every later group. Every chain stays inside one group and the macros
    # sit on group 0, so such a path ends at a flip-flop's D pin, which SE = 1 leaves unused, or at a clock
    # gate's enable, which its test enable overrides. Nothing on it is captured while shifting.
    if {$group < 3} {
      set_false_path -hold -from [get_clocks shift_clk$group] -to [get_clocks [lrange $group_clock [expr {$group + 1}] end]]
    }

    # Drop hold from the ring tree to the core tree within a group. The chains pass from the core tree
    # into the ring tree, never the other way, so these paths end at D pins only and are not captured.
    set_false_path -hold -from $ring -to $core

    # Drop hold from the core tree into the ring stop's D pins within a group, for the same reason. The
    # chain link from the core tree into the ring tree ends at an SI pin and stays timed.
    set_false_path -hold -from $core -to [get_pins u_ring_stop.*/D]
  }
}
