# Run 37: count the global route's guides on M6 and M7 per routing cell, clock nets apart from the rest, to see
# which nets brought the overflow on those layers. A guide is counted once in every routing cell it covers.
# These are guide counts, not the router's own capacities or overflow.
# Outside the build and CI. Run as:
#   GUIDES_ODB=build/raq/5_1_groute.odb openroad -no_init -no_splash -exit -threads 1 runs/37-clock-guides.tcl

read_db $env(GUIDES_ODB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set edges_x [$grid getGridX]
set edges_y [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]

# Index of the routing cell that holds a coordinate
proc cell_index {edges value} {
  return [lsearch -sorted -integer -bisect $edges $value]
}

set clock_nets 0
array set count {}
array set tree {}
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  incr clock_nets $clock
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M6 M7}} continue
    set box [$guide getBox]
    set x0 [cell_index $edges_x [$box xMin]]
    set x1 [cell_index $edges_x [expr {[$box xMax] - 1}]]
    set y0 [cell_index $edges_y [$box yMin]]
    set y1 [cell_index $edges_y [expr {[$box yMax] - 1}]]
    set kind [expr {$clock ? "clock" : "other"}]
    if {$clock} {
      # The tree builder names its nets clknet_<level>_..._<root net>
      regsub {^clknet_([0-9]+_)+} [$net getName] {} root
      set cells [expr {($x1 - $x0 + 1) * ($y1 - $y0 + 1)}]
      if {[info exists tree($root)]} { incr tree($root) $cells } else { set tree($root) $cells }
    }
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        set key $layer,$kind,$x,$y
        if {[info exists count($key)]} { incr count($key) } else { set count($key) 1 }
      }
    }
  }
}
if {![array size count]} {
  puts "FAIL no guides on M6 or M7 in $env(GUIDES_ODB)"
  exit 1
}

# Totals by layer and kind, in guide-cells
puts "clock nets: $clock_nets"
foreach layer {M6 M7} {
  foreach kind {clock other} {
    set total 0
    foreach key [array names count $layer,$kind,*] { incr total $count($key) }
    puts [format "%s %-5s guide-cells %8d" $layer $kind $total]
  }
}

# Clock guide-cells on M6 and M7 by the root net that the tree builder named its nets after, largest first
set roots {}
foreach root [array names tree] { lappend roots [list $root $tree($root)] }
puts "clock guide-cells on M6 and M7 by tree root, largest 12:"
foreach entry [lrange [lsort -integer -decreasing -index 1 $roots] 0 11] {
  puts [format "  %-48s %6d" [lindex $entry 0] [lindex $entry 1]]
}

# Routing cells with eight or more clock guides on M6, by 10 um square, densest first
set cell_um [expr {([lindex $edges_x 1] - [lindex $edges_x 0]) / double($dbu)}]
puts [format "routing cell %.2f um" $cell_um]
array set dense {}
foreach key [array names count M6,clock,*] {
  if {$count($key) < 8} continue
  lassign [split $key ,] layer kind x y
  set square "[expr {int([lindex $edges_x $x] / double($dbu) / 10) * 10}] [expr {int([lindex $edges_y $y] / double($dbu) / 10) * 10}]"
  if {[info exists dense($square)]} { incr dense($square) } else { set dense($square) 1 }
}
set squares {}
foreach square [array names dense] { lappend squares [list $square $dense($square)] }
set total_dense 0
foreach entry $squares { incr total_dense [lindex $entry 1] }
puts "M6 routing cells with 8 or more clock guides: $total_dense, densest 10 um squares (x y of the lower left corner, um):"
foreach entry [lrange [lsort -integer -decreasing -index 1 $squares] 0 9] {
  puts [format "  %-10s %4d" [lindex $entry 0] [lindex $entry 1]]
}
