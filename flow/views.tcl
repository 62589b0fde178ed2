# Hand-off views of one corner

source $::env(PROJECT_DIR)/flow/load.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read this corner alone. With several corners in one session, every view takes the slow clock-to-output.
read_libraries $corner
read_db $build/final/raq.odb
source $platform/setRC.tcl

# Read the functional constraints without the driving cell, which write_timing_model would count into every arc
set text [open $::env(PROJECT_DIR)/constraints/func.sdc]
set lines {}
foreach line [split [read $text] "\n"] {
  if {![string match set_driving_cell* $line]} { lappend lines $line }
}
close $text
set sdc $views/func_${corner}_no_driver.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate the routed wires
read_spef $views/raq.spef

# Write the timing model
write_timing_model -library_name raq_$corner $views/raq_$corner.lib
puts "views: wrote $views/raq_$corner.lib"

# Replace the clock insertion delays with those of the flip-flops and macros. The tool takes them from every
# clocked pin, including the shift-group switches' latches at the roots and at the delay line's taps, which
# gave 62.6 ps early and 4,526.7 ps late for clk at SS (run 22) against about 300 to 543 ps at the registers.
# Neither a stopped clock sense nor disabled latches change what it finds. The model is made without derates,
# so these figures are measured without them too, from the clock's own edge at each register.
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */fakeregfile_64x64]
}
sta::find_timing_cmd 1
set insertion {}
foreach clock_name {clk ring_clk} {
  set edge_time [dict create rise 0.0 fall [expr {[get_property [get_clocks $clock_name] period] / 2.0}]]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    if {![regexp {^(SDF|DFF|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne [list $clock_name]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      foreach {arc bound} {min_clock_tree_path min max_clock_tree_path max} {
        set arrival_path [sta::vertex_worst_arrival_path_rf $vertex $transition $bound]
        if {$arrival_path eq "NULL"} continue
        set arrival [expr {[$arrival_path arrival] * 1e12 - [dict get $edge_time $transition]}]
        set key [list $clock_name $arc $transition]
        if {![dict exists $insertion $key] || ($bound eq "min" ? $arrival < [dict get $insertion $key] : $arrival > [dict get $insertion $key])} {
          dict set insertion $key $arrival
        }
      }
    }
  }
}
set library_file [open $views/raq_$corner.lib]
set lines [split [read $library_file] \n]
close $library_file
set clock_name ""
set arc ""
set transition ""
set replaced 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> name]} {
    set clock_name [expr {$name in {clk ring_clk} ? $name : ""}]
    set arc ""
  } elseif {$clock_name ne "" && [regexp {timing_type : ((min|max)_clock_tree_path);} $line -> arc]} {
  } elseif {$clock_name ne "" && [regexp {cell_(rise|fall)\(scalar\)} $line -> transition]} {
  } elseif {$clock_name ne "" && $arc ne "" && $transition ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head old tail]} {
    set key [list $clock_name $arc $transition]
    if {![dict exists $insertion $key]} { error "views: no register arrival for $key" }
    puts [format "views: %s %s %s %.1f ps, was %.1f" $clock_name $arc $transition [dict get $insertion $key] $old]
    lset lines $index [format "%s%.5f%s" $head [dict get $insertion $key] $tail]
    set transition ""
    incr replaced
  }
}
if {$replaced != 8} { error "views: replaced $replaced clock insertion delays in raq_$corner.lib, not 8" }
set library_file [open $views/raq_$corner.lib w]
puts -nonewline $library_file [join $lines \n]
close $library_file
puts "views: clock insertion delays of raq_$corner.lib set from the registers"
