// -----------------------------------------------------------------------------
// kcp_top_pivot_tb.sv : step start and NONFINITE around a pivot error
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kcp_top_pivot_tb;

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
  localparam logic [3:0] LANE_CONFIG = 4'h7;

  // matrix codes, and the expected P of a case record
  localparam int MAT_F     = 0;
  localparam int MAT_H     = 2;
  localparam int MAT_R     = 3;
  localparam int MAT_P     = 4;
  localparam int MAT_P_OUT = 5;

  // error flags
  localparam logic [5:0] FLAG_PIVOT     = 6'h01;
  localparam logic [5:0] FLAG_NONFINITE = 6'h02;
  localparam logic [5:0] NO_FLAGS       = 6'h00;

  // case records, in the format of tests/gen_cases.py
  localparam int OFF_F        = 1;
  localparam int OFF_Q        = OFF_F + 576;
  localparam int OFF_H        = OFF_Q + 576;
  localparam int OFF_R        = OFF_H + 192;
  localparam int OFF_P_IN     = OFF_R + 64;
  localparam int OFF_P_OUT    = OFF_P_IN + 576;
  localparam int RECORD_WORDS = OFF_P_OUT + 576;
  localparam int MAX_RECORDS  = 12;
  localparam int CASE_WORDS   = 1 + MAX_RECORDS * RECORD_WORDS;
  localparam logic [15:0] CASE_MAGIC = 16'h4B43;

  // limits and spacings in clock cycles
  localparam int RESET_EDGES   = 8;
  localparam int STEP_WAIT     = 20000;
  localparam int RESPONSE_WAIT = 20000;
  localparam int ERROR_LIMIT   = 12;
  localparam int OFFSET_SPAN   = 8;
  localparam int POLL_SPACING  = 16;

  typedef logic [31:0] tile_t [16];

  typedef struct packed {
    logic [7:0]  count;
    logic [7:0]  handled;
    logic [5:0]  flags;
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
  logic [5:0]  exp_flags     = 6'h0;
  logic        exp_copy      = 1'b0;
  bit          check_enabled = 1'b0;

  // case data
  logic [31:0] case_words [CASE_WORDS];
  int          case_records  = 0;

  // stream monitor
  longint      s_last_edge   = 0;
  logic        irq_seen      = 1'b0;
  longint      irq_rise_edge = -1;
  logic [32:0] rx_partial [$];
  logic [32:0] rx_done [$];
  int          rx_packets    = 0;

  // requests of the host procedures, which the driver below applies
  logic        want_valid    = 1'b0;
  logic [31:0] want_data     = 32'h0;
  logic        want_last     = 1'b0;
  int          want_tag      = 0;
  int          offered_tag   = 0;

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

    // -------------------------------------------------------------------------
    // Case records
    // -------------------------------------------------------------------------

    static task read_cases(input string path);
      foreach (case_words[k])
        case_words[k] = 32'h0;
      $readmemh(path, case_words);
      if (case_words[0][31:16] !== CASE_MAGIC || case_words[0][15:0] == 16'h0 ||
          int'(case_words[0][15:0]) > MAX_RECORDS) begin
        fail($sformatf("%s holds no case records", path));
        finish_run();
      end
      case_records = int'(case_words[0][15:0]);
    endtask

    static function int record_base(int record);
      return 1 + record * RECORD_WORDS;
    endfunction

    static function int record_n(int record);
      return int'(case_words[record_base(record)][4:0]);
    endfunction

    static function int record_m(int record);
      return int'(case_words[record_base(record)][11:8]);
    endfunction

    static function logic [4:0] record_loads(int record);
      return case_words[record_base(record)][20:16];
    endfunction

    static function bit record_pivot(int record);
      return case_words[record_base(record)][24];
    endfunction

    static function bit record_nonfinite(int record);
      return case_words[record_base(record)][25];
    endfunction

    static function logic [31:0] element(int record, int matrix, int row, int col);
      int base;

      base = record_base(record);
      case (matrix)
        0:       return case_words[base + OFF_F + 24 * row + col];
        1:       return case_words[base + OFF_Q + 24 * row + col];
        2:       return case_words[base + OFF_H + 24 * row + col];
        3:       return case_words[base + OFF_R + 8 * row + col];
        4:       return case_words[base + OFF_P_IN + 24 * row + col];
        default: return case_words[base + OFF_P_OUT + 24 * row + col];
      endcase
    endfunction

    static function void record_tile(int record, int matrix, int i, int j, output tile_t words);
      for (int k = 0; k < 16; k++)
        words[k] = element(record, matrix, 4 * i + k / 4, 4 * j + k % 4);
    endfunction

    static function bit tile_used(int matrix, int i, int j, int state_tiles, int measurement_tiles);
      case (matrix)
        MAT_F:   return i < state_tiles && j < state_tiles;
        MAT_H:   return i < measurement_tiles && j < state_tiles;
        MAT_R:   return i <= j && j < measurement_tiles;
        default: return i <= j && j < state_tiles;
      endcase
    endfunction

    static task expect_records(input string pattern);
      string seen;

      seen = "";
      for (int record = 0; record < case_records; record++)
        seen = {seen, record_pivot(record) ? "F" : "N"};
      if (seen != pattern) begin
        fail($sformatf("case records %s, expected %s (F for a pivot error)", seen, pattern));
        finish_run();
      end
    endtask

    // -------------------------------------------------------------------------
    // Input stream
    // -------------------------------------------------------------------------

    static function logic [31:0] tile_header(logic [3:0] packet_class, int matrix, int i, int j);
      return {packet_class, 1'b0, 3'(matrix), 13'h0, 3'(i), 5'h0, 3'(j)};
    endfunction

    // The requests are written in a function of their own, because a
    // write of want_valid in send_word ahead of its wait never reached the
    // driver when built with Verilator.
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

    static task wait_until(input longint target);
      while (cycle < target)
        @(posedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    static task clear_errors(input logic [5:0] flags);
      send_word({REG_WRITE, 28'h0}, 1'b0);
      send_word({26'h0, flags}, 1'b1);
      exp_flags &= ~flags;
    endtask

    static task irq_clear(input int number);
      send_single({IRQ_CLEAR, 20'h0, 8'(number)});
      exp_handled = number & 255;
    endtask

    static task lane_config(input int index, input logic [31:0] data);
      send_word({LANE_CONFIG, 25'h0, 3'(index)}, 1'b0);
      send_word(data, 1'b1);
      if (index == 0)
        check_enabled = data[0];
    endtask

    static task load_tile(input int matrix, input int i, input int j, input tile_t words);
      send_word(tile_header(TILE_LOAD, matrix, i, j), 1'b0);
      for (int k = 0; k < 16; k++)
        send_word(words[k], k == 15);
    endtask

    static task load_inputs(input int record, input logic [4:0] matrices);
      int state_tiles;
      int measurement_tiles;
      tile_t words;

      state_tiles = (record_n(record) + 3) / 4;
      measurement_tiles = (record_m(record) + 3) / 4;
      for (int matrix = 0; matrix < 5; matrix++)
        if (matrices[matrix])
          for (int i = 0; i < 6; i++)
            for (int j = 0; j < 6; j++)
              if (tile_used(matrix, i, j, state_tiles, measurement_tiles)) begin
                record_tile(record, matrix, i, j, words);
                load_tile(matrix, i, j, words);
              end
    endtask

    static task readback(input int i, input int j, output tile_t words);
      logic [31:0] request;
      logic [31:0] response [$];

      request = tile_header(READBACK, MAT_P, i, j);
      send_single(request);
      get_response(request, 17, response);
      for (int k = 0; k < 16; k++)
        words[k] = response.size() > k + 1 ? response[k + 1] : 32'hDEADBEEF;
    endtask

    static task read_status(output status_t status);
      logic [31:0] request;
      logic [31:0] response [$];

      request = {STATUS, 28'h0};
      send_single(request);
      get_response(request, 3, response);
      status = response.size() == 3
             ? {response[1][31:24], response[1][23:16], response[1][13:8], response[1][2:0], response[2][15:0]}
             : '1;
    endtask

    // Compares a status with the expected registers. Flags in ignore are
    // left out, since the documents leave them undefined there.
    static function void compare_status(input status_t status, input string what, input bit running,
                                        input logic [5:0] ignore);
      if (status.count !== 8'(exp_count) || status.handled !== 8'(exp_handled))
        fail($sformatf("%s: event count %0d and handled %0d, expected %0d and %0d",
                       what, status.count, status.handled, 8'(exp_count), 8'(exp_handled)));
      if ((status.flags & ~ignore) !== (exp_flags & ~ignore))
        fail($sformatf("%s: error flags %06b, expected %06b%s", what, status.flags, exp_flags & ~ignore,
                       ignore == NO_FLAGS ? "" : $sformatf(" outside %06b", ignore)));
      if (status.copy !== exp_copy)
        fail($sformatf("%s: current P copy %0d, expected %0d", what, status.copy, exp_copy));
      if (status.running !== running)
        fail($sformatf("%s: running bit %0d, expected %0d", what, status.running, running));
      if (status.irq !== (status.count != status.handled))
        fail($sformatf("%s: irq bit %0d with event count %0d and handled %0d",
                       what, status.irq, status.count, status.handled));
    endfunction

    static task check_status(input string what, input logic [5:0] ignore);
      status_t status;

      read_status(status);
      compare_status(status, what, 1'b0, ignore);
      if (irq !== status.irq)
        fail($sformatf("%s: irq pin %0d, status irq bit %0d", what, irq, status.irq));
    endtask

    static task clear_irq();
      irq_clear(exp_count);
      check_status("irq clear", NO_FLAGS);
    endtask

    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------

    static task start_step(input int record, output longint accept_edge);
      send_single({STEP_START, 15'h0, 5'(record_n(record)), 4'h0, 4'(record_m(record))});
      accept_edge = s_last_edge;
    endtask

    // Waits for an irq rise after the given edge
    static task wait_irq(input longint after, output longint rise);
      while (irq_rise_edge <= after) begin
        @(posedge clk);
        if (cycle - after > longint'(STEP_WAIT)) begin
          fail("the step did not end");
          break;
        end
      end
      rise = irq_rise_edge;
    endtask

    // Counts a step's end event in the expected registers
    static function void count_end(input int record);
      exp_count++;
      if (record_pivot(record))
        exp_flags |= FLAG_PIVOT;
      else
        exp_copy = ~exp_copy;
      if (record_nonfinite(record) && check_enabled && !record_pivot(record))
        exp_flags |= FLAG_NONFINITE;
    endfunction

    // Compares a status read after a step's end, cycle word included
    static function void compare_end(input int record, input status_t status, input int cycles,
                                     input bit next_running, input string what, input logic [5:0] ignore);
      count_end(record);
      compare_status(status, what, next_running, ignore);
      if (status.cycles !== 16'(cycles))
        fail($sformatf("%s: cycle word %0d, measured %0d from STEP_START to irq", what, status.cycles, cycles));
    endfunction

    static task step_ended(input int record, input int cycles, input logic [5:0] ignore, output status_t status);
      read_status(status);
      compare_end(record, status, cycles, 1'b0, "step end", ignore);
    endtask

    static task run_step(input int record, input logic [5:0] ignore, output int cycles, output status_t status);
      longint accept_edge;
      longint rise;

      start_step(record, accept_edge);
      wait_irq(accept_edge, rise);
      cycles = int'(rise - accept_edge);
      step_ended(record, cycles, ignore, status);
    endtask

    // Reads back every tile of the current P that the step wrote
    static task check_p(input int record);
      int state_tiles;
      tile_t got;
      tile_t want;

      state_tiles = (record_n(record) + 3) / 4;
      for (int i = 0; i < state_tiles; i++)
        for (int j = i; j < state_tiles; j++) begin
          readback(i, j, got);
          record_tile(record, MAT_P_OUT, i, j, want);
          for (int k = 0; k < 16; k++)
            if (got[k] !== want[k]) begin
              fail($sformatf("P tile (%0d,%0d) element (%0d,%0d) is %08h, model %08h",
                             i, j, k / 4, k % 4, got[k], want[k]));
              break;
            end
        end
    endtask

    // First packet after the power-on reset
    static task host_start();
      phase = "after reset";
      send_single({NOP, 28'h0});
      @(posedge clk);
      if (irq !== 1'b0)
        fail("irq is not low after reset");
      check_status("after reset", NO_FLAGS);
    endtask

    // -------------------------------------------------------------------------
    // STEP_START in every cycle around the failing step's irq
    // -------------------------------------------------------------------------

    // Record 0 fails at a pivot and record 1 follows it. The failing step's
    // irq is measured first, and each trial then offers record 1's
    // STEP_START for the edge at an offset from that irq.
    //
    // A STEP_START takes effect two cycles after its acceptance and not while
    // a step runs. The failing step runs through its step-end event, and irq
    // is high from the cycle after it, in which a held STEP_START is carried
    // out. The held step therefore ends one step length, less the two
    // cycles, after the failing step's irq, unless its own two cycles end
    // later, which happens only for a header taken in the event's cycle.
    static task test_irq_offsets();
      longint accept_edge;
      longint other_edge;
      longint target;
      longint failing_irq;
      longint next_irq;
      longint held_irq;
      longint own_irq;
      longint want_irq;
      int failing_alone;
      int next_alone;
      int failing_cycles;
      int held;
      int unheld;
      int later_start;
      string side;
      status_t status;

      read_cases("tests/cases/pivot_drain.hex");
      expect_records("FN");
      host_start();

      phase = "failing step alone";
      load_inputs(0, 5'h1F);
      clear_irq();
      run_step(0, NO_FLAGS, failing_alone, status);
      clear_errors(FLAG_PIVOT);
      clear_irq();

      phase = "next step alone";
      run_step(1, NO_FLAGS, next_alone, status);
      check_p(1);
      $display("failing step alone: irq %0d cycles after its STEP_START", failing_alone);
      $display("next step alone: irq %0d cycles after its STEP_START", next_alone);

      held = 0;
      unheld = 0;
      later_start = 0;
      for (int offset = -OFFSET_SPAN; offset <= OFFSET_SPAN; offset++) begin
        phase = $sformatf("STEP_START at offset %0d from the failing step's irq", offset);
        clear_errors(FLAG_PIVOT);
        load_inputs(0, 5'h10);
        clear_irq();

        start_step(0, accept_edge);
        target = accept_edge + longint'(failing_alone + offset);
        wait_until(target - 1);
        start_step(1, other_edge);
        if (other_edge != target)
          fail($sformatf("STEP_START offered for edge %0d was taken at edge %0d", target, other_edge));

        // held behind a held STEP_START, so it finds the next step running
        read_status(status);
        wait_irq(accept_edge, failing_irq);
        failing_cycles = int'(failing_irq - accept_edge);
        if (failing_cycles != failing_alone)
          fail($sformatf("the failing step's irq came %0d cycles after its STEP_START, and %0d with nothing behind it",
                         failing_cycles, failing_alone));
        compare_end(0, status, failing_cycles, 1'b1, "STATUS behind the next STEP_START", NO_FLAGS);

        irq_clear(exp_count);
        wait_irq(failing_irq, next_irq);
        step_ended(1, int'(next_irq - other_edge), NO_FLAGS, status);
        check_p(1);

        // end of the next step
        held_irq = failing_irq + longint'(next_alone - 2);
        own_irq = other_edge + longint'(next_alone);
        want_irq = own_irq > held_irq ? own_irq : held_irq;
        if (other_edge < failing_irq)
          held++;
        else
          unheld++;
        if (other_edge < failing_irq && own_irq > held_irq)
          later_start++;
        if (next_irq != want_irq)
          fail($sformatf("the next step's irq came %0d cycles after the failing step's irq, expected %0d",
                         next_irq - failing_irq, want_irq - failing_irq));
        side = other_edge < failing_irq ? "held" : "not held";
        $display("offset %3d: STEP_START taken at edge %0d of the failing step, %s; next step's irq %0d cycles after the failing step's irq, %0d after its STEP_START",
                 other_edge - failing_irq, other_edge - accept_edge, side,
                 next_irq - failing_irq, next_irq - other_edge);
      end

      $display("irq offsets: %0d STEP_START headers taken before the failing step's irq, %0d from it on, %0d held past the cycle after the event by their own two cycles",
               held, unheld, later_start);
      if (held != OFFSET_SPAN || unheld != OFFSET_SPAN + 1)
        fail("the STEP_START offsets did not cover every cycle around the failing step's irq");
    endtask

    // -------------------------------------------------------------------------
    // NONFINITE after a pivot error with CHECK on
    // -------------------------------------------------------------------------

    // Records 0 and 2 leave a large S inverse, and the failing records 1 and
    // 3 read it in their drains, where K overflows. NONFINITE is undefined
    // from the error until the host clears it, also in the report of a step
    // started behind the failing one, so it is only compared after a clear.
    static task test_drain_check();
      longint accept_edge;
      longint other_edge;
      longint failing_irq;
      longint next_irq;
      longint first_set;
      int cycles;
      int polls;
      int set_polls;
      logic [4:0] held_loads;
      status_t status;

      read_cases("tests/cases/pivot_check/drain_check.hex");
      expect_records("NFNFNN");
      held_loads = record_loads(3) | record_loads(4);
      if (held_loads[4])
        fail("records 3 and 4 may not load P, since a load of P waits for the step's end");
      host_start();
      lane_config(0, 32'h1);

      phase = "step that leaves a large S inverse";
      load_inputs(0, 5'h1F);
      clear_irq();
      run_step(0, NO_FLAGS, cycles, status);
      check_p(0);

      // STATUS polled through the failing step
      // Before the error the flags are defined too, but the error's cycle
      // is not seen at the ports, so NONFINITE is left out from STEP_START.
      phase = "failing step, STATUS polled to its end";
      load_inputs(1, record_loads(1));
      clear_irq();
      start_step(1, accept_edge);
      polls = 0;
      set_polls = 0;
      first_set = -1;
      forever begin
        wait_until(s_last_edge + POLL_SPACING);
        read_status(status);
        polls++;
        if (status.running !== 1'b1)
          break;
        compare_status(status, "STATUS with the failing step running", 1'b1, FLAG_NONFINITE);
        if (status.cycles !== 16'(cycles))
          fail($sformatf("STATUS with the failing step running: cycle word %0d, %0d from the step before",
                         status.cycles, cycles));
        if (status.flags[1] === 1'b1) begin
          set_polls++;
          if (first_set < 0)
            first_set = s_last_edge - accept_edge;
        end
        if (cycle - accept_edge > longint'(STEP_WAIT)) begin
          fail("the running bit did not fall");
          break;
        end
      end
      wait_irq(accept_edge, failing_irq);
      cycles = int'(failing_irq - accept_edge);
      compare_end(1, status, cycles, 1'b0, "first STATUS after the failing step's end", FLAG_NONFINITE);
      $display("failing step: irq %0d cycles after STEP_START, %0d STATUS reads with the step running, NONFINITE read 1 in %0d, first %0d cycles after STEP_START, and %b at the end",
               cycles, polls - 1, set_polls, first_set, status.flags[1]);

      phase = "clear after the failing step's end";
      clear_errors(FLAG_PIVOT | FLAG_NONFINITE);
      check_status("after the clear", NO_FLAGS);
      clear_irq();

      phase = "step after the clear";
      load_inputs(2, record_loads(2));
      run_step(2, NO_FLAGS, cycles, status);
      check_p(2);
      $display("step after the clear: NONFINITE %b at its end", status.flags[1]);

      // STEP_START behind the failing one, with no clear between them
      phase = "failing step with a STEP_START behind it";
      clear_irq();
      load_inputs(3, record_loads(3));
      start_step(3, accept_edge);
      load_inputs(4, record_loads(4));
      start_step(4, other_edge);
      read_status(status);
      wait_irq(accept_edge, failing_irq);
      if (other_edge >= failing_irq)
        fail("the next STEP_START was not taken before the failing step's irq");
      compare_end(3, status, int'(failing_irq - accept_edge), 1'b1, "STATUS behind the next STEP_START",
                  FLAG_NONFINITE);
      $display("failing step: irq %0d cycles after STEP_START, next STEP_START taken %0d cycles before it, NONFINITE %b behind it",
               failing_irq - accept_edge, failing_irq - other_edge, status.flags[1]);

      phase = "step held behind the failing one";
      irq_clear(exp_count);
      wait_irq(failing_irq, next_irq);
      step_ended(4, int'(next_irq - other_edge), FLAG_NONFINITE, status);
      check_p(4);
      $display("held step: irq %0d cycles after the failing step's irq, PIVOT %b and NONFINITE %b in its report",
               next_irq - failing_irq, status.flags[0], status.flags[1]);

      phase = "clear after the held step";
      clear_errors(FLAG_PIVOT | FLAG_NONFINITE);
      check_status("after the clear", NO_FLAGS);
      clear_irq();

      phase = "step after the second clear";
      run_step(5, NO_FLAGS, cycles, status);
      check_p(5);
      $display("step after the second clear: NONFINITE %b at its end", status.flags[1]);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Stream monitor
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
      if (irq === 1'b1 && irq_seen !== 1'b1)
        irq_rise_edge = cycle;
      irq_seen = irq;
    end
  end

  // ---------------------------------------------------------------------------
  // Input stream driver
  // ---------------------------------------------------------------------------

  // Only this process writes the stream inputs, since the simulator does not
  // re-evaluate the design after a write from a class method.
  initial forever begin
    @(posedge clk);
    #(0.2 * period_ns);
    s_axis_tvalid = want_valid;
    s_axis_tdata = want_valid ? want_data : 32'h0;
    s_axis_tlast = want_valid ? want_last : 1'b0;
    offered_tag = want_tag;
  end

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "irq_offsets";

    // power-on reset of the minimum length
    repeat (RESET_EDGES)
      @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;

    case (test_name)
      "irq_offsets": bench::test_irq_offsets();
      "drain_check": bench::test_drain_check();
      default:       bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  initial begin
    longint limit;

    limit = 150000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    bench::fail($sformatf("watchdog: no verdict after %0d edges", limit));
    bench::finish_run();
  end

  always @(posedge clk)
    if (errors >= ERROR_LIMIT)
      bench::finish_run();

endmodule
