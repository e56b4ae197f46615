// ============================================================================
// hme_result_root.sv : Harmonic sums, shared divider and square root
// ============================================================================

module hme_result_root (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic         tap_last,
  input  logic [46:0]  voltage_square,
  input  logic [46:0]  current_square,
  input  logic [46:0]  hold_head,
  output logic         rms_store,
  output logic [23:0]  rms_value,
  output logic         done,
  output logic [191:0] thd
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DIVIDE,
    ROOT,
    STORE,
    OFFER
  } mode_t;

  mode_t       mode;
  logic        thd_phase;
  logic [2:0]  channel;
  logic [5:0]  count;
  logic        saturated;
  logic [23:0] thd_value;
  logic        thd_store;

  // ==========================================================================
  // Fundamental and harmonic sums
  // ==========================================================================

  // Entries 0 to 3 hold the voltages and 4 to 7 the currents. A phase
  // enters at entries 3 and 7, so after the tap entry c holds channel c.
  // In the THD pass the fundamentals move down one place per result, which
  // enters at entry 7, while each half of the harmonic sums moves only for
  // its own channels. Only a clear then sits between each harmonic adder
  // and its register.
  logic [46:0] fundamental [8];
  logic [52:0] harmonic [8];
  logic        tap_push;
  logic        fundamental_shift;
  logic        voltage_shift;
  logic        current_shift;
  logic [52:0] voltage_sum;
  logic [52:0] current_sum;

  assign tap_push          = tap_valid & tap_first;
  assign fundamental_shift = tap_push | thd_store;
  assign voltage_shift     = tap_push | (thd_store & ~channel[2]);
  assign current_shift     = tap_push | (thd_store & channel[2]);
  assign voltage_sum       = harmonic[3] + {6'd0, voltage_square};
  assign current_sum       = harmonic[7] + {6'd0, current_square};

  always_ff @(posedge clk) begin
    if (fundamental_shift) begin
      for (int c = 0; c < 7; c++) begin
        fundamental[c] <= fundamental[c + 1];
      end
      if (tap_push) begin
        fundamental[3] <= voltage_square;
        fundamental[7] <= current_square;
      end else begin
        fundamental[7] <= {23'd0, thd_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (voltage_shift) begin
      for (int c = 0; c < 3; c++) begin
        harmonic[c] <= harmonic[c + 1];
      end
    end

    if (current_shift) begin
      for (int c = 4; c < 7; c++) begin
        harmonic[c] <= harmonic[c + 1];
      end
    end

    if (tap_valid) begin
      harmonic[3] <= tap_first ? 53'd0 : voltage_sum;
      harmonic[7] <= tap_first ? 53'd0 : current_sum;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_thd
    assign thd[24*c +: 24] = fundamental[c][23:0];
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // RMS of channels 0 to 7 first, then THD of channels 0 to 7. A division
  // takes 49 steps, and its first step is also the saturation test.
  logic div_fits;
  logic first_step;
  logic last_step;

  assign first_step = (count == 6'd48);
  assign last_step  = (count == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= IDLE;
      thd_phase <= 1'b0;
      channel   <= 3'd0;
      count     <= 6'd0;
      saturated <= 1'b0;
    end else begin
      case (mode)
        IDLE: begin
          if (tap_valid & tap_last) begin
            mode <= LOAD;
          end
        end
        LOAD: begin
          saturated <= 1'b0;
          if (thd_phase) begin
            mode  <= DIVIDE;
            count <= 6'd48;
          end else begin
            mode  <= ROOT;
            count <= 6'd23;
          end
        end
        DIVIDE: begin
          if (first_step & div_fits) begin
            saturated <= 1'b1;
            mode      <= STORE;
          end else if (last_step) begin
            mode  <= ROOT;
            count <= 6'd23;
          end else begin
            count <= count - 6'd1;
          end
        end
        ROOT: begin
          if (last_step) begin
            mode <= STORE;
          end else begin
            count <= count - 6'd1;
          end
        end
        STORE: begin
          channel <= channel + 3'd1;
          if (channel != 3'd7) begin
            mode <= LOAD;
          end else if (thd_phase) begin
            mode <= OFFER;
          end else begin
            thd_phase <= 1'b1;
            mode      <= LOAD;
          end
        end
        default: begin
          thd_phase <= 1'b0;
          mode      <= IDLE;
        end
      endcase
    end
  end

  assign done      = (mode == OFFER);
  assign rms_store = (mode == STORE) & ~thd_phase;
  assign thd_store = (mode == STORE) & thd_phase;

  // ==========================================================================
  // Divider and square root
  // ==========================================================================

  // partial is the remainder of either operation. operand holds the low
  // dividend bits, then the quotient, then the radicand that shifts out.
  logic [46:0] partial;
  logic [47:0] operand;
  logic [23:0] root;

  logic [46:0] divisor;
  logic [52:0] dividend;
  logic [47:0] div_shift;
  // A difference that fits is below the divisor, so its bit 47 is never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] div_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [26:0] root_shift;
  logic [26:0] root_trial;
  logic [27:0] root_diff;
  logic        root_fits;

  assign divisor  = fundamental[0];
  assign dividend = channel[2] ? harmonic[4] : harmonic[0];

  assign div_shift = {partial, operand[47]};
  assign div_diff  = {1'b0, div_shift} - {2'b0, divisor};
  assign div_fits  = ~div_diff[48];

  assign root_shift = {partial[24:0], operand[47:46]};
  assign root_trial = {1'b0, root, 2'b01};
  assign root_diff  = {1'b0, root_shift} - {1'b0, root_trial};
  assign root_fits  = ~root_diff[27];

  always_ff @(posedge clk) begin
    if (mode == LOAD) begin
      root <= '0;
      if (thd_phase) begin
        partial <= {11'd0, dividend[52:17]};
        operand <= {dividend[16:0], 31'd0};
      end else begin
        partial <= '0;
        operand <= {1'b0, hold_head};
      end
    end else if (mode == DIVIDE) begin
      operand <= {operand[46:0], div_fits};
      if (last_step) begin
        partial <= '0;
      end else if (div_fits) begin
        partial <= div_diff[46:0];
      end else begin
        partial <= div_shift[46:0];
      end
    end else if (mode == ROOT) begin
      operand <= {operand[45:0], 2'b00};
      partial <= {20'd0, root_fits ? root_diff[26:0] : root_shift};
      root    <= {root[22:0], root_fits};
    end
  end

  assign rms_value = root;
  assign thd_value = saturated ? 24'hFFFFFF : root;

endmodule
