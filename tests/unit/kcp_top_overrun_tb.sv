// -----------------------------------------------------------------------------
// kcp_top_overrun_tb.sv : OVERRUN error flag of the top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kcp_top_overrun_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // packet classes
  localparam logic [3:0] NOP         = 4'h0;
  localparam logic [3:0] REG_WRITE   = 4'h1;
  localparam logic [3:0] TILE_LOAD   = 4'h2;
  localparam logic [3:0] STEP_START  = 4'h3;
  localparam logic [3:0] READBACK    = 4'h4;
  localparam logic [3:0] STATUS      = 4'h5;
  localparam logic [3:0] IRQ_CLEAR   = 4'h6;

  // matrix codes
  localparam int MAT_F = 0;
  localparam int MAT_Q = 1;
  localparam int MAT_H = 2;
  localparam int MAT_R = 3;
  localparam int MAT_P = 4;

  // P tile of the READBACK checks, which a one-state step neither reads
  // nor writes
  localparam int READBACK_ROW    = 1;
  localparam int READBACK_COLUMN = 2;

  // error flags
  localparam logic [6:0] FLAG_PIVOT   = 7'h01;
  localparam logic [6:0] FLAG_CLASS   = 7'h04;
  localparam logic [6:0] FLAG_FIELD   = 7'h08;
  localparam logic [6:0] FLAG_SHORT   = 7'h10;
  localparam logic [6:0] FLAG_LONG    = 7'h20;
  localparam logic [6:0] FLAG_OVERRUN = 7'h40;
  localparam logic [6:0] ALL_FLAGS    = 7'h7F;

  // binary32 elements of the one-state steps
  localparam logic [31:0] ONE       = 32'h3F800000;
  localparam logic [31:0] MINUS_TWO = 32'hC0000000;

  // limits and spacings in clock cycles
  localparam int RESET_EDGES   = 8;
  localparam int STEP_WAIT     = 5000;
  localparam int RESPONSE_WAIT = 2000;
  localparam int CHANGE_WAIT   = 200;
  localparam int ERROR_LIMIT   = 12;
  localparam int SETTLE        = 24;
  localparam int TAIL_GAP      = 6;

  typedef logic [31:0] tile_t [16];

  typedef struct packed {
    logic [7:0]  count;
    logic [7:0]  handled;
    logic        spare;
    logic [6:0]  flags;
    logic        copy;
    logic        running;
    logic        irq;
    logic [15:0] cycles;
  } status_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and the design
  // ---------------------------------------------------------------------------

  real         period_ns     = 10.0;
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  wire         irq;
  wire  [15:0] scan_out;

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
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Edge number, written with a nonblocking assignment so that every process
  // woken by an edge reads the same number for it
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string       test_name     = "";
  string       phase         = "start";
  int          errors        = 0;

  // expected register contents
  int          exp_count     = 0;
  int          exp_handled   = 0;
  logic [6:0]  exp_flags     = 7'h0;
  logic        exp_copy      = 1'b0;

  // delays measured at the ports, in edges
  int          step_cycles   = 0;
  int          pivot_cycles  = 0;
  int          error_delay   = 0;
  int          clear_delay   = 0;
  int          write_delay   = 0;

  // stream and irq monitor
  longint      s_last_edge   = 0;
  longint      status_edge   = 0;
  logic [31:0] status_words [$];
  logic        irq_seen      = 1'b0;
  longint      irq_edges [$];
  logic        irq_levels [$];
  logic [32:0] rx_partial [$];
  logic [32:0] rx_done [$];
  int          rx_packets    = 0;
  int          reset_edges   = 0;

  // requests of the host procedures, which the drivers below apply
  logic        want_valid    = 1'b0;
  logic [31:0] want_data     = 32'h0;
  logic        want_last     = 1'b0;
  int          want_tag      = 0;
  int          offered_tag   = 0;
  bit          want_reset    = 1'b1;

  // ---------------------------------------------------------------------------
  // Host procedures
  // ---------------------------------------------------------------------------

  class bench;

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    static function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT)
        $display("BENCH FAIL [%s, %s, edge %0d] %s", test_name, phase, cycle, message);
    endfunction

    static task finish_run();
      if (errors == 0) begin
        $display("%s: %0d edges", test_name, cycle);
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("%s failed", test_name);
      end
      $finish;
    endtask

    static function string flag_names(logic [6:0] flags);
      string names;

      names = "";
      if (flags[6]) names = {names, " OVERRUN"};
      if (flags[5]) names = {names, " LONG"};
      if (flags[4]) names = {names, " SHORT"};
      if (flags[3]) names = {names, " FIELD"};
      if (flags[2]) names = {names, " CLASS"};
      if (flags[1]) names = {names, " NONFINITE"};
      if (flags[0]) names = {names, " PIVOT"};
      return names == "" ? " none" : names;
    endfunction

    // -------------------------------------------------------------------------
    // Input stream
    // -------------------------------------------------------------------------

    // The requests are written in a function of their own, because a write
    // of want_valid ahead of a wait in a task did not reach the driver when
    // built with Verilator.
    static function void offer(input bit valid, input logic [31:0] data, input bit last);
      if (valid)
        want_tag++;
      want_data = data;
      want_last = last;
      want_valid = valid;
    endfunction

    // Offers one word after the current edge and returns at the edge that
    // takes it
    static task send_word(input logic [31:0] data, input bit last);
      offer(1'b1, data, last);
      forever begin
        @(posedge clk);
        if (rst_n && s_axis_tvalid && offered_tag == want_tag && s_axis_tready === 1'b1)
          break;
      end
      s_last_edge = cycle;
      offer(1'b0, 32'h0, 1'b0);
    endtask

    static task send_single(input logic [31:0] word);
      send_word(word, 1'b1);
    endtask

    static task wait_until(input longint target);
      while (cycle < target)
        @(posedge clk);
    endtask

    // Offers a word for the edge target and fails unless that edge takes it
    static task send_at(input logic [31:0] data, input bit last, input longint target, input string what);
      if (cycle >= target)
        fail($sformatf("%s: edge %0d had passed before the word could be offered", what, target));
      wait_until(target - 1);
      send_word(data, last);
      if (s_last_edge != target)
        fail($sformatf("%s: offered for edge %0d, taken at edge %0d", what, target, s_last_edge));
    endtask

    static task get_response(input logic [31:0] request, input int length, output logic [31:0] words [$]);
      longint start;
      logic [32:0] beat;

      words.delete();
      start = cycle;
      while (rx_packets == 0) begin
        @(posedge clk);
        if (cycle - start > longint'(RESPONSE_WAIT)) begin
          fail($sformatf("no response to %08h", request));
          return;
        end
      end
      rx_packets--;
      do begin
        beat = rx_done.pop_front();
        words.push_back(beat[31:0]);
      end while (!beat[32]);
      if (words[0] !== request || words.size() != length)
        fail($sformatf("response to %08h starts %08h and has %0d words, expected %0d",
                       request, words[0], words.size(), length));
    endtask

    // -------------------------------------------------------------------------
    // Status
    // -------------------------------------------------------------------------

    // A STATUS request, taken at the edge target when it is not negative
    static task read_status(output status_t status, input longint target = -1);
      logic [31:0] request;
      logic [31:0] response [$];

      request = {STATUS, 28'h0};
      if (target < 0)
        send_single(request);
      else
        send_at(request, 1'b1, target, "STATUS header");
      status_edge = s_last_edge;
      get_response(request, 3, response);
      status_words = response;
      status = response.size() == 3
             ? {response[1][31:24], response[1][23:16], response[1][15], response[1][14:8],
                response[1][2:0], response[2][15:0]}
             : '1;
    endtask

    // OVERRUN is compared on its own first, so that a design without the
    // flag fails with a line that names it.
    static function void compare_status(input status_t status, input string what, input bit running);
      if (status.flags[6] !== exp_flags[6])
        fail($sformatf("%s: OVERRUN %0d, expected %0d (event count %0d, handled %0d)",
                       what, status.flags[6], exp_flags[6], status.count, status.handled));
      if (status.flags[5:0] !== exp_flags[5:0])
        fail($sformatf("%s: error flags%s, expected%s", what, flag_names({1'b0, status.flags[5:0]}),
                       flag_names({1'b0, exp_flags[5:0]})));
      if (status.spare !== 1'b0)
        fail($sformatf("%s: status bit 15 is %b", what, status.spare));
      if (status.count !== 8'(exp_count) || status.handled !== 8'(exp_handled))
        fail($sformatf("%s: event count %0d and handled %0d, expected %0d and %0d",
                       what, status.count, status.handled, 8'(exp_count), 8'(exp_handled)));
      if (status.irq !== (status.count != status.handled))
        fail($sformatf("%s: irq bit %0d with event count %0d and handled %0d",
                       what, status.irq, status.count, status.handled));
      if (status.copy !== exp_copy)
        fail($sformatf("%s: current P copy %0d, expected %0d", what, status.copy, exp_copy));
      if (status.running !== running)
        fail($sformatf("%s: running bit %0d, expected %0d", what, status.running, running));
    endfunction

    // With no event on its way the irq pin must agree with the status too
    static task check_status(input string what);
      status_t status;

      read_status(status);
      compare_status(status, what, 1'b0);
      if (irq !== status.irq)
        fail($sformatf("%s: irq pin %0d, status irq bit %0d", what, irq, status.irq));
    endtask

    // -------------------------------------------------------------------------
    // irq
    // -------------------------------------------------------------------------

    // Waits for the next change of irq after the given edge
    static task wait_change(input longint after, input logic level, input int limit, output longint change);
      longint start;

      start = cycle;
      change = -1;
      forever begin
        for (int k = 0; k < irq_edges.size(); k++)
          if (irq_edges[k] > after) begin
            if (irq_levels[k] === level)
              change = irq_edges[k];
            else
              fail($sformatf("irq went to %b at edge %0d, waiting for %b", irq_levels[k], irq_edges[k], level));
            return;
          end
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("irq did not go to %b after edge %0d", level, after));
          return;
        end
        @(posedge clk);
      end
    endtask

    // The changes of irq after an edge, as text relative to a reference edge
    static function string changes_after(input longint after, input longint step_end);
      string text;

      text = "";
      for (int k = 0; k < irq_edges.size(); k++)
        if (irq_edges[k] > after)
          text = {text, $sformatf(" %s at %0d", irq_levels[k] ? "rise" : "fall", irq_edges[k] - step_end)};
      return text == "" ? " none" : text;
    endfunction

    // Compares the changes of irq after an edge with the expected ones, as
    // levels and edges; an edge of -1 is not compared.
    static function void expect_changes(input longint after, input logic levels [$], input longint edges [$],
                                        input longint step_end, input string what);
      int seen;
      bit wrong;

      seen = 0;
      wrong = 1'b0;
      for (int k = 0; k < irq_edges.size(); k++)
        if (irq_edges[k] > after) begin
          if (seen >= levels.size() || irq_levels[k] !== levels[seen] ||
              (edges[seen] >= 0 && irq_edges[k] != edges[seen]))
            wrong = 1'b1;
          seen++;
        end
      if (wrong || seen != levels.size())
        fail($sformatf("%s: irq changes%s, relative to the step end", what, changes_after(after, step_end)));
    endfunction

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    static function logic [31:0] irq_clear_word(input int number);
      return {IRQ_CLEAR, 20'h0, 8'(number)};
    endfunction

    static task irq_clear(input int number);
      send_single(irq_clear_word(number));
      exp_handled = number & 255;
    endtask

    static task clear_irq();
      irq_clear(exp_count);
      check_status("irq clear");
    endtask

    // Writes the ERROR register; bits [6:0] of the word clear their flags
    static task error_write(input logic [31:0] word);
      send_word({REG_WRITE, 20'h0, 8'h00}, 1'b0);
      send_word(word, 1'b1);
      exp_flags &= ~word[6:0];
    endtask

    // A header of a reserved class, one packet error
    static task class_error(input int tag);
      send_single(32'h80000000 | 32'(tag & 32'h0FFFFFFF));
      exp_count++;
      exp_flags |= FLAG_CLASS;
    endtask

    static task class_errors(input int number);
      for (int k = 0; k < number; k++)
        class_error(k);
    endtask

    // -------------------------------------------------------------------------
    // One-state steps
    // -------------------------------------------------------------------------

    // n = 1 and m = 1, with F = 0, Q = H = P = 1 and R = 1, or R = -2 for a
    // pivot error. F = 0 makes P' = Q, so every step computes the same
    // numbers and runs the same number of cycles.
    static task load_tile(input int matrix, input logic [31:0] value);
      send_word({TILE_LOAD, 1'b0, 3'(matrix), 24'h0}, 1'b0);
      for (int k = 0; k < 16; k++)
        send_word(k == 0 ? value : 32'h0, k == 15);
    endtask

    static task load_step();
      load_tile(MAT_F, 32'h0);
      load_tile(MAT_Q, ONE);
      load_tile(MAT_H, ONE);
      load_tile(MAT_R, ONE);
      load_tile(MAT_P, ONE);
    endtask

    static task start_step(output longint accept_edge);
      send_single({STEP_START, 15'h0, 5'd1, 4'h0, 4'd1});
      accept_edge = s_last_edge;
    endtask

    // Counts a step's end event; a pivot error keeps the current P
    static function void count_end(input bit pivot);
      exp_count++;
      if (pivot)
        exp_flags |= FLAG_PIVOT;
      else
        exp_copy = ~exp_copy;
    endfunction

    // Reads the status after the step end edge and compares it, cycle word
    // included, so the step is known to have ended at that edge.
    static task check_end(input longint accept_edge, input int length, input string what,
                          output status_t status);
      wait_until(accept_edge + longint'(length) + 2);
      read_status(status);
      compare_status(status, what, 1'b0);
      if (status.cycles !== 16'(length))
        fail($sformatf("%s: cycle word %0d, expected %0d", what, status.cycles, length));
    endtask

    // A step with irq low before its end, timed by the rise of irq
    static task timed_step(input bit pivot, output int length);
      longint accept_edge;
      longint rise;
      status_t status;

      start_step(accept_edge);
      wait_change(accept_edge, 1'b1, STEP_WAIT, rise);
      length = int'(rise - accept_edge);
      count_end(pivot);
      read_status(status);
      compare_status(status, "step end", 1'b0);
      if (status.cycles !== 16'(length))
        fail($sformatf("step end: cycle word %0d, irq %0d edges after STEP_START", status.cycles, length));
    endtask

    // -------------------------------------------------------------------------
    // Delays at the ports
    // -------------------------------------------------------------------------

    // Each timed word follows SETTLE idle edges, as in the meetings below,
    // because a header taken while the words before it are still being
    // handled is decoded later.

    // Edges from the acceptance of a reserved class header to the rise of
    // irq, with irq low before
    static task measure_error(output int delay);
      longint rise;

      wait_until(s_last_edge + longint'(SETTLE));
      class_error(1);
      wait_change(s_last_edge - 1, 1'b1, CHANGE_WAIT, rise);
      delay = int'(rise - s_last_edge);
    endtask

    // Edges from an IRQ_CLEAR of the count to the fall of irq, with one
    // event unhandled
    static task measure_clear(output int delay);
      longint fall;
      longint accept_edge;

      wait_until(s_last_edge + longint'(SETTLE));
      irq_clear(exp_count);
      accept_edge = s_last_edge;
      wait_change(accept_edge - 1, 1'b0, CHANGE_WAIT, fall);
      delay = int'(fall - accept_edge);
    endtask

    // Edges from an ERROR payload without TLAST to the rise of irq on its
    // LONG error, with irq low before. The tail word that ends the packet
    // comes gap edges later, so a LONG error taken from the tail shows as a
    // delay that moves with the gap.
    static task measure_write(input int gap, output int delay);
      longint rise;
      longint payload_edge;

      send_word({REG_WRITE, 20'h0, 8'h00}, 1'b0);
      wait_until(s_last_edge + longint'(SETTLE));
      send_word(32'h0, 1'b0);
      payload_edge = s_last_edge;
      wait_until(payload_edge + longint'(gap));
      send_word(32'h50A5A500, 1'b1);
      exp_count++;
      exp_flags |= FLAG_LONG;
      wait_change(payload_edge - 1, 1'b1, CHANGE_WAIT, rise);
      delay = int'(rise - payload_edge);
    endtask

    // Every delay, from irq low; each IRQ_CLEAR takes irq low again
    static task measure_all(output int error, output int clear, output int write_short, output int write_long);
      int again;

      measure_error(error);
      measure_clear(clear);
      measure_write(0, write_short);
      measure_clear(again);
      measure_write(TAIL_GAP, write_long);
      measure_clear(again);
    endtask

    static task calibrate();
      longint accept_edge;
      status_t status;
      int idle [4];
      int running [4];

      phase = "delays, idle";
      load_step();
      measure_all(idle[0], idle[1], idle[2], idle[3]);
      error_write({25'h0, ALL_FLAGS});
      check_status("after the idle delays");

      phase = "step alone";
      timed_step(1'b0, step_cycles);
      clear_irq();

      phase = "delays, step running";
      start_step(accept_edge);
      measure_all(running[0], running[1], running[2], running[3]);
      if (s_last_edge + longint'(SETTLE) > accept_edge + longint'(step_cycles))
        fail("the delays were not measured before the step end; the step is too short for them");
      count_end(1'b0);
      check_end(accept_edge, step_cycles, "step end after the delays", status);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();

      phase = "pivot step alone";
      load_tile(MAT_R, MINUS_TWO);
      timed_step(1'b1, pivot_cycles);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
      load_tile(MAT_R, ONE);

      $display("step: irq %0d edges after STEP_START, pivot step %0d", step_cycles, pivot_cycles);
      $display("reserved class header to irq rise: %0d edges idle, %0d with a step running", idle[0], running[0]);
      $display("IRQ_CLEAR to irq fall: %0d edges idle, %0d with a step running", idle[1], running[1]);
      $display("ERROR payload without TLAST to irq rise: %0d and %0d edges idle, %0d and %0d with a step running (tail at once and %0d edges later)",
               idle[2], idle[3], running[2], running[3], TAIL_GAP);
      if (idle[0] != running[0] || idle[1] != running[1] || idle[2] != running[2])
        fail("a packet's delay differs with a step running, so the bench cannot time it against a step end");
      if (idle[2] != idle[3] || running[2] != running[3])
        fail("the LONG error of an ERROR write moved with its tail word, so it does not time the write");
      error_delay = idle[0];
      clear_delay = idle[1];
      write_delay = idle[2];
      if (error_delay <= 0 || clear_delay <= 0 || write_delay <= 0 || step_cycles < 4 * SETTLE ||
          pivot_cycles < 4 * SETTLE) begin
        fail("the delays measured at the ports are out of range");
        finish_run();
      end
    endtask

    // -------------------------------------------------------------------------
    // Power-on and reset
    // -------------------------------------------------------------------------

    static function void expect_reset_values();
      exp_count = 0;
      exp_handled = 0;
      exp_flags = 7'h0;
      exp_copy = 1'b0;
    endfunction

    // The host's first packet after any reset is a NOP
    static task host_start(input string what);
      send_single({NOP, 28'h0});
      @(posedge clk);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq is not low", what));
      check_status(what);
    endtask

    static task reset_pulse();
      want_reset = 1'b1;
      repeat (RESET_EDGES)
        @(posedge clk);
      want_reset = 1'b0;
      @(posedge clk);
      expect_reset_values();
    endtask

    // -------------------------------------------------------------------------
    // 256 events and more, the ERROR register and reset
    // -------------------------------------------------------------------------

    static task test_wrap();
      int ahead;
      longint header_edge;

      host_start("after power-on reset");

      // every packet error flag set, events counted
      phase = "packet error flags";
      send_single({REG_WRITE, 28'h0});
      exp_count++;
      exp_flags |= FLAG_SHORT;
      send_word({REG_WRITE, 20'h0, 8'h01}, 1'b0);
      send_word(32'h0, 1'b1);
      exp_count++;
      exp_flags |= FLAG_FIELD;
      send_word({NOP, 28'h0}, 1'b0);
      send_word(32'h50A5A501, 1'b1);
      exp_count++;
      exp_flags |= FLAG_LONG;
      class_error(0);
      check_status("four packet errors");
      clear_irq();

      // 255, 256 and 257 unhandled
      phase = "255 events unhandled";
      class_errors(255);
      check_status("255 events unhandled");
      // A STATUS header taken at the edge after the 256th event's header
      // is decoded in the cycle after the event, in which OVERRUN is found
      // and not yet held. The second read finds it held.
      phase = "256 events unhandled";
      class_error(256);
      exp_flags |= FLAG_OVERRUN;
      header_edge = s_last_edge;
      check_status("256 events unhandled");
      $display("%s: STATUS header taken %0d edges after the event's header", phase, status_edge - header_edge);
      check_status("256 events unhandled, read again");
      if (irq !== 1'b0)
        fail("irq is high with 256 events unhandled");
      phase = "257 events unhandled";
      class_error(257);
      check_status("257 events unhandled");

      // bits [31:7] are ignored, bit 6 clears OVERRUN alone
      phase = "ERROR register";
      error_write(32'hFFFFFF80);
      check_status("ERROR written with 0xFFFFFF80");
      error_write(32'hFFFFFFC0);
      check_status("ERROR written with 0xFFFFFFC0");

      // the count passes the same handled number again
      phase = "511 events unhandled";
      class_errors(254);
      check_status("511 events unhandled, OVERRUN cleared at 257");
      phase = "512 events unhandled";
      class_error(512);
      exp_flags |= FLAG_OVERRUN;
      check_status("512 events unhandled");
      error_write(32'h0000003F);
      check_status("ERROR written with 0x3F");
      error_write(32'h00000040);
      check_status("ERROR written with 0x40");

      // handled number ahead of the count
      phase = "handled number ahead";
      ahead = exp_count + 3;
      irq_clear(ahead);
      check_status("handled number 3 ahead of the count");
      class_errors(2);
      check_status("count 1 short of the handled number");
      class_error(3);
      exp_flags |= FLAG_OVERRUN;
      check_status("count at the handled number");
      if (irq !== 1'b0)
        fail("irq is high with the count at the handled number");

      // The payload of an ERROR write that follows an event's header is
      // decoded two cycles after it at the earliest, which is after the
      // cycle of the finding, so it clears OVERRUN.
      phase = "ERROR write straight after the event";
      error_write({25'h0, FLAG_OVERRUN});
      check_status("OVERRUN cleared with the count at the handled number");
      irq_clear(exp_count + 1);
      class_error(4);
      exp_flags |= FLAG_OVERRUN;
      error_write({25'h0, FLAG_OVERRUN});
      check_status("ERROR write straight after the count reached the handled number");

      // reset clears it
      phase = "reset";
      reset_pulse();
      host_start("after reset with OVERRUN set");
      irq_clear(1);
      class_error(1);
      exp_flags |= FLAG_OVERRUN;
      check_status("count at the handled number after reset");
      error_write({25'h0, FLAG_OVERRUN});
      check_status("OVERRUN cleared after reset");
    endtask

    // -------------------------------------------------------------------------
    // Events, IRQ_CLEAR and ERROR writes in one cycle
    // -------------------------------------------------------------------------

    // A step end and a reserved class header in one cycle, with unhandled
    // events before the cycle. With 255 the count would equal the handled
    // number for a cycle if the events came apart, and irq would fall, so
    // irq staying high shows that they met. With 254 irq falls at the step
    // end edge, which shows that the header did not come later. With 253
    // irq stays high either way.
    static task two_events(input int unhandled);
      status_t status;
      longint accept_edge;
      longint end_edge;
      longint setup_edge;
      logic levels [$];
      longint edges [$];

      phase = $sformatf("two events with %0d unhandled", unhandled);
      start_step(accept_edge);
      end_edge = accept_edge + longint'(step_cycles);
      irq_clear(exp_count - unhandled);
      setup_edge = s_last_edge;
      send_at(32'h8000FF00 | 32'(unhandled), 1'b1, end_edge - longint'(error_delay), "reserved class header");
      exp_count++;
      exp_flags |= FLAG_CLASS;
      count_end(1'b0);
      if (unhandled >= 254)
        exp_flags |= FLAG_OVERRUN;
      check_end(accept_edge, step_cycles, "after the two events", status);

      levels = '{1'b1};
      edges = '{setup_edge + longint'(clear_delay)};
      if (unhandled == 254) begin
        levels.push_back(1'b0);
        edges.push_back(end_edge);
      end
      expect_changes(setup_edge - 1, levels, edges, end_edge, "after the two events");
      $display("%s: event count %0d to %0d, irq changes%s relative to the step end, OVERRUN %0d",
               phase, 8'(exp_count - 2), status.count, changes_after(setup_edge - 1, end_edge), status.flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // IRQ_CLEAR decoded in the step end's cycle. The comparison takes the
    // new handled number: a clear with the count that was read leaves one
    // event unhandled and no OVERRUN, and a clear one ahead of the count
    // sets OVERRUN. Either way irq changes at no edge of the meeting, and it
    // would for one cycle if the clear came an edge early or late.
    static task clear_at_end(input bit ahead);
      status_t status;
      longint accept_edge;
      longint end_edge;
      longint setup_edge;
      int count;
      logic levels [$];
      longint edges [$];

      phase = ahead ? "IRQ_CLEAR one ahead in the step end's cycle" : "IRQ_CLEAR of the count in the step end's cycle";
      count = exp_count;
      start_step(accept_edge);
      end_edge = accept_edge + longint'(step_cycles);
      setup_edge = accept_edge;
      if (!ahead) begin
        irq_clear(count + 1);
        setup_edge = s_last_edge;
      end
      send_at(irq_clear_word(ahead ? count + 1 : count), 1'b1, end_edge - longint'(clear_delay), "IRQ_CLEAR");
      exp_handled = (ahead ? count + 1 : count) & 255;
      count_end(1'b0);
      if (ahead)
        exp_flags |= FLAG_OVERRUN;
      check_end(accept_edge, step_cycles, "after the meeting", status);

      levels.delete();
      edges.delete();
      if (!ahead) begin
        levels = '{1'b1};
        edges = '{setup_edge + longint'(clear_delay)};
      end
      expect_changes(accept_edge, levels, edges, end_edge, "after the meeting");
      $display("%s: handled %0d, event count %0d to %0d, irq changes%s relative to the step end, OVERRUN %0d",
               phase, status.handled, 8'(count), status.count, changes_after(accept_edge, end_edge), status.flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // IRQ_CLEAR decoded in the cycle after a step end, with the handled
    // number ahead of the count before the step. OVERRUN is found from the
    // counts at the start of that cycle, so the clear does not change the
    // finding: one ahead, the step end sets OVERRUN whatever the new number,
    // and five ahead, a clear of the count after the step end sets nothing.
    // irq shows the clear one edge after the step end.
    static task clear_next(input int ahead, input int shift);
      status_t status;
      longint accept_edge;
      longint end_edge;
      longint setup_edge;
      int count;
      int number;
      logic high_after_end;
      logic levels [$];
      longint edges [$];

      phase = $sformatf("IRQ_CLEAR in the cycle after a step end, handled %0d ahead, new number %0d from the count",
                        ahead, shift);
      count = exp_count;
      number = count + 1 + shift;
      start_step(accept_edge);
      end_edge = accept_edge + longint'(step_cycles);
      irq_clear(count + ahead);
      setup_edge = s_last_edge;
      send_at(irq_clear_word(number), 1'b1, end_edge - longint'(clear_delay) + 1, "IRQ_CLEAR");
      exp_handled = number & 255;
      count_end(1'b0);
      if (ahead == 1)
        exp_flags |= FLAG_OVERRUN;
      check_end(accept_edge, step_cycles, "after the meeting", status);

      levels = '{1'b1};
      edges = '{setup_edge + longint'(clear_delay)};
      high_after_end = ahead != 1;
      if (!high_after_end) begin
        levels.push_back(1'b0);
        edges.push_back(end_edge);
      end
      if (high_after_end != (shift != 0)) begin
        levels.push_back(shift != 0);
        edges.push_back(end_edge + 1);
      end
      expect_changes(setup_edge - 1, levels, edges, end_edge, "after the meeting");
      $display("%s: handled %0d, event count %0d to %0d, irq changes%s relative to the step end, OVERRUN %0d",
               phase, status.handled, 8'(count), status.count, changes_after(setup_edge - 1, end_edge),
               status.flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // A reserved class header decoded in the cycle after a step end that
    // brings the count to the handled number. The header's event counts for
    // its own cycle and leaves the finding alone, so OVERRUN is set, and irq
    // falls at the step end and rises one edge later.
    static task event_next();
      status_t status;
      longint accept_edge;
      longint end_edge;
      longint setup_edge;
      int count;
      logic levels [$];
      longint edges [$];

      phase = "reserved class header in the cycle after a step end that finds OVERRUN";
      count = exp_count;
      start_step(accept_edge);
      end_edge = accept_edge + longint'(step_cycles);
      irq_clear(count + 1);
      setup_edge = s_last_edge;
      send_at(32'h8000FF01, 1'b1, end_edge - longint'(error_delay) + 1, "reserved class header");
      exp_count++;
      exp_flags |= FLAG_CLASS;
      count_end(1'b0);
      exp_flags |= FLAG_OVERRUN;
      check_end(accept_edge, step_cycles, "after the two events", status);

      levels = '{1'b1, 1'b0, 1'b1};
      edges = '{setup_edge + longint'(clear_delay), end_edge, end_edge + 1};
      expect_changes(setup_edge - 1, levels, edges, end_edge, "after the two events");
      $display("%s: event count %0d to %0d, irq changes%s relative to the step end, OVERRUN %0d",
               phase, 8'(count), status.count, changes_after(setup_edge - 1, end_edge), status.flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // ERROR write whose clear falls around a pivot step end, with the
    // handled number one ahead. The clear's edge is not seen at the ports;
    // the bench takes it from the LONG error of the same payload word
    // without TLAST (write_delay).
    //
    // PIVOT is set at the step end edge, and OVERRUN is found in the next
    // cycle and set one edge later. A write of both bits is offered from one
    // edge before the step end's cycle to two edges after it. Set wins in a
    // flag's own cycle, so PIVOT stays set up to the step end's cycle and
    // OVERRUN up to the next one. PIVOT is release 1.4's flag, so OVERRUN
    // must read as PIVOT one offset earlier, whatever the calibration.
    // With held, OVERRUN is set before the step, and a write in the step
    // end's cycle clears only the flag as held.
    static task write_at_pivot_end(input int offset, input bit held, output logic [6:0] flags);
      longint accept_edge;
      longint end_edge;
      status_t status;

      phase = $sformatf("ERROR write %0d edges from a pivot step end%s", offset, held ? ", OVERRUN held" : "");
      if (held) begin
        irq_clear(exp_count + 1);
        class_error(1);
        exp_flags |= FLAG_OVERRUN;
        check_status("OVERRUN set before the step");
      end
      start_step(accept_edge);
      end_edge = accept_edge + longint'(pivot_cycles);
      irq_clear(exp_count + 1);
      send_word({REG_WRITE, 20'h0, 8'h00}, 1'b0);
      send_at({25'h0, FLAG_PIVOT | FLAG_OVERRUN}, 1'b1, end_edge - longint'(write_delay) + longint'(offset),
              "ERROR payload");
      count_end(1'b1);
      exp_flags |= FLAG_OVERRUN;
      if (offset > 0)
        exp_flags &= ~FLAG_PIVOT;
      if (offset > 1)
        exp_flags &= ~FLAG_OVERRUN;

      wait_until(end_edge + 3);
      read_status(status);
      compare_status(status, "after the meeting", 1'b0);
      if (status.cycles !== 16'(pivot_cycles))
        fail($sformatf("after the meeting: cycle word %0d, expected %0d", status.cycles, pivot_cycles));
      flags = status.flags;
      $display("%s: PIVOT %0d, OVERRUN %0d, expected %0d and %0d", phase, status.flags[0], status.flags[6],
               exp_flags[0], exp_flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // ERROR write of OVERRUN in the cycle of a step end that does not set
    // it, or in the cycle after, in which nothing is found
    static task write_at_end(input int offset);
      status_t status;
      longint accept_edge;
      longint end_edge;
      longint rise;

      phase = $sformatf("ERROR write %0d edges from a step end that does not set OVERRUN", offset);
      irq_clear(exp_count + 1);
      class_error(1);
      exp_flags |= FLAG_OVERRUN;
      check_status("OVERRUN set before the step");
      start_step(accept_edge);
      end_edge = accept_edge + longint'(step_cycles);
      send_word({REG_WRITE, 20'h0, 8'h00}, 1'b0);
      send_at({25'h0, FLAG_OVERRUN}, 1'b1, end_edge - longint'(write_delay) + longint'(offset), "ERROR payload");
      exp_flags &= ~FLAG_OVERRUN;
      count_end(1'b0);
      wait_change(accept_edge, 1'b1, STEP_WAIT, rise);
      if (rise != end_edge)
        fail($sformatf("irq rose %0d edges after STEP_START, expected %0d", rise - accept_edge, step_cycles));
      check_end(accept_edge, step_cycles, "after the meeting", status);
      $display("%s: OVERRUN %0d", phase, status.flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // STATUS decoded around a pivot step end, with the handled number one
    // ahead. A response decoded up to the step end's cycle shows the counts
    // before the step end and OVERRUN as held, which is clear. One decoded
    // from the next cycle on shows the counts after it and OVERRUN set: in
    // the next cycle OVERRUN is found and not yet held, so only the found
    // term gives it. The offsets must reach both, in that order.
    static task status_at_pivot_end(input int offset, output bit late);
      longint accept_edge;
      longint end_edge;
      int count;
      status_t status;

      phase = $sformatf("STATUS %0d edges from a pivot step end", offset);
      count = exp_count;
      start_step(accept_edge);
      end_edge = accept_edge + longint'(pivot_cycles);
      irq_clear(count + 1);
      read_status(status, end_edge - longint'(clear_delay) + longint'(offset));
      late = status.count === 8'(count + 1);
      if (late) begin
        count_end(1'b1);
        exp_flags |= FLAG_OVERRUN;
      end
      compare_status(status, late ? "STATUS with the step end" : "STATUS before the step end", !late);
      $display("%s: event count %0d, running %0d, PIVOT %0d, OVERRUN %0d, irq %0d", phase, status.count,
               status.running, status.flags[0], status.flags[6], status.irq);

      if (!late) begin
        count_end(1'b1);
        exp_flags |= FLAG_OVERRUN;
      end
      check_end(accept_edge, pivot_cycles, "after the step end", status);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    // Reset around a pivot step end that brings the count to the handled
    // number. irq changes at the edge before the one at which the monitor
    // records it, so the step end's edge is end_edge - 1. rst_n falls in
    // the step end's cycle, so the internal reset is asserted at its edge
    // and the event is lost, or in the next cycle, in which OVERRUN is
    // found; irq read before rst_n falls shows which. Neither sets OVERRUN,
    // and after the reset the flag is set again by the count reaching the
    // handled number. The flag cannot be read while rst_n is low, so these
    // cases fail only on a finding that outlives the reset, and the one in
    // the step end's cycle checks little beyond the reset values.
    static task reset_at_end(input bit next);
      longint accept_edge;
      longint end_edge;
      longint setup_edge;
      logic levels [$];
      longint edges [$];

      phase = next ? "reset in the cycle after a pivot step end" : "reset in the cycle of a pivot step end";
      start_step(accept_edge);
      end_edge = accept_edge + longint'(pivot_cycles);
      irq_clear(exp_count + 1);
      setup_edge = s_last_edge;
      if (cycle >= end_edge - 2)
        fail("the step ended before the reset could be placed");

      // rst_n falls 0.4 periods after the edge that reset_pulse starts from
      wait_until(end_edge - 2 + longint'(next));
      #(0.2 * period_ns);
      if (irq !== !next)
        fail($sformatf("irq %b in the cycle of the reset, expected %b", irq, !next));
      reset_pulse();
      levels = '{1'b1};
      edges = '{setup_edge + longint'(clear_delay)};
      expect_changes(setup_edge - 1, levels, edges, end_edge, "before the reset");

      host_start("after the reset");
      irq_clear(1);
      class_error(1);
      exp_flags |= FLAG_OVERRUN;
      check_status("count at the handled number after the reset");
      $display("%s: OVERRUN 0 after the reset, %0d after the count reached the handled number", phase, exp_flags[6]);
      error_write({25'h0, ALL_FLAGS});
      clear_irq();

      // A reset leaves no matrix loaded. A STEP_START waits for the load
      // words before it, so the next step starts after a settling time.
      load_step();
      load_tile(MAT_R, MINUS_TWO);
      wait_until(s_last_edge + longint'(SETTLE));
      check_status("step loaded again after the reset");
    endtask

    // -------------------------------------------------------------------------
    // READBACK and STATUS words beside the flag
    // -------------------------------------------------------------------------

    // Bit 14 is set in half of the elements, alternating along each row and
    // column. The other bits differ between elements, so a word read from
    // the wrong element shows too.
    static function logic [31:0] readback_element(input int k);
      return 32'h41000000 | (32'(k) * 32'h00010101) | (32'(k[0] ^ k[2]) << 14);
    endfunction

    static function logic [31:0] tile_header(input logic [3:0] packet, input int matrix, input int row,
                                             input int column);
      return {packet, 1'b0, 3'(matrix), 13'h0, 3'(row), 5'h0, 3'(column)};
    endfunction

    static task load_readback_tile();
      send_word(tile_header(TILE_LOAD, MAT_P, READBACK_ROW, READBACK_COLUMN), 1'b0);
      for (int k = 0; k < 16; k++)
        send_word(readback_element(k), k == 15);
    endtask

    // Every word of the response against the loaded tile, bit 14 on its own
    static task check_readback(input string what);
      logic [31:0] request;
      logic [31:0] response [$];
      logic [31:0] loaded;
      logic [31:0] mask;
      int set;
      int wrong;

      request = tile_header(READBACK, MAT_P, READBACK_ROW, READBACK_COLUMN);
      send_single(request);
      get_response(request, 17, response);
      if (response.size() != 17)
        return;

      mask = ~32'h00004000;
      if (response[0][14] !== request[14])
        fail($sformatf("%s: READBACK header bit 14 is %b, sent %b (header %08h)", what, response[0][14],
                       request[14], response[0]));
      set = 0;
      wrong = 0;
      for (int k = 0; k < 16; k++) begin
        loaded = readback_element(k);
        set += int'(loaded[14]);
        wrong += int'(response[k + 1] !== loaded);
        if (response[k + 1][14] !== loaded[14])
          fail($sformatf("%s: READBACK word %0d bit 14 is %b, loaded %b (read %08h, loaded %08h, OVERRUN %0d)",
                         what, k, response[k + 1][14], loaded[14], response[k + 1], loaded, exp_flags[6]));
        if ((response[k + 1] & mask) !== (loaded & mask))
          fail($sformatf("%s: READBACK word %0d reads %08h, loaded %08h", what, k, response[k + 1], loaded));
      end
      $display("READBACK of P tile (%0d, %0d) %s: %0d of 16 elements as loaded, %0d with bit 14 set, OVERRUN %0d",
               READBACK_ROW, READBACK_COLUMN, what, 16 - wrong, set, exp_flags[6]);
    endtask

    // The bits of the last STATUS that compare_status does not read. The
    // cycle count stays below 16,384, so bit 14 of the cycle word must read
    // 0 whatever the flag; a cycle word that lost its own bit 14 would not
    // show here.
    static function void check_status_words(input int length, input string what);
      logic [15:0] cycles;

      if (status_words.size() != 3)
        return;
      cycles = 16'(length);
      if (status_words[1][7:3] !== 5'b00000)
        fail($sformatf("%s: status word bits [7:3] read %b", what, status_words[1][7:3]));
      if (status_words[2][14] !== cycles[14])
        fail($sformatf("%s: STATUS cycle word bit 14 is %b, the last step took %0d cycles (cycle word %08h, OVERRUN %0d)",
                       what, status_words[2][14], length, status_words[2], exp_flags[6]));
      if (status_words[2][31:16] !== 16'h0000)
        fail($sformatf("%s: STATUS cycle word bits [31:16] read %04h", what, status_words[2][31:16]));
      if (status_words[2][15:0] !== cycles)
        fail($sformatf("%s: STATUS cycle word %0d, expected %0d", what, status_words[2][15:0], cycles));
    endfunction

    // A READBACK after a STATUS that reported OVERRUN, with the flag in the
    // status snapshot, and again once an ERROR write of 0x40 has cleared
    // it. The tile's words with bit 14 clear show a flag that reaches the
    // data, and those with it set a flag that replaces the data's own bit.
    // length is the cycle count of the last step.
    static task readback_with_overrun(input int length);
      phase = "READBACK and STATUS words with OVERRUN set";
      load_readback_tile();
      irq_clear(exp_count + 1);
      class_error(1);
      exp_flags |= FLAG_OVERRUN;
      check_status("OVERRUN set before the READBACK");
      check_status_words(length, "OVERRUN set before the READBACK");
      check_readback("after a STATUS with OVERRUN");
      check_status("STATUS after the READBACK");
      check_status_words(length, "STATUS after the READBACK");

      phase = "READBACK and STATUS words after an ERROR write of 0x40";
      error_write(32'h00000040);
      check_status("OVERRUN cleared by an ERROR write of 0x40");
      check_status_words(length, "OVERRUN cleared by an ERROR write of 0x40");
      check_readback("after a STATUS with OVERRUN cleared");
      error_write({25'h0, ALL_FLAGS});
      clear_irq();
    endtask

    static task test_meetings();
      bit late [5];
      logic [6:0] flags [4];
      logic [6:0] held_flags;
      int first_late;

      host_start("after power-on reset");
      calibrate();

      two_events(255);
      two_events(254);
      two_events(253);
      clear_at_end(1'b0);
      clear_at_end(1'b1);
      clear_next(1, 5);
      clear_next(1, -1);
      clear_next(5, 0);
      event_next();
      write_at_end(0);
      write_at_end(1);

      load_tile(MAT_R, MINUS_TWO);
      for (int offset = -1; offset <= 2; offset++)
        write_at_pivot_end(offset, 1'b0, flags[offset + 1]);
      phase = "ERROR writes around a pivot step end";
      for (int k = 1; k < 4; k++)
        if (flags[k][6] !== flags[k - 1][0])
          fail($sformatf("ERROR write %0d edges from the step end leaves OVERRUN %0d, and one edge earlier PIVOT %0d, so OVERRUN was not set one edge after PIVOT",
                         k - 1, flags[k][6], flags[k - 1][0]));
      if (flags[0][0] !== 1'b1 || flags[3][0] !== 1'b0)
        fail("the ERROR writes did not reach both sides of the pivot step end");
      write_at_pivot_end(0, 1'b1, held_flags);

      // The last STATUS that sees the registers before the step end is
      // decoded in its cycle, and the first that sees them after it in the
      // next cycle.
      first_late = 3;
      for (int offset = -2; offset <= 2; offset++) begin
        status_at_pivot_end(offset, late[offset + 2]);
        if (late[offset + 2] && first_late > 2)
          first_late = offset;
      end
      phase = "STATUS around a pivot step end";
      if (first_late == -2 || first_late > 2)
        fail($sformatf("%s STATUS saw the registers after the step end, so the offsets did not reach both",
                       first_late > 2 ? "no" : "every"));
      else
        $display("STATUS decoded in the cycle of the pivot step end at offset %0d, in the next cycle at offset %0d",
                 first_late - 1, first_late);
      for (int offset = -2; offset <= 2; offset++)
        if (offset > first_late && !late[offset + 2])
          fail($sformatf("STATUS %0d edges from the step end saw the registers before it, after a STATUS that saw them after",
                         offset));

      // the last step is the pivot step of the final offset
      readback_with_overrun(pivot_cycles);

      reset_at_end(1'b0);
      reset_at_end(1'b1);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Stream and irq monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      rx_partial.push_back({m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast) begin
        while (rx_partial.size() > 0)
          rx_done.push_back(rx_partial.pop_front());
        rx_packets++;
      end
    end

    if (rst_n) begin
      if ($isunknown(irq))
        bench::fail("irq is unknown");
      if (irq !== irq_seen) begin
        irq_edges.push_back(cycle);
        irq_levels.push_back(irq);
      end
      irq_seen = irq;
    end
    else begin
      rx_partial.delete();
      irq_seen = 1'b0;
    end

    // every reset is the minimum length
    if (!rst_n) begin
      reset_edges++;
    end
    else begin
      if (reset_edges != 0 && reset_edges != RESET_EDGES)
        bench::fail($sformatf("rst_n was held for %0d edges", reset_edges));
      reset_edges = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Input stream and reset drivers
  // ---------------------------------------------------------------------------

  // Only these processes write the design's inputs, since the simulator does
  // not re-evaluate the design after a write from a class method.
  initial forever begin
    @(posedge clk);
    #(0.2 * period_ns);
    s_axis_tvalid = want_valid;
    s_axis_tdata = want_valid ? want_data : 32'h0;
    s_axis_tlast = want_valid ? want_last : 1'b0;
    offered_tag = want_tag;
  end

  initial forever begin
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = !want_reset;
  end

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "wrap";

    // power-on reset of the minimum length
    repeat (RESET_EDGES)
      @(posedge clk);
    want_reset = 1'b0;
    @(posedge clk);

    case (test_name)
      "wrap":     bench::test_wrap();
      "meetings": bench::test_meetings();
      default:    bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  initial begin
    longint limit;

    limit = 40000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    bench::fail($sformatf("watchdog: no verdict after %0d edges", limit));
    bench::finish_run();
  end

  always @(posedge clk)
    if (errors >= ERROR_LIMIT)
      bench::finish_run();

endmodule
