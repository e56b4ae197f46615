// ============================================================================
// scan_shift_tb.sv : Scan shift through every listed chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MARGIN = 96;

  logic        clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic [31:0] scan_in = 32'd0;
  wire  [31:0] scan_out;

  wire         host_rx_ready;
  wire  [31:0] host_tx_data;
  wire         host_tx_first;
  wire         host_tx_valid;
  wire         trace_issue;
  wire  [7:0]  trace_issue_bin;
  wire         trace_write;
  wire  [7:0]  trace_write_bin;

  // Shift mode: the reset ports drive every flop directly and stay inactive
  yorktona_hme dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .afe_clk         (afe_clk),
    .afe_rst_n       (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .afe_sample      (24'd0),
    .afe_channel     (3'd0),
    .afe_strobe      (1'b0),
    .host_rx_data    (32'd0),
    .host_rx_first   (1'b0),
    .host_rx_valid   (1'b0),
    .host_rx_ready   (host_rx_ready),
    .host_tx_data    (host_tx_data),
    .host_tx_first   (host_tx_first),
    .host_tx_valid   (host_tx_valid),
    .host_tx_ready   (1'b1),
    .trace_issue     (trace_issue),
    .trace_issue_bin (trace_issue_bin),
    .trace_write     (trace_write),
    .trace_write_bin (trace_write_bin)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  // One line per chain: index, clock (0 clk, 1 afe_clk), listed length
  int listed [CHAINS];
  int domain [CHAINS];
  int errors [CHAINS];
  int last_one [CHAINS];
  int failures = 0;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // The first length bits alternate in pairs (0011), with a phase that differs
  // between neighbouring chains. A single one follows after 8 + 2 x index
  // zeros, so that equal chains crossed at the outputs still differ.
  function automatic logic pattern(input int chain, input int step);
    int length;
    length = listed[chain];
    if (step < length) begin
      return 1'(((step + chain) >> 1) & 1);
    end
    return step == length + 8 + 2 * chain;
  endfunction

  // ==========================================================================
  // Shift one clock domain
  // ==========================================================================

  // Each cycle is 40 ns (25 MHz): scan_in changes with the clock low, the
  // clock rises at 10 ns and falls at 30 ns, and scan_out is sampled at 35 ns.
  // After edge t a chain of n flops shows the bit applied at edge t - n + 1.
  task automatic shift(input int clock);
    int longest;
    int steps;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] > 0 && domain[chain] == clock && listed[chain] > longest) begin
        longest = listed[chain];
      end
    end
    steps = 2 * longest + MARGIN;

    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] > 0 && domain[chain] == clock) begin
          scan_in[chain] = pattern(chain, step);
        end
      end
      #10;
      if (clock == 0) clk = 1'b1; else afe_clk = 1'b1;
      #20;
      if (clock == 0) clk = 1'b0; else afe_clk = 1'b0;
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] > 0 && domain[chain] == clock) begin
          if (scan_out[chain] === 1'b1 && step >= listed[chain]) begin
            last_one[chain] = step;
          end
          if (step >= listed[chain] - 1 && scan_out[chain] !== pattern(chain, step - listed[chain] + 1)) begin
            if (errors[chain] == 0) begin
              $display("SCAN chain %0d: scan_out %b at shift %0d, expected %b", chain,
                       scan_out[chain], step, pattern(chain, step - listed[chain] + 1));
            end
            errors[chain]++;
          end
        end
      end
      #5;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string file_name;
    int    file;
    int    chain;
    int    clock;
    int    length;
    int    count = 0;
    string clock_name;

    for (int index = 0; index < CHAINS; index++) begin
      listed[index] = 0;
      domain[index] = 0;
      errors[index] = 0;
      last_one[index] = -1;
    end

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, clock, length) == 3) begin
      listed[chain] = length;
      domain[chain] = clock;
      count++;
    end
    $fclose(file);

    shift(0);
    shift(1);

    for (int index = 0; index < CHAINS; index++) begin
      if (listed[index] > 0) begin
        // The single one left the chain length - 1 shifts after it entered
        length = (last_one[index] < 0) ? -1 : last_one[index] - (listed[index] + 8 + 2 * index) + 1;
        clock_name = domain[index] ? "afe_clk" : "clk";
        $display("SCAN chain %0d clock %0s listed %0d measured %0d errors %0d", index,
                 clock_name, listed[index], length, errors[index]);
        if (errors[index] > 0 || length != listed[index]) begin
          failures++;
        end
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, count);
    end else begin
      $display("SCAN PASS %0d chains", count);
    end
    $finish;
  end

endmodule
