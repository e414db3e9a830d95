// ---------------------------------------------------------------------------
// kcp_top.sv : Azores-KCP top level
// ---------------------------------------------------------------------------

module kcp_top (
  input  logic        clk,
  input  logic        rst_n,

  // command stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // response stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // -------------------------------------------------------------------------
  // Reset
  // -------------------------------------------------------------------------

  logic       sync_rst_n;
  logic       core_rst_n;
  logic [3:0] lane_rst_n;

  kcp_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Reset register of the top's units
  // The synchronizer stays beside the stream pins, whose handshakes it clears
  // at once through the packet interface, and this copy drives the reset of
  // every other unit of the top from wherever the placer puts it. Like the
  // lanes' registers, it is cleared with the synchronizer output.
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // one reset register for each lane
  // Cleared with the synchronizer output rather than at an edge, so that a lane
  // never sees a released reset before the first clock edge.
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      lane_rst_n <= '0;
    end else begin
      lane_rst_n <= '1;
    end
  end

  // -------------------------------------------------------------------------
  // Nets between the units
  // -------------------------------------------------------------------------

  // step control
  logic             step_start;
  logic [4:0]       step_n;
  logic [3:0]       step_m;
  logic [3:0]       step_buf;
  logic             step_p_copy;
  logic             step_running;
  logic             step_end;
  logic             step_pivot_error;

  // lane configuration
  logic             cfg_valid;
  logic [2:0]       cfg_reg;
  logic [31:0]      cfg_data;

  // jobs and lane status
  logic [3:0]       job_valid;
  logic [3:0][31:0] job_data;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_busy;
  logic [3:0]       lane_done;
  logic [3:0]       lane_free;
  logic [3:0]       lane_fault;
  logic             lane_error;

  // operand fetch
  logic [3:0]       rd_valid;
  logic [3:0][8:0]  rd_addr;
  logic [3:0][2:0]  rd_dest;
  logic [3:0]       rd_transpose;
  logic [3:0]       rd_last;
  logic [1:0]       rot;

  // ready bits
  logic [3:0]       rdy_set;
  logic [3:0][7:0]  rdy_slot;
  logic             chol_rdy_set;
  logic [7:0]       chol_rdy_slot;

  // Cholesky control
  logic             chol_start;
  logic [3:0]       chol_m;
  logic             chol_busy;
  logic             chol_done;
  logic             chol_error;

  // port 0 clients
  logic             pkt_p0_req;
  logic             pkt_p0_we;
  logic [2:0]       pkt_p0_bank;
  logic [8:0]       pkt_p0_addr;
  logic [31:0]      pkt_p0_wdata;
  logic             pkt_p0_grant;
  logic             pkt_p0_rvalid;
  logic [31:0]      pkt_p0_rdata;
  logic             chol_p0_req;
  logic             chol_p0_we;
  logic [2:0]       chol_p0_bank;
  logic [8:0]       chol_p0_addr;
  logic [31:0]      chol_p0_wdata;
  logic             chol_p0_grant;
  logic             chol_p0_rvalid;
  logic [31:0]      chol_p0_rdata;
  logic             chol_p0_wdone;

  // bank ports
  logic [7:0]       bank_csb0;
  logic [7:0]       bank_web0;
  logic [7:0][8:0]  bank_addr0;
  logic [7:0][31:0] bank_din0;
  logic [7:0][31:0] bank_dout0;
  logic [7:0]       bank_csb1;
  logic [7:0][8:0]  bank_addr1;
  logic [7:0][31:0] bank_dout1;

  // lane ports
  logic [3:0]       cmd_valid;
  logic [3:0]       cmd_ready;
  logic [3:0][3:0]  cmd_code;
  logic [3:0][31:0] cmd_data;
  logic [3:0]       sts_busy;
  logic [3:0]       sts_done;
  logic [3:0]       sts_free;
  logic [3:0]       sts_error;
  logic [3:0]       opd_s_valid;
  logic [3:0]       opd_s_last;
  logic [3:0][2:0]  opd_s_dest;
  logic [3:0][3:0]  opd_s_pos;
  logic [3:0][31:0] opd_s_data;
  logic [3:0]       opd_n_valid;
  logic [3:0][2:0]  opd_n_dest;
  logic [3:0][3:0]  opd_n_pos;
  logic [3:0][31:0] opd_n_data;
  logic [3:0]       res_s_valid;
  logic [3:0]       res_s_last;
  logic [3:0][8:0]  res_s_addr;
  logic [3:0][31:0] res_s_data;
  logic [3:0]       res_n_valid;
  logic [3:0][8:0]  res_n_addr;
  logic [3:0][31:0] res_n_data;
  logic [3:0][1:0]  slot;

  // -------------------------------------------------------------------------
  // Command launch registers
  // -------------------------------------------------------------------------

  // Configuration goes to every lane and never meets a job, because the
  // packet interface sends it only between steps.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= job_valid | {4{cfg_valid}};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : command
    logic        command_clk;
    logic [3:0]  code;
    logic [31:0] data;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid || job_valid[l] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      if (cfg_valid) begin
        code <= {1'b1, cfg_reg};
        data <= cfg_data;
      end else if (job_valid[l]) begin
        code <= 4'd1;
        data <= job_data[l];
      end
    end

    assign cmd_code[l] = code;
    assign cmd_data[l] = data;
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(cfg_valid && (job_valid != '0)));
    end
  end

  // -------------------------------------------------------------------------
  // Lane status capture registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_ready <= '0;
      lane_busy  <= '0;
      lane_done  <= '0;
      lane_free  <= '0;
      lane_fault <= '0;
      lane_error <= 1'b0;
    end else begin
      lane_ready <= cmd_ready;
      lane_busy  <= sts_busy;
      lane_done  <= sts_done;
      lane_free  <= sts_free;
      lane_fault <= sts_error;
      lane_error <= |lane_fault;
    end
  end

  // -------------------------------------------------------------------------
  // Packet interface
  // -------------------------------------------------------------------------

  kcp_packet u_packet (
    .clk              (clk),
    .rst_n            (sync_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .irq              (irq),
    .step_start       (step_start),
    .step_n           (step_n),
    .step_m           (step_m),
    .step_buf         (step_buf),
    .step_p_copy      (step_p_copy),
    .step_running     (step_running),
    .step_end         (step_end),
    .step_pivot_error (step_pivot_error),
    .lane_error       (lane_error),
    .cfg_valid        (cfg_valid),
    .cfg_reg          (cfg_reg),
    .cfg_data         (cfg_data),
    .p0_req           (pkt_p0_req),
    .p0_we            (pkt_p0_we),
    .p0_bank          (pkt_p0_bank),
    .p0_addr          (pkt_p0_addr),
    .p0_wdata         (pkt_p0_wdata),
    .p0_grant         (pkt_p0_grant),
    .p0_rvalid        (pkt_p0_rvalid),
    .p0_rdata         (pkt_p0_rdata)
  );

  // -------------------------------------------------------------------------
  // Tile sequencer
  // -------------------------------------------------------------------------

  kcp_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .step_start       (step_start),
    .step_n           (step_n),
    .step_m           (step_m),
    .step_buf         (step_buf),
    .step_p_copy      (step_p_copy),
    .step_running     (step_running),
    .step_end         (step_end),
    .step_pivot_error (step_pivot_error),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .lane_ready       (lane_ready),
    .lane_busy        (lane_busy),
    .lane_done        (lane_done),
    .lane_free        (lane_free),
    .rd_valid         (rd_valid),
    .rd_addr          (rd_addr),
    .rd_dest          (rd_dest),
    .rd_transpose     (rd_transpose),
    .rd_last          (rd_last),
    .rdy_set          (rdy_set),
    .rdy_slot         (rdy_slot),
    .chol_rdy_set     (chol_rdy_set),
    .chol_rdy_slot    (chol_rdy_slot),
    .chol_start       (chol_start),
    .chol_m           (chol_m),
    .chol_busy        (chol_busy),
    .chol_done        (chol_done),
    .chol_error       (chol_error)
  );

  // -------------------------------------------------------------------------
  // Cholesky and reciprocal unit
  // -------------------------------------------------------------------------

  kcp_cholesky u_cholesky (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .chol_start       (chol_start),
    .chol_m           (chol_m),
    .chol_busy        (chol_busy),
    .chol_done        (chol_done),
    .chol_error       (chol_error),
    .chol_rdy_set     (chol_rdy_set),
    .chol_rdy_slot    (chol_rdy_slot),
    .p0_req           (chol_p0_req),
    .p0_we            (chol_p0_we),
    .p0_bank          (chol_p0_bank),
    .p0_addr          (chol_p0_addr),
    .p0_wdata         (chol_p0_wdata),
    .p0_grant         (chol_p0_grant),
    .p0_rvalid        (chol_p0_rvalid),
    .p0_rdata         (chol_p0_rdata),
    .p0_wdone         (chol_p0_wdone)
  );

  // -------------------------------------------------------------------------
  // Operand read path
  // -------------------------------------------------------------------------

  kcp_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_dest      (rd_dest),
    .rd_transpose (rd_transpose),
    .rd_last      (rd_last),
    .rot          (rot),
    .bank_csb1    (bank_csb1),
    .bank_addr1   (bank_addr1),
    .bank_dout1   (bank_dout1),
    .opd_s_valid  (opd_s_valid),
    .opd_s_last   (opd_s_last),
    .opd_s_dest   (opd_s_dest),
    .opd_s_pos    (opd_s_pos),
    .opd_s_data   (opd_s_data),
    .opd_n_valid  (opd_n_valid),
    .opd_n_dest   (opd_n_dest),
    .opd_n_pos    (opd_n_pos),
    .opd_n_data   (opd_n_data)
  );

  // -------------------------------------------------------------------------
  // Result write path and port 0 arbiter
  // -------------------------------------------------------------------------

  kcp_bank_write u_bank_write (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rot            (rot),
    .res_s_valid    (res_s_valid),
    .res_s_last     (res_s_last),
    .res_s_addr     (res_s_addr),
    .res_s_data     (res_s_data),
    .res_n_valid    (res_n_valid),
    .res_n_addr     (res_n_addr),
    .res_n_data     (res_n_data),
    .slot           (slot),
    .rdy_set        (rdy_set),
    .rdy_slot       (rdy_slot),
    .pkt_p0_req     (pkt_p0_req),
    .pkt_p0_we      (pkt_p0_we),
    .pkt_p0_bank    (pkt_p0_bank),
    .pkt_p0_addr    (pkt_p0_addr),
    .pkt_p0_wdata   (pkt_p0_wdata),
    .pkt_p0_grant   (pkt_p0_grant),
    .pkt_p0_rvalid  (pkt_p0_rvalid),
    .pkt_p0_rdata   (pkt_p0_rdata),
    .chol_p0_req    (chol_p0_req),
    .chol_p0_we     (chol_p0_we),
    .chol_p0_bank   (chol_p0_bank),
    .chol_p0_addr   (chol_p0_addr),
    .chol_p0_wdata  (chol_p0_wdata),
    .chol_p0_grant  (chol_p0_grant),
    .chol_p0_rvalid (chol_p0_rvalid),
    .chol_p0_rdata  (chol_p0_rdata),
    .chol_p0_wdone  (chol_p0_wdone),
    .bank_csb0      (bank_csb0),
    .bank_web0      (bank_web0),
    .bank_addr0     (bank_addr0),
    .bank_din0      (bank_din0),
    .bank_dout0     (bank_dout0)
  );

  // -------------------------------------------------------------------------
  // Banks
  // -------------------------------------------------------------------------

  kcp_sram u_bank0 (
    .clk   (clk),
    .csb0  (bank_csb0[0]),
    .web0  (bank_web0[0]),
    .addr0 (bank_addr0[0]),
    .din0  (bank_din0[0]),
    .dout0 (bank_dout0[0]),
    .csb1  (bank_csb1[0]),
    .addr1 (bank_addr1[0]),
    .dout1 (bank_dout1[0])
  );

  kcp_sram u_bank1 (
    .clk   (clk),
    .csb0  (bank_csb0[1]),
    .web0  (bank_web0[1]),
    .addr0 (bank_addr0[1]),
    .din0  (bank_din0[1]),
    .dout0 (bank_dout0[1]),
    .csb1  (bank_csb1[1]),
    .addr1 (bank_addr1[1]),
    .dout1 (bank_dout1[1])
  );

  kcp_sram u_bank2 (
    .clk   (clk),
    .csb0  (bank_csb0[2]),
    .web0  (bank_web0[2]),
    .addr0 (bank_addr0[2]),
    .din0  (bank_din0[2]),
    .dout0 (bank_dout0[2]),
    .csb1  (bank_csb1[2]),
    .addr1 (bank_addr1[2]),
    .dout1 (bank_dout1[2])
  );

  kcp_sram u_bank3 (
    .clk   (clk),
    .csb0  (bank_csb0[3]),
    .web0  (bank_web0[3]),
    .addr0 (bank_addr0[3]),
    .din0  (bank_din0[3]),
    .dout0 (bank_dout0[3]),
    .csb1  (bank_csb1[3]),
    .addr1 (bank_addr1[3]),
    .dout1 (bank_dout1[3])
  );

  kcp_sram u_bank4 (
    .clk   (clk),
    .csb0  (bank_csb0[4]),
    .web0  (bank_web0[4]),
    .addr0 (bank_addr0[4]),
    .din0  (bank_din0[4]),
    .dout0 (bank_dout0[4]),
    .csb1  (bank_csb1[4]),
    .addr1 (bank_addr1[4]),
    .dout1 (bank_dout1[4])
  );

  kcp_sram u_bank5 (
    .clk   (clk),
    .csb0  (bank_csb0[5]),
    .web0  (bank_web0[5]),
    .addr0 (bank_addr0[5]),
    .din0  (bank_din0[5]),
    .dout0 (bank_dout0[5]),
    .csb1  (bank_csb1[5]),
    .addr1 (bank_addr1[5]),
    .dout1 (bank_dout1[5])
  );

  kcp_sram u_bank6 (
    .clk   (clk),
    .csb0  (bank_csb0[6]),
    .web0  (bank_web0[6]),
    .addr0 (bank_addr0[6]),
    .din0  (bank_din0[6]),
    .dout0 (bank_dout0[6]),
    .csb1  (bank_csb1[6]),
    .addr1 (bank_addr1[6]),
    .dout1 (bank_dout1[6])
  );

  kcp_sram u_bank7 (
    .clk   (clk),
    .csb0  (bank_csb0[7]),
    .web0  (bank_web0[7]),
    .addr0 (bank_addr0[7]),
    .din0  (bank_din0[7]),
    .dout0 (bank_dout0[7]),
    .csb1  (bank_csb1[7]),
    .addr1 (bank_addr1[7]),
    .dout1 (bank_dout1[7])
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  kcp_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_ready   (cmd_ready[0]),
    .cmd_code    (cmd_code[0]),
    .cmd_data    (cmd_data[0]),
    .sts_busy    (sts_busy[0]),
    .sts_done    (sts_done[0]),
    .sts_free    (sts_free[0]),
    .sts_error   (sts_error[0]),
    .opd_s_valid (opd_s_valid[0]),
    .opd_s_last  (opd_s_last[0]),
    .opd_s_dest  (opd_s_dest[0]),
    .opd_s_pos   (opd_s_pos[0]),
    .opd_s_data  (opd_s_data[0]),
    .opd_n_valid (opd_n_valid[0]),
    .opd_n_dest  (opd_n_dest[0]),
    .opd_n_pos   (opd_n_pos[0]),
    .opd_n_data  (opd_n_data[0]),
    .res_s_valid (res_s_valid[0]),
    .res_s_last  (res_s_last[0]),
    .res_s_addr  (res_s_addr[0]),
    .res_s_data  (res_s_data[0]),
    .res_n_valid (res_n_valid[0]),
    .res_n_addr  (res_n_addr[0]),
    .res_n_data  (res_n_data[0]),
    .slot        (slot[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  kcp_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_ready   (cmd_ready[1]),
    .cmd_code    (cmd_code[1]),
    .cmd_data    (cmd_data[1]),
    .sts_busy    (sts_busy[1]),
    .sts_done    (sts_done[1]),
    .sts_free    (sts_free[1]),
    .sts_error   (sts_error[1]),
    .opd_s_valid (opd_s_valid[1]),
    .opd_s_last  (opd_s_last[1]),
    .opd_s_dest  (opd_s_dest[1]),
    .opd_s_pos   (opd_s_pos[1]),
    .opd_s_data  (opd_s_data[1]),
    .opd_n_valid (opd_n_valid[1]),
    .opd_n_dest  (opd_n_dest[1]),
    .opd_n_pos   (opd_n_pos[1]),
    .opd_n_data  (opd_n_data[1]),
    .res_s_valid (res_s_valid[1]),
    .res_s_last  (res_s_last[1]),
    .res_s_addr  (res_s_addr[1]),
    .res_s_data  (res_s_data[1]),
    .res_n_valid (res_n_valid[1]),
    .res_n_addr  (res_n_addr[1]),
    .res_n_data  (res_n_data[1]),
    .slot        (slot[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  kcp_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_ready   (cmd_ready[2]),
    .cmd_code    (cmd_code[2]),
    .cmd_data    (cmd_data[2]),
    .sts_busy    (sts_busy[2]),
    .sts_done    (sts_done[2]),
    .sts_free    (sts_free[2]),
    .sts_error   (sts_error[2]),
    .opd_s_valid (opd_s_valid[2]),
    .opd_s_last  (opd_s_last[2]),
    .opd_s_dest  (opd_s_dest[2]),
    .opd_s_pos   (opd_s_pos[2]),
    .opd_s_data  (opd_s_data[2]),
    .opd_n_valid (opd_n_valid[2]),
    .opd_n_dest  (opd_n_dest[2]),
    .opd_n_pos   (opd_n_pos[2]),
    .opd_n_data  (opd_n_data[2]),
    .res_s_valid (res_s_valid[2]),
    .res_s_last  (res_s_last[2]),
    .res_s_addr  (res_s_addr[2]),
    .res_s_data  (res_s_data[2]),
    .res_n_valid (res_n_valid[2]),
    .res_n_addr  (res_n_addr[2]),
    .res_n_data  (res_n_data[2]),
    .slot        (slot[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  kcp_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_ready   (cmd_ready[3]),
    .cmd_code    (cmd_code[3]),
    .cmd_data    (cmd_data[3]),
    .sts_busy    (sts_busy[3]),
    .sts_done    (sts_done[3]),
    .sts_free    (sts_free[3]),
    .sts_error   (sts_error[3]),
    .opd_s_valid (opd_s_valid[3]),
    .opd_s_last  (opd_s_last[3]),
    .opd_s_dest  (opd_s_dest[3]),
    .opd_s_pos   (opd_s_pos[3]),
    .opd_s_data  (opd_s_data[3]),
    .opd_n_valid (opd_n_valid[3]),
    .opd_n_dest  (opd_n_dest[3]),
    .opd_n_pos   (opd_n_pos[3]),
    .opd_n_data  (opd_n_data[3]),
    .res_s_valid (res_s_valid[3]),
    .res_s_last  (res_s_last[3]),
    .res_s_addr  (res_s_addr[3]),
    .res_s_data  (res_s_data[3]),
    .res_n_valid (res_n_valid[3]),
    .res_n_addr  (res_n_addr[3]),
    .res_n_data  (res_n_data[3]),
    .slot        (slot[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

endmodule
