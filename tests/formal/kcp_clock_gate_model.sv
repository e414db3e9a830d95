// ---------------------------------------------------------------------------
// kcp_clock_gate_model.sv : latch and AND model of the clock gate
// ---------------------------------------------------------------------------

// Behaviour of the kit's gate cell for the proofs: the enable and the test
// enable are latched while the clock is low and AND the clock.
module kcp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch <= enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
