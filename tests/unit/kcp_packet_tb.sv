// ---------------------------------------------------------------------------
// kcp_packet_tb.sv : unit test of the packet interface
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module kcp_packet_tb;

  localparam int SHOWN = 20;

  localparam logic [3:0] NOP         = 4'h0;
  localparam logic [3:0] REG_WRITE   = 4'h1;
  localparam logic [3:0] TILE_LOAD   = 4'h2;
  localparam logic [3:0] STEP_START  = 4'h3;
  localparam logic [3:0] READBACK    = 4'h4;
  localparam logic [3:0] STATUS      = 4'h5;
  localparam logic [3:0] IRQ_CLEAR   = 4'h6;
  localparam logic [3:0] LANE_CONFIG = 4'h7;

  localparam int MATRIX_F = 0;
  localparam int MATRIX_Q = 1;
  localparam int MATRIX_H = 2;
  localparam int MATRIX_R = 3;
  localparam int MATRIX_P = 4;

  localparam int FLAG_PIVOT     = 0;
  localparam int FLAG_NONFINITE = 1;
  localparam int FLAG_CLASS     = 2;
  localparam int FLAG_FIELD     = 3;
  localparam int FLAG_SHORT     = 4;
  localparam int FLAG_LONG      = 5;

  // -------------------------------------------------------------------------
  // Clock, reset and device
  // -------------------------------------------------------------------------

  logic clk;
  logic reset_pin_n;
  logic [1:0] reset_sync;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
    end
  end

  // two-stage synchronizer, as in the top
  always @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      reset_sync <= 2'b00;
    end else begin
      reset_sync <= {reset_sync[0], 1'b1};
    end
  end

  assign rst_n = reset_sync[1];

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        irq;
  logic        step_start;
  logic [4:0]  step_n;
  logic [3:0]  step_m;
  logic [3:0]  step_buf;
  logic        step_p_copy;
  logic        step_running;
  logic        step_end;
  logic        step_pivot_error;
  logic        lane_error;
  logic        cfg_valid;
  logic [2:0]  cfg_reg;
  logic [31:0] cfg_data;
  logic        p0_req;
  logic        p0_we;
  logic [2:0]  p0_bank;
  logic [8:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic        p0_grant;
  logic        p0_rvalid;
  logic [31:0] p0_rdata;

  kcp_packet dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .irq              (irq),
    .step_start       (step_start),
    .step_n           (step_n),
    .step_m           (step_m),
    .step_buf         (step_buf),
    .step_p_copy      (step_p_copy),
    .step_running     (step_running),
    .step_end         (step_end),
    .step_pivot_error (step_pivot_error),
    .lane_error       (lane_error),
    .cfg_valid        (cfg_valid),
    .cfg_reg          (cfg_reg),
    .cfg_data         (cfg_data),
    .p0_req           (p0_req),
    .p0_we            (p0_we),
    .p0_bank          (p0_bank),
    .p0_addr          (p0_addr),
    .p0_wdata         (p0_wdata),
    .p0_grant         (p0_grant),
    .p0_rvalid        (p0_rvalid),
    .p0_rdata         (p0_rdata)
  );

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  int cycle ;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= SHOWN) begin
        $display("FAIL cycle %0d: %s", cycle, name);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Port 0 stand-in: eight banks, refusals, reads after three cycles
  // -------------------------------------------------------------------------

  logic [31:0] bank_memory [8][512];
  int          refuse_percent = 0;
  logic        refuse;
  logic [31:0] read_pipe [3];
  logic [2:0]  read_valid_pipe;
  logic        last_req;
  logic [44:0] last_request;
  int          port_writes;

  assign p0_grant  = p0_req & ~refuse;
  assign p0_rvalid = read_valid_pipe[2];
  assign p0_rdata  = read_pipe[2];

  always @(posedge clk) begin
    refuse <= ($urandom_range(99) < refuse_percent);
    read_valid_pipe <= {read_valid_pipe[1:0], p0_req & p0_grant & ~p0_we};
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
    read_pipe[0] <= bank_memory[p0_bank][p0_addr];
    if (p0_req && p0_grant && p0_we) begin
      bank_memory[p0_bank][p0_addr] <= p0_wdata;
      port_writes <= port_writes + 1;
    end
    if (rst_n && last_req) begin
      check(p0_req && {p0_we, p0_bank, p0_addr, p0_wdata} == last_request,
            "port 0 request held until granted");
    end
    last_req     <= p0_req & ~p0_grant;
    last_request <= {p0_we, p0_bank, p0_addr, p0_wdata};
  end

  // -------------------------------------------------------------------------
  // Sequencer stand-in
  // -------------------------------------------------------------------------

  int   step_length = 40;
  bit   pivot_next  = 1'b0;
  int   remaining;
  int   step_count;
  int   start_cycle [$];
  logic [13:0] start_fields [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      step_running     <= 1'b0;
      step_end         <= 1'b0;
      step_pivot_error <= 1'b0;
      remaining        <= 0;
    end else begin
      step_end <= 1'b0;
      if (step_start) begin
        check(!step_running, "step_start only while no step runs");
        check(!p0_req, "step_start after every load word was granted");
        step_running <= 1'b1;
        remaining    <= step_length;
        step_count   <= step_count + 1;
        start_cycle.push_back(cycle);
        start_fields.push_back({step_n, step_m, step_buf, step_p_copy});
      end else if (step_running && !step_end) begin
        if (remaining <= 1) begin
          step_end         <= 1'b1;
          step_pivot_error <= pivot_next;
        end else begin
          remaining <= remaining - 1;
        end
      end else if (step_end) begin
        step_running <= 1'b0;
      end
    end
  end

  int step_end_cycle;
  int end_cycle [$];

  always @(posedge clk) begin
    if (step_end) begin
      step_end_cycle <= cycle;
      end_cycle.push_back(cycle);
    end
  end


  // -------------------------------------------------------------------------
  // Lane configuration monitor
  // -------------------------------------------------------------------------

  int          config_cycle [$];
  logic [34:0] config_word [$];

  always @(posedge clk) begin
    if (rst_n && cfg_valid) begin
      config_cycle.push_back(cycle);
      config_word.push_back({cfg_reg, cfg_data});
      check(!step_running, "configuration only between steps");
    end
  end

  // -------------------------------------------------------------------------
  // Command source and response sink
  // -------------------------------------------------------------------------

  logic [32:0] send_queue [$];
  int          send_percent = 100;
  int          accept_cycle [$];
  logic [32:0] accept_word [$];
  logic [32:0] receive_queue [$];
  int          receive_cycle [$];
  int          ready_percent = 100;
  bit          ready_force_low = 1'b0;
  int          irq_rise_cycle;
  logic        irq_seen;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      accept_cycle.push_back(cycle);
      accept_word.push_back({s_axis_tlast, s_axis_tdata});
      void'(send_queue.pop_front());
    end
    if (m_axis_tvalid && m_axis_tready) begin
      receive_queue.push_back({m_axis_tlast, m_axis_tdata});
      receive_cycle.push_back(cycle);
    end
    if (irq && !irq_seen) begin
      irq_rise_cycle <= cycle;
    end
    irq_seen <= irq;
  end


  // inputs change one nanosecond after the edge; a valid word stays until taken
  bit taken;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk);
      taken = s_axis_tvalid && s_axis_tready;
      #1;
      if (s_axis_tvalid && !taken) begin
        s_axis_tvalid = 1'b1;
      end else if (send_queue.size() != 0 && $urandom_range(99) < send_percent) begin
        {s_axis_tlast, s_axis_tdata} = send_queue[0];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
      m_axis_tready = !ready_force_low && ($urandom_range(99) < ready_percent);
    end
  end

  // -------------------------------------------------------------------------
  // Packet helpers
  // -------------------------------------------------------------------------

  function automatic logic [31:0] header(input logic [3:0] class_code, input int matrix,
                                         input int row, input int column);
    return {class_code, 28'(matrix * 32'h0100_0000 + row * 32'h0100 + column)};
  endfunction

  function automatic logic [31:0] step_header(input int states, input int measurements);
    return {STEP_START, 28'(states * 32'h0100 + measurements)};
  endfunction

  task automatic send(input logic [31:0] data, input bit last);
    send_queue.push_back({last, data});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while ((send_queue.size() != 0 || s_axis_tvalid) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, "command words drained");
  endtask

  // wait until port 0 has seen no request for eight cycles
  task automatic wait_port_quiet();
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 8 && guard < 10000) begin
      @(posedge clk);
      quiet = p0_req ? 0 : quiet + 1;
      guard++;
    end
    check(guard < 10000, "port 0 falls quiet");
  endtask

  task automatic take_response(input int count, output logic [32:0] words [$], input string name);
    int guard;
    guard = 0;
    words.delete();
    while (receive_queue.size() < count && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 200000, {name, ": response arrives"});
    for (int k = 0; k < count && receive_queue.size() != 0; k++) begin
      words.push_back(receive_queue.pop_front());
    end
  endtask

  logic [31:0] status_word;
  logic [31:0] cycles_word;

  task automatic read_status(input string name);
    logic [32:0] words [$];
    send({STATUS, 28'h0000000}, 1'b1);
    take_response(3, words, name);
    check(words.size() == 3, {name, ": STATUS gives three words"});
    if (words.size() == 3) begin
      check(words[0] == {1'b0, STATUS, 28'h0000000}, {name, ": STATUS header echoed"});
      check(words[1][32] == 1'b0, {name, ": status word without TLAST"});
      check(words[2][32] == 1'b1, {name, ": cycle word with TLAST"});
      status_word = words[1][31:0];
      cycles_word = words[2][31:0];
    end
    wait_cycles(2);
    check(receive_queue.size() == 0, {name, ": nothing after the STATUS response"});
  endtask

  task automatic expect_status(input int events, input int handled, input logic [5:0] flags,
                               input bit copy, input bit running, input bit interrupt,
                               input string name);
    read_status(name);
    check(status_word[31:24] == 8'(events), $sformatf("%s: event count %0d, expected %0d",
                                                      name, status_word[31:24], events));
    check(status_word[23:16] == 8'(handled), $sformatf("%s: handled %0d, expected %0d",
                                                       name, status_word[23:16], handled));
    check(status_word[13:8] == flags, $sformatf("%s: flags %b, expected %b",
                                                name, status_word[13:8], flags));
    check(status_word[2] == copy, {name, ": current P copy"});
    check(status_word[1] == running, {name, ": step running bit"});
    check(status_word[0] == interrupt, {name, ": irq bit"});
    check(status_word[15:14] == 2'b00 && status_word[7:3] == 5'b00000,
          {name, ": unused status bits zero"});
  endtask

  function automatic logic [5:0] flag(input int position);
    return 6'(1 << position);
  endfunction

  // -------------------------------------------------------------------------
  // Tile storage helpers
  // -------------------------------------------------------------------------

  function automatic int upper_index(input int row, input int column);
    int row_base [6] = '{0, 6, 11, 15, 18, 20};
    return row_base[row] + column - row;
  endfunction

  function automatic int region_slot(input int matrix, input int buffer, input int row,
                                     input int column);
    case (matrix)
      MATRIX_F: return 42 + 36 * buffer + 6 * row + column;
      MATRIX_Q: return 114 + 21 * buffer + upper_index(row, column);
      MATRIX_H: return 156 + 12 * buffer + 6 * row + column;
      MATRIX_R: return 180 + 3 * buffer + row + column;
      default:  return 21 * buffer + upper_index(row, column);
    endcase
  endfunction

  function automatic logic [31:0] stored(input int slot, input int element);
    int r;
    int c;
    r = element / 4;
    c = element % 4;
    return bank_memory[c + 4 * (r % 2)][2 * slot + r / 2];
  endfunction

  typedef logic [31:0] tile_t [16];

  function automatic tile_t random_tile();
    tile_t tile;
    for (int k = 0; k < 16; k++) begin
      tile[k] = $urandom();
    end
    return tile;
  endfunction

  task automatic load_tile(input int matrix, input int row, input int column,
                           input tile_t tile);
    send(header(TILE_LOAD, matrix, row, column), 1'b0);
    for (int k = 0; k < 16; k++) begin
      send(tile[k], k == 15);
    end
  endtask

  task automatic check_tile(input int slot, input tile_t tile, input int first, input int count,
                            input string name);
    int wrong;
    wrong = 0;
    for (int k = first; k < first + count; k++) begin
      if (stored(slot, k) !== tile[k]) begin
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of %0d words wrong in slot %0d", name, wrong, count,
                                slot));
  endtask

  task automatic readback(input int row, input int column, input tile_t tile, input string name);
    logic [32:0] words [$];
    int wrong;
    send(header(READBACK, MATRIX_P, row, column), 1'b1);
    take_response(17, words, name);
    check(words.size() == 17, {name, ": READBACK gives 17 words"});
    if (words.size() == 17) begin
      check(words[0] == {1'b0, header(READBACK, MATRIX_P, row, column)},
            {name, ": READBACK header echoed"});
      wrong = 0;
      for (int k = 0; k < 16; k++) begin
        if (words[k + 1] != {k == 15, tile[k]}) begin
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("%s: %0d READBACK words wrong", name, wrong));
    end
  endtask

  // reference state of the buffers
  int model_select [4];
  bit model_loaded [4];
  int model_copy;
  int model_events;
  int model_handled;

  function automatic int next_buffer(input int matrix);
    return (matrix == MATRIX_P) ? model_copy : 1 - model_select[matrix];
  endfunction

  function automatic logic [3:0] model_start();
    logic [3:0] buffers;
    for (int x = 0; x < 4; x++) begin
      if (model_loaded[x]) begin
        model_select[x] = 1 - model_select[x];
      end
      model_loaded[x] = 1'b0;
      buffers[x]      = model_select[x][0];
    end
    return buffers;
  endfunction

  task automatic model_reset();
    for (int x = 0; x < 4; x++) begin
      model_select[x] = 0;
      model_loaded[x] = 1'b0;
    end
    model_copy    = 0;
    model_events  = 0;
    model_handled = 0;
  endtask

  // load a tile through the stream and check the banks
  task automatic load_and_check(input int matrix, input int row, input int column,
                                output tile_t tile, input string name);
    int slot;
    tile = random_tile();
    slot = region_slot(matrix, next_buffer(matrix), row, column);
    load_tile(matrix, row, column, tile);
    wait_sent();
    wait_port_quiet();
    check_tile(slot, tile, 0, 16, name);
    if (matrix != MATRIX_P) begin
      model_loaded[matrix] = 1'b1;
    end
  endtask

  // run one step and check its start fields
  task automatic run_step(input int states, input int measurements, input bit pivot,
                          input string name);
    logic [3:0] buffers;
    int         starts;
    int         guard;
    logic [13:0] fields;
    starts     = step_count;
    pivot_next = pivot;
    buffers    = model_start();
    send(step_header(states, measurements), 1'b1);
    guard = 0;
    while (step_count == starts && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(step_count == starts + 1, {name, ": step started"});
    if (start_fields.size() != 0) begin
      fields = start_fields[$];
      check(fields[13:9] == 5'(states) && fields[8:5] == 4'(measurements),
            {name, ": step sizes"});
      check(fields[4:1] == buffers, $sformatf("%s: buffers %b, expected %b", name, fields[7:4],
                                              buffers));
      check(fields[0] == model_copy[0], {name, ": input P copy"});
    end
    guard = 0;
    while (step_running && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(2);
    model_events++;
    if (!pivot) begin
      model_copy = 1 - model_copy;
    end
  endtask

  task automatic clear_all(input string name);
    send({REG_WRITE, 28'h0000000}, 1'b0);
    send(32'h0000_003f, 1'b1);
    send({IRQ_CLEAR, 20'h00000, 8'(model_events)}, 1'b1);
    model_handled = model_events;
    wait_sent();
    wait_cycles(4);
    check(irq == 1'b0, {name, ": irq low after IRQ_CLEAR"});
  endtask

  function automatic int accepted_index(input logic [32:0] word, input int from);
    for (int k = from; k < accept_word.size(); k++) begin
      if (accept_word[k] == word) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic pulse_reset(input int edges);
    @(posedge clk);
    #3;
    reset_pin_n = 1'b0;
    #0.1;
    check(s_axis_tready == 1'b0, "s_axis_tready falls with rst_n");
    check(m_axis_tvalid == 1'b0, "m_axis_tvalid falls with rst_n");
    repeat (edges) @(posedge clk);
    #3;
    reset_pin_n = 1'b1;
    model_reset();
  endtask

  // edges from the release of rst_n to the first high s_axis_tready
  task automatic check_ready_rise(input string name);
    int edges;
    edges = 0;
    while (!s_axis_tready && edges < 20) begin
      @(posedge clk);
      edges++;
      #0.5;
    end
    check(edges >= 3 && edges < 20, $sformatf("%s: s_axis_tready rises %0d edges after rst_n",
                                              name, edges));
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  tile_t tile_f;
  tile_t tile_p;
  tile_t tile_other;

  // reset, discard and STATUS after reset
  task automatic test_reset_discard();
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 512; address++) begin
        bank_memory[bank][address] = {16'hdead, 4'(bank), 3'b000, 9'(address)};
      end
    end
    model_reset();
    reset_pin_n = 1'b0;
    wait_cycles(8);
    #3;
    reset_pin_n = 1'b1;
    check_ready_rise("power-on reset");

    // words that look like commands, up to the first TLAST
    send(step_header(8, 2), 1'b0);
    send({STATUS, 28'h0000000}, 1'b0);
    send(32'h9000_0000, 1'b0);
    send(header(READBACK, MATRIX_P, 0, 0), 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(step_count == 0, "reset discard: no step started");
    check(receive_queue.size() == 0, "reset discard: no response");
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "after reset");
    check(cycles_word == 32'h0, "after reset: cycle word zero");
    check(irq == 1'b0, "after reset: irq low");
  endtask

  // loads of every matrix, readback, throughput
  task automatic test_loads();
    int first;
    int last;

    send_percent   = 70;
    ready_percent  = 70;
    refuse_percent = 30;
    load_and_check(MATRIX_F, 1, 2, tile_f, "load F(1,2)");
    load_and_check(MATRIX_F, 5, 5, tile_other, "load F(5,5)");
    load_and_check(MATRIX_Q, 1, 3, tile_other, "load Q(1,3)");
    load_and_check(MATRIX_Q, 5, 5, tile_other, "load Q(5,5)");
    load_and_check(MATRIX_H, 1, 4, tile_other, "load H(1,4)");
    load_and_check(MATRIX_H, 0, 0, tile_other, "load H(0,0)");
    load_and_check(MATRIX_R, 0, 1, tile_other, "load R(0,1)");
    load_and_check(MATRIX_R, 1, 1, tile_other, "load R(1,1)");
    load_and_check(MATRIX_P, 2, 5, tile_p, "load P(2,5)");
    load_and_check(MATRIX_P, 0, 0, tile_other, "load P(0,0)");
    readback(2, 5, tile_p, "readback P(2,5)");
    readback(0, 0, tile_other, "readback P(0,0)");

    // two loads of one tile: the later words win
    tile_other = random_tile();
    load_tile(MATRIX_P, 3, 4, random_tile());
    load_tile(MATRIX_P, 3, 4, tile_other);
    wait_sent();
    wait_port_quiet();
    check_tile(region_slot(MATRIX_P, 0, 3, 4), tile_other, 0, 16, "reload P(3,4)");
    readback(3, 4, tile_other, "readback P(3,4)");

    // one word a cycle with free banks
    send_percent   = 100;
    ready_percent  = 100;
    refuse_percent = 0;
    first = accept_word.size();
    load_and_check(MATRIX_F, 0, 0, tile_other, "load F(0,0) at full rate");
    last = accept_word.size() - 1;
    check(last - first == 16, "full rate: 17 words accepted");
    if (last - first == 16) begin
      check(accept_cycle[last] - accept_cycle[first] <= 17,
            $sformatf("full rate: 17 words in %0d cycles",
                      accept_cycle[last] - accept_cycle[first] + 1));
    end
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "after loads");
  endtask

  // steps, cycle word, IRQ_CLEAR and buffer selects
  task automatic test_steps();
    int header_index;
    int measured;

    step_length = 100;
    header_index = accept_word.size();
    run_step(24, 8, 1'b0, "first step");
    measured = irq_rise_cycle - accept_cycle[header_index];
    check(accept_word[header_index] == {1'b1, step_header(24, 8)}, "first step header logged");
    check(irq == 1'b1, "irq after step end");
    expect_status(1, 0, 6'b000000, 1'b1, 1'b0, 1'b1, "after first step");
    check(cycles_word == 32'(measured), $sformatf("cycle word %0d, measured %0d", cycles_word,
                                                  measured));
    check(measured >= 100 && measured <= 110, $sformatf("step cycles %0d plausible", measured));

    // IRQ_CLEAR with the count read
    send({IRQ_CLEAR, 20'h00000, 8'd1}, 1'b1);
    model_handled = 1;
    wait_sent();
    wait_cycles(4);
    check(irq == 1'b0, "irq cleared by IRQ_CLEAR");
    expect_status(1, 1, 6'b000000, 1'b1, 1'b0, 1'b0, "after IRQ_CLEAR");

    // a step without loads keeps every buffer
    step_length = 30;
    run_step(5, 1, 1'b0, "second step");
    expect_status(2, 1, 6'b000000, 1'b0, 1'b0, 1'b1, "after second step");

    // a load of Q alone moves only Q
    load_and_check(MATRIX_Q, 0, 0, tile_other, "load Q(0,0) between steps");
    check(region_slot(MATRIX_Q, next_buffer(MATRIX_Q), 0, 0) == 114, "Q reload goes to buffer 0");
    run_step(4, 1, 1'b0, "third step");
    check(model_select[MATRIX_Q] == 0 && model_select[MATRIX_F] == 1, "model buffers");

    // P now lives in copy 1
    load_and_check(MATRIX_P, 1, 1, tile_p, "load P(1,1) into copy 1");
    check(region_slot(MATRIX_P, model_copy, 1, 1) == 21 + 6, "P copy 1 slot");
    readback(1, 1, tile_p, "readback P(1,1) from copy 1");

    // a pivot error keeps the current P
    run_step(12, 4, 1'b1, "pivot step");
    expect_status(4, 1, flag(FLAG_PIVOT), 1'b1, 1'b0, 1'b1, "after pivot error");
    readback(1, 1, tile_p, "readback after pivot error");
    clear_all("after pivot error");
    expect_status(4, 4, 6'b000000, 1'b1, 1'b0, 1'b0, "pivot flag cleared");

    // a lane error sets NONFINITE and is no event
    @(posedge clk);
    #1;
    lane_error = 1'b1;
    @(posedge clk);
    #1;
    lane_error = 1'b0;
    wait_cycles(3);
    check(irq == 1'b0, "NONFINITE is no event");
    expect_status(4, 4, flag(FLAG_NONFINITE), 1'b1, 1'b0, 1'b0, "after lane error");
    clear_all("after lane error");
  endtask

  // packet errors
  task automatic test_errors();
    int writes;
    int starts;
    tile_t previous_tile;

    send_percent   = 80;
    ready_percent  = 80;
    refuse_percent = 20;

    // CLASS: payload that looks like commands is discarded
    starts = step_count;
    send(32'h9000_0000, 1'b0);
    send(step_header(4, 1), 1'b0);
    send({STATUS, 28'h0000000}, 1'b0);
    send({LANE_CONFIG, 28'h0000000}, 1'b1);
    send(32'hf123_4567, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(step_count == starts, "CLASS: discarded words start no step");
    check(receive_queue.size() == 0, "CLASS: discarded words give no response");
    check(config_cycle.size() == 0, "CLASS: discarded words configure nothing");
    model_events += 2;
    expect_status(model_events, model_handled, flag(FLAG_CLASS), 1'b1, 1'b0, 1'b1, "CLASS");
    clear_all("CLASS");

    // FIELD: tiles out of range write nothing
    writes = port_writes;
    load_tile(5, 0, 0, random_tile());
    load_tile(MATRIX_F, 6, 0, random_tile());
    load_tile(MATRIX_F, 0, 6, random_tile());
    load_tile(MATRIX_Q, 2, 1, random_tile());
    load_tile(MATRIX_H, 2, 0, random_tile());
    load_tile(MATRIX_R, 0, 2, random_tile());
    load_tile(MATRIX_R, 1, 0, random_tile());
    load_tile(MATRIX_P, 0, 6, random_tile());
    load_tile(MATRIX_P, 4, 3, random_tile());
    wait_sent();
    wait_cycles(10);
    check(port_writes == writes, "FIELD: no bank written");
    model_events += 9;
    expect_status(model_events, model_handled, flag(FLAG_FIELD), 1'b1, 1'b0, 1'b1, "FIELD tiles");

    // FIELD: REG_WRITE to an unknown address discards its payload
    send({REG_WRITE, 20'h00000, 8'h01}, 1'b0);
    send(32'h0000_003f, 1'b1);
    wait_sent();
    model_events += 1;
    expect_status(model_events, model_handled, flag(FLAG_FIELD), 1'b1, 1'b0, 1'b1, "FIELD register");

    // FIELD: step sizes and READBACK matrix
    starts = step_count;
    send(step_header(0, 1), 1'b1);
    send(step_header(25, 1), 1'b1);
    send(step_header(4, 0), 1'b1);
    send(step_header(4, 9), 1'b1);
    send(header(READBACK, MATRIX_F, 0, 0), 1'b1);
    send(header(READBACK, MATRIX_P, 1, 0), 1'b0);
    send(32'h0000_0000, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(step_count == starts, "FIELD: bad sizes start no step");
    check(receive_queue.size() == 0, "FIELD: bad READBACK gives no response");
    model_events += 6;
    expect_status(model_events, model_handled, flag(FLAG_FIELD), 1'b1, 1'b0, 1'b1, "FIELD commands");
    clear_all("FIELD");

    // SHORT: a short TILE_LOAD writes its words, the rest of the tile stays
    previous_tile = random_tile();
    load_tile(MATRIX_P, 0, 1, previous_tile);
    wait_sent();
    tile_other = random_tile();
    send(header(TILE_LOAD, MATRIX_P, 0, 1), 1'b0);
    for (int k = 0; k < 5; k++) begin
      send(tile_other[k], k == 4);
    end
    wait_sent();
    wait_port_quiet();
    for (int k = 5; k < 16; k++) begin
      tile_other[k] = previous_tile[k];
    end
    check_tile(region_slot(MATRIX_P, model_copy, 0, 1), tile_other, 0, 16, "SHORT TILE_LOAD");
    model_events += 1;
    expect_status(model_events, model_handled, flag(FLAG_SHORT), 1'b1, 1'b0, 1'b1, "SHORT TILE_LOAD");

    // SHORT: header alone with TLAST, for each class with a payload
    writes = port_writes;
    send({REG_WRITE, 28'h0000000}, 1'b1);
    send(header(TILE_LOAD, MATRIX_F, 0, 0), 1'b1);
    send({LANE_CONFIG, 28'h0000000}, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(port_writes == writes, "SHORT: TILE_LOAD header alone writes nothing");
    check(config_cycle.size() == 0, "SHORT: LANE_CONFIG header alone configures nothing");
    model_events += 3;
    expect_status(model_events, model_handled, flag(FLAG_SHORT), 1'b1, 1'b0, 1'b1, "SHORT headers");
    clear_all("SHORT");

    // LONG: the command acts, the rest up to TLAST is discarded
    send({NOP, 28'h0000000}, 1'b0);
    send({STATUS, 28'h0000000}, 1'b0);
    send(step_header(4, 1), 1'b1);
    wait_sent();
    wait_cycles(10);
    check(receive_queue.size() == 0, "LONG NOP: tail discarded");
    model_events += 1;

    tile_other = random_tile();
    load_tile(MATRIX_F, 0, 1, tile_other);
    void'(send_queue.pop_back());
    send(tile_other[15], 1'b0);
    send({STATUS, 28'h0000000}, 1'b0);
    send(32'h1234_5678, 1'b1);
    wait_sent();
    wait_cycles(10);
    check_tile(region_slot(MATRIX_F, next_buffer(MATRIX_F), 0, 1), tile_other, 0, 16,
               "LONG TILE_LOAD writes its tile");
    check(receive_queue.size() == 0, "LONG TILE_LOAD: tail discarded");
    model_loaded[MATRIX_F] = 1'b1;
    model_events += 1;
    expect_status(model_events, model_handled, flag(FLAG_LONG), 1'b1, 1'b0, 1'b1, "LONG");

    // LONG STATUS answers with the state before its own error
    send({STATUS, 28'h0000000}, 1'b0);
    send(32'h0000_0000, 1'b1);
    begin
      logic [32:0] words [$];
      take_response(3, words, "LONG STATUS");
      if (words.size() == 3) begin
        check(words[1][31:24] == 8'(model_events), "LONG STATUS: count before its error");
      end
    end
    model_events += 1;

    // LONG REG_WRITE still clears
    send({REG_WRITE, 28'h0000000}, 1'b0);
    send(32'h0000_0020, 1'b0);
    send({STATUS, 28'h0000000}, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(receive_queue.size() == 0, "LONG REG_WRITE: tail discarded");
    model_events += 1;
    expect_status(model_events, model_handled, flag(FLAG_LONG), 1'b1, 1'b0, 1'b1,
                  "LONG REG_WRITE clears, then sets LONG");

    // LONG IRQ_CLEAR still clears
    send({IRQ_CLEAR, 20'h00000, 8'(model_events)}, 1'b0);
    send({STATUS, 28'h0000000}, 1'b1);
    wait_sent();
    wait_cycles(10);
    check(receive_queue.size() == 0, "LONG IRQ_CLEAR: tail discarded");
    model_handled = model_events;
    model_events += 1;
    expect_status(model_events, model_handled, flag(FLAG_LONG), 1'b1, 1'b0, 1'b1, "LONG IRQ_CLEAR");
    clear_all("LONG");
    expect_status(model_events, model_events, 6'b000000, 1'b1, 1'b0, 1'b0, "errors cleared");
  endtask

  // commands that meet a running step
  task automatic test_stalls();
    int header_index;
    int index;
    logic [3:0] buffers;
    logic expected_copy;
    logic [32:0] words [$];

    send_percent   = 100;
    ready_percent  = 100;
    refuse_percent = 10;
    step_length    = 300;
    pivot_next     = 1'b0;

    // F load and STATUS proceed, P load waits
    void'(model_start());
    send(step_header(8, 2), 1'b1);
    wait_sent();
    wait_cycles(3);
    check(step_running, "stall test: step running");
    tile_f = random_tile();
    load_tile(MATRIX_F, 2, 2, tile_f);
    send({STATUS, 28'h0000000}, 1'b1);
    tile_p = random_tile();
    header_index = accept_word.size() + 18;
    load_tile(MATRIX_P, 0, 2, tile_p);
    take_response(3, words, "STATUS during step");
    check(words.size() == 3 && words[1][1] == 1'b1, "STATUS during step: running bit");
    check(step_running, "STATUS answered while the step runs");
    wait_sent();
    wait_port_quiet();
    model_events++;
    model_copy = 1 - model_copy;
    check(accept_word[header_index] == {1'b0, header(TILE_LOAD, MATRIX_P, 0, 2)},
          "P load header logged");
    check(accept_cycle[header_index] < step_end_cycle, "P load header accepted during step");
    check(accept_cycle[header_index + 1] > step_end_cycle, "P load payload waits for step end");
    check_tile(region_slot(MATRIX_F, next_buffer(MATRIX_F), 2, 2), tile_f, 0, 16,
               "F load during step");
    model_loaded[MATRIX_F] = 1'b1;
    check_tile(region_slot(MATRIX_P, model_copy, 0, 2), tile_p, 0, 16,
               "P load lands in the new current copy");

    // READBACK waits for the step end
    void'(model_start());
    send(step_header(8, 2), 1'b1);
    wait_sent();
    wait_cycles(3);
    send(header(READBACK, MATRIX_P, 0, 2), 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    wait_cycles(20);
    index = accepted_index({1'b1, header(READBACK, MATRIX_P, 0, 2)}, header_index);
    check(index >= 0 && index == accept_word.size() - 1, "READBACK header accepted, then stall");
    check(receive_queue.size() == 0, "READBACK waits while the step runs");
    model_copy = 1 - model_copy;
    model_events++;
    take_response(17, words, "READBACK after step");
    check(receive_cycle.size() >= 17 && receive_cycle[receive_cycle.size() - 17] > step_end_cycle,
          "READBACK response after step end");
    check(words.size() == 17 && words[16] == {1'b1, stored(region_slot(MATRIX_P, model_copy, 0, 2),
                                                          15)},
          "READBACK reads the new current copy");
    wait_sent();

    // STEP_START waits for the running step
    void'(model_start());
    send(step_header(8, 2), 1'b1);
    wait_sent();
    wait_cycles(3);
    header_index = accept_word.size();
    index = end_cycle.size();
    model_copy = 1 - model_copy;
    model_events++;
    buffers = model_start();
    expected_copy = model_copy[0];
    send(step_header(4, 1), 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    while (end_cycle.size() < index + 2) begin
      @(posedge clk);
    end
    wait_cycles(3);
    model_copy = 1 - model_copy;
    model_events++;
    check(accept_word[header_index] == {1'b1, step_header(4, 1)}, "queued STEP_START logged");
    check(accept_cycle[header_index] < end_cycle[index],
          "queued STEP_START header accepted during the step");
    check(accept_cycle[header_index + 1] > end_cycle[index],
          "no word accepted behind a queued STEP_START until the step ends");
    check(start_cycle[start_cycle.size() - 1] > end_cycle[index],
          "queued STEP_START starts after the running step");
    check(start_fields[$] == {5'd4, 4'd1, buffers, expected_copy}, "queued step fields");

    // LANE_CONFIG waits for the step end
    void'(model_start());
    send(step_header(8, 2), 1'b1);
    wait_sent();
    wait_cycles(3);
    header_index = accept_word.size();
    send({LANE_CONFIG, 25'h0000000, 3'd0}, 1'b0);
    send(32'h0000_0001, 1'b1);
    wait_sent();
    wait_port_quiet();
    model_copy = 1 - model_copy;
    model_events++;
    check(config_cycle.size() == 1, "LANE_CONFIG issued once");
    if (config_cycle.size() == 1) begin
      check(config_cycle[0] > step_end_cycle, "LANE_CONFIG after step end");
      check(config_word[0] == {3'd0, 32'h0000_0001}, "LANE_CONFIG register and data");
    end
    check(accept_cycle[header_index + 1] > step_end_cycle, "LANE_CONFIG payload waits");
    clear_all("stalls");
    expect_status(model_events, model_events, 6'b000000, model_copy[0], 1'b0, 1'b0,
                  "after stalls");
  endtask

  // a response held by m_axis_tready holds the input
  task automatic test_held_response();
    int count;
    logic [32:0] words [$];

    send_percent   = 100;
    ready_force_low = 1'b1;
    count = accept_word.size();
    send(header(READBACK, MATRIX_P, 0, 2), 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    wait_cycles(40);
    check(accept_word.size() == count + 1, "held response: only the READBACK header taken");
    check(m_axis_tvalid == 1'b1, "held response: m_axis_tvalid stays high");
    check(m_axis_tdata == header(READBACK, MATRIX_P, 0, 2), "held response: header offered");
    ready_force_low = 1'b0;
    take_response(17, words, "held response");
    wait_sent();
    check(accept_cycle[count + 1] > receive_cycle[receive_cycle.size() - 1],
          "held response: next word after the last response word");

    ready_force_low = 1'b1;
    count = accept_word.size();
    send({STATUS, 28'h0000000}, 1'b1);
    send({NOP, 28'h0000000}, 1'b1);
    wait_cycles(40);
    check(accept_word.size() == count + 1, "held STATUS: only its header taken");
    ready_force_low = 1'b0;
    take_response(3, words, "held STATUS");
    wait_sent();
    check(accept_cycle[count + 1] > receive_cycle[receive_cycle.size() - 1],
          "held STATUS: next word after the cycle word");
  endtask

  // a tile sent just ahead of a STEP_START is in the banks before the step
  task automatic test_load_then_start();
    int slot;
    send_percent   = 100;
    refuse_percent = 60;
    step_length    = 20;
    for (int k = 0; k < 4; k++) begin
      tile_other = random_tile();
      slot = region_slot(MATRIX_F, next_buffer(MATRIX_F), 0, k);
      load_tile(MATRIX_F, 0, k, tile_other);
      model_loaded[MATRIX_F] = 1'b1;
      run_step(4, 1, 1'b0, "step right after a load");
      check_tile(slot, tile_other, 0, 16, "load ahead of a step");
    end
    refuse_percent = 0;
    clear_all("load then start");
  endtask

  // configuration spacing
  task automatic test_configuration();
    int first;
    logic [31:0] data [3];

    config_cycle.delete();
    config_word.delete();
    send_percent = 100;
    for (int k = 0; k < 3; k++) begin
      data[k] = $urandom();
    end
    send({LANE_CONFIG, 25'h0000000, 3'd0}, 1'b0);
    send(data[0], 1'b1);
    send({LANE_CONFIG, 25'h0000000, 3'd5}, 1'b0);
    send(data[1], 1'b1);
    send({LANE_CONFIG, 25'h0000000, 3'd7}, 1'b0);
    send(data[2], 1'b1);
    first = start_cycle.size();
    step_length = 20;
    run_step(4, 1, 1'b0, "step after configuration");
    check(config_cycle.size() == 3, "three configurations issued");
    if (config_cycle.size() == 3) begin
      check(config_word[0] == {3'd0, data[0]} && config_word[1] == {3'd5, data[1]} &&
            config_word[2] == {3'd7, data[2]}, "configuration registers and data");
      check(config_cycle[1] - config_cycle[0] >= 5 && config_cycle[2] - config_cycle[1] >= 5,
            "configurations at least 5 cycles apart");
      check(start_cycle.size() == first + 1 && start_cycle[first] - config_cycle[2] >= 5,
            "step start at least 5 cycles after a configuration");
    end
    clear_all("configuration");
  endtask

  // two events in one cycle, and IRQ_CLEAR meeting an event
  task automatic test_event_meetings();
    send_percent   = 100;
    ready_percent  = 100;
    refuse_percent = 0;
    step_length    = 12;
    for (int offset = 0; offset < 8; offset++) begin
      void'(model_start());
      send(step_header(4, 1), 1'b1);
      wait_cycles(10 + offset);
      send(32'hc000_0000, 1'b1);
      wait_sent();
      wait_cycles(20);
      model_copy = 1 - model_copy;
      model_events += 2;
      expect_status(model_events, model_handled, flag(FLAG_CLASS), model_copy[0], 1'b0, 1'b1,
                    $sformatf("step end and CLASS error, offset %0d", offset));
      clear_all("event meeting");
    end
    for (int offset = 0; offset < 8; offset++) begin
      void'(model_start());
      send(step_header(4, 1), 1'b1);
      wait_cycles(10 + offset);
      send({IRQ_CLEAR, 20'h00000, 8'(model_events)}, 1'b1);
      wait_sent();
      wait_cycles(20);
      model_copy = 1 - model_copy;
      model_handled = model_events;
      model_events += 1;
      check(irq == 1'b1, $sformatf("IRQ_CLEAR near step end leaves irq high, offset %0d",
                                   offset));
      expect_status(model_events, model_handled, 6'b000000, model_copy[0], 1'b0, 1'b1,
                    $sformatf("IRQ_CLEAR near step end, offset %0d", offset));
      clear_all("IRQ_CLEAR meeting");
    end
  endtask

  // the cycle word saturates, also for a STEP_START that waits behind a long step
  task automatic test_saturation();
    int index;
    step_length = 70000;
    run_step(24, 8, 1'b0, "long step");
    expect_status(model_events, model_handled, 6'b000000, model_copy[0], 1'b0, 1'b1,
                  "after long step");
    check(cycles_word == 32'd65535, $sformatf("cycle word saturates: %0d", cycles_word));
    clear_all("long step");

    index = end_cycle.size();
    void'(model_start());
    send(step_header(24, 8), 1'b1);
    wait_sent();
    wait_cycles(3);
    model_copy = 1 - model_copy;
    model_events++;
    step_length = 10;
    run_step(4, 1, 1'b0, "short step queued behind a long one");
    check(end_cycle.size() == index + 2, "long and queued steps end");
    expect_status(model_events, model_handled, 6'b000000, model_copy[0], 1'b0, 1'b1,
                  "after queued short step");
    check(cycles_word == 32'd65535, $sformatf("wait counts toward the cycle word: %0d",
                                              cycles_word));
    clear_all("queued short step");
    step_length = 40;
  endtask

  // resets in mid-traffic
  task automatic test_resets();
    int count;
    int writes;
    logic [32:0] words [$];

    // in the middle of a TILE_LOAD
    send_percent   = 100;
    ready_percent  = 100;
    refuse_percent = 0;
    tile_other = random_tile();
    count = accept_word.size();
    load_tile(MATRIX_P, 1, 2, tile_other);
    while (accept_word.size() < count + 7) begin
      @(posedge clk);
    end
    pulse_reset(8);
    receive_queue.delete();
    check_ready_rise("reset in TILE_LOAD");
    writes = port_writes;
    send({NOP, 28'h0000000}, 1'b1);
    wait_sent();
    wait_port_quiet();
    check(port_writes == writes, "reset in TILE_LOAD: rest of the packet discarded");
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "reset in TILE_LOAD");

    // in the middle of a held response
    ready_force_low = 1'b1;
    send(header(READBACK, MATRIX_P, 0, 0), 1'b1);
    while (!m_axis_tvalid) begin
      @(posedge clk);
    end
    wait_cycles(5);
    pulse_reset(8);
    ready_force_low = 1'b0;
    check_ready_rise("reset in response");
    receive_queue.delete();
    send({NOP, 28'h0000000}, 1'b1);
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "reset in response");

    // during a running step, with loads pending
    step_length = 200;
    load_and_check(MATRIX_H, 0, 1, tile_other, "load H before reset");
    void'(model_start());
    send(step_header(8, 2), 1'b1);
    wait_sent();
    wait_cycles(20);
    pulse_reset(8);
    check_ready_rise("reset in step");
    send({NOP, 28'h0000000}, 1'b1);
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "reset in step");
    step_length = 20;
    run_step(4, 1, 1'b0, "first step after reset");
    check(start_fields[$][4:1] == 4'b0000 && start_fields[$][0] == 1'b0,
          "reset selects buffer 0 and P copy 0");
    clear_all("after resets");

    // first word offered in the first ready cycle
    pulse_reset(8);
    send({NOP, 28'h0000000}, 1'b1);
    check_ready_rise("reset before NOP");
    wait_sent();
    expect_status(0, 0, 6'b000000, 1'b0, 1'b0, 1'b0, "NOP in the first ready cycle");
  endtask

  initial begin
    cycle          = 0;
    port_writes    = 0;
    step_count     = 0;
    step_end_cycle = 0;
    irq_rise_cycle = -1;
    reset_pin_n    = 1'b0;
    lane_error     = 1'b0;
    test_reset_discard();
    test_loads();
    test_steps();
    test_errors();
    test_stalls();
    test_held_response();
    test_load_then_start();
    test_configuration();
    test_event_meetings();
    test_saturation();
    test_resets();
    wait_cycles(10);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "kcp_packet_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "kcp_packet_tb timed out");
  end

endmodule
