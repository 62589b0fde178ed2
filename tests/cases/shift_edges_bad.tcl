# Shift edge spacing bad case

# Deliberate fault for the shift edge check: never apply it to the design.
# Group 2's core switch takes its delayed clock from tap 1 of the delay line instead of tap 2, as a
# miswired tap would, so group 2's core flip-flops shift with group 1 and the check must fail on the
# pair 1 to 2.

set block [ord::get_db_block]

# Find tap 1 at the delayed input of group 1's switch
set tap [[[$block findInst u_core_shift_roots.u_switch1.delayed_gate] findITerm A] getNet]

# Move group 2's delayed branch onto it
# The placement stage keeps the nets inside the root blocks from repair, so lift that first.
foreach {cell pin} {delayed_latch CLK delayed_gate A} {
  set iterm [[$block findInst u_core_shift_roots.u_switch2.$cell] findITerm $pin]
  foreach net [list [$iterm getNet] $tap] { $net setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $tap
}
puts "shift edges bad case: group 2's core switch moved onto tap 1 ([$tap getName])"
