// ---------------------------------------------------------------------------
// kcp_lane_column.sv : FMA column with operand, accumulator and result tiles
// ---------------------------------------------------------------------------

module kcp_lane_column (
  input  logic        clk,
  input  logic        gate_clk,
  input  logic        rst_n,
  input  logic        check_enable,
  input  logic        test_enable,

  // operand loads
  input  logic        load_set,
  input  logic        y_south,
  input  logic        y_north,
  input  logic        initial_south,
  input  logic        initial_north,
  input  logic [15:0] south_word,
  input  logic [15:0] north_word,
  input  logic [31:0] south_data,
  input  logic [31:0] north_data,

  // issue
  input  logic        issue,
  input  logic        issue_set,
  input  logic [3:0]  element,
  input  logic [3:0]  y_position,
  input  logic        addend_initial,
  input  logic        addend_zero,
  input  logic [31:0] x_operand,

  // writeback
  input  logic        write_result,
  input  logic [3:0]  write_element,
  input  logic        mirror,

  // result reads
  input  logic        result_half,
  input  logic [1:0]  result_column,
  output logic [31:0] south_result,
  output logic [31:0] north_result,
  output logic [3:0][31:0] diagonal_result,

  output logic        busy,
  output logic        write_valid,
  output logic [101:0] gate_enable
);

  localparam int LATENCY = 6;

  // -------------------------------------------------------------------------
  // Operand buffers
  // -------------------------------------------------------------------------

  logic [31:0] y_word;
  logic [31:0] initial_word;
  logic [33:0] y_enable;
  logic [33:0] initial_enable;

  kcp_lane_buffer u_y (
    .clk           (gate_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .load_set      (load_set),
    .write_south   ({16{y_south}} & south_word),
    .south_data    (south_data),
    .write_north   ({16{y_north}} & north_word),
    .north_data    (north_data),
    .read_set      (issue_set),
    .read_position (y_position),
    .read_word     (y_word),
    .gate_enable   (y_enable)
  );

  kcp_lane_buffer u_initial (
    .clk           (gate_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .load_set      (load_set),
    .write_south   ({16{initial_south}} & south_word),
    .south_data    (south_data),
    .write_north   ({16{initial_north}} & north_word),
    .north_data    (north_data),
    .read_set      (issue_set),
    .read_position (element),
    .read_word     (initial_word),
    .gate_enable   (initial_enable)
  );

  // -------------------------------------------------------------------------
  // Pipeline valid
  // -------------------------------------------------------------------------

  // Stage 0 is the operand register, stage LATENCY the FMA output. The column
  // clock runs while any stage holds an operation, so the FMA's own valid
  // pipeline drains before its clock stops.
  logic [LATENCY:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-1:0], issue};
    end
  end

  assign busy        = |valid_line;
  assign write_valid = valid_line[LATENCY];

  logic pipe_enable;
  logic pipe_clk;

  assign pipe_enable = issue | busy | !rst_n;

  kcp_clock_gate u_pipe_gate (
    .clk         (gate_clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // -------------------------------------------------------------------------
  // Operand reads
  // -------------------------------------------------------------------------

  logic [15:0][31:0] accumulator_words;
  logic [31:0]       addend;

  always_comb begin
    if (addend_initial) begin
      addend = initial_word;
    end else if (addend_zero) begin
      addend = '0;
    end else begin
      addend = accumulator_words[element];
    end
  end

  // Operand registers
  // They load on every column clock, since only valid_line marks an operation.
  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;

  always_ff @(posedge pipe_clk) begin
    a_operand <= x_operand;
    b_operand <= y_word;
    c_operand <= addend;
  end

  // -------------------------------------------------------------------------
  // Multiply-add
  // -------------------------------------------------------------------------

  logic        fma_valid;
  logic [31:0] fma_result;

  kcp_fma u_fma (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .in_valid   (valid_line[0]),
    .in_a       (a_operand),
    .in_b       (b_operand),
    .in_c       (c_operand),
    .out_valid  (fma_valid),
    .out_result (fma_result)
  );

  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      assert (fma_valid == valid_line[LATENCY]);
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator and result tiles
  // -------------------------------------------------------------------------

  logic [15:0] accumulator_write;
  logic [15:0] result_write;
  logic [15:0] accumulator_enable;
  logic [16:0] result_enable;

  // On a mirrored tile a lower element takes the value of its upper partner,
  // and its own result is dropped.
  for (genvar e = 0; e < 16; e++) begin : g_element
    localparam int ROW        = e / 4;
    localparam int COLUMN     = e % 4;
    localparam int TRANSPOSED = 4 * COLUMN + ROW;

    logic write_here;

    assign write_here = write_element == 4'(e);

    assign accumulator_write[e] = valid_line[LATENCY] & !write_result & write_here;

    if (ROW > COLUMN) begin : g_lower
      logic write_partner;

      assign write_partner   = write_element == 4'(TRANSPOSED);
      assign result_write[e] = valid_line[LATENCY] & write_result & (mirror ? write_partner : write_here);
    end else begin : g_upper
      assign result_write[e] = valid_line[LATENCY] & write_result & write_here;
    end
  end

  logic [15:0][31:0] result_words;

  // The accumulator is written in every cycle of a k step, so it has no tile
  // gate above its word gates.
  kcp_lane_tile #(
    .TILE_GATE (1'b0)
  ) u_accumulator (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (accumulator_write),
    .data        (fma_result),
    .words       (accumulator_words),
    .gate_enable (accumulator_enable)
  );

  kcp_lane_tile u_result (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .write       (result_write),
    .data        (fma_result),
    .words       (result_words),
    .gate_enable (result_enable)
  );

  // -------------------------------------------------------------------------
  // Drain reads
  // -------------------------------------------------------------------------

  // Element (2x, p) goes south and (2x + 1, p) north.
  assign south_result = result_words[{result_half, 1'b0, result_column}];
  assign north_result = result_words[{result_half, 1'b1, result_column}];

  // Diagonal elements (r, r) for the floor
  for (genvar r = 0; r < 4; r++) begin : g_diagonal
    assign diagonal_result[r] = result_words[5 * r];
  end

  assign gate_enable = {pipe_enable, result_enable, accumulator_enable, initial_enable, y_enable};

endmodule
