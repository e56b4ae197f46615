// ============================================================================
// hme_result_mul.sv : Two-stage Booth multiply-add of rounded phasors
// ============================================================================

module hme_result_mul #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [23:0]      multiplicand,
  input  logic             multiplicand_round,
  input  logic [23:0]      multiplier,
  input  logic             multiplier_round,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  // The operands are (multiplicand + multiplicand_round) and (multiplier +
  // multiplier_round), so the rounding of a phasor costs three extra rows
  // instead of an incrementer in front of the Booth encoder.
  //
  // Every signed row carries an inverted sign bit. This constant takes back
  // the 2^(24+2i) of Booth row i and the 2^23 of each rounding row.
  localparam logic [WIDTH-1:0] SIGN_FIX = WIDTH'(64'd0 - 64'h0000_5555_5600_0000);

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
  // Stage 1: radix-4 Booth rows and carry-save tree
  // ==========================================================================

  logic [24:0]      booth;
  logic [11:0]      one;
  logic [11:0]      two;
  logic [11:0]      negative;
  logic [24:0]      partial [12];
  logic [23:0]      multiplier_part;
  logic [23:0]      multiplicand_part;
  logic [WIDTH-1:0] row [15];

  assign booth = {multiplier, 1'b0};

  for (genvar i = 0; i < 12; i++) begin : g_digit
    assign one[i]      = booth[2*i+1] ^ booth[2*i];
    assign two[i]      = (booth[2*i+2] & ~booth[2*i+1] & ~booth[2*i])
                       | (~booth[2*i+2] & booth[2*i+1] & booth[2*i]);
    assign negative[i] = booth[2*i+2];
    assign partial[i]  = (({25{one[i]}} & {multiplicand[23], multiplicand})
                       | ({25{two[i]}} & {multiplicand, 1'b0}))
                       ^ {25{negative[i]}};
  end

  // The +1 of a negated row sits in the free bits below the next row
  assign row[0] = WIDTH'({~partial[0][24], partial[0][23:0]});

  for (genvar i = 1; i < 12; i++) begin : g_row
    assign row[i] = (WIDTH'({~partial[i][24], partial[i][23:0]}) << (2 * i))
                  | (WIDTH'(negative[i-1]) << (2 * i - 2));
  end

  // Rounding rows: multiplicand_round times the multiplier, multiplier_round
  // times the multiplicand, and the product of both bits
  assign multiplier_part   = multiplier & {24{multiplicand_round}};
  assign multiplicand_part = multiplicand & {24{multiplier_round}};

  assign row[12] = SIGN_FIX
                 | (WIDTH'(negative[11]) << 22)
                 | WIDTH'(multiplicand_round & multiplier_round);
  assign row[13] = WIDTH'({~multiplier_part[23], multiplier_part[22:0]});
  assign row[14] = WIDTH'({~multiplicand_part[23], multiplicand_part[22:0]});

  // 15 rows to 10
  logic [WIDTH-1:0] level1_sum [5];
  logic [WIDTH-1:0] level1_carry [5];

  for (genvar i = 0; i < 5; i++) begin : g_level1
    assign level1_sum[i]   = save_sum(row[3*i], row[3*i+1], row[3*i+2]);
    assign level1_carry[i] = save_carry(row[3*i], row[3*i+1], row[3*i+2]);
  end

  // 10 rows to 7
  logic [WIDTH-1:0] level2_sum [3];
  logic [WIDTH-1:0] level2_carry [3];

  assign level2_sum[0]   = save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_sum[2]   = save_sum(level1_sum[3], level1_carry[3], level1_sum[4]);
  assign level2_carry[2] = save_carry(level1_sum[3], level1_carry[3], level1_sum[4]);

  // 7 rows to 5
  logic [WIDTH-1:0] level3_sum [2];
  logic [WIDTH-1:0] level3_carry [2];

  assign level3_sum[0]   = save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry[0] = save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_sum[1]   = save_sum(level2_carry[1], level2_sum[2], level2_carry[2]);
  assign level3_carry[1] = save_carry(level2_carry[1], level2_sum[2], level2_carry[2]);

  // 5 rows to 4, 4 to 3 and 3 to 2
  logic [WIDTH-1:0] level4_sum;
  logic [WIDTH-1:0] level4_carry;
  logic [WIDTH-1:0] level5_sum;
  logic [WIDTH-1:0] level5_carry;
  logic [WIDTH-1:0] level6_sum;
  logic [WIDTH-1:0] level6_carry;

  assign level4_sum   = save_sum(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level4_carry = save_carry(level3_sum[0], level3_carry[0], level3_sum[1]);
  assign level5_sum   = save_sum(level4_sum, level4_carry, level3_carry[1]);
  assign level5_carry = save_carry(level4_sum, level4_carry, level3_carry[1]);
  assign level6_sum   = save_sum(level5_sum, level5_carry, level1_carry[4]);
  assign level6_carry = save_carry(level5_sum, level5_carry, level1_carry[4]);

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= level6_sum;
    carry_row <= level6_carry;
  end

  // ==========================================================================
  // Stage 2: addend and carry-propagate add
  // ==========================================================================

  assign sum = save_sum(sum_row, carry_row, addend) + save_carry(sum_row, carry_row, addend);

endmodule
