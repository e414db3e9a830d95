// ---------------------------------------------------------------------------
// fma_reference.sv : release 1.2's multiply-add, reference of the proof
// ---------------------------------------------------------------------------

// Release 1.2's kcp_fma, renamed, with all 74 bits of the coarse shift in
// stage 4. The RTL keeps 32 of them and a sticky bit.

module kcp_fma_reference (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam int LATENCY = 6;

  // The sum is formed in a 74-bit window. The product occupies bits 47:0,
  // and the addend starts at bits 73:50 and moves right by the alignment shift.
  localparam int WINDOW     = 74;
  localparam int PRODUCT    = 48;
  localparam int PADDED     = 80;
  localparam int ADDEND_LSB = 50;

  localparam int EARLY_LEVELS = 4;
  localparam int LATE_LEVELS  = 3;
  localparam int EARLY_ROWS [0:EARLY_LEVELS] = '{24, 16, 11, 8, 6};
  localparam int LATE_ROWS  [0:LATE_LEVELS]  = '{6, 4, 3, 2};

  // Bits of the six stored rows that can be nonzero. The others are zero by
  // the shape of the tree and are not stored.
  localparam int ROW_LSB [0:5] = '{0, 5, 10, 15, 21, 23};
  localparam int ROW_MSB [0:5] = '{37, 32, 46, 43, 44, 46};

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  // -------------------------------------------------------------------------
  // Valid pipeline
  // -------------------------------------------------------------------------

  logic [LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // -------------------------------------------------------------------------
  // Stage 1: decode, exponents, partial products, reduction to six rows
  // -------------------------------------------------------------------------

  // operand fields
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic [22:0] frac_c;

  assign sign_a = in_a[31];
  assign sign_b = in_b[31];
  assign sign_c = in_c[31];
  assign exp_a  = in_a[30:23];
  assign exp_b  = in_b[30:23];
  assign exp_c  = in_c[30:23];
  assign frac_a = in_a[22:0];
  assign frac_b = in_b[22:0];
  assign frac_c = in_c[22:0];

  // operand classes
  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic inf_a;
  logic inf_b;
  logic inf_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;

  assign zero_a = exp_a == 8'h00;
  assign zero_b = exp_b == 8'h00;
  assign zero_c = exp_c == 8'h00;
  assign inf_a  = exp_a == 8'hff && frac_a == '0;
  assign inf_b  = exp_b == 8'hff && frac_b == '0;
  assign inf_c  = exp_c == 8'hff && frac_c == '0;
  assign nan_a  = exp_a == 8'hff && frac_a != '0;
  assign nan_b  = exp_b == 8'hff && frac_b != '0;
  assign nan_c  = exp_c == 8'hff && frac_c != '0;

  // special results
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic invalid;
  logic infinite;
  logic inf_sign;
  logic zero_sign;
  logic subtract;

  assign product_sign = sign_a ^ sign_b;
  assign product_zero = zero_a || zero_b;
  assign product_inf  = inf_a || inf_b;
  assign invalid      = nan_a || nan_b || nan_c
                     || (inf_a && zero_b) || (inf_b && zero_a)
                     || (product_inf && inf_c && product_sign != sign_c);
  assign infinite     = product_inf || inf_c;
  assign inf_sign     = product_inf ? product_sign : sign_c;
  assign zero_sign    = product_zero && zero_c && product_sign && sign_c;
  assign subtract     = product_sign != sign_c && !zero_c;

  // significands, subnormals taken as zero
  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [23:0] mant_c;

  assign mant_a = zero_a ? 24'd0 : {1'b1, frac_a};
  assign mant_b = zero_b ? 24'd0 : {1'b1, frac_b};
  assign mant_c = zero_c ? 24'd0 : {1'b1, frac_c};

  // alignment shift and window exponent
  // Window bit 46 weighs 2^(exp_a + exp_b - 127), so window_exp is the biased
  // exponent of a result whose leading one is at bit 73.
  logic signed [10:0] product_exp;
  logic signed [10:0] exp_difference;
  logic               anchor_on_c;
  logic [6:0]         align_shift;
  logic signed [9:0]  window_exp;

  assign product_exp    = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - 11'sd100;
  assign exp_difference = product_exp - $signed({3'b000, exp_c});
  assign anchor_on_c    = product_zero || (exp_difference < 0 && !zero_c);
  assign window_exp     = anchor_on_c ? $signed({2'b00, exp_c}) : product_exp[9:0];

  always_comb begin
    if (product_zero || exp_difference <= 0) begin
      align_shift = 7'd0;
    end else if (exp_difference > 11'sd127) begin
      align_shift = 7'd127;
    end else begin
      align_shift = exp_difference[6:0];
    end
  end

  // trailing zeros of the addend, for the bits shifted out of the window
  logic [4:0] c_trailing;

  always_comb begin
    c_trailing = 5'd23;
    for (int position = 22; position >= 0; position--) begin
      if (frac_c[position]) begin
        c_trailing = 5'(position);
      end
    end
  end

  // partial products and carry-save reduction, 24 to 6 rows
  // No carry leaves bit 47, because every row is positive and all rows add up
  // to the product.
  logic [PRODUCT-1:0] early_rows [0:EARLY_LEVELS][0:23];

  always_comb begin
    for (int level = 0; level <= EARLY_LEVELS; level++) begin
      for (int row = 0; row < 24; row++) begin
        early_rows[level][row] = '0;
      end
    end

    for (int row = 0; row < 24; row++) begin
      early_rows[0][row] = {24'd0, mant_a & {24{mant_b[row]}}} << row;
    end

    for (int level = 0; level < EARLY_LEVELS; level++) begin
      for (int triple = 0; triple < EARLY_ROWS[level] / 3; triple++) begin
        early_rows[level+1][2*triple]   = early_rows[level][3*triple]
                                        ^ early_rows[level][3*triple+1]
                                        ^ early_rows[level][3*triple+2];
        early_rows[level+1][2*triple+1] = ((early_rows[level][3*triple] & early_rows[level][3*triple+1])
                                        |  (early_rows[level][3*triple] & early_rows[level][3*triple+2])
                                        |  (early_rows[level][3*triple+1] & early_rows[level][3*triple+2])) << 1;
      end
      for (int spare = 0; spare < EARLY_ROWS[level] % 3; spare++) begin
        early_rows[level+1][2*(EARLY_ROWS[level]/3)+spare] = early_rows[level][3*(EARLY_ROWS[level]/3)+spare];
      end
    end
  end

  // stage 1 registers
  logic [23:0]        stage1_mant_c;
  logic [6:0]         stage1_align_shift;
  logic signed [9:0]  stage1_window_exp;
  logic [4:0]         stage1_c_trailing;
  logic               stage1_subtract;
  logic               stage1_product_sign;
  logic               stage1_invalid;
  logic               stage1_infinite;
  logic               stage1_inf_sign;
  logic               stage1_zero_sign;

  always_ff @(posedge clk) begin
    stage1_mant_c       <= mant_c;
    stage1_align_shift  <= align_shift;
    stage1_window_exp   <= window_exp;
    stage1_c_trailing   <= c_trailing;
    stage1_subtract     <= subtract;
    stage1_product_sign <= product_sign;
    stage1_invalid      <= invalid;
    stage1_infinite     <= infinite;
    stage1_inf_sign     <= inf_sign;
    stage1_zero_sign    <= zero_sign;
  end

  // product rows, live bits only
  logic [PRODUCT-1:0] stage1_rows [0:5];

  for (genvar row = 0; row < 6; row++) begin : stage1_row
    logic [ROW_MSB[row]:ROW_LSB[row]] bits;

    always_ff @(posedge clk) begin
      bits <= early_rows[EARLY_LEVELS][row][ROW_MSB[row]:ROW_LSB[row]];
    end

    assign stage1_rows[row] = PRODUCT'(bits) << ROW_LSB[row];
  end

  // -------------------------------------------------------------------------
  // Stage 2: reduction to two rows, addend alignment, 3:2 merge
  // -------------------------------------------------------------------------

  // carry-save reduction, 6 to 2 rows
  logic [PRODUCT-1:0] late_rows [0:LATE_LEVELS][0:5];

  always_comb begin
    for (int level = 0; level <= LATE_LEVELS; level++) begin
      for (int row = 0; row < 6; row++) begin
        late_rows[level][row] = '0;
      end
    end

    for (int row = 0; row < 6; row++) begin
      late_rows[0][row] = stage1_rows[row];
    end

    for (int level = 0; level < LATE_LEVELS; level++) begin
      for (int triple = 0; triple < LATE_ROWS[level] / 3; triple++) begin
        late_rows[level+1][2*triple]   = late_rows[level][3*triple]
                                       ^ late_rows[level][3*triple+1]
                                       ^ late_rows[level][3*triple+2];
        late_rows[level+1][2*triple+1] = ((late_rows[level][3*triple] & late_rows[level][3*triple+1])
                                       |  (late_rows[level][3*triple] & late_rows[level][3*triple+2])
                                       |  (late_rows[level][3*triple+1] & late_rows[level][3*triple+2])) << 1;
      end
      for (int spare = 0; spare < LATE_ROWS[level] % 3; spare++) begin
        late_rows[level+1][2*(LATE_ROWS[level]/3)+spare] = late_rows[level][3*(LATE_ROWS[level]/3)+spare];
      end
    end
  end

  // addend bits shifted out of the window
  // The hidden bit of the addend is set exactly when c is nonzero.
  logic c_lost;

  assign c_lost = stage1_mant_c[23] && {1'b0, stage1_align_shift} > 8'(ADDEND_LSB) + {3'b000, stage1_c_trailing};

  // addend alignment, inverted for a subtraction
  logic [WINDOW-1:0]  addend;
  logic [PRODUCT-1:0] addend_low;
  logic [PRODUCT-1:0] product_sum;
  logic [PRODUCT-1:0] product_carry;
  logic [WINDOW-1:0]  merge_sum;
  logic [PRODUCT-1:0] merge_carry;

  assign addend        = ({stage1_mant_c, 50'd0} >> stage1_align_shift) ^ {WINDOW{stage1_subtract}};
  assign addend_low    = addend[PRODUCT-1:0];
  assign product_sum   = late_rows[LATE_LEVELS][0];
  assign product_carry = late_rows[LATE_LEVELS][1];

  // 3:2 merge
  // Above bit 47 only the addend is nonzero, so no carry forms there.
  assign merge_sum   = {addend[WINDOW-1:PRODUCT], product_sum ^ product_carry ^ addend_low};
  assign merge_carry = (product_sum & product_carry) | (product_sum & addend_low) | (product_carry & addend_low);

  // stage 2 registers
  logic [WINDOW-1:0]  stage2_sum;
  logic [PRODUCT-1:0] stage2_carry;
  logic signed [9:0]  stage2_window_exp;
  logic               stage2_c_lost;
  logic               stage2_subtract;
  logic               stage2_product_sign;
  logic               stage2_invalid;
  logic               stage2_infinite;
  logic               stage2_inf_sign;
  logic               stage2_zero_sign;

  always_ff @(posedge clk) begin
    stage2_sum          <= merge_sum;
    stage2_carry        <= merge_carry;
    stage2_window_exp   <= stage1_window_exp;
    stage2_c_lost       <= c_lost;
    stage2_subtract     <= stage1_subtract;
    stage2_product_sign <= stage1_product_sign;
    stage2_invalid      <= stage1_invalid;
    stage2_infinite     <= stage1_infinite;
    stage2_inf_sign     <= stage1_inf_sign;
    stage2_zero_sign    <= stage1_zero_sign;
  end

  // -------------------------------------------------------------------------
  // Stage 3: carry-propagate add and magnitude
  // -------------------------------------------------------------------------

  // For a subtraction the window holds P + ~C. A carry out means P > C, and
  // the difference is that sum plus one, or the sum itself with a sticky bit
  // when addend bits were shifted out. No carry means C >= P, and C - P is
  // the complement of the sum.
  logic [WINDOW:0]   total;
  logic [WINDOW-1:0] total_plus_one;
  logic              carry_out;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  assign total          = {1'b0, stage2_sum} + {26'd0, stage2_carry, 1'b0};
  assign total_plus_one = stage2_sum + {25'd0, stage2_carry, 1'b1};
  assign carry_out      = total[WINDOW];

  always_comb begin
    if (!stage2_subtract) begin
      magnitude = total[WINDOW-1:0];
    end else if (!carry_out) begin
      magnitude = ~total[WINDOW-1:0];
    end else if (stage2_c_lost) begin
      magnitude = total[WINDOW-1:0];
    end else begin
      magnitude = total_plus_one[WINDOW-1:0];
    end
  end

  assign result_sign = stage2_product_sign ^ (stage2_subtract && !carry_out);

  // stage 3 registers
  logic [WINDOW-1:0] stage3_magnitude;
  logic signed [9:0] stage3_window_exp;
  logic              stage3_c_lost;
  logic              stage3_sign;
  logic              stage3_invalid;
  logic              stage3_infinite;
  logic              stage3_inf_sign;
  logic              stage3_zero_sign;

  always_ff @(posedge clk) begin
    stage3_magnitude  <= magnitude;
    stage3_window_exp <= stage2_window_exp;
    stage3_c_lost     <= stage2_c_lost;
    stage3_sign       <= result_sign;
    stage3_invalid    <= stage2_invalid;
    stage3_infinite   <= stage2_infinite;
    stage3_inf_sign   <= stage2_inf_sign;
    stage3_zero_sign  <= stage2_zero_sign;
  end

  // -------------------------------------------------------------------------
  // Stage 4: leading byte and coarse normalization
  // -------------------------------------------------------------------------

  logic [PADDED-1:0] padded;
  logic [9:0]        byte_nonzero;
  logic [3:0]        leading_byte;
  logic              magnitude_zero;
  logic [WINDOW-1:0] coarse;
  logic signed [9:0] coarse_exp;

  assign padded = {stage3_magnitude, 6'd0};

  for (genvar index = 0; index < 10; index++) begin : byte_flag
    assign byte_nonzero[index] = padded[PADDED-1-8*index -: 8] != 8'd0;
  end

  always_comb begin
    leading_byte = 4'd9;
    for (int index = 9; index >= 0; index--) begin
      if (byte_nonzero[index]) begin
        leading_byte = 4'(index);
      end
    end
  end

  // The coarse shift leaves out the pad bits, which would stay zero.
  assign magnitude_zero = byte_nonzero == '0;
  assign coarse         = stage3_magnitude << {leading_byte, 3'b000};
  assign coarse_exp     = stage3_window_exp - $signed({3'b000, leading_byte, 3'b000});

  // stage 4 registers
  logic [WINDOW-1:0] stage4_coarse;
  logic signed [9:0] stage4_exp;
  logic              stage4_c_lost;
  logic              stage4_sign;
  logic              stage4_zero;
  logic              stage4_invalid;
  logic              stage4_infinite;
  logic              stage4_inf_sign;
  logic              stage4_zero_sign;

  always_ff @(posedge clk) begin
    stage4_coarse    <= coarse;
    stage4_exp       <= coarse_exp;
    stage4_c_lost    <= stage3_c_lost;
    stage4_sign      <= stage3_sign;
    stage4_zero      <= magnitude_zero;
    stage4_invalid   <= stage3_invalid;
    stage4_infinite  <= stage3_infinite;
    stage4_inf_sign  <= stage3_inf_sign;
    stage4_zero_sign <= stage3_zero_sign;
  end

  // -------------------------------------------------------------------------
  // Stage 5: fine normalization and round decision
  // -------------------------------------------------------------------------

  logic [2:0]        fine_shift;
  logic [WINDOW-2:0] normalized;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic signed [9:0] normalized_exp;

  always_comb begin
    fine_shift = 3'd7;
    for (int position = 0; position < 8; position++) begin
      if (stage4_coarse[WINDOW-8+position]) begin
        fine_shift = 3'(7 - position);
      end
    end
  end

  // The leading one is dropped. Every nonzero magnitude has it, and a zero
  // magnitude takes the zero result in stage 6.
  assign normalized     = (WINDOW-1)'(stage4_coarse << fine_shift);
  assign fraction       = normalized[WINDOW-2 -: 23];
  assign guard          = normalized[WINDOW-25];
  assign sticky         = normalized[WINDOW-26:0] != '0 || stage4_c_lost;
  assign round_up       = guard && (sticky || fraction[0]);
  assign normalized_exp = stage4_exp - $signed({7'd0, fine_shift});

  // stage 5 registers
  logic [22:0]       stage5_fraction;
  logic              stage5_round_up;
  logic signed [9:0] stage5_exp;
  logic              stage5_sign;
  logic              stage5_zero;
  logic              stage5_invalid;
  logic              stage5_infinite;
  logic              stage5_inf_sign;
  logic              stage5_zero_sign;

  always_ff @(posedge clk) begin
    stage5_fraction  <= fraction;
    stage5_round_up  <= round_up;
    stage5_exp       <= normalized_exp;
    stage5_sign      <= stage4_sign;
    stage5_zero      <= stage4_zero;
    stage5_invalid   <= stage4_invalid;
    stage5_infinite  <= stage4_infinite;
    stage5_inf_sign  <= stage4_inf_sign;
    stage5_zero_sign <= stage4_zero_sign;
  end

  // -------------------------------------------------------------------------
  // Stage 6: rounding, range and special results
  // -------------------------------------------------------------------------

  logic [24:0]       rounded;
  logic signed [9:0] final_exp;
  logic              overflow;
  logic              underflow;
  logic [31:0]       result;

  // The leading one comes back here. A carry out of the rounding leaves the
  // fraction bits all zero.
  assign rounded   = {2'b01, stage5_fraction} + {24'd0, stage5_round_up};
  assign final_exp = stage5_exp + $signed({9'd0, rounded[24]});
  assign overflow  = final_exp >= 10'sd255;
  assign underflow = final_exp <= 10'sd0;

  always_comb begin
    if (stage5_invalid) begin
      result = CANONICAL_NAN;
    end else if (stage5_infinite) begin
      result = {stage5_inf_sign, 8'hff, 23'd0};
    end else if (stage5_zero) begin
      result = {stage5_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {stage5_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {stage5_sign, 31'd0};
    end else begin
      result = {stage5_sign, final_exp[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
  end

endmodule
