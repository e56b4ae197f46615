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
  output logic         smp_valid,
  output logic [191:0] smp_data
);

  // --------------------------------------------------------------------------
  // Sequence control
  // --------------------------------------------------------------------------

  // Every channel takes five multiply-add passes, and two channels share a
  // group of ten slots so that each pass finds the result of the previous
  // one. The counter (group, phase) names the slot whose differences are
  // read in the current cycle. Group 4 only drains the pipeline.
  logic       busy;
  logic [2:0] group;
  logic [3:0] phase;
  logic       active;
  logic       last_cycle;
  logic       gate_enable;
  logic       gclk;

  assign active     = sample_due | busy;
  assign last_cycle = (group == 3'd4) && (phase == 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      group     <= 3'd0;
      phase     <= 4'd0;
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= 1'b0;
      if (active) begin
        if (last_cycle) begin
          busy      <= 1'b0;
          group     <= 3'd0;
          phase     <= 4'd0;
          smp_valid <= 1'b1;
        end else if (phase == 4'd9) begin
          busy  <= 1'b1;
          group <= group + 3'd1;
          phase <= 4'd0;
        end else begin
          busy  <= 1'b1;
          phase <= phase + 4'd1;
        end
      end
    end
  end

  // Clock runs from the frame until the sample is handed on
  assign gate_enable = frame_valid | active;

  hme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Frame history
  // --------------------------------------------------------------------------

  logic [191:0] history0;
  logic [191:0] history1;
  logic [191:0] history2;
  logic [191:0] history3;
  logic         result_write;
  logic [2:0]   result_channel;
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
    end else if (result_write) begin
      for (int channel = 0; channel < 8; channel++) begin
        if (result_channel == 3'(channel)) begin
          history0[24*channel +: 24] <= result;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Differences from x1
  // --------------------------------------------------------------------------

  logic        [2:0]  read_channel;
  logic signed [23:0] read_x0;
  logic signed [23:0] read_x1;
  logic signed [23:0] read_x2;
  logic signed [23:0] read_x3;
  logic signed [24:0] diff_a;
  logic signed [24:0] diff_b;
  logic signed [24:0] diff_c;

  assign read_channel = {group[1:0], phase[0]};
  assign read_x0      = history0[24*read_channel +: 24];
  assign read_x1      = history1[24*read_channel +: 24];
  assign read_x2      = history2[24*read_channel +: 24];
  assign read_x3      = history3[24*read_channel +: 24];

  always_ff @(posedge gclk) begin
    diff_a <= 25'(read_x0) - 25'(read_x1);
    diff_b <= 25'(read_x2) - 25'(read_x1);
    diff_c <= 25'(read_x3) - 25'(read_x1);
  end

  // --------------------------------------------------------------------------
  // Pass operands
  // --------------------------------------------------------------------------

  // Passes 0 to 2 evaluate the Farrow polynomial. Passes 3 and 4 form
  // x1 + ((g0 * 44739243 + 2^27) >>> 28) with 44739243 = 682 * 2^16 + 43691:
  //   pass 3: t = 2^11 + ((g0 * 43691) >>> 16)
  //   pass 4: x1 + ((g0 * 682 * 16 + 16 * t) >>> 16)
  // The 16 bits that pass 3 drops cannot carry into bit 28, so the sum is
  // exact.
  logic [3:0]         operand_phase;
  logic [1:0]         operand_group;
  logic [2:0]         operand_pass;
  logic [2:0]         operand_channel;
  logic signed [23:0] operand_x1;
  logic signed [27:0] coef_d1;
  logic signed [27:0] coef_d2;
  logic signed [27:0] coef_d3;
  logic signed [29:0] mac_sum;
  logic signed [29:0] mac_a;
  logic signed [29:0] mac_a_before;
  logic signed [29:0] mac_b;
  logic signed [29:0] mac_c;

  // d1 = 6b - 2a - c, d2 = 3a + 3b, d3 = c - a - 3b for the differences a, b, c
  assign coef_d1 = 28'(diff_b) * 28'sd6 - 28'(diff_a) * 28'sd2 - 28'(diff_c);
  assign coef_d2 = 28'(diff_a) * 28'sd3 + 28'(diff_b) * 28'sd3;
  assign coef_d3 = 28'(diff_c) - 28'(diff_a) - 28'(diff_b) * 28'sd3;

  // Operands belong to the slot read in the previous cycle
  assign operand_phase   = (phase == 4'd0) ? 4'd9 : phase - 4'd1;
  assign operand_group   = (phase == 4'd0) ? group[1:0] - 2'd1 : group[1:0];
  assign operand_pass    = 3'(operand_phase >> 1);
  assign operand_channel = {operand_group, operand_phase[0]};
  assign operand_x1      = history1[24*operand_channel +: 24];

  always_ff @(posedge gclk) begin
    mac_a_before <= mac_a;
    case (operand_pass)
      3'd0: begin
        mac_a <= 30'(coef_d3);
        mac_b <= 30'(coef_d2);
        mac_c <= 30'sd0;
      end
      3'd1: begin
        mac_a <= mac_sum;
        mac_b <= 30'(coef_d1);
        mac_c <= 30'sd0;
      end
      3'd2: begin
        mac_a <= mac_sum;
        mac_b <= 30'sd0;
        mac_c <= 30'sd0;
      end
      3'd3: begin
        mac_a <= mac_sum;
        mac_b <= 30'sd2048;
        mac_c <= 30'sd0;
      end
      default: begin
        mac_a <= mac_a_before;
        mac_b <= 30'(operand_x1);
        mac_c <= mac_sum;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiply-add, b + ((a * m + 16 * c) >>> 16), over two cycles
  // --------------------------------------------------------------------------

  logic [15:0]        multiplier;
  logic signed [38:0] product_low;
  logic signed [38:0] product_high;

  // The multiplier is registered with the operands, so the multiply cycle
  // starts from flip-flops
  always_ff @(posedge gclk) begin
    case (operand_pass)
      3'd3:    multiplier <= 16'd43691;
      3'd4:    multiplier <= 16'd10912;
      default: multiplier <= mu;
    endcase
  end

  // Split the multiplier into bytes and fold b into the high half, since
  // b + floor(p / 2^16) = floor((p + b * 2^16) / 2^16).
  always_ff @(posedge gclk) begin
    product_low  <= mac_a * $signed({1'b0, multiplier[7:0]}) + 39'($signed({mac_c, 4'd0}));
    product_high <= mac_a * $signed({1'b0, multiplier[15:8]}) + 39'($signed({mac_b, 8'd0}));
  end

  assign mac_sum = 30'(($signed({product_high, 8'd0}) + 48'(product_low)) >>> 16);

  // --------------------------------------------------------------------------
  // Saturation and sample output
  // --------------------------------------------------------------------------

  logic signed [27:0] result_sum;

  always_ff @(posedge gclk) begin
    result_sum <= 28'(mac_sum);
  end

  always_comb begin
    if (result_sum > 28'sd8388607) begin
      result = 24'h7FFFFF;
    end else if (result_sum < -28'sd8388608) begin
      result = 24'h800000;
    end else begin
      result = result_sum[23:0];
    end
  end

  // Results belong to the slot read four cycles earlier, a pass 4 slot
  assign result_write   = (group != 3'd0) && (phase == 4'd2 || phase == 4'd3);
  assign result_channel = {group[1:0] - 2'd1, phase[0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
    end else if (last_cycle) begin
      smp_data <= {result, history0[167:0]};
    end
  end

endmodule
