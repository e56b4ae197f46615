// ============================================================================
// hme_result_square.sv : Sample squarer, line-cycle sums and hold
// ============================================================================

module hme_result_square (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_accept,
  input  logic [191:0] smp_data,
  input  logic         rms_store,
  input  logic [23:0]  rms_value,
  output logic [46:0]  hold_head,
  output logic [191:0] rms
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // One radix-4 Booth digit per cycle, 12 cycles a channel, so a sample
  // takes 96 cycles against at least 519 between accepted samples.
  logic       busy;
  logic [2:0] channel;
  logic [3:0] step;
  logic [6:0] sample_index;
  logic       line_end;
  logic       channel_end;

  assign channel_end = busy & (step == 4'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      channel      <= 3'd0;
      step         <= 4'd0;
      sample_index <= 7'd0;
      line_end     <= 1'b0;
    end else if (smp_accept) begin
      busy         <= 1'b1;
      sample_index <= sample_index + 7'd1;
      line_end     <= (sample_index == 7'd127);
    end else if (channel_end) begin
      step    <= 4'd0;
      channel <= channel + 3'd1;
      busy    <= (channel != 3'd7);
    end else if (busy) begin
      step <= step + 4'd1;
    end
  end

  // ==========================================================================
  // Booth digit times shifted sample
  // ==========================================================================

  logic [2:0]  pick;
  logic [23:0] sample;
  logic [23:0] digits;
  logic        digit_low;
  logic [47:0] multiple;

  assign pick   = busy ? channel + 3'd1 : 3'd0;
  assign sample = smp_data[24*pick +: 24];

  always_ff @(posedge clk) begin
    if (smp_accept | channel_end) begin
      digits    <= sample;
      digit_low <= 1'b0;
      multiple  <= {{24{sample[23]}}, sample};
    end else if (busy) begin
      digits    <= {2'b00, digits[23:2]};
      digit_low <= digits[1];
      multiple  <= {multiple[45:0], 2'b00};
    end
  end

  logic        one;
  logic        two;
  logic        negative;
  logic [48:0] magnitude;
  logic [48:0] term;
  logic [53:0] total;

  assign one       = digits[0] ^ digit_low;
  assign two       = (digits[1] & ~digits[0] & ~digit_low) | (~digits[1] & digits[0] & digit_low);
  assign negative  = digits[1];
  assign magnitude = ({49{one}} & {multiple[47], multiple}) | ({49{two}} & {multiple, 1'b0});
  assign term      = magnitude ^ {49{negative}};

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic [53:0] sums [8];

  // Digits 0 to 10 of a channel add in place at the head. Digit 11 rotates
  // the ring, so the next channel is at the head and the order is restored
  // after eight channels.
  assign total = sums[0] + {{5{term[48]}}, term} + {53'd0, negative};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        sums[c] <= '0;
      end
    end else if (channel_end) begin
      for (int c = 0; c < 7; c++) begin
        sums[c] <= sums[c + 1];
      end
      sums[7] <= line_end ? '0 : total;
    end else if (busy) begin
      sums[0] <= total;
    end
  end

  // ==========================================================================
  // Hold and RMS results
  // ==========================================================================

  // Holds Sq >> 7 in channel order after sample 127. The root unit then
  // takes the head and shifts its 24-bit result in at the tail.
  logic [46:0] hold [8];
  logic        hold_shift;

  assign hold_shift = (channel_end & line_end) | rms_store;

  always_ff @(posedge clk) begin
    if (hold_shift) begin
      for (int c = 0; c < 7; c++) begin
        hold[c] <= hold[c + 1];
      end
      hold[7] <= rms_store ? {23'd0, rms_value} : total[53:7];
    end
  end

  assign hold_head = hold[0];

  for (genvar c = 0; c < 8; c++) begin : g_rms
    assign rms[24*c +: 24] = hold[c][23:0];
  end

endmodule
