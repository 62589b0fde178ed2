# Functional IR drop from sign-off's analysis

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/scripts/ir_common.tcl

# Check the inputs
if {![info exists ::env(IR_SIGNOFF)] || ![file isdirectory $::env(IR_SIGNOFF)/ir]} {
  fail "set IR_SIGNOFF to the sign-off output folder of the level, which holds ir/"
}
set folder $::env(IR_SIGNOFF)/ir
set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "$project/signoff/raq.bumps.toml"}]
puts "functional IR drop at the peak workload, as sign-off solved it in $folder"
set points [read_bumps $sources]
puts [join [bump_rows $points] "\n"]

# Read each rail's figures from the solver's own report
foreach rail {VDD VSS} {
  set file [open $folder/$rail.log]
  set report [read $file]
  close $file
  foreach {key pattern} {power {Total power\s*:\s*(\S+) W} supply {Supply voltage\s*:\s*(\S+) V}
                         drop {Worstcase IR drop\s*:\s*(\S+) V} percent {Percentage drop\s*:\s*(\S+) %}} {
    if {![regexp -line "^$pattern" $report -> value] || ![string is double -strict $value]} {
      fail "no [lindex [split $pattern \\] 0] in $folder/$rail.log"
    }
    dict set figures $rail $key $value
  }
}

# Find where each rail's worst node lies, relative to the VDD supply
set supply [dict get $figures VDD supply]
puts [format "power %.3f mW, VDD supply %.2f V" [expr {1e3 * [dict get $figures VDD power]}] $supply]
foreach rail {VDD VSS} {
  lassign [worst_node $folder/$rail.voltage.csv $rail $supply] node_mv inst layer x y
  puts [format "worst %s node: %.1f mV at (%s, %s) um on %s, %s" $rail $node_mv $x $y $layer \
    [expr {$inst eq "" ? "on the grid" : "instance $inst"}]]
  puts [format "ir_drop_%s: %.2f%% (%.1f mV) of %.2f V, from sign-off's report" $rail \
    [dict get $figures $rail percent] [expr {1e3 * [dict get $figures $rail drop]}] $supply]
}
