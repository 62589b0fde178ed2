// Scan shift testbench

`timescale 1ns/1ps

module raq_scan_shift_tb;
  parameter real SCAN_PERIOD_NS = 10.0;
  parameter int EXTRA_CYCLES = 64;
  parameter int SETTLE_CYCLES = 4;
  parameter int MAX_CYCLES = 4096;
  parameter int MAX_PERIODS = 32768;
  parameter real SAMPLE_NS = 0.95 * SCAN_PERIOD_NS;
  parameter real GLITCH_NS = 0.1;
  parameter real ALIGN_NS = 0.001;
  parameter real WINDOW_START_NS = 5.5;
  parameter real WINDOW_END_NS = 6.2;

  // Delay line corner, read by the delay cell models
  bit slow_corner = 1'b1;

  // Test ports
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [7:0]  root;

  raq dut (
    .clk(1'b0),
    .ring_clk(1'b0),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sim_core_root_0(root[0]),
    .sim_core_root_1(root[1]),
    .sim_core_root_2(root[2]),
    .sim_core_root_3(root[3]),
    .sim_ring_root_0(root[4]),
    .sim_ring_root_1(root[5]),
    .sim_ring_root_2(root[6]),
    .sim_ring_root_3(root[7])
  );

  // Run scan_clk, rising at SCAN_PERIOD_NS / 2 and every period after
  always #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  // Chains as traced in the netlist
  int chain_length [0:15];
  bit chain_inverts [0:15];
  int longest = 0;
  int failures = 0;

  // Points at which scan_en changes
  int    changes = 0;
  string change_word [0:7];
  real   change_value [0:7];
  int    change_first [0:7];
  int    change_second [0:7];

  // Shifted and observed bits
  logic sent [0:15][0:MAX_CYCLES-1];
  logic seen [0:15][0:MAX_CYCLES-1];
  logic fill [0:15][0:MAX_CYCLES-1];

  // Root edges per scan_clk period
  int  edge_count [0:7][0:MAX_PERIODS-1];
  real edge_offset [0:7][0:MAX_PERIODS-1];
  real rise_time [0:7];
  int  glitches [0:7];
  bit  present [0:7];
  real shift_offset [0:7];
  string root_name [0:7] = '{"core 0", "core 1", "core 2", "core 3", "ring 0", "ring 1", "ring 2", "ring 3"};

  // Report a failure
  task automatic fail(input string message);
    failures++;
    $display("SCAN-SHIFT FAIL %s", message);
  endtask

  // Stop when the run cannot be made
  task automatic give_up(input string message);
    $display("SCAN-SHIFT ERROR %s", message);
    $finish;
  endtask

  // Number the scan_clk period that holds a time
  function automatic int period_of(input real time_ns);
    return $floor((time_ns - SCAN_PERIOD_NS / 2.0 + 1.0e-6) / SCAN_PERIOD_NS);
  endfunction

  // Count every rising edge of every root, and flag pulses shorter than a glitch
  for (genvar index = 0; index < 8; index++) begin : monitor
    always @(posedge root[index]) begin
      int period;
      period = period_of($realtime);
      if (period >= 0 && period < MAX_PERIODS) begin
        edge_count[index][period]++;
        edge_offset[index][period] = $realtime - (SCAN_PERIOD_NS / 2.0 + period * SCAN_PERIOD_NS);
      end
      rise_time[index] = $realtime;
    end
    always @(negedge root[index]) begin
      if (rise_time[index] >= 0.0 && $realtime - rise_time[index] < GLITCH_NS) glitches[index]++;
    end
  end

  // Read the chain table
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int group;
    int length;
    int inverts;
    if (!$value$plusargs("chains=%s", path)) give_up("no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) give_up({"cannot open ", path});
    for (int line = 0; line < 16; line++) begin
      if ($fscanf(file, "%d %d %d %d", chain, group, length, inverts) != 4 || chain != line)
        give_up($sformatf("line %0d of %s is not chain %0d", line + 1, path, line));
      if (length < 1 || length + EXTRA_CYCLES > MAX_CYCLES) give_up($sformatf("chain %0d has length %0d", chain, length));
      chain_length[chain] = length;
      chain_inverts[chain] = inverts[0];
      if (length > longest) longest = length;
    end
    $fclose(file);
    $display("scan-shift: 16 chains read, the longest has %0d flip-flops", longest);
  endtask

  // Find the shift that a chain's output shows, for the report of a mismatch
  task automatic find_length(input int chain, input int total, output int found, output bit inverted);
    found = 0;
    inverted = 1'b0;
    for (int length = 1; length + EXTRA_CYCLES <= total && found == 0; length++) begin
      for (int parity = 0; parity < 2 && found == 0; parity++) begin
        bit match;
        match = 1'b1;
        for (int cycle = length - 1; cycle < total && match; cycle++)
          match = seen[chain][cycle] === (sent[chain][cycle - length + 1] ^ parity[0]);
        if (match) begin
          found = length;
          inverted = parity[0];
        end
      end
    end
  endtask

  // Shift a different pseudo-random stream into every chain and compare what leaves each after its length
  task automatic flush();
    int total;
    logic [15:0] lfsr [0:15];
    total = longest + EXTRA_CYCLES;
    for (int chain = 0; chain < 16; chain++) lfsr[chain] = 16'hace1 ^ (16'h3b1d * (chain + 1));
    $display("scan-shift: flushing every chain for %0d cycles", total);
    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = {lfsr[chain][0], lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'h2d00 : 16'h0000);
        sent[chain][cycle] = lfsr[chain][15];
        scan_in[chain] = lfsr[chain][15];
      end
      @(posedge scan_clk);
      #(SAMPLE_NS);
      for (int chain = 0; chain < 16; chain++) seen[chain][cycle] = scan_out[chain];
      if ((cycle + 1) % 200 == 0) $display("scan-shift: cycle %0d of %0d", cycle + 1, total);
    end

    for (int chain = 0; chain < 16; chain++) begin
      int length;
      int errors;
      int first;
      int found;
      bit inverted;
      string inversion;
      string diagnosis;
      length = chain_length[chain];
      errors = 0;
      first = -1;
      for (int cycle = length - 1; cycle < total; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ chain_inverts[chain])) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      inversion = chain_inverts[chain] ? ", inverted" : ", not inverted";
      if (errors == 0) begin
        $display("scan-shift: chain %2d passes, %0d bits out after %0d flip-flops%s", chain, total - length + 1, length,
                 inversion);
      end else begin
        find_length(chain, total, found, inverted);
        diagnosis = "the output follows no shift of the input";
        if (found > 0)
          diagnosis = $sformatf("the output follows the input after %0d flip-flops%s", found,
                                inverted ? ", inverted" : ", not inverted");
        fail($sformatf("chain %0d: %0d of %0d bits wrong, first at cycle %0d (out %b, expected %b), %s", chain, errors,
                       total - length + 1, first + 1, seen[chain][first], sent[chain][first - length + 1] ^ chain_inverts[chain],
                       diagnosis));
      end
    end
  endtask

  // Check the edges of every root over a range of periods: one edge each, no glitch, and the offsets given
  task automatic check_periods(input string label, input int first, input int last, input int capture_index);
    if (last >= MAX_PERIODS) give_up($sformatf("%s: period %0d is beyond the %0d that the edge counts hold", label, last, MAX_PERIODS));
    for (int index = 0; index < 8; index++) begin
      if (!present[index]) continue;
      for (int period = first; period <= last; period++) begin
        bit capture;
        string kind;
        capture = period - first == capture_index;
        kind = "shift";
        if (capture) kind = "capture";
        if (edge_count[index][period] != 1) begin
          fail($sformatf("%s: root %s saw %0d edges in %s period %0d", label, root_name[index], edge_count[index][period],
                         kind, period - first));
        end else if (capture && (edge_offset[index][period] > edge_offset[0][period] + ALIGN_NS
                                 || edge_offset[index][period] < edge_offset[0][period] - ALIGN_NS)) begin
          fail($sformatf("%s: root %s edge at %.3f ns in the capture period, core root 0 at %.3f ns", label,
                         root_name[index], edge_offset[index][period], edge_offset[0][period]));
        end else if (!capture && (edge_offset[index][period] > shift_offset[index] + ALIGN_NS
                                  || edge_offset[index][period] < shift_offset[index] - ALIGN_NS)) begin
          fail($sformatf("%s: root %s edge at %.3f ns in shift period %0d, %.3f ns when shifting steadily", label,
                         root_name[index], edge_offset[index][period], period - first, shift_offset[index]));
        end
      end
      if (glitches[index] > 0) fail($sformatf("%s: root %s had %0d pulses shorter than %.2f ns", label, root_name[index],
                                             glitches[index], GLITCH_NS));
      glitches[index] = 0;
    end
  endtask

  // Check that every chain cell holds the fill bit shifted into it, where last is the fill cycle of the first cell
  task automatic check_cells(input string label, input int last);
    int wrong_chains;
    int wrong_cells;
    int cells;
    int first_chain;
    int first_position;
    logic first_held;
    logic first_expected;
    bit group_wrong [0:3];
    string groups;
    wrong_chains = 0;
    wrong_cells = 0;
    cells = 0;
    first_chain = -1;
    for (int group = 0; group < 4; group++) group_wrong[group] = 1'b0;
    for (int chain = 0; chain < 16; chain++) begin
      int errors;
      errors = 0;
      for (int position = 1; position <= raq_chain_cells.length(chain); position++) begin
        logic held;
        logic expected;
        held = raq_chain_cells.held(chain, position);
        expected = fill[chain][last - position + 1] ^ raq_chain_cells.inverted(chain, position);
        cells++;
        if (held !== expected) begin
          errors++;
          if (first_chain < 0) begin
            first_chain = chain;
            first_position = position;
            first_held = held;
            first_expected = expected;
          end
        end
      end
      if (errors > 0) begin
        wrong_chains++;
        wrong_cells += errors;
        group_wrong[chain / 4] = 1'b1;
      end
    end
    if (cells == 0) begin
      fail($sformatf("%s: the netlist has no chain cells to read", label));
    end else if (wrong_chains == 0) begin
      $display("scan-shift: %s: all %0d chain cells hold their shifted bits before the capture edge", label, cells);
    end else begin
      groups = "";
      for (int group = 0; group < 4; group++) begin
        if (!group_wrong[group]) continue;
        if (groups == "") groups = $sformatf("%0d", group);
        else groups = $sformatf("%s, %0d", groups, group);
      end
      if (groups.len() == 1) groups = {"group ", groups};
      else groups = {"groups ", groups};
      fail($sformatf("%s: %0d of %0d chain cells in %0d chains of %s missed their last shift, first chain %0d cell %0d (%s) holds %b, expected %b",
                     label, wrong_cells, cells, wrong_chains, groups, first_chain, first_position,
                     raq_chain_cells.name(first_chain, first_position), first_held, first_expected));
    end
  endtask

  // Fill every chain with known bits, drop scan_en at a point of the last shift period and read every chain cell
  // before the capture edge, then raise scan_en at the same point of the capture period
  task automatic change_scan_en(input string corner, input string point, input real offset_ns);
    int first;
    int earlier;
    int cycles;
    string label;
    logic [15:0] lfsr [0:15];
    if (point == "") label = $sformatf("%s, scan_en changed at %.2f ns", corner, offset_ns);
    else label = $sformatf("%s, scan_en changed %s (%.2f ns)", corner, point, offset_ns);
    cycles = longest + 1;
    for (int chain = 0; chain < 16; chain++) if (raq_chain_cells.length(chain) >= cycles) cycles = raq_chain_cells.length(chain) + 1;
    if (cycles > MAX_CYCLES) give_up($sformatf("%0d fill cycles are more than %0d", cycles, MAX_CYCLES));
    for (int chain = 0; chain < 16; chain++) begin
      lfsr[chain] = 16'h5a3c ^ (16'h1f2b * (chain + 1)) ^ $rtoi(offset_ns * 1000.0);
      if (lfsr[chain] == 16'h0000) lfsr[chain] = 16'h0001;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 16; chain++) begin
        lfsr[chain] = {lfsr[chain][0], lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'h2d00 : 16'h0000);
        fill[chain][cycle] = lfsr[chain][15];
        scan_in[chain] = lfsr[chain][15];
      end
      @(posedge scan_clk);
      if (cycle < cycles - 1) #(SAMPLE_NS);
    end
    first = period_of($realtime);
    #(offset_ns);
    scan_en = 1'b0;
    #(SAMPLE_NS - offset_ns);
    check_cells(label, cycles - 1);
    @(posedge scan_clk);
    #(offset_ns);
    scan_en = 1'b1;
    repeat (2) @(posedge scan_clk);
    #(SAMPLE_NS);
    earlier = failures;
    check_periods(label, first, first + 3, 1);
    if (failures == earlier)
      $display("scan-shift: %s: shift, capture, shift, shift, one edge a period at every root", label);
  endtask

  // Read the points at which scan_en changes: each line is "at NS", or "between G H" for the midpoint of core
  // roots G and H's shift edges. Without a file, the points are the window's start, middle and end.
  task automatic read_changes();
    string path;
    string line;
    string word;
    int file;
    int number;
    int first;
    int second;
    real offset;
    changes = 0;
    if (!$value$plusargs("changes=%s", path)) begin
      change_word[0] = "at";
      change_value[0] = WINDOW_START_NS;
      change_word[1] = "at";
      change_value[1] = (WINDOW_START_NS + WINDOW_END_NS) / 2.0;
      change_word[2] = "at";
      change_value[2] = WINDOW_END_NS;
      changes = 3;
      $display("scan-shift: scan_en changes at %.2f, %.2f and %.2f ns, the window's start, middle and end",
               change_value[0], change_value[1], change_value[2]);
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) give_up({"cannot open ", path});
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%s", word) != 1 || word.substr(0, 0) == "#") continue;
      if ($sscanf(line, "at %f", offset) == 1) begin
        if (offset <= 0.0 || offset >= SAMPLE_NS)
          give_up($sformatf("line %0d of %s: %.2f ns is not inside (0, %.2f) ns", number, path, offset, SAMPLE_NS));
        change_word[changes] = "at";
        change_value[changes] = offset;
      end else if ($sscanf(line, "between %d %d", first, second) == 2 && first >= 0 && second <= 3 && first < second) begin
        change_word[changes] = "between";
        change_first[changes] = first;
        change_second[changes] = second;
      end else begin
        give_up($sformatf("line %0d of %s is neither \"at NS\" nor \"between G H\"", number, path));
      end
      changes++;
      if (changes > 8) give_up($sformatf("%s lists more than 8 points", path));
    end
    $fclose(file);
    if (changes == 0) give_up({path, " lists no point"});
    $display("scan-shift: %0d points of change read from %s", changes, path);
  endtask

  // Check the group roots at one corner of the delay line
  task automatic check_roots(input string corner, input bit slow);
    int period;
    string offsets;
    slow_corner = slow;
    repeat (SETTLE_CYCLES) @(posedge scan_clk);
    #(SAMPLE_NS);
    for (int index = 0; index < 8; index++) glitches[index] = 0;

    // Measure the steady shift edges
    repeat (4) @(posedge scan_clk);
    period = period_of($realtime);
    #(SAMPLE_NS);
    offsets = "";
    for (int index = 0; index < 8; index++) begin
      if (!present[index]) continue;
      shift_offset[index] = edge_offset[index][period];
      offsets = {offsets, $sformatf(", %s %.3f", root_name[index], shift_offset[index])};
    end
    $display("scan-shift: %s shift edges after the scan_clk rise (ns)%s", corner, offsets);
    check_periods({corner, " steady shift"}, period - 3, period, -1);
    for (int tree = 0; tree < 2; tree++) begin
      for (int group = 1; group < 4; group++) begin
        if (present[4 * tree + group] && present[4 * tree + group - 1]
            && shift_offset[4 * tree + group] <= shift_offset[4 * tree + group - 1])
          fail($sformatf("%s: root %s shifts at %.3f ns, no later than root %s", corner, root_name[4 * tree + group],
                         shift_offset[4 * tree + group], root_name[4 * tree + group - 1]));
      end
    end

    // Change scan_en at each point
    for (int index = 0; index < changes; index++) begin
      if (change_word[index] == "at") begin
        change_scan_en(corner, "", change_value[index]);
      end else if (present[change_first[index]] && present[change_second[index]]) begin
        change_scan_en(corner, $sformatf("between the edges of groups %0d and %0d", change_first[index], change_second[index]),
                       (shift_offset[change_first[index]] + shift_offset[change_second[index]]) / 2.0);
      end else begin
        fail($sformatf("%s: core root %0d or %0d is missing, so scan_en was not changed between them", corner,
                       change_first[index], change_second[index]));
      end
    end
  endtask

  initial begin
    int roots;
    for (int index = 0; index < 8; index++) begin
      rise_time[index] = -1.0;
      glitches[index] = 0;
      for (int period = 0; period < MAX_PERIODS; period++) edge_count[index][period] = 0;
    end
    read_chains();
    read_changes();

    // Settle the clock switches in shift mode
    repeat (SETTLE_CYCLES) @(posedge scan_clk);
    #(SAMPLE_NS);
    roots = 0;
    for (int index = 0; index < 8; index++) begin
      present[index] = root[index] !== 1'bz;
      roots += present[index];
    end
    $display("scan-shift: test_mode and scan_en high, %0d group roots in the netlist", roots);

    // Flush every chain with the slow delay line
    flush();

    // Count the edges at every root across changes of scan_en at both corners
    if (roots == 0) begin
      fail("the netlist has no group clock roots, so the edges at a change of scan_en were not checked");
    end else begin
      for (int index = 0; index < 8; index++)
        if (!present[index]) fail($sformatf("root %s is missing from the netlist", root_name[index]));
      check_roots("SS", 1'b1);
      check_roots("FF", 1'b0);
    end

    if (failures == 0) $display("SCAN-SHIFT PASS");
    else $display("scan-shift: %0d failures", failures);
    $finish;
  end
endmodule
