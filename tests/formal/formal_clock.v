// ---------------------------------------------------------------------------
// formal_clock.v : proof top that toggles the clock every step
// ---------------------------------------------------------------------------

module formal_clock;

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  `MITER u_miter (
    .clk (clk)
  );

endmodule
