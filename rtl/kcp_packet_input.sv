// ---------------------------------------------------------------------------
// kcp_packet_input.sv : command stream acceptance and word queue
// ---------------------------------------------------------------------------

module kcp_packet_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        step_busy,
  input  logic        release_hold,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_last,
  output logic        head_header,
  output logic        head_held,
  output logic        start_accepted
);

  localparam int DEPTH = 4;

  localparam logic [3:0] CLASS_TILE_LOAD   = 4'h2;
  localparam logic [3:0] CLASS_STEP_START  = 4'h3;
  localparam logic [3:0] CLASS_READBACK    = 4'h4;
  localparam logic [3:0] CLASS_STATUS      = 4'h5;
  localparam logic [3:0] CLASS_LANE_CONFIG = 4'h7;
  localparam logic [2:0] MATRIX_P          = 3'd4;

  logic             ready_q;
  logic             at_header;
  logic             hold;
  logic [2:0]       count;
  logic [31:0]      entry_data   [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_header;
  logic [DEPTH-1:0] entry_held;

  logic       accept;
  logic       header_word;
  logic [3:0] word_class;
  logic       stall_class;
  logic       hold_word;
  logic       hold_next;
  logic [2:0] write_index;
  logic [2:0] count_next;

  // Acceptance
  // The ready register is masked by the synchronizer output so that a beat
  // is refused in the very cycle in which the asynchronous reset falls.
  assign s_axis_tready = ready_q & rst_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // Header classification
  // A word is a header exactly when the word accepted before it carried
  // TLAST, whatever the fate of that packet was.
  always_comb begin
    word_class  = s_axis_tdata[31:28];
    header_word = accept & at_header;
    stall_class = 1'b0;
    case (word_class)
      CLASS_STEP_START:  stall_class = 1'b1;
      CLASS_READBACK:    stall_class = 1'b1;
      CLASS_STATUS:      stall_class = 1'b1;
      CLASS_LANE_CONFIG: stall_class = 1'b1;
      CLASS_TILE_LOAD:   stall_class = (s_axis_tdata[26:24] == MATRIX_P) & step_busy;
      default:           stall_class = 1'b0;
    endcase
    hold_word      = header_word & stall_class;
    start_accepted = header_word & (word_class == CLASS_STEP_START);
  end

  // Queue bookkeeping
  always_comb begin
    write_index = count - {2'b00, pop};
    count_next  = count + {2'b00, accept} - {2'b00, pop};
    hold_next   = hold_word | (hold & ~release_hold);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      at_header <= 1'b0;
      hold      <= 1'b0;
      count     <= '0;
    end else begin
      ready_q <= ~hold_next & (count_next < 3'(DEPTH));
      hold    <= hold_next;
      count   <= count_next;
      if (accept) begin
        at_header <= s_axis_tlast;
      end
    end
  end

  // Queue entries
  // Entry 0 is the head, so the decoder reads a register and not a mux. The
  // entries behind it can change only while the queue holds a word.
  logic queue_clk;

  kcp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (count != 3'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  for (genvar k = 0; k < DEPTH; k++) begin : entry
    logic        entry_clk;
    logic        write;
    logic        shift;
    logic        next_last;
    logic        next_header;
    logic        next_held;
    logic [31:0] next_data;
    logic        last;
    logic        header;
    logic        held;
    logic [31:0] data;

    if (k == 0) begin : head
      assign entry_clk = clk;
    end else begin : tail
      assign entry_clk = queue_clk;
    end

    if (k < DEPTH - 1) begin : inner
      assign shift       = pop;
      assign next_last   = entry_last[k + 1];
      assign next_header = entry_header[k + 1];
      assign next_held   = entry_held[k + 1];
      assign next_data   = entry_data[k + 1];
    end else begin : back
      assign shift       = 1'b0;
      assign next_last   = 1'b0;
      assign next_header = 1'b0;
      assign next_held   = 1'b0;
      assign next_data   = '0;
    end

    assign write = accept && write_index == 3'(k);

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        last   <= 1'b0;
        header <= 1'b0;
        held   <= 1'b0;
      end else if (write) begin
        last   <= s_axis_tlast;
        header <= header_word;
        held   <= hold_word;
      end else if (shift) begin
        last   <= next_last;
        header <= next_header;
        held   <= next_held;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (write) begin
        data <= s_axis_tdata;
      end else if (shift) begin
        data <= next_data;
      end
    end

    assign entry_last[k]   = last;
    assign entry_header[k] = header;
    assign entry_held[k]   = held;
    assign entry_data[k]   = data;
  end

  assign head_valid  = (count != 3'd0);
  assign head_data   = entry_data[0];
  assign head_last   = entry_last[0];
  assign head_header = entry_header[0];
  assign head_held   = entry_held[0];

  // Queue checks
  input_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && count == 3'd0));
  input_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && !pop && count == 3'(DEPTH)));

endmodule
