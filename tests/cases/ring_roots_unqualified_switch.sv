// Clock switch without the test_mode qualifier

module raq_clock_switch (
  input  logic clk_aligned,
  input  logic clk_delayed,
  input  logic select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic clk_out
);

  logic select_aligned;
  logic select_delayed;

  // Latch the select while the aligned clock is low
  always_latch begin
    if (!clk_aligned) begin
      select_aligned = select;
    end
  end

  // Latch the aligned copy while the delayed clock is low
  always_latch begin
    if (!clk_delayed) begin
      select_delayed = select_aligned;
    end
  end

  // Pass the delayed branch whenever its latch is set, even outside test mode
  assign clk_out = (clk_aligned & !select_aligned) | (clk_delayed & select_delayed);

endmodule
