# Shift-mode static IR drop

set project [file dirname [file dirname [file normalize [info script]]]]
set limit_pct 3.0
source $project/scripts/ir_common.tcl
load_mode shift

# Hold scan_en high, as it is at every shift edge, so that every clock gate passes its clock. The shift
# constraints time it in its window instead.
set_case_analysis 1 [get_ports scan_en]

# Find the scan flip-flops
set scan_cells [get_cells -filter "ref_name =~ SDF*" *]
if {![llength $scan_cells]} { fail "no scan flip-flops, so the database is from before the scan stage" }
set other_registers [llength [get_cells -filter "ref_name =~ DFF*" *]]
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
puts "[llength $scan_cells] scan flip-flops, $other_registers other flip-flops, [llength $macros] macros"

# Toggle every scan flip-flop's output on each shift cycle, and shift new data in on each. The tester holds
# the other inputs, and the register file macros are disabled while scan_en is high.
set period [get_property [get_clocks scan_clk] period]
puts "scan_clk period $period ps"
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 1.0 -duty 0.5
set_power_activity -pins [get_pins -of_objects $scan_cells -filter "direction == output"] \
  -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
if {[llength $macro_inputs]} { set_power_activity -pins $macro_inputs -activity 0.0 }
puts "[llength $macro_inputs] macro inputs held"

# Compute the power and solve each rail
set total [total_power $corner shift]
solve_rails $feeds $supply $total $reports $limit_pct $corner

puts "shift IR check: $failures failed"
exit [expr {$failures > 0}]
