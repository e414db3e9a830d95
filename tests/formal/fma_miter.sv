// ---------------------------------------------------------------------------
// fma_miter.sv : the multiply-add against release 1.2's
// ---------------------------------------------------------------------------

module fma_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [31:0] in_a,
  input logic [31:0] in_b,
  input logic [31:0] in_c
);

  logic        reference_valid;
  logic        current_valid;
  logic [31:0] reference_result;
  logic [31:0] current_result;

  kcp_fma_reference u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (reference_valid),
    .out_result (reference_result)
  );

  kcp_fma u_current (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .out_valid  (current_valid),
    .out_result (current_result)
  );

  // Each stage is written only from the one before, so from the seventh
  // cycle both outputs depend on the inputs alone, whatever state they
  // started in.
  logic [2:0] cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  always_comb begin
    if (cycles == 3'd7) begin
      assert (current_valid == reference_valid);
      assert (current_result == reference_result);
    end
  end

endmodule
