# SLVT share and starting utilization check

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set failures 0

proc result {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# Find the design and the targets to hold it to
if {![info exists ::env(TARGETS_DB)] || ![file exists $::env(TARGETS_DB)]} {
  puts "FAIL input: set TARGETS_DB to a database or a DEF"
  exit 1
}
set design [file normalize $::env(TARGETS_DB)]
set items [expr {[info exists ::env(TARGETS_ITEMS)] ? $::env(TARGETS_ITEMS) : "slvt_share starting_utilization"}]
if {[llength $items] == 0} {
  puts "FAIL input: TARGETS_ITEMS names no target"
  exit 1
}
foreach item $items {
  if {$item ni {slvt_share starting_utilization}} {
    puts "FAIL input: unknown target $item, use slvt_share or starting_utilization"
    exit 1
  }
}
puts "checking $items on $design"

# Turn a DEF case into a database with the kit's LEF views
set scratch ""
if {[file extension $design] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $design
  set scratch [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
                 "check_targets_[pid].odb"]
  write_db $scratch
  set database $scratch
} else {
  set database $design
}

# Run the utilization report in its own session, since it reads the database itself
puts "running scripts/utilization.tcl"
set ::env(UTIL_ODB) $database
set status [catch {exec openroad -no_init -no_splash -exit -threads 1 $project/scripts/utilization.tcl 2>@1} report]
if {$scratch ne ""} { file delete $scratch }
foreach line [split $report "\n"] { puts "  $line" }
if {$status} {
  puts "FAIL input: scripts/utilization.tcl did not finish"
  exit 1
}

# Read its figures
if {![regexp -line {^slvt_share_pct: ([0-9.]+)$} $report -> slvt_share]} {
  puts "FAIL input: no slvt_share_pct line in the report"
  exit 1
}
if {![regexp -line {^starting_utilization_pct: ([0-9.]+)$} $report -> utilization]} {
  puts "FAIL input: no starting_utilization_pct line in the report"
  exit 1
}

# Hold SLVT to 35% of cells and the start to 52% within one point
if {"slvt_share" in $items} {
  result [expr {$slvt_share <= 35.0}] slvt_share "$slvt_share% of cells are SLVT, at most 35% allowed"
}
if {"starting_utilization" in $items} {
  result [expr {abs($utilization - 52.0) <= 1.0}] starting_utilization "$utilization%, 51 to 53% allowed"
}

puts "targets check: $failures failed"
exit [expr {$failures > 0}]
