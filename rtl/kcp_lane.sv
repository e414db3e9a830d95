// ---------------------------------------------------------------------------
// kcp_lane.sv : FP32 tile lane with FMA columns
// ---------------------------------------------------------------------------

module kcp_lane #(
  parameter int COLUMNS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // commands and status
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [3:0]  cmd_code,
  input  logic [31:0] cmd_data,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_free,
  output logic        sts_error,

  // operands
  input  logic        opd_s_valid,
  input  logic        opd_s_last,
  input  logic [2:0]  opd_s_dest,
  input  logic [3:0]  opd_s_pos,
  input  logic [31:0] opd_s_data,
  input  logic        opd_n_valid,
  input  logic [2:0]  opd_n_dest,
  input  logic [3:0]  opd_n_pos,
  input  logic [31:0] opd_n_data,

  // results
  output logic        res_s_valid,
  output logic        res_s_last,
  output logic [8:0]  res_s_addr,
  output logic [31:0] res_s_data,
  output logic        res_n_valid,
  output logic [8:0]  res_n_addr,
  output logic [31:0] res_n_data,
  input  logic [1:0]  slot,

  // scan
  // Chains are stitched after the floorplan.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int LATENCY     = 6;
  localparam int LAST_ISSUE  = 63;
  localparam int GATES       = 43 + 102 * COLUMNS;

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic        command_valid;
  logic [3:0]  command_code;
  logic [31:0] command_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  // Command, operand and slot registers sit at the pins. The data registers
  // load only with a beat, through gates that their valid pins open.
  logic command_clk;
  logic south_clk;
  logic north_clk;
  logic command_enable;
  logic south_enable;
  logic north_enable;

  assign command_enable = cmd_valid | !reset_n;
  assign south_enable   = opd_s_valid | !reset_n;
  assign north_enable   = opd_n_valid | !reset_n;

  kcp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  kcp_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (south_enable),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  kcp_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_enable),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  always_ff @(posedge command_clk) begin
    command_code <= cmd_code;
    command_data <= cmd_data;
  end

  logic        south_valid;
  logic        south_last;
  logic [2:0]  south_dest;
  logic [3:0]  south_position;
  logic [31:0] south_data;
  logic        north_valid;
  logic [2:0]  north_dest;
  logic [3:0]  north_position;
  logic [31:0] north_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      south_valid <= 1'b0;
      south_last  <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= opd_s_valid;
      south_last  <= opd_s_last;
      north_valid <= opd_n_valid;
    end
  end

  always_ff @(posedge south_clk) begin
    south_dest     <= opd_s_dest;
    south_position <= opd_s_pos;
    south_data     <= opd_s_data;
  end

  always_ff @(posedge north_clk) begin
    north_dest     <= opd_n_dest;
    north_position <= opd_n_pos;
    north_data     <= opd_n_data;
  end

  logic [1:0] beat_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_slot <= '0;
    end else begin
      beat_slot <= slot;
    end
  end

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Root clock gate
  // -------------------------------------------------------------------------

  // The control and status registers below run on the root-gated clock,
  // which stops while none of them can change: no command or operand beat at
  // the input registers, no issue or k step ready to start, no column
  // pipeline busy and no result beat or status pulse. The gates of the operand
  // sets, the result tiles and the column pipelines hang from the free clock,
  // since their own enables are low in those cycles, and one gate stage less
  // shortens the lane's insertion. The gate stays open three cycles after
  // the last such cycle, for the status pulses that follow a drain, and three
  // cycles after reset, for cmd_ready to rise.
  logic       lane_clk;
  logic       lane_activity;
  logic [2:0] lane_hold;
  logic       lane_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_hold <= '1;
    end else begin
      lane_hold <= {lane_hold[1:0], lane_activity};
    end
  end

  assign lane_enable = lane_activity | (|lane_hold) | !reset_n;

  kcp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // -------------------------------------------------------------------------
  // Commands
  // -------------------------------------------------------------------------

  logic job_command;
  logic check_command;
  logic floor_command;

  assign job_command   = command_valid & command_code == 4'd1;
  assign check_command = command_valid & command_code == 4'd8;
  assign floor_command = command_valid & command_code == 4'd9;

  // Configuration gate
  logic config_clk;

  logic config_enable;

  assign config_enable = check_command | floor_command | !reset_n;

  kcp_clock_gate u_config_gate (
    .clk         (lane_clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic check_enable;

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      check_enable <= 1'b0;
    end else if (check_command) begin
      check_enable <= command_data[0];
    end
  end

  // Floor register
  // It resets to negative infinity, which clamps nothing, and a subnormal
  // floor is held as zero of the same sign.
  logic [31:0] floor_value;
  logic [31:0] floor_written;
  logic        floor_enable;

  assign floor_written = command_data[30:23] == 8'd0 ? {command_data[31], 31'd0} : command_data;

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      floor_value <= 32'hFF800000;
    end else if (floor_command) begin
      floor_value <= floor_written;
    end
  end

  // Only a finite floor of sign 0 clamps.
  assign floor_enable = !floor_value[31] & floor_value[30:23] != 8'hFF;

  // Job queue
  logic       queue_valid;
  logic [7:0] queue_slot;
  logic [2:0] queue_ksteps;
  logic [1:0] queue_columns;
  logic       queue_init;
  logic       queue_negate;
  logic       queue_diagonal;
  logic       job_start;
  logic       queue_clk;

  logic queue_enable;

  assign queue_enable = job_command | job_start | !reset_n;

  kcp_clock_gate u_queue_gate (
    .clk         (lane_clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!reset_n) begin
      queue_valid    <= 1'b0;
      queue_slot     <= '0;
      queue_ksteps   <= '0;
      queue_columns  <= '0;
      queue_init     <= 1'b0;
      queue_negate   <= 1'b0;
      queue_diagonal <= 1'b0;
    end else if (job_command) begin
      queue_valid    <= 1'b1;
      queue_slot     <= command_data[7:0];
      queue_ksteps   <= command_data[10:8];
      queue_columns  <= command_data[12:11];
      queue_init     <= command_data[13];
      queue_negate   <= command_data[14];
      queue_diagonal <= command_data[15];
    end else if (job_start) begin
      queue_valid    <= 1'b0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !queue_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Operand buffer state
  // -------------------------------------------------------------------------

  logic       load_set;
  logic [1:0] buffer_full;
  logic       load_done;
  logic       issue_end;
  logic       issue_set;

  assign load_done = south_valid & south_last;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      load_set <= 1'b0;
    end else if (load_done) begin
      load_set <= !load_set;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_full
    always_ff @(posedge lane_clk) begin
      if (!reset_n) begin
        buffer_full[set] <= 1'b0;
      end else if (load_done && load_set == set[0]) begin
        buffer_full[set] <= 1'b1;
      end else if (issue_end && issue_set == set[0]) begin
        buffer_full[set] <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Issue control
  // -------------------------------------------------------------------------

  logic       issue_active;
  logic [5:0] issue_index;
  logic       issue_first;
  logic       issue_last;
  logic       next_set;
  logic [2:0] ksteps_left;
  logic       more_ksteps;
  logic       kstep_start;

  logic [7:0] job_slot;
  logic [1:0] job_columns;
  logic       job_init;
  logic       job_negate;
  logic       job_diagonal;

  // A k step starts in the cycle after the previous one issues its last
  // multiply-add, once its buffer is full.
  assign issue_end   = issue_active & issue_index == 6'(LAST_ISSUE);
  assign more_ksteps = ksteps_left != '0;
  assign kstep_start = (!issue_active | issue_end) & (more_ksteps | queue_valid) & buffer_full[next_set];
  assign job_start   = kstep_start & !more_ksteps;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_index  <= '0;
      issue_set    <= 1'b0;
      issue_first  <= 1'b0;
      issue_last   <= 1'b0;
      next_set     <= 1'b0;
      ksteps_left  <= '0;
    end else if (kstep_start) begin
      issue_active <= 1'b1;
      issue_index  <= '0;
      issue_set    <= next_set;
      next_set     <= !next_set;
      if (job_start) begin
        issue_first <= 1'b1;
        issue_last  <= queue_ksteps == 3'd1;
        ksteps_left <= queue_ksteps - 3'd1;
      end else begin
        issue_first <= 1'b0;
        issue_last  <= ksteps_left == 3'd1;
        ksteps_left <= ksteps_left - 3'd1;
      end
    end else if (issue_end) begin
      issue_active <= 1'b0;
    end else if (issue_active) begin
      issue_index <= issue_index + 6'd1;
    end
  end

  logic job_clk;

  logic job_enable;

  assign job_enable = job_start | !reset_n;

  kcp_clock_gate u_job_gate (
    .clk         (lane_clk),
    .enable      (job_enable),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!reset_n) begin
      job_slot     <= '0;
      job_columns  <= '0;
      job_init     <= 1'b0;
      job_negate   <= 1'b0;
      job_diagonal <= 1'b0;
    end else if (job_start) begin
      job_slot     <= queue_slot;
      job_columns  <= queue_columns;
      job_init     <= queue_init;
      job_negate   <= queue_negate;
      job_diagonal <= queue_diagonal;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      sts_free <= 1'b0;
    end else begin
      sts_free <= issue_end;
    end
  end

  // Pass and element of this cycle's issue
  logic [1:0] pass;
  logic [3:0] element;
  logic       first_pass;
  logic       result_pass;
  logic       addend_initial;
  logic       addend_zero;
  logic [3:0] x_position;
  logic [3:0] y_position;

  assign pass           = issue_index[5:4];
  assign element        = issue_index[3:0];
  assign first_pass     = issue_first & pass == 2'd0;
  assign result_pass    = issue_last & pass == 2'd3;
  assign addend_initial = first_pass & job_init;
  assign addend_zero    = first_pass & !job_init;
  assign x_position     = {element[3:2], pass};
  assign y_position     = {pass, element[1:0]};

  // -------------------------------------------------------------------------
  // Writeback tracking
  // -------------------------------------------------------------------------

  // Results leave the FMAs in issue order, so a counter names the element
  // of each write. Column 0 takes part in every job, so its pipeline marks
  // the writes of all columns.
  logic [LATENCY:0]   line_result;
  logic [3:0]         write_element;
  logic               write_result;
  logic [COLUMNS-1:0] column_write;
  logic               write_valid;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      line_result <= '0;
    end else begin
      line_result <= {line_result[LATENCY-1:0], issue_active & result_pass};
    end
  end

  assign write_valid  = column_write[0];
  assign write_result = line_result[LATENCY];

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      write_element <= '0;
    end else if (write_valid) begin
      write_element <= write_element + 4'd1;
    end
  end

  // Finished job
  // Taken when the last pass starts. The previous job's drain began at least
  // 40 cycles earlier and takes at most 24, so it never sees the new values.
  // Negate marks the update phase, so a negated diagonal job ends in a
  // diagonal tile of the final P and takes the floor.
  logic       finish_capture;
  logic [7:0] finish_slot;
  logic [1:0] finish_columns;
  logic       finish_diagonal;
  logic       finish_floor;

  assign finish_capture = issue_active & result_pass & element == 4'd0;

  logic finish_clk;

  logic finish_enable;

  assign finish_enable = finish_capture | !reset_n;

  kcp_clock_gate u_finish_gate (
    .clk         (lane_clk),
    .enable      (finish_enable),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (!reset_n) begin
      finish_slot     <= '0;
      finish_columns  <= '0;
      finish_diagonal <= 1'b0;
      finish_floor    <= 1'b0;
    end else if (finish_capture) begin
      finish_slot     <= job_slot;
      finish_columns  <= job_columns;
      finish_diagonal <= job_diagonal;
      finish_floor    <= job_diagonal & job_negate;
    end
  end

  // -------------------------------------------------------------------------
  // Shared X tiles
  // -------------------------------------------------------------------------

  logic [15:0] south_word;
  logic [15:0] north_word;

  always_comb begin
    south_word = '0;
    north_word = '0;
    south_word[south_position] = 1'b1;
    north_word[north_position] = 1'b1;
  end

  logic        x_south;
  logic        x_north;
  logic [31:0] x_word;
  logic [31:0] x_operand;
  logic [33:0] x_enable;

  assign x_south = south_valid & south_dest == 3'd0;
  assign x_north = north_valid & north_dest == 3'd0;

  kcp_lane_buffer u_x (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_enable   (scan_en),
    .load_set      (load_set),
    .write_south   ({16{x_south}} & south_word),
    .south_data    (south_data),
    .write_north   ({16{x_north}} & north_word),
    .north_data    (north_data),
    .read_set      (issue_set),
    .read_position (x_position),
    .read_word     (x_word),
    .gate_enable   (x_enable)
  );

  assign x_operand = {x_word[31] ^ job_negate, x_word[30:0]};

  // -------------------------------------------------------------------------
  // Columns
  // -------------------------------------------------------------------------

  logic [COLUMNS-1:0]        column_busy;
  logic [COLUMNS-1:0][31:0]  column_south;
  logic [COLUMNS-1:0][31:0]  column_north;
  // Only column 0's diagonal takes the floor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COLUMNS-1:0][3:0][31:0] column_diagonal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [COLUMNS-1:0][101:0] column_enable;
  logic                      drain_active;
  logic [2:0]                drain_beat;
  logic [1:0]                drain_column;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic column_used;

    if (c == 0) begin : g_first
      assign column_used = 1'b1;
    end else begin : g_other
      assign column_used = job_columns >= 2'(c);
    end

    kcp_lane_column u_column (
      .clk            (lane_clk),
      .gate_clk       (clk),
      .rst_n          (reset_n),
      .check_enable   (rst_n),
      .test_enable    (scan_en),
      .load_set       (load_set),
      .y_south        (south_valid & south_dest == 3'(c + 1)),
      .y_north        (north_valid & north_dest == 3'(c + 1)),
      .initial_south  (south_valid & south_dest == 3'(c + 4)),
      .initial_north  (north_valid & north_dest == 3'(c + 4)),
      .south_word     (south_word),
      .north_word     (north_word),
      .south_data     (south_data),
      .north_data     (north_data),
      .issue          (issue_active & column_used),
      .issue_set      (issue_set),
      .element        (element),
      .y_position     (y_position),
      .addend_initial (addend_initial),
      .addend_zero    (addend_zero),
      .x_operand      (x_operand),
      .write_result   (write_result),
      .write_element  (write_element),
      .mirror         (c == 0 && finish_diagonal),
      .result_half    (drain_beat[2]),
      .result_column  (beat_slot),
      .south_result   (column_south[c]),
      .north_result   (column_north[c]),
      .diagonal_result (column_diagonal[c]),
      .busy           (column_busy[c]),
      .write_valid    (column_write[c]),
      .gate_enable    (column_enable[c])
    );
  end

  // -------------------------------------------------------------------------
  // Result drain
  // -------------------------------------------------------------------------

  logic drain_start;
  logic drain_tile_end;
  logic drain_job_end;

  assign drain_start    = write_valid & write_result & write_element == 4'd15;
  assign drain_tile_end = drain_beat == 3'd7;
  assign drain_job_end  = drain_active & drain_tile_end & drain_column == finish_columns;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      drain_active <= 1'b0;
      drain_beat   <= '0;
      drain_column <= '0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_beat   <= '0;
      drain_column <= '0;
    end else if (drain_active) begin
      drain_beat <= drain_beat + 3'd1;
      if (drain_job_end) begin
        drain_active <= 1'b0;
      end else if (drain_tile_end) begin
        drain_column <= drain_column + 2'd1;
      end
    end
  end

  // Beat of this cycle
  logic [31:0] beat_south;
  logic [31:0] beat_north;
  logic [7:0]  beat_tile;
  logic        beat_nonfinite;

  always_comb begin
    beat_south = '0;
    beat_north = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (drain_column == 2'(c)) begin
        beat_south = column_south[c];
        beat_north = column_north[c];
      end
    end
  end

  assign beat_tile      = finish_slot + 8'(drain_column);
  assign beat_nonfinite = &beat_south[30:23] | &beat_north[30:23];

  // Diagonal floor
  // South holds element (2x, p) and north (2x + 1, p), so at most one half
  // of a beat is diagonal. The four diagonal elements of column 0 are compared
  // with the floor straight from their result registers, side by side with the
  // column select, and a beat takes the flag of its element. Compared behind
  // the select, the floor would add about 6 ns to the result path.

  // IEEE order against a floor of sign 0, with -0 equal to +0
  // The magnitudes are compared in four slices side by side, since a single
  // 31-bit comparison was mapped as a ripple of 20 gates.
  function automatic logic below_floor(input logic [31:0] value, input logic [31:0] floor);
    logic       nan;
    logic       zeros;
    logic [3:0] slice_less;
    logic [3:1] slice_equal;
    nan            = &value[30:23] & |value[22:0];
    zeros          = value[30:0] == '0 & floor[30:0] == '0;
    slice_less[3]  = value[30:24] < floor[30:24];
    slice_equal[3] = value[30:24] == floor[30:24];
    slice_less[0]  = value[7:0] < floor[7:0];
    for (int b = 1; b < 3; b++) begin
      slice_less[b]  = value[8*b +: 8] < floor[8*b +: 8];
      slice_equal[b] = value[8*b +: 8] == floor[8*b +: 8];
    end
    if (value[31]) begin
      below_floor = !nan & !zeros;
    end else begin
      below_floor = slice_less[3]
                  | (slice_equal[3] & slice_less[2])
                  | (slice_equal[3] & slice_equal[2] & slice_less[1])
                  | (slice_equal[3] & slice_equal[2] & slice_equal[1] & slice_less[0]);
    end
  endfunction

  logic [3:0] diagonal_below;
  logic [3:0] diagonal_flag;
  logic       floor_beat;
  logic       diagonal_south;
  logic       diagonal_north;
  logic       clamp_south;
  logic       clamp_north;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      diagonal_below[r] = below_floor(column_diagonal[0][r], floor_value);
    end
  end

  // The comparisons are registered, so that the result path sees a flag. A
  // diagonal word is written at least one cycle before the first beat that
  // reads it and holds through the drain, and FLOOR changes only between
  // steps, so the flag of the previous cycle is that of the beat's element.
  always_ff @(posedge lane_clk) begin
    diagonal_flag <= diagonal_below;
  end

  assign floor_beat     = drain_active & finish_floor & floor_enable & drain_column == 2'd0;
  assign diagonal_south = floor_beat & beat_slot == {drain_beat[2], 1'b0};
  assign diagonal_north = floor_beat & beat_slot == {drain_beat[2], 1'b1};
  assign clamp_south    = diagonal_south & diagonal_flag[{drain_beat[2], 1'b0}];
  assign clamp_north    = diagonal_north & diagonal_flag[{drain_beat[2], 1'b1}];

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  logic job_end;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      res_s_valid <= 1'b0;
      res_n_valid <= 1'b0;
      res_s_last  <= 1'b0;
      job_end     <= 1'b0;
      sts_done    <= 1'b0;
      sts_error   <= 1'b0;
    end else begin
      res_s_valid <= drain_active;
      res_n_valid <= drain_active;
      res_s_last  <= drain_active & drain_tile_end;
      job_end     <= drain_job_end;
      sts_done    <= job_end;
      sts_error   <= drain_active & check_enable & beat_nonfinite;
    end
  end

  // Result outputs load only for a beat and hold between beats, so that the
  // top's capture registers and the long nets to them stay still.
  logic result_clk;

  logic result_enable;

  assign result_enable = drain_active | !reset_n;

  kcp_clock_gate u_result_gate (
    .clk         (lane_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_s_addr <= {beat_tile, drain_beat[2]};
    res_n_addr <= {beat_tile, drain_beat[2]};
    res_s_data <= clamp_south ? floor_value : beat_south;
    res_n_data <= clamp_north ? floor_value : beat_north;
  end

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= job_command | queue_valid | more_ksteps | issue_active | (|column_busy) | drain_active | res_s_valid;
    end
  end

  // Activity that opens the root gate
  logic start_ready;

  assign start_ready   = (more_ksteps | queue_valid) & buffer_full[next_set];
  assign lane_activity = command_valid | south_valid | north_valid | issue_active | start_ready
                       | (|column_busy) | (|line_result) | drain_active | res_s_valid
                       | job_end | sts_done | sts_error | sts_free;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  logic [GATES-1:0] gate_enable;

  assign gate_enable = {column_enable, x_enable, lane_enable, config_enable, queue_enable, job_enable,
                        finish_enable, result_enable, command_enable, south_enable, north_enable};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assert (&gate_enable);
    end
  end

  // Checks hold once the reset register has loaded: the pin is cleared at once
  // by the top, the register only at the first edge.
  always_ff @(posedge clk) begin
    if (reset_n && rst_n) begin
      assert (!(job_command && queue_valid));
      assert (!(job_command && (command_data[10:8] == 3'd0 || command_data[10:8] > 3'd6)));
      assert (!(job_command && 32'(command_data[12:11]) >= COLUMNS));
      assert (!((south_valid || north_valid) && buffer_full[load_set]));
      assert (!(drain_start && drain_active));
      assert (!(finish_capture && (drain_active || line_result != '0)));
      assert ((column_write & ~{COLUMNS{column_write[0]}}) == '0);
      assert (!clamp_south || (finish_floor && drain_column == 2'd0 && beat_slot == {drain_beat[2], 1'b0}));
      assert (!clamp_north || (finish_floor && drain_column == 2'd0 && beat_slot == {drain_beat[2], 1'b1}));
      assert (!diagonal_south || diagonal_flag[{drain_beat[2], 1'b0}] == diagonal_below[{drain_beat[2], 1'b0}]);
      assert (!diagonal_north || diagonal_flag[{drain_beat[2], 1'b1}] == diagonal_below[{drain_beat[2], 1'b1}]);
      assert (!clamp_south || (floor_enable && !(&beat_south[30:23] && |beat_south[22:0])));
      assert (!clamp_north || (floor_enable && !(&beat_north[30:23] && |beat_north[22:0])));
      assert (floor_value[30:23] != 8'd0 || floor_value[22:0] == '0);
      assert (!(floor_command && sts_busy));
    end
  end

endmodule
