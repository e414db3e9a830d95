// ---------------------------------------------------------------------------
// bank_write_reference.sv : release 1.3's bank write, reference of the proof
// ---------------------------------------------------------------------------

module kcp_bank_write_reference (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       rot,

  // lane results
  input  logic [3:0]       res_s_valid,
  input  logic [3:0]       res_s_last,
  input  logic [3:0][8:0]  res_s_addr,
  input  logic [3:0][31:0] res_s_data,
  input  logic [3:0]       res_n_valid,
  input  logic [3:0][8:0]  res_n_addr,
  input  logic [3:0][31:0] res_n_data,
  output logic [3:0][1:0]  slot,

  // ready bits
  output logic [3:0]       rdy_set,
  output logic [3:0][7:0]  rdy_slot,

  // packet interface client
  input  logic             pkt_p0_req,
  input  logic             pkt_p0_we,
  input  logic [2:0]       pkt_p0_bank,
  input  logic [8:0]       pkt_p0_addr,
  input  logic [31:0]      pkt_p0_wdata,
  output logic             pkt_p0_grant,
  output logic             pkt_p0_rvalid,
  output logic [31:0]      pkt_p0_rdata,

  // Cholesky client
  input  logic             chol_p0_req,
  input  logic             chol_p0_we,
  input  logic [2:0]       chol_p0_bank,
  input  logic [8:0]       chol_p0_addr,
  input  logic [31:0]      chol_p0_wdata,
  output logic             chol_p0_grant,
  output logic             chol_p0_rvalid,
  output logic [31:0]      chol_p0_rdata,
  output logic             chol_p0_wdone,

  // bank port 0
  output logic [7:0]       bank_csb0,
  output logic [7:0]       bank_web0,
  output logic [7:0][8:0]  bank_addr0,
  output logic [7:0][31:0] bank_din0,
  input  logic [7:0][31:0] bank_dout0
);

  // Client timing in cycles, counted from the cycle G in which p0_grant is
  // high. The client stage loads at the end of G, the bank write register at
  // the end of G + 1, and the SRAM samples the access at the end of G + 2, the
  // cycle in which chol_p0_wdone is high for a write. Read data returns with
  // p0_rvalid in cycle G + READ_LATENCY.
  localparam int READ_LATENCY = 5;

  // -------------------------------------------------------------------------
  // Slot launch registers
  // -------------------------------------------------------------------------

  // Lane L owns bank pair (L + rot) mod 4 at the SRAM edge that ends the
  // cycle. A slot value launched here is sampled by the lane one edge later,
  // and its beat reaches the SRAM four edges after that, so the launch leads
  // the SRAM edge by five: slot = L + rot + 5 = L + rot + 1 (mod 4).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        slot[l] <= 2'(l) + rot + 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result capture registers, edge 1
  // -------------------------------------------------------------------------

  logic [3:0]       south_capture_valid;
  logic [3:0]       south_capture_last;
  logic [3:0][8:0]  south_capture_addr;
  logic [3:0][31:0] south_capture_data;
  logic [3:0]       north_capture_valid;
  logic [3:0][8:0]  north_capture_addr;
  logic [3:0][31:0] north_capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_capture_valid <= '0;
      south_capture_last  <= '0;
    end else begin
      south_capture_valid <= res_s_valid;
      south_capture_last  <= res_s_valid & res_s_last;
    end
  end

  // The lanes hold their result outputs between beats, so a capture
  // register loads only with a valid beat.
  for (genvar l = 0; l < 4; l++) begin : south_capture
    logic        capture_clk;
    logic [8:0]  addr;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_s_valid[l] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      addr <= res_s_addr[l];
      data <= res_s_data[l];
    end

    assign south_capture_addr[l] = addr;
    assign south_capture_data[l] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_capture_valid <= '0;
    end else begin
      north_capture_valid <= res_n_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : north_capture
    logic        capture_clk;
    logic [8:0]  addr;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (res_n_valid[l] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      addr <= res_n_addr[l];
      data <= res_n_data[l];
    end

    assign north_capture_addr[l] = addr;
    assign north_capture_data[l] = data;
  end

  // -------------------------------------------------------------------------
  // Lane of each pair at the bank write register
  // -------------------------------------------------------------------------

  // The north half keeps its own copy of the rotation counter.
  logic [1:0] north_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_rotation <= 2'd0;
    end else begin
      north_rotation <= north_rotation + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (north_rotation == rot);
    end
  end

  logic [3:0][1:0] write_owner;
  logic [3:0][1:0] north_write_owner;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_owner[c]       = 2'(c) - rot - 2'd1;
      north_write_owner[c] = 2'(c) - north_rotation - 2'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Arbiter
  // -------------------------------------------------------------------------

  // A client is granted a bank that no lane beat takes at the bank write
  // register one cycle later, when the client stage reaches it. The lane beats
  // of that cycle are the results at the lane pins now, so the grant does not
  // wait for the north capture registers across the lane row. One client is
  // granted per cycle, the Cholesky unit first.
  logic [3:0][1:0] next_owner;
  logic [7:0]      occupied;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      next_owner[c]   = 2'(c) - rot - 2'd2;
      occupied[c]     = res_s_valid[next_owner[c]];
      occupied[c + 4] = res_n_valid[next_owner[c]];
    end
  end

  assign chol_p0_grant = chol_p0_req && !occupied[chol_p0_bank];
  assign pkt_p0_grant  = pkt_p0_req && !occupied[pkt_p0_bank] && !chol_p0_grant;

  // -------------------------------------------------------------------------
  // Client stage, edge 1
  // -------------------------------------------------------------------------

  // The granted access is registered beside the clients, so that the bank
  // write registers of both halves load it one cycle later without a path
  // back through the arbiter.
  logic        aux_valid;
  logic        aux_write;
  logic        aux_cholesky;
  logic [2:0]  aux_bank;
  logic [8:0]  aux_addr;
  logic [31:0] aux_wdata;
  logic [7:0]  aux_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aux_valid    <= 1'b0;
      aux_select   <= '0;
    end else begin
      aux_valid    <= chol_p0_grant || pkt_p0_grant;
      for (int b = 0; b < 8; b++) begin
        aux_select[b] <= chol_p0_grant ? chol_p0_bank == 3'(b) : pkt_p0_grant && pkt_p0_bank == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    aux_cholesky <= chol_p0_grant;
    if (chol_p0_grant) begin
      aux_write <= chol_p0_we;
      aux_bank  <= chol_p0_bank;
      aux_addr  <= chol_p0_addr;
      aux_wdata <= chol_p0_wdata;
    end else begin
      aux_write <= pkt_p0_we;
      aux_bank  <= pkt_p0_bank;
      aux_addr  <= pkt_p0_addr;
      aux_wdata <= pkt_p0_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // South bank write registers, edge 2
  // -------------------------------------------------------------------------

  logic [3:0]       south_csb0;
  logic [3:0]       south_web0;
  logic [3:0][8:0]  south_addr0;
  logic [3:0][31:0] south_din0;
  logic [3:0]       south_lane_write;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      south_lane_write[c] = south_capture_valid[write_owner[c]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_csb0 <= '1;
      south_web0 <= '1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        south_csb0[c] <= !(south_lane_write[c] || aux_select[c]);
        south_web0[c] <= !(south_lane_write[c] || (aux_select[c] && aux_write));
      end
    end
  end

  // Address and data load only in a cycle that selects the bank.
  for (genvar c = 0; c < 4; c++) begin : south_write
    logic        write_clk;
    logic [8:0]  addr;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (south_lane_write[c] || aux_select[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (south_lane_write[c]) begin
        addr <= south_capture_addr[write_owner[c]];
        data <= south_capture_data[write_owner[c]];
      end else begin
        addr <= aux_addr;
        data <= aux_wdata;
      end
    end

    assign south_addr0[c] = addr;
    assign south_din0[c]  = data;
  end

  // -------------------------------------------------------------------------
  // North bank write registers, edge 2
  // -------------------------------------------------------------------------

  logic [3:0]       north_csb0;
  logic [3:0]       north_web0;
  logic [3:0][8:0]  north_addr0;
  logic [3:0][31:0] north_din0;
  logic [3:0]       north_lane_write;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      north_lane_write[c] = north_capture_valid[north_write_owner[c]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_csb0 <= '1;
      north_web0 <= '1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        north_csb0[c] <= !(north_lane_write[c] || aux_select[c + 4]);
        north_web0[c] <= !(north_lane_write[c] || (aux_select[c + 4] && aux_write));
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : north_write
    logic        write_clk;
    logic [8:0]  addr;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (north_lane_write[c] || aux_select[c + 4] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (north_lane_write[c]) begin
        addr <= north_capture_addr[north_write_owner[c]];
        data <= north_capture_data[north_write_owner[c]];
      end else begin
        addr <= aux_addr;
        data <= aux_wdata;
      end
    end

    assign north_addr0[c] = addr;
    assign north_din0[c]  = data;
  end

  assign bank_csb0  = {north_csb0, south_csb0};
  assign bank_web0  = {north_web0, south_web0};
  assign bank_addr0 = {north_addr0, south_addr0};
  assign bank_din0  = {north_din0, south_din0};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chol_p0_grant && pkt_p0_grant));
      assert ((south_lane_write & aux_select[3:0]) == '0);
      assert ((north_lane_write & aux_select[7:4]) == '0);
    end
  end

  // -------------------------------------------------------------------------
  // Ready bits and write completion
  // -------------------------------------------------------------------------

  // These pulses are high in the cycle that ends at the SRAM write edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdy_set       <= '0;
      chol_p0_wdone <= 1'b0;
    end else begin
      rdy_set       <= south_capture_last;
      chol_p0_wdone <= aux_valid && aux_cholesky && aux_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      rdy_slot[l] <= south_capture_addr[l][8:1];
    end
  end

  // -------------------------------------------------------------------------
  // Client reads
  // -------------------------------------------------------------------------

  // Bank read flags, loaded with the bank write register (index 0), at the
  // SRAM edge (1) and with the read register (2).
  logic [2:0][3:0] south_read_flag;
  logic [2:0][3:0] north_read_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_read_flag <= '0;
    end else begin
      south_read_flag[0] <= aux_select[3:0] & {4{!aux_write}};
      south_read_flag[1] <= south_read_flag[0];
      south_read_flag[2] <= south_read_flag[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_read_flag <= '0;
    end else begin
      north_read_flag[0] <= aux_select[7:4] & {4{!aux_write}};
      north_read_flag[1] <= north_read_flag[0];
      north_read_flag[2] <= north_read_flag[1];
    end
  end

  // Read registers at dout0. Each loads after an SRAM edge at which its bank
  // was read, with nothing between the half-cycle output and the register.
  logic [3:0][31:0] south_read_data;
  logic [3:0][31:0] north_read_data;

  for (genvar c = 0; c < 4; c++) begin : south_read
    logic        read_clk;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (south_read_flag[1][c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= bank_dout0[c];
    end

    assign south_read_data[c] = data;
  end

  for (genvar c = 0; c < 4; c++) begin : north_read
    logic        read_clk;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (north_read_flag[1][c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= bank_dout0[c + 4];
    end

    assign north_read_data[c] = data;
  end

  // return registers, one per half
  logic [31:0] south_return_data;
  logic [31:0] north_return_data;

  always_ff @(posedge clk) begin
    south_return_data <= '0;
    for (int c = 0; c < 4; c++) begin
      if (south_read_flag[2][c]) begin
        south_return_data <= south_read_data[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    north_return_data <= '0;
    for (int c = 0; c < 4; c++) begin
      if (north_read_flag[2][c]) begin
        north_return_data <= north_read_data[c];
      end
    end
  end

  // reader of each access in flight, loaded in step with the read flags from
  // the client stage
  localparam int RETURN_STAGES = READ_LATENCY - 1;

  logic [RETURN_STAGES-1:0] return_valid;
  logic [RETURN_STAGES-1:0] return_cholesky;
  logic [RETURN_STAGES-1:0] return_north;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid    <= '0;
      return_cholesky <= '0;
      return_north    <= '0;
    end else begin
      return_valid    <= {return_valid[RETURN_STAGES-2:0], aux_valid && !aux_write};
      return_cholesky <= {return_cholesky[RETURN_STAGES-2:0], aux_cholesky};
      return_north    <= {return_north[RETURN_STAGES-2:0], aux_bank[2]};
    end
  end

  assign pkt_p0_rdata   = return_north[RETURN_STAGES-1] ? north_return_data : south_return_data;
  assign chol_p0_rdata  = pkt_p0_rdata;
  assign pkt_p0_rvalid  = return_valid[RETURN_STAGES-1] && !return_cholesky[RETURN_STAGES-1];
  assign chol_p0_rvalid = return_valid[RETURN_STAGES-1] && return_cholesky[RETURN_STAGES-1];

endmodule
