// ---------------------------------------------------------------------------
// kcp_crossbar.sv : port 1 operand read path with transposer
// ---------------------------------------------------------------------------

module kcp_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // fetch requests
  input  logic [3:0]       rd_valid,
  input  logic [3:0][8:0]  rd_addr,
  input  logic [3:0][2:0]  rd_dest,
  input  logic [3:0]       rd_transpose,
  input  logic [3:0]       rd_last,
  output logic [1:0]       rot,

  // bank port 1
  output logic [7:0]       bank_csb1,
  output logic [7:0][8:0]  bank_addr1,
  input  logic [7:0][31:0] bank_dout1,

  // lane operands
  output logic [3:0]       opd_s_valid,
  output logic [3:0]       opd_s_last,
  output logic [3:0][2:0]  opd_s_dest,
  output logic [3:0][3:0]  opd_s_pos,
  output logic [3:0][31:0] opd_s_data,
  output logic [3:0]       opd_n_valid,
  output logic [3:0][2:0]  opd_n_dest,
  output logic [3:0][3:0]  opd_n_pos,
  output logic [3:0][31:0] opd_n_data
);

  // -------------------------------------------------------------------------
  // Rotation
  // -------------------------------------------------------------------------

  // Lane L owns bank pair (L + rotation) mod 4 at the SRAM edge that ends the
  // current cycle. Every stage below adds its distance from that edge, so a
  // request presented while rotation is r reads pair (L + r + 2) mod 4. The
  // north half keeps its own copy to avoid wires across the lane row.
  logic [1:0] rotation;
  logic [1:0] north_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_rotation <= 2'd0;
    end else begin
      north_rotation <= north_rotation + 2'd1;
    end
  end

  assign rot = rotation;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (north_rotation == rotation);
    end
  end

  // -------------------------------------------------------------------------
  // Address stage, two edges before the SRAM edge
  // -------------------------------------------------------------------------

  logic [3:0][1:0] read_owner;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      read_owner[c] = 2'(c) + 2'd2 - rotation;
    end
  end

  logic [3:0]      south_stage_valid;
  logic [3:0][8:0] south_stage_addr;
  logic [3:0]      north_stage_valid;
  logic [3:0][8:0] north_stage_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_stage_valid <= '0;
      north_stage_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        south_stage_valid[c] <= rd_valid[read_owner[c]];
        north_stage_valid[c] <= rd_valid[read_owner[c]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      south_stage_addr[c] <= rd_addr[read_owner[c]];
      north_stage_addr[c] <= rd_addr[read_owner[c]];
    end
  end

  // -------------------------------------------------------------------------
  // Port 1 address registers, one edge before the SRAM edge
  // -------------------------------------------------------------------------

  logic [3:0]      south_csb1;
  logic [3:0][8:0] south_addr1;
  logic [3:0]      north_csb1;
  logic [3:0][8:0] north_addr1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_csb1 <= '1;
    end else begin
      south_csb1 <= ~south_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    south_addr1 <= south_stage_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_csb1 <= '1;
    end else begin
      north_csb1 <= ~north_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    north_addr1 <= north_stage_addr;
  end

  assign bank_csb1  = {north_csb1, south_csb1};
  assign bank_addr1 = {north_addr1, south_addr1};

  // -------------------------------------------------------------------------
  // Read tags
  // -------------------------------------------------------------------------

  // Stage 0 is loaded with the address stage and stage 4 with the crossbar
  // register, two edges after the SRAM edge.
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       transpose;
    logic       word_index;
    logic [2:0] dest;
  } read_tag_t;

  localparam int TAG_STAGES = 5;

  read_tag_t [TAG_STAGES-1:0][3:0] tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        tag[0][l].valid      <= rd_valid[l];
        tag[0][l].last       <= rd_last[l];
        tag[0][l].transpose  <= rd_transpose[l];
        tag[0][l].word_index <= rd_addr[l][0];
        tag[0][l].dest       <= rd_dest[l];
      end
      for (int s = 1; s < TAG_STAGES; s++) begin
        tag[s] <= tag[s-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pair of each lane at the crossbar and launch registers
  // -------------------------------------------------------------------------

  logic [3:0][1:0] select_pair;
  logic [3:0][1:0] north_select_pair;
  logic [3:0][1:0] launch_pair;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      select_pair[l]       = 2'(l) + rotation + 2'd2;
      north_select_pair[l] = 2'(l) + north_rotation + 2'd2;
      launch_pair[l]       = 2'(l) + rotation + 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Tags sent to the north half
  // -------------------------------------------------------------------------

  logic [3:0][1:0] north_row;
  logic [3:0][3:0] north_pos;
  logic [3:0]      north_tag_valid;
  logic [3:0][2:0] north_tag_dest;
  logic [3:0][3:0] north_tag_pos;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      north_row[l] = {tag[3][l].word_index, 1'b1};
      if (tag[3][l].transpose) begin
        north_pos[l] = {select_pair[l], north_row[l]};
      end else begin
        north_pos[l] = {north_row[l], select_pair[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_tag_valid <= '0;
      north_tag_dest  <= '0;
      north_tag_pos   <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        north_tag_valid[l] <= tag[3][l].valid;
        north_tag_dest[l]  <= tag[3][l].dest;
        north_tag_pos[l]   <= north_pos[l];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  // A bank read register loads only after an SRAM edge at which its bank was
  // read, and a lane's crossbar and launch registers only for a valid tag of
  // that lane, so that operand data holds still between beats. Every enable
  // is forced on in reset.
  logic [7:0] bank_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= ~{north_csb1, south_csb1};
    end
  end

  logic [7:0] bank_clk;
  logic [3:0] south_select_clk;
  logic [3:0] south_launch_clk;
  logic [3:0] north_select_clk;
  logic [3:0] north_launch_clk;

  for (genvar b = 0; b < 8; b++) begin : bank_gate
    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_read[b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  for (genvar l = 0; l < 4; l++) begin : lane_gate
    kcp_clock_gate u_south_select_gate (
      .clk         (clk),
      .enable      (tag[3][l].valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (south_select_clk[l])
    );

    kcp_clock_gate u_south_launch_gate (
      .clk         (clk),
      .enable      (tag[4][l].valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (south_launch_clk[l])
    );

    kcp_clock_gate u_north_select_gate (
      .clk         (clk),
      .enable      (tag[3][l].valid || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (north_select_clk[l])
    );

    kcp_clock_gate u_north_launch_gate (
      .clk         (clk),
      .enable      (north_tag_valid[l] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (north_launch_clk[l])
    );
  end

  // -------------------------------------------------------------------------
  // South half
  // -------------------------------------------------------------------------

  // bank read registers at dout1
  logic [3:0][31:0] south_bank_data;

  for (genvar c = 0; c < 4; c++) begin : south_bank
    logic [31:0] data;

    always_ff @(posedge bank_clk[c]) begin
      data <= bank_dout1[c];
    end

    assign south_bank_data[c] = data;
  end

  // crossbar registers
  logic [3:0][31:0] south_select_data;

  for (genvar l = 0; l < 4; l++) begin : south_select
    logic [31:0] data;

    always_ff @(posedge south_select_clk[l]) begin
      data <= south_bank_data[select_pair[l]];
    end

    assign south_select_data[l] = data;
  end

  // launch registers
  logic [3:0][1:0] south_row;
  logic [3:0][3:0] south_pos;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      south_row[l] = {tag[4][l].word_index, 1'b0};
      if (tag[4][l].transpose) begin
        south_pos[l] = {launch_pair[l], south_row[l]};
      end else begin
        south_pos[l] = {south_row[l], launch_pair[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_s_valid <= '0;
      opd_s_last  <= '0;
      opd_s_dest  <= '0;
      opd_s_pos   <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        opd_s_valid[l] <= tag[4][l].valid;
        opd_s_last[l]  <= tag[4][l].valid && tag[4][l].last;
        opd_s_dest[l]  <= tag[4][l].dest;
        opd_s_pos[l]   <= south_pos[l];
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : south_launch
    logic [31:0] data;

    always_ff @(posedge south_launch_clk[l]) begin
      data <= south_select_data[l];
    end

    assign opd_s_data[l] = data;
  end

  // -------------------------------------------------------------------------
  // North half
  // -------------------------------------------------------------------------

  // bank read registers at dout1
  logic [3:0][31:0] north_bank_data;

  for (genvar c = 0; c < 4; c++) begin : north_bank
    logic [31:0] data;

    always_ff @(posedge bank_clk[c + 4]) begin
      data <= bank_dout1[c + 4];
    end

    assign north_bank_data[c] = data;
  end

  // crossbar registers
  logic [3:0][31:0] north_select_data;

  for (genvar l = 0; l < 4; l++) begin : north_select
    logic [31:0] data;

    always_ff @(posedge north_select_clk[l]) begin
      data <= north_bank_data[north_select_pair[l]];
    end

    assign north_select_data[l] = data;
  end

  // launch registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_n_valid <= '0;
      opd_n_dest  <= '0;
      opd_n_pos   <= '0;
    end else begin
      opd_n_valid <= north_tag_valid;
      opd_n_dest  <= north_tag_dest;
      opd_n_pos   <= north_tag_pos;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : north_launch
    logic [31:0] data;

    always_ff @(posedge north_launch_clk[l]) begin
      data <= north_select_data[l];
    end

    assign opd_n_data[l] = data;
  end

endmodule
