# Scan chain stitching

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]

# Collect the scan flip-flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set flops [lsort -real -index 0 $flops]
set total [llength $flops]

# Cut the strip into slices of equal flip-flop count, a multiple of four of them, each at most 12.5 um wide.
# Equal counts keep the four groups, and so all sixteen chains, within one flip-flop of each other.
set slices [expr {4 * int(ceil(($core_right - $core_left) / 12.5 / 4.0))}]
while 1 {
  set bounds [list $core_left]
  for {set index 1} {$index < $slices} {incr index} {
    set split [expr {$index * $total / $slices}]
    lappend bounds [expr {([lindex $flops [expr {$split - 1}] 0] + [lindex $flops $split 0]) / 2.0}]
  }
  lappend bounds $core_right
  set widest 0.0
  for {set index 0} {$index < $slices} {incr index} {
    set widest [expr {max($widest, [lindex $bounds [expr {$index + 1}]] - [lindex $bounds $index])}]
  }
  if {$widest <= 12.5} break
  incr slices 4
}
puts [format "scan slices: %d, widest %.2f um" $slices $widest]

# Order each group's flip-flops slice by slice, running up and down the slices in turn
set groups {{} {} {} {}}
for {set index 0} {$index < $slices} {incr index} {
  set members [lrange $flops [expr {$index * $total / $slices}] [expr {($index + 1) * $total / $slices - 1}]]
  set order [expr {($index / 4) % 2 ? "-decreasing" : "-increasing"}]
  set group [expr {$index % 4}]
  lset groups $group [concat [lindex $groups $group] [lsort -real $order -index 1 $members]]
}

# Find the ring registers, on the ring tree's group 0 root directly or behind a clock gate
set ring_flops {}
set ring_switch [$block findInst u_ring_shift_roots.u_switch0.combine]
if {$ring_switch eq "NULL"} { error "scan stitch: no ring root switch" }
foreach iterm [[[$ring_switch findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set ring_flops [$inst getName] 1
  } elseif {[string match ICG* $master]} {
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] { dict set ring_flops [[$sink getInst] getName] 1 }
  }
}

# Put each group's ring registers at the end of its last chain, in slice order, so that every chain crosses
# between the trees at most once and only from the core tree into the ring tree. The ring tree is the shorter
# one, so that link keeps its hold, while a link the other way would need the difference of the trees
# and of the two delay lines in hold buffers.
set group_core {{} {} {} {}}
set group_ring {{} {} {} {}}
for {set group 0} {$group < 4} {incr group} {
  set ring {}
  set core {}
  foreach member [lindex $groups $group] {
    if {[dict exists $ring_flops [[lindex $member 2] getName]]} {
      lappend ring $member
    } else {
      lappend core $member
    }
  }
  lset groups $group [concat $core $ring]
  lset group_core $group $core
  lset group_ring $group $ring
  puts "scan group $group: [llength $ring] ring and [llength $core] core flip-flops"
}

# Find or make the net of a port
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the flip-flop nearest a port, leaving out synchronizer first stages if asked
proc nearest_flop {block members port {skip ""}} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best -1
  set best_distance 0.0
  set index 0
  foreach member $members {
    lassign $member x y inst
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {($skip eq "" || ![string match $skip [$inst getName]]) && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} { error "scan stitch: no flip-flop to put next to $port" }
  return [list $best $best_distance]
}

# Split each group into its four chains by count and stitch them from scan_in[c] to scan_out[c].
# Start and end every chain on its group's flip-flops nearest the two west-edge ports, because a chain's body
# can lie most of the strip away (run 22 drove scan_out[10] from 377 um, 16 ps past the port budget). A group's
# last chain ends on its ring register nearest the port, since the ring registers come last, and no chain ends
# on a synchronizer's first stage, which the crossing check would see.
set chain_links {}
for {set group 0} {$group < 4} {incr group} {
  set core [lindex $group_core $group]
  set ring [lindex $group_ring $group]
  set count [expr {[llength $core] + [llength $ring]}]

  # Take out each chain's first and last flip-flops
  set heads {}
  set tails {}
  for {set part 0} {$part < 4} {incr part} {
    set chain [expr {4 * $group + $part}]
    lassign [nearest_flop $block $core "scan_in\[$chain\]"] index distance
    dict set heads $part [lindex $core $index 2]
    set core [lreplace $core $index $index]
    puts [format "chain %d: starts %.1f um from scan_in\[%d\] on %s" $chain $distance $chain [[dict get $heads $part] getName]]
    if {$part < 3 || [llength $ring] == 0} {
      lassign [nearest_flop $block $core "scan_out\[$chain\]" *first_stage*] index distance
      dict set tails $part [lindex $core $index 2]
      set core [lreplace $core $index $index]
      set tail [dict get $tails $part]
    } else {
      lassign [nearest_flop $block $ring "scan_out\[$chain\]" *first_stage*] index distance
      set tail [lindex $ring $index 2]
      set ring [concat [lreplace $ring $index $index] [list [lindex $ring $index]]]
    }
    puts [format "chain %d: ends %.1f um from scan_out\[%d\] on %s" $chain $distance $chain [$tail getName]]
  }

  # Fill the chains in slice order between their ends, to equal lengths
  set body [lmap member [concat $core $ring] {lindex $member 2}]
  set first 0
  for {set part 0} {$part < 4} {incr part} {
    set chain [expr {4 * $group + $part}]
    set length [expr {($part + 1) * $count / 4 - $part * $count / 4}]
    set inner [expr {$length - 1 - [dict exists $tails $part]}]
    set links [concat [list [dict get $heads $part]] [lrange $body $first [expr {$first + $inner - 1}]]]
    if {[dict exists $tails $part]} { lappend links [dict get $tails $part] }
    incr first $inner

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $links {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
        $output connect $previous
      }
    }

    # Take scan_out[c] off its tie and hang it on the chain's last output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      if {[llength [lsearch -all -inline -not [lmap term [$driver getITerms] {$term getNet}] NULL]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    $port connect $previous
    dict set chain_links $chain $links
    puts "chain $chain: group $group, [llength $links] flip-flops"
  }
}

# Record the slice edges for the floorplan check
odb::dbStringProperty_create $block scan_slice_edges_um [join [lmap edge $bounds {format %.3f $edge}]]

# Hang each flip-flop on its group's clock root
source $::env(PROJECT_DIR)/flow/scan_clocks.tcl

# Write the chain and shift-group definitions for the test flow
file mkdir $::env(BUILD_DIR)/reports
set file [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
puts $file "Scan chains of raq\n"
puts $file "Every flip-flop is an SDFH, whose only output (QN) inverts, so each flip-flop inverts what it passes on."
puts $file "After n shift cycles scan_out shows the scan_in value of n cycles before, inverted when n is odd."
puts $file "The flip-flop at position p, counted from 1 at scan_in, holds that value inverted when p is even."
puts $file "In shift mode, group g's root is scan_clk delayed by g steps of its delay line."
puts $file "Cell and pin names are the netlist's, without Verilog escapes.\n"
puts $file "Group roots\n"
puts $file [format "%-6s %-5s %-45s %s" group tree "root pin" "shift clock"]
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    puts $file [format "%-6d %-5s %-45s %s" $group $tree [dict get $root_pins $tree $group] shift_clk$group]
  }
}
puts $file "\nChains\n"
puts $file [format "%-6s %-13s %-13s %-6s %-7s %-18s %-6s %s" chain scan_in scan_out group length "scan_out inverted" core ring]
dict for {chain links} $chain_links {
  set count [dict create core 0 ring 0]
  foreach flop $links { dict incr count [dict get $flop_tree [$flop getName]] }
  set length [llength $links]
  puts $file [format "%-6d %-13s %-13s %-6d %-7d %-18s %-6d %d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [expr {$chain / 4}] $length [expr {$length % 2 ? "yes" : "no"}] [dict get $count core] [dict get $count ring]]
}
dict for {chain links} $chain_links {
  puts $file "\nChain $chain, group [expr {$chain / 4}], from scan_in\[$chain\] to scan_out\[$chain\]\n"
  puts $file [format "%-9s %-5s %-9s %s" position tree holds flip-flop]
  set position 0
  foreach flop $links {
    incr position
    puts $file [format "%-9d %-5s %-9s %s" $position [dict get $flop_tree [$flop getName]] \
      [expr {$position % 2 ? "true" : "inverted"}] [string map {\\ {}} [$flop getName]]]
  }
}
close $file
puts "scan chains: definitions written to $::env(BUILD_DIR)/reports/scan_chains.txt"
