# Scan test protocol reader

# Split STIL text into tokens: {kind text line}, where kind is word, string, expr, ann or the punctuation itself
proc stil_tokens {text} {
  set tokens {}
  set position 0
  set line 1
  set length [string length $text]
  while {$position < $length} {
    set char [string index $text $position]
    set pair [string range $text $position [expr {$position + 1}]]
    if {[string is space $char]} {
      regexp -start $position -indices {\A\s+} $text span
      set end [lindex $span 1]
    } elseif {$pair eq "//"} {
      set end [string first \n $text $position]
      if {$end < 0} { set end [expr {$length - 1}] }
    } elseif {$pair in {/* \{*}} {
      set close [expr {$pair eq "/*" ? "*/" : "*\}"}]
      set end [string first $close $text [expr {$position + 2}]]
      if {$end < 0} { error "line $line: $pair is never closed" }
      incr end
      if {$pair eq "\{*"} { lappend tokens [list ann [string range $text [expr {$position + 2}] [expr {$end - 2}]] $line] }
    } elseif {$char in {\" '}} {
      set end [string first $char $text [expr {$position + 1}]]
      if {$end < 0} { error "line $line: $char is never closed" }
      set kind [expr {$char eq "\"" ? "string" : "expr"}]
      lappend tokens [list $kind [string range $text [expr {$position + 1}] [expr {$end - 1}]] $line]
    } elseif {$char in {\{ \} ; = !}} {
      set end $position
      lappend tokens [list $char $char $line]
    } else {
      regexp -start $position -indices {\A[^\s{};='"!]+} $text span
      set end [lindex $span 1]
      lappend tokens [list word [string range $text $position $end] $line]
    }
    incr line [regexp -all \n [string range $text $position $end]]
    set position [expr {$end + 1}]
  }
  return $tokens
}

# Build statements from tokens: {keyword arguments block line}, where block is a list of statements or
# "none" for a statement closed by a semicolon. An annotation is a statement Ann with its text as argument.
proc stil_statements {tokens index_name {depth 0}} {
  upvar 1 $index_name index
  set statements {}
  while {$index < [llength $tokens]} {
    lassign [lindex $tokens $index] kind text line
    if {$kind eq "\}"} {
      if {$depth == 0} { error "line $line: unmatched \}" }
      incr index
      return $statements
    }
    if {$kind eq "word" && $text eq "Ann"} {
      lassign [lindex $tokens [expr {$index + 1}]] note_kind note
      if {$note_kind ne "ann"} { error "line $line: Ann without {* *}" }
      lappend statements [list Ann [list $note] none $line]
      incr index 2
      continue
    }
    if {$kind ni {word string expr}} { error "line $line: a statement cannot begin with $kind" }
    set arguments {}
    incr index
    while 1 {
      if {$index >= [llength $tokens]} { error "line $line: statement $text is not closed" }
      lassign [lindex $tokens $index] part_kind part_text
      incr index
      if {$part_kind eq ";"} {
        lappend statements [list $text $arguments none $line]
        break
      }
      if {$part_kind eq "\{"} {
        lappend statements [list $text $arguments [stil_statements $tokens index [expr {$depth + 1}]] $line]
        break
      }
      if {$part_kind in {\} ann}} { error "line $line: statement $text is not closed" }
      lappend arguments [list $part_kind $part_text]
    }
  }
  if {$depth > 0} { error "the file ends inside a block" }
  return $statements
}

# Find the blocks of a keyword, optionally with a given first argument
proc stil_find {statements keyword {name ""}} {
  set found {}
  foreach statement $statements {
    lassign $statement key arguments block
    if {$key ne $keyword} continue
    if {$name ne "" && [lindex $arguments 0 1] ne $name} continue
    lappend found $statement
  }
  return $found
}

# Find exactly one statement
proc stil_one {statements keyword where {name ""}} {
  set found [stil_find $statements $keyword $name]
  set label [string trim "$keyword $name"]
  set kind [expr {$keyword in {Signals SignalGroups Timing ScanStructures Procedures MacroDefs} ? "block" : "statement"}]
  if {[llength $found] == 0} { error "no $label $kind in $where" }
  if {[llength $found] > 1} { error "[llength $found] $label statements in $where" }
  return [lindex $found 0]
}

# Convert a time such as '5ns' or '2.9ns' to ps
proc stil_ps {text where} {
  if {![regexp {^\s*([0-9]+(?:\.[0-9]+)?)\s*(ns|ps)\s*$} $text -> value unit]} { error "$where: time '$text' is not in ns or ps" }
  return [expr {$unit eq "ns" ? round($value * 1000) : round($value)}]
}

# Read the events of one waveform character in a Waveforms entry: {{time event} ...}
proc stil_events {entry where} {
  lassign $entry target arguments block
  set waveforms {}
  if {$block eq "none"} { error "$where: $target has no waveforms" }
  foreach definition $block {
    lassign $definition characters _ events line
    if {$events eq "none"} { error "line $line: waveform $characters of $target has no events" }
    set list {}
    foreach event $events {
      lassign $event time arguments _ line
      if {[llength $arguments] != 1} { error "line $line: event of $target is not 'time' EVENT" }
      lappend list [list [stil_ps $time "line $line"] [lindex $arguments 0 1]]
    }
    dict set waveforms $characters $list
  }
  return $waveforms
}

# Read a protocol and check every section that the shift simulation and the tester need
proc read_stil {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set tokens [stil_tokens $text]
  set index 0
  set top [stil_statements $tokens index]

  # Version
  lassign [lindex $top 0] key arguments
  if {$key ne "STIL" || [lindex $arguments 0 1] ne "1.0"} { error "the file does not begin with STIL 1.0" }
  foreach statement [lrange $top 1 end] {
    set key [lindex $statement 0]
    if {$key ni {Header UserKeywords Ann Signals SignalGroups Timing ScanStructures Procedures MacroDefs}} {
      error "line [lindex $statement 3]: unexpected top-level statement $key"
    }
  }

  # Signals
  set signals {}
  foreach statement [lindex [stil_one $top Signals "the file"] 2] {
    lassign $statement name arguments block line
    if {$name eq "Ann"} continue
    set direction [lindex $arguments 0 1]
    if {$direction ni {In Out} || [llength $arguments] != 1} { error "line $line: signal $name is neither In nor Out" }
    set attribute ""
    if {$block ne "none"} { set attribute [lindex $block 0 0] }
    dict set signals $name [list $direction $attribute]
  }
  foreach name {scan_clk test_mode scan_en} {
    if {![dict exists $signals $name] || [lindex [dict get $signals $name] 0] ne "In"} { error "no input signal $name" }
  }

  # Signal groups
  set groups {}
  foreach statement [lindex [stil_one $top SignalGroups "the file"] 2] {
    lassign $statement name arguments block line
    if {$name eq "Ann"} continue
    if {[llength $arguments] != 2 || [lindex $arguments 0 0] ne "=" || [lindex $arguments 1 0] ne "expr"} {
      error "line $line: group $name is not = 'expression'"
    }
    set members {}
    foreach member [split [lindex $arguments 1 1] +] {
      set member [string trim $member]
      if {![regexp {^"([^"]+)"$} $member -> member] || ![dict exists $signals $member]} {
        error "line $line: group $name names $member, which is no signal"
      }
      lappend members $member
    }
    dict set groups $name $members
  }
  foreach name {_si _so _held} {
    if {![dict exists $groups $name]} { error "no signal group $name" }
  }

  # Shift timing: the period, scan_clk's rise, and each group's measured edges
  set table [lindex [stil_one [lindex [stil_one $top Timing "the file"] 2] WaveformTable "Timing" _shift_] 2]
  set period [stil_ps [lindex [stil_one $table Period "_shift_"] 1 0 1] Period]
  set edges {}
  foreach statement [stil_find $table Ann] {
    set note [lindex $statement 1 0]
    if {[regexp {shift group (\d) edge after the scan_clk rise: SS ([0-9.]+) to ([0-9.]+) ps, FF ([0-9.]+) to ([0-9.]+) ps} \
          $note -> group ss_early ss_late ff_early ff_late]} {
      dict set edges $group [list $ss_early $ss_late $ff_early $ff_late]
    }
  }
  set waveforms {}
  foreach entry [lindex [stil_one $table Waveforms "_shift_"] 2] {
    set target [lindex $entry 0]
    if {$target eq "Ann"} continue
    if {![dict exists $signals $target] && ![dict exists $groups $target]} { error "line [lindex $entry 3]: waveform for unknown $target" }
    dict set waveforms $target [stil_events $entry "line [lindex $entry 3]"]
  }
  if {![dict exists $waveforms scan_clk P]} { error "scan_clk has no pulse waveform P" }
  set pulse [dict get $waveforms scan_clk P]
  if {[llength $pulse] != 2 || [lindex $pulse 0] ne {0 D} || [lindex $pulse 1 1] ne "U"} {
    error "scan_clk's pulse is not low at 0 and rising once: $pulse"
  }
  set rise [lindex $pulse 1 0]
  if {![dict exists $waveforms _held 01]} { error "group _held has no waveform 01" }

  # Chains
  set chains {}
  foreach statement [lindex [stil_one $top ScanStructures "the file"] 2] {
    lassign $statement key arguments block line
    if {$key eq "Ann"} continue
    if {$key ne "ScanChain" || $block eq "none"} { error "line $line: $key in ScanStructures is no chain" }
    set name [lindex $arguments 0 1]
    set where "chain $name"
    set fields {}
    foreach field {ShiftGroup ScanLength ScanIn ScanOut ScanInversion ScanMasterClock} {
      set value [lindex [stil_one $block $field $where] 1]
      if {[llength $value] != 1} { error "$where: $field takes one value" }
      dict set fields $field [lindex $value 0 1]
    }
    if {![regexp {^scan_in\[(\d+)\]$} [dict get $fields ScanIn] -> chain]} { error "$where: scan input [dict get $fields ScanIn]" }
    if {[dict exists $chains $chain]} { error "$where: a second chain from scan_in\[$chain\]" }
    if {[dict get $fields ScanOut] ne "scan_out\[$chain\]"} { error "$where: scan_in\[$chain\] must end at scan_out\[$chain\]" }
    foreach {port attribute} [list "scan_in\[$chain\]" ScanIn "scan_out\[$chain\]" ScanOut] {
      if {![dict exists $signals $port] || [lindex [dict get $signals $port] 1] ne $attribute} { error "$where: $port is no $attribute signal" }
    }
    if {[dict get $fields ShiftGroup] ne [expr {$chain / 4}]} { error "$where: chain $chain belongs to group [expr {$chain / 4}]" }
    if {[dict get $fields ScanInversion] ni {0 1}} { error "$where: ScanInversion is neither 0 nor 1" }
    if {[dict get $fields ScanMasterClock] ne "scan_clk"} { error "$where: the master clock is not scan_clk" }

    # Cells in order from scan_in, each with the inversion of its data against scan_in
    set cells {}
    set inversion 0
    set mark 0
    foreach cell [lindex [stil_one $block ScanCells $where] 1] {
      lassign $cell kind text
      if {$kind eq "!"} {
        if {$mark} { error "$where: two inversion marks in a row" }
        set mark 1
        continue
      }
      if {$kind ne "string"} { error "$where: scan cell $text is not a quoted name" }
      set inversion [expr {$inversion ^ $mark}]
      set mark 0
      lappend cells [list $text $inversion]
    }
    if {![string is integer -strict [dict get $fields ScanLength]] || [llength $cells] != [dict get $fields ScanLength]} {
      error "$where: ScanLength [dict get $fields ScanLength] but [llength $cells] cells"
    }

    # The chain's drive and strobe times, inside its group's windows at both corners
    set group [dict get $fields ShiftGroup]
    if {![dict exists $edges $group]} { error "no measured edges of shift group $group in _shift_" }
    foreach {signal character} [list "scan_in\[$chain\]" 01 "scan_out\[$chain\]" LHX] {
      if {![dict exists $waveforms $signal $character]} { error "$where: $signal has no waveform $character" }
    }
    set drive [lindex [dict get $waveforms "scan_in\[$chain\]" 01] end 0]
    set strobe [lindex [dict get $waveforms "scan_out\[$chain\]" LHX] end 0]
    # Hold each to the shift constraints' 5 ns from the group's edge, against the edge of the period before
    lassign [dict get $edges $group] ss_early ss_late ff_early ff_late
    set before [expr {$rise - $period}]
    set drive_window [list [expr {max(0, $before + max($ss_late, $ff_late))}] [expr {$before + min($ss_early, $ff_early) + 5000}]]
    set strobe_window [list [expr {$before + max($ss_late, $ff_late) + 5000}] [expr {$rise + min($ss_early, $ff_early)}]]
    foreach {kind time window} [list drive $drive $drive_window strobe $strobe $strobe_window] {
      if {$time < [lindex $window 0] || $time > [lindex $window 1]} {
        error "$where: $kind at $time ps lies outside group $group's window $window ps"
      }
    }
    dict set chains $chain [dict create group $group length [llength $cells] inversion [dict get $fields ScanInversion] \
      cells $cells drive $drive strobe $strobe]
  }
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "the protocol holds chains [lsort -integer [dict keys $chains]], not 0 to 15"
  }

  # Shift procedure: test_mode and scan_en high, scan_clk pulsed with every bit
  set held [dict get $groups _held]
  foreach {procedure keyword name} {load_unload Procedures Procedures test_setup MacroDefs MacroDefs} {
    set body [lindex [stil_one [lindex [stil_one $top $keyword "the file"] 2] $procedure $name] 2]
    if {[lindex [stil_one $body W $procedure] 1 0 1] ne "_shift_"} { error "$procedure does not use _shift_" }
    set vector [lindex [stil_one $body V $procedure] 2]
    set values [lindex [stil_one $vector _held "V of $procedure"] 1 1 1]
    if {[string length $values] != [llength $held]} { error "$procedure gives [string length $values] values for [llength $held] held signals" }
    foreach signal {test_mode scan_en} {
      if {[string index $values [lsearch -exact $held $signal]] ne "1"} { error "$procedure does not hold $signal high" }
    }
    dict set conditions $procedure $values
    dict set bodies $procedure $body
  }
  set shift [lindex [stil_one [lindex [stil_one [dict get $bodies load_unload] Shift load_unload] 2] V "Shift"] 2]
  foreach {signal value} {_si # _so # scan_clk P} {
    if {[lindex [stil_one $shift $signal "the Shift vector"] 1 1 1] ne $value} { error "the Shift vector does not give $signal = $value" }
  }
  return [dict create period $period rise $rise chains $chains held $held conditions $conditions]
}

# Read a protocol from the command line and print what it holds
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 1} {
    puts "stil-read: ERROR usage: tclsh scripts/stil_read.tcl FILE"
    exit 2
  }
  if {[catch {read_stil [lindex $argv 0]} protocol]} {
    puts "stil-read: ERROR [lindex $argv 0]: $protocol"
    exit 2
  }
  puts "stil-read: [lindex $argv 0]: period [dict get $protocol period] ps, scan_clk rises at [dict get $protocol rise] ps"
  dict for {chain entry} [dict get $protocol chains] {
    puts [format "stil-read: chain %2d, group %d, %d cells, inversion %d, scan_in at %d ps, scan_out strobed at %d ps" \
      $chain [dict get $entry group] [dict get $entry length] [dict get $entry inversion] [dict get $entry drive] [dict get $entry strobe]]
  }
}
