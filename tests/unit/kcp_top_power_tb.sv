// ---------------------------------------------------------------------------
// kcp_top_power_tb.sv : top clock gate, idle and operand hold test
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module kcp_top_power_tb;

  localparam int WORDS      = 1024;
  localparam int TIME_LIMIT = 20000;
  localparam int TOP_QUIET  = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        irq;
  logic [15:0] scan_out;

  always #5 clk = !clk;

  always @(clk) begin
    kcp_power_checks::clock = clk;
  end

  kcp_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Top idle and reset windows
  // -------------------------------------------------------------------------

  int         cycle = 0;
  int         failed = 0;
  bit         start_sent = 1'b0;
  bit         step_running = 1'b0;
  int         quiet = 0;
  logic [1:0] reset_history = '0;
  int         idle_cycles = 0;
  int         stretch = 0;
  int         long_stretches = 0;
  bit         pivot_watch = 1'b0;
  int         pivot_errors_seen = 0;
  int         pivot_error_cycle = -1;
  int         pivot_idle_cycles = 0;
  int         pivot_idle_first = -1;
  int         pivot_idle_last = -1;
  int         lane_at_error [kcp_power_checks::LANES];

  task automatic fail(string text);
    failed++;
    $display("FAIL: %s at cycle %0d", text, cycle);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The probes count at the falling edge, so the error is taken here.
  always @(posedge clk) begin
    if (kcp_power_checks::pivot_errors != pivot_errors_seen) begin
      pivot_errors_seen = kcp_power_checks::pivot_errors;
      pivot_error_cycle = cycle;
      lane_at_error     = kcp_power_checks::lane_idle_cycles;
    end
  end

  // A cycle is idle when it and the 64 cycles before it had no step running,
  // s_axis_tvalid and m_axis_tvalid low and no reset. A step runs from the
  // cycle after its STEP_START word is taken up to its irq. Gates of the top
  // see the synchronizer's reset for two edges after rst_n rises, so the
  // reset window of every gate is the two cycles after each cycle with
  // rst_n low. Sampled at the falling edge, where the stream pins are
  // settled.
  always @(negedge clk) begin
    bit active;

    active = s_axis_tvalid !== 1'b0 || m_axis_tvalid !== 1'b0 || step_running
             || rst_n !== 1'b1 || reset_history != 2'b00;
    kcp_power_checks::top_reset = reset_history != 2'b00;
    kcp_power_checks::top_idle  = !active && quiet >= TOP_QUIET;
    quiet = active ? 0 : quiet + 1;

    if (kcp_power_checks::top_idle) begin
      idle_cycles++;
      stretch++;
      if (stretch == 200) begin
        long_stretches++;
      end
    end else begin
      stretch = 0;
    end

    // Pivot step and the stretch after it
    if (pivot_watch && kcp_power_checks::top_idle) begin
      pivot_idle_cycles++;
      pivot_idle_last = cycle;
      if (pivot_idle_first < 0) begin
        pivot_idle_first = cycle;
      end
    end

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && start_sent) begin
      step_running = 1'b1;
      start_sent   = 1'b0;
    end else if (irq === 1'b1) begin
      step_running = 1'b0;
    end

    reset_history = {reset_history[0], rst_n !== 1'b1};
  end

  // -------------------------------------------------------------------------
  // Streams
  // -------------------------------------------------------------------------

  // Inputs change 1 ns after an edge, so that an enable that follows an
  // input through logic shows as a change between edges. Outputs are
  // sampled at the falling edge before the edge that transfers them.
  task automatic send(logic [31:0] data, logic last);
    logic ready;

    s_axis_tdata  = data;
    s_axis_tlast  = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
      ready = s_axis_tready;
      @(posedge clk);
    end while (ready !== 1'b1);
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
  endtask

  task automatic receive(output logic [31:0] data, output logic last);
    int waited;

    logic valid;

    waited = 0;
    do begin
      @(negedge clk);
      valid = m_axis_tvalid;
      data  = m_axis_tdata;
      last  = m_axis_tlast;
      @(posedge clk);
      waited++;
    end while (valid !== 1'b1 && waited < 2000);
    #1;
    if (valid !== 1'b1) begin
      fail("no response word");
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // -------------------------------------------------------------------------
  // Case
  // -------------------------------------------------------------------------

  logic [31:0] words [WORDS];
  int          load_count;
  int          load_at;
  logic [31:0] start_header;
  int          readback_count;
  int          readback_at;
  int          check_count;
  int          check_at;
  logic [31:0] check_header;
  logic [5:0]  check_flags;
  int          pivot_count;
  int          pivot_at;
  logic [31:0] pivot_header;
  logic [5:0]  pivot_flags;

  task automatic load_case();
    string path;

    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/top_power/top_power.hex";
    end
    $readmemh(path, words);
    load_count     = int'(words[0]);
    load_at        = 1;
    start_header   = words[load_at + 17 * load_count];
    readback_count = int'(words[load_at + 17 * load_count + 1]);
    readback_at    = load_at + 17 * load_count + 2;
    check_count    = int'(words[readback_at + 17 * readback_count]);
    check_at       = readback_at + 17 * readback_count + 1;
    check_header   = words[check_at + 17 * check_count];
    check_flags    = words[check_at + 17 * check_count + 1][5:0];
    pivot_count    = int'(words[check_at + 17 * check_count + 2]);
    pivot_at       = check_at + 17 * check_count + 3;
    pivot_header   = words[pivot_at + 17 * pivot_count];
    pivot_flags    = words[pivot_at + 17 * pivot_count + 1][5:0];
  endtask

  task automatic load_tile(int at, int index);
    for (int w = 0; w < 17; w++) begin
      send(words[at + 17 * index + w], w == 16);
    end
  endtask

  task automatic run_step(logic [31:0] head);
    int waited;

    start_sent = 1'b1;
    send(head, 1'b1);
    waited = 0;
    while (irq !== 1'b1 && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    #1;
    if (irq !== 1'b1) begin
      fail("the step did not end");
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic        last;
    logic [31:0] status;
    logic        copy;
    int          start_cycle;
    int          end_cycle;
    int          lane_start [kcp_power_checks::LANES];
    int          lane_end   [kcp_power_checks::LANES];

    kcp_power_checks::top_bench    = 1'b1;
    kcp_power_checks::input_timing = 1'b1;
    load_case();

    // reset of 10 edges, then the first packet
    #1;
    rst_n = 1'b0;
    kcp_power_checks::reset_change = $time;
    wait_cycles(10);
    rst_n = 1'b1;
    kcp_power_checks::reset_change = $time;
    wait_cycles(4);
    send(32'h0000_0000, 1'b1);

    // check enable in every lane, then the step's tiles
    send(32'h7000_0000, 1'b0);
    send(32'h0000_0001, 1'b1);
    for (int t = 0; t < load_count; t++) begin
      load_tile(load_at, t);
    end
    run_step(start_header);

    // status, then clear the step-end event
    send(32'h5000_0000, 1'b1);
    receive(data, last);
    receive(status, last);
    receive(data, last);
    if (status[13:8] != 6'd0 || status[1] != 1'b0 || !last) begin
      fail($sformatf("status %h after the step", status));
    end
    $display("step of %0d cycles", data[15:0]);
    send({24'h6000_00, status[31:24]}, 1'b1);

    // readback against the model
    for (int b = 0; b < readback_count; b++) begin
      logic [31:0] head;

      head = words[readback_at + 17 * b];
      send(head, 1'b1);
      receive(data, last);
      if (data !== head) begin
        fail($sformatf("response header %h, expected %h", data, head));
      end
      for (int w = 0; w < 16; w++) begin
        receive(data, last);
        if (data !== words[readback_at + 17 * b + 1 + w] || last !== (w == 15)) begin
          fail($sformatf("P tile %h word %0d is %h, expected %h", head, w, data,
                         words[readback_at + 17 * b + 1 + w]));
        end
      end
    end

    // NONFINITE from one south element of S
    for (int t = 0; t < check_count; t++) begin
      load_tile(check_at, t);
    end
    run_step(check_header);
    send(32'h5000_0000, 1'b1);
    receive(data, last);
    receive(status, last);
    receive(data, last);
    if (status[13:8] != check_flags) begin
      fail($sformatf("error flags %h after the step with a non-finite S element, expected %h",
                     status[13:8], check_flags));
    end
    copy = status[2];
    send({24'h6000_00, status[31:24]}, 1'b1);

    // idle stretch, then a load of the next step's F
    wait_cycles(300);
    load_tile(load_at, 0);
    wait_cycles(100);
    if (irq !== 1'b0) begin
      fail("irq high after the load");
    end

    // Pivot error at the last pivot, the phase 6 drain and a quiet stretch.
    // F is sent whole, since the load above left one tile of it in the next
    // step's buffer.
    for (int t = 0; t < pivot_count; t++) begin
      load_tile(pivot_at, t);
    end
    lane_start    = kcp_power_checks::lane_idle_cycles;
    lane_at_error = lane_start;
    start_cycle   = cycle;
    pivot_watch = 1'b1;
    run_step(pivot_header);
    end_cycle = cycle;
    lane_end  = kcp_power_checks::lane_idle_cycles;
    send(32'h5000_0000, 1'b1);
    receive(data, last);
    receive(status, last);
    receive(data, last);
    if ((status[13:8] & ~6'h02) != pivot_flags || status[1] != 1'b0 || status[2] != copy) begin
      fail($sformatf("status %h after the step with a pivot error, expected flags %h and copy %0d of P",
                     status, pivot_flags, copy));
    end
    $display("pivot step: STEP_START at cycle %0d, error at cycle %0d, irq at cycle %0d, cycle word %0d",
             start_cycle, pivot_error_cycle, end_cycle, data[15:0]);
    send({24'h6000_00, status[31:24]}, 1'b1);
    wait_cycles(300);
    pivot_watch = 1'b0;

    // The error's cycle comes from the sequencer probe, which a flattened
    // build does not have; the status above holds PIVOT in every build.
    if (kcp_power_checks::sequencers == 0) begin
      $display("pivot step: NOT CHECKED in this build: the cycle of the pivot error, since no kcp_sequencer is left");
    end else if (pivot_error_cycle < start_cycle || pivot_error_cycle > end_cycle) begin
      fail("no pivot error during the third step");
    end
    $display("pivot step: %0d top idle cycles, from cycle %0d to %0d", pivot_idle_cycles,
             pivot_idle_first, pivot_idle_last);
    if (pivot_idle_cycles == 0) begin
      fail("no top idle cycle after the step with a pivot error");
    end
    for (int l = 0; l < kcp_power_checks::lane_path.size(); l++) begin
      int after;

      after = kcp_power_checks::lane_idle_cycles[l] - lane_end[l];
      $display("pivot step: lane %0d, %0d idle cycles before the error, %0d from the error to irq, %0d after irq",
               l, lane_at_error[l] - lane_start[l], lane_end[l] - lane_at_error[l], after);
      if (after == 0) begin
        fail($sformatf("lane %0d not idle after the step with a pivot error", l));
      end
    end

    if (kcp_power_checks::verdict(idle_cycles, long_stretches) != 0) begin
      fail("clock gate, idle and operand hold checks");
    end
    if (failed != 0) begin
      $display("BENCH FAIL");
      $error("top power test failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle >= TIME_LIMIT);
    $display("watchdog: no verdict after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
