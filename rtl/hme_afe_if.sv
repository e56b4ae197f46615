// ============================================================================
// hme_afe_if.sv : AFE bus capture, word crossing and frame assembly
// ============================================================================

module hme_afe_if (
  input  logic         afe_clk,
  input  logic         afe_rst_n,
  input  logic         rst_n_port,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [23:0]  afe_sample,
  input  logic [2:0]   afe_channel,
  input  logic         afe_strobe,
  input  logic         accept,
  output logic         frame_valid,
  output logic [191:0] frame_data,
  output logic         frame_drop
);

  // --------------------------------------------------------------------------
  // AFE end
  // --------------------------------------------------------------------------

  logic        afe_side_arst_n;
  logic        afe_side_rst_n;
  logic        capture_strobe;
  logic [23:0] capture_sample;
  logic [2:0]  capture_channel;
  logic [26:0] hold_word;
  logic        req_toggle;
  logic        afe_side_running;

  // Either reset clears the AFE end, released by afe_clk
  assign afe_side_arst_n = afe_rst_n & rst_n_port;

  hme_reset_sync u_afe_reset (
    .clk       (afe_clk),
    .arst_n    (afe_side_arst_n),
    .test_mode (test_mode),
    .rst_n     (afe_side_rst_n)
  );

  // Reset state of the AFE end, for the core end
  always_ff @(posedge afe_clk or negedge afe_side_rst_n) begin
    if (!afe_side_rst_n) begin
      afe_side_running <= 1'b0;
    end else begin
      afe_side_running <= 1'b1;
    end
  end

  // Bus capture at the pins
  always_ff @(posedge afe_clk or negedge afe_side_rst_n) begin
    if (!afe_side_rst_n) begin
      capture_strobe <= 1'b0;
    end else begin
      capture_strobe <= afe_strobe;
    end
  end

  always_ff @(posedge afe_clk) begin
    capture_sample  <= afe_sample;
    capture_channel <= afe_channel;
  end

  // The hold register has no reset. An AFE reset must not change a word that
  // the clk side may still be taking.
  always_ff @(posedge afe_clk) begin
    if (capture_strobe) begin
      hold_word <= {capture_channel, capture_sample};
    end
  end

  always_ff @(posedge afe_clk or negedge afe_side_rst_n) begin
    if (!afe_side_rst_n) begin
      req_toggle <= 1'b0;
    end else if (capture_strobe) begin
      req_toggle <= ~req_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Core end
  // --------------------------------------------------------------------------

  logic        req_sync;
  logic        req_seen;
  logic        afe_side_run;
  logic        word_take;
  logic        word_valid;
  logic [26:0] word_data;

  hme_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // The run flag has one stage fewer than the request, so it falls no later
  // than a request toggle cleared by the same AFE reset reaches the compare.
  hme_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (afe_side_running),
    .q     (afe_side_run)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  // Change detector
  assign word_take = (req_sync ^ req_seen) & afe_side_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      word_data <= hold_word;
    end
  end

  // --------------------------------------------------------------------------
  // Frame assembly
  // --------------------------------------------------------------------------

  logic [2:0]   word_channel;
  logic [23:0]  word_sample;
  logic         assembly_run;
  logic         word_in_order;
  logic         word_used;
  logic         frame_open;
  logic [2:0]   next_channel;
  logic [167:0] assembly;

  assign word_channel = word_data[26:24];
  assign word_sample  = word_data[23:0];

  // Partial frames are dropped during the clear sweep and an AFE reset
  assign assembly_run  = accept & afe_side_run;
  assign word_in_order = (word_channel == 3'd0) | (frame_open & (word_channel == next_channel));
  assign word_used     = word_valid & assembly_run & word_in_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      next_channel <= 3'd0;
      frame_valid  <= 1'b0;
      frame_drop   <= 1'b0;
    end else begin
      frame_valid <= 1'b0;
      frame_drop  <= 1'b0;
      if (!assembly_run) begin
        frame_open <= 1'b0;
      end else if (word_valid) begin
        if (!word_in_order) begin
          frame_open <= 1'b0;
          frame_drop <= frame_open;
        end else if (word_channel == 3'd0) begin
          frame_open   <= 1'b1;
          next_channel <= 3'd1;
          frame_drop   <= frame_open;
        end else if (word_channel == 3'd7) begin
          frame_open  <= 1'b0;
          frame_valid <= 1'b1;
        end else begin
          next_channel <= word_channel + 3'd1;
        end
      end
    end
  end

  // Channels 0 to 6 wait in the assembly register
  always_ff @(posedge clk) begin
    for (int c = 0; c < 7; c++) begin
      if (word_used && word_channel == 3'(c)) begin
        assembly[24*c +: 24] <= word_sample;
      end
    end
  end

  // Complete frame, held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= '0;
    end else if (word_used && word_channel == 3'd7) begin
      frame_data <= {word_sample, assembly};
    end
  end

endmodule
