# Scan shift netlist

set work $::env(SCAN_WORK)
set corner $::env(SCAN_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set write_netlist [expr {$::env(SCAN_NETLIST) eq "1"}]
set failures 0

# Count and print a fault
proc report_fault {message} {
  global failures
  incr failures
  puts "scan-shift: FAIL $message"
}

# Read the corner's libraries, which only the delay line's figures need
source $platform/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "scan-shift: read $::env(SCAN_DB) with the $corner libraries, [llength [$block getInsts]] instances"

# Apply a deliberate fault
if {$::env(SCAN_HOOK) ne ""} {
  source $::env(SCAN_HOOK)
  puts "scan-shift: applied $::env(SCAN_HOOK)"
}

# Find the group clock roots at the outputs of the clock switches, or else by their RTL names
set roots {}
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    set switch [$block findInst "u_${tree}_shift_roots.u_switch$group.combine"]
    set net "NULL"
    if {$switch ne "NULL" && [$switch findITerm Y] ne "NULL"} { set net [[$switch findITerm Y] getNet] }
    if {$net eq "NULL"} { set net [$block findNet "${tree}_group_clock\[$group\]"] }
    if {$net ne "NULL"} { dict set roots $tree$group $net }
  }
}
puts "scan-shift: [dict size $roots] of 8 group clock roots found"

# Find the delay line cells, the only cells whose delays the simulation keeps
set delay_cells {}
foreach inst [$block getInsts] {
  if {[regexp $::env(SCAN_DELAY_CELLS) [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    lappend delay_cells $inst
  }
}

# Measure each delay cell's rise and fall delay at this corner, from the Liberty tables and placed loads
if {[llength $delay_cells] > 0} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set figures [open $work/delays_$corner.txt w]
  foreach inst $delay_cells {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
      if {[$iterm isInputSignal]} { set input [$iterm getName] }
      if {[$iterm isOutputSignal]} { set output [$iterm getName] }
    }
    set rise ""
    set fall ""
    foreach edge [get_timing_edges -from [get_pins $input] -to [get_pins $output]] {
      foreach {rf var} {rise rise fall fall} {
        set delay [get_property -object_type edge $edge delay_max_$rf]
        if {$delay ne "" && ([set $var] eq "" || $delay > [set $var])} { set $var $delay }
      }
    }
    if {$rise eq "" || $fall eq ""} {
      report_fault "no $corner delay for [$inst getName]"
      continue
    }
    puts $figures [format "%s %s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $rise $fall]
  }
  close $figures
  puts "scan-shift: $corner delays of [llength $delay_cells] delay line cells written"
}
if {!$write_netlist} {
  exit [expr {$failures > 0}]
}

# Trace every chain from its scan input to its scan output
set prefix scan-shift
source $::env(PROJECT_DIR)/scripts/scan_trace.tcl

# Compare with the flow's chain listing: ports, group, length, inversion and the order of flip-flops
if {$::env(SCAN_LISTING) ne ""} {
  set file [open $::env(SCAN_LISTING)]
  set listed {}
  set listed_order {}
  set section ""
  foreach line [split [read $file] \n] {
    if {[regexp {^Chain (\d+), group (\d+)} $line -> chain group]} {
      set section $chain
      dict set listed_order $chain {}
    } elseif {$section eq "" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(yes|no)\s} $line -> chain in out group length inverted]} {
      dict set listed $chain [list $in $out $group $length $inverted]
    } elseif {$section ne "" && [regexp {^(\d+)\s+\S+\s+\S+\s+(\S+)\s*$} $line -> position name]} {
      dict lappend listed_order $section $name
    }
  }
  close $file
  set agreed 0
  for {set chain 0} {$chain < 16} {incr chain} {
    lassign [dict get $chains $chain] length parity members
    if {![dict exists $listed $chain] || ![dict exists $listed_order $chain]} {
      report_fault "chain $chain is missing from the listing $::env(SCAN_LISTING)"
      continue
    }
    lassign [dict get $listed $chain] in out group listed_length inverted
    set expected [list "scan_in\[$chain\]" "scan_out\[$chain\]" [expr {$chain / 4}] $length [expr {$parity ? "yes" : "no"}]]
    if {[list $in $out $group $listed_length $inverted] ne $expected} {
      report_fault "chain $chain is listed as $in to $out, group $group, $listed_length long, inverted $inverted, but traces as $expected"
      continue
    }
    # Compare names without the escapes that the database keeps before brackets
    set names [lmap flop $members {string map {\\ ""} [$flop getName]}]
    set order [lmap name [dict get $listed_order $chain] {string map {\\ ""} $name}]
    if {$order ne $names} {
      set position 0
      while {[lindex $order $position] eq [lindex $names $position]} { incr position }
      report_fault "chain $chain differs from the listing at position [expr {$position + 1}]: listed [lindex $order $position], traced [lindex $names $position]"
      continue
    }
    incr agreed
  }
  puts "scan-shift: $agreed of 16 chains agree with the listing in ports, group, length, inversion and order"
}

# Compare with the test protocol: ports, group, length, inversion, and each cell's place and inversion.
# A difference is counted apart from the netlist's own faults, so that the simulation still runs and shows
# what the protocol's chains do on the tester.
set protocol_faults 0
if {$::env(SCAN_STIL) ne ""} {
  source $::env(PROJECT_DIR)/scripts/stil_read.tcl
  if {[catch {read_stil $::env(SCAN_STIL)} protocol]} {
    puts "scan-shift: ERROR protocol $::env(SCAN_STIL): $protocol"
    exit 2
  }
  set agreed 0
  dict for {chain entry} [dict get $protocol chains] {
    lassign [dict get $chains $chain] length parity members parities
    set traced [lmap flop $members inversion $parities {list [string map {\\ ""} [$flop getName]] $inversion}]
    set listed [dict get $entry cells]
    set difference ""
    if {[dict get $entry inversion] != $parity} {
      set difference "inverts [dict get $entry inversion] in the protocol and $parity in the netlist"
    }
    for {set position 0} {$difference eq "" && $position < max([llength $traced], [llength $listed])} {incr position} {
      if {[lindex $listed $position] ne [lindex $traced $position]} {
        set difference "differs from the protocol at position [expr {$position + 1}]: protocol [lindex $listed $position], traced [lindex $traced $position]"
      }
    }
    if {$difference eq ""} {
      incr agreed
    } else {
      incr protocol_faults
      puts "scan-shift: FAIL chain $chain $difference"
    }
  }
  puts "scan-shift: $agreed of 16 chains agree with the protocol in length, inversion and every cell's place and inversion"
}

# Write the chains for the testbench, from the protocol where one is given
set table [open $work/chains.txt w]
dict for {chain entry} $chains {
  lassign $entry length parity members
  if {$::env(SCAN_STIL) ne ""} {
    set length [dict get $protocol chains $chain length]
    set parity [dict get $protocol chains $chain inversion]
  }
  puts $table "$chain [expr {$chain / 4}] $length $parity"
}
close $table
# Write a monitor that reads every protocol cell's state, and each scan_out at the protocol's strobe, while the
# testbench shifts. After the rise of vector k, cell p holds the bit shifted in at vector k - p + 1 with its
# inversion. Bits shifted in during the first cycles, while the group switches settle, are not judged.
if {$::env(SCAN_STIL) ne ""} {
  set monitor [open $work/protocol_cells.v w]
  set period_ns [expr {[dict get $protocol period] / 1000.0}]
  puts $monitor "`timescale 1ns/1ps\nmodule raq_protocol_cells;"
  puts $monitor "  parameter int GUARD = 8;\n  parameter int MAX_CYCLES = 4096;"
  puts $monitor "  logic \[15:0\] sent \[0:MAX_CYCLES-1\];\n  int cycle = -1;\n  bit shifting = 1'b1;"
  puts $monitor "  always @(negedge raq_scan_shift_tb.scan_en) shifting = 1'b0;"
  puts $monitor "  always @(posedge raq_scan_shift_tb.scan_clk)"
  puts $monitor "    if (shifting && raq_scan_shift_tb.test_mode === 1'b1 && cycle + 1 < MAX_CYCLES) sent\[++cycle\] = raq_scan_shift_tb.scan_in;"
  dict for {chain entry} [dict get $protocol chains] {
    set cells [dict get $entry cells]
    set length [llength $cells]
    set probes [lmap cell [lreverse $cells] {string cat "raq_scan_shift_tb.dut.\\" [lindex $cell 0] " .QN"}]
    set inversions [join [lmap cell [lreverse $cells] {lindex $cell 1}] ""]
    set strobe [expr {[dict get $entry strobe] / 1000.0}]
    puts $monitor "\n  wire \[$length:1\] qn$chain = {[join $probes ",\n    "]};"
    puts $monitor "  localparam bit \[$length:1\] invert$chain = $length'b$inversions;"
    puts $monitor "  string name$chain \[1:$length\] = '{[join [lmap cell $cells {string cat \" [lindex $cell 0] \"}] ", "]};"
    puts $monitor [string map [list @C $chain @L $length @S $strobe @P $period_ns @I [dict get $entry inversion]] {
  initial begin : chain@C
    int errors;
    int checks;
    int vector;
    errors = 0;
    checks = 0;
    vector = 0;
    #(@S);
    while (shifting) begin
      if (vector - 1 <= cycle) begin
        for (int position = 1; position <= @L; position++) begin
          if (vector - position >= GUARD) begin
            checks++;
            if (~qn@C[position] !== (sent[vector - position][@C] ^ invert@C[position])) begin
              if (errors == 0)
                $display("SCAN-SHIFT FAIL protocol chain @C: cell %0d (%s) holds %b at vector %0d, the protocol expects %b",
                         position, name@C[position], ~qn@C[position], vector, sent[vector - position][@C] ^ invert@C[position]);
              errors++;
            end
          end
        end
        if (vector - @L >= GUARD) begin
          checks++;
          if (raq_scan_shift_tb.scan_out[@C] !== (sent[vector - @L][@C] ^ 1'b@I)) begin
            if (errors == 0)
              $display("SCAN-SHIFT FAIL protocol chain @C: scan_out strobed at @S ns shows %b at vector %0d, the protocol expects %b",
                       raq_scan_shift_tb.scan_out[@C], vector, sent[vector - @L][@C] ^ 1'b@I);
            errors++;
          end
        end
      end
      vector++;
      #(@P);
    end
    if (checks == 0) begin
      $display("scan-shift: protocol chain @C misses: nothing was checked");
      raq_scan_shift_tb.failures++;
    end else if (errors > 0) begin
      $display("scan-shift: protocol chain @C misses: %0d of %0d cell states and strobes wrong", errors, checks);
      raq_scan_shift_tb.failures++;
    end else begin
      $display("scan-shift: protocol chain %2d holds its @L cells in order and strobes scan_out at @S ns, %0d checks", @C, checks);
    end
  end}]
  }
  puts $monitor "endmodule"
  close $monitor
  puts "scan-shift: wrote the protocol's cell monitor for [dict size [dict get $protocol chains]] chains"
}

set order [open $work/chain_order.txt w]
dict for {chain entry} $chains {
  set position 0
  foreach flop [lindex $entry 2] {
    puts $order "$chain [incr position] [$flop getName]"
  }
}
close $order

# Write a module that reads every chain cell's state for the testbench. A cell's scan bit is the value that it
# took at SI, the inverse of QN, and its inversion is the parity from scan_in to that SI.
set cell_probes [open $work/chain_cells.v w]
puts $cell_probes "`timescale 1ns/1ps\nmodule raq_chain_cells;"
dict for {chain entry} $chains {
  lassign $entry length parity members parities
  set names [lmap flop $members {string map {\\ ""} [$flop getName]}]
  set count [llength $names]
  if {$count == 0} continue
  puts $cell_probes "  wire \[$count:1\] qn$chain = {[join [lmap name [lreverse $names] {string cat "raq_scan_shift_tb.dut.\\" $name " .QN"}] ",\n    "]};"
  puts $cell_probes "  localparam bit \[$count:1\] invert$chain = $count'b[join [lreverse $parities] ""];"
  puts $cell_probes "  string name$chain \[1:$count\] = '{[join [lmap name $names {string cat \" $name \"}] ", "]};"
}
set functions {
  length int chain {$count} 0
  held logic {chain, input int position} {~qn$chain[position]} 1'bx
  inverted bit {chain, input int position} {invert$chain[position]} 1'b0
  name string {chain, input int position} {name$chain[position]} {""}
}
foreach {function type arguments body default} $functions {
  puts $cell_probes "\n  function automatic $type ${function}(input int $arguments);\n    case (chain)"
  dict for {chain entry} $chains {
    set count [llength [lindex $entry 2]]
    if {$count > 0} { puts $cell_probes "      $chain: $function = [subst -nocommands $body];" }
  }
  puts $cell_probes "      default: $function = $default;\n    endcase\n  endfunction"
}
puts $cell_probes "endmodule"
close $cell_probes
puts "scan-shift: wrote the cell probes of [dict size $chains] chains"

# Keep the cone of everything that shifting depends on: scan inputs, enables and clocks of every scan
# flip-flop, the scan outputs and the group roots. The rest, the functional D inputs above all, is left
# undriven and so unknown, so that any dependence of the shift on it shows as X at a scan output.
set keep {}
set queue {}
foreach flop $scan_flops {
  foreach pin {SI SE CLK} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend queue [$port getNet] }
}
lappend queue {*}[dict values $roots]
set visited {}

# Keep every cell but fillers and taps for a full run
if {$::env(SCAN_FULL) eq "1"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match TAPCELL* [[$inst getMaster] getName]]} { dict set keep [$inst getName] 1 }
  }
  set queue {}
}

# Walk back from the seeds, through every input of a cell except a scan flip-flop's D and a macro's data
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $visited [$net getId]]} continue
  dict set visited [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $keep [$inst getName]]} continue
    dict set keep [$inst getName] 1
    set master [$inst getMaster]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set pin [[$input getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin ni {SI SE CLK}} continue
      if {[$master isBlock] && [[$input getMTerm] getSigType] ne "CLOCK"} continue
      lappend queue [$input getNet]
    }
  }
}
set total [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} { odb::dbInst_destroy $inst }
}
puts "scan-shift: kept [dict size $keep] of $total instances in the shift cone"

# Bring the group roots out on probe ports, left open where a root is missing
foreach tree {core ring} {
  for {set group 0} {$group < 4} {incr group} {
    set name "sim_${tree}_root_$group"
    if {[dict exists $roots $tree$group]} {
      set net [dict get $roots $tree$group]
    } else {
      set net [odb::dbNet_create $block "${name}_open"]
    }
    set port [odb::dbBTerm_create $net $name]
    $port setIoType OUTPUT
  }
}

# Write the netlist and the list of masters it uses
write_verilog $work/raq_shift.v
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] 1 }
set list [open $work/masters.txt w]
puts $list [join [lsort [dict keys $masters]] \n]
close $list
set list [open $work/delay_cells.txt w]
foreach inst $delay_cells { puts $list [$inst getName] }
close $list
puts "scan-shift: wrote $work/raq_shift.v with [dict size $masters] masters"

if {$failures > 0} {
  puts "scan-shift: chain structure faults: $failures"
  exit 1
}
if {$protocol_faults > 0} {
  puts "scan-shift: protocol faults: $protocol_faults"
  exit 3
}
