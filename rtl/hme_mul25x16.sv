// ============================================================================
// hme_mul25x16.sv : Signed 25x16 multiplier, two stages
// ============================================================================

module hme_mul25x16 (
  input  logic        clk,
  input  logic [24:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [40:0] product
);

  // Sign-extension constant of the eight rows, -sum(2^(25+2i)) mod 2^41
  localparam logic [40:0] ROW_SIGN_CONSTANT = 41'h0AAAB << 25;

  function automatic logic [40:0] csa_sum(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    csa_sum = a ^ b ^ c;
  endfunction

  function automatic logic [40:0] csa_carry(input logic [40:0] a, input logic [40:0] b, input logic [40:0] c);
    csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Booth encoding
  // ==========================================================================

  logic [16:0] padded;
  logic [7:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_neg;

  assign padded = {multiplier, 1'b0};

  for (genvar row = 0; row < 8; row++) begin : g_digit
    assign digit_one[row] = padded[2*row+1] ^ padded[2*row];
    assign digit_two[row] = (padded[2*row+2] & ~padded[2*row+1] & ~padded[2*row]) | (~padded[2*row+2] & padded[2*row+1] & padded[2*row]);
    assign digit_neg[row] = padded[2*row+2];
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Every copy drives at most half of the array, so the copies must stay apart
  // through synthesis. The multiplicand is copied per row group (rows 0-3 and
  // 4-7) and each digit select per column half (columns 0-12 and 13-25).
  logic [24:0] multiplicand_low;
  logic [24:0] multiplicand_high;
  logic [7:0]  one_low;
  logic [7:0]  two_low;
  logic [7:0]  neg_low;
  logic [7:0]  one_high;
  logic [7:0]  two_high;
  logic [7:0]  neg_high;

  (* keep *)
  always_ff @(posedge clk) begin
    multiplicand_low <= multiplicand;
    one_low          <= digit_one;
    two_low          <= digit_two;
    neg_low          <= digit_neg;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    multiplicand_high <= multiplicand;
    one_high          <= digit_one;
    two_high          <= digit_two;
    neg_high          <= digit_neg;
  end

  // ==========================================================================
  // M1: partial products and carry-save tree
  // ==========================================================================

  logic [26:0] operand_low;
  logic [26:0] operand_high;
  logic [15:0] negate_bits;
  logic [40:0] rows [9];

  assign operand_low  = {multiplicand_low[24], multiplicand_low, 1'b0};
  assign operand_high = {multiplicand_high[24], multiplicand_high, 1'b0};

  // Each row is held as {~sign, value[24:0]}, and the constant restores the
  // sign extension. The negate bit of row i goes to bit 2i of the last row.
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic [26:0] operand;
    logic [25:0] partial;

    assign operand        = (row < 4) ? operand_low : operand_high;
    assign partial[12:0]  = (({13{one_low[row]}} & operand[13:1]) | ({13{two_low[row]}} & operand[12:0])) ^ {13{neg_low[row]}};
    assign partial[25:13] = (({13{one_high[row]}} & operand[26:14]) | ({13{two_high[row]}} & operand[25:13])) ^ {13{neg_high[row]}};
    assign rows[row]      = 41'({~partial[25], partial[24:0]}) << (2 * row);

    assign negate_bits[2*row]   = neg_low[row];
    assign negate_bits[2*row+1] = 1'b0;
  end

  assign rows[8] = ROW_SIGN_CONSTANT | 41'(negate_bits);

  // Nine rows to two in four levels
  logic [40:0] level1 [6];
  logic [40:0] level2 [4];
  logic [40:0] level3 [3];
  logic [40:0] tree_sum;
  logic [40:0] tree_carry;

  assign level1[0] = csa_sum(rows[0], rows[1], rows[2]);
  assign level1[1] = csa_carry(rows[0], rows[1], rows[2]);
  assign level1[2] = csa_sum(rows[3], rows[4], rows[5]);
  assign level1[3] = csa_carry(rows[3], rows[4], rows[5]);
  assign level1[4] = csa_sum(rows[6], rows[7], rows[8]);
  assign level1[5] = csa_carry(rows[6], rows[7], rows[8]);

  assign level2[0] = csa_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = csa_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = csa_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = csa_carry(level1[3], level1[4], level1[5]);

  assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign tree_sum   = csa_sum(level3[0], level3[1], level3[2]);
  assign tree_carry = csa_carry(level3[0], level3[1], level3[2]);

  logic [40:0] m1_sum;
  logic [40:0] m1_carry;

  always_ff @(posedge clk) begin
    m1_sum   <= tree_sum;
    m1_carry <= tree_carry;
  end

  // ==========================================================================
  // M2: carry-propagate add
  // ==========================================================================

  always_ff @(posedge clk) begin
    product <= m1_sum + m1_carry;
  end

endmodule
