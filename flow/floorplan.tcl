# Floorplan and macro row

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage $::env(BUILD_DIR)/orfs/results/asap7/raq/base/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell area, counting each flip-flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQNx(\d)} $name {SDFHx\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "cells %.0f um2 after scan, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 8} {
  error "expected eight register file macros, found [llength $macros]"
}

# Keep the outline frozen with the RTL: 6,629 sites by 266 rows, the 5:1 core that 52% starting utilization
# gave the frozen netlist. A later RTL change moves the utilization, not the die.
set row 0.27
set site 0.054
set width [expr {6629 * $site}]
set height [expr {266 * $row}]
puts [format "core %.3f x %.3f um, starting utilization %.2f%%" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

# Leave four rows and twenty sites between die and core for pins
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Order the macros by the bank number in their instance names
set banks {}
foreach inst $macros {
  if {![regexp {(?i)bank\D{0,8}(\d)} [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "bank numbers [dict keys $banks] are not 0 to 7"
}

# Place each bank in its slice, pin edge towards the centre slice, logic room on the pin side.
# Banks 0 to 3 are mirrored so that their pins face east.
set slice [expr {$width / 9.0}]
set macro_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]
set outer [expr {($slice - $macro_width) / 3.0}]
# Put macro pins on M4 tracks, which lie on a 48 nm grid
set y [expr {round(($margin + ($height - $macro_height) / 2.0) / 0.048) * 0.048}]
dict for {bank inst} $banks {
  if {$bank < 4} {
    set left [expr {$margin + $bank * $slice + $outer}]
    set orientation MY
  } else {
    set left [expr {$margin + ($bank + 2) * $slice - $outer - $macro_width}]
    set orientation R0
  }
  set x [expr {round($left / $site) * $site}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "bank %d %s at %.3f %.3f %s" $bank [$inst getName] $x $y $orientation]
}

# Keep standard cells 1 um clear of every macro
cut_rows -halo_width_x 1.0 -halo_width_y 1.0

save_stage 2_1_floorplan
