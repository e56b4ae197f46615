// ============================================================================
// yorktona_hme.sv : Yorktona-HME harmonic metrology engine top
// ============================================================================

module yorktona_hme #(
  parameter int H = 50
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // AFE clock and reset
  input  logic        afe_clk,
  input  logic        afe_rst_n,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // AFE sample bus
  input  logic [23:0] afe_sample,
  input  logic [2:0]  afe_channel,
  input  logic        afe_strobe,

  // Host command stream
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_first,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,

  // Host result stream
  output logic [31:0] host_tx_data,
  output logic        host_tx_first,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  // Engine trace
  output logic        trace_issue,
  output logic [7:0]  trace_issue_bin,
  output logic        trace_write,
  output logic [7:0]  trace_write_bin
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 32'd0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  hme_reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Front end
  logic         frame_valid;
  logic [191:0] frame_data;
  logic         frame_drop;
  logic         meas_valid;
  logic [23:0]  s_meas;
  logic [11:0]  period_sum;
  logic [23:0]  nco_step;
  logic [23:0]  nco_acc;
  logic         sample_due;
  logic [15:0]  mu;
  logic         clamped;
  logic         smp_coming;
  logic         smp_valid;
  logic [191:0] smp_data;

  // Host registers
  logic         fll_en;
  logic [22:0]  zcd_hyst;
  logic         step_write;
  logic [23:0]  step_data;
  logic         phase_write;
  logic [21:0]  phase_data;
  logic         energy_clear;
  logic         eread_req;
  logic [7:0]   eread_addr;
  logic         eread_ack;
  logic [63:0]  eread_ep;
  logic [63:0]  eread_eq;
  logic         rec_valid;
  logic [31:0]  rec_line;
  logic [191:0] rec_rms;
  logic [191:0] rec_thd;
  logic         rec_busy;
  logic         overrun;

  // Bin engine
  logic         engine_clk;
  logic         engine_open;
  logic         admitting;
  logic         ready;
  logic         engine_busy;
  logic         clear_active;
  logic [7:0]   clear_addr;
  logic         smp_accept;
  logic         sample_drop;
  logic         sweep_go;
  logic [6:0]   sample_n;
  logic [99:0]  difference_v;
  logic [99:0]  difference_i;
  logic         ram_men;
  logic         ram_wen;
  logic         ram_ren;
  logic         ram_clear;
  logic [7:0]   ram_addr;
  logic [1:0]   bin_phase;
  logic [6:0]   twiddle_index;
  logic [15:0]  twiddle_re;
  logic [15:0]  twiddle_im;
  logic         sweep_start;
  logic [6:0]   sweep_n;
  logic         wb_valid;
  logic [7:0]   wb_bin;
  logic         wb_last;
  logic [47:0]  wb_vre;
  logic [47:0]  wb_vim;
  logic [47:0]  wb_ire;
  logic [47:0]  wb_iim;

  // ==========================================================================
  // Front end
  // ==========================================================================

  hme_afe_if u_afe (
    .afe_clk     (afe_clk),
    .afe_rst_n   (afe_rst_n),
    .rst_n_port  (rst_n),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .afe_sample  (afe_sample),
    .afe_channel (afe_channel),
    .afe_strobe  (afe_strobe),
    .accept      (ready),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .frame_drop  (frame_drop)
  );

  hme_zcd u_zcd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .frame_valid (frame_valid),
    .va          (frame_data[23:0]),
    .hyst        (zcd_hyst),
    .meas_valid  (meas_valid),
    .s_meas      (s_meas),
    .period_sum  (period_sum)
  );

  hme_nco u_nco (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .frame_valid (frame_valid),
    .fll_en      (fll_en),
    .meas_valid  (meas_valid),
    .s_meas      (s_meas),
    .step_write  (step_write),
    .step_data   (step_data),
    .phase_write (phase_write),
    .phase_data  (phase_data),
    .step        (nco_step),
    .acc         (nco_acc),
    .sample_due  (sample_due),
    .mu          (mu),
    .clamped     (clamped)
  );

  hme_resampler u_resampler (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .sample_due  (sample_due),
    .mu          (mu),
    .smp_coming  (smp_coming),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data)
  );

  // ==========================================================================
  // Bin engine
  // ==========================================================================

  hme_window u_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .ready        (ready),
    .engine_busy  (engine_busy),
    .smp_coming   (smp_coming),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_accept   (smp_accept),
    .sample_drop  (sample_drop),
    .admitting    (admitting),
    .sweep_go     (sweep_go),
    .sample_n     (sample_n),
    .difference_v (difference_v),
    .difference_i (difference_i)
  );

  hme_bin_seq #(
    .H (H)
  ) u_bin_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .gclk            (engine_clk),
    .gate_open       (engine_open),
    .admitting       (admitting),
    .sweep_go        (sweep_go),
    .sample_n        (sample_n),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .ready           (ready),
    .busy            (engine_busy),
    .ram_men         (ram_men),
    .ram_wen         (ram_wen),
    .ram_ren         (ram_ren),
    .ram_clear       (ram_clear),
    .ram_addr        (ram_addr),
    .phase           (bin_phase),
    .twiddle_index   (twiddle_index),
    .sweep_start     (sweep_start),
    .sweep_n         (sweep_n),
    .wb_valid        (wb_valid),
    .wb_bin          (wb_bin),
    .wb_last         (wb_last),
    .trace_issue     (trace_issue),
    .trace_issue_bin (trace_issue_bin),
    .trace_write     (trace_write),
    .trace_write_bin (trace_write_bin)
  );

  hme_twiddle u_twiddle (
    .clk        (engine_clk),
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  hme_bin_lane #(
    .VOLTAGE (1'b1)
  ) u_lane_v (
    .clk        (clk),
    .gclk       (engine_clk),
    .gate_open  (engine_open),
    .rst_n      (core_rst_n),
    .ram_men    (ram_men),
    .ram_wen    (ram_wen),
    .ram_ren    (ram_ren),
    .ram_clear  (ram_clear),
    .ram_addr   (ram_addr),
    .phase      (bin_phase),
    .difference (difference_v),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .state_re   (wb_vre),
    .state_im   (wb_vim)
  );

  hme_bin_lane #(
    .VOLTAGE (1'b0)
  ) u_lane_i (
    .clk        (clk),
    .gclk       (engine_clk),
    .gate_open  (engine_open),
    .rst_n      (core_rst_n),
    .ram_men    (ram_men),
    .ram_wen    (ram_wen),
    .ram_ren    (ram_ren),
    .ram_clear  (ram_clear),
    .ram_addr   (ram_addr),
    .phase      (bin_phase),
    .difference (difference_i),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .state_re   (wb_ire),
    .state_im   (wb_iim)
  );

  // ==========================================================================
  // Result unit
  // ==========================================================================

  hme_result u_result (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .sweep_start  (sweep_start),
    .sweep_n      (sweep_n),
    .wb_valid     (wb_valid),
    .wb_bin       (wb_bin),
    .wb_last      (wb_last),
    .wb_vre       (wb_vre),
    .wb_vim       (wb_vim),
    .wb_ire       (wb_ire),
    .wb_iim       (wb_iim),
    .smp_accept   (smp_accept),
    .smp_data     (smp_data),
    .energy_clear (energy_clear),
    .eread_req    (eread_req),
    .eread_addr   (eread_addr),
    .eread_ack    (eread_ack),
    .eread_ep     (eread_ep),
    .eread_eq     (eread_eq),
    .rec_valid    (rec_valid),
    .rec_line     (rec_line),
    .rec_rms      (rec_rms),
    .rec_thd      (rec_thd),
    .rec_busy     (rec_busy),
    .overrun      (overrun)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  hme_host_if #(
    .H (H)
  ) u_host (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .host_rx_data  (host_rx_data),
    .host_rx_first (host_rx_first),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_first (host_tx_first),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .fll_en        (fll_en),
    // RESULT_EN acts inside the host interface only
    .result_en     (),
    .zcd_hyst      (zcd_hyst),
    .step_write    (step_write),
    .step_data     (step_data),
    .phase_write   (phase_write),
    .phase_data    (phase_data),
    .energy_clear  (energy_clear),
    .nco_step      (nco_step),
    .nco_acc       (nco_acc),
    .zcd_period    (period_sum),
    .ready         (ready),
    .frame_drop    (frame_drop),
    .sample_drop   (sample_drop),
    .overrun       (overrun),
    .clamped       (clamped),
    .eread_req     (eread_req),
    .eread_addr    (eread_addr),
    .eread_ack     (eread_ack),
    .eread_ep      (eread_ep),
    .eread_eq      (eread_eq),
    .rec_valid     (rec_valid),
    .rec_line      (rec_line),
    .rec_rms       (rec_rms),
    .rec_thd       (rec_thd),
    .rec_busy      (rec_busy)
  );

endmodule
