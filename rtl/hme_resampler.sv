// ============================================================================
// hme_resampler.sv : Farrow cubic Lagrange resampler, eight channels shared
// ============================================================================

module hme_resampler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_valid,
  input  logic [191:0] frame_data,
  input  logic         sample_due,
  input  logic [15:0]  mu,
  output logic         smp_coming,
  output logic         smp_valid,
  output logic [191:0] smp_data
);

  localparam int STAGES = 6;

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  // A sample takes 40 slots, one multiply-add each. The channels run in two
  // groups of four, and the four channels of a group take turns, so that a
  // pass finds the result of the previous pass of its channel exactly four
  // slots later, which is the length of the multiply-add loop.
  logic       busy;
  logic       read_valid;
  logic       read_group;
  logic [2:0] read_pass;
  logic [1:0] read_lane;
  logic       next_valid;
  logic       next_group;
  logic [2:0] next_pass;
  logic [1:0] next_lane;
  logic [7:0] next_select;
  logic       sample_done;
  logic       gate_enable;
  logic       gclk;

  always_comb begin
    next_valid = read_valid;
    next_group = read_group;
    next_pass  = read_pass;
    next_lane  = read_lane + 2'd1;
    if (sample_due) begin
      next_valid = 1'b1;
      next_group = 1'b0;
      next_pass  = 3'd0;
      next_lane  = 2'd0;
    end else if (read_lane == 2'd3) begin
      if (read_pass != 3'd4) begin
        next_pass = read_pass + 3'd1;
      end else if (!read_group) begin
        next_pass  = 3'd0;
        next_group = 1'b1;
      end else begin
        next_pass  = 3'd0;
        next_group = 1'b0;
        next_valid = 1'b0;
      end
    end
  end

  always_comb begin
    next_select = 8'd0;
    if (next_valid) begin
      next_select[{next_group, next_lane}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      read_valid <= 1'b0;
      read_group <= 1'b0;
      read_pass  <= 3'd0;
      read_lane  <= 2'd0;
      smp_valid  <= 1'b0;
    end else begin
      read_valid <= next_valid;
      read_group <= next_group;
      read_pass  <= next_pass;
      read_lane  <= next_lane;
      smp_valid  <= sample_done;
      if (sample_due) begin
        busy <= 1'b1;
      end else if (sample_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Clock runs from the frame until the sample is handed on
  assign gate_enable = frame_valid | sample_due | busy;

  hme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Slot tokens
  // --------------------------------------------------------------------------

  // {valid, pass, channel} of the slot in each stage from pick (0) to half
  // sum (5)
  logic [6:0] token [STAGES];
  logic [2:0] coef_pass;
  logic       half_valid;
  logic [2:0] half_pass;
  logic [2:0] half_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        token[stage] <= 7'd0;
      end
    end else begin
      token[0] <= {read_valid, read_pass, read_group, read_lane};
      for (int stage = 1; stage < STAGES; stage++) begin
        token[stage] <= token[stage-1];
      end
    end
  end

  assign coef_pass    = token[2][5:3];
  assign half_valid   = token[5][6];
  assign half_pass    = token[5][5:3];
  assign half_channel = token[5][2:0];

  // --------------------------------------------------------------------------
  // Frame history
  // --------------------------------------------------------------------------

  logic [191:0] history0;
  logic [191:0] history1;
  logic [191:0] history2;
  logic [191:0] history3;
  logic [6:0]   result_enable;
  logic [23:0]  result;

  // The oldest frame of a channel is dead once its slots have read it, so
  // history0 also collects the results until the whole sample is handed on.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      history0 <= '0;
      history1 <= '0;
      history2 <= '0;
      history3 <= '0;
    end else if (frame_valid) begin
      history0 <= history1;
      history1 <= history2;
      history2 <= history3;
      history3 <= frame_data;
    end else begin
      for (int channel = 0; channel < 7; channel++) begin
        if (result_enable[channel]) begin
          history0[24*channel +: 24] <= result;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pick: channel select
  // --------------------------------------------------------------------------

  logic [7:0] read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 8'd0;
    end else begin
      read_select <= next_select;
    end
  end

  function automatic logic [23:0] pick(input logic [191:0] frame, input logic [7:0] select);
    pick = 24'd0;
    for (int channel = 0; channel < 8; channel++) begin
      pick = pick | (frame[24*channel +: 24] & {24{select[channel]}});
    end
  endfunction

  logic signed [23:0] pick_x0;
  logic signed [23:0] pick_x1;
  logic signed [23:0] pick_x2;
  logic signed [23:0] pick_x3;

  always_ff @(posedge gclk) begin
    pick_x0 <= pick(history0, read_select);
    pick_x1 <= pick(history1, read_select);
    pick_x2 <= pick(history2, read_select);
    pick_x3 <= pick(history3, read_select);
  end

  // --------------------------------------------------------------------------
  // Differences from x1 and Farrow coefficients
  // --------------------------------------------------------------------------

  logic signed [24:0] diff_a;
  logic signed [24:0] diff_b;
  logic signed [24:0] diff_c;
  logic signed [23:0] diff_x1;
  logic signed [27:0] coef_d1;
  logic signed [27:0] coef_d2;
  logic signed [27:0] coef_d3;
  logic signed [23:0] coef_x1;

  always_ff @(posedge gclk) begin
    diff_a  <= 25'(pick_x0) - 25'(pick_x1);
    diff_b  <= 25'(pick_x2) - 25'(pick_x1);
    diff_c  <= 25'(pick_x3) - 25'(pick_x1);
    diff_x1 <= pick_x1;
  end

  // d1 = 6b - 2a - c, d2 = 3a + 3b, d3 = c - a - 3b for the differences a, b, c
  always_ff @(posedge gclk) begin
    coef_d1 <= 28'(diff_b) * 28'sd6 - 28'(diff_a) * 28'sd2 - 28'(diff_c);
    coef_d2 <= 28'(diff_a) * 28'sd3 + 28'(diff_b) * 28'sd3;
    coef_d3 <= 28'(diff_c) - 28'(diff_a) - 28'(diff_b) * 28'sd3;
    coef_x1 <= diff_x1;
  end

  // --------------------------------------------------------------------------
  // Pass operands
  // --------------------------------------------------------------------------

  // Passes 0 to 2 evaluate the Farrow polynomial. Passes 3 and 4 form
  // x1 + floor((g0 + 3) / 6) as x1 + ((g0 * 715827883 + 9 * 2^28) >>> 32),
  // with 715827883 = (2^32 + 2) / 6 = 10922 * 2^16 + 43691:
  //   pass 3: t = 36864 + ((g0 * 43691) >>> 16)
  //   pass 4: x1 + ((g0 * 10922 + t) >>> 16)
  // The 16 bits that pass 3 drops cannot carry into bit 32, so the sum is
  // exact. Against g0 / 6 + 1/2, the constant adds 1/16 and the multiplier
  // g0 / (3 * 2^32), which lies within 1/24 for a 30-bit g0, so the sum
  // stays between 1/48 and 5/48 above it and never crosses the next integer
  // at a remainder of 2 or falls below one at a remainder of 3. Every g0 of
  // the range is checked by scripts/divide_check.py.
  logic signed [29:0] mac_a;
  logic signed [29:0] mac_b;
  logic signed [29:0] mac_c;
  logic [15:0]        multiplier;
  logic signed [29:0] mac_result;
  logic signed [29:0] g0_delay [3];

  // Pass 4 takes g0 again from the pass 3 operand four slots back
  always_ff @(posedge gclk) begin
    g0_delay[0] <= mac_a;
    g0_delay[1] <= g0_delay[0];
    g0_delay[2] <= g0_delay[1];
  end

  always_ff @(posedge gclk) begin
    case (coef_pass)
      3'd0: begin
        mac_a      <= 30'(coef_d3);
        mac_b      <= 30'(coef_d2);
        mac_c      <= 30'sd0;
        multiplier <= mu;
      end
      3'd1: begin
        mac_a      <= mac_result;
        mac_b      <= 30'(coef_d1);
        mac_c      <= 30'sd0;
        multiplier <= mu;
      end
      3'd2: begin
        mac_a      <= mac_result;
        mac_b      <= 30'sd0;
        mac_c      <= 30'sd0;
        multiplier <= mu;
      end
      3'd3: begin
        mac_a      <= mac_result;
        mac_b      <= 30'sd36864;
        mac_c      <= 30'sd0;
        multiplier <= 16'd43691;
      end
      default: begin
        mac_a      <= g0_delay[2];
        mac_b      <= 30'(coef_x1);
        mac_c      <= mac_result;
        multiplier <= 16'd10922;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiply-add, b + ((a * m + c) >>> 16), over three cycles
  // --------------------------------------------------------------------------

  // Partial products on the four nibbles of m
  logic signed [34:0] partial [4];
  logic signed [29:0] partial_b;
  logic signed [29:0] partial_c;

  always_ff @(posedge gclk) begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      partial[nibble] <= mac_a * $signed({1'b0, multiplier[4*nibble +: 4]});
    end
    partial_b <= mac_b;
    partial_c <= mac_c;
  end

  // Low and high byte of m, with c and b folded in, since
  // b + floor(p / 2^16) = floor((p + b * 2^16) / 2^16)
  logic signed [38:0] half_low;
  logic signed [38:0] half_high;

  always_ff @(posedge gclk) begin
    half_low  <= 39'(partial[0]) + (39'(partial[1]) <<< 4) + 39'(partial_c);
    half_high <= 39'(partial[2]) + (39'(partial[3]) <<< 4) + (39'(partial_b) <<< 8);
  end

  always_ff @(posedge gclk) begin
    mac_result <= 30'(($signed({half_high, 8'd0}) + 48'(half_low)) >>> 16);
  end

  // --------------------------------------------------------------------------
  // Saturation and sample output
  // --------------------------------------------------------------------------

  logic signed [27:0] result_sum;

  assign result_sum = 28'(mac_result);

  always_comb begin
    if (result_sum > 28'sd8388607) begin
      result = 24'h7FFFFF;
    end else if (result_sum < -28'sd8388608) begin
      result = 24'h800000;
    end else begin
      result = result_sum[23:0];
    end
  end

  // A pass 4 result is written in the cycle after its half sums. Channel 7
  // is the last slot and goes straight to the output register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_enable <= 7'd0;
    end else begin
      result_enable <= 7'd0;
      if (half_valid && half_pass == 3'd4 && half_channel != 3'd7) begin
        result_enable[half_channel] <= 1'b1;
      end
    end
  end

  logic output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_load <= 1'b0;
    end else begin
      output_load <= half_valid && half_pass == 3'd4 && half_channel == 3'd7;
    end
  end

  assign sample_done = output_load;
  assign smp_coming  = sample_done;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
    end else begin
      if (output_load) begin
        smp_data[167:0]   <= history0[167:0];
        smp_data[191:168] <= result;
      end
    end
  end

endmodule
