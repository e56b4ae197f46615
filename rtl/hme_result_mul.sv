// ============================================================================
// hme_result_mul.sv : Two-stage Booth multiply-add of rounded phasors
// ============================================================================

module hme_result_mul #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [23:0]      multiplicand,
  input  logic             multiplicand_round,
  input  logic [23:0]      multiplier,
  input  logic             multiplier_round,
  input  logic             accumulate,
  output logic [WIDTH-1:0] sum
);

  // The operands are (multiplicand + multiplicand_round) and (multiplier +
  // multiplier_round). Every signed row carries an inverted sign bit, and
  // this constant takes back the 2^(24+2i) of Booth row i and the 2^23 of
  // the rounding row.
  localparam logic [WIDTH-1:0] SIGN_FIX = WIDTH'(64'd0 - 64'h0000_5555_5580_0000);

  function automatic logic [WIDTH-1:0] save_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // ==========================================================================
  // Booth digits and rounding row
  // ==========================================================================

  // A low bit of multiplier_round in place of zero makes the digits sum to
  // multiplier + multiplier_round. The rounding of the multiplicand is one
  // more row, multiplicand_round times that sum.
  logic [24:0] booth;
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_negative;
  logic [23:0] round_part;
  logic        round_both;

  assign booth = {multiplier, multiplier_round};

  for (genvar i = 0; i < 12; i++) begin : g_digit
    assign digit_one[i]      = booth[2*i+1] ^ booth[2*i];
    assign digit_two[i]      = (booth[2*i+2] & ~booth[2*i+1] & ~booth[2*i])
                             | (~booth[2*i+2] & booth[2*i+1] & booth[2*i]);
    assign digit_negative[i] = booth[2*i+2];
  end

  assign round_part = multiplier & {24{multiplicand_round}};
  assign round_both = multiplicand_round & multiplier_round;

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  // The copies must stay apart through synthesis, so that each drives half
  // of the array. The multiplicand is copied per row group (rows 0-5 and
  // 6-11) and each digit per column half (bits 0-12 and 13-24).
  logic [23:0] multiplicand_low;
  logic [23:0] multiplicand_high;
  logic [11:0] one_low;
  logic [11:0] two_low;
  logic [11:0] negative_low;
  logic [11:0] one_high;
  logic [11:0] two_high;
  logic [11:0] negative_high;
  logic [23:0] round_row;
  logic        round_bit;

  (* keep *)
  always_ff @(posedge clk) begin
    multiplicand_low <= multiplicand;
    one_low          <= digit_one;
    two_low          <= digit_two;
    negative_low     <= digit_negative;
    round_row        <= round_part;
    round_bit        <= round_both;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    multiplicand_high <= multiplicand;
    one_high          <= digit_one;
    two_high          <= digit_two;
    negative_high     <= digit_negative;
  end

  // ==========================================================================
  // Stage 1: Booth rows and carry-save tree
  // ==========================================================================

  // The second product of a pair takes the two rows of the first as well, so
  // the pair leaves the tree as one sum and carry. The flag that admits them
  // is registered with the operands, one copy per half word.
  localparam int LOW = WIDTH / 2;

  logic             accumulate_low;
  logic             accumulate_high;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_low <= 1'b0;
    end else begin
      accumulate_low <= accumulate;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_high <= 1'b0;
    end else begin
      accumulate_high <= accumulate;
    end
  end

  logic [25:0]      operand_low;
  logic [25:0]      operand_high;
  logic [WIDTH-1:0] row [16];

  assign operand_low  = {multiplicand_low[23], multiplicand_low, 1'b0};
  assign operand_high = {multiplicand_high[23], multiplicand_high, 1'b0};

  // The +1 of a negated row sits in the free bits below the next row
  for (genvar i = 0; i < 12; i++) begin : g_row
    logic [25:0] operand;
    logic [24:0] partial;

    assign operand        = (i < 6) ? operand_low : operand_high;
    assign partial[12:0]  = (({13{one_low[i]}} & operand[13:1]) | ({13{two_low[i]}} & operand[12:0]))
                          ^ {13{negative_low[i]}};
    assign partial[24:13] = (({12{one_high[i]}} & operand[25:14]) | ({12{two_high[i]}} & operand[24:13]))
                          ^ {12{negative_high[i]}};

    if (i == 0) begin : g_first
      assign row[i] = WIDTH'({~partial[24], partial[23:0]});
    end else begin : g_next
      assign row[i] = (WIDTH'({~partial[24], partial[23:0]}) << (2 * i))
                    | (WIDTH'(negative_low[i-1]) << (2 * i - 2));
    end
  end

  assign row[12] = SIGN_FIX | (WIDTH'(negative_low[11]) << 22) | WIDTH'(round_bit);
  assign row[13] = WIDTH'({~round_row[23], round_row[22:0]});

  assign row[14][LOW-1:0]     = sum_row[LOW-1:0] & {LOW{accumulate_low}};
  assign row[14][WIDTH-1:LOW] = sum_row[WIDTH-1:LOW] & {(WIDTH - LOW){accumulate_high}};
  assign row[15][LOW-1:0]     = carry_row[LOW-1:0] & {LOW{accumulate_low}};
  assign row[15][WIDTH-1:LOW] = carry_row[WIDTH-1:LOW] & {(WIDTH - LOW){accumulate_high}};

  // 16 rows to 11. The constant, rounding and first-product rows are ready
  // early, so three of them meet in their own adder.
  logic [WIDTH-1:0] level1_sum [5];
  logic [WIDTH-1:0] level1_carry [5];

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign level1_sum[i]   = save_sum(row[3*i], row[3*i+1], row[3*i+2]);
    assign level1_carry[i] = save_carry(row[3*i], row[3*i+1], row[3*i+2]);
  end

  // 11 rows to 8
  logic [WIDTH-1:0] level2_sum [3];
  logic [WIDTH-1:0] level2_carry [3];

  assign level2_sum[0]   = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_sum[2]   = save_sum(level1_sum[3], level1_carry[3], level1_sum[4]);
  assign level2_carry[2] = save_carry(level1_sum[3], level1_carry[3], level1_sum[4]);

  // 8 rows to 6
  logic [WIDTH-1:0] level3_sum [2];
  logic [WIDTH-1:0] level3_carry [2];

  assign level3_sum[0]   = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry[0] = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_sum[1]   = save_sum(level2_carry[1], level2_sum[2], level2_carry[2]);
  assign level3_carry[1] = save_carry(level2_carry[1], level2_sum[2], level2_carry[2]);

  // 6 rows to 4
  logic [WIDTH-1:0] level4_sum [2];
  logic [WIDTH-1:0] level4_carry [2];

  assign level4_sum[0]   = save_sum(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level4_carry[0] = save_carry(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level4_sum[1]   = save_sum(level3_carry[1], level1_carry[4], row[15]);
  assign level4_carry[1] = save_carry(level3_carry[1], level1_carry[4], row[15]);

  // 4 rows to 3 and 3 to 2
  logic [WIDTH-1:0] level5_sum;
  logic [WIDTH-1:0] level5_carry;
  logic [WIDTH-1:0] level6_sum;
  logic [WIDTH-1:0] level6_carry;

  assign level5_sum   = save_sum(level4_sum[0], level4_carry[0], level4_sum[1]);
  assign level5_carry = save_carry(level4_sum[0], level4_carry[0], level4_sum[1]);
  assign level6_sum   = save_sum(level5_sum, level5_carry, level4_carry[1]);
  assign level6_carry = save_carry(level5_sum, level5_carry, level4_carry[1]);

  always_ff @(posedge clk) begin
    sum_row   <= level6_sum;
    carry_row <= level6_carry;
  end

  // ==========================================================================
  // Stage 2: carry-propagate add
  // ==========================================================================

  assign sum = sum_row + carry_row;

endmodule
