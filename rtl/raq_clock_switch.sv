// Glitch-free clock switch

module raq_clock_switch (
  input  logic clk_aligned,
  input  logic clk_delayed,
  input  logic select,
  input  logic test_mode,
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
  // Taking it from the aligned latch, not from select, moves both branches over at the same scan_clk edge,
  // so select may change at any time in the period.
  always_latch begin
    if (!clk_delayed) begin
      select_delayed = select_aligned;
    end
  end

  // Gate each clock with its own latch and combine the branches
  // Qualify the delayed latch with test_mode. It opens only while its tap is low and may come up at 1, and a
  // ring root's tap stays parked whenever clk stops, which would hold the root high in func.
  assign clk_out = (clk_aligned & !select_aligned) | (clk_delayed & select_delayed & test_mode);

endmodule
