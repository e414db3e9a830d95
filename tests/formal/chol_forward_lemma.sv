// ---------------------------------------------------------------------------
// chol_forward_lemma.sv : port c forwarding never meets an issued operation
// ---------------------------------------------------------------------------

module chol_forward_lemma (
  input logic clk
);

  localparam int RESET_CYCLES = 3;

  logic        rst_n;
  logic        scan_en;
  logic        chol_start;
  logic [3:0]  chol_m;
  logic        p0_grant;
  logic        p0_rvalid;
  logic [31:0] p0_rdata;
  logic        p0_wdone;
  logic        p0_req;

  free_source #(.WIDTH(42)) u_inputs (
    .value ({rst_n, scan_en, chol_start, chol_m, p0_grant, p0_rvalid, p0_rdata, p0_wdone})
  );

  kcp_cholesky dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .chol_start    (chol_start),
    .chol_m        (chol_m),
    .chol_busy     (),
    .chol_done     (),
    .chol_error    (),
    .chol_rdy_set  (),
    .chol_rdy_slot (),
    .p0_req        (p0_req),
    .p0_we         (),
    .p0_bank       (),
    .p0_addr       (),
    .p0_wdata      (),
    .p0_grant      (p0_grant),
    .p0_rvalid     (p0_rvalid),
    .p0_rdata      (p0_rdata),
    .p0_wdone      (p0_wdone)
  );

  // Environment
  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    if (p0_grant) begin
      assume (p0_req);
    end
  end

  // Program words behind the counter
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] READ   = 3'd1;
  localparam logic [2:0] RUN    = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;

  logic [7:1][65:0] behind;

  for (genvar k = 1; k <= 7; k++) begin : g_behind
    logic        unused_last;
    logic [65:0] word;

    kcp_chol_program u_program (
      .addr     (dut.program_counter - 9'(k)),
      .micro_op (word),
      .last     (unused_last)
    );

    assign behind[k] = dut.program_counter >= 9'(k) ? word : '0;
  end

  // Pipeline against the program, so that the proof is inductive
  always_comb begin
    if (dut.state == RUN) begin
      assert (dut.program_counter <= 9'd448);
      if (dut.program_counter != '0) begin
        assert (dut.read_fma == behind[1][65]);
        assert (dut.read_index[2] == behind[1][42:36]);
      end
      for (int k = 1; k <= 6; k++) begin
        assert (dut.issue_valid[k] == behind[k + 1][65]);
        if (behind[k + 1][65]) begin
          assert (dut.issue_dst[k] == behind[k + 1][63:57]);
        end
      end
    end
    if (dut.state == IDLE || dut.state == READ || dut.state == FINISH) begin
      assert (dut.issue_valid == '0);
      assert (!dut.read_fma);
    end
  end

  // A multiply-add sampled by kcp_fma never takes port c from the result
  // six words back.
  always_comb begin
    if (dut.issue_valid[1]) begin
      assert (dut.operand_near[2] == '0);
    end
  end

endmodule
