// ---------------------------------------------------------------------------
// kcp_fetch.sv : operand fetch engine of one lane
// ---------------------------------------------------------------------------

module kcp_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         job_push,
  input  logic [2:0]   job_phase,
  input  logic [2:0]   job_row,
  input  logic [2:0]   job_column,
  input  logic [1:0]   job_width,
  input  logic [2:0]   job_ksteps,
  input  logic         job_init,
  output logic         job_space,

  input  logic [3:0]   buffer_select,
  input  logic         input_copy,
  input  logic [255:0] ready_bits,
  input  logic         skip_ready,

  input  logic         lane_free,

  output logic         rd_valid,
  output logic [8:0]   rd_addr,
  output logic [2:0]   rd_dest,
  output logic         rd_transpose,
  output logic         rd_last,

  output logic         idle
);

  // -------------------------------------------------------------------------
  // Phases, regions and memory map
  // -------------------------------------------------------------------------

  localparam logic [2:0] PHASE_A       = 3'd1;
  localparam logic [2:0] PHASE_PREDICT = 3'd2;
  localparam logic [2:0] PHASE_U       = 3'd3;
  localparam logic [2:0] PHASE_S       = 3'd4;
  localparam logic [2:0] PHASE_K       = 3'd6;
  localparam logic [2:0] PHASE_UPDATE  = 3'd7;

  localparam logic [3:0] REGION_P_INPUT  = 4'd0;
  localparam logic [3:0] REGION_P_OUTPUT = 4'd1;
  localparam logic [3:0] REGION_F        = 4'd2;
  localparam logic [3:0] REGION_Q        = 4'd3;
  localparam logic [3:0] REGION_H        = 4'd4;
  localparam logic [3:0] REGION_R        = 4'd5;
  localparam logic [3:0] REGION_A        = 4'd6;
  localparam logic [3:0] REGION_U        = 4'd7;
  localparam logic [3:0] REGION_S        = 4'd8;
  localparam logic [3:0] REGION_S_INV    = 4'd9;
  localparam logic [3:0] REGION_K        = 4'd10;

  localparam logic [7:0] BASE_P0     = 8'd0;
  localparam logic [7:0] BASE_P1     = 8'd21;
  localparam logic [7:0] BASE_F0     = 8'd42;
  localparam logic [7:0] BASE_F1     = 8'd78;
  localparam logic [7:0] BASE_Q0     = 8'd114;
  localparam logic [7:0] BASE_Q1     = 8'd135;
  localparam logic [7:0] BASE_H0     = 8'd156;
  localparam logic [7:0] BASE_H1     = 8'd168;
  localparam logic [7:0] BASE_R0     = 8'd180;
  localparam logic [7:0] BASE_R1     = 8'd183;
  localparam logic [7:0] BASE_A      = 8'd186;
  localparam logic [7:0] BASE_U      = 8'd222;
  localparam logic [7:0] BASE_S      = 8'd234;
  localparam logic [7:0] BASE_S_INV  = 8'd237;
  localparam logic [7:0] BASE_K      = 8'd240;

  localparam logic [2:0] DEST_X     = 3'd0;
  localparam logic [2:0] DEST_Y     = 3'd1;
  localparam logic [2:0] DEST_INIT  = 3'd4;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  // Every register of the engine holds while it has no job, no tile in
  // flight and no returned buffer to count.
  logic       active_valid;
  logic       waiting_valid;
  logic       coordinate_valid;
  logic       slot_valid;
  logic       slot_checked;
  logic       engine_enable;
  logic       engine_clk;

  assign engine_enable = job_push || active_valid || waiting_valid || coordinate_valid
                      || slot_valid || slot_checked || rd_valid || lane_free || !rst_n;

  kcp_clock_gate u_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // -------------------------------------------------------------------------
  // Jobs
  // -------------------------------------------------------------------------

  // The active job is walked by the tile cursor, and a second job waits
  // behind it. Both are plain registers so that the cursor decode starts
  // from flops.
  logic [2:0] active_phase;
  logic [2:0] active_row;
  logic [2:0] active_column;
  logic [1:0] active_width;
  logic [2:0] active_ksteps;
  logic       active_init;

  logic [2:0] waiting_phase;
  logic [2:0] waiting_row;
  logic [2:0] waiting_column;
  logic [1:0] waiting_width;
  logic [2:0] waiting_ksteps;
  logic       waiting_init;

  logic       job_done;
  logic       active_load;
  logic       active_from_waiting;

  assign active_load         = !active_valid || job_done;
  assign active_from_waiting = waiting_valid;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      active_valid  <= 1'b0;
      waiting_valid <= 1'b0;
    end else begin
      if (active_load) begin
        active_valid <= waiting_valid || job_push;
      end
      if (active_load && waiting_valid) begin
        waiting_valid <= job_push;
      end else if (job_push && !active_load) begin
        waiting_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (active_load) begin
      if (active_from_waiting) begin
        active_phase  <= waiting_phase;
        active_row    <= waiting_row;
        active_column <= waiting_column;
        active_width  <= waiting_width;
        active_ksteps <= waiting_ksteps;
        active_init   <= waiting_init;
      end else begin
        active_phase  <= job_phase;
        active_row    <= job_row;
        active_column <= job_column;
        active_width  <= job_width;
        active_ksteps <= job_ksteps;
        active_init   <= job_init;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (job_push && (waiting_valid || !active_load)) begin
      waiting_phase  <= job_phase;
      waiting_row    <= job_row;
      waiting_column <= job_column;
      waiting_width  <= job_width;
      waiting_ksteps <= job_ksteps;
      waiting_init   <= job_init;
    end
  end

  assign job_space = !waiting_valid;

  // -------------------------------------------------------------------------
  // Tile cursor
  // -------------------------------------------------------------------------

  // Each k step reads X, then Y of every column used, then in the first k
  // step of a job with an initial tile I of every column used.
  localparam logic [1:0] KIND_X    = 2'd0;
  localparam logic [1:0] KIND_Y    = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  logic [1:0] cursor_kind;
  logic [1:0] cursor_lane_column;
  logic [2:0] cursor_tile_column;
  logic [2:0] cursor_kstep;
  logic       cursor_first_kstep;
  logic       cursor_final_kstep;

  logic       with_init;
  logic       column_end;
  logic       part_last;
  logic       coordinate_load;

  assign with_init  = active_init && cursor_first_kstep;
  assign column_end = cursor_lane_column == active_width;
  assign part_last  = column_end && (cursor_kind == KIND_INIT || (cursor_kind == KIND_Y && !with_init));
  assign job_done   = coordinate_load && part_last && cursor_final_kstep;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      cursor_kind        <= KIND_X;
      cursor_lane_column <= 2'd0;
      cursor_tile_column <= 3'd0;
      cursor_kstep       <= 3'd0;
      cursor_first_kstep <= 1'b1;
      cursor_final_kstep <= 1'b0;
    end else if (active_load) begin
      cursor_kind        <= KIND_X;
      cursor_lane_column <= 2'd0;
      cursor_tile_column <= active_from_waiting ? waiting_column : job_column;
      cursor_kstep       <= 3'd0;
      cursor_first_kstep <= 1'b1;
      cursor_final_kstep <= (active_from_waiting ? waiting_ksteps : job_ksteps) == 3'd1;
    end else if (coordinate_load) begin
      if (part_last) begin
        cursor_kind        <= KIND_X;
        cursor_lane_column <= 2'd0;
        cursor_tile_column <= active_column;
        cursor_kstep       <= cursor_kstep + 3'd1;
        cursor_first_kstep <= 1'b0;
        cursor_final_kstep <= cursor_kstep + 3'd2 == active_ksteps;
      end else if (cursor_kind == KIND_X) begin
        cursor_kind        <= KIND_Y;
      end else if (!column_end) begin
        cursor_lane_column <= cursor_lane_column + 2'd1;
        cursor_tile_column <= cursor_tile_column + 3'd1;
      end else begin
        cursor_kind        <= KIND_INIT;
        cursor_lane_column <= 2'd0;
        cursor_tile_column <= active_column;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tile coordinates
  // -------------------------------------------------------------------------

  // (first, second) name the tile as the operand table writes it; symmetric
  // regions then swap a lower tile to its stored upper partner.
  logic       part_is_x;
  logic       part_is_y;
  logic [3:0] named_region;
  logic [2:0] named_first;
  logic [2:0] named_second;
  logic       named_transpose;
  logic       named_symmetric;

  assign part_is_x = cursor_kind == KIND_X;
  assign part_is_y = cursor_kind == KIND_Y;

  always_comb begin
    named_region    = REGION_F;
    named_first     = active_row;
    named_second    = cursor_kstep;
    named_transpose = 1'b0;

    if (part_is_x) begin
      case (active_phase)
        PHASE_A:       named_region = REGION_F;
        PHASE_PREDICT: named_region = REGION_A;
        PHASE_U:       named_region = REGION_P_OUTPUT;
        PHASE_S:       named_region = REGION_H;
        PHASE_K:       named_region = REGION_U;
        default:       named_region = REGION_K;
      endcase
    end else if (part_is_y) begin
      case (active_phase)
        PHASE_A: begin
          named_region = REGION_P_INPUT;
          named_first  = cursor_kstep;
          named_second = cursor_tile_column;
        end
        PHASE_PREDICT: begin
          named_region    = REGION_F;
          named_first     = cursor_tile_column;
          named_transpose = 1'b1;
        end
        PHASE_U: begin
          named_region    = REGION_H;
          named_first     = cursor_tile_column;
          named_transpose = 1'b1;
        end
        PHASE_S: begin
          named_region = REGION_U;
          named_first  = cursor_kstep;
          named_second = cursor_tile_column;
        end
        PHASE_K: begin
          named_region = REGION_S_INV;
          named_first  = cursor_kstep;
          named_second = cursor_tile_column;
        end
        default: begin
          named_region    = REGION_U;
          named_first     = cursor_tile_column;
          named_transpose = 1'b1;
        end
      endcase
    end else begin
      named_second = cursor_tile_column;
      case (active_phase)
        PHASE_PREDICT: named_region = REGION_Q;
        PHASE_S:       named_region = REGION_R;
        default:       named_region = REGION_P_OUTPUT;
      endcase
    end
  end

  always_comb begin
    case (named_region)
      REGION_P_INPUT,
      REGION_P_OUTPUT,
      REGION_Q,
      REGION_R,
      REGION_S,
      REGION_S_INV: named_symmetric = 1'b1;
      default:      named_symmetric = 1'b0;
    endcase
  end

  // stored tile
  logic [2:0] stored_row;
  logic [2:0] stored_column;
  logic       stored_transpose;

  always_comb begin
    if (named_symmetric && named_first > named_second) begin
      stored_row       = named_second;
      stored_column    = named_first;
      stored_transpose = 1'b1;
    end else begin
      stored_row       = named_first;
      stored_column    = named_second;
      stored_transpose = named_transpose;
    end
  end

  // The slot is split into a base, a row term and the column, and the sum
  // is formed in the next stage.
  logic [5:0] upper_offset;
  logic [7:0] region_base;
  logic [5:0] row_term;
  logic       region_waits;

  always_comb begin
    case (stored_row)
      3'd0:    upper_offset = 6'd0;
      3'd1:    upper_offset = 6'd5;
      3'd2:    upper_offset = 6'd9;
      3'd3:    upper_offset = 6'd12;
      3'd4:    upper_offset = 6'd14;
      default: upper_offset = 6'd15;
    endcase
  end

  always_comb begin
    region_waits = 1'b0;
    case (named_region)
      REGION_P_INPUT: begin
        region_base = input_copy ? BASE_P1 : BASE_P0;
        row_term    = upper_offset;
      end
      REGION_P_OUTPUT: begin
        region_base  = input_copy ? BASE_P0 : BASE_P1;
        row_term     = upper_offset;
        region_waits = 1'b1;
      end
      REGION_F: begin
        region_base = buffer_select[0] ? BASE_F1 : BASE_F0;
        row_term    = 6'd6 * 6'(stored_row);
      end
      REGION_Q: begin
        region_base = buffer_select[1] ? BASE_Q1 : BASE_Q0;
        row_term    = upper_offset;
      end
      REGION_H: begin
        region_base = buffer_select[2] ? BASE_H1 : BASE_H0;
        row_term    = 6'd6 * 6'(stored_row);
      end
      REGION_R: begin
        region_base = buffer_select[3] ? BASE_R1 : BASE_R0;
        row_term    = 6'(stored_row);
      end
      REGION_A: begin
        region_base  = BASE_A;
        row_term     = 6'd6 * 6'(stored_row);
        region_waits = 1'b1;
      end
      REGION_U: begin
        region_base  = BASE_U;
        row_term     = 6'd2 * 6'(stored_row);
        region_waits = 1'b1;
      end
      REGION_S: begin
        region_base  = BASE_S;
        row_term     = 6'(stored_row);
        region_waits = 1'b1;
      end
      REGION_S_INV: begin
        region_base  = BASE_S_INV;
        row_term     = 6'(stored_row);
        region_waits = 1'b1;
      end
      default: begin
        region_base  = BASE_K;
        row_term     = 6'd2 * 6'(stored_row);
        region_waits = 1'b1;
      end
    endcase
  end

  // coordinate stage
  logic       coordinate_advance;
  logic [7:0] coordinate_base;
  logic [5:0] coordinate_row_term;
  logic [2:0] coordinate_column;
  logic       coordinate_waits;
  logic       coordinate_transpose;
  logic [2:0] coordinate_dest;
  logic       coordinate_first;
  logic       coordinate_last;

  assign coordinate_load = active_valid && (!coordinate_valid || coordinate_advance);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      coordinate_valid <= 1'b0;
    end else if (coordinate_load) begin
      coordinate_valid <= 1'b1;
    end else if (coordinate_advance) begin
      coordinate_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (coordinate_load) begin
      coordinate_base      <= region_base;
      coordinate_row_term  <= row_term;
      coordinate_column    <= stored_column;
      coordinate_waits     <= region_waits;
      coordinate_transpose <= stored_transpose;
      if (part_is_x) begin
        coordinate_dest <= DEST_X;
      end else if (part_is_y) begin
        coordinate_dest <= DEST_Y + 3'(cursor_lane_column);
      end else begin
        coordinate_dest <= DEST_INIT + 3'(cursor_lane_column);
      end
      coordinate_first <= part_is_x;
      coordinate_last  <= part_last;
    end
  end

  // -------------------------------------------------------------------------
  // Tile slot
  // -------------------------------------------------------------------------

  logic       slot_advance;
  logic       slot_load;
  logic [7:0] slot_number;
  logic       slot_waits;
  logic       slot_transpose;
  logic [2:0] slot_dest;
  logic       slot_first;
  logic       slot_last;

  assign slot_load          = coordinate_valid && (!slot_valid || slot_advance);
  assign coordinate_advance = slot_load;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (slot_load) begin
      slot_valid <= 1'b1;
    end else if (slot_advance) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      slot_number <= 8'd0;
    end else if (slot_load) begin
      slot_number <= coordinate_base + 8'(coordinate_row_term) + 8'(coordinate_column);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (slot_load) begin
      slot_waits     <= coordinate_waits;
      slot_transpose <= coordinate_transpose;
      slot_dest      <= coordinate_dest;
      slot_first     <= coordinate_first;
      slot_last      <= coordinate_last;
    end
  end

  // -------------------------------------------------------------------------
  // Ready check
  // -------------------------------------------------------------------------

  // The ready bit is looked up from the registered slot and is valid one
  // cycle after the slot stage loads. Bits only rise within a step, so a
  // value that is one cycle old can delay a tile but never pass a stale one.
  logic slot_ready;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      slot_ready   <= 1'b0;
      slot_checked <= 1'b0;
    end else begin
      slot_ready   <= ready_bits[slot_number];
      slot_checked <= slot_valid && !slot_load;
    end
  end

  // -------------------------------------------------------------------------
  // Operand buffer credits
  // -------------------------------------------------------------------------

  logic [1:0] credits;
  logic       credit_take;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - 2'(credit_take) + 2'(lane_free);
    end
  end

  // -------------------------------------------------------------------------
  // Read requests
  // -------------------------------------------------------------------------

  logic [2:0] beat;
  logic [7:0] tile_slot;
  logic       tile_last;
  logic       issue_free;
  logic       tile_start;

  assign issue_free   = !rd_valid || beat == 3'd7;
  assign tile_start   = slot_valid && slot_checked && issue_free
                     && (slot_ready || !slot_waits || skip_ready)
                     && (!slot_first || credits != 2'd0);
  assign slot_advance = tile_start;
  assign credit_take  = tile_start && slot_first;

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      beat     <= 3'd0;
    end else if (tile_start) begin
      rd_valid <= 1'b1;
      rd_last  <= 1'b0;
      beat     <= 3'd0;
    end else if (rd_valid && beat != 3'd7) begin
      rd_last  <= tile_last && beat == 3'd6;
      beat     <= beat + 3'd1;
    end else begin
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      tile_slot    <= 8'd0;
      tile_last    <= 1'b0;
      rd_dest      <= 3'd0;
      rd_transpose <= 1'b0;
    end else if (tile_start) begin
      tile_slot    <= slot_number;
      tile_last    <= slot_last;
      rd_dest      <= slot_dest;
      rd_transpose <= slot_transpose;
    end
  end

  // Words 2t hold tile rows 0 and 1, words 2t + 1 rows 2 and 3.
  assign rd_addr = {tile_slot, beat[2]};

  assign idle = !active_valid && !waiting_valid && !coordinate_valid && !slot_valid && !rd_valid;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(job_push && waiting_valid && !active_load));
      assert (!job_push || job_phase inside {PHASE_A, PHASE_PREDICT, PHASE_U, PHASE_S, PHASE_K, PHASE_UPDATE});
      assert (!(lane_free && credits == 2'd2 && !credit_take));
    end
  end

endmodule
