# Run 36: name the clock drivers of the input-stage registers whose clk arrival lies more than 58.8 ps from the
# mean arrival of clk's registers, as read from the sign-off command's timing table of func at SS.
# Outside the build and CI. Run as:
#   LEAVES_TSV=build/signoff/raq/timing/func/SS/sta.tsv LEAVES_ODB=build/raq/final/raq.odb \
#     openroad -no_init -no_splash -exit -threads 1 runs/36-port-skew-leaves.tcl

set bound 0.0588
set sinks {}
set f [open $env(LEAVES_TSV)]
while {[gets $f line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "sink" && [lindex $fields 1] eq "clk"} { lappend sinks [lrange $fields 2 3] }
}
close $f
if {![llength $sinks]} { puts "FAIL no sink rows of clk in $env(LEAVES_TSV)"; exit 1 }
set sum 0.0
foreach sink $sinks { set sum [expr {$sum + [lindex $sink 1]}] }
set mean [expr {$sum / [llength $sinks]}]
puts [format "clk: %d register clock pins, mean arrival %.4f ns" [llength $sinks] $mean]

read_db $env(LEAVES_ODB)
set block [ord::get_db_block]
set drivers [dict create]
set over 0
foreach sink $sinks {
  lassign $sink pin arrival
  if {![string match u_input_stage.* $pin] || abs($arrival - $mean) <= $bound} continue
  incr over
  set name [string range $pin 0 end-4]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { puts "FAIL no instance $name"; exit 1 }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  dict lappend drivers [$driver getName] [format %.3f $arrival]
  set master([$driver getName]) [[$driver getMaster] getName]
  set fanout([$driver getName]) [expr {[$net getITermCount] - 1}]
}
puts "input-stage registers over the bound: $over"
dict for {name arrivals} $drivers {
  puts "$name $master($name) drives $fanout($name), [llength $arrivals] over: [lsort -real $arrivals]"
}
