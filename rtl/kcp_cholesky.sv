// ---------------------------------------------------------------------------
// kcp_cholesky.sv : Cholesky and reciprocal unit for S inverse
// ---------------------------------------------------------------------------

module kcp_cholesky (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencer
  input  logic        chol_start,
  input  logic [3:0]  chol_m,
  output logic        chol_busy,
  output logic        chol_done,
  output logic        chol_error,
  output logic        chol_rdy_set,
  output logic [7:0]  chol_rdy_slot,

  // port 0 client
  output logic        p0_req,
  output logic        p0_we,
  output logic [2:0]  p0_bank,
  output logic [8:0]  p0_addr,
  output logic [31:0] p0_wdata,
  input  logic        p0_grant,
  input  logic        p0_rvalid,
  input  logic [31:0] p0_rdata,
  input  logic        p0_wdone
);

  localparam logic [7:0]  BASE_S         = 8'd234;
  localparam logic [7:0]  BASE_S_INVERSE = 8'd237;
  localparam logic [31:0] ZERO_WORD      = 32'h0000_0000;
  localparam logic [31:0] ONE_WORD       = 32'h3f80_0000;
  localparam logic [6:0]  SEED_Y0        = 7'd39;
  localparam logic [6:0]  SEED_H0        = 7'd40;
  localparam int          QUEUE_DEPTH    = 4;
  localparam int          FMA_LATENCY    = 6;

  // Stage k of the issue pipeline holds the multiply-add issued k cycles ago.
  // Stage 1 is the cycle in which kcp_fma samples its operands, and stage 7
  // the cycle in which its result is on out_result.
  localparam int WRITEBACK = FMA_LATENCY + 1;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    RUN,
    FINISH,
    ABORT
  } state_t;

  // -------------------------------------------------------------------------
  // Control state
  // -------------------------------------------------------------------------

  state_t      state;
  logic [3:0]  measurements;
  logic [8:0]  program_counter;
  logic        program_last;
  logic [65:0] micro_op;
  logic        pivot_fail;
  logic        write_grant;
  logic        return_last;
  logic        pipe_empty;
  logic        finished;

  logic [WRITEBACK:1] issue_valid;

  assign chol_busy   = state != IDLE;
  assign write_grant = p0_grant && p0_we;
  assign pipe_empty  = issue_valid == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      measurements    <= 4'd0;
      program_counter <= 9'd0;
    end else begin
      case (state)
        IDLE: begin
          if (chol_start) begin
            state           <= READ;
            measurements    <= chol_m;
            program_counter <= 9'd0;
          end
        end
        READ: begin
          if (p0_rvalid && return_last) begin
            state <= RUN;
          end
        end
        RUN: begin
          program_counter <= program_counter + 9'd1;
          if (pivot_fail) begin
            state <= ABORT;
          end else if (program_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (pivot_fail) begin
            state <= ABORT;
          end else if (finished) begin
            state <= IDLE;
          end
        end
        ABORT: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Unit clock gate
  // -------------------------------------------------------------------------

  logic unit_clk;

  kcp_clock_gate u_gate (
    .clk         (clk),
    .enable      (chol_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // -------------------------------------------------------------------------
  // Read phase requests
  // -------------------------------------------------------------------------

  // Elements s(a, b), a <= b, go out in upper-packed order, row a first.
  // The counters name the next request to load into the port registers.
  logic       request_pending;
  logic [2:0] request_row;
  logic [2:0] request_column;
  logic       port_free;
  logic       request_load;

  assign port_free    = !p0_req || p0_grant;
  assign request_load = state == READ && port_free && request_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_row     <= 3'd0;
      request_column  <= 3'd0;
    end else if (state == IDLE && chol_start) begin
      request_pending <= 1'b1;
      request_row     <= 3'd0;
      request_column  <= 3'd0;
    end else if (request_load) begin
      if (request_column == 3'd7) begin
        request_pending <= request_row != 3'd7;
        request_row     <= request_row + 3'd1;
        request_column  <= request_row + 3'd1;
      end else begin
        request_column <= request_column + 3'd1;
      end
    end
  end

  // Element (a, b) of S lies in tile (a/4, b/4), at bank pair b mod 4, in the
  // north bank for odd a, at word 2t + (a mod 4)/2 of slot t.
  logic [7:0] request_slot;

  assign request_slot = BASE_S + 8'(request_row[2]) + 8'(request_column[2]);

  // -------------------------------------------------------------------------
  // Read phase returns
  // -------------------------------------------------------------------------

  logic [2:0]  return_row;
  logic [2:0]  return_column;
  logic [5:0]  return_index;
  logic        return_write;
  logic        return_inside;
  logic [31:0] return_data;

  assign return_last  = return_row == 3'd7 && return_column == 3'd7;
  assign return_write = state == READ && p0_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_row    <= 3'd0;
      return_column <= 3'd0;
      return_index  <= 6'd0;
    end else if (state == IDLE && chol_start) begin
      return_row    <= 3'd0;
      return_column <= 3'd0;
      return_index  <= 6'd0;
    end else if (return_write) begin
      return_index <= return_index + 6'd1;
      if (return_column == 3'd7) begin
        return_row    <= return_row + 3'd1;
        return_column <= return_row + 3'd1;
      end else begin
        return_column <= return_column + 3'd1;
      end
    end
  end

  // Padding at and beyond m. Since a <= b, b < m covers both indices.
  assign return_inside = {1'b0, return_column} < measurements;

  always_comb begin
    if (return_inside) begin
      return_data = p0_rdata;
    end else if (return_row == return_column) begin
      return_data = ONE_WORD;
    end else begin
      return_data = ZERO_WORD;
    end
  end

  // -------------------------------------------------------------------------
  // Program fetch
  // -------------------------------------------------------------------------

  kcp_chol_program u_program (
    .addr     (program_counter),
    .micro_op (micro_op),
    .last     (program_last)
  );

  // micro-op fields
  logic       op_fma;
  logic       op_negate;
  logic [6:0] op_dst;
  logic [6:0] op_a;
  logic [6:0] op_b;
  logic [6:0] op_c;
  logic       op_seed;
  logic [6:0] op_seed_d;
  logic [6:0] op_seed_y0;
  logic [6:0] op_seed_h0;
  logic       op_out;
  logic [6:0] op_out_src;
  logic [5:0] op_out_index;
  logic       fetch;

  assign op_fma       = micro_op[65];
  assign op_negate    = micro_op[64];
  assign op_dst       = micro_op[63:57];
  assign op_a         = micro_op[56:50];
  assign op_b         = micro_op[49:43];
  assign op_c         = micro_op[42:36];
  assign op_seed      = micro_op[35];
  assign op_seed_d    = micro_op[34:28];
  assign op_seed_y0   = micro_op[27:21];
  assign op_seed_h0   = micro_op[20:14];
  assign op_out       = micro_op[13];
  assign op_out_src   = micro_op[12:6];
  assign op_out_index = micro_op[5:0];
  assign fetch        = state == RUN && !pivot_fail;

  // read stage
  logic            read_fma;
  logic            read_seed;
  logic            read_out;
  logic            read_negate;
  logic [6:0]      read_dst;
  logic [3:0][6:0] read_index;
  logic [5:0]      read_out_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fma  <= 1'b0;
      read_seed <= 1'b0;
      read_out  <= 1'b0;
    end else begin
      read_fma  <= fetch && op_fma;
      read_seed <= fetch && op_seed;
      read_out  <= fetch && op_out;
    end
  end

  // The seed's d and the output word share the fourth read port.
  always_ff @(posedge unit_clk) begin
    read_negate    <= op_negate;
    read_dst       <= op_dst;
    read_index[0]  <= op_a;
    read_index[1]  <= op_b;
    read_index[2]  <= op_c;
    read_index[3]  <= op_seed ? op_seed_d : op_out_src;
    read_out_index <= op_out_index;
  end

  // -------------------------------------------------------------------------
  // Register file
  // -------------------------------------------------------------------------

  logic [3:0][31:0] file_data;
  logic             write_valid;
  logic [6:0]       write_index;
  logic [31:0]      write_data;
  logic             seed_fire;
  logic [31:0]      seed_y0;
  logic [31:0]      seed_h0;
  logic             seed_ok;
  logic [31:0]      fma_result;
  logic             fma_out_valid;

  logic [WRITEBACK:1][6:0] issue_dst;

  // Read returns and multiply-add results never meet, since the program
  // starts after the last return.
  always_comb begin
    write_valid = return_write || issue_valid[WRITEBACK];
    if (return_write) begin
      write_index = {1'b0, return_index};
      write_data  = return_data;
    end else begin
      write_index = issue_dst[WRITEBACK];
      write_data  = fma_result;
    end
  end

  kcp_chol_registers u_registers (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_data  (write_data),
    .seed_write  (seed_fire),
    .seed_y0     (seed_y0),
    .seed_h0     (seed_h0),
    .read_index  (read_index),
    .read_data   (file_data)
  );

  // -------------------------------------------------------------------------
  // Operand stage
  // -------------------------------------------------------------------------

  // A result issued seven words back is on out_result while the register
  // file still holds the old value, so it is taken here. One issued six
  // words back arrives a cycle later and is taken in front of kcp_fma.
  logic [3:0]       write_match;
  logic [3:0]       near_match;
  logic [3:0][31:0] operand_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_match[p]  = issue_valid[WRITEBACK] && issue_dst[WRITEBACK] == read_index[p];
      near_match[p]   = issue_valid[WRITEBACK - 1] && issue_dst[WRITEBACK - 1] == read_index[p];
      operand_next[p] = write_match[p] ? fma_result : file_data[p];
    end
  end

  logic             operand_seed;
  logic             operand_out;
  logic             operand_negate;
  logic [3:0][3:0]  operand_near;
  logic [3:0][31:0] operand;
  logic [5:0]       operand_out_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_seed <= 1'b0;
      operand_out  <= 1'b0;
    end else begin
      operand_seed <= read_seed && !pivot_fail;
      operand_out  <= read_out && !pivot_fail;
    end
  end

  always_ff @(posedge unit_clk) begin
    operand_negate    <= read_negate;
    operand           <= operand_next;
    operand_out_index <= read_out_index;
    for (int p = 0; p < 4; p++) begin
      operand_near[p] <= {4{near_match[p]}};
    end
  end

  logic [3:0][31:0] operand_value;
  logic [31:0]      fma_a;

  // The select is kept once per byte to keep its fan-out off the path into
  // the multiply-add.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        operand_value[p][8 * b +: 8] = operand_near[p][b] ? fma_result[8 * b +: 8] : operand[p][8 * b +: 8];
      end
    end
  end

  assign fma_a = {operand_value[0][31] ^ operand_negate, operand_value[0][30:0]};

  // -------------------------------------------------------------------------
  // Issue pipeline and multiply-add
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid[1] <= read_fma && !pivot_fail;
      for (int k = 2; k <= WRITEBACK; k++) begin
        issue_valid[k] <= issue_valid[k - 1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    issue_dst[1] <= read_dst;
    for (int k = 2; k <= WRITEBACK; k++) begin
      issue_dst[k] <= issue_dst[k - 1];
    end
  end

  kcp_fma u_fma (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .in_valid   (issue_valid[1]),
    .in_a       (fma_a),
    .in_b       (operand_value[1]),
    .in_c       (operand_value[2]),
    .out_valid  (fma_out_valid),
    .out_result (fma_result)
  );

  // -------------------------------------------------------------------------
  // Seed step and pivot check
  // -------------------------------------------------------------------------

  kcp_rsqrt_seed u_seed (
    .pivot (operand_value[3]),
    .y0    (seed_y0),
    .h0    (seed_h0),
    .ok    (seed_ok)
  );

  assign seed_fire  = operand_seed;
  assign pivot_fail = seed_fire && !seed_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chol_error <= 1'b0;
    end else begin
      chol_error <= pivot_fail;
    end
  end

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  logic [QUEUE_DEPTH-1:0][5:0]  queue_index;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic                         queue_push;
  logic                         queue_pop;
  logic [5:0]                   head_index;

  assign queue_push = operand_out;
  assign queue_pop  = state != READ && port_free && queue_count != 3'd0;
  assign head_index = queue_index[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Each entry has its own gate, so the entries need no load enable.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [5:0]  entry_index;

    kcp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((queue_push && queue_write == 2'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= operand_value[3];
      entry_index <= operand_out_index;
    end

    assign queue_data[e]  = entry_data;
    assign queue_index[e] = entry_index;
  end

  // -------------------------------------------------------------------------
  // Port 0 requests
  // -------------------------------------------------------------------------

  // The client bus runs to the bank write registers of both bank rows, so
  // it starts at registers. A request stays until its grant, and the next
  // one loads at that grant.
  logic [1:0] request_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_req <= 1'b0;
    end else if (port_free) begin
      p0_req <= request_load || queue_pop;
    end
  end

  logic port_clk;

  kcp_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (request_load || queue_pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Reads load only in the read phase and writes only after it. Word (r, c)
  // of S inverse tile t goes to bank {r mod 2, c}, word 2 (237 + t) + r/2.
  always_ff @(posedge port_clk) begin
    p0_we        <= queue_pop;
    p0_wdata     <= queue_data[queue_read];
    request_tile <= head_index[5:4];
    if (queue_pop) begin
      p0_bank <= head_index[2:0];
      p0_addr <= {BASE_S_INVERSE + 8'(head_index[5:4]), head_index[3]};
    end else begin
      p0_bank <= {request_row[0], request_column[1:0]};
      p0_addr <= {request_slot, request_row[1]};
    end
  end

  // -------------------------------------------------------------------------
  // Tile completion
  // -------------------------------------------------------------------------

  // A tile is complete when its sixteenth word is granted. The word reaches
  // its SRAM write edge at the end of the second cycle after the grant, and
  // the pulse is high in that cycle.
  logic [2:0][3:0] tile_count;
  logic [2:0]      tile_complete;
  logic            tile_granted;
  logic [7:0]      tile_granted_slot;

  assign finished = chol_rdy_set && tile_complete == 3'b111;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count        <= '0;
      tile_complete     <= '0;
      tile_granted      <= 1'b0;
      tile_granted_slot <= 8'd0;
      chol_rdy_set      <= 1'b0;
      chol_rdy_slot     <= 8'd0;
      chol_done         <= 1'b0;
    end else begin
      tile_granted      <= 1'b0;
      chol_rdy_set      <= tile_granted;
      chol_rdy_slot     <= tile_granted_slot;
      chol_done         <= finished;
      if (state == IDLE && chol_start) begin
        tile_count    <= '0;
        tile_complete <= '0;
      end else if (write_grant) begin
        tile_count[request_tile] <= tile_count[request_tile] + 4'd1;
        if (tile_count[request_tile] == 4'd15) begin
          tile_complete[request_tile] <= 1'b1;
          tile_granted                <= 1'b1;
          tile_granted_slot           <= BASE_S_INVERSE + 8'(request_tile);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (chol_start) begin
        assert (state == IDLE);
      end
      if (p0_rvalid) begin
        assert (state == READ);
      end
      assert (!(return_write && issue_valid[WRITEBACK]));
      assert (fma_out_valid == issue_valid[WRITEBACK]);
      assert (!(queue_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop));
      if (queue_pop) begin
        assert (head_index[5:4] != 2'd3);
      end
      if (pivot_fail) begin
        assert (queue_count == 3'd0 && !p0_req && tile_count == '0);
      end
      if (p0_grant) begin
        assert (p0_req);
      end
      if (chol_rdy_set) begin
        assert (p0_wdone);
      end
      if (fetch && op_seed) begin
        assert (!op_out && op_seed_y0 == SEED_Y0 && op_seed_h0 == SEED_H0);
      end
    end
  end

endmodule
