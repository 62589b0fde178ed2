# Test protocol bad cases

# Deliberate faults for the protocol check: never hand such a copy over.
#   swap       cells 10 and 11 of chain 9 trade names, their inversion marks staying in place
#   inversion  chain 3's ScanInversion is flipped
#   truncate   the ScanStructures block and all after it are cut off
# Usage: tclsh tests/cases/stil_bad.tcl CASE GOOD.stil BAD.stil

lassign $argv fault source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# Find the first line of a chain's block
proc chain_start {lines chain} {
  set index [lsearch -exact $lines "  ScanChain \"chain$chain\" \{"]
  if {$index < 0} { error "no chain $chain in the protocol" }
  return $index
}

switch -- $fault {
  swap {
    set cells [expr {[lsearch -start [chain_start $lines 9] -exact $lines "    ScanCells"] + 1}]
    set first [expr {$cells + 9}]
    set second [expr {$cells + 10}]
    regexp {^(\s*!?\s*)(".*")$} [lindex $lines $first] -> first_mark first_name
    regexp {^(\s*!?\s*)(".*")$} [lindex $lines $second] -> second_mark second_name
    lset lines $first $first_mark$second_name
    lset lines $second $second_mark$first_name
    puts "stil bad case: chain 9 cells 10 and 11 swapped ($first_name, $second_name)"
  }
  inversion {
    set index [lsearch -start [chain_start $lines 3] -regexp $lines {^\s*ScanInversion [01];$}]
    regexp {([01])} [lindex $lines $index] -> value
    lset lines $index "    ScanInversion [expr {1 - $value}];"
    puts "stil bad case: chain 3 ScanInversion flipped from $value"
  }
  truncate {
    set lines [lrange $lines 0 [expr {[lsearch -exact $lines "ScanStructures \{"] - 1}]]
    puts "stil bad case: cut before ScanStructures, [llength $lines] lines kept"
  }
  default {
    puts "stil bad case: unknown case $fault"
    exit 2
  }
}

set file [open $target w]
puts -nonewline $file [join $lines \n]
close $file
