// ============================================================================
// fourstate_tb.sv : Four-state driver, no unknown output after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_HALF = 3.76;
  localparam real AFE_HALF = 61.035;
  localparam int  BINS     = 200;

  logic        clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        afe_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = 32'd0;
  logic [23:0] afe_sample = 24'd0;
  logic [2:0]  afe_channel = 3'd0;
  logic        afe_strobe = 1'b0;
  logic [31:0] host_rx_data = 32'd0;
  logic        host_rx_first = 1'b0;
  logic        host_rx_valid = 1'b0;
  logic        host_tx_ready = 1'b1;

  wire         host_rx_ready;
  wire  [31:0] host_tx_data;
  wire         host_tx_first;
  wire         host_tx_valid;
  wire         trace_issue;
  wire  [7:0]  trace_issue_bin;
  wire         trace_write;
  wire  [7:0]  trace_write_bin;
  wire  [31:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(AFE_HALF) afe_clk = ~afe_clk;

  yorktona_hme dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_clk         (afe_clk),
    .afe_rst_n       (afe_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .afe_sample      (afe_sample),
    .afe_channel     (afe_channel),
    .afe_strobe      (afe_strobe),
    .host_rx_data    (host_rx_data),
    .host_rx_first   (host_rx_first),
    .host_rx_valid   (host_rx_valid),
    .host_rx_ready   (host_rx_ready),
    .host_tx_data    (host_tx_data),
    .host_tx_first   (host_tx_first),
    .host_tx_valid   (host_tx_valid),
    .host_tx_ready   (host_tx_ready),
    .trace_issue     (trace_issue),
    .trace_issue_bin (trace_issue_bin),
    .trace_write     (trace_write),
    .trace_write_bin (trace_write_bin)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Outputs are sampled at every falling clk edge once checking is on, and
  // resets change at falling edges too. Each unknown output is reported at its
  // first cycle only, to keep the log short.
  logic checking = 1'b0;
  int   cycle = 0;
  int   unknowns = 0;
  int   issues = 0;
  int   responses = 0;
  logic [8:0] reported = '0;

  task automatic check_output(input int index, input string name, input logic unknown, input logic [31:0] value);
    if (unknown) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("FOURSTATE unknown %s = %h at cycle %0d (%0t)", name, value, cycle, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_output(0, "host_rx_ready",   $isunknown(host_rx_ready),   {31'd0, host_rx_ready});
      check_output(1, "host_tx_valid",   $isunknown(host_tx_valid),   {31'd0, host_tx_valid});
      check_output(2, "host_tx_first",   $isunknown(host_tx_first),   {31'd0, host_tx_first});
      check_output(3, "host_tx_data",    $isunknown(host_tx_data),    host_tx_data);
      check_output(4, "trace_issue",     $isunknown(trace_issue),     {31'd0, trace_issue});
      check_output(5, "trace_issue_bin", $isunknown(trace_issue_bin), {24'd0, trace_issue_bin});
      check_output(6, "trace_write",     $isunknown(trace_write),     {31'd0, trace_write});
      check_output(7, "trace_write_bin", $isunknown(trace_write_bin), {24'd0, trace_write_bin});
      check_output(8, "scan_out",        $isunknown(scan_out),        {8'd0, scan_out});
      if (trace_issue === 1'b1) begin
        issues++;
      end
      if (host_tx_valid === 1'b1 && host_tx_ready && host_tx_first === 1'b1) begin
        responses++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic host_word(input logic first, input logic [31:0] word);
    host_rx_first <= first;
    host_rx_data  <= word;
    host_rx_valid <= 1'b1;
    do begin
      @(posedge clk);
    end while (host_rx_ready !== 1'b1);
    host_rx_valid <= 1'b0;
    host_rx_first <= 1'b0;
  endtask

  task automatic afe_frame(input int frame);
    for (int channel = 0; channel < 8; channel++) begin
      @(posedge afe_clk);
      afe_channel <= 3'(channel);
      afe_sample  <= 24'(frame * 40000 + channel * 1000 - 90000);
      afe_strobe  <= 1'b1;
      @(posedge afe_clk);
      afe_strobe  <= 1'b0;
      repeat (2) @(posedge afe_clk);
    end
  endtask

  task automatic wait_ready(input string after);
    int waited;
    waited = 0;
    while (host_rx_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (host_rx_ready !== 1'b1) begin
      $display("FOURSTATE FAIL no host_rx_ready within 2000 cycles after %s", after);
      $finish;
    end
  endtask

  // The ready pattern holds some response words in the output register
  always @(posedge clk) begin
    host_tx_ready <= (cycle % 3) != 1;
  end

  initial begin
    int frame;

    // Both resets from a known input state
    #2;
    rst_n     = 1'b0;
    afe_rst_n = 1'b0;
    #5;
    checking = 1'b1;
    repeat (3) @(posedge afe_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge afe_clk);
    afe_rst_n <= 1'b1;

    // Clear sweep, then a register read and an energy read
    wait_ready("both resets");
    host_word(1'b1, 32'h0202_0000);
    host_word(1'b1, 32'h0300_0001);

    // Frames until one full sweep of the bin engine
    frame = 0;
    while (issues < BINS && frame < 8) begin
      afe_frame(frame);
      frame++;
    end
    repeat (50) @(posedge clk);

    // Each reset alone, in mid-traffic
    fork
      afe_frame(frame);
      begin
        repeat (10) @(negedge afe_clk);
        afe_rst_n <= 1'b0;
        repeat (2) @(negedge afe_clk);
        afe_rst_n <= 1'b1;
      end
    join
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    wait_ready("the core reset alone");
    host_word(1'b1, 32'h0201_0002);
    repeat (100) @(posedge clk);

    // Verdict
    if (unknowns > 0) begin
      $display("FOURSTATE FAIL %0d unknown output samples in %0d cycles", unknowns, cycle);
    end
    if (issues < BINS) begin
      $display("FOURSTATE FAIL only %0d bin issues seen, a full sweep has %0d", issues, BINS);
    end
    if (responses < 3) begin
      $display("FOURSTATE FAIL only %0d of 3 response packets seen", responses);
    end
    if (unknowns == 0 && issues >= BINS && responses >= 3) begin
      $display("FOURSTATE PASS %0d cycles, %0d bin issues, %0d responses", cycle, issues, responses);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FOURSTATE FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
