// ---------------------------------------------------------------------------
// chol_fma_model.sv : free-result model of the multiply-add pipeline
// ---------------------------------------------------------------------------

// The result register takes a free value at every edge. The miter ties the
// results of the two copies where both sampled equal operands six edges
// earlier, as the RTL's six unconditional register stages do.
module kcp_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  logic [31:0] free_result;
  logic [5:0]  valid_pipe;

  free_source #(.WIDTH(32)) u_free (
    .value (free_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= free_result;
  end

  assign out_valid = valid_pipe[5];

endmodule
