# Scan chain trace

# Reach the nets behind buffers and inverters, with the number of inversions on the way
proc fan_through {net parity} {
  set found [list [list $net $parity]]
  set seen [list [$net getId]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] hop hop_parity
    foreach iterm [$hop getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getId] in $seen} continue
        lappend seen [[$output getNet] getId]
        lappend found [list [$output getNet] [expr {$hop_parity ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input to its scan output
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set on_chain {}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    report_fault "chain $chain has no scan_in net"
    dict set chains $chain [list -1 0 {} {}]
    continue
  }
  set parity 0
  set members {}
  set parities {}
  set state open
  while {$state eq "open"} {
    set next {}
    set ends 0
    foreach hop [fan_through $net $parity] {
      lassign $hop hop_net hop_parity
      foreach bterm [$hop_net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
          set end_parity $hop_parity
        }
      }
      foreach iterm [$hop_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [list [$iterm getInst] $hop_parity]
        }
      }
    }
    if {[llength $next] > 1} {
      report_fault "chain $chain forks after [llength $members] flip-flops into [join [lmap hop $next {[[lindex $hop 0] getName]}] {, }]"
      set state broken
    } elseif {[llength $next] == 1} {
      lassign [lindex $next 0] flop parity
      if {[dict exists $on_chain [$flop getName]]} {
        report_fault "chain $chain reaches [$flop getName] a second time"
        set state broken
        break
      }
      if {$ends} {
        report_fault "scan_out\[$chain\] taps chain $chain before [$flop getName]"
      }
      dict set on_chain [$flop getName] $chain
      lappend members $flop
      lappend parities $parity
      set net [[$flop findITerm QN] getNet]
      set parity [expr {$parity ^ 1}]
      if {$net eq "NULL"} {
        report_fault "chain $chain stops at [$flop getName], whose output is open"
        set state broken
      }
    } elseif {$ends} {
      set state closed
      set parity $end_parity
    } else {
      report_fault "chain $chain stops after [llength $members] flip-flops without reaching scan_out\[$chain\]"
      set state broken
    }
  }
  dict set chains $chain [list [expr {$state eq "closed" ? [llength $members] : -1}] $parity $members $parities]
  if {$state eq "closed"} {
    puts [format "$prefix: chain %2d, group %d, %d flip-flops, %s" $chain [expr {$chain / 4}] [llength $members] \
      [expr {$parity ? "inverting" : "not inverting"}]]
  }
}

# Check that the chains hold every scan flip-flop, and hold their lengths within 1%
set lengths [lmap chain [dict keys $chains] {lindex [dict get $chains $chain] 0}]
if {[dict size $on_chain] != [llength $scan_flops]} {
  report_fault "the chains hold [dict size $on_chain] of [llength $scan_flops] scan flip-flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$shortest > 0 && ($longest - $shortest) > 0.01 * $longest} {
  report_fault "chain lengths $shortest to $longest differ by more than 1%"
}
puts "$prefix: traced [dict size $on_chain] of [llength $scan_flops] scan flip-flops, chain lengths $shortest to $longest"
