// ---------------------------------------------------------------------------
// kcp_sequencer_tb.sv : unit testbench of the tile sequencer
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// ---------------------------------------------------------------------------
// Lane stand-in
// ---------------------------------------------------------------------------

module kcp_sequencer_tb_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  input  logic        opd_last,
  output logic        cmd_ready,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_free,
  output logic        result_valid,
  output logic [7:0]  result_slot,
  output logic        idle,
  output int          errors
);

  localparam int COMPUTE_CYCLES = 64;
  localparam int DRAIN_CYCLES   = 8;
  localparam int MIN_SPACING    = 5;
  localparam int BUSY_TAIL      = 12;

  typedef struct {
    int slot;
    int tiles;
    int start;
  } writeback_t;

  int          cycle;
  int          last_command;
  logic        in_valid;
  logic [31:0] in_data;
  logic        queued_valid;
  logic [31:0] queued_job;
  logic        computing_valid;
  logic [31:0] computing_job;
  int          ksteps_left;
  int          compute_timer;
  int          full_buffers;
  int          beat;
  int          busy_tail;
  writeback_t  writeback [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle           = 0;
      last_command    = -100;
      in_valid        = 1'b0;
      queued_valid    = 1'b0;
      computing_valid = 1'b0;
      ksteps_left     = 0;
      compute_timer   = 0;
      full_buffers    = 0;
      beat            = 0;
      busy_tail       = 0;
      writeback.delete();
      cmd_ready    <= 1'b1;
      sts_busy     <= 1'b0;
      sts_done     <= 1'b0;
      sts_free     <= 1'b0;
      result_valid <= 1'b0;
      result_slot  <= 8'd0;
      errors       <= 0;
    end else begin
      cycle++;

      // outputs of the previous state
      cmd_ready <= !queued_valid;
      sts_busy  <= in_valid || queued_valid || computing_valid || writeback.size() != 0 || busy_tail != 0;
      sts_done     <= 1'b0;
      sts_free     <= 1'b0;
      result_valid <= 1'b0;

      // command input register
      if (in_valid && in_data[31:16] != 16'd0) begin
        $error("lane: reserved descriptor bits set %h", in_data);
        errors <= errors + 1;
      end
      if (in_valid) begin
        if (queued_valid) begin
          $error("lane: job taken while one is queued");
          errors <= errors + 1;
        end
        queued_valid = 1'b1;
        queued_job   = in_data;
      end
      if (cmd_valid) begin
        if (cycle - last_command < MIN_SPACING) begin
          $error("lane: commands %0d cycles apart", cycle - last_command);
          errors <= errors + 1;
        end
        last_command = cycle;
      end
      in_valid = cmd_valid;
      in_data  = cmd_data;

      // operands
      if (opd_last) begin
        full_buffers++;
        if (full_buffers > 2) begin
          $error("lane: operands for a third k step");
          errors <= errors + 1;
        end
      end

      // computation
      if (compute_timer != 0) begin
        compute_timer--;
        if (compute_timer == 0) begin
          sts_free <= 1'b1;
          full_buffers--;
          ksteps_left--;
          if (ksteps_left == 0) begin
            writeback.push_back('{slot: int'(computing_job[7:0]),
                                  tiles: int'(computing_job[12:11]) + 1,
                                  start: cycle + DRAIN_CYCLES});
            computing_valid = 1'b0;
          end
        end
      end else if (computing_valid && full_buffers > 0) begin
        compute_timer = COMPUTE_CYCLES;
      end else if (!computing_valid && queued_valid && full_buffers > 0) begin
        computing_valid = 1'b1;
        computing_job   = queued_job;
        ksteps_left     = int'(queued_job[10:8]);
        queued_valid    = 1'b0;
        compute_timer   = COMPUTE_CYCLES;
      end

      // result beats
      if (writeback.size() != 0 && writeback[0].start <= cycle) begin
        if (beat % 8 == 7) begin
          result_valid <= 1'b1;
          result_slot  <= 8'(writeback[0].slot + beat / 8);
        end
        beat++;
        if (beat == 8 * writeback[0].tiles) begin
          beat = 0;
          void'(writeback.pop_front());
          sts_done <= 1'b1;
          busy_tail = $urandom_range(BUSY_TAIL);
        end
      end else if (busy_tail != 0) begin
        busy_tail--;
      end
    end
  end

  // The busy tail stands for a lane whose status falls late, which the
  // sequencer must wait for even after every tile is written.
  assign idle = !in_valid && !queued_valid && !computing_valid && writeback.size() == 0 && full_buffers == 0
             && busy_tail == 0;

endmodule

// ---------------------------------------------------------------------------
// Testbench
// ---------------------------------------------------------------------------

module kcp_sequencer_tb;

  localparam int COLUMNS        = 2;
  localparam int ISSUE_GAP      = 7;
  localparam int READ_LATENCY   = 6;
  localparam int WRITE_LATENCY  = 3;
  localparam int CHOL_CYCLES    = 400;
  localparam int STEP_TIMEOUT   = 40000;

  // memory map
  localparam int BASE_P     = 0;
  localparam int BASE_F     = 42;
  localparam int BASE_Q     = 114;
  localparam int BASE_H     = 156;
  localparam int BASE_R     = 180;
  localparam int BASE_A     = 186;
  localparam int BASE_U     = 222;
  localparam int BASE_S     = 234;
  localparam int BASE_S_INV = 237;
  localparam int BASE_K     = 240;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic             step_start;
  logic [4:0]       step_n;
  logic [3:0]       step_m;
  logic [3:0]       step_buf;
  logic             step_p_copy;
  logic             step_running;
  logic             step_end;
  logic             step_pivot_error;
  logic [3:0]       job_valid;
  logic [3:0][31:0] job_data;
  logic [3:0]       lane_ready;
  logic [3:0]       lane_busy;
  logic [3:0]       lane_done;
  logic [3:0]       lane_free;
  logic [3:0]       rd_valid;
  logic [3:0][8:0]  rd_addr;
  logic [3:0][2:0]  rd_dest;
  logic [3:0]       rd_transpose;
  logic [3:0]       rd_last;
  logic [3:0]       rdy_set;
  logic [3:0][7:0]  rdy_slot;
  logic             chol_rdy_set;
  logic [7:0]       chol_rdy_slot;
  logic             chol_start;
  logic [3:0]       chol_m;
  logic             chol_busy;
  logic             chol_done;
  logic             chol_error;

  kcp_sequencer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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
  // Top registers and lanes
  // -------------------------------------------------------------------------

  logic [3:0]        cmd_valid;
  logic [3:0][31:0]  cmd_data;
  logic [3:0]        cmd_ready;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_done;
  logic [3:0]        sts_free;
  logic [3:0]        opd_last;
  logic [3:0]        result_valid;
  logic [3:0][7:0]   result_slot;
  logic [3:0]        lane_idle;
  int                lane_errors [4];
  logic [3:0][READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid  <= '0;
      lane_ready <= '0;
      lane_busy  <= '0;
      lane_done  <= '0;
      lane_free  <= '0;
      read_pipe  <= '0;
    end else begin
      cmd_valid  <= job_valid;
      cmd_data   <= job_data;
      lane_ready <= cmd_ready;
      lane_busy  <= sts_busy;
      lane_done  <= sts_done;
      lane_free  <= sts_free;
      for (int lane = 0; lane < 4; lane++) begin
        read_pipe[lane] <= {read_pipe[lane][READ_LATENCY-2:0], rd_valid[lane] && rd_last[lane]};
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign opd_last[lane] = read_pipe[lane][READ_LATENCY-1];

    kcp_sequencer_tb_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .cmd_valid    (cmd_valid[lane]),
      .cmd_data     (cmd_data[lane]),
      .opd_last     (opd_last[lane]),
      .cmd_ready    (cmd_ready[lane]),
      .sts_busy     (sts_busy[lane]),
      .sts_done     (sts_done[lane]),
      .sts_free     (sts_free[lane]),
      .result_valid (result_valid[lane]),
      .result_slot  (result_slot[lane]),
      .idle         (lane_idle[lane]),
      .errors       (lane_errors[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Test state
  // -------------------------------------------------------------------------

  typedef struct {
    int   phase;
    int   row;
    int   column;
    int   width;
    int   ksteps;
    logic [31:0] word;
  } job_t;

  typedef struct {
    int   slot;
    int   dest;
    logic transpose;
    logic last;
    logic waits;
  } tile_t;

  int    cycle;
  int    errors;
  job_t  expected_jobs [$];
  tile_t expected_tiles [4][$];
  int    tile_beat [4];
  int    jobs_issued;
  int    tiles_expected;
  int    tiles_written;
  int    last_issue [4];
  logic [3:0] lane_ready_before;
  bit    written [256];
  bit    pivot_injected;
  int    pivot_cycle;
  int    chol_starts;
  int    extra_write_delay;
  int    test_n;
  int    test_m;
  int    test_buf;
  int    test_copy;
  bit    inject_pivot;
  int    pivot_after;
  int    error_linger;
  bit    skip_ready_wait;

  function automatic int upper6(int r, int c);
    return 6 * r - r * (r - 1) / 2 + (c - r);
  endfunction

  function automatic int upper2(int r, int c);
    return (r == 0) ? c : 2;
  endfunction

  // -------------------------------------------------------------------------
  // Reference job list and operand tiles
  // -------------------------------------------------------------------------

  function automatic int output_copy_base();
    return test_copy != 0 ? BASE_P : BASE_P + 21;
  endfunction

  function automatic int input_copy_base();
    return test_copy != 0 ? BASE_P + 21 : BASE_P;
  endfunction

  function automatic int buffer(int matrix);
    return (test_buf >> matrix) & 1;
  endfunction

  task automatic build_jobs();
    int tile_rows;
    int meas_rows;
    int phases [6] = '{1, 2, 3, 4, 6, 7};
    expected_jobs.delete();
    tiles_expected = 0;
    tile_rows = (test_n + 3) / 4;
    meas_rows = (test_m + 3) / 4;
    foreach (phases[p]) begin
      int phase;
      int rows;
      int columns;
      int ksteps;
      bit upper;
      phase = phases[p];
      case (phase)
        1:       begin rows = tile_rows; columns = tile_rows; upper = 0; ksteps = tile_rows; end
        2:       begin rows = tile_rows; columns = tile_rows; upper = 1; ksteps = tile_rows; end
        3:       begin rows = tile_rows; columns = meas_rows; upper = 0; ksteps = tile_rows; end
        4:       begin rows = meas_rows; columns = meas_rows; upper = 1; ksteps = tile_rows; end
        6:       begin rows = tile_rows; columns = meas_rows; upper = 0; ksteps = meas_rows; end
        default: begin rows = tile_rows; columns = tile_rows; upper = 1; ksteps = meas_rows; end
      endcase
      for (int i = 0; i < rows; i++) begin
        for (int j = upper ? i : 0; j < columns; j += COLUMNS) begin
          job_t job;
          int   slot;
          bit   init;
          job.phase  = phase;
          job.row    = i;
          job.column = j;
          job.width  = (columns - j < COLUMNS) ? columns - j : COLUMNS;
          job.ksteps = ksteps;
          case (phase)
            1:       slot = BASE_A + 6 * i + j;
            3:       slot = BASE_U + 2 * i + j;
            4:       slot = BASE_S + upper2(i, j);
            6:       slot = BASE_K + 2 * i + j;
            default: slot = output_copy_base() + upper6(i, j);
          endcase
          init = phase == 2 || phase == 4 || phase == 7;
          job.word = '0;
          job.word[7:0]   = 8'(slot);
          job.word[10:8]  = 3'(ksteps);
          job.word[12:11] = 2'(job.width - 1);
          job.word[13]    = init;
          job.word[14]    = phase == 7;
          job.word[15]    = upper && i == j;
          expected_jobs.push_back(job);
          tiles_expected += job.width;
        end
      end
    end
  endtask

  // Tile (r, c) of a symmetric region is read as its upper partner, transposed.
  function automatic tile_t symmetric(int base, bit six, int r, int c, bit waits);
    tile_t tile;
    tile.waits = waits;
    if (r > c) begin
      tile.slot      = base + (six ? upper6(c, r) : upper2(c, r));
      tile.transpose = 1'b1;
    end else begin
      tile.slot      = base + (six ? upper6(r, c) : upper2(r, c));
      tile.transpose = 1'b0;
    end
    return tile;
  endfunction

  function automatic tile_t plain(int slot, bit transpose, bit waits);
    tile_t tile;
    tile.slot      = slot;
    tile.transpose = transpose;
    tile.waits     = waits;
    return tile;
  endfunction

  function automatic tile_t left_tile(int phase, int i, int k);
    case (phase)
      1:       return plain(BASE_F + 36 * buffer(0) + 6 * i + k, 0, 0);
      2:       return plain(BASE_A + 6 * i + k, 0, 1);
      3:       return symmetric(output_copy_base(), 1, i, k, 1);
      4:       return plain(BASE_H + 12 * buffer(2) + 6 * i + k, 0, 0);
      6:       return plain(BASE_U + 2 * i + k, 0, 1);
      default: return plain(BASE_K + 2 * i + k, 0, 1);
    endcase
  endfunction

  function automatic tile_t right_tile(int phase, int y, int k);
    case (phase)
      1:       return symmetric(input_copy_base(), 1, k, y, 0);
      2:       return plain(BASE_F + 36 * buffer(0) + 6 * y + k, 1, 0);
      3:       return plain(BASE_H + 12 * buffer(2) + 6 * y + k, 1, 0);
      4:       return plain(BASE_U + 2 * k + y, 0, 1);
      6:       return symmetric(BASE_S_INV, 0, k, y, 1);
      default: return plain(BASE_U + 2 * y + k, 1, 1);
    endcase
  endfunction

  function automatic tile_t initial_tile(int phase, int i, int y);
    case (phase)
      2:       return symmetric(BASE_Q + 21 * buffer(1), 1, i, y, 0);
      4:       return symmetric(BASE_R + 3 * buffer(3), 0, i, y, 0);
      default: return symmetric(output_copy_base(), 1, i, y, 1);
    endcase
  endfunction

  task automatic expect_tiles(int lane, job_t job);
    bit init;
    init = job.phase == 2 || job.phase == 4 || job.phase == 7;
    for (int k = 0; k < job.ksteps; k++) begin
      tile_t kstep [$];
      tile_t tile;
      tile = left_tile(job.phase, job.row, k);
      tile.dest = 0;
      kstep.push_back(tile);
      for (int c = 0; c < job.width; c++) begin
        tile = right_tile(job.phase, job.column + c, k);
        tile.dest = 1 + c;
        kstep.push_back(tile);
      end
      if (init && k == 0) begin
        for (int c = 0; c < job.width; c++) begin
          tile = initial_tile(job.phase, job.row, job.column + c);
          tile.dest = 4 + c;
          kstep.push_back(tile);
        end
      end
      foreach (kstep[t]) begin
        kstep[t].last = t == kstep.size() - 1;
        expected_tiles[lane].push_back(kstep[t]);
      end
    end
  endtask

  function automatic bit intermediate(int slot);
    return (slot >= BASE_A && slot < BASE_K + 12)
        || (slot >= output_copy_base() && slot < output_copy_base() + 21);
  endfunction

  // -------------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // job issue
  always @(posedge clk) begin
    if (rst_n && job_valid != 4'd0) begin
      int lane;
      lane = -1;
      for (int l = 3; l >= 0; l--) begin
        if (job_valid[l]) begin
          lane = l;
        end
      end
      if ($countones(job_valid) != 1) begin
        $error("several lanes given a job in one cycle: %b", job_valid);
        errors++;
      end
      if (pivot_injected && cycle > pivot_cycle + 1) begin
        $error("job issued %0d cycles after the pivot error", cycle - pivot_cycle);
        errors++;
      end
      if (!lane_ready_before[lane]) begin
        $error("job to lane %0d whose captured cmd_ready was low", lane);
        errors++;
      end
      if (cycle - last_issue[lane] < ISSUE_GAP) begin
        $error("jobs to lane %0d only %0d cycles apart", lane, cycle - last_issue[lane]);
        errors++;
      end
      for (int l = 0; l < lane; l++) begin
        if (lane_ready_before[l] && cycle - last_issue[l] >= ISSUE_GAP) begin
          $error("job to lane %0d while lane %0d was free", lane, l);
          errors++;
        end
      end
      if (jobs_issued >= expected_jobs.size()) begin
        $error("more jobs than the list holds");
        errors++;
      end else begin
        if (job_data[lane] !== expected_jobs[jobs_issued].word) begin
          $error("job %0d: descriptor %h, expected %h (phase %0d, tile %0d,%0d)", jobs_issued, job_data[lane],
                 expected_jobs[jobs_issued].word, expected_jobs[jobs_issued].phase,
                 expected_jobs[jobs_issued].row, expected_jobs[jobs_issued].column);
          errors++;
        end
        expect_tiles(lane, expected_jobs[jobs_issued]);
      end
      jobs_issued++;
      last_issue[lane] = cycle;
    end
    lane_ready_before <= lane_ready;
  end

  // read requests
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rd_valid[lane]) begin
          if (expected_tiles[lane].size() == 0) begin
            $error("lane %0d: read request without a job", lane);
            errors++;
          end else begin
            tile_t tile;
            int    beat;
            tile = expected_tiles[lane][0];
            beat = tile_beat[lane];
            if (rd_addr[lane] !== 9'(2 * tile.slot + beat / 4) || rd_dest[lane] !== 3'(tile.dest)
             || rd_transpose[lane] !== tile.transpose || rd_last[lane] !== (tile.last && beat == 7)) begin
              $error("lane %0d beat %0d: addr %0d dest %0d transpose %b last %b, expected %0d %0d %b %b",
                     lane, beat, rd_addr[lane], rd_dest[lane], rd_transpose[lane], rd_last[lane],
                     2 * tile.slot + beat / 4, tile.dest, tile.transpose, tile.last && beat == 7);
              errors++;
            end
            if (beat == 0 && intermediate(tile.slot) != tile.waits) begin
              $error("testbench: slot %0d wait class", tile.slot);
              errors++;
            end
            if (beat == 0 && tile.waits && !written[tile.slot] && !pivot_injected) begin
              $error("lane %0d read slot %0d before it was written", lane, tile.slot);
              errors++;
            end
            if (beat == 7) begin
              tile_beat[lane] = 0;
              void'(expected_tiles[lane].pop_front());
            end else begin
              tile_beat[lane] = beat + 1;
            end
          end
        end else if (tile_beat[lane] != 0) begin
          $error("lane %0d: gap inside a tile", lane);
          errors++;
        end
      end
    end
  end

  // result writes
  typedef struct {
    int due;
    int slot;
  } write_t;

  write_t pending_writes [4][$];
  int     last_due [4];

  always @(posedge clk) begin
    if (!rst_n) begin
      rdy_set <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        pending_writes[lane].delete();
        last_due[lane] = 0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (result_valid[lane]) begin
          write_t write;
          write.due  = cycle + WRITE_LATENCY + (extra_write_delay > 0 ? $urandom_range(extra_write_delay) : 0);
          write.due  = write.due > last_due[lane] ? write.due : last_due[lane] + 1;
          write.slot = int'(result_slot[lane]);
          last_due[lane] = write.due;
          pending_writes[lane].push_back(write);
        end
        rdy_set[lane] <= 1'b0;
        if (pending_writes[lane].size() != 0 && pending_writes[lane][0].due <= cycle) begin
          rdy_set[lane]  <= 1'b1;
          rdy_slot[lane] <= 8'(pending_writes[lane][0].slot);
          written[pending_writes[lane][0].slot] = 1'b1;
          tiles_written++;
          void'(pending_writes[lane].pop_front());
        end
      end
    end
  end

  // Cholesky stand-in
  int chol_timer;
  int linger_timer;

  always @(posedge clk) begin
    if (!rst_n) begin
      chol_busy     <= 1'b0;
      chol_done     <= 1'b0;
      chol_error    <= 1'b0;
      chol_rdy_set  <= 1'b0;
      chol_rdy_slot <= 8'd0;
      chol_timer    = 0;
      linger_timer  = 0;
    end else begin
      chol_done    <= 1'b0;
      chol_error   <= 1'b0;
      chol_rdy_set <= 1'b0;
      if (linger_timer != 0) begin
        linger_timer--;
        chol_busy <= linger_timer != 0;
      end
      if (chol_start) begin
        chol_starts++;
        if (chol_m !== 4'(test_m)) begin
          $error("chol_m %0d, expected %0d", chol_m, test_m);
          errors++;
        end
        if (!written[BASE_S] || (test_m > 4 && (!written[BASE_S + 1] || !written[BASE_S + 2]))) begin
          $error("Cholesky started before S was written");
          errors++;
        end
        if (chol_timer != 0) begin
          $error("Cholesky started while busy");
          errors++;
        end
        chol_timer = CHOL_CYCLES;
        chol_busy <= 1'b1;
      end else if (chol_timer != 0) begin
        chol_timer--;
        if (inject_pivot) begin
          if (chol_timer == CHOL_CYCLES - pivot_after) begin
            chol_error     <= 1'b1;
            pivot_injected = 1'b1;
            pivot_cycle    = cycle + 1;
            chol_timer     = 0;
            linger_timer   = error_linger;
            chol_busy      <= error_linger != 0;
          end
        end else begin
          if (chol_timer == 48 || chol_timer == 32 || chol_timer == 16) begin
            chol_rdy_set  <= 1'b1;
            chol_rdy_slot <= 8'(BASE_S_INV + 3 - chol_timer / 16);
            written[BASE_S_INV + 3 - chol_timer / 16] = 1'b1;
          end
          if (chol_timer == 0) begin
            chol_done <= 1'b1;
            chol_busy <= 1'b0;
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic run_step(int n, int m, int buffers, int copy, bit pivot, int delay, int pivot_delay = CHOL_CYCLES / 2,
                         int linger = 0);
    int start_cycle;
    int waited;
    test_n            = n;
    test_m            = m;
    test_buf          = buffers;
    test_copy         = copy;
    inject_pivot      = pivot;
    pivot_after       = pivot_delay;
    error_linger      = linger;
    extra_write_delay = delay;
    pivot_injected    = 1'b0;
    pivot_cycle       = 0;
    chol_starts       = 0;
    jobs_issued       = 0;
    tiles_written     = 0;
    foreach (written[s]) begin
      written[s] = 1'b0;
    end
    build_jobs();

    @(posedge clk);
    step_start  <= 1'b1;
    step_n      <= 5'(n);
    step_m      <= 4'(m);
    step_buf    <= 4'(buffers);
    step_p_copy <= copy[0];
    @(posedge clk);
    step_start  <= 1'b0;
    start_cycle = cycle;

    waited = 0;
    while (!step_end && waited < STEP_TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (!step_end && !step_running) begin
        $error("step_running low before step_end");
        errors++;
        break;
      end
    end
    if (!step_end) begin
      $error("n %0d m %0d: no step end after %0d cycles", n, m, waited);
      errors++;
      return;
    end

    // The step end must follow every lane and write.
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_idle[lane] || pending_writes[lane].size() != 0 || expected_tiles[lane].size() != 0) begin
        $error("lane %0d not finished at the step end", lane);
        errors++;
      end
    end
    if (chol_busy) begin
      $error("step end while the Cholesky unit is busy");
      errors++;
    end
    if (step_pivot_error !== pivot) begin
      $error("step_pivot_error %b, expected %b", step_pivot_error, pivot);
      errors++;
    end
    if (pivot) begin
      if (!pivot_injected) begin
        $error("pivot error was never injected");
        errors++;
      end
      // At full size the lanes are full of K jobs when the pivot fails.
      if (n == 24 && m == 8 && jobs_issued >= expected_jobs.size()) begin
        $error("every job issued despite the pivot error");
        errors++;
      end
    end else begin
      if (jobs_issued != expected_jobs.size()) begin
        $error("%0d jobs issued, expected %0d", jobs_issued, expected_jobs.size());
        errors++;
      end
      if (tiles_written != tiles_expected) begin
        $error("%0d tiles written, expected %0d", tiles_written, tiles_expected);
        errors++;
      end
      if (chol_starts != 1) begin
        $error("Cholesky started %0d times", chol_starts);
        errors++;
      end
      if (n == 24 && m == 8 && delay == 0 && cycle - start_cycle > 5500) begin
        $error("step of %0d cycles, over the 5,500 of the specification", cycle - start_cycle);
        errors++;
      end
    end
    @(posedge clk);
    if (step_running || step_end) begin
      $error("step still running after its end");
      errors++;
    end
    $display("step n %0d m %0d buffers %b copy %0d pivot %0d delay %0d: %0d jobs, %0d cycles",
             n, m, 4'(buffers), copy, pivot, delay, jobs_issued, cycle - start_cycle);
  endtask

  initial begin
    rst_n       = 1'b0;
    step_start  = 1'b0;
    step_n      = 5'd0;
    step_m      = 4'd0;
    step_buf    = 4'd0;
    step_p_copy = 1'b0;
    errors      = 0;
    for (int lane = 0; lane < 4; lane++) begin
      tile_beat[lane]  = 0;
      last_issue[lane] = -100;
    end
    skip_ready_wait = $test$plusargs("skip_ready_wait");
    if (skip_ready_wait) begin
      force dut.fetch[0].u_fetch.skip_ready = 1'b1;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if ($isunknown({step_running, step_end, job_valid, rd_valid, chol_start})) begin
      $error("control output unknown after reset");
      errors++;
    end
    repeat (4) @(posedge clk);

    run_step(24, 8, 4'b0000, 0, 0, 0);
    run_step(24, 8, 4'b1111, 1, 0, 0);
    run_step(5, 3, 4'b0101, 0, 0, 0);
    run_step(13, 8, 4'b1010, 1, 0, 0);
    run_step(1, 1, 4'b0011, 0, 0, 0);
    run_step(17, 5, 4'b1100, 1, 0, 0);
    run_step(24, 1, 4'b0110, 0, 0, 0);
    run_step(9, 4, 4'b1001, 1, 0, 0);
    run_step(24, 8, 4'b0000, 0, 0, 60);
    run_step(16, 6, 4'b1111, 1, 0, 120);
    run_step(24, 8, 4'b0000, 1, 1, 0);
    run_step(9, 4, 4'b0101, 0, 1, 30);
    run_step(24, 8, 4'b0000, 0, 1, 0, 1);
    run_step(21, 7, 4'b1111, 1, 1, 0, 350);
    run_step(3, 2, 4'b0000, 0, 1, 0, 2);
    run_step(12, 8, 4'b0000, 0, 1, 0, 10, 2000);
    run_step(24, 8, 4'b0000, 0, 0, 0);

    for (int lane = 0; lane < 4; lane++) begin
      errors += lane_errors[lane];
    end
    if (errors != 0) begin
      $fatal(1, "kcp_sequencer_tb: %0d errors", errors);
    end
    $display("kcp_sequencer_tb: PASS");
    $finish;
  end

endmodule
