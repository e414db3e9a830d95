// ---------------------------------------------------------------------------
// history_match.sv : ties two copies of a unit with equal input histories
// ---------------------------------------------------------------------------

// A unit that starts in the same state in both copies and has seen the same
// inputs at every step gives the same outputs. The history is sampled on
// both clock phases, since the proof clock toggles at every step.
module history_match #(
  parameter int INPUTS  = 1,
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic [INPUTS-1:0]  gold_in,
  input  logic [INPUTS-1:0]  gate_in,
  input  logic [OUTPUTS-1:0] gold_out,
  input  logic [OUTPUTS-1:0] gate_out
);

  logic same_now;
  logic same_low  = 1'b1;
  logic same_high = 1'b1;

  assign same_now = gold_in == gate_in;

  always_ff @(posedge clk) begin
    same_low <= same_low & same_now;
  end

  always_ff @(negedge clk) begin
    same_high <= same_high & same_now;
  end

  always_comb begin
    if (same_low && same_high && same_now) begin
      assume (gold_out == gate_out);
    end
  end

endmodule
