# Capture-mode static IR drop

set project [file dirname [file dirname [file normalize [info script]]]]
set limit_pct 3.0
source $project/scripts/ir_common.tcl
load_mode capture

# Find the flip-flops
set registers [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set scan_cells [llength [get_cells -filter "ref_name =~ SDF*" *]]
if {!$scan_cells} { fail "no scan flip-flops, so the database is from before the scan stage" }
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
puts "[llength $registers] flip-flops ($scan_cells scan), [llength $macros] macros"

# Toggle every flip-flop's output in the capture cycle, with all four group roots on the aligned scan_clk edge.
# The tester changes every functional input once a cycle and holds test_mode, scan_en and both resets. The
# macros are enabled while scan_en is low, so their inputs take the activity that the flip-flops give them.
set period [get_property [get_clocks scan_clk] period]
puts "scan_clk period $period ps"
set_power_activity -input -activity 1.0 -duty 0.5
set_power_activity -input_ports [get_ports {test_mode scan_en rst_n ring_rst_n}] -activity 0.0
set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] \
  -activity 1.0 -duty 0.5 -clock [get_clocks scan_clk]

# Compute the power and solve each rail
set total [total_power $corner capture]
solve_rails $feeds $supply $total $reports $limit_pct $corner

puts "capture IR check: $failures failed"
exit [expr {$failures > 0}]
