// ---------------------------------------------------------------------------
// kcp_packet_output.sv : response word queue and stream master
// ---------------------------------------------------------------------------

module kcp_packet_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic        popped,
  output logic        popped_last
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_last;
  logic [31:0]      entry_data [DEPTH];

  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] write_select;

  // Entry 0 drives the stream, so every output comes from a register
  assign m_axis_tvalid = entry_valid[0] & rst_n;
  assign m_axis_tdata  = entry_data[0];
  assign m_axis_tlast  = entry_last[0];
  assign popped        = entry_valid[0] & m_axis_tready;
  assign popped_last   = popped & entry_last[0];

  // Write position
  // Valid entries are packed from entry 0, so the new word goes to the
  // lowest entry that stays empty after this cycle's shift.
  always_comb begin
    kept_valid   = popped ? (entry_valid >> 1) : entry_valid;
    write_select = '0;
    if (push) begin
      write_select = ~kept_valid & (kept_valid + 1'b1);
    end
  end

  // The queue changes only with a push or while it offers a word.
  logic queue_clk;

  kcp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || entry_valid[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_last  <= '0;
    end else begin
      entry_valid <= kept_valid | write_select;
      for (int k = 0; k < DEPTH; k++) begin
        if (write_select[k]) begin
          entry_last[k] <= push_last;
        end else if (popped && k < DEPTH - 1) begin
          entry_last[k] <= entry_last[k + 1];
        end
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (write_select[k]) begin
        entry_data[k] <= push_data;
      end else if (popped && k < DEPTH - 1) begin
        entry_data[k] <= entry_data[k + 1];
      end
    end
  end

  // Queue checks
  output_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && kept_valid[DEPTH-1]));

endmodule
