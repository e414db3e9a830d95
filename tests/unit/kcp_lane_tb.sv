// ---------------------------------------------------------------------------
// kcp_lane_tb.sv : lane unit testbench against exact expected tiles
// ---------------------------------------------------------------------------

module kcp_lane_tb;

  localparam int WORDS      = 1 << 16;
  localparam int RECORDS    = 256;
  localparam int TIME_LIMIT = 200000;

  // -------------------------------------------------------------------------
  // Lane under test
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [3:0]  cmd_code = '0;
  logic [31:0] cmd_data = '0;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_free;
  logic        sts_error;
  logic        opd_s_valid = 1'b0;
  logic        opd_s_last = 1'b0;
  logic [2:0]  opd_s_dest = '0;
  logic [3:0]  opd_s_pos = '0;
  logic [31:0] opd_s_data = '0;
  logic        opd_n_valid = 1'b0;
  logic [2:0]  opd_n_dest = '0;
  logic [3:0]  opd_n_pos = '0;
  logic [31:0] opd_n_data = '0;
  logic        res_s_valid;
  logic        res_s_last;
  logic [8:0]  res_s_addr;
  logic [31:0] res_s_data;
  logic        res_n_valid;
  logic [8:0]  res_n_addr;
  logic [31:0] res_n_data;
  logic [1:0]  slot = '0;
  logic [3:0]  scan_out;

  always #5 clk = !clk;

  always @(clk) begin
    kcp_power_checks::clock = clk;
  end

  // Pin drive
  // Every input reaches the lane one time unit after the edge, as it would
  // from the top's registers. In Verilator a driver task that wakes at an
  // edge makes its update visible to the registers of that same edge, so the
  // lane's valid registers took a command one edge early while the command
  // register, whose gate had been closed, missed it. The checks below read
  // these pin copies for the same reason.
  logic        rst_n_pin;
  logic        cmd_valid_pin;
  logic [3:0]  cmd_code_pin;
  logic [31:0] cmd_data_pin;
  logic        opd_s_valid_pin;
  logic        opd_s_last_pin;
  logic [2:0]  opd_s_dest_pin;
  logic [3:0]  opd_s_pos_pin;
  logic [31:0] opd_s_data_pin;
  logic        opd_n_valid_pin;
  logic [2:0]  opd_n_dest_pin;
  logic [3:0]  opd_n_pos_pin;
  logic [31:0] opd_n_data_pin;
  logic [1:0]  slot_pin;

  assign #1 rst_n_pin       = rst_n;
  assign #1 cmd_valid_pin   = cmd_valid;
  assign #1 cmd_code_pin    = cmd_code;
  assign #1 cmd_data_pin    = cmd_data;
  assign #1 opd_s_valid_pin = opd_s_valid;
  assign #1 opd_s_last_pin  = opd_s_last;
  assign #1 opd_s_dest_pin  = opd_s_dest;
  assign #1 opd_s_pos_pin   = opd_s_pos;
  assign #1 opd_s_data_pin  = opd_s_data;
  assign #1 opd_n_valid_pin = opd_n_valid;
  assign #1 opd_n_dest_pin  = opd_n_dest;
  assign #1 opd_n_pos_pin   = opd_n_pos;
  assign #1 opd_n_data_pin  = opd_n_data;
  assign #1 slot_pin        = slot;

  kcp_lane dut (
    .clk         (clk),
    .rst_n       (rst_n_pin),
    .cmd_valid   (cmd_valid_pin),
    .cmd_ready   (cmd_ready),
    .cmd_code    (cmd_code_pin),
    .cmd_data    (cmd_data_pin),
    .sts_busy    (sts_busy),
    .sts_done    (sts_done),
    .sts_free    (sts_free),
    .sts_error   (sts_error),
    .opd_s_valid (opd_s_valid_pin),
    .opd_s_last  (opd_s_last_pin),
    .opd_s_dest  (opd_s_dest_pin),
    .opd_s_pos   (opd_s_pos_pin),
    .opd_s_data  (opd_s_data_pin),
    .opd_n_valid (opd_n_valid_pin),
    .opd_n_dest  (opd_n_dest_pin),
    .opd_n_pos   (opd_n_pos_pin),
    .opd_n_data  (opd_n_data_pin),
    .res_s_valid (res_s_valid),
    .res_s_last  (res_s_last),
    .res_s_addr  (res_s_addr),
    .res_s_data  (res_s_data),
    .res_n_valid (res_n_valid),
    .res_n_addr  (res_n_addr),
    .res_n_data  (res_n_data),
    .slot        (slot_pin),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [31:0] vectors [WORDS];

  int record_count;
  int job_count;
  int kstep_total;
  bit is_config    [RECORDS];
  bit is_pause     [RECORDS];
  int config_reg   [RECORDS];
  int config_value [RECORDS];
  int descriptor   [RECORDS];
  int operand_base [RECORDS];
  int result_base  [RECORDS];
  int job_record   [RECORDS + 2];
  bit job_check    [RECORDS + 2];
  int pause_cycles [RECORDS + 2];
  int pause_end    [RECORDS + 2];
  int early_cycles [RECORDS + 2];
  int early_end    [RECORDS + 2];

  function automatic int field(int value, int low, int width);
    return (value >> low) & ((1 << width) - 1);
  endfunction

  task automatic load_vectors();
    string path;
    int    at;
    bit    check;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane/lane_vectors.hex";
    end
    $readmemh(path, vectors);
    for (int job = 0; job < RECORDS + 2; job++) begin
      pause_cycles[job] = 0;
      early_cycles[job] = 0;
    end
    record_count = vectors[0];
    at           = 1;
    job_count    = 0;
    kstep_total  = 0;
    check        = 1'b0;
    for (int r = 0; r < record_count; r++) begin
      is_config[r] = vectors[at][31:28] == 4'd0;
      is_pause[r]  = vectors[at][31:28] inside {4'd2, 4'd3};
      if (is_pause[r]) begin
        if (vectors[at][31:28] == 4'd3) begin
          early_cycles[job_count] = int'(vectors[at + 1]);
        end else begin
          pause_cycles[job_count] += int'(vectors[at + 1]);
        end
        at += 2;
      end else if (is_config[r]) begin
        config_reg[r]   = int'(vectors[at][2:0]);
        config_value[r] = vectors[at + 1];
        if (config_reg[r] == 0) begin
          check = vectors[at + 1][0];
        end
        at += 2;
      end else begin
        int ksteps;
        int columns;
        int init;

        descriptor[r] = vectors[at + 1];
        ksteps        = field(descriptor[r], 8, 3);
        columns       = field(descriptor[r], 11, 2) + 1;
        init          = field(descriptor[r], 13, 1);
        operand_base[r] = at + 2;
        result_base[r]  = at + 2 + 16 * (ksteps * (1 + columns) + init * columns);
        at = result_base[r] + 16 * columns;
        job_record[job_count] = r;
        job_check[job_count]  = check;
        job_count++;
        kstep_total += ksteps;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  int  passed = 0;
  int  failed = 0;
  bit  job_ok [RECORDS + 2];
  int  cycle = 0;
  int  free_count = 0;
  int  done_count = 0;
  int  jobs_sent = 0;
  int  jobs_taken = 0;
  int  expected_jobs = 0;
  bit  quiet = 1'b0;
  int  ready_check_cycle [RECORDS + 2];
  int  held_since [$];
  int  busy_misses = 0;

  task automatic miss(int job, string what);
    if (job_ok[job]) begin
      $display("job %0d (record %0d): %s at cycle %0d", job, job_record[job], what, cycle);
    end
    job_ok[job] = 1'b0;
  endtask

  function automatic bit nonfinite(logic [31:0] word);
    return word[30:23] == 8'hff;
  endfunction

  // -------------------------------------------------------------------------
  // Commands
  // -------------------------------------------------------------------------

  int last_command = -100;

  task automatic send_command(logic [3:0] code, logic [31:0] data);
    while (cycle - last_command < 5) begin
      @(posedge clk);
    end
    cmd_valid    <= 1'b1;
    cmd_code     <= code;
    cmd_data     <= data;
    last_command = cycle;
    @(posedge clk);
    cmd_valid <= 1'b0;
    cmd_code  <= 4'($urandom_range(15, 0));
    cmd_data  <= $urandom();
  endtask

  // Pause before a job
  // Both drivers wait here, so the lane sees no command and no operand from
  // the end of the previous job to the end of the pause.
  task automatic wait_pause(int job);
    if (pause_cycles[job] != 0) begin
      while (done_count < job || sts_busy) begin
        @(posedge clk);
      end
      if (pause_end[job] == 0) begin
        pause_end[job] = cycle + pause_cycles[job];
      end
      while (cycle < pause_end[job]) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic drive_commands();
    for (int r = 0; r < record_count; r++) begin
      if (is_pause[r]) begin
        continue;
      end
      if (is_config[r]) begin
        while (done_count < jobs_sent || sts_busy) begin
          @(posedge clk);
        end
        send_command(4'(8 + config_reg[r]), config_value[r]);
      end else begin
        wait_pause(jobs_sent);
        while (early_cycles[jobs_sent] != 0 && (early_end[jobs_sent] == 0 || cycle < early_end[jobs_sent])) begin
          @(posedge clk);
        end
        @(posedge clk);
        while (!cmd_ready || cycle - last_command < 5) begin
          @(posedge clk);
        end
        send_command(4'd1, descriptor[r]);
        jobs_sent++;
      end
      if ($urandom_range(3, 0) == 0) begin
        repeat ($urandom_range(40, 0)) @(posedge clk);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Operands
  // -------------------------------------------------------------------------

  int kstep_sent = 0;

  // Beats of one k step go out in a shuffled order or in the order of the
  // operand fetch, with the south and north halves on random positions.
  task automatic send_kstep(int r, int kstep);
    int ksteps;
    int columns;
    int init;
    int base;
    int tiles;
    int count;
    int dest [$];
    int word [$];
    int order [$];
    int pick;
    int slot_order [16];

    ksteps  = field(descriptor[r], 8, 3);
    columns = field(descriptor[r], 11, 2) + 1;
    init    = field(descriptor[r], 13, 1);
    base    = operand_base[r] + 16 * kstep * (1 + columns);
    if (init != 0 && kstep > 0) begin
      base += 16 * columns;
    end
    tiles = 1 + columns + ((init != 0 && kstep == 0) ? columns : 0);

    for (int t = 0; t < tiles; t++) begin
      int code;

      if (t == 0) begin
        code = 0;
      end else if (t <= columns) begin
        code = t;
      end else begin
        code = 4 + t - 1 - columns;
      end
      for (int p = 0; p < 16; p++) begin
        slot_order[p] = p;
      end
      if ($urandom_range(1, 0) == 1) begin
        for (int i = 15; i > 0; i--) begin
          int j;
          int swap;

          j = $urandom_range(i, 0);
          swap = slot_order[i];
          slot_order[i] = slot_order[j];
          slot_order[j] = swap;
        end
      end
      for (int p = 0; p < 16; p++) begin
        dest.push_back(code);
        word.push_back(base + 16 * t + slot_order[p]);
        order.push_back(slot_order[p]);
      end
    end

    count = dest.size();
    if ($urandom_range(2, 0) == 0) begin
      for (int i = count - 1; i > 0; i--) begin
        int j;
        int swap;

        j = $urandom_range(i, 0);
        swap = dest[i];
        dest[i] = dest[j];
        dest[j] = swap;
        swap = word[i];
        word[i] = word[j];
        word[j] = swap;
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end

    for (pick = 0; pick < count; pick += 2) begin
      while ($urandom_range(4, 0) == 0) begin
        @(posedge clk);
      end
      opd_s_valid <= 1'b1;
      opd_n_valid <= 1'b1;
      opd_s_last  <= pick + 2 == count;
      opd_s_dest  <= 3'(dest[pick]);
      opd_s_pos   <= 4'(order[pick]);
      opd_s_data  <= vectors[word[pick]];
      opd_n_dest  <= 3'(dest[pick + 1]);
      opd_n_pos   <= 4'(order[pick + 1]);
      opd_n_data  <= vectors[word[pick + 1]];
      @(posedge clk);
      opd_s_valid <= 1'b0;
      opd_n_valid <= 1'b0;
      opd_s_last  <= 1'b0;
      opd_s_data  <= $urandom();
      opd_n_data  <= $urandom();
    end
  endtask

  task automatic drive_operands(int first, int last);
    for (int job = first; job < last; job++) begin
      int r;

      r = job_record[job];
      wait_pause(job);
      for (int kstep = 0; kstep < field(descriptor[r], 8, 3); kstep++) begin
        bit early;

        early = kstep == 0 && early_cycles[job] != 0;
        @(posedge clk);
        while (kstep_sent - free_count >= 2) begin
          @(posedge clk);
        end
        // An early job's first k step waits in its buffer, with the lane
        // idle, until the command driver sends the JOB.
        while (early && (done_count < job || sts_busy)) begin
          @(posedge clk);
        end
        send_kstep(r, kstep);
        kstep_sent++;
        if (early) begin
          early_end[job] = cycle + early_cycles[job];
          while (jobs_sent <= job) begin
            @(posedge clk);
          end
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  logic [1:0] slot_delayed [2];
  int  result_job = 0;
  int  result_beat = 0;
  bit  done_expected = 1'b0;
  int  extra_beats = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot  <= slot + 2'd1;
    slot_delayed[0] <= slot;
    slot_delayed[1] <= slot_delayed[0];

    if (rst_n_pin) begin
      if (sts_free) begin
        free_count <= free_count + 1;
      end

      // cmd_ready falls at the second edge after the lane takes a job
      if (cmd_valid_pin && cmd_code_pin == 4'd1) begin
        ready_check_cycle[jobs_taken] <= cycle;
        jobs_taken <= jobs_taken + 1;
      end
      for (int job = 0; job < jobs_taken; job++) begin
        if (cycle == ready_check_cycle[job] + 2 && !cmd_ready) begin
          miss(job, "cmd_ready fell early");
        end
        if (cycle == ready_check_cycle[job] + 3 && cmd_ready) begin
          miss(job, "cmd_ready still high");
        end
      end

      // done one cycle after the last beat of a job
      if (sts_done != done_expected) begin
        if (result_job > 0 && done_expected) begin
          miss(result_job - 1, "sts_done missing");
        end else begin
          $display("spurious sts_done at cycle %0d", cycle);
          extra_beats++;
        end
      end
      if (sts_done) begin
        done_count <= done_count + 1;
      end
      done_expected <= 1'b0;

      // busy while a job is held
      // A job is held from the edge that takes it to its done pulse. The
      // check starts in the cycle where cmd_ready falls, one cycle after
      // the registered sts_busy can first rise.
      if (cmd_valid_pin && cmd_code_pin == 4'd1) begin
        held_since.push_back(cycle);
      end
      if (held_since.size() > 0 && cycle >= held_since[0] + 3 && !sts_busy) begin
        if (busy_misses == 0) begin
          $display("sts_busy low while a job is held at cycle %0d", cycle);
        end
        busy_misses++;
      end
      if ((res_s_valid || res_n_valid) && !sts_busy) begin
        if (busy_misses == 0) begin
          $display("sts_busy low during a result beat at cycle %0d", cycle);
        end
        busy_misses++;
      end
      if (sts_done && held_since.size() > 0) begin
        void'(held_since.pop_front());
      end

      if (quiet) begin
        if (res_s_valid || res_n_valid || sts_done || sts_error) begin
          miss(job_count, "output activity around a reset");
        end
      end else if (result_job < expected_jobs) begin
        int r;
        int columns;
        int column;
        int beat;
        int half;
        int position;
        int tile;
        logic [31:0] south;
        logic [31:0] north;
        bit error_expected;

        r        = job_record[result_job];
        columns  = field(descriptor[r], 11, 2) + 1;
        column   = result_beat / 8;
        beat     = result_beat % 8;
        half     = beat / 4;
        position = int'(slot_delayed[1]);
        tile     = (field(descriptor[r], 0, 8) + column) % 256;
        south    = vectors[result_base[r] + 16 * column + 4 * (2 * half) + position];
        north    = vectors[result_base[r] + 16 * column + 4 * (2 * half + 1) + position];
        error_expected = job_check[result_job] && (nonfinite(south) || nonfinite(north));

        if (res_s_valid || res_n_valid) begin
          if (!res_s_valid || !res_n_valid) begin
            miss(result_job, "halves not valid together");
          end
          if (res_s_last != (beat == 7)) begin
            miss(result_job, "res_s_last wrong");
          end
          if (res_s_addr != 9'(2 * tile + half) || res_n_addr != 9'(2 * tile + half)) begin
            miss(result_job, $sformatf("address %0d/%0d, expected %0d", res_s_addr, res_n_addr, 2 * tile + half));
          end
          if (res_s_data !== south) begin
            miss(result_job, $sformatf("column %0d element (%0d, %0d) is %08x, expected %08x",
                                       column, 2 * half, position, res_s_data, south));
          end
          if (res_n_data !== north) begin
            miss(result_job, $sformatf("column %0d element (%0d, %0d) is %08x, expected %08x",
                                       column, 2 * half + 1, position, res_n_data, north));
          end
          if (sts_error != error_expected) begin
            miss(result_job, "sts_error wrong");
          end
          if (result_beat + 1 == 8 * columns) begin
            result_job    <= result_job + 1;
            result_beat   <= 0;
            done_expected <= 1'b1;
          end else begin
            result_beat <= result_beat + 1;
          end
        end else begin
          if (result_beat != 0) begin
            miss(result_job, "gap between beats");
          end
          if (sts_error) begin
            miss(result_job, "sts_error without a beat");
          end
        end
      end else if (res_s_valid || res_n_valid || sts_error) begin
        $display("beat after the last job at cycle %0d", cycle);
        extra_beats++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // Reset of the minimum length while a job computes its third k step. The
  // lane must drop the job, stay quiet and idle, and then run the same job
  // from its first cycle of cmd_ready.
  task automatic reset_test();
    int r;
    int frees;
    bit sent;

    r = job_record[2];
    job_record[job_count]     = r;
    job_record[job_count + 1] = r;
    job_check[job_count]      = job_check[job_count - 1];
    job_check[job_count + 1]  = job_check[job_count - 1];
    frees = free_count;

    fork
      begin
        while (!cmd_ready || cycle - last_command < 5) begin
          @(posedge clk);
        end
        send_command(4'd1, descriptor[r]);
      end
      drive_operands(job_count, job_count + 1);
    join_none
    while (free_count < frees + 2) begin
      @(posedge clk);
    end
    repeat ($urandom_range(30, 1)) @(posedge clk);
    disable fork;
    opd_s_valid <= 1'b0;
    opd_n_valid <= 1'b0;
    opd_s_last  <= 1'b0;
    cmd_valid   <= 1'b0;

    quiet <= 1'b1;
    rst_n <= 1'b0;
    @(posedge clk);
    held_since.delete();
    repeat (7) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (sts_busy || !cmd_ready) begin
      miss(job_count, "lane not idle and ready after reset");
    end
    repeat (10) @(posedge clk);
    quiet <= 1'b0;

    kstep_sent    = free_count;
    result_job    = job_count + 1;
    result_beat   = 0;
    expected_jobs = job_count + 2;

    // A blocking join here fails to build with split simulator output, so
    // the command process sets a flag instead.
    sent = 1'b0;
    fork
      begin
        while (!cmd_ready) begin
          @(posedge clk);
        end
        send_command(4'd1, descriptor[r]);
        sent = 1'b1;
      end
    join_none
    drive_operands(job_count + 1, job_count + 2);
    while (!sent) begin
      @(posedge clk);
    end
    while (result_job < expected_jobs && cycle < TIME_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic global_check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  initial begin
    load_vectors();
    expected_jobs = job_count;
    for (int job = 0; job < job_count + 2; job++) begin
      job_ok[job] = 1'b1;
      ready_check_cycle[job] = -100;
      pause_end[job] = 0;
      early_end[job] = 0;
    end

    // The lane's assertions hold from its first reset on, so a random start
    // state is not checked before that.
    $assertoff(0, dut);
    repeat (2) @(posedge clk);
    $asserton(0, dut);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    fork
      drive_commands();
      drive_operands(0, job_count);
    join_none

    while (result_job < job_count && cycle < TIME_LIMIT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    for (int job = 0; job < job_count; job++) begin
      if (job >= result_job) begin
        miss(job, "no results before the time limit");
      end
      global_check(job_ok[job], $sformatf("job %0d", job));
    end
    global_check(done_count == job_count, $sformatf("%0d done pulses for %0d jobs", done_count, job_count));
    global_check(free_count == kstep_total, $sformatf("%0d free pulses for %0d k steps", free_count, kstep_total));
    global_check(!sts_busy && cmd_ready, "lane idle and ready at the end");
    global_check(extra_beats == 0, "no beat or pulse outside a job");

    reset_test();
    if (result_job < expected_jobs) begin
      miss(job_count + 1, "no results before the time limit");
    end
    global_check(job_ok[job_count], "reset while a job computes");
    global_check(job_ok[job_count + 1], "job after the reset");
    global_check(done_count == job_count + 1, "one done pulse after the reset");
    global_check(extra_beats == 0, "no beat or pulse outside a job after the reset");
    global_check(busy_misses == 0, $sformatf("sts_busy low in %0d cycles with a job held", busy_misses));
    global_check(kcp_power_checks::verdict(0, 0) == 0, "clock gate, idle and result hold checks");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $error("lane unit test failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= 2 * TIME_LIMIT);
    $display("watchdog: no verdict after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
