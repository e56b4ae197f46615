// ============================================================================
// hme_nco.sv : Frequency-locked NCO, phase accumulator and mu
// ============================================================================

module hme_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_valid,
  input  logic        fll_en,
  input  logic        meas_valid,
  input  logic [23:0] s_meas,
  input  logic        step_write,
  input  logic [23:0] step_data,
  input  logic        phase_write,
  input  logic [21:0] phase_data,
  output logic [23:0] step,
  output logic [23:0] acc,
  output logic        sample_due,
  output logic [15:0] mu,
  output logic        clamped
);

  localparam logic [23:0] STEP_MIN   = 24'd8065970;
  localparam logic [23:0] STEP_MAX   = 24'd11650844;
  localparam logic [23:0] STEP_RESET = 24'hA00000;
  localparam logic [23:0] ACC_RESET  = 24'h800000;
  localparam logic [23:0] ONE_FRAME  = 24'h400000;

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------

  logic [23:0] fll_mix;
  logic        fll_load;
  logic [23:0] step_source;
  logic        step_low;
  logic        step_high;
  logic [23:0] step_limited;

  // S + ((M - S) >>> 1) equals floor((S + M) / 2)
  assign fll_mix  = 24'((25'(step) + 25'(s_meas)) >> 1);
  assign fll_load = meas_valid & fll_en;

  // Host write wins over the FLL
  assign step_source  = step_write ? step_data : fll_mix;
  assign step_low     = step_source < STEP_MIN;
  assign step_high    = step_source > STEP_MAX;
  assign step_limited = step_low ? STEP_MIN : (step_high ? STEP_MAX : step_source);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= STEP_RESET;
      clamped <= 1'b0;
    end else begin
      clamped <= 1'b0;
      if (step_write || fll_load) begin
        step    <= step_limited;
        clamped <= step_low | step_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase accumulator, wrap and mu in one cycle
  // --------------------------------------------------------------------------

  logic due;
  logic sample_now;

  // A never falls below 1.0, so T = A - 1.0 is below 1.0 exactly when
  // A[23:22] is 01, and T then equals A[21:0].
  assign due        = (acc[23:22] == 2'b01);
  assign sample_now = frame_valid & due & ~phase_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc        <= ACC_RESET;
      sample_due <= 1'b0;
      mu         <= 16'd0;
    end else begin
      sample_due <= sample_now;
      if (phase_write) begin
        acc <= {2'b01, phase_data};
      end else if (frame_valid) begin
        if (due) begin
          acc <= {2'b00, acc[21:0]} + step;
        end else begin
          acc <= acc - ONE_FRAME;
        end
      end
      if (sample_now) begin
        mu <= acc[21:6];
      end
    end
  end

endmodule
