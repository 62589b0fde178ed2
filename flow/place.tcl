# Scan stitch and placement repair

source $::env(PROJECT_DIR)/flow/load.tcl

load_stage $::env(BUILD_DIR)/3_2_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Gather each tree's root cells beside the clock ports
# The mux, switches and delay lines are fixed as one block before the stitch and repair. Left to the placer and
# the repair, a switch's gates drifted apart and were buffered, which gave each group root its own delay (run 09).
# The ring tree's block sits east of the core tree's, beside scan_clk, so that scan_clk reaches both multiplexers
# together and the eight shift edges leave from one place.
# This is done after global placement, not before it, so that the database that CI places is unchanged. The
# legalizer then moves the cells around each block by a few microns at most.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin $dbu
set root_cells {}
set next_left ""
foreach {tree port} {core clk ring scan_clk} {
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_${tree}_(clock_mux|shift_roots)\\." [$inst getName]]} {
      lappend cells [list [$inst getName] $inst]
      incr width [[$inst getMaster] getWidth]
    }
  }
  set switch [$block findInst u_${tree}_shift_roots.u_switch3.combine]
  if {$switch eq "NULL" || [$block findInst u_${tree}_clock_mux.pick] eq "NULL"} {
    error "clock roots: no $tree mux or switches among [llength $cells] cells"
  }

  # Lay the cells out in rows of a square block centred on the port, kept inside the core
  set side [expr {int(sqrt(double($width) * $row_height))}]
  set rows [expr {int(ceil(double($width) / $side))}]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set left [expr {([$pin xMin] + [$pin xMax]) / 2 - $side / 2}]
  if {$next_left ne "" && $left < $next_left} { set left $next_left }
  set left [expr {max([$core xMin] + $margin, min($left, [$core xMax] - $margin - $side))}]
  set next_left [expr {$left + $side + $margin}]
  set bottom [expr {([$pin yMin] + [$pin yMax]) / 2 - $rows * $row_height / 2}]
  set bottom [expr {max([$core yMin] + $margin, min($bottom, [$core yMax] - $margin - $rows * $row_height))}]
  set x $left
  set y $bottom
  foreach cell [lsort -dictionary -index 0 $cells] {
    set inst [lindex $cell 1]
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $left + $side} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
    lappend root_cells $inst
  }
  dict set root_trees $tree [lmap cell $cells {lindex $cell 1}]
}

# Legalize around the blocks, then fix them
detailed_placement
foreach inst $root_cells { $inst setPlacementStatus FIRM }
dict for {tree cells} $root_trees {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  puts [format "clock roots: %d %s cells fixed in %.2f x %.2f um at (%.2f, %.2f)" [llength $cells] $tree \
    [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}] \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]]
}

# Keep the repair off the nets inside the blocks
set internal 0
foreach inst $root_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
    set inside 1
    foreach other [$net getITerms] {
      if {[lsearch -exact $root_cells [$other getInst]] < 0} { set inside 0 }
    }
    if {$inside && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr internal
    }
  }
}
puts "clock roots: $internal nets inside the blocks kept from repair"

# Stitch the scan chains by location on the legalized global placement
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# Buffer every port at its pin
# buffer_ports leaves out the clocks and the inputs under case analysis, so those get a buffer of their own.
# Without one, 176 inputs met logic straight from the pin in run 10.
buffer_ports -inputs -outputs
foreach port {clk ring_clk scan_clk scan_en test_mode} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location $location -buffer_name port_buffer_$port
}

# Buffer long and high-fanout nets, scan links included, then legalize again and mirror for wire length.
# Free scan_en and test_mode meanwhile, because the repair leaves a net under case analysis alone. scan_en
# reaches every flip-flop, and test_mode runs from the west edge to both root multiplexers (565 ps of slew
# there in run 13).
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Aim 40 ps past the ideal clock, which the clock tree's skew and its derated wires take back (run 06)
repair_timing -setup -setup_margin 40 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_pin_swap
detailed_placement

# Return every chain flip-flop that the repair pushed more than 1 um out of its group's slices to the middle of
# its nearest slice, and legalize again. Slices beside the macros are only 2 um wide, and in run 35 one
# flip-flop ended 4 um past such a slice after the repair.
set slice_edges [[odb::dbStringProperty_find $block scan_slice_edges_um] getValue]
set returned 0
dict for {chain links} $chain_links {
  set group [expr {$chain / 4}]
  foreach flop $links {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best ""
    set distance 1e9
    for {set index $group} {$index < [llength $slice_edges] - 1} {incr index 4} {
      set left [lindex $slice_edges $index]
      set right [lindex $slice_edges [expr {$index + 1}]]
      set outside [expr {max(0.0, $left - $x, $x - $right)}]
      if {$outside < $distance} {
        set distance $outside
        set best [expr {($left + $right) / 2.0}]
      }
    }
    if {$distance > 1.0} {
      set width [expr {[$box xMax] - [$box xMin]}]
      $flop setLocation [expr {round($best * $dbu - $width / 2.0)}] [$box yMin]
      incr returned
    }
  }
}
puts "scan slices: $returned chain flip-flops returned to their group's slices"
if {$returned > 0} {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Report placed timing at the slow corner
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Stop on an unconstrained endpoint or an unconnected supply, keeping the database for a look
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops]} {
  save_stage 3_2_place_failed
  error "placed design has unconstrained or unclocked timing"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_2_place
