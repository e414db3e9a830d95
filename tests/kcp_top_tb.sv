// -----------------------------------------------------------------------------
// kcp_top_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kcp_top_tb;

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
  localparam int MAT_Q     = 1;
  localparam int MAT_H     = 2;
  localparam int MAT_R     = 3;
  localparam int MAT_P     = 4;
  localparam int MAT_P_OUT = 5;

  // error flags
  localparam logic [5:0] FLAG_PIVOT     = 6'h01;
  localparam logic [5:0] FLAG_NONFINITE = 6'h02;
  localparam logic [5:0] FLAG_CLASS     = 6'h04;
  localparam logic [5:0] FLAG_FIELD     = 6'h08;
  localparam logic [5:0] FLAG_SHORT     = 6'h10;
  localparam logic [5:0] FLAG_LONG      = 6'h20;

  // case records, as written by tests/gen_cases.py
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
  localparam logic [15:0] FLOOR_MAGIC = 16'h464C;
  localparam logic [31:0] FLOOR_RESET = 32'hFF800000;
  localparam logic [31:0] DECOY_FLOOR = 32'h7F7FFFFF;
  localparam logic [15:0] CYCLE_MAGIC = 16'h4359;

  // limits in clock cycles
  localparam int RESET_EDGES   = 8;
  localparam int STEP_WAIT     = 20000;
  localparam int RESPONSE_WAIT = 20000;
  localparam int ERROR_LIMIT   = 12;
  localparam string PIVOT_END_TESTS [4] = '{"pivots", "pivot_drain", "pivot_reset", "pivot_wait"};

  // STEP_START offsets behind a pivot error, from the model's error cycle
  localparam int DRAIN_OFFSETS = 14;
  localparam int DRAIN_SPACING = 16;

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
  logic        rst_n         = 1'b1;
  logic [31:0] s_axis_tdata  = 32'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  wire         irq;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = 16'h0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Edge number. It advances with a nonblocking write, so every process
  // woken by an edge reads the same number for it.
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    scan_in <= 16'($urandom);
  end

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  string       test_name     = "";
  string       phase         = "start";
  int          errors        = 0;
  bit          checks_on     = 1'b0;
  bit          trace         = 1'b0;

  // what the registers should hold
  int          exp_count     = 0;
  int          exp_handled   = 0;
  logic [5:0]  exp_flags     = 6'h0;
  logic        exp_copy      = 1'b0;
  bit          check_enabled = 1'b0;

  // stimulus options
  int          gap_percent   = 0;
  int          gap_longest   = 4;
  int          stall_percent = 0;
  int          stall_longest = 8;
  bit          stall_hold    = 1'b0;
  bit          junk_headers  = 1'b0;

  // case data
  string       case_folder   = "tests/cases";
  logic [31:0] case_words [CASE_WORDS];
  int          case_records  = 0;

  // FLOOR of each case record, and the word last written
  logic [31:0] floor_values [1 + MAX_RECORDS];
  logic [31:0] floor_word    = FLOOR_RESET;

  // cycle model figures of each case record
  logic [31:0] cycle_values [1 + MAX_RECORDS];

  // stream monitor
  int          since_release      = 0;
  int          reset_edges        = 0;
  longint      s_words            = 0;
  longint      s_last_edge        = 0;
  bit          s_held             = 1'b0;
  logic [32:0] s_held_beat        = 33'h0;
  bit          m_held             = 1'b0;
  logic [32:0] m_held_beat        = 33'h0;
  bit          response_held      = 1'b0;
  logic        irq_seen           = 1'b0;
  longint      irq_rise_edge      = -1;
  logic [32:0] rx_partial [$];
  logic [32:0] rx_done [$];
  longint      rx_done_edge [$];
  longint      rx_done_start [$];
  longint      rx_partial_start   = 0;
  int          rx_packets         = 0;
  longint      rx_first_edge      = 0;
  longint      rx_last_edge       = 0;
  int          stall_left         = 0;
  longint      first_payload_edge = -1;

  // requests of the host procedures, put on the pins by the drivers below
  logic        want_valid         = 1'b0;
  logic [31:0] want_data          = 32'h0;
  logic        want_last          = 1'b0;
  int          want_tag           = 0;
  int          offered_tag        = 0;
  int          reset_kind         = 0;
  longint      reset_words        = 0;
  int          reset_wait         = 0;
  real         reset_fraction     = 0.5;

  // ---------------------------------------------------------------------------
  // Host procedures
  // ---------------------------------------------------------------------------

  // Procedures are static methods of one class, so the simulator compiles
  // each once instead of expanding it at every call.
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
      end
      $finish;
    endtask

    // -------------------------------------------------------------------------
    // Case records
    // -------------------------------------------------------------------------

    static task read_cases(input string name);
      string path;

      path = {case_folder, "/", name, ".hex"};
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
        MAT_F:   return case_words[base + OFF_F + 24 * row + col];
        MAT_Q:   return case_words[base + OFF_Q + 24 * row + col];
        MAT_H:   return case_words[base + OFF_H + 24 * row + col];
        MAT_R:   return case_words[base + OFF_R + 8 * row + col];
        MAT_P:   return case_words[base + OFF_P_IN + 24 * row + col];
        default: return case_words[base + OFF_P_OUT + 24 * row + col];
      endcase
    endfunction

    static function void record_tile(int record, int matrix, int i, int j, output tile_t words);
      for (int k = 0; k < 16; k++)
        words[k] = element(record, matrix, 4 * i + k / 4, 4 * j + k % 4);
    endfunction

    // Tiles that a step of N state and M measurement tile rows uses
    static function bit tile_used(int matrix, int i, int j, int state_tiles, int measurement_tiles);
      case (matrix)
        MAT_F:   return i < state_tiles && j < state_tiles;
        MAT_H:   return i < measurement_tiles && j < state_tiles;
        MAT_R:   return i <= j && j < measurement_tiles;
        default: return i <= j && j < state_tiles;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Headers
    // -------------------------------------------------------------------------

    static function logic [27:0] unlisted_bits(logic [3:0] packet_class);
      case (packet_class)
        REG_WRITE, IRQ_CLEAR:  return 28'hFFFFF00;
        TILE_LOAD, READBACK:   return 28'h8FFF8F8;
        STEP_START:            return 28'hFFFE0F0;
        LANE_CONFIG:           return 28'hFFFFFF8;
        default:               return 28'hFFFFFFF;
      endcase
    endfunction

    // Unlisted bits are set at random when junk_headers is on; they must
    // change nothing, and a response repeats them.
    static function logic [31:0] header(logic [3:0] packet_class, logic [27:0] fields);
      logic [27:0] junk;

      junk = junk_headers ? 28'($urandom) & unlisted_bits(packet_class) : 28'h0;
      return {packet_class, fields | junk};
    endfunction

    static function logic [31:0] tile_header(logic [3:0] packet_class, int matrix, int i, int j);
      return header(packet_class, {1'b0, 3'(matrix), 13'h0, 3'(i), 5'h0, 3'(j)});
    endfunction

    static function logic [31:0] step_header(int n, int m);
      return header(STEP_START, {15'h0, 5'(n), 4'h0, 4'(m)});
    endfunction

    // -------------------------------------------------------------------------
    // Input stream driver
    // -------------------------------------------------------------------------

    // Offers one word and returns at the edge that takes it. Before a word,
    // tvalid may drop for a random gap.
    static task send_word(input logic [31:0] data, input bit last);
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        want_valid = 1'b0;
        repeat ($urandom_range(gap_longest, 1))
          @(posedge clk);
      end

      want_tag++;
      want_data = data;
      want_last = last;
      want_valid = 1'b1;
      forever begin
        @(posedge clk);
        if (rst_n && s_axis_tvalid && offered_tag == want_tag && s_axis_tready === 1'b1)
          break;
      end
      s_last_edge = cycle;
      want_valid = 1'b0;
    endtask

    static task send_packet(input logic [31:0] words [$]);
      foreach (words[k])
        send_word(words[k], k == words.size() - 1);
    endtask

    static task send_single(input logic [31:0] word);
      send_word(word, 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Responses
    // -------------------------------------------------------------------------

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
      rx_last_edge = rx_done_edge.pop_front();
      rx_first_edge = rx_done_start.pop_front();
      do begin
        beat = rx_done.pop_front();
        words.push_back(beat[31:0]);
      end while (!beat[32]);

      if (words[0] !== request)
        fail($sformatf("response header %08h, expected %08h", words[0], request));
      else if (words.size() != length)
        fail($sformatf("response to %08h has %0d words, expected %0d", request, words.size(), length));
    endtask

    static task expect_no_response(input int edges);
      repeat (edges)
        @(posedge clk);
      if (rx_packets != 0 || rx_partial.size() != 0)
        fail("a response came that no request asked for");
    endtask

    // -------------------------------------------------------------------------
    // Commands
    // -------------------------------------------------------------------------

    static task nop();
      send_single(header(NOP, 28'h0));
    endtask

    static task reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] words [$];

      words = '{header(REG_WRITE, {20'h0, address}), data};
      send_packet(words);
    endtask

    static task clear_errors(input logic [5:0] flags);
      reg_write(8'h00, {26'h0, flags});
      exp_flags &= ~flags;
    endtask

    static task irq_clear(input int number);
      send_single(header(IRQ_CLEAR, {20'h0, 8'(number)}));
      exp_handled = number & 255;
    endtask

    static task lane_config(input int index, input logic [31:0] data);
      logic [31:0] words [$];

      words = '{header(LANE_CONFIG, {25'h0, 3'(index)}), data};
      send_packet(words);
      if (index == 0)
        check_enabled = data[0];
    endtask

    static task load_tile(input int matrix, input int i, input int j, input tile_t words);
      send_word(tile_header(TILE_LOAD, matrix, i, j), 1'b0);
      for (int k = 0; k < 16; k++) begin
        send_word(words[k], k == 15);
        if (first_payload_edge < 0)
          first_payload_edge = s_last_edge;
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

      request = header(STATUS, 28'h0);
      send_single(request);
      get_response(request, 3, response);
      status = response.size() == 3
             ? {response[1][31:24], response[1][23:16], response[1][13:8], response[1][2:0], response[2][15:0]}
             : '1;
      if (status.irq !== (status.count != status.handled))
        fail($sformatf("status irq bit %0d with event count %0d and handled %0d",
                       status.irq, status.count, status.handled));
    endtask

    // Compares the status with the bench's expectation. With quiet set, no
    // event can be on its way, so the irq pin must agree as well.
    static task check_status(input string what, input bit running, input bit quiet);
      status_t status;

      read_status(status);
      if (status.count !== 8'(exp_count) || status.handled !== 8'(exp_handled))
        fail($sformatf("%s: event count %0d and handled %0d, expected %0d and %0d",
                       what, status.count, status.handled, 8'(exp_count), 8'(exp_handled)));
      if (status.flags !== exp_flags)
        fail($sformatf("%s: error flags %06b, expected %06b", what, status.flags, exp_flags));
      if (status.copy !== exp_copy)
        fail($sformatf("%s: current P copy %0d, expected %0d", what, status.copy, exp_copy));
      if (status.running !== running)
        fail($sformatf("%s: running bit %0d, expected %0d", what, status.running, running));
      if (quiet && irq !== status.irq)
        fail($sformatf("%s: irq pin %0d, status irq bit %0d", what, irq, status.irq));
    endtask

    static task clear_irq();
      irq_clear(exp_count);
      check_status("irq clear", 1'b0, 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------

    static task expect_reset_values();
      exp_count = 0;
      exp_handled = 0;
      exp_flags = 6'h0;
      exp_copy = 1'b0;
      check_enabled = 1'b0;
    endtask

    // Hands a reset request to the reset driver and returns at the first
    // edge after it has acted
    static task request_reset(input int kind, input real fraction);
      reset_fraction = fraction;
      reset_kind = kind;
      while (reset_kind != 0)
        @(posedge clk);
    endtask

    // Asserts rst_n at a fraction of a cycle, holds it for the minimum of 8
    // edges and releases it at another fraction. Kind 1 asserts at the next
    // chance, 2 in an input beat in flight, 3 in an output beat, and 5
    // reset_wait cycles after input word reset_words is taken.
    static task reset_pulse(input int kind, input real assert_fraction, input real release_fraction);
      request_reset(kind, assert_fraction);
      stall_hold = 1'b0;
      repeat (RESET_EDGES - 1)
        @(posedge clk);
      request_reset(4, release_fraction);
      expect_reset_values();
    endtask

    static task reset_at(input real assert_fraction, input real release_fraction);
      reset_pulse(1, assert_fraction, release_fraction);
    endtask

    // First reset of a run, then the NOP that the host sends after any reset.
    // rst_n falls before the first edge, and the outputs are judged from then.
    static task power_on_reset();
      phase = "power-on reset";
      while (rst_n)
        #(0.05 * period_ns);
      checks_on = 1'b1;
      repeat (RESET_EDGES)
        @(posedge clk);
      request_reset(4, 0.4);
      expect_reset_values();
      nop();
      @(posedge clk);
      if (irq !== 1'b0)
        fail("irq is not low after reset");
      check_status("after reset", 1'b0, 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Steps
    // -------------------------------------------------------------------------

    static task load_matrix(input int record, input int matrix);
      int state_tiles;
      int measurement_tiles;
      tile_t words;

      state_tiles = (record_n(record) + 3) / 4;
      measurement_tiles = (record_m(record) + 3) / 4;
      for (int i = 0; i < 6; i++)
        for (int j = 0; j < 6; j++)
          if (tile_used(matrix, i, j, state_tiles, measurement_tiles)) begin
            record_tile(record, matrix, i, j, words);
            load_tile(matrix, i, j, words);
          end
    endtask

    static task load_inputs(input int record, input logic [4:0] matrices);
      for (int matrix = 0; matrix < 5; matrix++)
        if (matrices[matrix])
          load_matrix(record, matrix);
    endtask

    static task start_step(input int record, output longint accept_edge);
      send_single(step_header(record_n(record), record_m(record)));
      accept_edge = s_last_edge;
    endtask

    static task wait_step_end(input longint accept_edge, output int cycles);
      while (irq_rise_edge <= accept_edge) begin
        @(posedge clk);
        if (cycle - accept_edge > longint'(STEP_WAIT)) begin
          fail("the step did not end");
          cycles = 0;
          return;
        end
      end
      cycles = int'(irq_rise_edge - accept_edge);
    endtask

    // Counts the step's end event and compares the status with it
    static task step_ended(input int record, input int cycles, input bit next_running);
      status_t status;

      exp_count++;
      if (record_pivot(record))
        exp_flags |= FLAG_PIVOT;
      else
        exp_copy = ~exp_copy;
      if (record_nonfinite(record) && check_enabled && !record_pivot(record))
        exp_flags |= FLAG_NONFINITE;

      read_status(status);
      if (status.count !== 8'(exp_count) || status.handled !== 8'(exp_handled))
        fail($sformatf("step end: event count %0d and handled %0d, expected %0d and %0d",
                       status.count, status.handled, 8'(exp_count), 8'(exp_handled)));
      if (status.flags !== exp_flags)
        fail($sformatf("step end: error flags %06b, expected %06b", status.flags, exp_flags));
      if (status.copy !== exp_copy)
        fail($sformatf("step end: current P copy %0d, expected %0d", status.copy, exp_copy));
      if (status.running !== next_running)
        fail($sformatf("step end: running bit %0d, expected %0d", status.running, next_running));
      if (cycles > 0 && status.cycles !== 16'(cycles > 65535 ? 65535 : cycles))
        fail($sformatf("step end: cycle word %0d, measured %0d from STEP_START to irq", status.cycles, cycles));
    endtask

    // Reads back every tile of the current P that the step wrote
    static task check_p(input int record, input string what, input int matrix = MAT_P_OUT,
                           input int skip_i = -1, input int skip_j = -1);
      int state_tiles;
      tile_t got;
      tile_t want;

      state_tiles = (record_n(record) + 3) / 4;
      for (int i = 0; i < state_tiles; i++)
        for (int j = i; j < state_tiles; j++) begin
          if (i == skip_i && j == skip_j)
            continue;
          readback(i, j, got);
          record_tile(record, matrix, i, j, want);
          for (int k = 0; k < 16; k++)
            if (got[k] !== want[k]) begin
              fail($sformatf("%s: P tile (%0d,%0d) element (%0d,%0d) is %08h, model %08h",
                             what, i, j, k / 4, k % 4, got[k], want[k]));
              break;
            end
        end
    endtask

    static task check_tile(input int i, input int j, input tile_t want, input string what);
      tile_t got;

      readback(i, j, got);
      for (int k = 0; k < 16; k++)
        if (got[k] !== want[k]) begin
          fail($sformatf("%s: P tile (%0d,%0d) element (%0d,%0d) is %08h, expected %08h",
                         what, i, j, k / 4, k % 4, got[k], want[k]));
          break;
        end
    endtask

    // Runs the records of the case file in order. The next record's F, Q, H
    // and R are loaded while the step runs, and their first word must be taken
    // before it ends; its P waits until the result has been read back.
    static task run_chain(output int worst_cycles);
      longint accept_edge;
      int cycles;
      logic [4:0] next_loads;

      worst_cycles = 0;
      load_inputs(0, 5'h1F);
      for (int record = 0; record < case_records; record++) begin
        phase = $sformatf("record %0d, n %0d, m %0d", record, record_n(record), record_m(record));
        clear_irq();
        start_step(record, accept_edge);

        next_loads = record + 1 < case_records ? record_loads(record + 1) : 5'h0;
        first_payload_edge = -1;
        if (next_loads[3:0] != 4'h0)
          load_inputs(record + 1, {1'b0, next_loads[3:0]});

        wait_step_end(accept_edge, cycles);
        if (first_payload_edge >= irq_rise_edge)
          fail("loads of the next step's matrices were held until the step ended");
        step_ended(record, cycles, 1'b0);
        check_p(record, phase);
        if (cycles > worst_cycles)
          worst_cycles = cycles;
        $display("%s: %0d cycles", phase, cycles);

        if (record_pivot(record)) begin
          clear_errors(FLAG_PIVOT);
          check_status("pivot error cleared", 1'b0, 1'b1);
        end
        if (next_loads[4])
          load_inputs(record + 1, 5'h10);
      end
    endtask

    // -------------------------------------------------------------------------
    // Tests
    // -------------------------------------------------------------------------

    // Runs of whole steps against the model
    static task test_workload();
      int worst;

      read_cases("workload");
      power_on_reset();
      run_chain(worst);
      $display("FIGURE step_cycles %0d", worst);
    endtask

    static task test_measurements();
      int worst;

      read_cases("measurements");
      power_on_reset();
      run_chain(worst);
    endtask

    static task test_small();
      int worst;

      read_cases("small");
      power_on_reset();
      run_chain(worst);
    endtask

    static task test_pivots();
      int worst;

      read_cases("pivots");
      power_on_reset();
      run_chain(worst);
    endtask

    // Registers start random; the run is given +verilator+rand+reset+2
    static task test_random_reset();
      int worst;

      read_cases("random_reset");
      power_on_reset();
      run_chain(worst);
    endtask

    // -------------------------------------------------------------------------
    // Requests that meet a running step
    // -------------------------------------------------------------------------

    static task test_meetings();
      longint accept_edge;
      longint other_edge;
      longint load_end;
      longint status_edge;
      longint payload_edge;
      int cycles;
      int running_record;
      int waiting_record;
      longint waits [2];
      status_t status;
      tile_t words;
      tile_t pattern;
      logic [31:0] request;
      logic [31:0] response [$];

      read_cases("meetings");
      power_on_reset();

      // step A: the next F, Q, H and R load at once, F tile (0,0) twice
      phase = "step A";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      for (int k = 0; k < 16; k++)
        pattern[k] = 32'h7F800000 | k;
      load_tile(MAT_F, 0, 0, pattern);
      load_inputs(1, 5'h0F);
      load_end = s_last_edge;

      // REG_WRITE, STATUS, IRQ_CLEAR and NOP do not wait
      read_status(status);
      status_edge = rx_last_edge;
      if (status.running !== 1'b1)
        fail("STATUS during step A does not show it running; the step is too short for this test");
      if (status.copy !== exp_copy || status.count !== 8'(exp_count))
        fail("STATUS during step A: wrong copy or event count");
      nop();
      clear_errors(6'h3F);
      irq_clear(exp_count);
      read_status(status);
      if (rx_last_edge > status_edge)
        status_edge = rx_last_edge;

      // READBACK waits for the end and reads the new P
      request = tile_header(READBACK, MAT_P, 0, 0);
      send_single(request);
      get_response(request, 17, response);
      wait_step_end(accept_edge, cycles);
      if (load_end >= irq_rise_edge)
        fail("loads of the next matrices waited for the running step");
      if (status_edge >= irq_rise_edge)
        fail("STATUS during a step was answered only after the step");
      if (rx_first_edge < irq_rise_edge)
        fail("READBACK during a step was answered before the step ended");
      record_tile(0, MAT_P_OUT, 0, 0, words);
      for (int k = 0; k < 16; k++)
        if (response.size() == 17 && response[k + 1] !== words[k]) begin
          fail($sformatf("READBACK during step A: element %0d is %08h, model %08h", k, response[k + 1], words[k]));
          break;
        end
      step_ended(0, cycles, 1'b0);
      check_p(0, phase);

      // step B: uses the matrices loaded during A; a P load waits for its end
      phase = "step B";
      clear_irq();
      start_step(1, accept_edge);
      for (int k = 0; k < 16; k++)
        pattern[k] = 32'h40000000 + (k << 16);
      send_word(tile_header(TILE_LOAD, MAT_P, 0, 0), 1'b0);
      for (int k = 0; k < 16; k++) begin
        send_word(pattern[k], k == 15);
        if (k == 0)
          payload_edge = s_last_edge;
      end
      wait_step_end(accept_edge, cycles);
      if (payload_edge < irq_rise_edge)
        fail("TILE_LOAD of P was taken while the step ran");
      step_ended(1, cycles, 1'b0);
      check_tile(0, 0, pattern, "P tile loaded during step B");
      check_p(1, phase, MAT_P_OUT, 0, 0);

      // steps C and D: a STEP_START waits for the running step
      phase = "steps C and D";
      load_inputs(2, 5'h1F);
      clear_irq();
      start_step(2, accept_edge);
      load_inputs(3, record_loads(3) & 5'h0F);
      start_step(3, other_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(2, cycles, 1'b1);
      irq_clear(exp_count);
      check_status("step D running", 1'b1, 1'b0);
      wait_step_end(cycle, cycles);
      cycles = int'(irq_rise_edge - other_edge);
      step_ended(3, cycles, 1'b0);
      check_p(3, phase);

      // step E: LANE_CONFIG waits, so E runs without the check
      phase = "LANE_CONFIG during a step";
      load_inputs(4, 5'h1F);
      clear_irq();
      start_step(4, accept_edge);
      send_word(header(LANE_CONFIG, 28'h0), 1'b0);
      send_word(32'h1, 1'b1);
      payload_edge = s_last_edge;
      wait_step_end(accept_edge, cycles);
      if (payload_edge < irq_rise_edge)
        fail("LANE_CONFIG was taken while the step ran");
      step_ended(4, cycles, 1'b0);
      check_enabled = 1'b1;
      check_p(4, phase);

      phase = "step after LANE_CONFIG";
      load_inputs(5, record_loads(5));
      clear_irq();
      start_step(5, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(5, cycles, 1'b0);
      check_p(5, phase);

      // waiting STEP_START headers one cycle apart
      // The cycle word of a step counts its wait too. The two headers arrive
      // one cycle apart against equal running steps, so one of them waits an
      // odd number of cycles and the other an even number.
      for (int trial = 0; trial < 2; trial++) begin
        running_record = 6 + 2 * trial;
        waiting_record = running_record + 1;
        phase = $sformatf("STEP_START waiting, offset %0d", trial);
        load_inputs(running_record, record_loads(running_record));
        clear_irq();
        start_step(running_record, accept_edge);
        load_inputs(waiting_record, record_loads(waiting_record) & 5'h0F);
        while (cycle < accept_edge + 400 + trial)
          @(posedge clk);
        start_step(waiting_record, other_edge);
        wait_step_end(accept_edge, cycles);
        waits[trial] = irq_rise_edge - other_edge;
        step_ended(running_record, cycles, 1'b1);
        irq_clear(exp_count);
        check_status("waiting step running", 1'b1, 1'b0);
        wait_step_end(cycle, cycles);
        cycles = int'(irq_rise_edge - other_edge);
        step_ended(waiting_record, cycles, 1'b0);
        check_p(waiting_record, phase);
      end
      if ((waits[0] - waits[1]) % 2 == 0)
        fail($sformatf("the waiting STEP_START headers waited %0d and %0d cycles, of one parity",
                       waits[0], waits[1]));
    endtask

    // -------------------------------------------------------------------------
    // Lane configuration
    // -------------------------------------------------------------------------

    static task config_step(input int record, input logic [4:0] loads, input string what);
      longint accept_edge;
      int cycles;

      phase = what;
      load_inputs(record, loads);
      clear_irq();
      start_step(record, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(record, cycles, 1'b0);
      check_p(record, what);
    endtask

    static task test_config();
      logic [31:0] words [$];

      read_cases("config");
      power_on_reset();

      config_step(0, 5'h1F, "infinite result, check off after reset");
      lane_config(0, 32'h1);
      config_step(0, 5'h10, "infinite result, check on");
      clear_errors(FLAG_NONFINITE);
      check_status("NONFINITE cleared", 1'b0, 1'b1);

      // free registers change nothing; register 1 is FLOOR
      for (int index = 2; index < 8; index++)
        lane_config(index, 32'h0);
      config_step(0, 5'h10, "infinite result, free registers written");
      clear_errors(FLAG_NONFINITE);

      // a LANE_CONFIG with one word too many still takes effect
      words = '{header(LANE_CONFIG, 28'h0), 32'hFFFFFFFE, 32'h1};
      send_packet(words);
      check_enabled = 1'b0;
      exp_count++;
      exp_flags |= FLAG_LONG;
      check_status("LANE_CONFIG too long", 1'b0, 1'b1);
      clear_errors(FLAG_LONG);
      config_step(0, 5'h10, "infinite result, check off again");

      lane_config(0, 32'h1);
      config_step(1, 5'h1F, "finite result, check on");

      // reset clears the configuration
      reset_at(0.5, 0.5);
      nop();
      config_step(0, 5'h1F, "infinite result after reset");
    endtask

    // -------------------------------------------------------------------------
    // Diagonal floor
    // -------------------------------------------------------------------------

    static task read_floor_values(input string name);
      string path;

      path = {case_folder, "/", name, "_values.hex"};
      foreach (floor_values[k])
        floor_values[k] = 32'h0;
      $readmemh(path, floor_values);
      if (floor_values[0] !== {FLOOR_MAGIC, 16'(case_records)}) begin
        fail($sformatf("%s holds no floor for each record of %s.hex", path, name));
        finish_run();
      end
    endtask

    static function logic [31:0] record_floor(int record);
      return floor_values[1 + record];
    endfunction

    static task write_floor(input logic [31:0] value);
      lane_config(1, value);
      floor_word = value;
    endtask

    static task expect_floor(input int record);
      if (record_floor(record) !== floor_word)
        fail($sformatf("record %0d is for floor %08h, and %08h is in force", record, record_floor(record), floor_word));
    endtask

    // Runs one record, writing FLOOR first where the record's word differs
    static task floor_step(input int record, input string what);
      longint accept_edge;
      int cycles;

      if (record_floor(record) !== floor_word)
        write_floor(record_floor(record));
      phase = $sformatf("%s, record %0d, floor %08h", what, record, floor_word);
      load_inputs(record, record_loads(record));
      clear_irq();
      start_step(record, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(record, cycles, 1'b0);
      check_p(record, phase);
      $display("%s: %0d cycles", phase, cycles);
    endtask

    // Diagonal of P from row first on, against one word
    static task check_diagonal(input int record, input int first, input logic [31:0] want, input string what);
      tile_t got;

      for (int i = 0; i < (record_n(record) + 3) / 4; i++) begin
        readback(i, i, got);
        for (int r = 0; r < 4; r++)
          if (4 * i + r >= first && got[5 * r] !== want)
            fail($sformatf("%s: P(%0d,%0d) is %08h, expected %08h", what, 4 * i + r, 4 * i + r, got[5 * r], want));
      end
    endtask

    static task test_floor();
      logic [31:0] words [$];
      longint accept_edge;
      longint other_edge;
      longint payload_edge;
      int cycles;
      tile_t below;

      // comparison rules on a set diagonal
      read_cases("floor");
      read_floor_values("floor");
      power_on_reset();
      for (int record = 0; record < case_records; record++)
        floor_step(record, "floor rules");

      // written before, between and during steps
      read_cases("floor_steps");
      read_floor_values("floor_steps");
      floor_step(0, "floor before a step");
      floor_step(1, "floor between steps");

      phase = "floor packet during a step";
      expect_floor(2);
      load_inputs(2, record_loads(2));
      clear_irq();
      start_step(2, accept_edge);
      words = '{header(LANE_CONFIG, 28'h1), record_floor(3)};
      send_packet(words);
      payload_edge = s_last_edge;
      wait_step_end(accept_edge, cycles);
      if (payload_edge < irq_rise_edge)
        fail("the floor packet was taken while the step ran");
      step_ended(2, cycles, 1'b0);
      check_p(2, phase);
      floor_word = record_floor(3);
      floor_step(3, "step after the floor packet");

      // reset returns FLOOR to its reset value
      floor_step(4, "floor before a reset");
      reset_at(0.5, 0.5);
      nop();
      floor_word = FLOOR_RESET;
      expect_floor(5);
      floor_step(5, "step after reset");
      floor_step(6, "floor written after reset");

      // the non-finite check reads the element before the clamp
      lane_config(0, 32'h1);
      floor_step(7, "clamped infinite result, check on");
      clear_errors(FLAG_NONFINITE);
      lane_config(0, 32'h0);
      floor_step(8, "subnormal floor");

      // STEP_START with m = 0 starts no step, so the loaded tile stays
      phase = "STEP_START with m = 0";
      for (int k = 0; k < 16; k++)
        below[k] = k % 5 == 0 ? 32'hC0000000 | (k << 16) : 32'h3E000000 | (k << 16);
      below[5] = 32'hFF800000;
      load_tile(MAT_P, 0, 0, below);
      words = '{step_header(4, 0)};
      field_error(words);
      check_status(phase, 1'b0, 1'b1);
      check_tile(0, 0, below, phase);
      clear_errors(FLAG_FIELD);

      floor_step(9, "NaN floor");
      floor_step(10, "floor and a pivot error");
      clear_errors(FLAG_PIVOT);
      floor_step(11, "negative floor");

      // floor packet behind a waiting STEP_START
      // The packet waits for step 1, which starts first and keeps the old
      // floor, so the packet is taken only after both steps have ended.
      read_cases("floor_order");
      read_floor_values("floor_order");
      phase = "floor packet behind a waiting STEP_START";
      write_floor(record_floor(0));
      load_inputs(0, record_loads(0));
      clear_irq();
      start_step(0, accept_edge);
      load_inputs(1, record_loads(1) & 5'h0F);
      start_step(1, other_edge);
      expect_floor(1);
      words = '{header(LANE_CONFIG, 28'h1), record_floor(2)};
      send_packet(words);
      payload_edge = s_last_edge;
      wait_step_end(accept_edge, cycles);
      if (other_edge >= irq_rise_edge)
        fail("the second STEP_START was taken after the first step ended, so it did not wait");
      if (payload_edge < irq_rise_edge)
        fail("the floor packet was taken while the first step ran");
      exp_count++;
      exp_copy = ~exp_copy;
      step_ended(1, 0, 1'b0);
      check_p(1, phase);
      floor_word = record_floor(2);
      floor_step(2, "step after the floor packet");

      // STEP_START right behind the floor packet
      phase = "STEP_START right after a floor packet";
      load_inputs(3, record_loads(3));
      clear_irq();
      write_floor(record_floor(3));
      start_step(3, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(3, cycles, 1'b0);
      check_p(3, phase);

      // two floor packets, of which the later one counts, and a CHECK
      // packet after them that leaves FLOOR as it is
      write_floor(DECOY_FLOOR);
      write_floor(record_floor(4));
      lane_config(0, 32'h0);
      floor_step(4, "second of two floor packets, then CHECK");

      // reset after the floor header, and in each cycle from the payload's
      // acceptance to well past the write of FLOOR; the payload is lost or
      // the floor cleared, so nothing is clamped
      for (int delay = -1; delay < 8; delay++) begin
        phase = delay < 0 ? "reset between floor header and payload"
                          : $sformatf("reset %0d cycles after a floor payload", delay);
        reset_words = s_words + (delay < 0 ? 1 : 2);
        reset_wait = delay < 0 ? 0 : delay;
        fork
          write_floor(DECOY_FLOOR);
          reset_pulse(5, 0.5, 0.5);
        join
        nop();
        floor_word = FLOOR_RESET;
        expect_floor(5);
        floor_step(5, phase);
      end

      // reset while a step runs
      phase = "reset in a step with a floor";
      write_floor(DECOY_FLOOR);
      load_inputs(5, record_loads(5));
      clear_irq();
      start_step(5, accept_edge);
      check_status(phase, 1'b1, 1'b0);
      reset_at(0.5, 0.5);
      nop();
      floor_word = FLOOR_RESET;
      floor_step(5, "step after a reset in a step");

      // padding diagonal holding the floor, read by the next step
      floor_step(6, "floor on the padding diagonal");
      floor_step(7, "floor off, padding read back");
      floor_step(8, "NaN floor with sign bit 1");

      // -inf and NaN at every diagonal position but the measured rows 0 and 1
      floor_step(9, "-infinity on the diagonal");
      check_diagonal(9, 2, record_floor(9), phase);
      floor_step(10, "NaN on the diagonal");
      check_diagonal(10, 2, 32'h7FC00000, phase);
      floor_step(11, "-infinity on the diagonal, floor +0");
      check_diagonal(11, 2, record_floor(11), phase);
    endtask

    // -------------------------------------------------------------------------
    // Reset during beats and steps
    // -------------------------------------------------------------------------

    static task reset_in_beat(input bit output_stream, input real fraction, input real release_fraction);
      reset_pulse(output_stream ? 3 : 2, fraction, release_fraction);
    endtask

    static task test_reset_beat();
      real fractions [5];
      logic [31:0] words [$];
      logic [31:0] request;
      longint accept_edge;
      longint start_words;
      int cycles;

      fractions = '{0.1, 0.3, 0.5, 0.7, 0.9};
      read_cases("reset_beat");
      power_on_reset();

      // input beats of a P load; the rest of the packet would be STATUS requests
      for (int index = 0; index < 5; index++) begin
        phase = $sformatf("input beat, reset at %0.1f of the cycle", fractions[index]);
        words = '{tile_header(TILE_LOAD, MAT_P, 0, 0)};
        for (int k = 0; k < 16; k++)
          words.push_back(32'h5A5A0000 | k);
        start_words = s_words;
        fork
          send_packet(words);
          begin
            while (s_words < start_words + 2 + 3 * index)
              @(posedge clk);
            reset_in_beat(1'b0, fractions[index], fractions[4 - index]);
          end
        join
        check_status("after reset in an input beat", 1'b0, 1'b1);
      end

      // a single-word packet in flight is the first TLAST after reset
      phase = "STATUS in flight at reset";
      request = header(STATUS, 28'h0);
      fork
        send_single(request);
        reset_in_beat(1'b0, 0.6, 0.2);
      join
      expect_no_response(40);
      check_status("after reset of a one-word packet", 1'b0, 1'b1);

      // reset between packets: the first packet after it is dropped
      phase = "between packets";
      reset_at(0.45, 0.75);
      send_single(request);
      expect_no_response(40);
      check_status("after reset between packets", 1'b0, 1'b1);

      // output beats held by m_axis_tready
      for (int index = 0; index < 3; index++) begin
        phase = $sformatf("held output beat, reset at %0.1f of the cycle", fractions[2 * index]);
        stall_hold = 1'b1;
        @(posedge clk);
        send_single(tile_header(READBACK, MAT_P, 0, 0));
        while (m_axis_tvalid !== 1'b1)
          @(posedge clk);
        reset_in_beat(1'b1, fractions[2 * index], 0.5);
        nop();
        check_status("after reset in a held response", 1'b0, 1'b1);
      end

      // an output beat in flight in the middle of a readback
      phase = "output beat in flight";
      send_single(tile_header(READBACK, MAT_P, 0, 0));
      while (rx_partial.size() < 5)
        @(posedge clk);
      reset_in_beat(1'b1, 0.35, 0.65);
      nop();
      check_status("after reset in a response", 1'b0, 1'b1);

      // reset in a step, with a READBACK waiting for it
      phase = "reset during a step";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      fork
        send_single(tile_header(READBACK, MAT_P, 0, 0));
        begin
          repeat (300)
            @(posedge clk);
          reset_at(0.37, 0.6);
        end
      join
      nop();
      expect_no_response(40);
      check_status("after reset during a step", 1'b0, 1'b1);

      phase = "step after the resets";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(0, cycles, 1'b0);
      check_p(0, phase);
    endtask

    // -------------------------------------------------------------------------
    // Backpressure on both streams
    // -------------------------------------------------------------------------

    static task test_backpressure();
      int worst;
      int last;
      int state_tiles;
      logic [31:0] pending [$];
      tile_t want;

      read_cases("backpressure");
      gap_percent = 30;
      gap_longest = 5;
      stall_percent = 20;
      stall_longest = 12;
      junk_headers = 1'b1;
      power_on_reset();
      run_chain(worst);

      // requests back to back while responses are held for long periods
      phase = "request burst";
      stall_percent = 40;
      stall_longest = 40;
      last = case_records - 1;
      state_tiles = (record_n(last) + 3) / 4;
      fork
        begin
          for (int k = 0; k < 24; k++) begin
            logic [31:0] request;

            request = k % 3 == 2
                    ? header(STATUS, 28'h0)
                    : tile_header(READBACK, MAT_P, k % state_tiles, state_tiles - 1);
            pending.push_back(request);
            send_single(request);
          end
        end
        begin
          for (int k = 0; k < 24; k++) begin
            logic [31:0] request;
            logic [31:0] response [$];

            while (pending.size() == 0)
              @(posedge clk);
            request = pending.pop_front();
            if (request[31:28] == STATUS) begin
              get_response(request, 3, response);
              if (response.size() == 3 && (response[1][31:24] !== 8'(exp_count) || response[1][13:8] !== exp_flags))
                fail("STATUS in the burst: wrong event count or flags");
            end
            else begin
              get_response(request, 17, response);
              record_tile(last, MAT_P_OUT, int'(request[10:8]), int'(request[2:0]), want);
              for (int e = 0; e < 16; e++)
                if (response.size() == 17 && response[e + 1] !== want[e]) begin
                  fail($sformatf("READBACK in the burst: tile (%0d,%0d) element %0d is %08h, model %08h",
                                 request[10:8], request[2:0], e, response[e + 1], want[e]));
                  break;
                end
            end
          end
        end
      join
      stall_percent = 0;
      check_status("after the burst", 1'b0, 1'b1);
    endtask

    // -------------------------------------------------------------------------
    // Malformed packets, error register and interrupt
    // -------------------------------------------------------------------------

    static task field_error(input logic [31:0] words [$]);
      send_packet(words);
      exp_count++;
      exp_flags |= FLAG_FIELD;
    endtask

    static task test_malformed();
      tile_t first;
      tile_t second;
      tile_t want;
      logic [31:0] words [$];
      logic [31:0] request;
      logic [31:0] response [$];
      status_t status;
      longint accept_edge;
      int cycles;
      int length;
      int count;
      int bad [12][3];
      int bad_reads [6][3];
      int sizes [5][2];

      read_cases("malformed");
      power_on_reset();

      // SHORT: a cut TILE_LOAD writes the words that came
      phase = "SHORT";
      for (int k = 0; k < 16; k++) begin
        first[k] = 32'h3F800000 + (k << 12);
        second[k] = 32'hC0400000 + (k << 12);
      end
      load_tile(MAT_P, 0, 0, first);
      check_tile(0, 0, first, "P tile (0,0) as loaded");
      words = '{tile_header(TILE_LOAD, MAT_P, 0, 0)};
      for (int k = 0; k < 5; k++)
        words.push_back(second[k]);
      send_packet(words);
      exp_count++;
      exp_flags |= FLAG_SHORT;
      check_status("TILE_LOAD cut after five words", 1'b0, 1'b1);
      for (int k = 0; k < 16; k++)
        want[k] = k < 5 ? second[k] : first[k];
      check_tile(0, 0, want, "P tile (0,0) after a short load");

      load_tile(MAT_P, 0, 1, second);
      send_single(tile_header(TILE_LOAD, MAT_P, 0, 1));
      exp_count++;
      check_tile(0, 1, second, "P tile (0,1) after a load of no words");
      send_single(header(REG_WRITE, 28'h0));
      exp_count++;
      send_single(header(LANE_CONFIG, 28'h0));
      exp_count++;
      check_status("short packets", 1'b0, 1'b1);
      clear_errors(FLAG_SHORT);
      check_status("SHORT cleared", 1'b0, 1'b1);

      // LONG: the command acts, the extra words are dropped
      phase = "LONG";
      words = '{header(NOP, 28'h0), 32'h50000001, 32'h50000002};
      send_packet(words);
      exp_count++;
      exp_flags |= FLAG_LONG;
      check_status("NOP too long", 1'b0, 1'b1);
      clear_errors(FLAG_LONG);

      request = header(STATUS, 28'h0);
      send_word(request, 1'b0);
      send_word(32'h50000003, 1'b1);
      get_response(request, 3, response);
      exp_count++;
      exp_flags |= FLAG_LONG;
      check_status("STATUS too long", 1'b0, 1'b1);

      words = '{tile_header(TILE_LOAD, MAT_P, 0, 0)};
      for (int k = 0; k < 16; k++)
        words.push_back(second[k]);
      words.push_back(32'h50000004);
      words.push_back(32'h50000005);
      send_packet(words);
      exp_count++;
      check_tile(0, 0, second, "P tile (0,0) after a long load");

      words = '{header(IRQ_CLEAR, {20'h0, 8'(exp_count)}), 32'h50000006};
      send_packet(words);
      exp_handled = exp_count & 255;
      exp_count++;
      check_status("IRQ_CLEAR too long", 1'b0, 1'b1);
      if (irq !== 1'b1)
        fail("the LONG event after IRQ_CLEAR did not raise irq");

      words = '{header(REG_WRITE, 28'h0), 32'h0, 32'h50000007};
      send_packet(words);
      exp_count++;
      check_status("REG_WRITE too long", 1'b0, 1'b1);
      clear_errors(6'h3F);

      // CLASS: reserved classes are dropped to their TLAST
      phase = "CLASS";
      send_single(32'h80000000);
      exp_count++;
      exp_flags |= FLAG_CLASS;
      words = '{32'hF1234567, 32'h50000008, 32'h50000009};
      send_packet(words);
      exp_count++;
      gap_percent = 50;
      words = '{32'hA0000000, 32'h20000000, 32'h40000000, 32'h5000000A};
      send_packet(words);
      exp_count++;
      gap_percent = 0;
      check_status("reserved classes", 1'b0, 1'b1);

      // FIELD: out of range fields, after a full load that they must not touch
      phase = "FIELD";
      load_inputs(0, 5'h1F);
      bad = '{'{5, 0, 0}, '{7, 0, 0}, '{MAT_F, 6, 0}, '{MAT_F, 0, 6}, '{MAT_Q, 1, 0}, '{MAT_Q, 0, 6},
              '{MAT_H, 2, 0}, '{MAT_H, 0, 6}, '{MAT_R, 1, 0}, '{MAT_R, 0, 2}, '{MAT_P, 1, 0}, '{MAT_P, 6, 6}};
      foreach (bad[b]) begin
        words = '{tile_header(TILE_LOAD, bad[b][0], bad[b][1], bad[b][2])};
        for (int k = 0; k < 16; k++)
          words.push_back(32'h5F000000 | (b << 8) | k);
        field_error(words);
      end
      bad_reads = '{'{MAT_F, 0, 0}, '{MAT_Q, 0, 0}, '{MAT_P, 1, 0}, '{MAT_P, 0, 6}, '{MAT_P, 6, 6}, '{5, 0, 0}};
      foreach (bad_reads[b]) begin
        words = '{tile_header(READBACK, bad_reads[b][0], bad_reads[b][1], bad_reads[b][2])};
        field_error(words);
      end
      words = '{header(REG_WRITE, 28'h01), 32'h5F0000F0};
      field_error(words);
      words = '{header(REG_WRITE, 28'hFF), 32'h0000003F};
      field_error(words);
      sizes = '{'{0, 1}, '{25, 1}, '{1, 0}, '{1, 9}, '{31, 15}};
      foreach (sizes[k]) begin
        words = '{step_header(sizes[k][0], sizes[k][1])};
        field_error(words);
      end
      expect_no_response(20);
      check_status("field errors", 1'b0, 1'b1);
      check_p(0, "P after field errors", MAT_P);

      // ERROR register: a 1 clears that flag alone
      phase = "ERROR register";
      clear_errors(FLAG_FIELD);
      check_status("FIELD cleared", 1'b0, 1'b1);
      reg_write(8'h00, 32'h0);
      reg_write(8'h00, 32'hFFFFFFC0);
      check_status("ERROR written with no flag bit", 1'b0, 1'b1);
      clear_errors(6'h3F);
      check_status("all flags cleared", 1'b0, 1'b1);

      // IRQ_CLEAR: irq follows the handled number
      phase = "IRQ_CLEAR";
      irq_clear(exp_count - 1);
      check_status("handled one behind", 1'b0, 1'b1);
      irq_clear(exp_count + 5);
      check_status("handled ahead", 1'b0, 1'b1);
      clear_irq();
      read_status(status);
      count = int'(status.count);
      send_single(32'h90000000);
      exp_count++;
      exp_flags |= FLAG_CLASS;
      irq_clear(count);
      check_status("clear of an older count", 1'b0, 1'b1);
      if (irq !== 1'b1)
        fail("IRQ_CLEAR of an older count lowered irq");
      clear_irq();

      // the event count wraps, and 256 unhandled events meet the handled number
      phase = "event count wrap";
      for (int k = 0; k < 255; k++) begin
        send_single(32'h80000000 | k);
        exp_count++;
      end
      check_status("255 events", 1'b0, 1'b1);
      send_single(32'hB0000000);
      exp_count++;
      check_status("256 events", 1'b0, 1'b1);
      if (irq !== 1'b0)
        fail("irq is high with 256 events unhandled");
      send_single(32'hC0000000);
      exp_count++;
      check_status("257 events", 1'b0, 1'b1);
      clear_errors(6'h3F);

      // a full step on the matrices loaded before the field errors
      phase = "step after field errors";
      clear_irq();
      start_step(0, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(0, cycles, 1'b0);
      check_p(0, phase);

      // events in the cycle of a step end; the step is timed alone first
      phase = "events at a step end";
      load_inputs(1, 5'h1F);
      clear_irq();
      start_step(1, accept_edge);
      wait_step_end(accept_edge, length);
      step_ended(1, length, 1'b0);
      check_p(1, phase);

      phase = "reserved classes through a step end";
      load_inputs(1, 5'h10);
      clear_irq();
      start_step(1, accept_edge);
      while (cycle < accept_edge + longint'(length) - 24)
        @(posedge clk);
      while (cycle < accept_edge + longint'(length) + 16) begin
        send_single(32'hD0000000);
        exp_count++;
      end
      exp_flags |= FLAG_CLASS;
      step_ended(1, 0, 1'b0);
      check_p(1, phase);
      clear_errors(6'h3F);

      phase = "IRQ_CLEAR through a step end";
      load_inputs(1, 5'h10);
      clear_irq();
      start_step(1, accept_edge);
      while (cycle < accept_edge + longint'(length) - 24)
        @(posedge clk);
      while (cycle < accept_edge + longint'(length) + 16)
        irq_clear(exp_count);
      wait_step_end(accept_edge, cycles);
      if (cycles != length)
        fail($sformatf("the step took %0d cycles alone and %0d with IRQ_CLEAR packets", length, cycles));
      step_ended(1, cycles, 1'b0);
      if (irq !== 1'b1)
        fail("an IRQ_CLEAR at the step end hid its event");
      check_p(1, phase);
    endtask

    // -------------------------------------------------------------------------
    // Launch conditions, packets without TLAST and the cycle counters
    // -------------------------------------------------------------------------

    // Words that follow a command without TLAST. Each is a STATUS header with
    // unlisted bits set, so one that is not discarded shows as a response.
    static task send_tail(input int count);
      for (int k = 0; k < count; k++)
        send_word(32'h50A5A500 | 32'(k), k == count - 1);
    endtask

    static task check_tile_response(input logic [31:0] response [$], input int record, input string what);
      tile_t want;

      record_tile(record, MAT_P_OUT, 0, 0, want);
      for (int k = 0; k < 16; k++)
        if (response.size() == 17 && response[k + 1] !== want[k]) begin
          fail($sformatf("%s: element %0d is %08h, model %08h", what, k, response[k + 1], want[k]));
          break;
        end
    endtask

    static task test_limits();
      longint accept_edge;
      longint other_edge;
      longint clear_edge;
      int cycles;
      int last_cycles;
      logic [31:0] request;
      logic [31:0] response [$];
      status_t status;

      read_cases("limits");
      power_on_reset();

      // STEP_START in the quiet time after LANE_CONFIG
      // The step must run with the configuration just written, so the check
      // follows each write.
      phase = "STEP_START right after LANE_CONFIG, check on";
      load_inputs(0, record_loads(0));
      clear_irq();
      lane_config(0, 32'h1);
      start_step(0, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(0, cycles, 1'b0);
      check_p(0, phase);
      clear_errors(FLAG_NONFINITE);

      phase = "STEP_START right after LANE_CONFIG, check off";
      load_inputs(1, record_loads(1));
      clear_irq();
      lane_config(0, 32'h0);
      start_step(1, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(1, cycles, 1'b0);
      check_p(1, phase);

      // STEP_START right after the last load word
      // P is loaded last, and the step must read it.
      phase = "STEP_START right after a TILE_LOAD";
      clear_irq();
      load_inputs(2, record_loads(2));
      start_step(2, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(2, cycles, 1'b0);
      check_p(2, phase);

      // STEP_START without TLAST, no step running
      // Its LONG event raises irq at decode, so the step's own end is timed
      // after an IRQ_CLEAR.
      phase = "STEP_START without TLAST";
      load_inputs(3, record_loads(3));
      clear_irq();
      send_word(step_header(record_n(3), record_m(3)), 1'b0);
      accept_edge = s_last_edge;
      send_tail(2);
      exp_count++;
      exp_flags |= FLAG_LONG;
      irq_clear(exp_count);
      clear_edge = s_last_edge;
      expect_no_response(20);
      wait_step_end(clear_edge, cycles);
      cycles = int'(irq_rise_edge - accept_edge);
      step_ended(3, cycles, 1'b0);
      check_p(3, phase);
      clear_errors(FLAG_LONG);

      // READBACK without TLAST while a step runs
      // It waits for the end and reads the new P. The LONG event comes at
      // decode, so irq does not time this step.
      phase = "READBACK without TLAST during a step";
      load_inputs(4, record_loads(4));
      clear_irq();
      start_step(4, accept_edge);
      request = tile_header(READBACK, MAT_P, 0, 0);
      send_word(request, 1'b0);
      send_tail(3);
      exp_count++;
      exp_flags |= FLAG_LONG;
      get_response(request, 17, response);
      check_tile_response(response, 4, phase);
      expect_no_response(20);
      step_ended(4, 0, 1'b0);
      check_p(4, phase);

      phase = "READBACK without TLAST";
      send_word(request, 1'b0);
      send_tail(1);
      exp_count++;
      get_response(request, 17, response);
      check_tile_response(response, 4, phase);
      expect_no_response(20);
      check_status(phase, 1'b0, 1'b1);
      clear_errors(FLAG_LONG);

      // STEP_START without TLAST behind a running step
      // Its tail waits with it and is dropped after it starts, so the STATUS
      // behind the tail finds the first step ended and the second running.
      phase = "STEP_START without TLAST behind a step";
      load_inputs(5, record_loads(5));
      clear_irq();
      start_step(5, accept_edge);
      load_inputs(6, record_loads(6));
      send_word(step_header(record_n(6), record_m(6)), 1'b0);
      other_edge = s_last_edge;
      send_tail(2);
      exp_count++;
      exp_flags |= FLAG_LONG;
      step_ended(5, 0, 1'b1);
      irq_clear(exp_count);
      check_status("waiting step running", 1'b1, 1'b0);
      wait_step_end(cycle, cycles);
      cycles = int'(irq_rise_edge - other_edge);
      step_ended(6, cycles, 1'b0);
      check_p(6, phase);
      clear_errors(FLAG_LONG);
      last_cycles = cycles;

      // cycle counters after a long idle
      // The counters saturate at 65,535 while nothing starts. The cycle word
      // must keep the last step's count, and the next step must count from
      // its own STEP_START.
      phase = "long idle";
      clear_irq();
      repeat (66000)
        @(posedge clk);
      read_status(status);
      if (status.cycles !== 16'(last_cycles))
        fail($sformatf("cycle word %0d after a long idle, expected the last step's %0d", status.cycles, last_cycles));
      check_status(phase, 1'b0, 1'b1);

      phase = "step after a long idle";
      load_inputs(7, record_loads(7));
      clear_irq();
      start_step(7, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(7, cycles, 1'b0);
      check_p(7, phase);
    endtask

    // -------------------------------------------------------------------------
    // Step end after a pivot error
    // -------------------------------------------------------------------------

    static task read_cycle_values(input string name);
      string path;

      path = {case_folder, "/", name, "_cycles.hex"};
      foreach (cycle_values[k])
        cycle_values[k] = 32'h0;
      $readmemh(path, cycle_values);
      if (cycle_values[0] !== {CYCLE_MAGIC, 16'(case_records)}) begin
        fail($sformatf("%s holds no model figures for each record of %s.hex", path, name));
        finish_run();
      end
      for (int record = 0; record < case_records; record++)
        if (record_pivot(record) && (model_error(record) == 0 || model_error(record) >= model_count(record))) begin
          fail($sformatf("%s: record %0d has a pivot error and no model error cycle", path, record));
          finish_run();
        end
    endtask

    static function int model_error(int record);
      return int'(cycle_values[1 + record][15:0]);
    endfunction

    static function int model_count(int record);
      return int'(cycle_values[1 + record][31:16]);
    endfunction

    static task wait_until(input longint target);
      while (cycle < target)
        @(posedge clk);
    endtask

    // Counts the end event of a step and compares a status that was read
    // after that end
    static task compare_end(input int record, input status_t status, input int cycles,
                            input bit next_running, input string what);
      exp_count++;
      if (record_pivot(record))
        exp_flags |= FLAG_PIVOT;
      else
        exp_copy = ~exp_copy;

      if (status.count !== 8'(exp_count) || status.handled !== 8'(exp_handled))
        fail($sformatf("%s: event count %0d and handled %0d, expected %0d and %0d",
                       what, status.count, status.handled, 8'(exp_count), 8'(exp_handled)));
      if (status.flags !== exp_flags)
        fail($sformatf("%s: error flags %06b, expected %06b", what, status.flags, exp_flags));
      if (status.copy !== exp_copy)
        fail($sformatf("%s: current P copy %0d, expected %0d", what, status.copy, exp_copy));
      if (status.running !== next_running)
        fail($sformatf("%s: running bit %0d, expected %0d", what, status.running, next_running));
      if (status.cycles !== 16'(cycles))
        fail($sformatf("%s: cycle word %0d, measured %0d from STEP_START to irq", what, status.cycles, cycles));
    endtask

    // Record 0 fails at a pivot and record 1 follows it. With delay below
    // zero the second STEP_START goes right behind the first, otherwise it
    // is offered for the edge delay cycles after the model's error cycle.
    static task drain_trial(input int delay, output longint accept_edge, output longint other_edge,
                            output longint failing_irq, output int failing_cycles, output int next_cycles);
      status_t status;

      start_step(0, accept_edge);
      if (delay >= 0)
        wait_until(accept_edge + longint'(model_error(0) + delay) - 1);
      start_step(1, other_edge);

      // A held STEP_START holds this STATUS too, so it must find the
      // failing step ended and the next one running.
      read_status(status);
      wait_step_end(accept_edge, failing_cycles);
      failing_irq = irq_rise_edge;
      compare_end(0, status, failing_cycles, 1'b1, "STATUS behind the next STEP_START");

      irq_clear(exp_count);
      wait_step_end(cycle, next_cycles);
      next_cycles = int'(irq_rise_edge - other_edge);
      step_ended(1, next_cycles, 1'b0);
      check_p(1, phase);
    endtask

    static task test_pivot_drain();
      longint accept_edge;
      longint other_edge;
      longint failing_irq;
      longint next_irq;
      int failing_cycles;
      int failing_alone;
      int next_cycles;
      int next_alone;
      int held_gap;
      int delay;
      int before_irq;
      int after_irq;
      string side;

      read_cases("pivot_drain");
      read_cycle_values("pivot_drain");
      power_on_reset();

      // both steps timed alone
      phase = "pivot error, next step after its irq";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      wait_step_end(accept_edge, failing_alone);
      step_ended(0, failing_alone, 1'b0);
      clear_irq();
      start_step(1, other_edge);
      wait_step_end(other_edge, next_alone);
      step_ended(1, next_alone, 1'b0);
      check_p(1, phase);
      $display("pivot error step: model error cycle %0d, model %0d cycles, measured %0d cycles",
               model_error(0), model_count(0), failing_alone);
      $display("next step alone: model %0d cycles, measured %0d cycles", model_count(1), next_alone);

      // STEP_START right behind the failing one, then across its drain
      before_irq = 0;
      after_irq = 0;
      held_gap = -1;
      for (int trial = 0; trial <= DRAIN_OFFSETS; trial++) begin
        delay = trial == 0 ? -1 : DRAIN_SPACING * (trial - 1);
        phase = trial == 0 ? "STEP_START right behind a pivot error"
                           : $sformatf("STEP_START %0d cycles after the model's error cycle", delay);
        clear_errors(FLAG_PIVOT);
        load_inputs(0, 5'h10);
        clear_irq();
        drain_trial(delay, accept_edge, other_edge, failing_irq, failing_cycles, next_cycles);
        next_irq = other_edge + longint'(next_cycles);

        if (failing_cycles != failing_alone)
          fail($sformatf("the failing step took %0d cycles, and %0d with nothing behind it",
                         failing_cycles, failing_alone));
        if (other_edge < failing_irq) begin
          before_irq++;
          // a held step starts at the same point of every failing step's end
          if (held_gap < 0)
            held_gap = int'(next_irq - failing_irq);
          else if (next_irq - failing_irq != longint'(held_gap))
            fail($sformatf("the held step ended %0d cycles after the failing step's irq, %0d in the first trial",
                           next_irq - failing_irq, held_gap));
        end
        else begin
          after_irq++;
          if (next_cycles != next_alone)
            fail($sformatf("the next step took %0d cycles after the failing step's irq, and %0d alone",
                           next_cycles, next_alone));
        end
        side = other_edge < failing_irq ? "before" : "after";
        $display("%s: accepted at edge %0d of the failing step, %0d %s its irq; steps %0d and %0d cycles",
                 phase, other_edge - accept_edge,
                 other_edge < failing_irq ? failing_irq - other_edge : other_edge - failing_irq,
                 side, failing_cycles, next_cycles);
      end

      $display("pivot drain: %0d STEP_START headers accepted before the failing step's irq, %0d after; held step ends %0d cycles after that irq",
               before_irq, after_irq, held_gap);
      if (before_irq == 0 || after_irq == 0)
        fail("the STEP_START offsets did not span the failing step's end");
    endtask

    static task test_pivot_reset();
      longint accept_edge;
      longint release_edge;
      int failing_alone;
      int cycles;
      int delays [4];

      read_cases("pivot_reset");
      read_cycle_values("pivot_reset");
      power_on_reset();

      phase = "pivot error timed alone";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      wait_step_end(accept_edge, failing_alone);
      step_ended(0, failing_alone, 1'b0);
      $display("pivot error step: model error cycle %0d, model %0d cycles, measured %0d cycles",
               model_error(0), model_count(0), failing_alone);

      delays = '{48, 96, 144, 168};
      foreach (delays[index]) begin
        phase = $sformatf("reset %0d cycles after the model's error cycle", delays[index]);
        if (model_error(0) + delays[index] >= failing_alone)
          fail("the reset would come after the failing step's end");
        load_inputs(0, 5'h1F);
        clear_irq();
        start_step(0, accept_edge);

        // in the drain there is no end event and no PIVOT flag yet
        wait_until(accept_edge + longint'(model_error(0) + delays[index] - 16));
        check_status("drain", 1'b1, 1'b0);
        wait_until(accept_edge + longint'(model_error(0) + delays[index]));
        if (irq_rise_edge > accept_edge)
          fail("the failing step ended before the reset");
        reset_at(0.5, 0.5);
        release_edge = cycle;

        // NOP offered from the first edge after reset, then STATUS
        nop();
        $display("%s: NOP accepted at edge %0d after rst_n rose", phase, s_last_edge - release_edge + 1);
        @(posedge clk);
        if (irq !== 1'b0)
          fail("irq is not low after reset");
        check_status("after reset in the drain", 1'b0, 1'b1);

        // nothing of the abandoned step comes later
        wait_until(accept_edge + longint'(failing_alone) + 64);
        check_status("after the failing step's end time", 1'b0, 1'b1);

        phase = $sformatf("step after a reset %0d cycles after the model's error cycle", delays[index]);
        load_inputs(1, 5'h1F);
        clear_irq();
        start_step(1, accept_edge);
        wait_step_end(accept_edge, cycles);
        step_ended(1, cycles, 1'b0);
        check_p(1, phase);
      end
    endtask

    // The pivot runs of release 1.1 and the step end after a pivot error, in
    // one run, so that the bench keeps its twelve runs
    static task test_pivot_end();
      string name;

      // Each later test starts from a reset asserted as at time zero, whose
      // release its power-on reset gives.
      name = test_name;
      foreach (PIVOT_END_TESTS[t]) begin
        test_name = PIVOT_END_TESTS[t];
        if (t > 0) begin
          @(posedge clk);
          #(0.1 * period_ns);
          rst_n = 1'b0;
        end
        case (t)
          0: test_pivots();
          1: test_pivot_drain();
          2: test_pivot_reset();
          3: test_pivot_wait();
        endcase
        $display("%s: %0d errors after %0d edges", test_name, errors, cycle);
      end
      test_name = name;
    endtask

    static task test_pivot_wait();
      longint accept_edge;
      longint running_edge;
      longint drain_clear_edge;
      int cycles;
      int last_cycles;
      int polls;
      status_t status;

      read_cases("pivot_wait");
      read_cycle_values("pivot_wait");
      power_on_reset();

      // wait for irq, read P back, then the next step
      phase = "irq after a pivot error";
      load_inputs(0, 5'h1F);
      clear_irq();
      start_step(0, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(0, cycles, 1'b0);
      check_p(0, phase);
      $display("pivot error step: model error cycle %0d, model %0d cycles, measured %0d cycles",
               model_error(0), model_count(0), cycles);
      clear_errors(FLAG_PIVOT);

      phase = "step after the irq";
      clear_irq();
      start_step(1, accept_edge);
      wait_step_end(accept_edge, last_cycles);
      step_ended(1, last_cycles, 1'b0);
      check_p(1, phase);

      // poll STATUS until the running bit falls, then load P and start
      // The end event, the PIVOT flag and the cycle word change together.
      // A clear of PIVOT sent in the drain finds no flag to clear, since the
      // flag is set at the step end, so PIVOT must still read 1 after it.
      phase = "running bit after a pivot error";
      clear_irq();
      start_step(2, accept_edge);
      polls = 0;
      drain_clear_edge = -1;
      running_edge = accept_edge;
      do begin
        if (polls > 0)
          running_edge = s_last_edge;
        read_status(status);
        polls++;
        if (status.running === 1'b1 &&
            (status.count !== 8'(exp_count) || status.flags !== exp_flags || status.cycles !== 16'(last_cycles)))
          fail($sformatf("STATUS with the step running: event count %0d, flags %06b, cycle word %0d",
                         status.count, status.flags, status.cycles));
        if (status.running === 1'b1 && drain_clear_edge < 0 && cycle - accept_edge > longint'(model_error(2) + 16)) begin
          reg_write(8'h00, {26'h0, FLAG_PIVOT});
          drain_clear_edge = s_last_edge;
        end
        if (cycle - accept_edge > longint'(STEP_WAIT)) begin
          fail("the running bit did not fall");
          break;
        end
      end while (status.running === 1'b1);
      $display("%s: STATUS headers accepted %0d and %0d cycles after STEP_START found it high and low, %0d reads",
               phase, running_edge - accept_edge, s_last_edge - accept_edge, polls);
      if (drain_clear_edge < 0 || drain_clear_edge >= irq_rise_edge)
        fail("no clear of PIVOT was taken in the drain");
      else
        $display("%s: clear of PIVOT taken %0d cycles after STEP_START, %0d before irq",
                 phase, drain_clear_edge - accept_edge, irq_rise_edge - drain_clear_edge);
      wait_step_end(accept_edge, cycles);
      compare_end(2, status, cycles, 1'b0, "first STATUS with the running bit low");
      check_status("after the pivot error", 1'b0, 1'b1);

      phase = "P load and step after the running bit fell";
      load_inputs(3, record_loads(3));
      clear_irq();
      start_step(3, accept_edge);
      wait_step_end(accept_edge, cycles);
      step_ended(3, cycles, 1'b0);
      check_p(3, phase);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Stream monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    bit s_transfer;
    bit m_transfer;

    s_transfer = rst_n && s_axis_tvalid && s_axis_tready === 1'b1;
    m_transfer = rst_n && m_axis_tvalid === 1'b1 && m_axis_tready;

    if (checks_on) begin
      // nothing is taken or offered in reset
      if (!rst_n) begin
        if (s_axis_tready !== 1'b0)
          bench::fail("s_axis_tready is not low at an edge in reset");
        if (m_axis_tvalid !== 1'b0)
          bench::fail("m_axis_tvalid is not low at an edge in reset");
      end
      else begin
        if (since_release < 3 && s_axis_tready !== 1'b0)
          bench::fail($sformatf("s_axis_tready is high at edge %0d after reset", since_release + 1));
        if ($isunknown({s_axis_tready, m_axis_tvalid}))
          bench::fail("a stream handshake output is unknown");
        if (since_release > 0 && $isunknown(irq))
          bench::fail("irq is unknown");
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
          bench::fail("m_axis data is unknown while valid");

        // held beats stay unchanged
        if (m_held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== m_held_beat))
          bench::fail($sformatf("m_axis beat %09h changed or dropped while m_axis_tready was low", m_held_beat));
        if (s_held && (!s_axis_tvalid || {s_axis_tlast, s_axis_tdata} !== s_held_beat))
          bench::fail("bench driver dropped a held s_axis beat");

        // a held response blocks the input until its last word
        if (m_axis_tvalid === 1'b1 && !m_axis_tready)
          response_held = 1'b1;
        if (response_held && s_transfer)
          bench::fail($sformatf("input word %08h accepted while a response was held", s_axis_tdata));
      end
    end

    // input words
    if (s_transfer)
      s_words++;
    if (trace && s_transfer)
      $display("edge %0d: in  %08h%s", cycle, s_axis_tdata, s_axis_tlast ? " last" : "");
    if (trace && m_transfer)
      $display("edge %0d: out %08h%s", cycle, m_axis_tdata, m_axis_tlast ? " last" : "");
    s_held = rst_n && s_axis_tvalid && !s_transfer;
    s_held_beat = {s_axis_tlast, s_axis_tdata};

    // response words
    if (m_transfer) begin
      if (rx_partial.size() == 0)
        rx_partial_start = cycle;
      rx_partial.push_back({m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast) begin
        while (rx_partial.size() > 0)
          rx_done.push_back(rx_partial.pop_front());
        rx_done_edge.push_back(cycle);
        rx_done_start.push_back(rx_partial_start);
        rx_packets++;
        response_held = 1'b0;
      end
    end
    m_held = rst_n && m_axis_tvalid === 1'b1 && !m_axis_tready;
    m_held_beat = {m_axis_tlast, m_axis_tdata};

    // interrupt
    if (rst_n && since_release > 0) begin
      if (irq === 1'b1 && irq_seen !== 1'b1)
        irq_rise_edge = cycle;
      irq_seen = irq;
    end
    else begin
      irq_seen = 1'b0;
    end

    // every reset pulse is the minimum length
    if (!rst_n) begin
      since_release = 0;
      reset_edges++;
      response_held = 1'b0;
      rx_partial.delete();
    end
    else begin
      if (reset_edges != 0 && reset_edges != RESET_EDGES)
        bench::fail($sformatf("rst_n was held for %0d edges", reset_edges));
      reset_edges = 0;
      if (since_release < 1000)
        since_release++;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stream ready
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (stall_hold) begin
      m_axis_tready <= 1'b0;
    end
    else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end
    else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = $urandom_range(stall_longest, 1) - 1;
      m_axis_tready <= 1'b0;
    end
    else begin
      m_axis_tready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Input stream and reset drivers
  // ---------------------------------------------------------------------------

  // Only these processes write the design's inputs. The simulator does not
  // re-evaluate the design's logic after a write from a class method, so the
  // host procedures leave requests that are applied here.

  // A word, or junk with tvalid low, a fifth of a cycle after each edge
  initial forever begin
    @(posedge clk);
    #(0.2 * period_ns);
    s_axis_tvalid = want_valid;
    s_axis_tdata = want_valid ? want_data : $urandom;
    s_axis_tlast = want_valid ? want_last : 1'($urandom);
    offered_tag = want_tag;
  end

  // rst_n at the requested fraction of a cycle
  initial forever begin
    @(posedge clk);
    #0.001;
    if (reset_kind != 0) begin
      #(reset_fraction * period_ns - 0.001);
      if (reset_kind == 4) begin
        rst_n = 1'b1;
        reset_kind = 0;
      end
      else if (reset_kind == 5 && s_words >= reset_words && reset_wait > 0) begin
        reset_wait--;
      end
      else if (reset_kind == 1 || (reset_kind == 2 && s_axis_tvalid && s_axis_tready === 1'b1) ||
               (reset_kind == 3 && m_axis_tvalid === 1'b1) || (reset_kind == 5 && s_words >= reset_words)) begin
        rst_n = 1'b0;
        checks_on = 1'b1;
        #0.001;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
          bench::fail("s_axis_tready or m_axis_tvalid did not fall with rst_n");
        reset_kind = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run selection and watchdog
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    longint limit;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    // +cases=FOLDER reads the case files of a patched copy of tests/
    void'($value$plusargs("cases=%s", case_folder));
    fork
      begin
        #(0.1 * period_ns);
        rst_n = 1'b0;
      end
    join_none
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":     bench::test_workload();
      "measurements": bench::test_measurements();
      "pivots":       bench::test_pivots();
      "random_reset": bench::test_random_reset();
      "meetings":     bench::test_meetings();
      "reset_beat":   bench::test_reset_beat();
      "backpressure": bench::test_backpressure();
      "malformed":    bench::test_malformed();
      "small":        bench::test_small();
      "config":       bench::test_config();
      "limits":       bench::test_limits();
      "floor":        bench::test_floor();
      "pivot_drain":  bench::test_pivot_drain();
      "pivot_reset":  bench::test_pivot_reset();
      "pivot_wait":   bench::test_pivot_wait();
      "pivot_end":    bench::test_pivot_end();
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::finish_run();
  end

  initial begin
    longint limit;

    limit = 100000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    bench::fail($sformatf("watchdog: no verdict after %0d edges", limit));
    bench::finish_run();
  end

  always @(posedge clk)
    if (errors >= ERROR_LIMIT)
      bench::finish_run();

endmodule
