// ============================================================================
// hme_bin_lane.sv : DFT state update lane, real and imaginary
// ============================================================================

module hme_bin_lane #(
  parameter bit VOLTAGE = 1'b1
) (
  input  logic        clk,
  input  logic        gclk,
  input  logic        gate_open,
  input  logic        rst_n,

  // State macro command, registered at the pins
  input  logic        ram_men,
  input  logic        ram_wen,
  input  logic        ram_ren,
  input  logic        ram_clear,
  input  logic [7:0]  ram_addr,

  // Operands
  input  logic [1:0]  phase,
  input  logic [99:0] difference,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,

  // New states in the write cycle
  output logic [47:0] state_re,
  output logic [47:0] state_im
);

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;

  // Each lane keeps its own pin registers next to its macros
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      men_q  <= ram_men;
      wen_q  <= ram_wen;
      ren_q  <= ram_ren;
      addr_q <= ram_addr;
    end
  end

  // ==========================================================================
  // Issue: difference select
  // ==========================================================================

  logic [1:0]  phase_q;
  logic [24:0] selected;

  // Each lane keeps its own copy, which synthesis would otherwise share with
  // the other lane and the trace port
  (* keep *)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase;
    end
  end

  assign selected = difference[25*phase_q +: 25];

  // ==========================================================================
  // M1, M2: products
  // ==========================================================================

  logic [40:0] product_re;
  logic [40:0] product_im;

  hme_mul25x16 u_mul_re (
    .clk          (gclk),
    .multiplicand (selected),
    .multiplier   (twiddle_re),
    .product      (product_re)
  );

  hme_mul25x16 u_mul_im (
    .clk          (gclk),
    .multiplicand (selected),
    .multiplier   (twiddle_im),
    .product      (product_im)
  );

  // ==========================================================================
  // State macros
  // ==========================================================================

  logic [47:0] din_re;
  logic [47:0] din_im;
  logic [47:0] dout_re;
  logic [47:0] dout_im;

  if (VOLTAGE) begin : g_voltage
    hme_sram_256x48 u_sv_re (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din_re),
      .dout (dout_re)
    );

    hme_sram_256x48 u_sv_im (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din_im),
      .dout (dout_im)
    );
  end else begin : g_current
    hme_sram_256x48 u_si_re (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din_re),
      .dout (dout_re)
    );

    hme_sram_256x48 u_si_im (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  (din_im),
      .dout (dout_im)
    );
  end

  // ==========================================================================
  // M2: state capture
  // ==========================================================================

  // DOUT is taken at the edge after the read and then copied once, because
  // the A stage comes a cycle later, when the next read already moves DOUT.
  logic [47:0] read_re;
  logic [47:0] read_im;
  logic [47:0] held_re;
  logic [47:0] held_im;

  always_ff @(posedge gclk) begin
    read_re <= dout_re;
    read_im <= dout_im;
  end

  always_ff @(posedge gclk) begin
    held_re <= read_re;
    held_im <= read_im;
  end

  // ==========================================================================
  // A: state plus product
  // ==========================================================================

  logic [47:0] sum_re;
  logic [47:0] sum_im;

  always_ff @(posedge gclk) begin
    sum_re <= held_re + {{7{product_re[40]}}, product_re};
    sum_im <= held_im + {{7{product_im[40]}}, product_im};
  end

  // ==========================================================================
  // Move: write registers at the pins
  // ==========================================================================

  always_ff @(posedge gclk) begin
    din_re <= ram_clear ? 48'd0 : sum_re;
    din_im <= ram_clear ? 48'd0 : sum_im;
  end

  assign state_re = din_re;
  assign state_im = din_im;

  // ==========================================================================
  // Gate check
  // ==========================================================================

  // The macros run on clk, so the pin registers must also load the edge
  // that ends an access
  always_ff @(posedge clk) begin
    if (rst_n && (ram_men || men_q)) begin
      engine_pin_gate_check: assert (gate_open) else $error("bin engine gate shut on a state macro access");
    end
  end

endmodule
