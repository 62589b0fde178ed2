# Starting utilization

# Read the scan-swapped floorplan by default, before placement adds any buffer
set odb [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : "$::env(BUILD_DIR)/3_1_scan.odb"}]
puts "reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cells and macros, leaving out taps, fill and decaps, which carry no logic
set cells 0.0
set macros 0.0
set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "cells: %d, %.1f um2" $count $cells]
puts [format "macros: %.1f um2" $macros]
puts [format "core: %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "slvt_share_pct: %.1f" [expr {100.0 * $slvt / max($count, 1)}]]
puts [format "starting_utilization_pct: %.2f" $utilization]
