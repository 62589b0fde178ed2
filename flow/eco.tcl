# Timing ECO on the routed block

source $::env(PROJECT_DIR)/flow/load.tcl
set sdc $::env(PROJECT_DIR)/constraints/func.sdc

# Read the slow and fast corners and the routed database
define_corners ss ff
foreach corner {ss ff} {
  read_libraries [string toupper $corner] $corner
}
read_db $build/5_2_droute.odb
set_estimate_rc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
file mkdir $build/reports

# Read the constraints on the built tree, then the parasitics that the routing stage extracted
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_2_droute.spef
}

# Report design rule violations and worst slack at each corner, hold with scan_en free so that the scan links
# count too. Fanout is left out, because neither the SDC nor the Liberty sets a limit and OpenSTA's fanout count
# crashes after a change of case analysis.
proc report_corners {step} {
  global build
  set figures {}
  report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_${step}_electrical.rpt
  dict set figures electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      > $build/reports/eco_${step}_setup_$corner.rpt
    dict set figures setup_$corner [sta::worst_slack -max -scene $corner]
  }
  dict set figures tns [sta::total_negative_slack -max]
  unset_case_analysis [get_ports scan_en]
  foreach corner {ss ff} {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      > $build/reports/eco_${step}_hold_$corner.rpt
    dict set figures hold_$corner [sta::worst_slack -min -scene $corner]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts [format "eco: %s: setup %.1f ps at SS, %.1f ps at FF, TNS %.1f ps, hold %.1f ps at SS, %.1f ps at FF, %d slew and capacitance violations" \
    $step [dict get $figures setup_ss] [dict get $figures setup_ff] [dict get $figures tns] \
    [dict get $figures hold_ss] [dict get $figures hold_ff] [dict get $figures electrical]]
  return $figures
}
set before [report_corners before]

# Decide whether anything needs repair
set violating [expr {[dict get $before electrical] > 0}]
foreach key {setup_ss setup_ff hold_ss hold_ff} {
  if {[dict get $before $key] < 0} { set violating 1 }
}

if {!$violating} {
  puts "eco: nothing violates, the routed database is saved unchanged"
} else {
  # Record every cell and the pins of every net, to find what the repair touches
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
  }
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set connections [$net getName] [net_pins $net]
  }

  # Track the changes in the global router, with the layers and derating of the global route stage
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental

  # Repair slew, capacitance and fanout, then setup for a bounded number of moves
  puts "eco: repairing design rules"
  repair_design
  puts "eco: repairing setup"
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -skip_pin_swap -repair_tns 0 \
    -max_iterations 20 -verbose

  # Repair hold with scan_en free, as in the clock tree stage, with new buffers bounded at 2% of the cells.
  # The repair stops with RSZ-0060 at that bound and keeps what it has inserted, so the stage goes on.
  puts "eco: repairing hold"
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin 5 -max_passes 5 -max_buffer_percent 2 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} { error $message }
    puts "eco: hold repair reached its buffer bound"
  }
  set_case_analysis 0 [get_ports scan_en]

  # Legalize new and resized cells only, with every unchanged cell locked in place
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master location status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  global_connect

  # Find the nets whose pins changed, appeared or moved
  set added 0
  set added_area 0.0
  set changed 0
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells $name]} {
      incr added
      set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    } else {
      lassign [dict get $cells $name] old_master old_location
      if {$old_master eq [$master getName] && $old_location eq [$inst getLocation]} continue
      incr changed
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  puts [format "eco: %d cells added (%.1f um2), %d resized or moved, %d removed, %d nets to reroute" \
    $added $added_area $changed $removed [dict size $touched]]

  # Take the wires off the touched nets, so that the router builds them again on the new guides
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  # Route the changes. The router can stop with DRT-1231 on a pin without access points next to the change,
  # on nets that were never touched (run 08, and run 09's database in a trial). The wires of that pin's net are
  # taken off too and the route is tried again, up to five times, before every signal wire is taken off and the
  # whole block is routed on the kept guides.
  set route_options [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  set routed 0
  for {set attempt 1} {$attempt <= 5 && !$routed} {incr attempt} {
    if {![catch {detailed_route {*}$route_options} message]} {
      set routed 1
      break
    }
    # The error names the pin only in the log, so the stage's log is read back for it
    set pin_line ""
    if {[file exists $build/logs/eco.log]} {
      set log [open $build/logs/eco.log]
      foreach line [split [read $log] "\n"] {
        if {[string match {*DRT-1231*does not have access point*} $line]} { set pin_line $line }
      }
      close $log
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $pin_line -> inst_name pin_name]} {
      puts "eco: detailed route stopped ($message), and the log names no pin"
      break
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL"} {
      puts "eco: no net on $inst_name/$pin_name"
      break
    }
    puts "eco: attempt $attempt stopped on $inst_name/$pin_name, rerouting net [$net getName] as well"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {!$routed} {
    puts "eco: routing every signal net again"
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
    detailed_route {*}$route_options
  }
  puts "eco: [drt::detailed_route_num_drvs] violations after routing"
}

# Write the database under a temporary name, then report timing on the new wires from it. Extraction rewrites
# the wires it reads, so it must come after the database is written.
write_db $build/6_1_eco.part.odb
if {$violating} {
  puts "eco: extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_1_eco.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_1_eco.spef
  }
  report_corners after
}
file rename -force $build/6_1_eco.part.odb $build/6_1_eco.odb
puts "saved $build/6_1_eco.odb"
