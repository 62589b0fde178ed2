// Shift group root testbench

`timescale 1ns/1ps

module raq_ring_roots_tb;

  parameter real CLK_PERIOD_NS = 1.176;
  parameter real RING_PERIOD_NS = 5.0;
  parameter real SCAN_PERIOD_NS = 10.0;
  parameter int PERIODS = 40;

  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic scan_clk = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // Clock roots as the top connects them
  logic       core_clk;
  logic       ring_core_clk;
  logic [3:1] shift_line;
  logic [3:0] core_group_clock;
  logic [3:0] ring_group_clock;

  raq_clock_mux u_core_clock_mux (
    .clk_a   (clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  raq_clock_mux u_ring_clock_mux (
    .clk_a   (ring_clk),
    .clk_b   (scan_clk),
    .select  (test_mode),
    .clk_out (ring_core_clk)
  );

  raq_shift_roots u_core_shift_roots (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .line_in     (3'b000),
    .line_out    (shift_line),
    .group_clock (core_group_clock)
  );

  raq_shift_roots #(
    .DELAY_LINE  (1'b0)
  ) u_ring_shift_roots (
    .clk         (ring_core_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .line_in     (shift_line),
    .line_out    (),
    .group_clock (ring_group_clock)
  );

  // Count rising edges on every root
  logic counting = 1'b0;
  int   core_edges [4];
  int   ring_edges [4];

  for (genvar group = 0; group < 4; group++) begin : g_count
    always @(posedge core_group_clock[group]) if (counting) core_edges[group]++;
    always @(posedge ring_group_clock[group]) if (counting) ring_edges[group]++;
  end

  // Power-up state of the switch latches
  logic start_aligned;
  logic start_delayed;

  `define HOLD_SWITCH(path) \
    force path.select_aligned = start_aligned; \
    force path.select_delayed = start_delayed;

  `define FREE_SWITCH(path) \
    release path.select_aligned; \
    release path.select_delayed;

  `define SELECTS_DELAYED(path) (path.select_aligned === 1'b1 && path.select_delayed === 1'b1)

  // Start every switch latch at the given values, as a latch may come up, then let the latches go
  task automatic power_up(input logic aligned, input logic delayed);
    start_aligned = aligned;
    start_delayed = delayed;
    `HOLD_SWITCH(u_core_shift_roots.u_switch0)
    `HOLD_SWITCH(u_core_shift_roots.u_switch1)
    `HOLD_SWITCH(u_core_shift_roots.u_switch2)
    `HOLD_SWITCH(u_core_shift_roots.u_switch3)
    `HOLD_SWITCH(u_ring_shift_roots.u_switch0)
    `HOLD_SWITCH(u_ring_shift_roots.u_switch1)
    `HOLD_SWITCH(u_ring_shift_roots.u_switch2)
    `HOLD_SWITCH(u_ring_shift_roots.u_switch3)
    #1;
    `FREE_SWITCH(u_core_shift_roots.u_switch0)
    `FREE_SWITCH(u_core_shift_roots.u_switch1)
    `FREE_SWITCH(u_core_shift_roots.u_switch2)
    `FREE_SWITCH(u_core_shift_roots.u_switch3)
    `FREE_SWITCH(u_ring_shift_roots.u_switch0)
    `FREE_SWITCH(u_ring_shift_roots.u_switch1)
    `FREE_SWITCH(u_ring_shift_roots.u_switch2)
    `FREE_SWITCH(u_ring_shift_roots.u_switch3)
  endtask

  // Run one clock from high for a number of periods, ending high
  typedef enum int {CLOCK_CORE, CLOCK_RING, CLOCK_SCAN} clock_name_t;

  task automatic set_clock(input clock_name_t clock, input logic level);
    if (clock == CLOCK_CORE) clk = level;
    else if (clock == CLOCK_RING) ring_clk = level;
    else scan_clk = level;
  endtask

  task automatic run_clock(input clock_name_t clock, input real period, input int periods);
    repeat (periods) begin
      #(period / 2.0) set_clock(clock, 1'b0);
      #(period / 2.0) set_clock(clock, 1'b1);
    end
  endtask

  int failures = 0;
  int cases = 0;

  // Compare both trees' edge counts with the expected counts
  task automatic judge(input string name, input int core_expected, input int ring_expected);
    for (int group = 0; group < 4; group++) begin
      if (core_edges[group] != core_expected) begin
        $display("RING-ROOTS FAIL %s: core root %0d took %0d rising edges, expected %0d", name, group,
                 core_edges[group], core_expected);
        failures++;
      end
      if (ring_edges[group] != ring_expected) begin
        $display("RING-ROOTS FAIL %s: ring root %0d took %0d rising edges, expected %0d", name, group,
                 ring_edges[group], ring_expected);
        failures++;
      end
    end
  endtask

  // Run one case from power-up and count the edges on both trees
  // Every clock starts high, and clk stays at park_level unless it runs.
  task automatic run_case(input string name, input logic mode_test, input logic mode_scan,
                          input logic park_level, input logic aligned, input logic delayed,
                          input bit clk_runs, input int core_expected, input int ring_expected);
    cases++;
    $display("ring-roots: case %0d, %s", cases, name);
    counting = 1'b0;
    test_mode = mode_test;
    scan_en = mode_scan;
    clk = clk_runs ? 1'b1 : park_level;
    ring_clk = 1'b1;
    scan_clk = 1'b1;
    power_up(aligned, delayed);

    for (int group = 0; group < 4; group++) begin
      core_edges[group] = 0;
      ring_edges[group] = 0;
    end
    counting = 1'b1;
    if (mode_test) begin
      run_clock(CLOCK_SCAN, SCAN_PERIOD_NS, PERIODS);
    end else begin
      fork
        run_clock(CLOCK_RING, RING_PERIOD_NS, PERIODS);
        if (clk_runs) run_clock(CLOCK_CORE, CLK_PERIOD_NS, PERIODS);
      join
    end
    #(RING_PERIOD_NS / 4.0);
    counting = 1'b0;

    $display("ring-roots:   core roots 0 to 3 took %0d %0d %0d %0d rising edges, ring roots %0d %0d %0d %0d",
             core_edges[0], core_edges[1], core_edges[2], core_edges[3],
             ring_edges[0], ring_edges[1], ring_edges[2], ring_edges[3]);
    judge(name, core_expected, ring_expected);
    if ((^{core_group_clock, ring_group_clock}) === 1'bx) begin
      $display("RING-ROOTS FAIL %s: a root is unknown (core %b, ring %b)", name, core_group_clock, ring_group_clock);
      failures++;
    end
  endtask

  initial begin
    $display("ring-roots: %0d periods a case, clk %.3f ns, ring_clk %.3f ns, scan_clk %.3f ns", PERIODS,
             CLK_PERIOD_NS, RING_PERIOD_NS, SCAN_PERIOD_NS);

    // Check func with clk parked, where every ring root must pass ring_clk
    run_case("func, clk parked high, both latches up at 1", 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 0, PERIODS);
    run_case("func, clk parked high, delayed latches up at 1", 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 0, PERIODS);
    run_case("func, clk parked low, both latches up at 1", 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 0, PERIODS);
    run_case("func, clk parked low, delayed latches up at 1", 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 0, PERIODS);

    // Check func with both clocks running
    run_case("func, clk and ring_clk running", 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, PERIODS, PERIODS);

    // Check capture and shift on scan_clk
    run_case("capture, latches up at 1", 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, PERIODS, PERIODS);
    run_case("shift, latches up at 0", 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, PERIODS, PERIODS);

    // Require every switch to pass its delayed clock while shifting
    if (!(`SELECTS_DELAYED(u_core_shift_roots.u_switch0) && `SELECTS_DELAYED(u_core_shift_roots.u_switch1) &&
          `SELECTS_DELAYED(u_core_shift_roots.u_switch2) && `SELECTS_DELAYED(u_core_shift_roots.u_switch3) &&
          `SELECTS_DELAYED(u_ring_shift_roots.u_switch0) && `SELECTS_DELAYED(u_ring_shift_roots.u_switch1) &&
          `SELECTS_DELAYED(u_ring_shift_roots.u_switch2) && `SELECTS_DELAYED(u_ring_shift_roots.u_switch3))) begin
      $display("RING-ROOTS FAIL shift: a switch does not select its delayed clock");
      failures++;
    end else begin
      $display("ring-roots:   every switch selects its delayed clock");
    end

    if (failures == 0) begin
      $display("RING-ROOTS PASS %0d cases", cases);
      $finish;
    end
    $display("RING-ROOTS FAIL %0d failures in %0d cases", failures, cases);
    $fatal(1, "ring roots failed");
  end

endmodule
