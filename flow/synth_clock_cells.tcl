# Clock wrapper cells

# Write the wrappers in the primary threshold voltage
set vt $::env(PRIMARY_VT_TAG)
set cells $::env(OBJECTS_DIR)/clock_cells.v
set file [open $cells w]
puts $file "module raq_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $file "  ICGx2_ASAP7_75t_$vt gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $file "endmodule"
puts $file "module raq_clock_mux (input clk_a, input clk_b, input select, output clk_out);"
puts $file "  wire select_n;"
puts $file "  INVx2_ASAP7_75t_$vt invert (.A(select), .Y(select_n));"
puts $file "  AO22x2_ASAP7_75t_$vt pick (.A1(clk_a), .A2(select_n), .B1(clk_b), .B2(select), .Y(clk_out));"
puts $file "endmodule"

# Build the switch from plain latches and gates, not ICG cells. OpenSTA passes no rising edge through an
# ICG whose enable is held at 1, which would leave every register behind the switch untimed.
# The delayed latch's output is qualified with test_mode ahead of its gate, which keeps the clock path the same.
puts $file "module raq_clock_switch (input clk_aligned, input clk_delayed, input select, input test_mode, output clk_out);"
puts $file "  wire select_aligned, select_aligned_n, select_delayed, enable_delayed, branch_aligned, branch_delayed;"
puts $file "  (* keep *) DLLx1_ASAP7_75t_$vt aligned_latch (.CLK(clk_aligned), .D(select), .Q(select_aligned));"
puts $file "  (* keep *) INVx2_ASAP7_75t_$vt aligned_invert (.A(select_aligned), .Y(select_aligned_n));"
puts $file "  (* keep *) AND2x2_ASAP7_75t_$vt aligned_gate (.A(clk_aligned), .B(select_aligned_n), .Y(branch_aligned));"
puts $file "  (* keep *) DLLx1_ASAP7_75t_$vt delayed_latch (.CLK(clk_delayed), .D(select_aligned), .Q(select_delayed));"
puts $file "  (* keep *) AND2x2_ASAP7_75t_$vt delayed_qualify (.A(select_delayed), .B(test_mode), .Y(enable_delayed));"
puts $file "  (* keep *) AND2x2_ASAP7_75t_$vt delayed_gate (.A(clk_delayed), .B(enable_delayed), .Y(branch_delayed));"
puts $file "  (* keep *) OR2x2_ASAP7_75t_$vt combine (.A(branch_aligned), .B(branch_delayed), .Y(clk_out));"
puts $file "endmodule"

# Build each delay step from six groups of three LVT delay cells and an inverter, about 680 ps at FF and
# 1,310 ps at SS. The threshold voltage is fixed here, because the step was sized for it.
# The inverters keep the line's duty cycle. A delay cell falls about 18 ps slower than it rises at SS, so 63
# cells in a row took 1.1 ns off the low phase of clk at group 3's switch latch. Every other group sees the
# clock inverted, which takes back what the group before it added, and the even count of inverters keeps
# the step's polarity.
puts $file "module raq_clock_delay (input clk_in, output clk_out);"
set groups 6
set previous clk_in
for {set group 0} {$group < $groups} {incr group} {
  foreach cell {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L INVx2_ASAP7_75t_L} name {first second third invert} {
    set next [expr {$group == $groups - 1 && $name eq "invert" ? "clk_out" : "${name}_tap$group"}]
    if {$next ne "clk_out"} { puts $file "  wire $next;" }
    puts $file "  (* keep *) $cell ${name}$group (.A($previous), .Y($next));"
    set previous $next
  }
}
puts $file "endmodule"
close $file

# Point every elaborated copy of a wrapper at the cell version, which replaces the behavioural body
set listing $::env(OBJECTS_DIR)/clock_wrappers.txt
foreach wrapper {raq_clock_gate raq_clock_mux raq_clock_switch raq_clock_delay} {
  tee -q -o $listing select -list-mod $wrapper*
  set file [open $listing]
  set modules [split [string trim [read $file]] "\n"]
  close $file
  foreach module $modules {
    if {[string match {*$*} $module] && [string first $wrapper $module] == 0} {
      chtype -map $module $wrapper
      delete $module
    }
  }
}
read_verilog -overwrite $cells
hierarchy -check -top $::env(DESIGN_NAME)
tee -o $listing select -list t:raq_clock_gate t:raq_clock_mux t:raq_clock_switch t:raq_clock_delay
