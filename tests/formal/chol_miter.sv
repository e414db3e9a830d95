// ---------------------------------------------------------------------------
// chol_miter.sv : Cholesky unit against its mutant, FMA results free
// ---------------------------------------------------------------------------

// Index 0 of every output pair is the RTL (gold), index 1 the mutant (gate).
// FORWARD_C and LAST_452 select the register correspondence of a survivor.
// Without either, only the outputs are compared. DIRECTED fixes the inputs
// of a bad input's bounded check.
module chol_miter (
  input logic clk
);

  localparam int RESET_CYCLES = 3;

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] READ   = 3'd1;
  localparam logic [2:0] RUN    = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;
  localparam logic [2:0] ABORT  = 3'd4;

  localparam logic [8:0] LAST_ADDRESS = 9'd448;

  // Index of element (a, a) in the upper-packed read order
  localparam logic [7:0][5:0] ROW_START = {6'd35, 6'd33, 6'd30, 6'd26, 6'd21, 6'd15, 6'd8, 6'd0};

  `include "chol_tables.svh"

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

  // A bounded check of a bad input runs one job at full speed with fixed
  // data: start at once, a read return of 1.0 in every cycle of the read
  // phase, every request granted and every multiply-add result +0. The
  // first pivot error then comes from the seed step at address 50, after
  // the first difference of both bad inputs.
`ifdef DIRECTED
  always_comb begin
    if (cycle >= RESET_CYCLES) begin
      assume (rst_n);
    end
    assume (chol_start);
    assume (chol_m == 4'd8);
    assume (p0_rvalid == (gold.state == READ));
    assume (p0_rdata == 32'h3f80_0000);
    assume (p0_grant == p0_req[0]);
    assume (p0_wdone);
    assume (gold.u_fma.out_result == '0);
    assume (gate.u_fma.out_result == '0);
  end
`endif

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
  end

  // A read grant takes p0_wdata to the bank's data pins during an SRAM read,
  // which ignores them, so the word counts only with p0_we. A reset during
  // the forward at address 27 or 431 leaves different words on it otherwise.
`ifdef FORWARD_C
  always_comb begin
    if (p0_we[0]) begin
      assert (p0_wdata[0] == p0_wdata[1]);
    end
  end
`else
  always_comb begin
    assert (p0_wdata[0] == p0_wdata[1]);
  end
`endif

`ifdef CHOL_INVARIANTS

  // -------------------------------------------------------------------------
  // Pipeline against the program
  // -------------------------------------------------------------------------

  // Every stage holds the operation that the program counter implies, so the
  // tables can be indexed by the counter alone.
  logic [44:0]      read_expected;
  logic [7:0]       operand_expected;
  logic [7:1][7:0]  issue_expected;

  assign read_expected    = READ_AT[gold.program_counter];
  assign operand_expected = OPERAND_AT[gold.program_counter];
  assign issue_expected   = ISSUE_AT[gold.program_counter];

  always_comb begin
    case (gold.state)
      RUN: begin
        assert (gold.program_counter <= LAST_ADDRESS);
        assert (gold.read_fma == read_expected[44]);
        assert (gold.read_seed == read_expected[43]);
        assert (gold.read_out == read_expected[42]);
        if (gold.program_counter != '0) begin
          assert (gold.read_negate == read_expected[41]);
          assert (gold.read_dst == read_expected[40:34]);
          assert (gold.read_index[0] == read_expected[33:27]);
          assert (gold.read_index[1] == read_expected[26:20]);
          assert (gold.read_index[2] == read_expected[19:13]);
          assert (gold.read_index[3] == read_expected[12:6]);
          assert (gold.read_out_index == read_expected[5:0]);
        end
        assert (gold.operand_seed == operand_expected[7]);
        assert (gold.operand_out == operand_expected[6]);
        if (gold.operand_out) begin
          assert (gold.operand_out_index == operand_expected[5:0]);
        end
        for (int k = 1; k <= 7; k++) begin
          assert (gold.issue_valid[k] == issue_expected[k][7]);
          if (gold.issue_valid[k]) begin
            assert (gold.issue_dst[k] == issue_expected[k][6:0]);
          end
        end
      end
      FINISH: begin
        assert (!gold.read_fma && !gold.read_seed && !gold.operand_seed);
        assert (gold.issue_valid == '0);
        if (gold.read_out) begin
          assert (gold.read_index[3] == LAST_SOURCE);
          assert (gold.read_out_index == LAST_INDEX);
        end
      end
      READ: begin
        assert (gold.program_counter == '0);
        assert (!gold.read_fma && !gold.read_seed && !gold.read_out);
        assert (!gold.operand_seed && !gold.operand_out);
        assert (gold.issue_valid == '0);
        assert (gold.return_column >= gold.return_row);
        assert (gold.return_index == ROW_START[gold.return_row] + 6'(gold.return_column - gold.return_row));
      end
      IDLE: begin
        assert (!gold.read_fma && !gold.read_seed && !gold.read_out);
        assert (!gold.operand_seed);
        assert (gold.issue_valid == '0);
      end
      ABORT: begin
        assert (!gold.read_fma && !gold.read_seed && !gold.read_out);
        assert (!gold.operand_seed && !gold.operand_out);
        assert (!gold.issue_valid[1]);
      end
      default: begin
        assert (1'b0);
      end
    endcase
  end

  // queue pointers
  always_comb begin
    assert (gold.queue_write == gold.queue_read + gold.queue_count[1:0]);
  end

  // -------------------------------------------------------------------------
  // Control registers of both copies
  // -------------------------------------------------------------------------

  always_comb begin
    assert (gold.measurements == gate.measurements);
    assert (gold.request_pending == gate.request_pending);
    assert (gold.request_row == gate.request_row);
    assert (gold.request_column == gate.request_column);
    assert (gold.return_row == gate.return_row);
    assert (gold.return_column == gate.return_column);
    assert (gold.return_index == gate.return_index);
    assert (gold.read_fma == gate.read_fma);
    assert (gold.read_seed == gate.read_seed);
    assert (gold.read_out == gate.read_out);
    assert (gold.read_negate == gate.read_negate);
    assert (gold.read_dst == gate.read_dst);
    assert (gold.read_index == gate.read_index);
    assert (gold.read_out_index == gate.read_out_index);
    assert (gold.operand_seed == gate.operand_seed);
    assert (gold.operand_out == gate.operand_out);
    assert (gold.operand_negate == gate.operand_negate);
    assert (gold.operand_out_index == gate.operand_out_index);
    assert (gold.operand_near[0] == gate.operand_near[0]);
    assert (gold.operand_near[1] == gate.operand_near[1]);
    assert (gold.operand_near[3] == gate.operand_near[3]);
    assert (gold.issue_valid == gate.issue_valid);
    assert (gold.issue_dst == gate.issue_dst);
    assert (gold.u_fma.valid_pipe == gate.u_fma.valid_pipe);
    assert (gold.queue_write == gate.queue_write);
    assert (gold.queue_read == gate.queue_read);
    assert (gold.queue_count == gate.queue_count);
    assert (gold.queue_index == gate.queue_index);
    assert (gold.p0_req == gate.p0_req);
    assert (gold.p0_we == gate.p0_we);
    assert (gold.p0_bank == gate.p0_bank);
    assert (gold.p0_addr == gate.p0_addr);
    assert (gold.request_tile == gate.request_tile);
    assert (gold.tile_count == gate.tile_count);
    assert (gold.tile_complete == gate.tile_complete);
    assert (gold.tile_granted == gate.tile_granted);
    assert (gold.tile_granted_slot == gate.tile_granted_slot);
    assert (gold.chol_rdy_set == gate.chol_rdy_set);
    assert (gold.chol_rdy_slot == gate.chol_rdy_slot);
    assert (gold.chol_done == gate.chol_done);
    assert (gold.chol_error == gate.chol_error);
  end

  // Valid multiply-add slots sampled equal operands.
  always_comb begin
    for (int k = 1; k <= 6; k++) begin
      if (gold.issue_valid[k + 1]) begin
        assert (sampled_equal[k]);
      end
    end
  end

  // Queue entries and the port word that are in use
  logic [3:0] entry_valid;

  for (genvar e = 0; e < 4; e++) begin : g_entry_check
    logic [1:0] offset;

    assign offset         = 2'(e) - gold.queue_read;
    assign entry_valid[e] = gold.queue_count >= 3'd4 || {1'b0, offset} < gold.queue_count;

    always_comb begin
      if (entry_valid[e]) begin
        assert (gold.g_entry[e].entry_data == gate.g_entry[e].entry_data);
      end
    end
  end

  always_comb begin
    if (gold.p0_we) begin
      assert (gold.p0_wdata == gate.p0_wdata);
    end
  end

`endif

`ifdef FORWARD_C

  // -------------------------------------------------------------------------
  // Survivor 5: live registers and used operands
  // -------------------------------------------------------------------------

  always_comb begin
    assert (gold.state == gate.state);
    assert (gold.program_counter == gate.program_counter);
    assert (gate.operand_near[2] == '0);
  end

  // A word may differ between the copies only while it is dead, that is
  // written again before its next read. A reset loads every word with the
  // multiply-add output, which differs after the forward at 27 or 431.
  logic [42:0] word_live;

  always_comb begin
    for (int r = 0; r < 43; r++) begin
      case (gold.state)
        RUN:     word_live[r] = LIVE[r][gold.program_counter];
        FINISH:  word_live[r] = gold.read_out && LIVE[r][TABLE_LENGTH - 1];
        READ:    word_live[r] = LIVE[r][0] && (r > 35 || 6'(r) < gold.return_index);
        default: word_live[r] = 1'b0;
      endcase
    end
  end

  for (genvar r = 0; r < 43; r++) begin : g_word_check
    if (r < 36 || r > 40) begin : g_general
      always_comb begin
        if (word_live[r]) begin
          assert (gold.u_registers.g_word[r].g_general.word == gate.u_registers.g_word[r].g_general.word);
        end
      end
    end
  end

  always_comb begin
    if (word_live[39]) begin
      assert (gold.u_registers.y0_word == gate.u_registers.y0_word);
    end
    if (word_live[40]) begin
      assert (gold.u_registers.h0_word == gate.u_registers.h0_word);
    end
  end

  // Operands in use. The port c forward never meets a multiply-add.
  always_comb begin
    if (gold.issue_valid[1]) begin
      assert (operands_equal);
      assert (!gold.operand_near[2]);
    end
    if (gold.operand_seed || gold.operand_out) begin
      assert (gold.operand_value[3] == gate.operand_value[3]);
    end
  end

`endif

`ifdef LAST_452

  // -------------------------------------------------------------------------
  // Survivor 19: equal data, counters apart after address 448
  // -------------------------------------------------------------------------

  // The mutant runs four more zero words, 449 to 452, while the RTL is in
  // FINISH, and both counters then stand still until the next start.
  always_comb begin
    if (gold.state == gate.state && gold.program_counter != gate.program_counter) begin
      assert (gold.state == FINISH || gold.state == IDLE);
      assert (gold.program_counter == LAST_ADDRESS + 9'd1);
      assert (gate.program_counter == LAST_ADDRESS + 9'd5);
    end
    if (gold.state != gate.state) begin
      assert (gold.state == FINISH && gate.state == RUN);
      assert (gold.program_counter == LAST_ADDRESS + 9'd1);
      assert (gate.program_counter > LAST_ADDRESS && gate.program_counter <= LAST_ADDRESS + 9'd4);
    end
  end

  always_comb begin
    assert (operands_equal);
    assert (sampled_equal == '1);
    assert (gold.operand == gate.operand);
    assert (gold.operand_near == gate.operand_near);
    assert (gold.u_registers.y0_word == gate.u_registers.y0_word);
    assert (gold.u_registers.h0_word == gate.u_registers.h0_word);
    assert (gold.g_entry[0].entry_data == gate.g_entry[0].entry_data);
    assert (gold.g_entry[1].entry_data == gate.g_entry[1].entry_data);
    assert (gold.g_entry[2].entry_data == gate.g_entry[2].entry_data);
    assert (gold.g_entry[3].entry_data == gate.g_entry[3].entry_data);
    assert (gold.p0_wdata == gate.p0_wdata);
  end

  for (genvar r = 0; r < 43; r++) begin : g_word_check
    if (r < 36 || r > 40) begin : g_general
      always_comb begin
        assert (gold.u_registers.g_word[r].g_general.word == gate.u_registers.g_word[r].g_general.word);
      end
    end
  end

  // The output queue never overflows, as the unit's own assertion states.
  always_comb begin
    if (rst_n) begin
      assume (!(gold.queue_push && gold.queue_count == 3'd4 && !gold.queue_pop));
    end
  end

  // Output words of each S inverse tile: granted, or on their way from the
  // read stage to the port, add up to those fetched so far.
  logic [2:0][5:0] granted;
  logic [2:0][5:0] pending;
  logic [2:0][5:0] fetched;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      granted[t] = {1'b0, gold.tile_complete[t], gold.tile_count[t]};
      pending[t] = 6'(gold.read_out && gold.read_out_index[5:4] == 2'(t))
                 + 6'(gold.operand_out && gold.operand_out_index[5:4] == 2'(t))
                 + 6'(gold.p0_req && gold.p0_we && gold.request_tile == 2'(t));
      for (int e = 0; e < 4; e++) begin
        pending[t] = pending[t] + 6'(entry_valid[e] && gold.queue_index[e][5:4] == 2'(t));
      end
      fetched[t] = {1'b0, OUTPUTS_BEFORE[gold.program_counter][t]};
    end
  end

  always_comb begin
    assert (gold.queue_count <= 3'd4);
    for (int t = 0; t < 3; t++) begin
      case (gold.state)
        RUN:     assert (granted[t] + pending[t] == fetched[t]);
        FINISH:  assert (granted[t] + pending[t] == 6'd16);
        IDLE:    assert (pending[t] == '0);
        default: assert (granted[t] == '0 && pending[t] == '0);
      endcase
    end
    if (gold.state == FINISH && gold.operand_out) begin
      assert (gold.operand_out_index[5:4] == 2'd2);
    end
  end

  // The last word, of tile 2, is on its way while the mutant runs on.
  logic [1:0] newest_entry;

  assign newest_entry = gold.queue_write - 2'd1;

  always_comb begin
    if (gold.state == FINISH && gate.state == RUN) begin
      case (gate.program_counter)
        LAST_ADDRESS + 9'd1: begin
          assert (gold.read_out && gold.read_out_index == LAST_INDEX);
        end
        LAST_ADDRESS + 9'd2: begin
          assert (gold.operand_out && gold.operand_out_index == LAST_INDEX);
        end
        LAST_ADDRESS + 9'd3: begin
          assert (gold.queue_count != '0 && gold.queue_index[newest_entry] == LAST_INDEX);
        end
        default: begin
          assert ((gold.queue_count != '0 && gold.queue_index[newest_entry] == LAST_INDEX)
                  || (gold.p0_req && gold.p0_we && gold.request_tile == 2'd2));
        end
      endcase
    end
  end

`endif

endmodule
