// Shift group clock roots

module raq_shift_roots #(
  parameter bit DELAY_LINE = 1'b1
) (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:1] line_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:1] line_out,
  output logic [3:0] group_clock
);

  logic       shift;
  logic [3:0] delayed_clock;

  // Take the delayed clocks only while shifting in test mode
  assign shift = test_mode & scan_en;

  // Delay line, one step for each group after the first
  // The ring roots take the core roots' line, so that both trees' shift edges share one line and differ only
  // below it. Two lines of their own put each line's full on-chip variation between a core and a ring group.
  assign delayed_clock[0] = clk;

  if (DELAY_LINE) begin : g_line
    raq_clock_delay u_delay1 (
      .clk_in  (delayed_clock[0]),
      .clk_out (delayed_clock[1])
    );

    raq_clock_delay u_delay2 (
      .clk_in  (delayed_clock[1]),
      .clk_out (delayed_clock[2])
    );

    raq_clock_delay u_delay3 (
      .clk_in  (delayed_clock[2]),
      .clk_out (delayed_clock[3])
    );
  end else begin : g_shared
    assign delayed_clock[3:1] = line_in;
  end

  assign line_out = delayed_clock[3:1];

  // Group roots
  // Group 0 switches between two copies of the same clock, which keeps its insertion delay equal to the others'.
  raq_clock_switch u_switch0 (
    .clk_aligned (clk),
    .clk_delayed (delayed_clock[0]),
    .select      (shift),
    .test_mode   (test_mode),
    .clk_out     (group_clock[0])
  );

  raq_clock_switch u_switch1 (
    .clk_aligned (clk),
    .clk_delayed (delayed_clock[1]),
    .select      (shift),
    .test_mode   (test_mode),
    .clk_out     (group_clock[1])
  );

  raq_clock_switch u_switch2 (
    .clk_aligned (clk),
    .clk_delayed (delayed_clock[2]),
    .select      (shift),
    .test_mode   (test_mode),
    .clk_out     (group_clock[2])
  );

  raq_clock_switch u_switch3 (
    .clk_aligned (clk),
    .clk_delayed (delayed_clock[3]),
    .select      (shift),
    .test_mode   (test_mode),
    .clk_out     (group_clock[3])
  );

endmodule
