# Floorplan and scan check

set project $::env(PROJECT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Load the placed design, or a DEF case with the kit's LEF views
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL input: set CHECK_ODB to a placed database or DEF"
  exit 1
}
set design $::env(CHECK_ODB)
puts "checking $design"
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set slice [expr {$core_width / 9.0}]

# Sum cells and macros of one block, leaving out taps
proc utilization {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * [$core dy] / ($dbu * $dbu))}]
}

# Check the starting utilization before placement, 52% within one point
set start $design
if {[info exists ::env(CHECK_START)]} { set start $::env(CHECK_START) }
if {$start eq $design} {
  set start_block $block
} elseif {[file exists $start]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start
  set start_block [[$start_db getChip] getBlock]
} else {
  set start_block ""
}
if {$start_block eq ""} {
  result 0 utilization "no database before placement at $start"
} else {
  set percent [utilization $start_block]
  result [expr {abs($percent - 52.0) <= 1.0}] utilization [format "starting %.2f%%, target 52%%" $percent]
}
set placed [utilization $block]
result [expr {$placed >= 51.0 && $placed <= 70.0}] placed_utilization [format "%.2f%% after placement, allowed 51 to 70%%" $placed]

# Check the 5:1 strip
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 5.0) <= 0.1}] outline [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# Check the macro row: bank b in its slice, banks 0 to 3 mirrored, centre slice empty, row across the middle
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result [expr {[llength $macros] == 8}] macro_count "[llength $macros] macros, 8 expected"
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(?i)bank\D{0,8}(\d)} $name -> bank]} {
    result 0 macro_name "$name carries no bank number"
    continue
  }
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set index [expr {int(($centre_x - $core_left) / $slice)}]
  set wanted_slice [expr {$bank < 4 ? $bank : $bank + 1}]
  set wanted_orientation [expr {$bank < 4 ? "MY" : "R0"}]
  set orientation [$inst getOrient]
  result [expr {$orientation eq $wanted_orientation}] macro_orientation "bank $bank $orientation, $wanted_orientation expected"
  result [expr {$index == $wanted_slice}] macro_slice "bank $bank in slice $index, slice $wanted_slice expected"
  result [expr {abs($centre_y - $middle) <= 1.0}] macro_row [format "bank %d centre %.2f um, core middle %.2f um" $bank $centre_y $middle]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] macro_fixed "bank $bank [$inst getPlacementStatus]"
}

# Check the 1 um keep-out around every macro, for rows and standard cells alike
set halo [expr {round(1.0 * $dbu) - 1}]
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $halo}]
  set ylo [expr {[$box yMin] - $halo}]
  set xhi [expr {[$box xMax] + $halo}]
  set yhi [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} { incr intrusions }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $xlo && [$area xMin] < $xhi && [$area yMax] > $ylo && [$area yMin] < $yhi} { incr intrusions }
  }
}
result [expr {$intrusions == 0}] keepout "$intrusions cells or rows within 1 um of a macro"

# Check pin sides: north rename and both core clocks, south dispatch and credits, west ring and test
proc edge_of {bterm} {
  global die
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { return none }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set wrong {}
set layers {}
set slot_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    clk - scan_clk - rst_n - ren_* { set wanted north }
    dsp_* - crd_* { set wanted south }
    ring_* - scan_* - test_mode { set wanted west }
    default { set wanted unknown }
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} { lappend wrong "$name on $edge, $wanted expected" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }

  # Rename and dispatch slots in the three middle slices, slot 0 westmost; other north and south pins in the centre slice
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} continue
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {int(($x - $core_left) / $slice)}]
  if {[regexp {^(ren_uop|dsp_uop)\[(\d+)\]$} $name -> bus bit]} {
    set slot [expr {$bit / 64}]
    dict lappend slot_x $bus,$slot $x
    if {$index < 3 || $index > 5} { lappend wrong "$name in slice $index, 3 to 5 expected" }
  } elseif {[regexp {^dsp_valid\[(\d+)\]$} $name -> slot]} {
    dict lappend slot_x dsp_uop,$slot $x
    if {$index < 3 || $index > 5} { lappend wrong "$name in slice $index, 3 to 5 expected" }
  } elseif {$wanted in {north south}} {
    if {$index != 4} { lappend wrong "$name in slice $index, 4 expected" }
  }
}

# Check that the slots follow each other from west to east on both edges
foreach bus {ren_uop dsp_uop} {
  for {set slot 1} {$slot < 8} {incr slot} {
    if {![dict exists $slot_x $bus,$slot] || ![dict exists $slot_x $bus,[expr {$slot - 1}]]} {
      lappend wrong "$bus slot $slot or [expr {$slot - 1}] has no pins"
      continue
    }
    set west_end [tcl::mathfunc::min {*}[dict get $slot_x $bus,$slot]]
    set east_end [tcl::mathfunc::max {*}[dict get $slot_x $bus,[expr {$slot - 1}]]]
    if {$west_end < $east_end} { lappend wrong "$bus slot $slot starts west of slot [expr {$slot - 1}]" }
  }
}
result [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] misplaced [lrange $wrong 0 5]"
set pin_layers [lsort [dict keys $layers]]
result [expr {[llength [lsearch -all -inline -regexp $pin_layers {^M[89]$}]] == 0}] pin_layers "signal pins on $pin_layers"

# Check routing layers: signals on M1 to M7, M8 and M9 carry supplies only
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] in {M8 M9}} { incr high_signal }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] in {M8 M9}} { incr high_signal }
    }
  }
}
result [expr {$high_signal == 0}] signal_layers "$high_signal signal guides or special wires on M8, M9"
foreach name {M8 M9} {
  set straps 0
  set layer [$tech findLayer $name]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} { incr straps }
      }
    }
  }
  result [expr {$straps > 0}] supply_$name "$straps supply straps"
}

# Check the flow's own layer and utilization settings
proc script_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set groute [script_text $project/flow/groute.tcl]
set ok [regexp {set_routing_layers -signal M\d-M(\d) -clock M\d-M(\d)} $groute -> signal clock]
result [expr {$ok && $signal <= 7 && $clock <= 7}] flow_layers "global route stops at M[expr {$ok ? max($signal, $clock) : {?}}]"
set floorplan [script_text $project/flow/floorplan.tcl]
set ok [expr {[regexp {set width \[expr \{(\d+) \* \$site\}\]} $floorplan -> sites] &&
  [regexp {set height \[expr \{(\d+) \* \$row\}\]} $floorplan -> rows]}]
result [expr {$ok && $sites == 6629 && $rows == 266}] flow_outline \
  "floorplan core [expr {$ok ? "$sites sites by $rows rows" : {?}}], 6629 by 266 frozen"

# Check scan: every flip-flop is a scan flip-flop
set plain 0
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDF* $master]} { lappend scan $inst }
}
result [expr {$plain == 0 && [llength $scan] > 0}] scan_cells "[llength $scan] scan flip-flops, $plain without scan"

# Nets reached from one net through buffers and inverters
proc through_buffers {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} { lappend found [$output getNet] }
      }
    }
  }
  return $found
}

# Name the cell at the root of a flip-flop's clock, following clock buffers, inverters and clock gates back
proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set hop 0} {$hop < 100} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "no clock net" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "undriven net [$net getName]" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
  return "a loop of clock buffers"
}

# Measure from a cell's centre to a port pin's centre
proc port_distance {block inst name} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell [$inst getBBox]
  set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set across [expr {abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
  set along [expr {abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
  return [expr {($across + $along) / $dbu}]
}

# Check chains once stitched: 16 chains, chain c in group c/4 and on that group's clock root, lengths within 1%,
# ends near their ports, slices of 12.5 um at most in group i mod 4
set stitched 0
foreach inst $scan {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set property [odb::dbStringProperty_find $block scan_slice_edges_um]
if {$stitched == 0} {
  puts "NOTE chains: not stitched yet, chain rules not judged"
} else {
  set edges {}
  if {$property eq "NULL"} {
    result 0 chain_slices "chains stitched but no slice edges recorded"
  } else {
    set edges [$property getValue]
    set widest 0.0
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set widest [expr {max($widest, [lindex $edges $index] - [lindex $edges [expr {$index - 1}]])}]
    }
    result [expr {$widest <= 12.5 && ([llength $edges] - 1) % 4 == 0}] chain_slices [format "%d slices, widest %.2f um" [expr {[llength $edges] - 1}] $widest]
  }

  # Trace each chain from its scan input through any repair buffers.
  # A flip-flop may lie up to 2 um past its slice edge, for legalization after stitching.
  # Allow a chain's ends 75 um from their ports. A group's nearest ring register can lie 50 um away, and an
  # end 377 um away missed the port budget in func by 16 ps (run 22).
  set end_limit 75.0
  set far_ends {}
  set farthest 0.0
  set lengths {}
  set misplaced 0
  set off_root {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set group [expr {$chain / 4}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set seen {}
    set ended 0
    while {$net ne "NULL"} {
      set nets [through_buffers $net]
      set next "NULL"
      foreach hop $nets {
        foreach port [$hop getBTerms] {
          if {[$port getName] eq "scan_out\[$chain\]"} { set ended 1 }
        }
        foreach iterm [$hop getITerms] {
          if {[[$iterm getMTerm] getName] ne "SI" || [$iterm getNet] ne $hop} continue
          set flop [$iterm getInst]
          if {[dict exists $seen [$flop getName]]} continue
          dict set seen [$flop getName] 1
          incr length
          if {$length == 1} { set first_flop $flop }
          set last_flop $flop
          set box [$flop getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set inside 0
          for {set index $group} {$index < [llength $edges] - 1} {incr index 4} {
            if {$x >= [lindex $edges $index] - 2.0 && $x <= [lindex $edges [expr {$index + 1}]] + 2.0} { set inside 1 }
          }
          if {!$inside} { incr misplaced }

          # Require the switch of the chain's group, on the core or the ring tree
          set root [clock_root $flop]
          if {![regexp "^u_(core|ring)_shift_roots\\.u_switch$group\\.combine\$" $root]} {
            lappend off_root "[$flop getName] of chain $chain on $root"
          }
          set next [[$flop findITerm QN] getNet]
        }
      }
      if {$next ne "NULL"} { set ended 0 }
      set net $next
    }
    if {$length > 0} {
      foreach {flop port} [list $first_flop "scan_in\[$chain\]" $last_flop "scan_out\[$chain\]"] {
        set distance [port_distance $block $flop $port]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $end_limit} { lappend far_ends [format "%s %.1f um from %s" [$flop getName] $distance $port] }
      }
    }
    result [expr {$length > 0 && $ended}] chain_end "chain $chain, $length flip-flops, ends on scan_out\[$chain\]: [expr {$ended ? {yes} : {no}}]"
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {[tcl::mathop::+ {*}$lengths] == [llength $scan]}] chain_cover "chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan] scan flip-flops"
  result [expr {$longest > 0 && ($longest - $shortest) <= 0.01 * $longest}] chain_lengths "lengths $shortest to $longest"
  result [expr {[llength $far_ends] == 0}] chain_ends [format "%d chain ends over %.0f um from their ports, farthest %.1f um %s" \
    [llength $far_ends] $end_limit $farthest [lrange $far_ends 0 2]]
  result [expr {[llength $off_root] == 0}] chain_clocks "[llength $off_root] flip-flops off their group's clock root [lrange $off_root 0 2]"
  if {[llength $edges]} {
    result [expr {$misplaced == 0}] chain_groups "$misplaced flip-flops outside their group's slices"
  }
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
