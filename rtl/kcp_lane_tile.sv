// ---------------------------------------------------------------------------
// kcp_lane_tile.sv : 4x4 FP32 tile with word clock gates
// ---------------------------------------------------------------------------

module kcp_lane_tile #(
  parameter bit TILE_GATE = 1'b1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [15:0]       write,
  input  logic [31:0]       data,
  output logic [15:0][31:0] words,
  output logic [15 + TILE_GATE:0] gate_enable
);

  // Each word has its own gate, so the word registers need no load enable.
  // A tile gate above them runs their clock pins only while the tile is
  // written.
  logic tile_clk;

  if (TILE_GATE) begin : g_tile_gate
    assign gate_enable[16] = |write | !rst_n;

    kcp_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (gate_enable[16]),
      .test_enable (test_enable),
      .gated_clk   (tile_clk)
    );
  end else begin : g_free
    assign tile_clk = clk;
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    assign gate_enable[w] = write[w] | !rst_n;

    kcp_clock_gate u_gate (
      .clk         (tile_clk),
      .enable      (gate_enable[w]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= data;
    end

    assign words[w] = word;
  end

endmodule
