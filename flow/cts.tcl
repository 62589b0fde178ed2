# Clock tree and timing repair

source $::env(PROJECT_DIR)/flow/load.tcl
set sdc $::env(PROJECT_DIR)/constraints/func.sdc

# Read the slow and fast corners, the database and the functional constraints
define_corners ss ff
foreach corner {ss ff} {
  read_libraries [string toupper $corner] $corner
}
read_db $build/3_2_place.odb
read_sdc $sdc
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build/reports

# Estimate clock wires on M5, where the platform's default is almost three times its resistance
set_wire_rc -clock -layer M5

# Take the register file macros off the clock before the tree is built. The builder would give them
# a tree of their own that reaches them well ahead of the flip-flops around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Bound every clock leaf to 40 um of sinks
# A leaf is a BUFx12 at its sinks' centre. On the estimate, a sink's clock slew is the driver's output slew
# plus ln 9 times the Elmore delay of the wire to it. At TT the BUFx12 gives 6.5 ps + 0.69 ps/fF of load, and
# the clock wire has 19.3 ohm and 0.172 fF a micron, with 0.49 fF a clock pin. The estimated tree does not
# start at the driver: on run 22's slowest leaf the path to its far sinks was 1.25 times their span. A leaf
# of N sinks over D um, with 2D um of wire, then reads
#   6.5 + 0.69 (0.344 D + 0.49 N) + 0.053 D (0.1075 D + 0.245 N) ps,
# which is 25.1 + 0.86 N ps at 40 um: 35 ps for 12 sinks and 41 ps for 18. Routed, run 22's slowest pin read
# 9% above its estimate, which leaves the worst leaf near 45 ps against the 60 ps limit. At 50 um and 18
# sinks it would be about 55 ps routed.
set leaf_span 40.0
set leaf_sinks 12
set leaf_room 18

# Split a list of {x y iterm} loads until each part spans at most span um in x plus y. Each cut falls at the
# widest gap along the longer side within the middle half of the loads, so that separate runs of registers
# part first and a uniform spread halves.
proc span_clusters {loads span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span * $dbu} { return [list $loads] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set count [llength $sorted]
  set first [expr {$count < 4 ? 1 : $count / 4}]
  set last [expr {$count < 4 ? $count - 1 : $count - $count / 4}]
  set cut $first
  set widest -1
  for {set i $first} {$i <= $last && $i < $count} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [span_clusters [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [span_clusters [lrange $sorted $cut end] $span]]
}

# Clone each clock gate whose registers spread further than a leaf, one gate to a cluster of them
# The scan stage gives every gate one copy a shift group, and a group's registers lie in slices 50 um apart,
# so a copy's registers spread along the strip (bank 2's write gate had 12 registers from x = 37.7 to
# 144.1 um, and one leaf read 111.9 ps at sign-off). Each clone shares the gate's enables and clock and sits
# at its cluster's centre. The original keeps the cluster nearest to it.
set gate_clones 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {[llength $loads] < 2} continue
  set clusters [span_clusters $loads $leaf_span]
  if {[llength $clusters] == 1} continue
  incr split_gates
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set nearest_distance ""
  set centres {}
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / double([llength $cluster]))}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }
  set part 0
  foreach cluster $clusters centre $centres {
    if {$part == $nearest} {
      incr part
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
    }
    set net [odb::dbNet_create $block "[$gated getName]_part$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $cluster {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}$centre
    $clone setPlacementStatus PLACED
    incr part
    incr gate_clones
  }
}
puts "cts: $split_gates clock gates spread over $leaf_span um split by location, $gate_clones clones"

# Give each clock gate that fits one leaf a single BUFx12 at its registers' centre
# The builder makes a root buffer and two leaf buffers of a net this small. In run 26's first trial the 40 by
# 20 um south of bank 4's macro and east of cut 5, where run 20's ECO route failed, then held 307 BUFx12.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set single_leaves {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] < 2 || [llength $loads] > $leaf_room} continue
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $leaf_span * [$block getDbUnitsPerMicron]} continue
  set name cts_gate_leaf[llength $single_leaves]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  lappend single_leaves [$gated getName]
}
detailed_placement
puts "cts: [llength $single_leaves] clock gates driven through one leaf buffer"

# Build the trees from BUFx12 alone. Non-default rules stay off, because repair_timing on a tree
# that carries them can stop with ODB-0445.
# Build trees below the eight group roots and the slot clock gates only. Left to itself, the builder buffers
# the delay lines and balances each group's aligned branch against its delayed one, which put the mean
# register arrival at 1.24 ns at SS.
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[$net getName] in $single_leaves} continue
  if {[string match {*group_clock*} [$net getName]] || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend tree_nets [$net getName]
  }
}
puts "cts: trees on [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_span \
  -repair_clock_nets -apply_ndr none

# Join the clock pin of every clock gate that the tree builder cloned. Built with -clk_nets, it left a clone's
# clock pin open, and the ten registers of bank 3's write gate that it took had no clock (run 09).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {[$clock getNet] ne "NULL"} continue
  if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original_name]} {
    error "cts: clock gate [$inst getName] has no clock"
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL" || [[$original findITerm CLK] getNet] eq "NULL"} {
    error "cts: no clock to join [$inst getName] to"
  }
  $clock connect [[$original findITerm CLK] getNet]
  puts "cts: joined [$inst getName] to the clock of $original_name"
}

# Collect the leaf nets of each ungated tree, following buffers and inverters from the root
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)x} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net $x $y]
      }
    }
  }
  return $leaves
}

# Find the centre of a list of {x y ...} loads
proc cluster_centre {loads} {
  set count [expr {double([llength $loads])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count)}]]
}

# Find the net that feeds a leaf's buffer, or the leaf net itself where no buffer drives it
proc leaf_parent {net} {
  set input [[[$net getFirstOutput] getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
  return [$input getNet]
}

# Move each register that lies more than half a leaf span from its leaf buffer to the nearest leaf buffer of
# the same group tree that has room. The builder's last cluster of each tree collects the sinks left over,
# however far apart: with its cluster settings, run 26's first tree had leaves of 20 registers over 150 um.
# Leaves of one tree sit at the same depth, so a moved register keeps its group and about its arrival.
set moved_sinks 0
set stranded_sinks 0
set orphan_leaves 0
set centred_leaves 0
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$leaf_span / 2.0 * $dbu}]
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    set switch [$block findInst u_${tree}_shift_roots.u_switch$group.combine]
    set leaves [tree_leaves [[$switch findITerm Y] getNet]]
    set loads {}
    foreach leaf $leaves {
      lassign $leaf net
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr count }
      }
      dict set loads [$net getName] $count
    }
    set stranded {}
    foreach leaf $leaves {
      lassign $leaf net x y
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) <= $radius} continue
        set best ""
        foreach other $leaves {
          lassign $other other_net other_x other_y
          set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
          if {$distance > $radius || [dict get $loads [$other_net getName]] >= $leaf_room} continue
          if {$best eq "" || $distance < $best_distance} {
            set best $other_net
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          lappend stranded [list $sink_x $sink_y $iterm $net]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        dict incr loads [$net getName] -1
        dict incr loads [$best getName]
        incr moved_sinks
      }
    }

    # Give the registers that no leaf could take a leaf buffer of their own, beside the leaf they hung on.
    # Left on the builder's leftover leaf, run 27's _161851_ sat 66 um from its buffer and read 80 ps at SS.
    foreach cluster [expr {[llength $stranded] ? [span_clusters $stranded $leaf_span] : {}}] {
      set parent [leaf_parent [lindex $cluster 0 3]]
      set name cts_orphan_leaf$orphan_leaves
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $leaf_master $name]
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach load $cluster {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation {*}[cluster_centre $cluster]
      $buffer setPlacementStatus PLACED
      incr orphan_leaves
      incr stranded_sinks [llength $cluster]
    }

    # Move each register leaf buffer to the centre of the registers it kept. A leftover leaf keeps the place
    # that the builder chose for all its first registers: run 27's clknet_leaf_118 kept six registers 23 to
    # 43 um east of its buffer, which read up to 88 ps at SS once routed.
    foreach leaf [tree_leaves [[$switch findITerm Y] getNet]] {
      set net [lindex $leaf 0]
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set loads {}
          break
        }
        lappend loads [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm]
      }
      if {![llength $loads]} continue
      lassign [cluster_centre $loads] x y
      lassign [$driver getLocation] old_x old_y
      if {abs($x - $old_x) + abs($y - $old_y) < 2 * $dbu} continue
      $driver setLocation $x $y
      incr centred_leaves
    }
  }
}
puts "cts: $moved_sinks registers moved to a leaf within [expr {$leaf_span / 2}] um, $stranded_sinks left with no leaf in reach on $orphan_leaves own leaf buffers"
puts "cts: $centred_leaves register leaf buffers moved to their registers' centre"

# Drive each macro clock pin through a BUFx12 of its own at the pin, fed beside the nearest register leaf.
# Hung on a leaf, bank 6's read clock shared a buffer with 12 registers and read 75 ps at SS once routed.
set used {}
set leaves_of {}
foreach {iterm root} $macro_clocks {
  if {![dict exists $leaves_of $root]} { dict set leaves_of $root [tree_leaves [$block findNet $root]] }
  set leaves [dict get $leaves_of $root]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[lsearch -exact $used [$net getName]] >= 0} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no free register leaf for [[$iterm getInst] getName]" }
  lappend used [$best getName]
  set parent [leaf_parent $best]
  set name cts_macro_leaf[expr {[llength $used] - 1}]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master $name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s through %s beside %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Balance the group roots of both trees
# Each group's tree is built on its own, so the four trees of a clock differ in insertion, yet func and capture
# clock every group from the same edge, and shift spaces the eight groups by the delay line alone. Buffers go in
# just after the faster groups' switches, ahead of their trees, until every group's mean insertion below its
# multiplexer at SS is within half a buffer of the slowest group's, and the drive of the first buffer then trims the rest.
# Note that this moves each group's shift edge by the same amount, which only evens out the delay line's steps.
set_propagated_clock [all_clocks]

# Collect the register and macro clock pins below a clock net, through buffers, and through clock gates
# too unless a list of gates is asked for, which then names the gates met next below the net
proc clock_sinks {root {gates_name ""}} {
  if {$gates_name ne ""} {
    upvar 1 $gates_name gates
    set gates {}
  }
  set sinks {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$gates_name ne "" && [string match ICG* $master]} {
        lappend gates $inst
      } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[$inst isBlock] || [regexp {^(SDF|DFF)} $master]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Average a clock arrival property over pins, and stop on a pin that the clock does not reach
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival]} { error "cts: no clock arrival at [get_full_name $pin]" }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $pins]}]
}

# Average the insertion below a tree's multiplexer, the group's switch included, so that the groups of both
# trees are compared from the same point. In capture and shift, scan_clk reaches both multiplexers together,
# since the two root blocks sit side by side. Run 12 measured below each switch, and the switches' own spread
# then left the core groups 23 ps apart.
proc group_insertion {tree group pins} {
  set root [get_property [get_pins u_${tree}_clock_mux.pick/Y] arrival_max_rise]
  if {![string is double -strict $root]} { error "cts: no clock arrival at the $tree multiplexer" }
  return [expr {[mean_arrival $pins arrival_max_rise] - $root}]
}

# Print each group's mean and latest arrival, late at SS and early at FF
proc report_group_arrivals {tree label sinks} {
  foreach {property corner} {arrival_max_rise ss arrival_min_rise ff} {
    set line [format "cts: %s groups %s at %s, mean/latest arrival:" $tree $label $corner]
    dict for {group pins} $sinks {
      set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin $property}]]
      append line [format " %.1f/%.1f" [mean_arrival $pins $property] $latest]
    }
    puts "$line ps"
  }
}

# Put one buffer between a switch and its group root
proc insert_root_buffer {switch master name} {
  set block [ord::get_db_block]
  set output [$switch findITerm Y]
  set root [$output getNet]
  set net [odb::dbNet_create $block ${name}_in]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  lassign [$switch getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Put one clock buffer in front of a clock gate, at the gate
proc insert_gate_buffer {gate master name} {
  set block [ord::get_db_block]
  set clock [$gate findITerm CLK]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect [$clock getNet]
  $clock disconnect
  $clock connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# Take out the delay buffer next to a clock gate
proc remove_gate_buffer {gate} {
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![string match cts_gate_delay* [$buffer getName]]} { error "cts: [$gate getName] has no delay buffer to remove" }
  set input [[$buffer findITerm A] getNet]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $clock connect $input
}

# Delay the gated branches of the core trees to the group's ungated registers
# Given the nets, the builder does not balance a gate's tree against the rest. On run 22's routed block the
# output slot registers were clocked up to 69.4 ps ahead of the port registers' mean at SS, against the
# specification's port skew limit of 5% of the period. Buffers go in front of each gate's clock pin, at the
# gate: one in the first pass, which also takes the gate off the leaf's wire, then as many as a nominal step
# of 26 ps calls for, then as many as the second pass's measured step calls for, in or out. A BUFx4 step read
# 25.6 to 28.4 ps at SS on run 27's tree, and the 18 ps that it assumed left slot 4's input registers up to
# 39 ps late on the estimate and 85 ps late once routed.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_buffers 0
set delay_step 26.0
set removed_buffers 0
for {set group 0} {$group < 4} {incr group} {
  set switch [$block findInst u_core_shift_roots.u_switch$group.combine]
  set registers [clock_sinks [[$switch findITerm Y] getNet] gates]
  if {![llength $registers] || ![llength $gates]} { error "cts: core group $group has no ungated registers or no clock gates" }
  set gate_sinks {}
  foreach gate $gates {
    set pins [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $pins]} { dict set gate_sinks $gate $pins }
  }
  set added [dict map {gate pins} $gate_sinks { expr 0 }]
  set last {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set target [mean_arrival $registers arrival_max_rise]
    set inserted 0
    set behind {}
    dict for {gate pins} $gate_sinks {
      set mean [mean_arrival $pins arrival_max_rise]
      lappend behind [expr {$target - $mean}]
      set step $delay_step
      if {$pass == 3} {
        lassign [dict get $last $gate] previous count
        if {$count > 0} { set step [expr {min(30.0, max(10.0, ($mean - $previous) / $count))}] }
      }
      if {$pass == 1} {
        set count [expr {$target - $mean > 10.0 ? 1 : 0}]
      } else {
        set count [expr {max(0, int(round(($target - $mean) / $step)))}]
      }
      dict set last $gate [list $mean $count]

      # Take buffers out of a gate that the second pass left more than half a step late, keeping the first
      if {$pass == 3 && $mean - $target > $step / 2.0} {
        set surplus [expr {min([dict get $added $gate] - 1, int(round(($mean - $target) / $step)))}]
        for {set buffer 0} {$buffer < $surplus} {incr buffer} {
          remove_gate_buffer $gate
          dict incr added $gate -1
          incr removed_buffers
          incr inserted
        }
      }
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_gate_buffer $gate $delay_master cts_gate_delay$delay_buffers
        incr delay_buffers
        incr inserted
        dict incr added $gate
      }
    }
    puts [format "cts: core group %d gate pass %d, ungated mean %.1f ps at ss, gated means %.1f to %.1f ps behind, %d buffers added or removed" \
      $group $pass $target [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind] $inserted]
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
  }
  set target [mean_arrival $registers arrival_max_rise]
  set behind [lmap pins [dict values $gate_sinks] { expr {$target - [mean_arrival $pins arrival_max_rise]} }]
  puts [format "cts: core group %d, %d gates with %d buffers, gated means %.1f to %.1f ps behind the ungated %.1f ps at ss" \
    $group [dict size $gate_sinks] [tcl::mathop::+ {*}[dict values $added]] [tcl::mathfunc::min {*}$behind] \
    [tcl::mathfunc::max {*}$behind] $target]
}
puts "cts: [expr {$delay_buffers - $removed_buffers}] buffers in front of clock gates, $removed_buffers taken out again"

set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_sinks {}
set target 0.0
foreach tree {core ring} {
  set sinks {}
  for {set group 0} {$group < 4} {incr group} {
    set switch [$block findInst u_${tree}_shift_roots.u_switch$group.combine]
    set pins [clock_sinks [[$switch findITerm Y] getNet]]
    if {![llength $pins]} { error "cts: no registers below the $tree group $group root" }
    dict set sinks $group $pins
    set target [expr {max($target, [group_insertion $tree $group $pins])}]
  }
  dict set group_sinks $tree $sinks
  report_group_arrivals $tree "before balancing" $sinks
}
puts [format "cts: balancing every group to %.1f ps of insertion below its multiplexer at ss" $target]

# Balance the ring groups to the core groups too, because in shift both trees take the same edge
dict for {tree sinks} $group_sinks {
  # Add buffers to the faster groups, learning each group's step per buffer from the previous pass.
  # Every group more than 5 ps behind gets at least one buffer, which the trim below can tune. The first
  # buffer of a group teaches nothing, because it also takes the root wire off the switch's OR and so adds
  # as little as a third of a step.
  # Each pass legalizes the new buffers before measuring, because the blocks around the switches are full and
  # the moves of a chain's buffers added up to 30 ps at the ring.
  set added [dict create 0 0 1 0 2 0 3 0]
  set steps [dict create 0 25.0 1 25.0 2 25.0 3 25.0]
  set last_pass {}
  set means [dict map {group pins} $sinks { group_insertion $tree $group $pins }]
  set slowest $target
  for {set pass 1} {$pass <= 8} {incr pass} {
    set inserted 0
    dict for {group mean} $means {
      if {[dict exists $last_pass $group]} {
        lassign [dict get $last_pass $group] previous count before
        if {$before > 0 && $count > 0 && $mean > $previous} {
          dict set steps $group [expr {($mean - $previous) / $count}]
        }
      }
      set count [expr {int(round(($slowest - $mean) / [dict get $steps $group]))}]
      if {[dict get $added $group] == 0 && $slowest - $mean > 5.0} { set count 1 }
      if {[dict get $added $group] < 2 && $count > 1} { set count 1 }
      dict set last_pass $group [list $mean $count [dict get $added $group]]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        dict incr added $group
        insert_root_buffer [$block findInst u_${tree}_shift_roots.u_switch$group.combine] $balance_master \
          ${tree}_group_balance${group}_[dict get $added $group]
        incr inserted
      }
    }
    puts [format "cts: %s balancing pass %d, means %s ps against %.1f ps at ss, %d buffers added, %s in all" \
      $tree $pass [lmap mean [dict values $means] {format %.1f $mean}] $slowest $inserted [dict values $added]]
    if {$inserted == 0} break
    detailed_placement
    estimate_parasitics -placement
    set means [dict map {group pins} $sinks { group_insertion $tree $group $pins }]
  }
}

# Trim each balanced group by the drive of the buffer on its root, which is the first one put in
set trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
  foreach vt {R L SL} { lappend trim_masters [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt] }
}
dict for {tree sinks} $group_sinks {
  dict for {group pins} $sinks {
    set buffer [$block findInst ${tree}_group_balance${group}_1]
    if {$buffer eq "NULL"} continue
    set best ""
    foreach master $trim_masters {
      $buffer swapMaster $master
      set miss [expr {abs([group_insertion $tree $group $pins] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $master
        set best_miss $miss
      }
    }
    $buffer swapMaster $best
    puts [format "cts: %s group %d root buffer %s, %.1f ps from the target at ss" $tree $group [$best getName] $best_miss]
  }
}

# Legalize the trimmed buffers and report the groups again
detailed_placement
estimate_parasitics -placement
dict for {tree sinks} $group_sinks {
  report_group_arrivals $tree "after balancing" $sinks
}

# Read the constraints again on the built tree, so that port delays count from the mean register arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree at the slow corner
report_clock_skew -setup -scenes ss > $build/reports/cts_skew.rpt
report_clock_latency -scenes ss > $build/reports/cts_latency.rpt
foreach clock {clk ring_clk} {
  foreach corner {ss ff} {
    if {[catch {mean_clock_arrival $clock $corner} arrival]} {
      puts "cts: no mean arrival for $clock at $corner: $arrival"
    } else {
      puts [format "cts: %s mean arrival %.1f ps at %s" $clock $arrival $corner]
    }
  }
}
report_clock_skew -setup -scenes ss
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Keep the repair off the built trees. In a trial of run 26 the setup repair swapped the top of core group
# 2's gate tree to SLVT, which clocked every gate of that group about 50 ps early.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|cts_|core_group_balance|ring_group_balance|port_buffer_(clk|ring_clk|scan_clk))} [$inst getName]]
      || [string match ICG* [[$inst getMaster] getName]] || [regexp {^u_(core|ring)_(clock_mux|shift_roots)\.} [$inst getName]]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend tree_cells $inst
    }
  }
}
puts "cts: [llength $tree_cells] clock tree cells kept from the repair"

# Repair setup at both corners for a bounded number of moves. Past that the repair takes about 3 s a move
# and leaves the worst slack in the credit loop where it is, which needs a netlist or placement fix instead.
puts "cts: repairing setup"
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_pin_swap -repair_tns 0 \
  -max_iterations 20 -verbose

# Repair hold at both corners with scan_en free, so that the scan links are repaired too. The 5 ps
# margin on top of the 8 ps uncertainty covers the step from placement estimates to extracted wires.
puts "cts: repairing hold"
set before_hold {}
foreach inst [$block getInsts] { dict set before_hold [$inst getName] 1 }
unset_case_analysis [get_ports scan_en]

# Time scan_en for hold from the mean register arrival, as the capture constraints do. The functional
# constraints leave it unclocked, and run 10 then missed hold by up to 128 ps at SS from scan_en into late
# gated registers. Its setup is left out, because scan_en has the 10 ns scan period and not this one.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
repair_timing -hold -hold_margin 5 -verbose
set_case_analysis 0 [get_ports scan_en]

# Free the tree cells again for later stages
foreach inst $tree_cells { $inst setDoNotTouch 0 }

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Measure hold buffers against standard cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_summary [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 standard cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts "cts: $hold_summary"

# Report repaired timing at each corner
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $build/reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $build/reports/cts_hold_$corner.rpt
  puts "cts: worst slack at $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_clock_skew -setup -scenes ss >> $build/reports/cts_skew.rpt
report_clock_skew -hold -scenes ff >> $build/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
set summary [open $build/reports/cts_summary.rpt w]
puts $summary $hold_summary
close $summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 4_1_cts
