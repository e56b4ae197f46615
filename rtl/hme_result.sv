// ============================================================================
// hme_result.sv : Line-cycle result unit, energy, RMS and THD
// ============================================================================

module hme_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Host side
  input  logic         energy_clear,
  input  logic         eread_req,
  input  logic [7:0]   eread_addr,
  output logic         eread_ack,
  output logic [63:0]  eread_ep,
  output logic [63:0]  eread_eq,
  output logic         rec_valid,
  output logic [31:0]  rec_line,
  output logic [191:0] rec_rms,
  output logic [191:0] rec_thd,
  input  logic         rec_busy,
  output logic         overrun,

  // Bin engine side
  input  logic         clear_active,
  input  logic [7:0]   clear_addr,
  input  logic         sweep_start,
  input  logic [6:0]   sweep_n,
  input  logic         wb_valid,
  input  logic [7:0]   wb_bin,
  input  logic         wb_last,
  /* verilator lint_off UNUSEDSIGNAL */
  // States stay below 2^43.4, so bits 47:45 repeat the sign, and bits
  // 19:0 lie below the rounding point.
  input  logic [47:0]  wb_vre,
  input  logic [47:0]  wb_vim,
  input  logic [47:0]  wb_ire,
  input  logic [47:0]  wb_iim,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         smp_accept,
  input  logic [191:0] smp_data
);

  // ==========================================================================
  // Result window and gated clock
  // ==========================================================================

  // The squarer, the energy read-add-write and the flags of this unit stay
  // off this clock, because samples, host reads and the clear sweep also
  // arrive outside the window.
  logic tap_start;
  logic tap_sweep;
  logic window;
  logic offer;
  logic offer_next;
  logic gclk;

  assign tap_start = sweep_start & (sweep_n == 7'd127);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sweep <= 1'b0;
      window    <= 1'b0;
    end else begin
      if (tap_start) begin
        tap_sweep <= 1'b1;
      end else if (wb_valid & wb_last) begin
        tap_sweep <= 1'b0;
      end

      if (tap_start) begin
        window <= 1'b1;
      end else if (offer) begin
        window <= 1'b0;
      end
    end
  end

  hme_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (window),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Tap capture and operand order
  // ==========================================================================

  // stage[t] marks cycle t after a write-back. An operand is bits 44:21 of
  // a state plus bit 20, which is the phasor rounded half up.
  logic        take;
  logic [4:1]  stage;
  logic [24:0] vr_held;
  logic [24:0] vi_held;
  logic [24:0] ii_held;
  logic [7:0]  tap_bin;
  logic        tap_last;
  logic [7:0]  write_bin;
  logic        write_last;
  logic        write_first;

  assign take = wb_valid & tap_sweep;

  // The operand registers of the multipliers load in every cycle, the first
  // pair of a bin straight from the write-back and the second pair a cycle
  // later from these copies
  always_ff @(posedge gclk) begin
    vr_held <= wb_vre[44:20];
    vi_held <= wb_vim[44:20];
    ii_held <= wb_iim[44:20];
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      tap_bin <= wb_bin;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage[2]) begin
      write_bin <= tap_bin;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage       <= 4'd0;
      tap_last    <= 1'b0;
      write_last  <= 1'b0;
      write_first <= 1'b0;
    end else begin
      stage <= {stage[3:1], take};
      if (take) begin
        tap_last <= wb_last;
      end
      if (stage[2]) begin
        write_last  <= tap_last;
        write_first <= (tap_bin[5:0] == 6'd1);
      end
    end
  end

  // Second-pair selects, one copy per operand
  logic [2:0] second;

  for (genvar i = 0; i < 3; i++) begin : g_second
    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        second[i] <= 1'b0;
      end else begin
        second[i] <= take;
      end
    end
  end

  // The first pair is Vr, Vi, Ir and the second Vi, -Vr, Ii. Inverting all
  // 25 bits negates the rounded value, since ~t + ~b = -(t + b).
  logic [24:0] pick_v;
  logic [24:0] pick_cross;
  logic [24:0] pick_i;

  assign pick_v     = second[0] ? vi_held : wb_vre[44:20];
  assign pick_cross = second[1] ? ~vr_held : wb_vim[44:20];
  assign pick_i     = second[2] ? ii_held : wb_ire[44:20];

  // ==========================================================================
  // Products
  // ==========================================================================

  logic [48:0] active_power;
  logic [48:0] reactive_power;
  logic [46:0] voltage_square;
  logic [46:0] current_square;
  logic [48:0] active_next;
  logic [48:0] reactive_next;
  logic [46:0] voltage_next;
  logic [46:0] current_next;

  hme_result_mul #(.WIDTH(49)) u_mul_p (
    .clk                (gclk),
    .rst_n              (rst_n),
    .multiplicand       (pick_v[24:1]),
    .multiplicand_round (pick_v[0]),
    .multiplier         (pick_i[24:1]),
    .multiplier_round   (pick_i[0]),
    .accumulate         (stage[1]),
    .sum                (active_next)
  );

  hme_result_mul #(.WIDTH(49)) u_mul_q (
    .clk                (gclk),
    .rst_n              (rst_n),
    .multiplicand       (pick_cross[24:1]),
    .multiplicand_round (pick_cross[0]),
    .multiplier         (pick_i[24:1]),
    .multiplier_round   (pick_i[0]),
    .accumulate         (stage[1]),
    .sum                (reactive_next)
  );

  hme_result_mul #(.WIDTH(47)) u_mul_v (
    .clk                (gclk),
    .rst_n              (rst_n),
    .multiplicand       (pick_v[24:1]),
    .multiplicand_round (pick_v[0]),
    .multiplier         (pick_v[24:1]),
    .multiplier_round   (pick_v[0]),
    .accumulate         (stage[1]),
    .sum                (voltage_next)
  );

  hme_result_mul #(.WIDTH(47)) u_mul_i (
    .clk                (gclk),
    .rst_n              (rst_n),
    .multiplicand       (pick_i[24:1]),
    .multiplicand_round (pick_i[0]),
    .multiplier         (pick_i[24:1]),
    .multiplier_round   (pick_i[0]),
    .accumulate         (stage[1]),
    .sum                (current_next)
  );

  always_ff @(posedge gclk) begin
    active_power   <= active_next;
    reactive_power <= reactive_next;
    voltage_square <= voltage_next;
    current_square <= current_next;
  end

  // ==========================================================================
  // Energy macros
  // ==========================================================================

  // Read in cycle 2 and write in cycle 5 after the write-back, so that
  // reads and writes of consecutive bins alternate
  logic        clear_pending;
  logic        clear_in_tap;
  logic        clear_in_tap_next;
  logic        tap_hold;
  logic        read_issue;
  logic [2:1]  read_stage;
  logic        read_zero;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [7:0]  ram_addr;
  logic [63:0] ep_din;
  logic [63:0] eq_din;
  logic [63:0] ep_dout;
  logic [63:0] eq_dout;
  logic [63:0] ep_read;
  logic [63:0] eq_read;
  logic [63:0] ep_power;
  logic [63:0] eq_power;
  logic [63:0] ep_sum;
  logic [63:0] eq_sum;
  logic        energy_enable;
  logic        energy_gclk;

  // Macros held from the tap start to the last tap write
  assign tap_hold   = tap_sweep | (|stage);
  assign read_issue = eread_req & ~tap_hold & ~(|read_stage) & ~eread_ack;

  // --------------------------------------------------------------------------
  // Energy datapath clock
  // --------------------------------------------------------------------------

  // The macro pin registers and the read handshake stay on clk, because a
  // read is issued in the first cycle of eread_req, which no register of
  // this unit sees one edge ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_enable <= 1'b1;
    end else begin
      energy_enable <= clear_active | tap_hold | (|read_stage);
    end
  end

  hme_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_enable),
    .test_enable (scan_en),
    .gclk        (energy_gclk)
  );

  // Write data before a macro write, adder operands in a tap and the read
  // buffer before its acknowledge
  always_ff @(posedge clk) begin
    if (rst_n && (clear_active || stage[3] || stage[4] || read_stage[2])) begin
      energy_gate_open: assert (energy_enable) else $error("energy datapath loads behind a closed gate");
    end
  end

  // Energy clear, pending until the next tap start
  assign clear_in_tap_next = tap_start ? clear_pending : (clear_in_tap & tap_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_in_tap  <= 1'b0;
    end else begin
      clear_pending <= energy_clear | (clear_pending & ~tap_start);
      clear_in_tap  <= clear_in_tap_next;
    end
  end

  // Macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men  <= 1'b0;
      ram_wen  <= 1'b0;
      ram_ren  <= 1'b0;
      ram_addr <= 8'd0;
    end else begin
      ram_men <= clear_active | stage[4] | stage[1] | read_issue;
      ram_wen <= clear_active | stage[4];
      ram_ren <= stage[1] | read_issue;
      if (clear_active) begin
        ram_addr <= clear_addr;
      end else if (stage[4]) begin
        ram_addr <= write_bin;
      end else if (stage[1]) begin
        ram_addr <= tap_bin;
      end else begin
        ram_addr <= eread_addr;
      end
    end
  end

  // Energy add. A cleared bin takes the power alone, and write data stays
  // zero outside tap writes, which also serves the clear sweep. The choice
  // follows the adder to keep it off the carry path, with registered copies
  // of its selects, one per half word.
  logic [3:0] tap_write;
  logic [3:0] add_stored;

  for (genvar i = 0; i < 4; i++) begin : g_energy_select
    (* keep *)
    always_ff @(posedge energy_gclk or negedge rst_n) begin
      if (!rst_n) begin
        tap_write[i] <= 1'b0;
      end else begin
        tap_write[i] <= stage[3];
      end
    end

    // Clear flags load on the tap start and between taps, so they stay on clk
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        add_stored[i] <= 1'b0;
      end else begin
        add_stored[i] <= ~clear_in_tap_next;
      end
    end
  end

  assign ep_power = {{15{active_power[48]}}, active_power};
  assign eq_power = {{15{reactive_power[48]}}, reactive_power};
  assign ep_sum   = ep_read + ep_power;
  assign eq_sum   = eq_read + eq_power;

  for (genvar h = 0; h < 2; h++) begin : g_energy_write
    always_ff @(posedge energy_gclk) begin
      if (!tap_write[h]) begin
        ep_din[32*h +: 32] <= 32'd0;
      end else if (!add_stored[h]) begin
        ep_din[32*h +: 32] <= ep_power[32*h +: 32];
      end else begin
        ep_din[32*h +: 32] <= ep_sum[32*h +: 32];
      end

      if (!tap_write[2+h]) begin
        eq_din[32*h +: 32] <= 32'd0;
      end else if (!add_stored[2+h]) begin
        eq_din[32*h +: 32] <= eq_power[32*h +: 32];
      end else begin
        eq_din[32*h +: 32] <= eq_sum[32*h +: 32];
      end
    end
  end

  hme_sram_256x64 u_ep (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (ep_din),
    .dout (ep_dout)
  );

  hme_sram_256x64 u_eq (
    .clk  (clk),
    .men  (ram_men),
    .wen  (ram_wen),
    .ren  (ram_ren),
    .addr (ram_addr),
    .din  (eq_din),
    .dout (eq_dout)
  );

  // DOUT arrives late in the cycle and goes straight into a register
  always_ff @(posedge energy_gclk) begin
    ep_read <= ep_dout;
    eq_read <= eq_dout;
  end

  // ==========================================================================
  // Host energy read
  // ==========================================================================

  // Acknowledge three cycles after the issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'd0;
      eread_ack  <= 1'b0;
      read_zero  <= 1'b0;
    end else begin
      read_stage <= {read_stage[1], read_issue};
      eread_ack  <= read_stage[2];
      if (read_issue) begin
        read_zero <= clear_pending;
      end
    end
  end

  assign eread_ep = read_zero ? 64'd0 : ep_read;
  assign eread_eq = read_zero ? 64'd0 : eq_read;

  // ==========================================================================
  // Squares, RMS and THD
  // ==========================================================================

  logic [46:0]  hold_head;
  logic         rms_store_next;
  logic [23:0]  rms_value;
  logic [191:0] rms_results;
  logic [191:0] thd_results;

  hme_result_square u_square (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_accept     (smp_accept),
    .smp_data       (smp_data),
    .rms_store_next (rms_store_next),
    .rms_value      (rms_value),
    .hold_head      (hold_head),
    .rms            (rms_results)
  );

  hme_result_root u_root (
    .clk            (gclk),
    .rst_n          (rst_n),
    .tap_next       (stage[3]),
    .first_next     (write_first),
    .last_next      (write_last),
    .voltage_square (voltage_square),
    .current_square (current_square),
    .hold_head      (hold_head),
    .rms_store_next (rms_store_next),
    .rms_value      (rms_value),
    .done           (offer),
    .done_next      (offer_next),
    .thd            (thd_results)
  );

  // ==========================================================================
  // Result record
  // ==========================================================================

  logic [31:0] line_count;
  logic [31:0] line_next;

  assign line_next = line_count + 32'd1;

  // Record enables, one copy for every 32 registers, so that rec_busy
  // meets each copy in a gate of its own
  logic [13:0] record_offer;

  for (genvar i = 0; i < 14; i++) begin : g_record_offer
    (* keep *)
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        record_offer[i] <= 1'b0;
      end else begin
        record_offer[i] <= offer_next;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 32'd0;
    end else if (record_offer[12]) begin
      line_count <= line_next;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rec_line <= 32'd0;
    end else if (record_offer[13] & ~rec_busy) begin
      rec_line <= line_next;
    end
  end

  for (genvar g = 0; g < 6; g++) begin : g_record
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        rec_rms[32*g +: 32] <= 32'd0;
      end else if (record_offer[g] & ~rec_busy) begin
        rec_rms[32*g +: 32] <= rms_results[32*g +: 32];
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        rec_thd[32*g +: 32] <= 32'd0;
      end else if (record_offer[6+g] & ~rec_busy) begin
        rec_thd[32*g +: 32] <= thd_results[32*g +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      rec_valid <= offer & ~rec_busy;
      overrun   <= offer & rec_busy;
    end
  end

endmodule
