# Pins by interface

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set slice [expr {([$core xMax] - [$core xMin]) / double($dbu) / 9.0}]

# Spread pins evenly over one stretch of an edge, each on a track of its layer.
# North and south pins use M5 (48 nm pitch), west pins M4 (48 nm pitch); both tracks start at 12 nm.
proc spread_pins {names edge from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} { error "no pins for $edge $from-$to" }
  set step [expr {($to - $from) / double($count)}]
  if {$step < 0.096} { error "$count pins do not fit $edge $from-$to" }
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# Names of a bus's bits from low to high, found by query
proc bus_bits {pattern {low 0} {count 0}} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> bit
    lappend bits [list $bit $name]
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lassign $pair bit name
    if {$count == 0 || ($bit >= $low && $bit < $low + $count)} { lappend names $name }
  }
  return $names
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# Rename and dispatch data enter and leave through the three middle slices, slot 0 westmost. Both crossbars then
# turn in the middle of the strip, so each cut carries only the banks beyond it (review finding R4).
set middle [list [expr {$core_left + 3 * $slice}] [expr {$core_left + 6 * $slice}]]

# Place rename slots 0 to 3, the core clock, reset and rename controls, then slots 4 to 7
set north [bus_bits ren_uop* 0 256]
lappend north {*}[ports {clk scan_clk rst_n ren_valid ren_tid* ren_count* ren_ready*}]
lappend north {*}[bus_bits ren_uop* 256 256]
spread_pins $north north {*}$middle

# Place dispatch slots 0 to 3, the dispatch thread and credit returns, then slots 4 to 7
set south {}
for {set slot 0} {$slot < 8} {incr slot} {
  if {$slot == 4} { lappend south {*}[ports {dsp_tid* crd_*}] }
  lappend south {*}[bus_bits dsp_uop* [expr {64 * $slot}] 64] {*}[bus_bits dsp_valid* $slot 1]
}
spread_pins $south south {*}$middle

# Place ring and test ports along the west edge. scan_clk is on the north edge beside clk, because both clock
# multiplexers sit there and the four shift edges must leave them together.
set west [lsearch -all -inline -exact -not [ports {ring_* scan_* test_mode}] scan_clk]
spread_pins $west west 1.0 [expr {$die_height - 1.0}]

# Fail on any port left unplaced
set missing {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "unplaced ports: [lrange $missing 0 20]" }

save_stage 2_2_pins
