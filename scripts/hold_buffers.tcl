# Hold-buffer area

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set vts [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT RVT SLVT"}]
set limit_pct 8.0

proc fail {text} {
  puts "FAIL input: $text"
  exit 1
}

# Read the design, or a DEF case with the kit's LEF views
if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  fail "set HOLD_DB to a database after the clock tree, or a DEF case"
}
set design $::env(HOLD_DB)
puts "checking $design"
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Require a clock tree: most flip-flop clock pins are then driven by a buffer or an inverter
set registers 0
set buffered 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  incr registers
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} { incr buffered }
}
puts "$buffered of $registers flip-flop clock pins are driven by a buffer or an inverter"
if {$registers == 0 || 2 * $buffered <= $registers} {
  fail "no clock tree, so hold repair has not run and there is nothing to measure"
}

# Sum standard cells, leaving out macros, fill, decap and taps, and the buffers that hold repair named.
# repair_timing -hold names each buffer it inserts hold followed by a number, the ECO's mending step names
# its own eco_hold followed by a number, and the ECO's capture-mode mending its own eco_capture followed by one.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {(^|/)(eco_)?hold\d+$|(^|/)eco_capture\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    fail "[$inst getName] has a hold buffer's name but is a [$master getName]"
  }
  incr hold_count
  set hold_area [expr {$hold_area + $area}]
  dict incr masters [$master getName]
}
if {$cell_area <= 0.0} { fail "no standard cells" }
puts [format "standard cells %.2f um2" $cell_area]
foreach name [lsort [dict keys $masters]] { puts "  [dict get $masters $name] x $name" }

# Zero hold buffers is a result only when hold is met without them. Otherwise repair has not run on this
# database or its buffers carry other names, and the share can't be told.
if {$hold_count == 0} {
  puts "no hold buffers, checking that hold is met at SS and FF without them"
  if {[file extension $design] eq ".def"} { fail "no hold buffers, and a DEF case carries no timing" }
  define_corners ss ff
  source $platform/liberty_suppressions.tcl
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt $vts {
      foreach group {AO OA SIMPLE INVBUF SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2\[12\]*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
  }
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set slack [sta::worst_slack -min]
  puts [format "worst hold slack %.1f ps" $slack]
  if {$slack < 0.0} {
    set text "no buffer is named hold<N>, yet hold is missed by %.1f ps, so the share can't be told"
    fail [format $text [expr {-$slack}]]
  }
}

# Hold the share under 8% of cell area
set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%d hold buffers, %.2f um2, %.2f%% of %.2f um2 of standard cells (must be under %.0f%%)" \
  $hold_count $hold_area $share $cell_area $limit_pct]
if {$share < $limit_pct} {
  puts "PASS hold_buffer_area: $text"
  exit 0
}
puts "FAIL hold_buffer_area: $text"
exit 1
