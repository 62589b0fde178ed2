# Static IR drop procedures

set failures 0

proc fail {text} {
  puts "FAIL input: $text"
  exit 1
}

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Run a command, keep its output for parsing and fail on any error it raises
proc run_logged {name script} {
  set ::captured ""
  if {[catch {uplevel 1 [list tee -quiet -variable ::captured $script]} message]} {
    puts $::captured
    fail "$name stopped: $message"
  }
  puts $::captured
  return $::captured
}

# Read the bump points of a [power] table: a dictionary of rail to a list of layer, x, y triples
proc read_bumps {sources} {
  if {![file exists $sources]} { fail "no bump file $sources" }
  set points {}
  set rail ""
  set number 0
  set triple {^[\[\],\s]*\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\](.*)$}
  set file [open $sources]
  foreach line [split [read $file] "\n"] {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq "" || $text eq {[power]}} continue
    if {[regexp {^sources\.(\w+)\s*=\s*(.*)$} $text -> rail text]} {
      if {[dict exists $points $rail]} { fail "$sources line $number gives $rail a second time" }
      dict set points $rail {}
    } elseif {$rail eq ""} {
      fail "$sources line $number is not understood: $line"
    }
    while {[regexp $triple $text -> layer x y text]} {
      dict lappend points $rail [list $layer $x $y]
    }
    if {![regexp {^[\[\],\s]*$} $text]} { fail "$sources line $number is not understood: $line" }
  }
  close $file
  foreach rail {VDD VSS} {
    if {![dict exists $points $rail] || ![llength [dict get $points $rail]]} {
      fail "$sources gives no sources for $rail"
    }
    puts "$rail: [llength [dict get $points $rail]] feed points"
  }
  return $points
}

# Describe the rows of bumps that the feed points assume, one line a rail
proc bump_rows {points} {
  set lines {}
  foreach rail {VDD VSS} {
    set rows {}
    foreach point [dict get $points $rail] {
      lassign $point layer x y
      dict lappend rows [format %.3f $y] $x
    }
    set text {}
    dict for {y xs} $rows {
      set count [llength $xs]
      lappend text [format "y = %s um (%d feed %s, x = %.3f to %.3f um)" $y $count \
        [expr {$count == 1 ? "point" : "points"}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
    set count [dict size $rows]
    lappend lines "$rail bumps: $count [expr {$count == 1 ? "row" : "rows"}] at [join $text {, }]"
  }
  return $lines
}

# Read the cell and macro libraries of one corner
proc read_corner_libraries {platform corner vts} {
  source $platform/liberty_suppressions.tcl
  foreach vt $vts {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Require a placed design with every supply pin on a net, since the grid analysis leaves out a cell that
# it can't reach without a word
proc check_supplies {block} {
  set unplaced 0
  set floating 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  if {$unplaced} { fail "$unplaced instances are not placed" }
  if {$floating} { fail "$floating supply pins are on no net (global_connect was not run after the last change)" }
}

# Set the wire resistance and the signal parasitics, from a SPEF when one is given
proc set_grid_parasitics {platform spef} {
  source $platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021). The values are those
  # of the platform's extraction rules, about 0.34 and 0.36 ohm a square at the layers' default width.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics file $spef" }
    read_spef $spef
    puts "signal parasitics from $spef"
  } else {
    estimate_parasitics -placement
  }
}

# Check that every feed point lies on a strap of its rail, and return each rail's points with the strap width
proc feed_points {block points} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set feeds {}
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} { fail "no net $rail" }
    foreach point [dict get $points $rail] {
      lassign $point layer x y
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set width 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
          if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
          set width [expr {min([$box getDX], [$box getDY])}]
        }
      }
      if {!$width} { fail "$rail feed point ($x, $y) is on no $layer wire of $rail" }
      dict lappend feeds $rail [list $x $y [expr {$width / $dbu}]]
    }
  }
  return $feeds
}

# Compute the power of the activity set so far, in watts
proc total_power {corner label} {
  set report [run_logged report_power { report_power -digits 4 }]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    fail "no Total line in the power report"
  }
  if {![string is double -strict $total] || $total <= 0.0} { fail "total power is $total" }
  puts [format "%s power %.3f mW at %s" $label [expr {$total * 1e3}] $corner]
  return $total
}

# Find the node of a rail's voltage file that lies farthest from the supply: a list of the drop in mV,
# the instance, the layer and the location
proc worst_node {csv rail supply} {
  if {![file exists $csv]} { fail "no voltage file $csv" }
  set file [open $csv]
  if {[gets $file header] < 0 || ![string match "Instance,*Voltage" $header]} { fail "$csv has no voltage header" }
  set worst ""
  set nodes 0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unreadable line in $csv: $line" }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$rail eq "VSS" ? $volts : $supply - $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop [string map {\\ {}} $inst] $layer $x $y] }
    incr nodes
  }
  close $file
  if {!$nodes} { fail "$csv lists no node" }
  lset worst 0 [expr {1e3 * [lindex $worst 0]}]
  return $worst
}

# Solve each rail with the bump points as its sources and hold its drop to the limit
proc solve_rails {feeds supply total reports limit_pct corner} {
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach rail {VDD VSS} {
    set source_file $reports/$rail.vsrc
    set file [open $source_file w]
    set volts [expr {$rail eq "VDD" ? $supply : 0.0}]
    foreach feed [dict get $feeds $rail] {
      lassign $feed x y width
      puts $file "$x, $y, $width, $volts"
    }
    close $file

    puts "analyzing $rail from [llength [dict get $feeds $rail]] feed points"
    set report [run_logged analyze_power_grid [list analyze_power_grid -net $rail -vsrc $source_file \
      -voltage_file $reports/$rail.voltage.csv -error_file $reports/$rail.error.rpt]]
    if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} $report -> solved]
        || ![string is double -strict $solved] || abs($solved - $volts) > 1e-3} {
      fail "the $rail report does not state the $volts V supply"
    }
    if {![regexp -line {^Total power\s*:\s*(\S+) W} $report -> counted]
        || ![string is double -strict $counted] || abs($counted - $total) > 0.01 * $total} {
      fail "the $rail analysis does not count the [format %.3f [expr {$total * 1e3}]] mW of the power report"
    }
    if {![regexp -line {^Percentage drop\s*:\s*(\S+) %} $report -> drop_pct] || ![string is double -strict $drop_pct]} {
      fail "no percentage drop in the $rail report"
    }
    lassign [worst_node $reports/$rail.voltage.csv $rail $supply] node_mv inst layer x y
    puts [format "worst %s node: %.1f mV at (%s, %s) um on %s, %s" $rail $node_mv $x $y $layer \
      [expr {$inst eq "" ? "on the grid" : "instance $inst"}]]
    set drop_mv [expr {10.0 * $drop_pct * $supply}]
    result [expr {$drop_pct <= $limit_pct}] ir_drop_$rail \
      [format "%.2f%% (%.1f mV) of %.2f V at %s, at most %.1f%% allowed" $drop_pct $drop_mv $supply $corner $limit_pct]
  }
}

# Read the database of one mode with the settings that the environment gives, and check its grid and feed points
proc load_mode {mode} {
  global project platform corner supply database reports block feeds limit_pct
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set platform $flow_home/platforms/asap7
  set sources [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "$project/signoff/raq.bumps.toml"}]
  set corner [expr {[info exists ::env(IR_CORNER)] ? $::env(IR_CORNER) : "TT"}]
  set vts [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT RVT SLVT"}]
  set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : ""}]

  # Check the inputs
  if {![info exists ::env(IR_DB)] || ![file exists $::env(IR_DB)]} {
    fail "set IR_DB to a placed database with the power grid"
  }
  set database $::env(IR_DB)
  set reports [expr {[info exists ::env(IR_REPORTS)] ? $::env(IR_REPORTS) : "[file dirname $database]/reports/ir_$mode"}]
  set supplies {TT 0.70 SS 0.63 FF 0.77}
  if {![dict exists $supplies $corner]} { fail "corner $corner is not one of [dict keys $supplies]" }
  set supply [dict get $supplies $corner]
  puts "$mode-mode IR drop of $database at $corner ($supply V), limit $limit_pct% a rail"
  set points [read_bumps $sources]
  puts [join [bump_rows $points] "\n"]

  # Read the corner's libraries and the design
  read_corner_libraries $platform $corner $vts
  read_db $database
  set block [ord::get_db_block]
  check_supplies $block

  # Read the mode's constraints and the wire resistance
  read_sdc $project/constraints/$mode.sdc
  set_grid_parasitics $platform $spef
  set feeds [feed_points $block $points]
  file mkdir $reports
}
