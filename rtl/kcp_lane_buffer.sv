// ---------------------------------------------------------------------------
// kcp_lane_buffer.sv : double-buffered operand tile with word clock gates
// ---------------------------------------------------------------------------

module kcp_lane_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // loads
  input  logic        load_set,
  input  logic [15:0] write_south,
  input  logic [31:0] south_data,
  input  logic [15:0] write_north,
  input  logic [31:0] north_data,

  // reads
  input  logic        read_set,
  input  logic [3:0]  read_position,
  output logic [31:0] read_word,

  output logic [33:0] gate_enable
);

  // Word data
  // Only one set loads at a time, so both sets share the select between the
  // halves and the word gates decide which set takes it. North wins when
  // both halves write one word.
  logic [15:0][31:0] word_data;

  for (genvar w = 0; w < 16; w++) begin : g_data
    assign word_data[w] = write_north[w] ? north_data : south_data;
  end

  // Word registers
  // Each set has a gate above its word gates, so that the word gates' clock
  // pins and the tree to them run only while that set loads.
  logic [1:0][15:0][31:0] words;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_clk;

    assign gate_enable[32 + set] = ((|write_south | |write_north) & load_set == set[0]) | !rst_n;

    kcp_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (gate_enable[32 + set]),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    for (genvar w = 0; w < 16; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word;

      assign gate_enable[16 * set + w] = ((write_south[w] | write_north[w]) & load_set == set[0]) | !rst_n;

      kcp_clock_gate u_gate (
        .clk         (set_clk),
        .enable      (gate_enable[16 * set + w]),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= word_data[w];
      end

      assign words[set][w] = word;
    end
  end

  assign read_word = words[read_set][read_position];

endmodule
