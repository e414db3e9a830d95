// ---------------------------------------------------------------------------
// chol_miter.sv : Cholesky unit against its mutant, FMA results free
// ---------------------------------------------------------------------------

// Index 0 of every output pair is the RTL (gold), index 1 the mutant (gate).
module chol_miter (
  input logic clk
);

  localparam int RESET_CYCLES = 3;

  // -------------------------------------------------------------------------
  // Free inputs
  // -------------------------------------------------------------------------

  logic        rst_n;
  logic        scan_en;
  logic        chol_start;
  logic [3:0]  chol_m;
  logic        p0_grant;
  logic        p0_rvalid;
  logic [31:0] p0_rdata;
  logic        p0_wdone;

  free_source #(.WIDTH(42)) u_inputs (
    .value ({rst_n, scan_en, chol_start, chol_m, p0_grant, p0_rvalid, p0_rdata, p0_wdone})
  );

  // -------------------------------------------------------------------------
  // Copies
  // -------------------------------------------------------------------------

  logic [1:0]       chol_busy;
  logic [1:0]       chol_done;
  logic [1:0]       chol_error;
  logic [1:0]       chol_rdy_set;
  logic [1:0][7:0]  chol_rdy_slot;
  logic [1:0]       p0_req;
  logic [1:0]       p0_we;
  logic [1:0][2:0]  p0_bank;
  logic [1:0][8:0]  p0_addr;
  logic [1:0][31:0] p0_wdata;

  `define CHOL_PORTS(i) \
    .clk           (clk), \
    .rst_n         (rst_n), \
    .scan_en       (scan_en), \
    .chol_start    (chol_start), \
    .chol_m        (chol_m), \
    .chol_busy     (chol_busy[i]), \
    .chol_done     (chol_done[i]), \
    .chol_error    (chol_error[i]), \
    .chol_rdy_set  (chol_rdy_set[i]), \
    .chol_rdy_slot (chol_rdy_slot[i]), \
    .p0_req        (p0_req[i]), \
    .p0_we         (p0_we[i]), \
    .p0_bank       (p0_bank[i]), \
    .p0_addr       (p0_addr[i]), \
    .p0_wdata      (p0_wdata[i]), \
    .p0_grant      (p0_grant), \
    .p0_rvalid     (p0_rvalid), \
    .p0_rdata      (p0_rdata), \
    .p0_wdone      (p0_wdone)

  kcp_cholesky gold (
    `CHOL_PORTS(0)
  );

  kcp_cholesky_mutant gate (
    `CHOL_PORTS(1)
  );

  // -------------------------------------------------------------------------
  // Multiply-add results
  // -------------------------------------------------------------------------

  // Operands equal at an edge give equal results six edges later.
  logic       operands_equal;
  logic [6:1] sampled_equal = '1;

  assign operands_equal = gold.u_fma.in_a == gate.u_fma.in_a
                       && gold.u_fma.in_b == gate.u_fma.in_b
                       && gold.u_fma.in_c == gate.u_fma.in_c;

  always_ff @(posedge gold.u_fma.clk) begin
    sampled_equal <= {sampled_equal[5:1], operands_equal};
  end

  always_comb begin
    if (sampled_equal[6]) begin
      assume (gold.u_fma.out_result == gate.u_fma.out_result);
    end
  end

  // -------------------------------------------------------------------------
  // Environment
  // -------------------------------------------------------------------------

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
  end

  // Functional mode. In scan shift every gate is open in both copies.
  always_comb begin
    assume (!scan_en);
  end

  // The port arbiter grants only a pending request.
  always_comb begin
    if (p0_grant) begin
      assume (p0_req[0]);
    end
  end

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_comb begin
    assert (gold.u_fma.clk == gate.u_fma.clk);
    assert (chol_busy[0] == chol_busy[1]);
    assert (chol_done[0] == chol_done[1]);
    assert (chol_error[0] == chol_error[1]);
    assert (chol_rdy_set[0] == chol_rdy_set[1]);
    assert (chol_rdy_slot[0] == chol_rdy_slot[1]);
    assert (p0_req[0] == p0_req[1]);
    assert (p0_we[0] == p0_we[1]);
    assert (p0_bank[0] == p0_bank[1]);
    assert (p0_addr[0] == p0_addr[1]);
    assert (p0_wdata[0] == p0_wdata[1]);
  end

endmodule
