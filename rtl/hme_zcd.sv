// ============================================================================
// hme_zcd.sv : Phase-A zero-crossing detector and period measurement
// ============================================================================

module hme_zcd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_valid,
  input  logic [23:0] va,
  input  logic [22:0] hyst,
  output logic        meas_valid,
  output logic [23:0] s_meas,
  output logic [11:0] period_sum
);

  // --------------------------------------------------------------------------
  // Crossing detection, one frame per cycle
  // --------------------------------------------------------------------------

  logic               below;
  logic               above;
  logic [9:0]         count;
  logic [9:0]         count_next;
  logic               armed;
  logic               crossing;
  logic [9:0]         period;

  assign below = $signed(va) < -$signed({1'b0, hyst});
  assign above = $signed(va) >= $signed({1'b0, hyst});

  assign count_next = (count == 10'd1023) ? count : count + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 10'd1023;
      armed    <= 1'b0;
      crossing <= 1'b0;
      period   <= 10'd0;
    end else begin
      crossing <= 1'b0;
      if (frame_valid) begin
        count <= count_next;
        if (below) begin
          armed <= 1'b1;
        end else if (armed && above) begin
          armed    <= 1'b0;
          crossing <= 1'b1;
          period   <= count_next;
          count    <= 10'd0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Period sum over four valid periods
  // --------------------------------------------------------------------------

  logic        have_prev;
  logic        period_ok;
  logic [11:0] sum;
  logic [11:0] sum_next;
  logic [2:0]  periods;

  assign period_ok = have_prev && (period >= 10'd240) && (period <= 10'd362);
  assign sum_next  = sum + {2'b00, period};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_prev  <= 1'b0;
      sum        <= 12'd0;
      periods    <= 3'd0;
      meas_valid <= 1'b0;
      s_meas     <= 24'd0;
      period_sum <= 12'd0;
    end else begin
      meas_valid <= 1'b0;
      if (crossing) begin
        have_prev <= 1'b1;
        if (!period_ok) begin
          sum     <= 12'd0;
          periods <= 3'd0;
        end else if (periods == 3'd3) begin
          // Four periods of at most 362 frames keep the sum below 2^11
          sum        <= 12'd0;
          periods    <= 3'd0;
          meas_valid <= 1'b1;
          s_meas     <= {sum_next[10:0], 13'd0};
          period_sum <= sum_next;
        end else begin
          sum     <= sum_next;
          periods <= periods + 3'd1;
        end
      end
    end
  end

endmodule
