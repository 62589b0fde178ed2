# Timing reports of one mode and corner

source $::env(PROJECT_DIR)/flow/load.tcl

# Stop on anything that leaves a report incomplete
proc give_up {text} {
  puts "REPORTS ERROR $text"
  exit 2
}

# Check the inputs
foreach name {REPORT_MODE REPORT_CORNER REPORT_DB REPORT_SPEF REPORT_BUDGETS REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set out $::env(REPORT_DIR)
if {$corner ni {SS TT FF}} { give_up "corner $corner is not SS, TT or FF" }
foreach file [list $sdc $::env(REPORT_DB) $::env(REPORT_SPEF) $::env(REPORT_BUDGETS)] {
  if {![file exists $file]} { give_up "no file $file" }
}
file delete -force $out
file mkdir $out $out/liberty
puts "reports: $mode at $corner from $::env(REPORT_DB) and $::env(REPORT_SPEF)"

# Read the corner's libraries. In the run-time copy of each sequential library, the clock gates' clock arcs lose
# their condition, because OpenSTA passes no rising edge through a gate whose test enable is held at 1, and
# would leave every register behind a slot clock gate without a clock.
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*]
    if {[llength $libs] != 1} { give_up "expected one $group $vt $corner library, found [llength $libs]" }
    set lib [lindex $libs 0]
    if {$group eq "SEQ"} {
      set copy $out/liberty/[file rootname [file tail $lib]].lib
      set text [open $copy w]
      set on_gate_output 0
      set depth 0
      set arc_depth 0
      set dropped 0
      foreach line [split [exec zcat -f $lib] "\n"] {
        if {[regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> pin]} { set on_gate_output [expr {$pin eq "GCLK"}] }
        if {$on_gate_output && [regexp {^\s*timing\s*\(\s*\)} $line]} { set arc_depth [expr {$depth + 1}] }
        if {$arc_depth && $depth == $arc_depth && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
          incr dropped
          continue
        }
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$depth < $arc_depth} { set arc_depth 0 }
        puts $text $line
      }
      close $text
      if {!$dropped} { give_up "no clock gate arc condition found in $lib" }
      puts "reports: $dropped clock gate arc conditions dropped from [file tail $lib]"
      set lib $copy
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Read the parasitics ahead of the constraints, so that the port delays count from the extracted clock arrival
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Require parasitics on every driver that has a load
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { give_up "no annotation count in $out/annotation.rpt" }
set loaded 0
foreach {line name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $text] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
puts "reports: $unannotated unannotated drivers, $loaded of them with loads"
if {$loaded} { give_up "$loaded drivers with loads have no parasitics in $::env(REPORT_SPEF)" }

# Write one section of a report, and fail on an empty one. The command is run as given, without substitution.
proc section {file title command} {
  tee -quiet -variable ::captured $command
  if {[string trim $::captured] eq ""} { give_up "section $title of [file tail $file] is empty" }
  set handle [open $file a]
  puts $handle "== $title\n"
  puts $handle $::captured
  close $handle
}

# Setup and hold
set figures {}
foreach {side delay} {setup max hold min} {
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set failing [sta::endpoint_violation_count $delay]
  dict set figures $side [list $wns $tns $failing]
  set file $out/$side.rpt
  set handle [open $file w]
  puts $handle [format "%s, %s at %s: worst slack %.1f ps, total negative slack %.1f ps, %d endpoints failing\n" \
    [string totitle $side] $mode $corner $wns $tns $failing]
  close $handle
  section $file "worst paths" [list report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  puts [format "reports: %s worst %.1f ps, TNS %.1f ps, %d failing" $side $wns $tns $failing]
}

# Port budgets of the sign-off configuration: the worst path of each entry's ports and the external delay on it
set budget_file [open $::env(REPORT_BUDGETS)]
set budgets [split [string trim [read $budget_file]] "\n"]
close $budget_file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} { lappend clock_ports [get_full_name $source] }
  }
}
set file $out/ports.rpt
close [open $file w]
set port_rows {}
foreach budget $budgets {
  lassign $budget budget_mode patterns input_ps output_ps
  if {$budget_mode ne $mode} continue
  foreach {direction bounds side_option} [list input $input_ps -from output $output_ps -to] {
    if {$bounds eq "-"} continue
    set ports {}
    foreach port [get_ports -quiet $patterns] {
      if {[get_property $port direction] ne $direction} continue
      if {[get_full_name $port] in $clock_ports} continue
      lappend ports $port
    }
    if {![llength $ports]} { give_up "budget entry {$patterns} names no $direction port in $mode" }
    foreach {side delay limit} [list setup max [lindex $bounds 1] hold min [lindex $bounds 0]] {
      set title "$direction $patterns, $side, budget $limit ps"
      set paths [find_timing_paths $side_option $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend port_rows [list $direction $patterns $side $limit "" "" "no constrained path"]
        set handle [open $file a]
        puts $handle "== $title\n\nno constrained path from or to [llength $ports] ports\n"
        close $handle
        continue
      }
      set path [lindex $paths 0]
      set slack [expr {[$path slack] * 1e12}]
      set port [get_full_name [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]]
      section $file $title [list report_checks $side_option $ports -path_delay $delay -group_path_count 1 -format full -digits 1]
      if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s.*$direction external delay" $::captured -> external]} {
        give_up "no $direction external delay on the worst path of $title"
      }
      lappend port_rows [list $direction $patterns $side $limit [expr {$direction eq "output" ? 0.0 - $external : $external}] $slack $port]
    }
  }
}
if {![llength $port_rows]} { give_up "no port budget of the configuration applies to $mode" }
set handle [open $file a]
puts $handle "== budgets\n"
puts $handle "A setup row gives the budget that the -max external delay must reach, a hold row the bound that the -min"
puts $handle "external delay must stay under. The external delay and the slack are those of the entry's worst path.\n"
puts $handle [format "%-6s %-30s %-5s %10s %12s %10s  %s" side ports check "budget ps" "external ps" "slack ps" "worst port"]
foreach row $port_rows {
  lassign $row direction patterns side limit external slack port
  set slack_text [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  set external_text [expr {$external eq "" ? "-" : [format %.1f $external]}]
  puts $handle [format "%-6s %-30s %-5s %10s %12s %10s  %s" $direction $patterns $side $limit $external_text $slack_text $port]
}
close $handle

# Find each register's tree and group by walking the clock nets down from the eight group roots. The database
# escapes the brackets in instance names and the timer does not, so both are compared without backslashes.
set member {}
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    set root [$block findInst u_${tree}_shift_roots.u_switch$group.combine]
    if {$root eq "NULL"} { give_up "no group root u_${tree}_shift_roots.u_switch$group.combine" }
    set queue [list [[$root findITerm Y] getNet]]
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
          dict set member [string map {\\ {}} [$inst getName]] [list $tree $group]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
}

# Find the earliest or latest rising arrival at a pin among its clock paths, in ps. In capture, the root
# switches' latches are not held, so their outputs also bring data arrivals into the trees, half a period late.
proc clock_arrival {pin side} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock prop)*" [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e12}]
    if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
  }
  $paths finish
  return $worst
}

# Rising clock arrival at every register clock pin, by clock, tree and group
set arrivals {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set name [string map {\\ {}} [get_name [$pin instance]]]
  set place [expr {[dict exists $member $name] ? [dict get $member $name] : {other -}}]
  set early [clock_arrival $pin min]
  set late [clock_arrival $pin max]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$early eq "" || $late eq "" || ![llength $clocks]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [list $clock {*}$place] [list $early $late]
  }
}
if {![dict size $arrivals]} { give_up "no register clock pin has a clock arrival" }
set file $out/clocks.rpt
set handle [open $file w]
puts $handle "== insertion delay by tree and group\n"
puts $handle "Rising arrival at the register clock pins in ps, early (min) and late (max) with the derates of the constraints."
puts $handle "Spread is the latest late arrival less the earliest late arrival. $unclocked clock pins have no arrival in $mode.\n"
puts $handle [format "%-10s %-5s %-5s %6s %10s %10s %10s %10s %10s" clock tree group pins "early min" "late min" "late mean" "late max" spread]
set clock_rows {}
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock tree group
  set values [dict get $arrivals $key]
  set early [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
  set lates [lmap value $values {lindex $value 1}]
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set row [format "%-10s %-5s %-5s %6d %10.1f %10.1f %10.1f %10.1f %10.1f" $clock $tree $group [llength $values] $early $low $mean $high [expr {$high - $low}]]
  puts $handle $row
  lappend clock_rows "$mode $corner $row"
}
close $handle
# OpenSTA counts a generated clock's network latency from its master's source and adds the source latency on
# top, so for the shift group clocks only the table above gives the arrival
set title "latency and skew by clock (OpenSTA)"
if {[llength [get_clocks -quiet shift_clk*]]} {
  append title ", whose source plus network latency counts the group clocks' source latency twice"
}
section $file $title { report_clock_latency -include_internal_latency -digits 1 }
section $file "setup skew (OpenSTA)" { report_clock_skew -setup -include_internal_latency -digits 1 }
section $file "hold skew (OpenSTA)" { report_clock_skew -hold -include_internal_latency -digits 1 }

# Write the summary lines
set worst_port ""
foreach row $port_rows {
  set slack [lindex $row 5]
  if {$slack ne "" && ($worst_port eq "" || $slack < [lindex $worst_port 0])} {
    set worst_port [list $slack [lindex $row 2] [lindex $row 6]]
  }
}
if {$worst_port eq ""} { give_up "no port budget has a constrained path in $mode" }
lassign [dict get $figures setup] setup_wns setup_tns setup_failing
lassign [dict get $figures hold] hold_wns hold_tns hold_failing
set handle [open $out/summary.txt w]
puts $handle [format "%-8s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d %9.1f %-5s %s" $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing {*}$worst_port]
close $handle
set handle [open $out/clocks_summary.txt w]
puts $handle [join $clock_rows "\n"]
close $handle

# Require every report
foreach name {setup.rpt hold.rpt ports.rpt clocks.rpt summary.txt clocks_summary.txt} {
  if {![file exists $out/$name] || [file size $out/$name] == 0} { give_up "no report $out/$name" }
}
puts "reports: $mode at $corner written to $out"
