# Shift edge spacing

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(EDGES_CORNER)
set spacing_ps 400.0
set failures 0

# Stop when a figure cannot be measured
proc give_up {message} {
  puts "shift-edges: ERROR $message"
  puts "SHIFT-EDGES ERROR"
  exit 2
}

# Read the libraries of this corner only. Generated clock latencies mix corners in a session that holds two.
if {$corner ni {SS FF}} { give_up "EDGES_CORNER must be SS or FF, not $corner" }
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*]
    if {[llength $libs] != 1} { give_up "expected one $group $vt $corner library, found [llength $libs]" }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(EDGES_DB)
set block [ord::get_db_block]
puts "shift-edges: read $::env(EDGES_DB) at $corner, [llength [$block getInsts]] instances"

# Apply a deliberate fault
if {[info exists ::env(EDGES_HOOK)] && $::env(EDGES_HOOK) ne ""} {
  source $::env(EDGES_HOOK)
  puts "shift-edges: applied $::env(EDGES_HOOK)"
}

# Read the shift constraints with their group clocks, and propagate every clock
set ::clock_tree_built 1
puts "shift-edges: reading constraints/shift.sdc with its group clocks"
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc
source $platform/setRC.tcl
if {[info exists ::env(EDGES_SPEF)] && $::env(EDGES_SPEF) ne ""} {
  read_spef $::env(EDGES_SPEF)
  puts "shift-edges: parasitics from $::env(EDGES_SPEF)"
} else {
  puts "shift-edges: estimating parasitics from placement"
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Drop the derates on request, to tell the tree's skew from on-chip variation
set derates "the shift constraints' derates"
if {[info exists ::env(EDGES_NOMINAL)] && $::env(EDGES_NOMINAL) eq "1"} {
  foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
  }
  set derates "no derates"
  puts "shift-edges: NOTE measuring without derates, for diagnosis only"
}

# Warn when a group root drives its registers without a tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 64} {
      puts "shift-edges: NOTE [get_full_name $source] drives more than 64 pins directly, so no clock tree is built"
    }
  }
}

# Collect the rising edge at every flip-flop's clock pin, by group.
# The root switches' latches are no registers of a group, and the macros shift nothing.
set earliest {}
set latest {}
set count {}
set unplaced {}
sta::find_timing_cmd 1
set clock_pins [sta::all_registers -clock_pins]
puts "shift-edges: measuring the rising edge at [llength $clock_pins] register clock pins"
foreach pin $clock_pins {
  set inst [$pin instance]
  set cell [[$inst cell] name]
  if {![string match SDF* $cell] && ![string match DFF* $cell]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set groups [lsearch -all -inline -regexp $clocks {^shift_clk\d$}]
  if {[llength $clocks] != 1 || [llength $groups] != 1} {
    lappend unplaced "[get_full_name $pin] ([join $clocks {, }])"
    continue
  }
  regexp {^shift_clk(\d)$} [lindex $groups 0] -> group
  # One clock names both of a group's roots. The ring tree clocks the ring stop's flip-flops and nothing else.
  set tree [expr {[string match u_ring_stop.* [get_full_name $inst]] ? "ring" : "core"}]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    lappend unplaced "[get_full_name $pin] (no rising arrival)"
    continue
  }
  set early [expr {[$early arrival] * 1e12}]
  set late [expr {[$late arrival] * 1e12}]
  foreach key [list "$tree $group" "all $group"] {
    dict incr count $key
    if {![dict exists $earliest $key] || $early < [dict get $earliest $key]} { dict set earliest $key $early }
    if {![dict exists $latest $key] || $late > [dict get $latest $key]} { dict set latest $key $late }
  }
}
if {[llength $unplaced] > 0} {
  puts "shift-edges: [llength $unplaced] flip-flops are not on exactly one group clock, for example:"
  foreach entry [lrange $unplaced 0 9] { puts "  $entry" }
  give_up "[llength $unplaced] flip-flops have no group edge to measure"
}

# Print the arrivals of each group
puts ""
puts "Rising edges at the flip-flops at $corner, in ps after the scan_clk rise, with $derates"
puts [format "%-6s %-5s %10s %10s %10s" group tree flip-flops earliest latest]
for {set group 0} {$group < 4} {incr group} {
  foreach tree {core ring all} {
    set key "$tree $group"
    if {![dict exists $count $key]} {
      if {$tree ne "ring"} { give_up "group $group has no $tree flip-flop on its clock" }
      continue
    }
    puts [format "%-6d %-5s %10d %10.1f %10.1f" $group $tree [dict get $count $key] [dict get $earliest $key] [dict get $latest $key]]
  }
}

# Read the early or late rising arrival at a pin, in ps
proc rising_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e12}]
}

# Find each root's clock path from scan_clk, through the branch of its switch that carries a clock in shift
set source_path {}
foreach clock [all_clocks] {
  if {![regexp {^shift_clk(\d)$} [get_name $clock] -> group]} continue
  foreach root [get_property $clock sources] {
    set tree [expr {[string match u_ring_shift_roots.* [get_full_name $root]] ? "ring" : "core"}]
    set branches {}
    foreach input [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == input"] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$input vertices] 0] rise max]
      if {$path ne "NULL"} { lappend branches [lreverse [lmap pin [$path pins] {get_full_name $pin}]] }
    }
    if {[llength $branches] != 1} { give_up "[get_full_name $root] has [llength $branches] clocked inputs in shift, not one" }
    dict set source_path "$tree $group" [lindex $branches 0]
  }
}
foreach key [dict keys $count] {
  if {[lindex $key 0] ne "all" && ![dict exists $source_path $key]} { give_up "no root of shift_clk[lindex $key 1] feeds the $key tree" }
}

# Credit a pair with the derate spread on the clock path that its two groups share. That stretch cannot be
# early for one group and late for the other, which reconvergence pessimism removal also gives back in a timing check.
proc common_credit {first second} {
  global source_path
  set branch ""
  foreach pin [dict get $source_path $first] other [dict get $source_path $second] {
    if {$pin ne $other} break
    set branch $pin
  }
  set pin [get_pins -quiet $branch]
  if {$pin eq ""} { return [list 0.0 $branch] }
  set early [rising_arrival $pin min]
  set late [rising_arrival $pin max]
  if {$early eq "" || $late eq ""} { give_up "no rising arrival at the common clock pin $branch" }
  return [list [expr {$late - $early}] $branch]
}

# Check each adjacent pair at its worst registers: the later group's earliest edge against the earlier
# group's latest, for each combination of the core and ring trees, with the common path credited
puts ""
puts [format "%-10s %-11s %10s %10s %12s %10s %s" pair trees "raw ps" "credit ps" "spacing ps" "limit ps" result]
set worst ""
for {set group 0} {$group < 3} {incr group} {
  set later [expr {$group + 1}]
  set pair_worst ""
  foreach from {core ring} {
    foreach to {core ring} {
      if {![dict exists $latest "$from $group"] || ![dict exists $earliest "$to $later"]} continue
      set raw [expr {[dict get $earliest "$to $later"] - [dict get $latest "$from $group"]}]
      lassign [common_credit "$from $group" "$to $later"] credit branch
      set spacing [expr {$raw + $credit}]
      if {$pair_worst eq "" || $spacing < [lindex $pair_worst 0]} {
        set pair_worst [list $spacing $raw $credit "$from, $to" $branch]
      }
    }
  }
  lassign $pair_worst spacing raw credit trees branch
  set result [expr {$spacing >= $spacing_ps ? "pass" : "FAIL"}]
  puts [format "%-10s %-11s %10.1f %10.1f %12.1f %10.0f %s" "$group to $later" $trees $raw $credit $spacing $spacing_ps $result]
  if {$result eq "FAIL"} { incr failures }
  if {$worst eq "" || $spacing < [lindex $worst 0]} { set worst [list $spacing $group $branch] }
}
puts ""
lassign $worst spacing group branch
puts "shift-edges: the worst pair's clock paths part at $branch"
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "%s shift_edges %s: worst spacing %.1f ps between groups %d and %d, limit %.0f ps, with %s" $verdict \
  $corner $spacing $group [expr {$group + 1}] $spacing_ps $derates]
exit [expr {$failures > 0}]
