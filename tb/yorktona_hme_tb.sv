// =============================================================================
// yorktona_hme_tb.sv : Yorktona-HME self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module yorktona_hme_tb;

  localparam int H             = 50;
  localparam int SWEEP_CYCLES  = 8 * H;
  localparam int SCRIPT_WORDS  = 1 << 17;
  localparam int QUEUE_DEPTH   = 256;
  localparam int PACKET_WORDS  = 18;
  localparam int CLEAR_CYCLES  = 256;
  localparam int JOB_WORDS     = 8192;
  localparam int RACE_SLOTS    = 8;
  localparam int RACE_WORDS    = 8;
  localparam int CHOICES       = 4;
  localparam int OUTCOME_LOG   = 256;
  localparam real AFE_HALF_NS  = 61.035;
  localparam real AFE_FIRST_NS = 1.234 + AFE_HALF_NS;

  // Script opcodes
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_WAVE       = 8'h01;
  localparam logic [7:0] OP_SIGNAL     = 8'h02;
  localparam logic [7:0] OP_FRAMES     = 8'h03;
  localparam logic [7:0] OP_WORDS      = 8'h04;
  localparam logic [7:0] OP_AFE_WAIT   = 8'h05;
  localparam logic [7:0] OP_WAIT_BIN   = 8'h06;
  localparam logic [7:0] OP_WAIT       = 8'h07;
  localparam logic [7:0] OP_HIT        = 8'h08;
  localparam logic [7:0] OP_SEND       = 8'h10;
  localparam logic [7:0] OP_EXPECT     = 8'h11;
  localparam logic [7:0] OP_RESULT     = 8'h12;
  localparam logic [7:0] OP_DRAIN      = 8'h13;
  localparam logic [7:0] OP_TXMODE     = 8'h14;
  localparam logic [7:0] OP_RXMODE     = 8'h15;
  localparam logic [7:0] OP_RESET      = 8'h16;
  localparam logic [7:0] OP_LIMIT      = 8'h18;
  localparam logic [7:0] OP_RACE       = 8'h20;
  localparam logic [7:0] OP_CHOICE     = 8'h21;
  localparam logic [7:0] OP_MARK       = 8'h22;
  localparam logic [7:0] OP_RACE_CHECK = 8'h23;
  localparam logic [7:0] OP_ORDER      = 8'h24;

  // Reset flags and ready modes
  localparam int KIND_AFE  = 1;
  localparam int KIND_CORE = 2;
  localparam int POST_AFE  = 4;
  localparam int POST_HOST = 8;

  localparam int TX_ALWAYS  = 0;
  localparam int TX_RANDOM  = 1;
  localparam int TX_PATTERN = 2;
  localparam int TX_LOW     = 3;
  localparam int TX_TAKE    = 4;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        afe_clk;
  logic        afe_rst_n;
  logic [31:0] scan_out;
  logic [23:0] afe_sample;
  logic [2:0]  afe_channel;
  logic        afe_strobe;
  logic [31:0] host_rx_data;
  logic        host_rx_first;
  logic        host_rx_valid;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_first;
  logic        host_tx_valid;
  logic        host_tx_ready;
  logic        trace_issue;
  logic [7:0]  trace_issue_bin;
  logic        trace_write;
  logic [7:0]  trace_write_bin;

  yorktona_hme dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_clk         (afe_clk),
    .afe_rst_n       (afe_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (32'h00000000),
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

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real clk_half_ns;

  initial begin
    real period_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.52;
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // The AFE clock starts 1.234 ns late so that its edges never meet a clk edge
  // at 1 ps resolution, which keeps the crossing free of simulator races.
  initial begin
    afe_clk = 1'b0;
    #1.234;
    forever #(AFE_HALF_NS) afe_clk = ~afe_clk;
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string       case_name;
  logic [31:0] script [0:SCRIPT_WORDS-1];
  int          pc;
  longint      cycle;
  longint      cycle_limit;
  bit          monitor_on;
  bit          trace_on;
  int unsigned bench_seed;

  // Signal source
  logic signed [15:0] sine [0:1023];
  int          wave_offset [8];
  int          wave_noise [8];
  int          tone_amplitude [8][4];
  int unsigned tone_harmonic [8][4];
  int unsigned tone_phase [8][4];
  int unsigned signal_frequency;
  int unsigned signal_phase;
  int unsigned signal_seed;
  logic [23:0] frame_buffer [8];

  // Resets
  bit          core_released;
  longint      release_cycle;
  bit          ready_seen;

  // AFE jobs
  logic [26:0] job_words [0:JOB_WORDS-1];
  int          job_count;
  bit          job_frames;
  bit          job_go;
  bit          job_busy;
  bit          hit_armed;
  int          hit_flags;
  int          hit_target;
  int          hit_offset_ps;
  logic [31:0] hit_post_word;
  bit          hit_done;
  realtime     last_strobe_time;

  // Host words sent at a set clk edge after an AFE word
  int          race_armed;
  int          race_index [RACE_SLOTS];
  int          race_delay [RACE_SLOTS];
  bit          race_relative [RACE_SLOTS];
  int          race_length [RACE_SLOTS];
  logic [31:0] race_data [RACE_SLOTS][RACE_WORDS];
  logic [31:0] race_first [RACE_SLOTS];
  int          race_active;
  int          race_base;
  int          race_fired_delay;

  // Responses with several allowed outcomes
  int          choice_count [QUEUE_DEPTH];
  int          choice_group [QUEUE_DEPTH];
  int          choice_calibrate [QUEUE_DEPTH];
  int          choice_outcome [QUEUE_DEPTH][CHOICES];
  int          choice_sweeps [QUEUE_DEPTH][CHOICES];
  logic [31:0] choice_data [QUEUE_DEPTH][CHOICES][PACKET_WORDS];
  int          mark_sweeps;
  int          outcome_group [OUTCOME_LOG];
  int          outcome_index [OUTCOME_LOG];
  int          outcome_delay [OUTCOME_LOG];
  int          outcomes;

  // Packet order across both classes
  int          order_class [32];
  int          order_count;
  int          order_next;

  // Host streams
  int          rx_mode;
  int          rx_gap_percent;
  int          tx_mode;
  int          tx_parameter;
  logic [31:0] tx_pattern;
  int          tx_taken;
  int          tx_phase;

  // Expected and received packets, class 0 for responses and 1 for results
  logic [31:0] expect_data [2][QUEUE_DEPTH][PACKET_WORDS];
  logic [31:0] expect_mask [2][QUEUE_DEPTH][PACKET_WORDS];
  int          expect_length [2][QUEUE_DEPTH];
  int          expect_head [2];
  int          expect_tail [2];
  logic [31:0] got_data [2][QUEUE_DEPTH][PACKET_WORDS];
  int          got_length [2][QUEUE_DEPTH];
  int          got_head [2];
  int          got_tail [2];
  logic [31:0] packet_buffer [PACKET_WORDS];
  int          packet_length;
  int          packet_position;
  int          packets_checked [2];

  // Trace
  logic [7:0]  fifo_bin [64];
  longint      fifo_cycle [64];
  int          fifo_head;
  int          fifo_tail;
  bit          sweep_open;
  longint      sweep_first;
  longint      last_issue;
  logic [7:0]  next_bin;
  int          sweeps;
  longint      latency_min;
  longint      latency_max;
  longint      sample_min;
  longint      sample_max;
  int          seen_sample;
  logic [7:0]  seen_bin;

  // ===========================================================================
  // Failure and random numbers
  // ===========================================================================


  bit failed;

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d, script word %0d)", case_name, message, cycle, pc);
    failed = 1'b1;
    $finish;
  endtask

  function automatic int unsigned next_random();
    bench_seed ^= bench_seed << 13;
    bench_seed ^= bench_seed >> 17;
    bench_seed ^= bench_seed << 5;
    return bench_seed;
  endfunction

  // ===========================================================================
  // Test signal source
  // ===========================================================================

  function automatic logic [23:0] saturate24(input longint value);
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  task automatic make_frame();
    longint      total;
    int unsigned noise;
    int unsigned index_phase;
    for (int c = 0; c < 8; c++) begin
      noise = signal_seed;
      noise ^= noise << 13;
      noise ^= noise >> 17;
      noise ^= noise << 5;
      signal_seed = noise;

      total = longint'(wave_offset[c]);
      for (int j = 0; j < 4; j++) begin
        index_phase = signal_phase * tone_harmonic[c][j] + tone_phase[c][j];
        total += (longint'(tone_amplitude[c][j]) * longint'(sine[index_phase[31:22]])) >>> 15;
      end
      if (wave_noise[c] != 0)
        total += longint'(noise >> (32 - wave_noise[c])) - (64'sd1 << (wave_noise[c] - 1));
      frame_buffer[c] = saturate24(total);
    end
    signal_phase += signal_frequency;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic clear_host_state();
    for (int k = 0; k < 2; k++) begin
      expect_head[k] = 0;
      expect_tail[k] = 0;
      got_head[k] = 0;
      got_tail[k] = 0;
    end
    packet_length = 0;
    packet_position = 0;
    tx_taken = 0;
  endtask

  task automatic clear_trace_state();
    trace_on = 1'b0;
    fifo_head = 0;
    fifo_tail = 0;
    sweep_open = 1'b0;
    sweeps = 0;
    seen_sample = -1;
  endtask

  // The SoC drives rst_n from a clk flop, so it moves 1 ns after a rising edge.
  task automatic core_reset_pulse();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    core_released = 1'b0;
    if (packet_length != 0)
      $display("INFO rst_n cuts a packet with header %08x after %0d of %0d words",
               packet_buffer[0], packet_position, packet_length);
    clear_host_state();
    clear_trace_state();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_seen = 1'b0;
    core_released = 1'b1;
  endtask

  task automatic afe_reset_pulse();
    afe_rst_n = 1'b0;
    #(4.0 * AFE_HALF_NS);
    afe_rst_n = 1'b1;
  endtask

  // Each domain gets its first access right after its own reset ends.
  task automatic reset_pulse(input int flags, input logic [31:0] post_word);
    fork
      if ((flags & KIND_CORE) != 0) begin
        core_reset_pulse();
        if ((flags & POST_HOST) != 0)
          post_host_read();
      end
      if ((flags & KIND_AFE) != 0) begin
        if ((flags & KIND_CORE) != 0) begin
          @(posedge clk);
          #1;
        end
        afe_reset_pulse();
        if ((flags & POST_AFE) != 0)
          post_afe_word(post_word);
      end
    join
  endtask

  // Rising edges of afe_clk fall at AFE_FIRST_NS + k * 2 * AFE_HALF_NS.
  function automatic realtime next_afe_edge(input realtime now);
    real k;
    k = $ceil((now - AFE_FIRST_NS) / (2.0 * AFE_HALF_NS) + 1.0e-6);
    return AFE_FIRST_NS + k * 2.0 * AFE_HALF_NS;
  endfunction

  function automatic bit strobe_allowed(input realtime edge_time);
    return edge_time - last_strobe_time > 4.0 * 2.0 * AFE_HALF_NS - 0.01;
  endfunction

  // Access in the first afe_clk cycle after afe_rst_n ends, if the bus rules allow it
  task automatic post_afe_word(input logic [31:0] word);
    realtime edge_time;
    edge_time = next_afe_edge($realtime);
    if (strobe_allowed(edge_time)) begin
      afe_channel = word[26:24];
      afe_sample = word[23:0];
      afe_strobe = 1'b1;
      @(posedge afe_clk);
      last_strobe_time = $realtime;
      @(negedge afe_clk);
      afe_idle_bus();
    end
    else
      $display("INFO post word skipped, %0.1f ns after the last strobe", edge_time - last_strobe_time);
  endtask

  // Access in the first clk cycle after rst_n ends
  task automatic post_host_read();
    @(negedge clk);
    send_word(32'h02010002, 1'b1);
  endtask

  // ===========================================================================
  // AFE bus driver
  // ===========================================================================

  task automatic afe_idle_bus();
    int unsigned junk;
    junk = next_random();
    afe_strobe = 1'b0;
    afe_channel = junk[26:24];
    afe_sample = junk[23:0];
  endtask

  task automatic hit_reset();
    if (hit_offset_ps > 0)
      #(real'(hit_offset_ps) / 1000.0);
    reset_pulse(hit_flags, hit_post_word);
    hit_done = 1'b1;
  endtask

  // The clk side takes a word a fixed number of clk edges after the afe_clk
  // edge that follows its capture, so counting from that edge puts the race
  // words in the same cycle relative to the word in every trial.
  task automatic race_fire(input int slot);
    int          delay;
    int          length;
    logic [31:0] data [RACE_WORDS];
    logic [31:0] first;
    delay = race_delay[slot] + (race_relative[slot] ? race_base : 0);
    length = race_length[slot];
    first = race_first[slot];
    for (int w = 0; w < RACE_WORDS; w++)
      data[w] = race_data[slot][w];
    @(posedge afe_clk);
    repeat (delay) @(posedge clk);
    @(negedge clk);
    race_fired_delay = delay;
    for (int w = 0; w < length; w++)
      send_word(data[w], first[w]);
    race_active--;
  endtask

  task automatic afe_send(input logic [2:0] channel, input logic [23:0] value, input bit target,
                          input int index);
    @(negedge afe_clk);
    while (!strobe_allowed($realtime + AFE_HALF_NS))
      @(negedge afe_clk);
    afe_channel = channel;
    afe_sample = value;
    afe_strobe = 1'b1;
    if (target) begin
      hit_done = 1'b0;
      fork
        begin
          // Offsets before the capture edge count from this falling edge.
          if (hit_offset_ps < 0)
            #(AFE_HALF_NS + real'(hit_offset_ps) / 1000.0);
          else
            #(AFE_HALF_NS);
          hit_reset();
        end
      join_none
    end
    @(posedge afe_clk);
    last_strobe_time = $realtime;
    for (int r = 0; r < race_armed; r++) begin
      if (race_index[r] == index) begin
        race_active++;
        fork
          automatic int slot = r;
          race_fire(slot);
        join_none
      end
    end
    @(negedge afe_clk);
    afe_idle_bus();
  endtask

  // Gate-level runs start bench variables at random values, so the driver
  // waits for the first afe_clk edge, after the main sequence has set them.
  initial begin : afe_driver
    @(posedge afe_clk);
    forever begin
      wait (job_go);
      job_go = 1'b0;
      for (int i = 0; i < job_count; i++) begin
        bit target;
        target = hit_armed && i == hit_target;
        if (job_frames) begin
          if (i % 8 == 0)
            make_frame();
          afe_send(3'(i % 8), frame_buffer[i % 8], target, i);
        end
        else
          afe_send(job_words[i][26:24], job_words[i][23:0], target, i);
        if (target) begin
          wait (hit_done);
          break;
        end
      end
      hit_armed = 1'b0;
      wait (race_active == 0);
      race_armed = 0;
      job_busy = 1'b0;
    end
  end

  // ===========================================================================
  // Host command stream
  // ===========================================================================

  // Called at a falling edge. The word moves at the next rising edge with ready high.
  task automatic send_word(input logic [31:0] data, input bit first);
    if (rx_mode == 1) begin
      while (next_random() % 100 < rx_gap_percent) begin
        host_rx_valid = 1'b0;
        @(negedge clk);
      end
    end
    host_rx_data = data;
    host_rx_first = first;
    host_rx_valid = 1'b1;
    while (host_rx_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    host_rx_valid = 1'b0;
    host_rx_data = next_random();
    host_rx_first = next_random() % 2;
  endtask

  // ===========================================================================
  // Host result stream
  // ===========================================================================

  function automatic bit host_idle();
    return expect_head[0] == expect_tail[0] && expect_head[1] == expect_tail[1]
        && got_head[0] == got_tail[0] && got_head[1] == got_tail[1] && packet_length == 0;
  endfunction

  task automatic compare_packets();
    for (int k = 0; k < 2; k++) begin
      while (expect_head[k] != expect_tail[k] && got_head[k] != got_tail[k]) begin
        int    e;
        int    g;
        string name;
        name = "response";
        if (k == 1)
          name = "result";
        e = expect_head[k] % QUEUE_DEPTH;
        g = got_head[k] % QUEUE_DEPTH;
        if (k == 0 && choice_count[e] > 0)
          compare_choice(e, g);
        else if (got_length[k][g] != expect_length[k][e])
          fail($sformatf("%s packet %0d: %0d words, expected %0d (header %08x, expected %08x)",
                         name, packets_checked[k], got_length[k][g],
                         expect_length[k][e], got_data[k][g][0], expect_data[k][e][0]));
        else for (int w = 0; w < expect_length[k][e]; w++) begin
          if (((got_data[k][g][w] ^ expect_data[k][e][w]) & expect_mask[k][e][w]) != 0)
            fail($sformatf("%s packet %0d word %0d: %08x, expected %08x (mask %08x, header %08x)",
                           name, packets_checked[k], w, got_data[k][g][w],
                           expect_data[k][e][w], expect_mask[k][e][w], expect_data[k][e][0]));
        end
        packets_checked[k]++;
        expect_head[k]++;
        got_head[k]++;
      end
    end
  endtask

  // The response must equal one of the allowed outcomes, each with its
  // number of sweeps since the last mark where that is part of the outcome.
  task automatic compare_choice(input int e, input int g);
    int found;
    found = -1;
    for (int a = 0; a < choice_count[e] && found < 0; a++) begin
      bit same;
      same = got_length[0][g] == expect_length[0][e];
      for (int w = 0; w < expect_length[0][e] && same; w++)
        same = got_data[0][g][w] == choice_data[e][a][w];
      if (choice_sweeps[e][a] >= 0 && sweeps - mark_sweeps != choice_sweeps[e][a])
        same = 1'b0;
      if (same)
        found = a;
    end
    if (found < 0) begin
      string text;
      text = "";
      for (int a = 0; a < choice_count[e]; a++)
        text = {text, $sformatf(" %08x/%0d", choice_data[e][a][1], choice_sweeps[e][a])};
      fail($sformatf("race group %0d at delay %0d: %08x %08x with %0d sweeps matches no outcome of%s",
                     choice_group[e], race_fired_delay, got_data[0][g][0], got_data[0][g][1],
                     sweeps - mark_sweeps, text));
    end
    if (outcomes >= OUTCOME_LOG)
      fail("outcome log full");
    outcome_group[outcomes] = choice_group[e];
    outcome_index[outcomes] = choice_outcome[e][found];
    outcome_delay[outcomes] = race_fired_delay;
    outcomes++;
    if (choice_outcome[e][found] == choice_calibrate[e])
      race_base = race_fired_delay;
  endtask

  task automatic take_word(input logic [31:0] data, input bit first);
    if (first) begin
      if (packet_length != 0)
        fail($sformatf("packet cut after %0d of %0d words", packet_position, packet_length));
      packet_length = int'(data[23:16]) + 1;
      packet_position = 0;
    end
    else if (packet_length == 0)
      fail($sformatf("word %08x without first outside a packet", data));
    if (packet_length > PACKET_WORDS)
      fail($sformatf("header %08x announces too many words", data));
    packet_buffer[packet_position] = data;
    packet_position++;
    if (packet_position == packet_length) begin
      int k;
      int g;
      k = packet_buffer[0][31:24] == 8'h90 ? 1 : 0;
      if (order_next < order_count) begin
        if (k != order_class[order_next])
          fail($sformatf("packet %08x arrives as number %0d of an ordered group, expected a %s",
                         packet_buffer[0], order_next, order_class[order_next] == 1 ? "result" : "response"));
        order_next++;
      end
      if (got_tail[k] - got_head[k] >= QUEUE_DEPTH)
        fail("too many unexpected packets");
      g = got_tail[k] % QUEUE_DEPTH;
      for (int w = 0; w < packet_length; w++)
        got_data[k][g][w] = packet_buffer[w];
      got_length[k][g] = packet_length;
      got_tail[k]++;
      packet_length = 0;
      packet_position = 0;
    end
  endtask

  // ===========================================================================
  // Trace port
  // ===========================================================================

  task automatic trace_step();
    if (trace_issue) begin
      if (trace_issue_bin == 8'h01) begin
        if (sweep_open)
          fail("a sweep starts before the previous one ends");
        sweep_open = 1'b1;
        sweep_first = cycle;
        next_bin = 8'h01;
        sweeps++;
      end
      else if (cycle - last_issue != 2)
        fail($sformatf("bin %02x issued %0d cycles after the previous one", trace_issue_bin, cycle - last_issue));
      if (!sweep_open)
        fail($sformatf("bin %02x issued outside a sweep", trace_issue_bin));
      if (trace_issue_bin != next_bin)
        fail($sformatf("bin %02x issued, expected %02x", trace_issue_bin, next_bin));
      last_issue = cycle;
      seen_sample = sweeps - 1;
      seen_bin = trace_issue_bin;
      if (fifo_tail - fifo_head >= 64)
        fail("issued bins are not written back");
      fifo_bin[fifo_tail % 64] = trace_issue_bin;
      fifo_cycle[fifo_tail % 64] = cycle;
      fifo_tail++;

      if (next_bin[5:0] == 6'(H)) begin
        if (next_bin[7:6] == 2'd3) begin
          longint span;
          span = cycle - sweep_first + 2;
          if (span < sample_min)
            sample_min = span;
          if (span > sample_max)
            sample_max = span;
          if (span != SWEEP_CYCLES)
            fail($sformatf("sweep of sample %0d took %0d cycles", sweeps - 1, span));
          sweep_open = 1'b0;
        end
        next_bin = {next_bin[7:6] + 2'd1, 6'd1};
      end
      else
        next_bin = next_bin + 8'd1;
    end

    if (trace_write) begin
      longint latency;
      if (fifo_head == fifo_tail)
        fail($sformatf("bin %02x written without an issue", trace_write_bin));
      if (fifo_bin[fifo_head % 64] != trace_write_bin)
        fail($sformatf("bin %02x written, expected %02x", trace_write_bin, fifo_bin[fifo_head % 64]));
      latency = cycle - fifo_cycle[fifo_head % 64] + 1;
      fifo_head++;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 7)
        fail($sformatf("bin %02x latency %0d cycles", trace_write_bin, latency));
      if (latency_min != latency_max)
        fail($sformatf("bin latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
  endtask

  // ===========================================================================
  // Cycle monitor
  // ===========================================================================

  always @(negedge clk) begin
    bit ready;
    cycle = cycle + 1;

    if (cycle > cycle_limit)
      fail("watchdog");

    case (tx_mode)
      TX_RANDOM:  ready = (next_random() % 256) < tx_parameter;
      TX_PATTERN: begin
        ready = tx_pattern[tx_phase % 32];
        tx_phase++;
      end
      TX_LOW:     ready = 1'b0;
      TX_TAKE:    ready = tx_taken < tx_parameter;
      default:    ready = 1'b1;
    endcase
    host_tx_ready = ready;

    if (monitor_on) begin
      if ($isunknown({host_rx_ready, host_tx_valid, trace_issue, trace_write}))
        fail("control output unknown");

      if (!rst_n) begin
        if (host_rx_ready)
          fail("host_rx_ready high in reset");
        if (host_tx_valid)
          fail("host_tx_valid high in reset");
      end
      else if (core_released && !ready_seen) begin
        if (host_rx_ready) begin
          ready_seen = 1'b1;
          trace_on = 1'b1;
          if (cycle - release_cycle < CLEAR_CYCLES)
            fail($sformatf("host_rx_ready high %0d cycles after rst_n, before the clear sweep ends",
                           cycle - release_cycle));
          $display("INFO host_rx_ready rises %0d cycles after rst_n", cycle - release_cycle);
        end
      end

      if (rst_n && host_tx_valid && ready) begin
        tx_taken++;
        take_word(host_tx_data, host_tx_first);
      end
      compare_packets();

      if (trace_on)
        trace_step();
    end
  end

  // ===========================================================================
  // Script interpreter
  // ===========================================================================

  function automatic logic [31:0] fetch();
    pc++;
    return script[pc - 1];
  endfunction

  task automatic push_expect(input int k, input int length, input bit masked);
    int e;
    if (expect_tail[k] - expect_head[k] >= QUEUE_DEPTH)
      fail("expectation queue full");
    e = expect_tail[k] % QUEUE_DEPTH;
    expect_length[k][e] = length;
    if (k == 0)
      choice_count[e] = 0;
    for (int w = 0; w < length; w++)
      expect_data[k][e][w] = fetch();
    for (int w = 0; w < length; w++)
      expect_mask[k][e][w] = masked ? fetch() : 32'hFFFFFFFF;
    expect_tail[k]++;
  endtask

  task automatic wait_job();
    while (job_busy)
      @(negedge afe_clk);
  endtask

  task automatic start_job(input bit frames, input int count);
    wait_job();
    job_frames = frames;
    job_count = count;
    job_busy = 1'b1;
    job_go = 1'b1;
  endtask

  task automatic run_script();
    forever begin
      logic [31:0] op;
      logic [7:0]  code;
      int          argument;
      op = fetch();
      code = op[31:24];
      argument = int'(op[23:0]);
      case (code)
        OP_END:
          return;

        OP_LIMIT:
          cycle_limit = longint'(argument) * 1024;

        OP_WAVE: begin
          wave_offset[argument] = int'(fetch());
          wave_noise[argument] = int'(fetch());
          for (int j = 0; j < 4; j++) begin
            tone_amplitude[argument][j] = int'(fetch());
            tone_harmonic[argument][j] = fetch();
            tone_phase[argument][j] = fetch();
          end
        end

        OP_SIGNAL: begin
          wait_job();
          signal_frequency = fetch();
          signal_phase = fetch();
          signal_seed = fetch();
        end

        OP_FRAMES:
          start_job(1'b1, argument * 8);

        OP_WORDS: begin
          wait_job();
          if (argument > JOB_WORDS)
            fail("word job too long");
          for (int i = 0; i < argument; i++)
            job_words[i] = 27'(fetch());
          start_job(1'b0, argument);
        end

        OP_HIT: begin
          wait_job();
          hit_flags = int'(fetch());
          hit_target = int'(fetch());
          hit_offset_ps = int'(fetch());
          hit_post_word = fetch();
          hit_armed = 1'b1;
        end

        OP_AFE_WAIT: begin
          wait_job();
          repeat (2) @(posedge afe_clk);
          repeat (argument) @(posedge clk);
        end

        OP_WAIT_BIN: begin
          int sample;
          sample = int'(fetch());
          if (sweeps - 1 > sample)
            fail($sformatf("script waits for sample %0d, the block is at %0d", sample, sweeps - 1));
          do
            @(posedge clk);
          while (!(seen_sample == sample && seen_bin == argument[7:0]));
        end

        OP_WAIT:
          repeat (argument) @(posedge clk);

        OP_SEND: begin
          logic [31:0] firsts;
          firsts = fetch();
          wait (race_active == 0);
          if (argument > 32)
            fail("a send holds at most 32 words");
          @(negedge clk);
          for (int i = 0; i < argument; i++)
            send_word(fetch(), firsts[i]);
        end

        OP_EXPECT:
          push_expect(0, argument, 1'b1);

        OP_RESULT: begin
          int e;
          int k;
          k = 1;
          if (expect_tail[k] - expect_head[k] >= QUEUE_DEPTH)
            fail("expectation queue full");
          e = expect_tail[k] % QUEUE_DEPTH;
          expect_length[k][e] = 18;
          expect_data[k][e][0] = 32'h90110000;
          expect_mask[k][e][0] = 32'hFFFF0000;
          for (int w = 1; w < 18; w++) begin
            expect_data[k][e][w] = fetch();
            expect_mask[k][e][w] = 32'hFFFFFFFF;
          end
          expect_tail[k]++;
        end

        OP_DRAIN: begin
          longint deadline;
          deadline = cycle + longint'(argument) * 1024;
          while (!host_idle() || order_next < order_count) begin
            @(posedge clk);
            if (cycle > deadline)
              fail($sformatf("packets missing: %0d responses and %0d results expected, %0d and %0d received",
                             expect_tail[0] - expect_head[0], expect_tail[1] - expect_head[1],
                             got_tail[0] - got_head[0], got_tail[1] - got_head[1]));
          end
        end

        OP_TXMODE: begin
          tx_mode = argument & 8'hFF;
          tx_parameter = argument >> 8;
          tx_taken = 0;
          tx_phase = 0;
          if (tx_mode == TX_PATTERN)
            tx_pattern = fetch();
        end

        OP_RXMODE: begin
          rx_mode = argument & 8'hFF;
          rx_gap_percent = argument >> 8;
        end

        OP_RESET: begin
          logic [31:0] post_word;
          post_word = fetch();
          wait_job();
          if ((argument & KIND_CORE) == 0) begin
            @(negedge afe_clk);
            #20.617;
          end
          reset_pulse(argument, post_word);
        end

        OP_RACE: begin
          logic [31:0] flags;
          int          r;
          wait_job();
          if (race_armed >= RACE_SLOTS)
            fail("too many race triggers for one job");
          r = race_armed;
          flags = fetch();
          race_relative[r] = flags[0];
          race_index[r] = int'(fetch());
          race_delay[r] = int'(fetch());
          race_first[r] = fetch();
          race_length[r] = argument;
          if (argument > RACE_WORDS)
            fail("race holds too many words");
          for (int w = 0; w < argument; w++)
            race_data[r][w] = fetch();
          race_armed++;
        end

        OP_CHOICE: begin
          logic [31:0] layout;
          int          e;
          int          length;
          if (expect_tail[0] - expect_head[0] >= QUEUE_DEPTH)
            fail("expectation queue full");
          e = expect_tail[0] % QUEUE_DEPTH;
          layout = fetch();
          length = int'(layout[23:16]);
          choice_group[e] = argument;
          choice_count[e] = int'(layout[7:0]);
          choice_calibrate[e] = int'(layout[15:8]) - 1;
          expect_length[0][e] = length;
          for (int a = 0; a < choice_count[e]; a++) begin
            choice_outcome[e][a] = int'(fetch());
            choice_sweeps[e][a] = int'(fetch());
            for (int w = 0; w < length; w++)
              choice_data[e][a][w] = fetch();
          end
          expect_tail[0]++;
        end

        OP_MARK:
          mark_sweeps = sweeps;

        OP_RACE_CHECK: begin
          int last;
          int seen;
          string text;
          last = -1;
          seen = 0;
          text = "";
          for (int i = 0; i < outcomes; i++) begin
            if (outcome_group[i] == argument) begin
              if (outcome_index[i] < last)
                fail($sformatf("race group %0d: outcome %0d at delay %0d follows outcome %0d",
                               argument, outcome_index[i], outcome_delay[i], last));
              last = outcome_index[i];
              seen |= 1 << outcome_index[i];
              text = {text, $sformatf(" %0d:%0d", outcome_delay[i], outcome_index[i])};
            end
          end
          $display("INFO race group %0d, delay:outcome%s", argument, text);
          if (seen != int'(fetch()))
            fail($sformatf("race group %0d: outcomes seen %b, expected %b", argument, seen, script[pc - 1]));
        end

        OP_ORDER: begin
          if (argument > 32)
            fail("an ordered group holds at most 32 packets");
          for (int i = 0; i < argument; i++)
            order_class[i] = int'(fetch());
          order_next = 0;
          order_count = argument;
        end

        default:
          fail($sformatf("unknown script op %08x", op));
      endcase
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  // Both resets fall just after time 0, so that every asynchronous reset,
  // including those behind a closed clock gate, sees its edge.
  initial begin
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
    afe_strobe = 1'b0;
    afe_channel = 3'd0;
    afe_sample = 24'd0;
    host_rx_data = 32'd0;
    host_rx_first = 1'b0;
    host_rx_valid = 1'b0;
    host_tx_ready = 1'b0;
    pc = 0;
    failed = 1'b0;
    cycle = 0;
    cycle_limit = 64'd4000000;
    monitor_on = 1'b0;
    trace_on = 1'b0;
    core_released = 1'b0;
    ready_seen = 1'b0;
    release_cycle = 0;
    bench_seed = 32'h2545F491;
    job_go = 1'b0;
    job_busy = 1'b0;
    hit_armed = 1'b0;
    hit_done = 1'b0;
    last_strobe_time = -1000.0;
    race_armed = 0;
    race_active = 0;
    race_base = 0;
    race_fired_delay = 0;
    mark_sweeps = 0;
    outcomes = 0;
    order_count = 0;
    order_next = 0;
    rx_mode = 0;
    rx_gap_percent = 0;
    tx_mode = TX_ALWAYS;
    tx_parameter = 0;
    tx_pattern = 32'hFFFFFFFF;
    tx_phase = 0;
    latency_min = 64'h7FFFFFFFFFFFFFFF;
    latency_max = 0;
    sample_min = 64'h7FFFFFFFFFFFFFFF;
    sample_max = 0;
    seen_sample = -1;
    seen_bin = 8'h00;
    signal_frequency = 0;
    signal_phase = 0;
    signal_seed = 1;
    for (int c = 0; c < 8; c++) begin
      wave_offset[c] = 0;
      wave_noise[c] = 0;
      for (int j = 0; j < 4; j++) begin
        tone_amplitude[c][j] = 0;
        tone_harmonic[c][j] = 0;
        tone_phase[c][j] = 0;
      end
    end
    packets_checked[0] = 0;
    packets_checked[1] = 0;
    clear_host_state();
    clear_trace_state();

    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    $readmemh("tests/cases/sine.hex", sine);
    $readmemh({"tests/cases/", case_name, ".hex"}, script);
    bench_seed ^= script[0];

    // Power-up reset of both domains
    #1;
    rst_n = 1'b0;
    afe_rst_n = 1'b0;
    repeat (3) @(posedge afe_clk);
    afe_rst_n = 1'b1;

    // From a random start the synchronized core reset may already be low, so
    // the first pulse makes no falling edge on it and the flops behind the
    // closed result clock gate keep their start values in RTL simulation. A
    // second pulse after a release gives that edge.
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;
    core_reset_pulse();
    post_host_read();
    push_status_expect();

    run_script();

    // Let the last sweep finish
    repeat (SWEEP_CYCLES + 20) begin
      if (!sweep_open && fifo_head == fifo_tail)
        break;
      @(posedge clk);
    end
    if (sweep_open || fifo_head != fifo_tail)
      fail("issued bins without write-back at the end");
    if (sample_max > 0) begin
      $display("FIGURE sample_cycles %0d", sample_max);
      $display("FIGURE bin_latency_cycles %0d", latency_max);
    end
    $display("INFO %0d responses and %0d result packets checked, %0d sweeps since the last reset",
             packets_checked[0], packets_checked[1], sweeps);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  task automatic push_status_expect();
    int e;
    e = expect_tail[0] % QUEUE_DEPTH;
    expect_length[0][e] = 2;
    choice_count[e] = 0;
    expect_data[0][e][0] = 32'h82010002;
    expect_data[0][e][1] = 32'h00000001;
    expect_mask[0][e][0] = 32'hFFFFFFFF;
    expect_mask[0][e][1] = 32'hFFFFFFFF;
    expect_tail[0]++;
  endtask

endmodule
