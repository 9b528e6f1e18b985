// ============================================================================
// pme_fp_mul.sv : FP32 multiplier, four-stage pipeline
// ============================================================================

module pme_fp_mul
  import pme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] y
);

  // The partial product tree is cut after its sixth carry-save level, so the
  // second stage holds three rows and the final carry-propagate add starts
  // the third stage.
  localparam int TREE_CUT = 6;

  // ==========================================================================
  // Valid pipeline and stage clocks
  // ==========================================================================

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else if (advance) begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign out_valid = valid_4;

  logic load_1;
  logic load_2;
  logic load_3;
  logic load_4;
  logic clk_1;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  assign load_1 = in_valid & advance;
  assign load_2 = valid_1 & advance;
  assign load_3 = valid_2 & advance;
  assign load_4 = valid_3 & advance;

  pme_clock_gate u_gate_1 (.clk(clk), .enable(load_1), .test_enable(scan_en), .gated_clk(clk_1));
  pme_clock_gate u_gate_2 (.clk(clk), .enable(load_2), .test_enable(scan_en), .gated_clk(clk_2));
  pme_clock_gate u_gate_3 (.clk(clk), .enable(load_3), .test_enable(scan_en), .gated_clk(clk_3));
  pme_clock_gate u_gate_4 (.clk(clk), .enable(load_4), .test_enable(scan_en), .gated_clk(clk_4));

  // ==========================================================================
  // Stage 1: operand decode and exponent sum
  // ==========================================================================

  logic       a_exp_zero;
  logic       b_exp_zero;
  logic       a_exp_max;
  logic       b_exp_max;
  logic       a_nan;
  logic       b_nan;
  logic       special_nan;
  logic       special_inf;
  logic       special_zero;
  logic [9:0] exp_sum;

  assign a_exp_zero = (a[30:23] == 8'h00);
  assign b_exp_zero = (b[30:23] == 8'h00);
  assign a_exp_max  = (a[30:23] == 8'hff);
  assign b_exp_max  = (b[30:23] == 8'hff);
  assign a_nan      = a_exp_max & (a[22:0] != 23'd0);
  assign b_nan      = b_exp_max & (b[22:0] != 23'd0);

  // Subnormal operands are flushed, so an all-zero exponent means zero
  assign special_nan  = a_nan | b_nan | (a_exp_max & b_exp_zero) | (b_exp_max & a_exp_zero);
  assign special_inf  = a_exp_max | b_exp_max;
  assign special_zero = a_exp_zero | b_exp_zero;

  // Biased exponent of the product before normalization, signed
  assign exp_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [9:0]  s1_exp;
  logic [23:0] s1_mant_a;
  logic [23:0] s1_mant_b;

  always_ff @(posedge clk_1) begin
    s1_sign   <= a[31] ^ b[31];
    s1_nan    <= special_nan;
    s1_inf    <= special_inf;
    s1_zero   <= special_zero;
    s1_exp    <= exp_sum;
    s1_mant_a <= {1'b1, a[22:0]};
    s1_mant_b <= {1'b1, b[22:0]};
  end

  // ==========================================================================
  // Stage 2: partial products and carry-save tree
  // ==========================================================================

  function automatic logic [47:0] csa_sum(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] first, input logic [47:0] second, input logic [47:0] third);
    return {(first[46:0] & second[46:0]) | (first[46:0] & third[46:0]) | (second[46:0] & third[46:0]), 1'b0};
  endfunction

  // Rows left after each three-to-two level
  function automatic int tree_rows(input int level);
    case (level)
      0:       return 24;
      1:       return 16;
      2:       return 11;
      3:       return 8;
      4:       return 6;
      5:       return 4;
      6:       return 3;
      default: return 2;
    endcase
  endfunction

  logic [47:0] tree [0:TREE_CUT][0:23];

  always_comb begin
    for (int level = 0; level <= TREE_CUT; level++) begin
      for (int row = 0; row < 24; row++) begin
        tree[level][row] = 48'd0;
      end
    end

    // Partial products
    for (int row = 0; row < 24; row++) begin
      tree[0][row] = {24'd0, s1_mant_a & {24{s1_mant_b[row]}}} << row;
    end

    // Three-to-two reduction, leftover rows passed down
    for (int level = 1; level <= TREE_CUT; level++) begin
      for (int group = 0; group < 8; group++) begin
        if (group < tree_rows(level - 1) / 3) begin
          tree[level][2*group]   = csa_sum(tree[level-1][3*group], tree[level-1][3*group+1], tree[level-1][3*group+2]);
          tree[level][2*group+1] = csa_carry(tree[level-1][3*group], tree[level-1][3*group+1], tree[level-1][3*group+2]);
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < tree_rows(level - 1) % 3) begin
          tree[level][2*(tree_rows(level - 1)/3) + rest] = tree[level-1][3*(tree_rows(level - 1)/3) + rest];
        end
      end
    end
  end

  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [9:0]  s2_exp;
  logic [9:0]  s2_exp_next;
  logic [47:0] s2_row_0;
  logic [47:0] s2_row_1;
  logic [47:0] s2_row_2;

  always_ff @(posedge clk_2) begin
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf;
    s2_zero     <= s1_zero;
    s2_exp      <= s1_exp;
    s2_exp_next <= s1_exp + 10'd1;
    s2_row_0    <= tree[TREE_CUT][0];
    s2_row_1    <= tree[TREE_CUT][1];
    s2_row_2    <= tree[TREE_CUT][2];
  end

  // ==========================================================================
  // Stage 3: final add
  // ==========================================================================

  // The carry-propagate add fills this stage alone. The product's top 26
  // bits and the sticky of the rest are kept, and the normalization and
  // round decision move to stage 4, which has room for them beside the
  // increment.
  logic [47:0] last_sum;
  logic [47:0] last_carry;
  logic [47:0] product;

  assign last_sum   = csa_sum(s2_row_0, s2_row_1, s2_row_2);
  assign last_carry = csa_carry(s2_row_0, s2_row_1, s2_row_2);
  assign product    = last_sum + last_carry;

  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;
  logic [9:0]  s3_exp;
  logic [9:0]  s3_exp_next;
  logic [25:0] s3_top;
  logic        s3_sticky;

  always_ff @(posedge clk_3) begin
    s3_sign     <= s2_sign;
    s3_nan      <= s2_nan;
    s3_inf      <= s2_inf;
    s3_zero     <= s2_zero;
    s3_exp      <= s2_exp;
    s3_exp_next <= s2_exp_next;
    s3_top      <= product[47:22];
    s3_sticky   <= |product[21:0];
  end

  // ==========================================================================
  // Stage 4: normalize, round, range check, pack
  // ==========================================================================

  // Product of two significands lies in [2^46, 2^48), and s3_top[25] is
  // product[47].
  logic [23:0] mant;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [9:0]  exp_normal;
  logic        carry;

  always_comb begin
    if (s3_top[25]) begin
      mant       = s3_top[25:2];
      round_bit  = s3_top[1];
      sticky     = s3_top[0] | s3_sticky;
      exp_normal = s3_exp_next;
    end else begin
      mant       = s3_top[24:1];
      round_bit  = s3_top[0];
      sticky     = s3_sticky;
      exp_normal = s3_exp;
    end
  end

  assign round_up = round_bit & (sticky | mant[0]);
  assign carry    = round_up & (&mant);

  // The range is that of the rounded result, and results below 2^-126
  // flush to zero.
  logic [22:0] rounded;
  logic [9:0]  exp_next;
  logic [9:0]  exp_final;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;

  assign rounded   = mant[22:0] + {22'd0, round_up};
  assign exp_next  = exp_normal + 10'd1;
  assign exp_final = carry ? exp_next : exp_normal;
  assign overflow  = !exp_normal[9] & (carry ? (exp_normal[8:0] >= 9'd254) : (exp_normal[8:0] >= 9'd255));
  assign underflow = carry ? (exp_normal[9] & (exp_normal != 10'h3ff)) : (exp_normal[9] | (exp_normal == 10'd0));

  always_comb begin
    if (s3_nan) begin
      result = FP_QNAN;
    end else if (s3_inf | (!s3_zero & overflow)) begin
      result = {s3_sign, 8'hff, 23'd0};
    end else if (s3_zero | underflow) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exp_final[7:0], rounded};
    end
  end

  always_ff @(posedge clk_4) begin
    y <= result;
  end

endmodule
