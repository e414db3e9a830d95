// ---------------------------------------------------------------------------
// kcp_sequencer.sv : step control, job issue and ready bits
// ---------------------------------------------------------------------------

module kcp_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             step_start,
  input  logic [4:0]       step_n,
  input  logic [3:0]       step_m,
  input  logic [3:0]       step_buf,
  input  logic             step_p_copy,
  output logic             step_running,
  output logic             step_end,
  output logic             step_pivot_error,

  output logic [3:0]       job_valid,
  output logic [3:0][31:0] job_data,
  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_busy,
  // The step end counts result tiles at their write edge instead of jobs
  // at lane_done, so lane_done is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       lane_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       lane_free,

  output logic [3:0]       rd_valid,
  output logic [3:0][8:0]  rd_addr,
  output logic [3:0][2:0]  rd_dest,
  output logic [3:0]       rd_transpose,
  output logic [3:0]       rd_last,

  input  logic [3:0]       rdy_set,
  input  logic [3:0][7:0]  rdy_slot,
  input  logic             chol_rdy_set,
  input  logic [7:0]       chol_rdy_slot,

  output logic             chol_start,
  output logic [3:0]       chol_m,
  input  logic             chol_busy,
  input  logic             chol_done,
  input  logic             chol_error
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  // Tiles per job. This must equal the default COLUMNS of kcp_lane, which
  // kcp_top instantiates without overrides.
  localparam int COLUMNS = 2;

  // Cycles from one job_valid to the next for the same lane. The top adds a
  // command register, the lane an input register and two edges before
  // cmd_ready falls, and the top a capture register, so lane_ready shows the
  // effect of a job five cycles after its job_valid. Seven leaves one cycle
  // of margin and also spaces the first job from a configuration command.
  localparam int ISSUE_GAP = 7;

  localparam logic [2:0] PHASE_A       = 3'd1;
  localparam logic [2:0] PHASE_PREDICT = 3'd2;
  localparam logic [2:0] PHASE_U       = 3'd3;
  localparam logic [2:0] PHASE_S       = 3'd4;
  localparam logic [2:0] PHASE_K       = 3'd6;
  localparam logic [2:0] PHASE_UPDATE  = 3'd7;

  localparam logic [7:0] BASE_P0     = 8'd0;
  localparam logic [7:0] BASE_P1     = 8'd21;
  localparam logic [7:0] BASE_A      = 8'd186;
  localparam logic [7:0] BASE_U      = 8'd222;
  localparam logic [7:0] BASE_S      = 8'd234;
  localparam logic [7:0] BASE_K      = 8'd240;
  localparam logic [7:0] END_K       = 8'd252;
  localparam int         P_SLOTS     = 21;

  // -------------------------------------------------------------------------
  // Step registers
  // -------------------------------------------------------------------------

  logic [2:0] tile_rows;
  logic [2:0] measurement_rows;
  logic [3:0] measurement_count;
  logic [3:0] buffer_select;
  logic       input_copy;
  logic       pivot;
  logic       end_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rows         <= 3'd1;
      measurement_rows  <= 3'd1;
      measurement_count <= 4'd1;
      buffer_select     <= 4'd0;
      input_copy        <= 1'b0;
    end else if (step_start) begin
      tile_rows         <= 3'((step_n + 5'd3) >> 2);
      measurement_rows  <= 3'((5'(step_m) + 5'd3) >> 2);
      measurement_count <= step_m;
      buffer_select     <= step_buf;
      input_copy        <= step_p_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_running     <= 1'b0;
      step_end         <= 1'b0;
      step_pivot_error <= 1'b0;
    end else begin
      step_end <= 1'b0;
      if (step_start) begin
        step_running     <= 1'b1;
        step_pivot_error <= 1'b0;
      end else if (step_running && end_ready) begin
        step_running     <= 1'b0;
        step_end         <= 1'b1;
        step_pivot_error <= pivot;
      end
    end
  end

  assign chol_m = measurement_count;

  // -------------------------------------------------------------------------
  // Job generator
  // -------------------------------------------------------------------------

  logic       generator_active;
  logic [2:0] generator_phase;
  logic [2:0] generator_row;
  logic [2:0] generator_column;
  logic       generator_advance;

  // phase shape
  logic [2:0] phase_rows;
  logic [2:0] phase_end;
  logic       phase_upper;
  logic [2:0] phase_ksteps;

  always_comb begin
    phase_rows   = tile_rows;
    phase_end    = tile_rows;
    phase_upper  = 1'b0;
    phase_ksteps = tile_rows;
    case (generator_phase)
      PHASE_A: begin
      end
      PHASE_PREDICT: begin
        phase_upper = 1'b1;
      end
      PHASE_U: begin
        phase_end = measurement_rows;
      end
      PHASE_S: begin
        phase_rows  = measurement_rows;
        phase_end   = measurement_rows;
        phase_upper = 1'b1;
      end
      PHASE_K: begin
        phase_end    = measurement_rows;
        phase_ksteps = measurement_rows;
      end
      default: begin
        phase_upper  = 1'b1;
        phase_ksteps = measurement_rows;
      end
    endcase
  end

  // next position
  logic [2:0] remaining;
  logic [1:0] job_width;
  logic [3:0] next_column;
  logic [2:0] next_row;
  logic       row_done;
  logic       phase_done;
  logic [2:0] next_phase;

  assign remaining   = phase_end - generator_column;
  assign job_width   = int'(remaining) > COLUMNS ? 2'(COLUMNS - 1) : 2'(remaining - 3'd1);
  assign next_column = 4'(generator_column) + 4'(COLUMNS);
  assign next_row    = generator_row + 3'd1;
  assign row_done    = next_column >= 4'(phase_end);
  assign phase_done  = row_done && next_row >= phase_rows;

  always_comb begin
    case (generator_phase)
      PHASE_A:       next_phase = PHASE_PREDICT;
      PHASE_PREDICT: next_phase = PHASE_U;
      PHASE_U:       next_phase = PHASE_S;
      PHASE_S:       next_phase = PHASE_K;
      default:       next_phase = PHASE_UPDATE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_active <= 1'b0;
      generator_phase  <= PHASE_A;
      generator_row    <= 3'd0;
      generator_column <= 3'd0;
    end else if (step_start) begin
      generator_active <= 1'b1;
      generator_phase  <= PHASE_A;
      generator_row    <= 3'd0;
      generator_column <= 3'd0;
    end else if (pivot) begin
      generator_active <= 1'b0;
    end else if (generator_advance) begin
      if (!row_done) begin
        generator_column <= 3'(next_column);
      end else if (!phase_done) begin
        generator_row    <= next_row;
        generator_column <= phase_upper ? next_row : 3'd0;
      end else begin
        generator_row    <= 3'd0;
        generator_column <= 3'd0;
        generator_phase  <= next_phase;
        if (generator_phase == PHASE_UPDATE) begin
          generator_active <= 1'b0;
        end
      end
    end
  end

  // job descriptor
  logic [7:0] output_base;
  logic [7:0] upper_offset;
  logic [7:0] out_slot;
  logic       job_init;
  logic       job_negate;
  logic       job_diagonal;

  assign output_base = input_copy ? BASE_P0 : BASE_P1;

  always_comb begin
    case (generator_row)
      3'd0:    upper_offset = 8'd0;
      3'd1:    upper_offset = 8'd5;
      3'd2:    upper_offset = 8'd9;
      3'd3:    upper_offset = 8'd12;
      3'd4:    upper_offset = 8'd14;
      default: upper_offset = 8'd15;
    endcase
  end

  always_comb begin
    case (generator_phase)
      PHASE_A:       out_slot = BASE_A + 8'd6 * 8'(generator_row) + 8'(generator_column);
      PHASE_U:       out_slot = BASE_U + 8'd2 * 8'(generator_row) + 8'(generator_column);
      PHASE_S:       out_slot = BASE_S + 8'(generator_row) + 8'(generator_column);
      PHASE_K:       out_slot = BASE_K + 8'd2 * 8'(generator_row) + 8'(generator_column);
      default:       out_slot = output_base + upper_offset + 8'(generator_column);
    endcase
  end

  assign job_init     = generator_phase inside {PHASE_PREDICT, PHASE_S, PHASE_UPDATE};
  assign job_negate   = generator_phase == PHASE_UPDATE;
  assign job_diagonal = phase_upper && generator_column == generator_row;

  // -------------------------------------------------------------------------
  // Pending job
  // -------------------------------------------------------------------------

  logic        pending_valid;
  logic [15:0] pending_word;
  logic [2:0]  pending_phase;
  logic [2:0]  pending_row;
  logic [2:0]  pending_column;
  logic [1:0]  pending_width;
  logic [2:0]  pending_ksteps;
  logic        pending_init;
  logic        pending_phase_last;
  logic        issue;

  assign generator_advance = generator_active && (!pending_valid || issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (step_start || pivot) begin
      pending_valid <= 1'b0;
    end else if (generator_advance) begin
      pending_valid <= 1'b1;
    end else if (issue) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (generator_advance) begin
      pending_word       <= {job_diagonal, job_negate, job_init, job_width, phase_ksteps, out_slot};
      pending_phase      <= generator_phase;
      pending_phase_last <= phase_done;
      pending_row        <= generator_row;
      pending_column     <= generator_column;
      pending_width      <= job_width;
      pending_ksteps     <= phase_ksteps;
      pending_init       <= job_init;
    end
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  logic [3:0]      fetch_space;
  logic [3:0]      fetch_idle;
  logic [3:0][2:0] lane_gap;
  logic [3:0]      lane_eligible;
  logic [3:0]      lane_pick;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_eligible[lane] = lane_ready[lane] && lane_gap[lane] == 3'd0 && fetch_space[lane];
    end
  end

  always_comb begin
    lane_pick = 4'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_eligible[lane]) begin
        lane_pick = 4'd1 << lane;
      end
    end
  end

  assign issue = pending_valid && step_running && !pivot && lane_eligible != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 4'd0;
    end else begin
      job_valid <= issue ? lane_pick : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || step_start) begin
        lane_gap[lane] <= 3'(ISSUE_GAP - 1);
      end else if (issue && lane_pick[lane]) begin
        lane_gap[lane] <= 3'(ISSUE_GAP - 1);
      end else if (lane_gap[lane] != 3'd0) begin
        lane_gap[lane] <= lane_gap[lane] - 3'd1;
      end
    end
  end

  // One descriptor register serves every lane, since a cycle issues one job.
  logic [15:0] issued_word;
  logic [2:0]  issued_phase;
  logic [2:0]  issued_row;
  logic [2:0]  issued_column;
  logic [1:0]  issued_width;
  logic [2:0]  issued_ksteps;
  logic        issued_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_word   <= 16'd0;
      issued_phase  <= PHASE_A;
      issued_row    <= 3'd0;
      issued_column <= 3'd0;
      issued_width  <= 2'd0;
      issued_ksteps <= 3'd1;
      issued_init   <= 1'b0;
    end else if (issue) begin
      issued_word   <= pending_word;
      issued_phase  <= pending_phase;
      issued_row    <= pending_row;
      issued_column <= pending_column;
      issued_width  <= pending_width;
      issued_ksteps <= pending_ksteps;
      issued_init   <= pending_init;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      job_data[lane] = {16'd0, issued_word};
    end
  end

  // -------------------------------------------------------------------------
  // Outstanding work per lane
  // -------------------------------------------------------------------------

  // Result tiles issued to a lane and not yet written. A lane holds up to
  // three jobs (writing back, computing and queued).
  logic [3:0][3:0] lane_tiles;
  logic [3:0]      tile_written;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        lane_tiles[lane] <= 4'd0;
      end else begin
        lane_tiles[lane] <= lane_tiles[lane]
                          + (job_valid[lane] ? 4'(issued_width) + 4'd1 : 4'd0)
                          - 4'(tile_written[lane]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Ready bits
  // -------------------------------------------------------------------------

  logic [255:0]    ready_bits;
  logic [7:0]      written_slot [4];
  logic            chol_written;
  logic [7:0]      chol_written_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_written <= 4'd0;
      chol_written <= 1'b0;
    end else begin
      tile_written <= rdy_set;
      chol_written <= chol_rdy_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        written_slot[lane] <= 8'd0;
      end
      chol_written_slot <= 8'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        written_slot[lane] <= rdy_slot[lane];
      end
      chol_written_slot <= chol_rdy_slot;
    end
  end

  // A bit changes only at a step start or a tile write.
  logic ready_clk;

  kcp_clock_gate u_ready_gate (
    .clk         (clk),
    .enable      (step_start || tile_written != 4'd0 || chol_written || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (!rst_n || step_start) begin
      ready_bits <= '0;
    end else begin
      for (int slot = 0; slot < 256; slot++) begin
        if ((tile_written[0] && written_slot[0] == 8'(slot))
         || (tile_written[1] && written_slot[1] == 8'(slot))
         || (tile_written[2] && written_slot[2] == 8'(slot))
         || (tile_written[3] && written_slot[3] == 8'(slot))
         || (chol_written && chol_written_slot == 8'(slot))) begin
          ready_bits[slot] <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Fetch engines
  // -------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : fetch
    kcp_fetch u_fetch (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .job_push      (job_valid[lane]),
      .job_phase     (issued_phase),
      .job_row       (issued_row),
      .job_column    (issued_column),
      .job_width     (issued_width),
      .job_ksteps    (issued_ksteps),
      .job_init      (issued_init),
      .job_space     (fetch_space[lane]),
      .buffer_select (buffer_select),
      .input_copy    (input_copy),
      .ready_bits    (ready_bits),
      .skip_ready    (pivot),
      .lane_free     (lane_free[lane]),
      .rd_valid      (rd_valid[lane]),
      .rd_addr       (rd_addr[lane]),
      .rd_dest       (rd_dest[lane]),
      .rd_transpose  (rd_transpose[lane]),
      .rd_last       (rd_last[lane]),
      .idle          (fetch_idle[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Cholesky unit
  // -------------------------------------------------------------------------

  logic s_issued;
  logic s_ready;
  logic chol_started;

  // The S tiles are (0, 0) alone, or (0, 0), (0, 1) and (1, 1).
  always_ff @(posedge clk) begin
    if (!rst_n || step_start) begin
      s_issued <= 1'b0;
      s_ready  <= 1'b0;
    end else begin
      if (issue && pending_phase_last && pending_phase == PHASE_S) begin
        s_issued <= 1'b1;
      end
      s_ready <= ready_bits[BASE_S]
              && (measurement_rows == 3'd1 || (ready_bits[BASE_S + 8'd1] && ready_bits[BASE_S + 8'd2]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chol_start   <= 1'b0;
      chol_started <= 1'b0;
    end else if (step_start) begin
      chol_start   <= 1'b0;
      chol_started <= 1'b0;
    end else begin
      chol_start <= 1'b0;
      if (step_running && !pivot && !chol_started && s_issued && s_ready) begin
        chol_start   <= 1'b1;
        chol_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || step_start) begin
      pivot <= 1'b0;
    end else if (step_running && chol_error) begin
      pivot <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Step end
  // -------------------------------------------------------------------------

  // Every issued tile must come back as a ready bit, which also covers the
  // write path behind the lanes.
  logic issue_finished;
  logic lanes_quiet;

  assign issue_finished = pivot || (!generator_active && !pending_valid);

  always_comb begin
    lanes_quiet = lane_busy == 4'd0 && job_valid == 4'd0 && tile_written == 4'd0 && fetch_idle == 4'hf;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tiles[lane] != 4'd0) begin
        lanes_quiet = 1'b0;
      end
    end
  end

  assign end_ready = issue_finished && lanes_quiet && !chol_busy;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  // No read of an intermediate tile before its ready bit is set.
  function automatic logic intermediate_slot(input logic [7:0] slot, input logic copy);
    logic [7:0] output_first;
    output_first = copy ? BASE_P0 : BASE_P1;
    return (slot >= BASE_A && slot < END_K)
        || (slot >= output_first && slot < output_first + 8'(P_SLOTS));
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n && !pivot) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rd_valid[lane] && intermediate_slot(rd_addr[lane][8:1], input_copy)) begin
          assert (ready_bits[rd_addr[lane][8:1]]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step_start && step_running));
      assert (!((chol_done || chol_error) && !chol_started));
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(tile_written[lane] && lane_tiles[lane] == 4'd0));
      end
    end
  end

endmodule
