# Scan test protocol writer

set failures 0

# Stop on a fault of the design or of the inputs
proc report_fault {message} {
  global failures
  incr failures
  puts "write-stil: FAIL $message"
}
proc give_up {message} {
  puts "write-stil: ERROR $message"
  exit 2
}

# Read the routed database
read_db $::env(STIL_DB)
set block [ord::get_db_block]
puts "write-stil: read $::env(STIL_DB), [llength [$block getInsts]] instances"

# Take the scan_clk period from the design description
set description [open $::env(PROJECT_DIR)/design.json]
set text [read $description]
close $description
if {![regexp {"port":\s*"scan_clk",\s*"period_ns":\s*([0-9.]+)} $text -> period_ns]} {
  give_up "no scan_clk period in design.json"
}
set period [expr {round($period_ns * 1000)}]
set rise [expr {$period / 2}]

# Read each group's earliest and latest edge at the flip-flops from the shift-edge logs of both corners
set edges {}
foreach log $::env(STIL_EDGES) {
  set file [open $log]
  set lines [split [read $file] \n]
  close $file
  set corner ""
  foreach line $lines {
    if {[regexp {^Rising edges at the flip-flops at (SS|FF),} $line -> corner]} continue
    if {$corner ne "" && [regexp {^(\d)\s+all\s+\d+\s+([0-9.]+)\s+([0-9.]+)$} $line -> group earliest latest]} {
      dict set edges $corner $group [list $earliest $latest]
    }
  }
  if {$corner eq "" || ![regexp -line "^PASS shift_edges $corner:" [join $lines \n]]} {
    give_up "$log holds no passing shift-edge check"
  }
}
foreach corner {SS FF} {
  for {set group 0} {$group < 4} {incr group} {
    if {![dict exists $edges $corner $group]} { give_up "no $corner edges of group $group in $::env(STIL_EDGES)" }
  }
}

# Place each group's scan_in change and scan_out strobe in the period, where scan_clk rises at its middle.
# The shift constraints give the scan ports 5 ns from their group's mean edge. A group's inputs change after
# its latest edge of the period before and at most 5 ns after its earliest one. Its outputs are strobed 5 ns
# after that latest edge and before its earliest edge in this period. The window is the intersection of both
# corners, so one table serves either, and each event lies at its middle.
set budget 5000
set timing {}
for {set group 0} {$group < 4} {incr group} {
  set drive_low 0.0
  set drive_high $period
  set strobe_low 0.0
  set strobe_high $period
  foreach corner {SS FF} {
    lassign [dict get $edges $corner $group] earliest latest
    set drive_low [expr {max($drive_low, $rise + $latest - $period)}]
    set drive_high [expr {min($drive_high, $rise + $earliest - $period + $budget)}]
    set strobe_low [expr {max($strobe_low, $rise + $latest - $period + $budget)}]
    set strobe_high [expr {min($strobe_high, $rise + $earliest)}]
  }
  set events {}
  foreach {low high kind} [list $drive_low $drive_high drive $strobe_low $strobe_high strobe] {
    if {$high <= $low} { give_up "group $group has no $kind window at both corners" }
    set time [expr {100 * round(($low + $high) / 200.0)}]
    if {$time < $low || $time > $high} { set time [expr {round(($low + $high) / 2.0)}] }
    lappend events $time
    puts [format "write-stil: group %d %s window %.1f to %.1f ps, event at %d ps" $group $kind $low $high $time]
  }
  dict set timing $group $events
}

# Trace the chains in the routed database
set prefix write-stil
source $::env(PROJECT_DIR)/scripts/scan_trace.tcl
if {$failures > 0} { give_up "$failures faults in the chains, so no protocol is written" }

# Sort the ports
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] } else { lappend outputs [$bterm getName] }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set scan_inputs [lmap chain [lsort -integer [dict keys $chains]] {string cat "scan_in\[$chain\]"}]
set scan_outputs [lmap chain [lsort -integer [dict keys $chains]] {string cat "scan_out\[$chain\]"}]
set held [lsearch -all -inline -not -regexp $inputs {^(scan_clk|scan_in\[\d+\])$}]
set observed [lsearch -all -inline -not -regexp $outputs {^scan_out\[\d+\]$}]

# Hold the other inputs as the shift constraints do: test_mode, scan_en and the resets high, the rest low
set held_values [join [lmap name $held {expr {$name in {test_mode scan_en rst_n ring_rst_n} ? 1 : 0}}] ""]

# Write the header, signals and groups
proc quoted {names} { return [join [lmap name $names {string cat \" $name \"}] " + "] }
set file [open $::env(STIL_OUT).new w]
puts $file "STIL 1.0;\n"
puts $file "UserKeywords ShiftGroup;\n"
puts $file "Header {"
puts $file "  Title \"raq scan shift protocol\";"
puts $file "  Ann {* Written by scripts/write_stil.tcl from the routed database [file tail $::env(STIL_DB)] *}"
puts $file "  Ann {* A \"!\" before a scan cell marks data inverted between the cell before it (or scan_in) and that cell *}"
puts $file "}\n"
puts $file "Signals {"
foreach name $inputs {
  puts $file [format "  \"%s\" In%s" $name [expr {$name in $scan_inputs ? " { ScanIn; }" : ";"}]]
}
foreach name $outputs {
  puts $file [format "  \"%s\" Out%s" $name [expr {$name in $scan_outputs ? " { ScanOut; }" : ";"}]]
}
puts $file "}\n"
puts $file "SignalGroups {"
puts $file "  \"_si\" = '[quoted $scan_inputs]';"
puts $file "  \"_so\" = '[quoted $scan_outputs]';"
puts $file "  \"_held\" = '[quoted $held]';"
puts $file "  \"_observed\" = '[quoted $observed]';"
puts $file "}\n"

# Write the shift timing, with each group's measured edges
proc ns {ps} { return [format %gns [expr {$ps / 1000.0}]] }
puts $file "Timing {"
puts $file "  WaveformTable \"_shift_\" {"
puts $file "    Period '[ns $period]';"
for {set group 0} {$group < 4} {incr group} {
  lassign [dict get $edges SS $group] ss_early ss_late
  lassign [dict get $edges FF $group] ff_early ff_late
  puts $file [format "    Ann {* shift group %d edge after the scan_clk rise: SS %.1f to %.1f ps, FF %.1f to %.1f ps *}" \
    $group $ss_early $ss_late $ff_early $ff_late]
}
puts $file "    Waveforms {"
puts $file "      \"scan_clk\" { 0 { '0ns' D; } P { '0ns' D; '[ns $rise]' U; } }"
puts $file "      \"_held\" { 01 { '0ns' D/U; } }"
puts $file "      \"_observed\" { X { '0ns' X; } }"
for {set chain 0} {$chain < [dict size $chains]} {incr chain} {
  lassign [dict get $timing [expr {$chain / 4}]] drive strobe
  puts $file "      \"scan_in\[$chain\]\" { 01 { '[ns $drive]' D/U; } }"
  puts $file "      \"scan_out\[$chain\]\" { LHX { '0ns' X; '[ns $strobe]' L/H/X; } }"
}
puts $file "    }"
puts $file "  }"
puts $file "}\n"

# Write the chains, from scan_in to scan_out
puts $file "ScanStructures {"
dict for {chain entry} $chains {
  lassign $entry length parity members parities
  puts $file "  ScanChain \"chain$chain\" {"
  puts $file "    ShiftGroup [expr {$chain / 4}];"
  puts $file "    ScanLength $length;"
  puts $file "    ScanIn \"scan_in\[$chain\]\";"
  puts $file "    ScanOut \"scan_out\[$chain\]\";"
  puts $file "    ScanInversion $parity;"
  puts $file "    ScanMasterClock \"scan_clk\";"
  puts $file "    ScanCells"
  set before 0
  foreach flop $members inversion $parities {
    set mark [expr {$inversion != $before ? "! " : ""}]
    puts $file "      $mark\"[string map {\\ {}} [$flop getName]]\""
    set before $inversion
  }
  puts $file "    ;"
  puts $file "  }"
}
puts $file "}\n"

# Write the setup and shift procedures
set idle_so [string repeat X [llength $scan_outputs]]
puts $file "Procedures {"
puts $file "  \"load_unload\" {"
puts $file "    W \"_shift_\";"
puts $file "    V { \"_held\" = $held_values; \"scan_clk\" = 0; \"_si\" = [string repeat 0 [llength $scan_inputs]]; \"_so\" = $idle_so; }"
puts $file "    Shift { V { \"_si\" = #; \"_so\" = #; \"scan_clk\" = P; } }"
puts $file "  }"
puts $file "}\n"
puts $file "MacroDefs {"
puts $file "  \"test_setup\" {"
puts $file "    W \"_shift_\";"
puts $file "    V { \"_held\" = $held_values; \"scan_clk\" = 0; \"_si\" = [string repeat 0 [llength $scan_inputs]]; \"_so\" = $idle_so; }"
puts $file "  }"
puts $file "}"
close $file

# Read the protocol back as the shift simulation does, and keep it only if it reads
source $::env(PROJECT_DIR)/scripts/stil_read.tcl
if {[catch {read_stil $::env(STIL_OUT).new} protocol]} { give_up "the written protocol does not read back: $protocol" }
file rename -force $::env(STIL_OUT).new $::env(STIL_OUT)
puts "write-stil: wrote $::env(STIL_OUT) and read back its [dict size [dict get $protocol chains]] chains"
