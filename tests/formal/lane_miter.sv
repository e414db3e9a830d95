// ---------------------------------------------------------------------------
// lane_miter.sv : lane against its mutant, FMAs and operand buffers free
// ---------------------------------------------------------------------------

// Index 0 of every output pair is the RTL (gold), index 1 the mutant (gate).
module lane_miter (
  input logic clk
);

  localparam int RESET_CYCLES = 12;

  // -------------------------------------------------------------------------
  // Free inputs
  // -------------------------------------------------------------------------

  logic        rst_n;
  logic        cmd_valid;
  logic [3:0]  cmd_code;
  logic [31:0] cmd_data;
  logic        opd_s_valid;
  logic        opd_s_last;
  logic [2:0]  opd_s_dest;
  logic [3:0]  opd_s_pos;
  logic [31:0] opd_s_data;
  logic        opd_n_valid;
  logic [2:0]  opd_n_dest;
  logic [3:0]  opd_n_pos;
  logic [31:0] opd_n_data;
  logic [1:0]  slot;
  logic        scan_en;
  logic [3:0]  scan_in;

  free_source #(.WIDTH(126)) u_inputs (
    .value ({rst_n, cmd_valid, cmd_code, cmd_data, opd_s_valid, opd_s_last, opd_s_dest, opd_s_pos, opd_s_data,
             opd_n_valid, opd_n_dest, opd_n_pos, opd_n_data, slot, scan_en, scan_in})
  );

  // -------------------------------------------------------------------------
  // Copies
  // -------------------------------------------------------------------------

  logic [1:0]       cmd_ready;
  logic [1:0]       sts_busy;
  logic [1:0]       sts_done;
  logic [1:0]       sts_free;
  logic [1:0]       sts_error;
  logic [1:0]       res_s_valid;
  logic [1:0]       res_s_last;
  logic [1:0][8:0]  res_s_addr;
  logic [1:0][31:0] res_s_data;
  logic [1:0]       res_n_valid;
  logic [1:0][8:0]  res_n_addr;
  logic [1:0][31:0] res_n_data;
  logic [1:0][3:0]  scan_out;

  `define LANE_PORTS(i) \
    .clk         (clk), \
    .rst_n       (rst_n), \
    .cmd_valid   (cmd_valid), \
    .cmd_ready   (cmd_ready[i]), \
    .cmd_code    (cmd_code), \
    .cmd_data    (cmd_data), \
    .sts_busy    (sts_busy[i]), \
    .sts_done    (sts_done[i]), \
    .sts_free    (sts_free[i]), \
    .sts_error   (sts_error[i]), \
    .opd_s_valid (opd_s_valid), \
    .opd_s_last  (opd_s_last), \
    .opd_s_dest  (opd_s_dest), \
    .opd_s_pos   (opd_s_pos), \
    .opd_s_data  (opd_s_data), \
    .opd_n_valid (opd_n_valid), \
    .opd_n_dest  (opd_n_dest), \
    .opd_n_pos   (opd_n_pos), \
    .opd_n_data  (opd_n_data), \
    .res_s_valid (res_s_valid[i]), \
    .res_s_last  (res_s_last[i]), \
    .res_s_addr  (res_s_addr[i]), \
    .res_s_data  (res_s_data[i]), \
    .res_n_valid (res_n_valid[i]), \
    .res_n_addr  (res_n_addr[i]), \
    .res_n_data  (res_n_data[i]), \
    .slot        (slot), \
    .scan_en     (scan_en), \
    .scan_in     (scan_in), \
    .scan_out    (scan_out[i])

  kcp_lane gold (
    `LANE_PORTS(0)
  );

  kcp_lane_mutant gate (
    `LANE_PORTS(1)
  );

  // -------------------------------------------------------------------------
  // Data units tied by input history
  // -------------------------------------------------------------------------

  `define BUFFER_MATCH(name, path) \
    history_match #(.INPUTS(109), .OUTPUTS(66)) name ( \
      .clk      (clk), \
      .gold_in  ({gold.path.clk, gold.path.rst_n, gold.path.test_enable, gold.path.load_set, \
                  gold.path.write_south, gold.path.south_data, gold.path.write_north, \
                  gold.path.north_data, gold.path.read_set, gold.path.read_position}), \
      .gate_in  ({gate.path.clk, gate.path.rst_n, gate.path.test_enable, gate.path.load_set, \
                  gate.path.write_south, gate.path.south_data, gate.path.write_north, \
                  gate.path.north_data, gate.path.read_set, gate.path.read_position}), \
      .gold_out ({gold.path.read_word, gold.path.gate_enable}), \
      .gate_out ({gate.path.read_word, gate.path.gate_enable}) \
    );

  `define FMA_MATCH(name, path) \
    history_match #(.INPUTS(99), .OUTPUTS(33)) name ( \
      .clk      (clk), \
      .gold_in  ({gold.path.clk, gold.path.rst_n, gold.path.in_valid, gold.path.in_a, gold.path.in_b, gold.path.in_c}), \
      .gate_in  ({gate.path.clk, gate.path.rst_n, gate.path.in_valid, gate.path.in_a, gate.path.in_b, gate.path.in_c}), \
      .gold_out ({gold.path.out_valid, gold.path.out_result}), \
      .gate_out ({gate.path.out_valid, gate.path.out_result}) \
    );

  `BUFFER_MATCH(u_x_match, u_x)
  `BUFFER_MATCH(u_y0_match, g_column[0].u_column.u_y)
  `BUFFER_MATCH(u_y1_match, g_column[1].u_column.u_y)
  `BUFFER_MATCH(u_initial0_match, g_column[0].u_column.u_initial)
  `BUFFER_MATCH(u_initial1_match, g_column[1].u_column.u_initial)
  `FMA_MATCH(u_fma0_match, g_column[0].u_column.u_fma)
  `FMA_MATCH(u_fma1_match, g_column[1].u_column.u_fma)

  // -------------------------------------------------------------------------
  // Environment
  // -------------------------------------------------------------------------

  logic [3:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  // Both copies start from zeros and leave a common reset.
  always_comb begin
    if (cycle < RESET_CYCLES) begin
      assume (!rst_n);
    end
  end

  // Functional mode. In scan shift every gate is open in both copies.
  always_comb begin
    assume (!scan_en);
  end

`ifdef OPERAND_RULE
  // Interface document, section 7.3: no beat reaches a full operand set.
  always_comb begin
    if (gold.reset_n) begin
      assume (!((gold.south_valid || gold.north_valid) && gold.buffer_full[gold.load_set]));
    end
  end
`endif

`ifdef INVARIANTS
  // Register correspondence, so that the proof is inductive
  always_comb begin
    assert (gold.beat_slot == gate.beat_slot);
    assert (gold.buffer_full == gate.buffer_full);
    assert (gold.check_enable == gate.check_enable);
    assert (gold.cmd_ready == gate.cmd_ready);
    assert (gold.command_code == gate.command_code);
    assert (gold.command_data == gate.command_data);
    assert (gold.command_valid == gate.command_valid);
    assert (gold.diagonal_flag == gate.diagonal_flag);
    assert (gold.drain_active == gate.drain_active);
    assert (gold.drain_beat == gate.drain_beat);
    assert (gold.drain_column == gate.drain_column);
    assert (gold.finish_columns == gate.finish_columns);
    assert (gold.finish_diagonal == gate.finish_diagonal);
    assert (gold.finish_floor == gate.finish_floor);
    assert (gold.finish_slot == gate.finish_slot);
    assert (gold.floor_value == gate.floor_value);
    assert (gold.g_column[0].u_column.a_operand == gate.g_column[0].u_column.a_operand);
    assert (gold.g_column[0].u_column.b_operand == gate.g_column[0].u_column.b_operand);
    assert (gold.g_column[0].u_column.c_operand == gate.g_column[0].u_column.c_operand);
    assert (gold.g_column[0].u_column.valid_line == gate.g_column[0].u_column.valid_line);
    assert (gold.g_column[1].u_column.a_operand == gate.g_column[1].u_column.a_operand);
    assert (gold.g_column[1].u_column.b_operand == gate.g_column[1].u_column.b_operand);
    assert (gold.g_column[1].u_column.c_operand == gate.g_column[1].u_column.c_operand);
    assert (gold.g_column[1].u_column.valid_line == gate.g_column[1].u_column.valid_line);
    assert (gold.g_column[0].u_column.u_accumulator.words == gate.g_column[0].u_column.u_accumulator.words);
    assert (gold.g_column[0].u_column.u_result.words == gate.g_column[0].u_column.u_result.words);
    assert (gold.g_column[1].u_column.u_accumulator.words == gate.g_column[1].u_column.u_accumulator.words);
    assert (gold.g_column[1].u_column.u_result.words == gate.g_column[1].u_column.u_result.words);
    assert (gold.issue_active == gate.issue_active);
    assert (gold.issue_first == gate.issue_first);
    assert (gold.issue_index == gate.issue_index);
    assert (gold.issue_last == gate.issue_last);
    assert (gold.issue_set == gate.issue_set);
    assert (gold.job_columns == gate.job_columns);
    assert (gold.job_diagonal == gate.job_diagonal);
    assert (gold.job_init == gate.job_init);
    assert (gold.job_negate == gate.job_negate);
    assert (gold.job_slot == gate.job_slot);
    assert (gold.ksteps_left == gate.ksteps_left);
    assert (gold.line_result == gate.line_result);
    assert (gold.load_set == gate.load_set);
    assert (gold.next_set == gate.next_set);
    assert (gold.north_data == gate.north_data);
    assert (gold.north_dest == gate.north_dest);
    assert (gold.north_position == gate.north_position);
    assert (gold.north_valid == gate.north_valid);
    assert (gold.queue_columns == gate.queue_columns);
    assert (gold.queue_diagonal == gate.queue_diagonal);
    assert (gold.queue_init == gate.queue_init);
    assert (gold.queue_ksteps == gate.queue_ksteps);
    assert (gold.queue_negate == gate.queue_negate);
    assert (gold.queue_slot == gate.queue_slot);
    assert (gold.queue_valid == gate.queue_valid);
    assert (gold.res_n_addr == gate.res_n_addr);
    assert (gold.res_n_data == gate.res_n_data);
    assert (gold.res_n_valid == gate.res_n_valid);
    assert (gold.res_s_addr == gate.res_s_addr);
    assert (gold.res_s_data == gate.res_s_data);
    assert (gold.res_s_last == gate.res_s_last);
    assert (gold.res_s_valid == gate.res_s_valid);
    assert (gold.reset_n == gate.reset_n);
    assert (gold.south_data == gate.south_data);
    assert (gold.south_dest == gate.south_dest);
    assert (gold.south_last == gate.south_last);
    assert (gold.south_position == gate.south_position);
    assert (gold.south_valid == gate.south_valid);
    assert (gold.sts_busy == gate.sts_busy);
    assert (gold.sts_error == gate.sts_error);
    assert (gold.sts_free == gate.sts_free);
    assert (gold.write_element == gate.write_element);
`ifdef COMPARE_DONE
    assert (gold.job_end == gate.job_end);
`endif
    assert (u_x_match.same_low && u_x_match.same_high);
    assert (u_y0_match.same_low && u_y0_match.same_high);
    assert (u_y1_match.same_low && u_y1_match.same_high);
    assert (u_initial0_match.same_low && u_initial0_match.same_high);
    assert (u_initial1_match.same_low && u_initial1_match.same_high);
    assert (u_fma0_match.same_low && u_fma0_match.same_high);
    assert (u_fma1_match.same_low && u_fma1_match.same_high);
  end
`endif

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  always_comb begin
    assert (cmd_ready[0] == cmd_ready[1]);
    assert (sts_busy[0] == sts_busy[1]);
`ifdef COMPARE_DONE
    assert (sts_done[0] == sts_done[1]);
`endif
    assert (sts_free[0] == sts_free[1]);
    assert (sts_error[0] == sts_error[1]);
    assert (res_s_valid[0] == res_s_valid[1]);
    assert (res_s_last[0] == res_s_last[1]);
    assert (res_s_addr[0] == res_s_addr[1]);
    assert (res_s_data[0] == res_s_data[1]);
    assert (res_n_valid[0] == res_n_valid[1]);
    assert (res_n_addr[0] == res_n_addr[1]);
    assert (res_n_data[0] == res_n_data[1]);
    assert (scan_out[0] == scan_out[1]);
  end

endmodule
