// ---------------------------------------------------------------------------
// kcp_packet.sv : command packet decoder, responses and interrupt
// ---------------------------------------------------------------------------

module kcp_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        irq,

  output logic        step_start,
  output logic [4:0]  step_n,
  output logic [3:0]  step_m,
  output logic [3:0]  step_buf,
  output logic        step_p_copy,
  input  logic        step_running,
  input  logic        step_end,
  input  logic        step_pivot_error,

  input  logic        lane_error,

  output logic        cfg_valid,
  output logic [2:0]  cfg_reg,
  output logic [31:0] cfg_data,

  output logic        p0_req,
  output logic        p0_we,
  output logic [2:0]  p0_bank,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_wdata,
  input  logic        p0_grant,
  input  logic        p0_rvalid,
  input  logic [31:0] p0_rdata
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CLASS_NOP         = 4'h0;
  localparam logic [3:0] CLASS_REG_WRITE   = 4'h1;
  localparam logic [3:0] CLASS_TILE_LOAD   = 4'h2;
  localparam logic [3:0] CLASS_STEP_START  = 4'h3;
  localparam logic [3:0] CLASS_READBACK    = 4'h4;
  localparam logic [3:0] CLASS_STATUS      = 4'h5;
  localparam logic [3:0] CLASS_IRQ_CLEAR   = 4'h6;
  localparam logic [3:0] CLASS_LANE_CONFIG = 4'h7;

  localparam logic [2:0] MATRIX_F = 3'd0;
  localparam logic [2:0] MATRIX_Q = 3'd1;
  localparam logic [2:0] MATRIX_H = 3'd2;
  localparam logic [2:0] MATRIX_R = 3'd3;
  localparam logic [2:0] MATRIX_P = 3'd4;

  localparam int FLAG_PIVOT     = 0;
  localparam int FLAG_NONFINITE = 1;
  localparam int FLAG_CLASS     = 2;
  localparam int FLAG_FIELD     = 3;
  localparam int FLAG_SHORT     = 4;
  localparam int FLAG_LONG      = 5;

  // Response queue depth, counting words in flight from port 0
  localparam logic [2:0] RESPONSE_ROOM = 3'd4;

  // Lane command spacing: a configuration follows the last one after 5 cycles
  localparam logic [2:0] CONFIG_QUIET = 3'd4;

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    WAIT_STEP,
    PAYLOAD,
    READ,
    STATUS_WORDS
  } state_t;

  // ---------------------------------------------------------------------------
  // Input and output queues
  // ---------------------------------------------------------------------------

  logic        step_busy;
  logic        release_hold;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_header;
  logic        head_held;
  logic        start_accepted;

  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        popped;
  logic        popped_last;

  kcp_packet_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .step_busy      (step_busy),
    .release_hold   (release_hold),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last),
    .head_header    (head_header),
    .head_held      (head_held),
    .start_accepted (start_accepted)
  );

  kcp_packet_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .popped        (popped),
    .popped_last   (popped_last)
  );

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  state_t      state;
  logic [31:0] command;
  logic        command_held;
  logic        tail_discard;
  logic [3:0]  word;
  logic [5:0]  tile_index;
  logic [3:0]  returned;
  logic [2:0]  pending;
  logic        response_done;

  logic        running;
  logic        p_copy;
  logic [3:0]  buffer_select;
  logic [3:0]  loaded;

  logic [7:0]  event_count;
  logic [7:0]  handled;
  logic [5:0]  error_flags;
  logic        irq_q;

  logic [15:0] wait_cycles;
  logic [15:0] run_cycles;
  logic [15:0] last_cycles;
  logic [24:0] status_snapshot;
  logic [15:0] cycles_snapshot;

  logic        step_start_q;
  logic [4:0]  step_n_q;
  logic [3:0]  step_m_q;
  logic [3:0]  step_buf_q;
  logic        step_p_copy_q;

  logic        cfg_valid_q;
  logic [2:0]  cfg_reg_q;
  logic [31:0] cfg_data_q;
  logic [2:0]  cfg_quiet;

  logic        p0_req_q;
  logic        p0_we_q;
  logic [2:0]  p0_bank_q;
  logic [8:0]  p0_addr_q;
  logic [31:0] p0_wdata_q;

  assign step_busy = running | step_running;

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic [3:0] head_class;
  logic [2:0] head_matrix;
  logic [2:0] head_row;
  logic [2:0] head_column;
  logic [4:0] head_states;
  logic [3:0] head_measurements;
  logic       class_reserved;
  logic       has_payload;
  logic       tile_in_range;
  logic       field_error;
  logic [5:0] head_index;
  logic [5:0] upper_row_base;

  always_comb begin
    head_class        = head_data[31:28];
    head_matrix       = head_data[26:24];
    head_row          = head_data[10:8];
    head_column       = head_data[2:0];
    head_states       = head_data[12:8];
    head_measurements = head_data[3:0];

    class_reserved = head_class[3];
    has_payload    = (head_class == CLASS_REG_WRITE) |
                     (head_class == CLASS_TILE_LOAD) |
                     (head_class == CLASS_LANE_CONFIG);

    // tile ranges by matrix
    case (head_matrix)
      MATRIX_F: tile_in_range = (head_row <= 3'd5) & (head_column <= 3'd5);
      MATRIX_Q: tile_in_range = (head_row <= head_column) & (head_column <= 3'd5);
      MATRIX_H: tile_in_range = (head_row <= 3'd1) & (head_column <= 3'd5);
      MATRIX_R: tile_in_range = (head_row <= head_column) & (head_column <= 3'd1);
      MATRIX_P: tile_in_range = (head_row <= head_column) & (head_column <= 3'd5);
      default:  tile_in_range = 1'b0;
    endcase

    case (head_class)
      CLASS_REG_WRITE:  field_error = (head_data[7:0] != 8'h00);
      CLASS_TILE_LOAD:  field_error = ~tile_in_range;
      CLASS_STEP_START: field_error = (head_states == 5'd0) | (head_states > 5'd24) |
                                      (head_measurements == 4'd0) |
                                      (head_measurements > 4'd8);
      CLASS_READBACK:   field_error = (head_matrix != MATRIX_P) | ~tile_in_range;
      default:          field_error = 1'b0;
    endcase

    // tile index inside its region
    case (head_row)
      3'd0:    upper_row_base = 6'd0;
      3'd1:    upper_row_base = 6'd6;
      3'd2:    upper_row_base = 6'd11;
      3'd3:    upper_row_base = 6'd15;
      3'd4:    upper_row_base = 6'd18;
      default: upper_row_base = 6'd20;
    endcase
    case (head_matrix)
      MATRIX_F: head_index = {head_row, 2'b00} + {1'b0, head_row, 1'b0} + {3'b000, head_column};
      MATRIX_H: head_index = {head_row, 2'b00} + {1'b0, head_row, 1'b0} + {3'b000, head_column};
      MATRIX_R: head_index = {3'b000, head_row} + {3'b000, head_column};
      default:  head_index = upper_row_base + {3'b000, head_column} - {3'b000, head_row};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bank address of the current word
  // ---------------------------------------------------------------------------

  // Element (r, c) of slot t lies in bank c + 4 (r mod 2) at word 2t + r/2.
  logic [2:0] command_matrix;
  logic [1:0] matrix_select;
  logic       target_buffer;
  logic [7:0] region_base;
  logic [7:0] tile_slot;

  always_comb begin
    command_matrix = command[26:24];
    matrix_select  = command_matrix[1:0];
    if (command_matrix == MATRIX_P) begin
      target_buffer = p_copy;
    end else begin
      target_buffer = ~buffer_select[matrix_select];
    end
    case ({command_matrix, target_buffer})
      {MATRIX_F, 1'b0}: region_base = 8'd42;
      {MATRIX_F, 1'b1}: region_base = 8'd78;
      {MATRIX_Q, 1'b0}: region_base = 8'd114;
      {MATRIX_Q, 1'b1}: region_base = 8'd135;
      {MATRIX_H, 1'b0}: region_base = 8'd156;
      {MATRIX_H, 1'b1}: region_base = 8'd168;
      {MATRIX_R, 1'b0}: region_base = 8'd180;
      {MATRIX_R, 1'b1}: region_base = 8'd183;
      {MATRIX_P, 1'b1}: region_base = 8'd21;
      default:          region_base = 8'd0;
    endcase
    tile_slot = region_base + {2'b00, tile_index};
  end

  // ---------------------------------------------------------------------------
  // Command sequencing
  // ---------------------------------------------------------------------------

  state_t      state_next;
  logic        take_header;
  logic        release_command;
  logic        error_class;
  logic        error_field;
  logic        error_short;
  logic        error_long;
  logic        launch;
  logic        config_issue;
  logic        load_word;
  logic        read_issue;
  logic        push_reserve;
  logic        clear_irq;
  logic        clear_flags;
  logic        take_snapshot;
  logic        advance_word;
  logic        port_free;
  logic [3:0]  command_class;
  logic [24:0] status_fields;

  assign command_class = command[31:28];
  assign port_free     = ~p0_req_q | p0_grant;

  // READBACK and STATUS hold the input until their last word has left.
  assign release_hold  = release_command | response_done;

  assign status_fields = {event_count, handled, error_flags, p_copy, running, irq_q};

  always_comb begin
    state_next      = state;
    pop             = 1'b0;
    release_command = 1'b0;
    take_header     = 1'b0;
    error_class     = 1'b0;
    error_field     = 1'b0;
    error_short     = 1'b0;
    error_long      = 1'b0;
    launch          = 1'b0;
    config_issue    = 1'b0;
    load_word       = 1'b0;
    read_issue      = 1'b0;
    push_reserve    = 1'b0;
    push            = p0_rvalid;
    push_data       = p0_rdata;
    push_last       = (returned == 4'd15);
    clear_irq       = 1'b0;
    clear_flags     = 1'b0;
    take_snapshot   = 1'b0;
    advance_word    = 1'b0;

    case (state)

      // rest of a packet, or the words up to the first TLAST after reset
      DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = HEADER;
          end
        end
      end

      HEADER: begin
        if (head_valid) begin
          take_header = 1'b1;
          if (class_reserved) begin
            pop             = 1'b1;
            error_class     = 1'b1;
            release_command = head_held;
            state_next      = head_last ? HEADER : DISCARD;
          end else if (field_error) begin
            pop             = 1'b1;
            error_field     = 1'b1;
            release_command = head_held;
            state_next      = head_last ? HEADER : DISCARD;
          end else if (has_payload && head_last) begin
            pop             = 1'b1;
            error_short     = 1'b1;
            release_command = head_held;
          end else begin
            case (head_class)
              CLASS_NOP: begin
                pop        = 1'b1;
                error_long = ~head_last;
                state_next = head_last ? HEADER : DISCARD;
              end
              CLASS_IRQ_CLEAR: begin
                pop        = 1'b1;
                clear_irq  = 1'b1;
                error_long = ~head_last;
                state_next = head_last ? HEADER : DISCARD;
              end
              CLASS_REG_WRITE: begin
                pop        = 1'b1;
                state_next = PAYLOAD;
              end
              CLASS_TILE_LOAD: begin
                pop        = 1'b1;
                state_next = (head_matrix == MATRIX_P) ? WAIT_STEP : PAYLOAD;
              end
              CLASS_STATUS: begin
                if (pending <= RESPONSE_ROOM - 3'd3) begin
                  pop           = 1'b1;
                  error_long    = ~head_last;
                  take_snapshot = 1'b1;
                  push          = 1'b1;
                  push_data     = head_data;
                  push_last     = 1'b0;
                  push_reserve  = 1'b1;
                  state_next    = STATUS_WORDS;
                end
              end
              default: begin
                // STEP_START, READBACK and LANE_CONFIG
                pop        = 1'b1;
                error_long = ~has_payload & ~head_last;
                state_next = WAIT_STEP;
              end
            endcase
          end
        end
      end

      // commands that wait for the end of a running step
      WAIT_STEP: begin
        if (!step_busy) begin
          case (command_class)
            CLASS_STEP_START: begin
              // Launch only after the last load word has been granted, so
              // that the step reads every tile loaded ahead of it.
              if (cfg_quiet == 3'd0 && !p0_req_q) begin
                launch          = 1'b1;
                release_command = command_held;
                state_next      = tail_discard ? DISCARD : HEADER;
              end
            end
            CLASS_READBACK: begin
              if (pending < RESPONSE_ROOM) begin
                push         = 1'b1;
                push_data    = command;
                push_last    = 1'b0;
                push_reserve = 1'b1;
                state_next   = READ;
              end
            end
            default: begin
              // TILE_LOAD of P and LANE_CONFIG
              release_command = command_held;
              state_next      = PAYLOAD;
            end
          endcase
        end
      end

      PAYLOAD: begin
        if (head_valid) begin
          case (command_class)
            CLASS_REG_WRITE: begin
              pop         = 1'b1;
              clear_flags = 1'b1;
              error_long  = ~head_last;
              state_next  = head_last ? HEADER : DISCARD;
            end
            CLASS_LANE_CONFIG: begin
              if (cfg_quiet == 3'd0) begin
                pop          = 1'b1;
                config_issue = 1'b1;
                error_long   = ~head_last;
                state_next   = head_last ? HEADER : DISCARD;
              end
            end
            default: begin
              // TILE_LOAD
              if (port_free) begin
                pop          = 1'b1;
                load_word    = 1'b1;
                advance_word = 1'b1;
                if (word == 4'd15) begin
                  error_long = ~head_last;
                  state_next = head_last ? HEADER : DISCARD;
                end else if (head_last) begin
                  error_short = 1'b1;
                  state_next  = HEADER;
                end
              end
            end
          endcase
        end
      end

      // READBACK: sixteen port 0 reads, each with a reserved response entry
      READ: begin
        if (port_free && pending < RESPONSE_ROOM) begin
          read_issue   = 1'b1;
          push_reserve = 1'b1;
          advance_word = 1'b1;
          if (word == 4'd15) begin
            state_next = tail_discard ? DISCARD : HEADER;
          end
        end
      end

      STATUS_WORDS: begin
        if (pending < RESPONSE_ROOM) begin
          push         = 1'b1;
          push_reserve = 1'b1;
          advance_word = 1'b1;
          if (word == 4'd0) begin
            push_data = {status_snapshot[24:9], 2'b00, status_snapshot[8:3], 5'b00000,
                         status_snapshot[2:0]};
            push_last = 1'b0;
          end else begin
            push_data  = {16'h0000, cycles_snapshot};
            push_last  = 1'b1;
            state_next = tail_discard ? DISCARD : HEADER;
          end
        end
      end

      default: begin
        state_next = DISCARD;
      end

    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencing registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= DISCARD;
      command_held  <= 1'b0;
      tail_discard  <= 1'b0;
      word          <= '0;
      tile_index    <= '0;
      returned      <= '0;
      pending       <= '0;
      response_done <= 1'b0;
    end else begin
      state         <= state_next;
      response_done <= popped_last;
      if (take_header) begin
        command_held <= head_held;
        tail_discard <= ~head_last;
        tile_index   <= head_index;
        word         <= '0;
      end else if (advance_word) begin
        word <= word + 4'd1;
      end
      if (p0_rvalid) begin
        returned <= returned + 4'd1;
      end
      pending <= pending + {2'b00, push_reserve} - {2'b00, popped};
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      command <= head_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0 client
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_req_q  <= 1'b0;
      p0_we_q   <= 1'b0;
      p0_bank_q <= '0;
      p0_addr_q <= '0;
    end else if (load_word || read_issue) begin
      p0_req_q  <= 1'b1;
      p0_we_q   <= load_word;
      p0_bank_q <= word[2:0];
      p0_addr_q <= {tile_slot, word[3]};
    end else if (p0_grant) begin
      p0_req_q  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      p0_wdata_q <= head_data;
    end
  end

  assign p0_req   = p0_req_q;
  assign p0_we    = p0_we_q;
  assign p0_bank  = p0_bank_q;
  assign p0_addr  = p0_addr_q;
  assign p0_wdata = p0_wdata_q;

  // ---------------------------------------------------------------------------
  // Step control, buffers and current P
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      p_copy        <= 1'b0;
      buffer_select <= '0;
      loaded        <= '0;
      step_start_q  <= 1'b0;
      step_n_q      <= '0;
      step_m_q      <= '0;
      step_buf_q    <= '0;
      step_p_copy_q <= 1'b0;
    end else begin
      step_start_q <= launch;
      if (launch) begin
        running       <= 1'b1;
        buffer_select <= buffer_select ^ loaded;
        loaded        <= '0;
        step_n_q      <= command[12:8];
        step_m_q      <= command[3:0];
        step_buf_q    <= buffer_select ^ loaded;
        step_p_copy_q <= p_copy;
      end else begin
        if (step_end) begin
          running <= 1'b0;
        end
        if (load_word && command_matrix != MATRIX_P) begin
          loaded[matrix_select] <= 1'b1;
        end
      end
      if (step_end && !step_pivot_error) begin
        p_copy <= ~p_copy;
      end
    end
  end

  assign step_start  = step_start_q;
  assign step_n      = step_n_q;
  assign step_m      = step_m_q;
  assign step_buf    = step_buf_q;
  assign step_p_copy = step_p_copy_q;

  // ---------------------------------------------------------------------------
  // Step cycle count
  // ---------------------------------------------------------------------------

  // The count of a waiting STEP_START runs from its header's acceptance and
  // moves to the running count at launch, since a step may still be running
  // when the next header arrives.
  logic [15:0] wait_cycles_next;
  logic [15:0] run_cycles_next;

  always_comb begin
    wait_cycles_next = (wait_cycles == 16'hffff) ? wait_cycles : wait_cycles + 16'd1;
    run_cycles_next  = (run_cycles == 16'hffff) ? run_cycles : run_cycles + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      run_cycles  <= '0;
      last_cycles <= '0;
    end else begin
      wait_cycles <= start_accepted ? 16'd1 : wait_cycles_next;
      run_cycles  <= launch ? wait_cycles_next : run_cycles_next;
      if (step_end) begin
        last_cycles <= run_cycles_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Errors, events and interrupt
  // ---------------------------------------------------------------------------

  logic [5:0] flags_set;
  logic [5:0] flags_clear;
  logic       packet_event;
  logic [7:0] event_count_next;
  logic [7:0] handled_next;

  always_comb begin
    flags_set                 = '0;
    flags_set[FLAG_PIVOT]     = step_end & step_pivot_error;
    flags_set[FLAG_NONFINITE] = lane_error;
    flags_set[FLAG_CLASS]     = error_class;
    flags_set[FLAG_FIELD]     = error_field;
    flags_set[FLAG_SHORT]     = error_short;
    flags_set[FLAG_LONG]      = error_long;
    flags_clear               = clear_flags ? head_data[5:0] : 6'b000000;

    packet_event     = error_class | error_field | error_short | error_long;
    event_count_next = event_count + {7'b0000000, packet_event} + {7'b0000000, step_end};
    handled_next     = clear_irq ? head_data[7:0] : handled;
  end

  // A flag found in the cycle of its clear stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      handled     <= '0;
      error_flags <= '0;
      irq_q       <= 1'b0;
    end else begin
      event_count <= event_count_next;
      handled     <= handled_next;
      error_flags <= (error_flags & ~flags_clear) | flags_set;
      irq_q       <= (event_count_next != handled_next);
    end
  end

  assign irq = irq_q;

  // STATUS contents at header decode
  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      status_snapshot <= status_fields;
      cycles_snapshot <= last_cycles;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_reg_q   <= '0;
      cfg_quiet   <= '0;
    end else begin
      cfg_valid_q <= config_issue;
      if (config_issue) begin
        cfg_reg_q <= command[2:0];
        cfg_quiet <= CONFIG_QUIET;
      end else if (cfg_quiet != 3'd0) begin
        cfg_quiet <= cfg_quiet - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_issue) begin
      cfg_data_q <= head_data;
    end
  end

  assign cfg_valid = cfg_valid_q;
  assign cfg_reg   = cfg_reg_q;
  assign cfg_data  = cfg_data_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  header_framing: assert property (@(posedge clk) disable iff (!rst_n)
    (head_valid && (state == HEADER)) |-> head_header);
  payload_framing: assert property (@(posedge clk) disable iff (!rst_n)
    (head_valid && (state == DISCARD || state == PAYLOAD)) |-> !head_header);
  single_push: assert property (@(posedge clk) disable iff (!rst_n)
    !(p0_rvalid && push_reserve && state != READ));
  start_idle: assert property (@(posedge clk) disable iff (!rst_n)
    launch |-> !step_running);

endmodule
