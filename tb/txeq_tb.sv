// ============================================================================
// txeq_tb.sv : self-checking top-level testbench of TXEQ
// ============================================================================

`timescale 1ns / 1ps

module txeq_tb;

  import txeq_pkg::*;

  // ---- Bench constants ------------------------------------------------------

  localparam int          LATENCY          = 9;
  localparam int          LOOP_TAPS        = 4;
  localparam int          LOOP_HISTORY     = 40;
  localparam int          OBS_STAGES       = 16;
  localparam int          RING             = 64;
  localparam int          QUEUE            = 32;
  localparam int          FRAME_SLOTS      = 64;
  localparam int          MAX_ERRORS       = 20;
  localparam int          AHB_TIMEOUT      = 256;
  localparam real         HCLK_PERIOD      = 4.0;
  localparam real         HCLK_PHASE       = 1.371;
  localparam real         WATCHDOG_NS      = 400000.0;
  localparam int          ENGINE_TIMEOUT   = 16384;
  localparam int          ENGINE_SLACK     = 32;
  localparam int          SEQ_RING         = 16384;
  localparam int          OBS_RING         = 2048;
  localparam int          COMMAND_LATENCY  = 4;
  localparam int          CAPTURE_MIN      = 150;
  localparam int          CAPTURE_MAX      = 170;
  localparam int          COMMAND_STEPS    = 20;
  localparam int          NEAR_STEPS       = 6;
  localparam int          NEAR_FIRST       = 16;
  localparam real         NEAR_MARGIN      = 0.05;

  localparam logic [31:0] MAGIC            = 32'h5458_4551;
  localparam int          PATTERN_BASE     = 2;
  localparam int          PATTERN_WORDS    = PATTERN_BASE + 24 * WINDOW;
  localparam int          HEADER_WORDS     = 4;
  localparam int          CHAIN_WORDS      = 25;
  localparam int          RECORD_WORDS     = 8;
  localparam int          RUN_WORDS        = 2048;
  localparam int          RECORD_BASE      = HEADER_WORDS + CHAINS * CHAIN_WORDS;

  localparam int          RECORD_UPDATE    = 1;
  localparam int          RECORD_CORRELATE = 2;
  localparam int          RECORD_ERROR     = 3;
  localparam int          RECORD_LOOP      = 4;
  localparam int          RECORD_PATTERN   = 5;
  localparam int          RECORD_TRAFFIC   = 6;

  localparam int          CODE_TIMED_OUT   = 8;

  localparam int          TRAFFIC_FULL     = 0;
  localparam int          TRAFFIC_REVB     = 1;
  localparam int          TRAFFIC_RANDOM   = 2;

  // Register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_COMMAND      = 12'h010;
  localparam logic [11:0] REG_ENGINE       = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h01C;
  localparam logic [11:0] REG_LANE_ERROR   = 12'h020;
  localparam logic [11:0] REG_DELAY        = 12'h040;
  localparam logic [11:0] REG_CHAIN        = 12'h080;
  localparam logic [11:0] REG_CORRELATION  = 12'h0C0;
  localparam logic [11:0] REG_TAP_STORE    = 12'h400;
  localparam logic [31:0] ID_VALUE         = 32'h5458_0000 + TAPS * 256 + 1;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_DONE         = 32'h1;
  localparam logic [31:0] IRQ_ABORTED      = 32'h2;
  localparam logic [31:0] IRQ_REFUSED      = 32'h4;
  localparam logic [31:0] IRQ_LANE         = 32'h8;

  // ---- Ports ----------------------------------------------------------------

  logic          dfe_clk     = 1'b0;
  logic          hclk        = 1'b0;
  logic          dfe_rst_n   = 1'b1;
  logic          ahb_hresetn = 1'b0;

  logic [3:0]    din_valid   = '0;
  logic [7:0]    din_slot    = '0;
  logic [111:0]  din_data    = '0;
  wire  [3:0]    dout_valid;
  wire  [7:0]    dout_slot;
  wire  [111:0]  dout_data;
  logic [3:0]    obs_valid   = '0;
  logic [7:0]    obs_slot    = '0;
  logic [111:0]  obs_data    = '0;

  logic          ahb_hsel    = 1'b0;
  logic [11:0]   ahb_haddr   = '0;
  logic [1:0]    ahb_htrans  = '0;
  logic          ahb_hwrite  = 1'b0;
  logic [2:0]    ahb_hsize   = 3'd2;
  logic [2:0]    ahb_hburst  = '0;
  logic [3:0]    ahb_hprot   = 4'b0011;
  logic [31:0]   ahb_hwdata  = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire           ahb_irq;

  logic          scan_en     = 1'b0;
  logic [8:0]    scan_in     = '0;
  wire  [8:0]    scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  txeq_top dut (
    .dfe_clk       (dfe_clk),
    .dfe_rst_n     (dfe_rst_n),
    .hclk          (hclk),
    .din_valid     (din_valid),
    .din_slot      (din_slot),
    .din_data      (din_data),
    .dout_valid    (dout_valid),
    .dout_slot     (dout_slot),
    .dout_data     (dout_data),
    .obs_valid     (obs_valid),
    .obs_slot      (obs_slot),
    .obs_data      (obs_data),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Clocks ---------------------------------------------------------------

  real dfe_period  = 1.017252;
  real dfe_high    = 0.508;
  real dfe_low     = 0.509;
  int  frame_cycles = FRAME_SAMPLES;

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", dfe_period));
    period_ps = longint'($rtoi(dfe_period * 1000.0 + 0.5));
    dfe_high  = real'(period_ps / 2) / 1000.0;
    dfe_low   = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(dfe_low) dfe_clk = 1'b1;
      #(dfe_high) dfe_clk = 1'b0;
    end
  end

  // A low half stretched once by hclk_delay moves the phase of hclk against
  // dfe_clk, which is free since the clocks are asynchronous.
  realtime hclk_delay = 0.0;

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0 + hclk_delay) hclk = 1'b1;
      hclk_delay = 0.0;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  // ---- Reporting ------------------------------------------------------------

  string test      = "workload";
  string case_name = "workload";
  int    errors    = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  real watchdog_ns = WATCHDOG_NS;

  initial begin
    #(WATCHDOG_NS);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    $display("ERROR %0.3f ns: watchdog, run did not finish", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ---- Scenario data --------------------------------------------------------

  logic [31:0] pattern_words [PATTERN_WORDS];
  logic [31:0] run_words     [RUN_WORDS];

  int  record_count       = 0;
  int  record_next        = 0;
  int  obs_offset         = 6;
  int  loop_pattern       [CHAINS];
  int  loop_delay         [CHAINS];
  int  loop_noise         [CHAINS];
  int  loop_shift         [CHAINS];
  int  loop_coef_re       [CHAINS][LOOP_TAPS];
  int  loop_coef_im       [CHAINS][LOOP_TAPS];
  int  delay_setting      [CHAINS];
  int  alternate_pattern  [CHAINS];
  int  alternate_noise    [CHAINS];
  int  alignment          [CHAINS];
  int  alternate_delay    [CHAINS];
  int  alternate_coef_re  [CHAINS][LOOP_TAPS];
  int  alternate_coef_im  [CHAINS][LOOP_TAPS];

  function automatic int signed_word(logic [31:0] word);
    return int'($signed(word));
  endfunction

  task automatic load_data(input int traffic_expected);
    int base;
    foreach (pattern_words[i]) pattern_words[i] = '0;
    foreach (run_words[i]) run_words[i] = '0;
    $readmemh("tests/cases/patterns.hex", pattern_words);
    $readmemh({"tests/cases/", case_name, ".hex"}, run_words);
    if (pattern_words[0] !== MAGIC) fail("tests/cases/patterns.hex missing or not written by model/system.py");
    if (run_words[0] !== MAGIC) fail($sformatf("tests/cases/%s.hex missing or not written by model/system.py", case_name));
    if (run_words[1] != 32'(traffic_expected == TRAFFIC_REVB)) fail("traffic of the scenario data differs from the run");
    obs_offset   = int'(run_words[2]);
    record_count = int'(run_words[3]);
    record_next  = 0;
    if (obs_offset < 2 || obs_offset >= OBS_STAGES) fail("observation offset out of range");
    for (int c = 0; c < CHAINS; c++) begin
      base = HEADER_WORDS + c * CHAIN_WORDS;
      loop_pattern[c]  = int'(run_words[base]);
      loop_delay[c]    = int'(run_words[base + 1]);
      loop_noise[c]    = int'(run_words[base + 2]);
      loop_shift[c]    = int'(run_words[base + 3]);
      for (int j = 0; j < LOOP_TAPS; j++) begin
        loop_coef_re[c][j] = signed_word(run_words[base + 4 + 2 * j]);
        loop_coef_im[c][j] = signed_word(run_words[base + 5 + 2 * j]);
      end
      delay_setting[c]     = int'(run_words[base + 12]);
      alternate_pattern[c] = int'(run_words[base + 13]);
      alternate_noise[c]   = int'(run_words[base + 14]);
      alignment[c]         = signed_word(run_words[base + 15]);
      alternate_delay[c]   = int'(run_words[base + 16]);
      for (int j = 0; j < LOOP_TAPS; j++) begin
        alternate_coef_re[c][j] = signed_word(run_words[base + 17 + 2 * j]);
        alternate_coef_im[c][j] = signed_word(run_words[base + 18 + 2 * j]);
      end
      if (loop_delay[c] + LOOP_TAPS > LOOP_HISTORY || alternate_delay[c] + LOOP_TAPS > LOOP_HISTORY)
        fail("loop delay too long for the bench history");
    end
  endtask

  // The bench and model/system.py must run the same command sequence.
  task automatic take_record(input int kind, input int chain, output int base);
    base = RECORD_BASE + record_next * RECORD_WORDS;
    if (record_next >= record_count) begin
      fail($sformatf("no scenario record left for kind %0d chain %0d", kind, chain));
      base = RECORD_BASE;
      return;
    end
    if (run_words[base] != 32'(kind * 256 + chain))
      fail($sformatf("scenario record %0d is %08h, bench expects kind %0d chain %0d",
                     record_next, run_words[base], kind, chain));
    record_next++;
  endtask

  function automatic logic [27:0] pattern_sample(int pattern, int index);
    return pattern_words[PATTERN_BASE + pattern * WINDOW + index][27:0];
  endfunction

  function automatic logic [63:0] record_word(int base, int word);
    return {run_words[base + 3 + 2 * word], run_words[base + 2 + 2 * word]};
  endfunction

  // ---- Sample arithmetic ----------------------------------------------------

  function automatic int part_re(logic [27:0] word);
    return int'($signed(word[27:14]));
  endfunction

  function automatic int part_im(logic [27:0] word);
    return int'($signed(word[13:0]));
  endfunction

  function automatic logic [13:0] saturate14(longint value);
    if (value > 8191) return 14'h1FFF;
    if (value < -8192) return 14'h2000;
    return value[13:0];
  endfunction

  function automatic int tap_re(logic [19:0] tap);
    return int'($signed(tap[19:10]));
  endfunction

  function automatic int tap_im(logic [19:0] tap);
    return int'($signed(tap[9:0]));
  endfunction

  function automatic int noise_value(int chain, longint index, int part, int amplitude);
    logic [31:0] x;
    if (amplitude == 0) return 0;
    x = 32'(index % WINDOW) | (32'(chain) << 9) | (32'(part) << 13);
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA77;
    x = x ^ (x >> 13);
    return int'(x % 32'(2 * amplitude + 1)) - amplitude;
  endfunction

  // ---- Samples in -----------------------------------------------------------

  int          traffic        = TRAFFIC_FULL;
  int          stream_cycle   [LANES];
  int          stream_count   [LANES];
  int          rotation       [LANES];
  int          skip_at        [LANES];
  int          repeat_at      [LANES];
  int          chain_index    [CHAINS];
  int          pattern_now    [CHAINS];
  int          pattern_next   [CHAINS];
  int          pattern_frame  [CHAINS];
  logic [31:0] idle_random    = 32'h1234_5678;
  logic [31:0] junk_random    = 32'h2468_ACE1;

  // Lanes that leave the run's traffic: one valid sample in lane_period
  // cycles, none for lane_delay cycles after reset, none while stopped
  int          lane_period    [LANES];
  int          lane_delay     [LANES];
  bit          lane_stopped   [LANES];
  longint      lane_gap_edge  [LANES];

  task automatic clear_lanes();
    for (int l = 0; l < LANES; l++) begin
      lane_period[l]   = 0;
      lane_delay[l]    = 0;
      lane_stopped[l]  = 1'b0;
      lane_gap_edge[l] = -1;
    end
  endtask

  function automatic int lane_frame(int l);
    return (lane_period[l] > 1) ? FRAME_SAMPLES * lane_period[l] : frame_cycles;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  initial begin
    clear_lanes();
    foreach (stream_cycle[l]) begin
      stream_cycle[l] = 0;
      stream_count[l] = 0;
      rotation[l]     = 0;
      skip_at[l]      = -1;
      repeat_at[l]    = -1;
    end
    foreach (chain_index[c]) begin
      chain_index[c]   = 0;
      pattern_now[c]   = 0;
      pattern_next[c]  = 0;
      pattern_frame[c] = 0;
    end
  end

  // Drives the sample taken at the next rising edge. The stream starts so
  // that the fourth rising edge after release takes slot 0, and junk is
  // driven before that to show that a lane in reset ignores din.
  task automatic drive_lane(input int l);
    logic valid;
    int   slot;
    int   chain;
    if (!dfe_rst_n || rise_edges < 3) begin
      junk_random = xorshift(junk_random);
      din_valid[l]           = junk_random[0];
      din_slot[2 * l +: 2]   = 2'd3;
      din_data[28 * l +: 28] = junk_random[31:4];
      stream_cycle[l] = 0;
      stream_count[l] = 0;
      rotation[l]     = 0;
      for (int s = 0; s < SLOTS; s++) begin
        chain_index[SLOTS * l + s]   = 0;
        pattern_frame[SLOTS * l + s] = 0;
      end
      return;
    end
    case (traffic)
      TRAFFIC_REVB: valid = (stream_cycle[l] % 33) != 32;
      TRAFFIC_RANDOM: begin
        idle_random = xorshift(idle_random);
        valid = idle_random[2:0] != 3'd0;
      end
      default: valid = 1'b1;
    endcase
    if (lane_stopped[l] || stream_cycle[l] < lane_delay[l]) begin
      valid            = 1'b0;
      lane_gap_edge[l] = dfe_edge;
    end else if (lane_period[l] > 1) begin
      valid = ((stream_cycle[l] - lane_delay[l]) % lane_period[l]) == 0;
    end
    stream_cycle[l]++;
    if (!valid) begin
      din_valid[l]           = 1'b0;
      din_slot[2 * l +: 2]   = 2'd0;
      din_data[28 * l +: 28] = '0;
      return;
    end
    if (stream_count[l] == skip_at[l]) rotation[l]++;
    if (stream_count[l] == repeat_at[l]) rotation[l]--;
    slot  = (stream_count[l] + rotation[l] + 4096) % SLOTS;
    chain = SLOTS * l + slot;
    if (chain_index[chain] == 0) begin
      pattern_now[chain] = pattern_next[chain];
      pattern_frame[chain]++;
    end
    din_valid[l]           = 1'b1;
    din_slot[2 * l +: 2]   = 2'(slot);
    din_data[28 * l +: 28] = pattern_sample(pattern_now[chain], chain_index[chain]);
    chain_index[chain] = (chain_index[chain] + 1) % WINDOW;
    stream_count[l]++;
  endtask

  // ---- Output checker and observation loop ----------------------------------

  int          fall_edges     = 0;
  int          rise_edges     = 0;
  longint      dfe_edge       = 0;
  bit          dout_judged    = 1'b0;

  // Lane frame model on din
  int          lane_count     [LANES];
  longint      lane_seq       [LANES];
  int          in_frame       [LANES];
  int          in_pos         [LANES];
  int          slot_events    [LANES];
  logic [27:0] ring           [LANES][RING];

  // Samples awaiting their output
  longint      pending_edge   [LANES][QUEUE];
  longint      pending_seq    [LANES][QUEUE];
  int          pending_slot   [LANES][QUEUE];
  int          pending_frame  [LANES][QUEUE];
  int          pending_pos    [LANES][QUEUE];
  int          pending_head   [LANES];
  int          pending_size   [LANES];

  // Taps in use and the set expected next
  int          current_re     [CHAINS][TAPS];
  int          current_im     [CHAINS][TAPS];
  int          candidate_re   [CHAINS][TAPS];
  int          candidate_im   [CHAINS][TAPS];
  bit          armed          [CHAINS];
  int          decided_frame  [CHAINS];
  int          swap_frame     [CHAINS];
  longint      swap_edge      [CHAINS];
  int          out_frame      [CHAINS];
  longint      first_edge     [CHAINS][FRAME_SLOTS];

  // Frame boundaries on din and dout, valid samples taken before each
  // cycle, and the observation samples of every chain
  longint      din_boundary   [LANES][FRAME_SLOTS];
  longint      out_boundary   [LANES][FRAME_SLOTS];
  int          out_last_frame [LANES];
  longint      seq_before     [LANES][SEQ_RING];
  longint      obs_count      [CHAINS];
  longint      obs_edge       [CHAINS][OBS_RING];
  longint      first_obs      [CHAINS][FRAME_SLOTS];

  // Figures
  int          latency_min    = 1 << 30;
  int          latency_max    = -1;
  longint      outputs_seen   = 0;
  bit          measuring      = 1'b0;
  longint      measure_edges  = 0;
  longint      measure_samples = 0;

  // Observation loop of every chain
  longint      hist_re        [CHAINS][LOOP_HISTORY];
  longint      hist_im        [CHAINS][LOOP_HISTORY];
  longint      loop_index     [CHAINS];
  int          noise_now      [CHAINS];
  int          noise_next     [CHAINS];
  bit          loop_next      [CHAINS];
  longint      error_sum      [CHAINS];
  longint      error_frame    [CHAINS][FRAME_SLOTS];
  int          error_frames   [CHAINS];
  logic        obs_pipe_valid [LANES][OBS_STAGES];
  logic [1:0]  obs_pipe_slot  [LANES][OBS_STAGES];
  logic [27:0] obs_pipe_data  [LANES][OBS_STAGES];

  task automatic clear_taps(input int c);
    for (int k = 0; k < TAPS; k++) begin
      current_re[c][k] = (k == CENTRE) ? (1 << COEF_FRAC) : 0;
      current_im[c][k] = 0;
    end
    armed[c]         = 1'b0;
    decided_frame[c] = -1;
    swap_frame[c]    = -1;
    swap_edge[c]     = -1;
    out_frame[c]     = -1;
  endtask

  task automatic restart_lanes();
    for (int l = 0; l < LANES; l++) begin
      lane_count[l]     = 0;
      lane_seq[l]       = 0;
      in_frame[l]       = -1;
      in_pos[l]         = 0;
      pending_head[l]   = 0;
      pending_size[l]   = 0;
      out_last_frame[l] = -1;
      for (int f = 0; f < FRAME_SLOTS; f++) begin
        din_boundary[l][f] = -1;
        out_boundary[l][f] = -1;
      end
      for (int i = 0; i < OBS_STAGES; i++) begin
        obs_pipe_valid[l][i] = 1'b0;
        obs_pipe_slot[l][i]  = '0;
        obs_pipe_data[l][i]  = '0;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      clear_taps(c);
      obs_count[c]    = 0;
      loop_index[c]   = 0;
      error_sum[c]    = 0;
      error_frames[c] = 0;
      for (int j = 0; j < LOOP_HISTORY; j++) begin
        hist_re[c][j] = 0;
        hist_im[c][j] = 0;
      end
    end
  endtask

  initial begin
    restart_lanes();
    foreach (slot_events[l]) slot_events[l] = 0;
    foreach (noise_now[c]) begin
      noise_now[c]  = 0;
      noise_next[c] = 0;
      loop_next[c]  = 1'b0;
    end
    foreach (first_edge[c, f]) first_edge[c][f] = -1;
    foreach (error_frame[c, f]) error_frame[c][f] = -1;
  end

  function automatic logic [27:0] fir_reference(int l, longint seq, int c, bit candidate);
    longint total_re = 0;
    longint total_im = 0;
    for (int k = 0; k < TAPS; k++) begin
      longint index = seq - SLOTS * k;
      longint x_re;
      longint x_im;
      longint h_re;
      longint h_im;
      if (index >= 0) begin
        x_re = part_re(ring[l][index % RING]);
        x_im = part_im(ring[l][index % RING]);
        h_re = candidate ? candidate_re[c][k] : current_re[c][k];
        h_im = candidate ? candidate_im[c][k] : current_im[c][k];
        total_re += h_re * x_re - h_im * x_im;
        total_im += h_re * x_im + h_im * x_re;
      end
    end
    return {saturate14((total_re + 128) >>> 8), saturate14((total_im + 128) >>> 8)};
  endfunction

  // The first sample of a frame whose two references differ decides the set.
  task automatic expected_output(input int l, input int slot, input longint seq, input int frame,
                                 input logic [27:0] got, output logic [27:0] expected);
    int          c = SLOTS * l + slot;
    logic [27:0] with_candidate;
    if (out_frame[c] != frame) begin
      out_frame[c] = frame;
      first_edge[c][frame % FRAME_SLOTS] = dfe_edge;
      first_obs[c][frame % FRAME_SLOTS]  = obs_count[c];
    end
    expected = fir_reference(l, seq, c, 1'b0);
    if (armed[c] && decided_frame[c] != frame) begin
      with_candidate = fir_reference(l, seq, c, 1'b1);
      if (with_candidate != expected) begin
        decided_frame[c] = frame;
        if (got == with_candidate) begin
          current_re[c] = candidate_re[c];
          current_im[c] = candidate_im[c];
          armed[c]      = 1'b0;
          swap_frame[c] = frame;
          swap_edge[c]  = first_edge[c][frame % FRAME_SLOTS];
          expected      = with_candidate;
        end
      end
    end
  endtask

  task automatic loop_sample(input int l, input int slot, input logic [27:0] word);
    int          c = SLOTS * l + slot;
    int          m = int'(loop_index[c] % WINDOW);
    longint      total_re = 0;
    longint      total_im = 0;
    longint      value_re;
    longint      value_im;
    logic [27:0] target;
    for (int j = LOOP_HISTORY - 1; j > 0; j--) begin
      hist_re[c][j] = hist_re[c][j - 1];
      hist_im[c][j] = hist_im[c][j - 1];
    end
    hist_re[c][0] = part_re(word);
    hist_im[c][0] = part_im(word);

    // Noise and loop change at the chain's frame start
    if (m == 0) noise_now[c] = noise_next[c];
    if (m == 0 && loop_next[c]) begin
      loop_delay[c]   = alternate_delay[c];
      loop_coef_re[c] = alternate_coef_re[c];
      loop_coef_im[c] = alternate_coef_im[c];
      loop_next[c]    = 1'b0;
    end
    for (int j = 0; j < LOOP_TAPS; j++) begin
      total_re += loop_coef_re[c][j] * hist_re[c][loop_delay[c] + j] - loop_coef_im[c][j] * hist_im[c][loop_delay[c] + j];
      total_im += loop_coef_re[c][j] * hist_im[c][loop_delay[c] + j] + loop_coef_im[c][j] * hist_re[c][loop_delay[c] + j];
    end
    value_re = ((total_re + (longint'(1) << (loop_shift[c] - 1))) >>> loop_shift[c]) + noise_value(c, m, 0, noise_now[c]);
    value_im = ((total_im + (longint'(1) << (loop_shift[c] - 1))) >>> loop_shift[c]) + noise_value(c, m, 1, noise_now[c]);
    obs_pipe_valid[l][0] = 1'b1;
    obs_pipe_slot[l][0]  = 2'(slot);
    obs_pipe_data[l][0]  = {saturate14(value_re), saturate14(value_im)};

    // Error of obs against the transmit samples, one window at a time
    target = pattern_sample(pattern_now[c], ((m - alignment[c]) % WINDOW + WINDOW) % WINDOW);
    error_sum[c] += (longint'(part_re(obs_pipe_data[l][0])) - part_re(target)) ** 2
                  + (longint'(part_im(obs_pipe_data[l][0])) - part_im(target)) ** 2;
    if (m == WINDOW - 1) begin
      error_frame[c][(loop_index[c] / WINDOW) % FRAME_SLOTS] = error_sum[c];
      error_frames[c] = int'(loop_index[c] / WINDOW) + 1;
      error_sum[c]    = 0;
    end
    loop_index[c]++;
  endtask

  // Outputs of the cycle that ends with the next rising edge
  task automatic check_output(input int l);
    logic        valid;
    logic [1:0]  slot;
    logic [27:0] data;
    logic [27:0] expected;
    int          head;
    int          latency;
    valid = dout_valid[l];
    slot  = dout_slot[2 * l +: 2];
    data  = dout_data[28 * l +: 28];

    if (dout_judged) begin
      if (valid === 1'b1) begin
        if (fall_edges >= 2)
          fail($sformatf("lane %0d: dout_valid high in reset", l));
        else if (pending_size[l] == 0)
          fail($sformatf("lane %0d: output with no sample in (slot %0d)", l, slot));
        else begin
          head    = pending_head[l];
          latency = int'(dfe_edge - pending_edge[l][head]);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          outputs_seen++;
          if (latency != LATENCY)
            fail($sformatf("lane %0d: latency %0d cycles, not %0d", l, latency, LATENCY));
          if (slot !== 2'(pending_slot[l][head]))
            fail($sformatf("lane %0d: dout_slot %0d, expected %0d", l, slot, pending_slot[l][head]));
          if (pending_pos[l][head] == 0) begin
            out_boundary[l][pending_frame[l][head] % FRAME_SLOTS] = dfe_edge;
            out_last_frame[l] = pending_frame[l][head];
          end
          expected_output(l, pending_slot[l][head], pending_seq[l][head], pending_frame[l][head], data, expected);
          if (data !== expected)
            fail($sformatf("lane %0d chain %0d frame %0d: dout %07h, expected %07h%s",
                           l, SLOTS * l + pending_slot[l][head], pending_frame[l][head], data, expected,
                           armed[SLOTS * l + pending_slot[l][head]] ? "" : " (no new set pending)"));
          pending_head[l] = (head + 1) % QUEUE;
          pending_size[l]--;
        end
      end else begin
        if (valid !== 1'b0)
          fail($sformatf("lane %0d: dout_valid unknown", l));
        if (slot !== 2'b00 || data !== 28'h0)
          fail($sformatf("lane %0d: dout_slot or dout_data not zero while invalid", l));
        if (pending_size[l] > 0 && dfe_edge - pending_edge[l][pending_head[l]] >= LATENCY && fall_edges == 0) begin
          fail($sformatf("lane %0d: no output %0d cycles after its sample", l, LATENCY));
          pending_head[l] = (pending_head[l] + 1) % QUEUE;
          pending_size[l]--;
        end
      end
    end

    // Observation loop, on the samples actually driven
    for (int i = OBS_STAGES - 1; i > 0; i--) begin
      obs_pipe_valid[l][i] = obs_pipe_valid[l][i - 1];
      obs_pipe_slot[l][i]  = obs_pipe_slot[l][i - 1];
      obs_pipe_data[l][i]  = obs_pipe_data[l][i - 1];
    end
    obs_pipe_valid[l][0] = 1'b0;
    obs_pipe_slot[l][0]  = '0;
    obs_pipe_data[l][0]  = '0;
    if (valid === 1'b1 && fall_edges == 0) loop_sample(l, slot, data);
  endtask

  // The sample on din now is taken at the next rising edge, if the lane is out of reset.
  task automatic take_input(input int l);
    int head;
    seq_before[l][dfe_edge % SEQ_RING] = lane_seq[l];
    if (!(dfe_rst_n && rise_edges >= 3 && din_valid[l] === 1'b1)) return;
    if (din_slot[2 * l +: 2] != 2'(lane_count[l] % SLOTS)) begin
      lane_count[l] = (lane_count[l] & ~3) | int'(din_slot[2 * l +: 2]);
      slot_events[l]++;
    end
    if (lane_count[l] == 0) begin
      in_frame[l]++;
      din_boundary[l][in_frame[l] % FRAME_SLOTS] = dfe_edge;
    end
    in_pos[l] = lane_count[l];
    ring[l][lane_seq[l] % RING] = din_data[28 * l +: 28];
    if (pending_size[l] == QUEUE) fail("bench queue overflow");
    else begin
      head = (pending_head[l] + pending_size[l]) % QUEUE;
      pending_edge[l][head]  = dfe_edge;
      pending_seq[l][head]   = lane_seq[l];
      pending_slot[l][head]  = int'(din_slot[2 * l +: 2]);
      pending_frame[l][head] = in_frame[l];
      pending_pos[l][head]   = in_pos[l];
      pending_size[l]++;
    end
    lane_seq[l]++;
    lane_count[l] = (lane_count[l] + 1) % FRAME_SAMPLES;
  endtask

  // Held slots drive no observation return, as a DDC that is held off.
  logic [SLOTS-1:0] return_held [LANES];

  initial foreach (return_held[l]) return_held[l] = '0;

  task automatic drive_obs(input int l);
    if (!dfe_rst_n || rise_edges < 3) begin
      junk_random = xorshift(junk_random);
      obs_valid[l]           = junk_random[1];
      obs_slot[2 * l +: 2]   = junk_random[3:2];
      obs_data[28 * l +: 28] = junk_random[31:4];
    end else if (obs_pipe_valid[l][obs_offset] && return_held[l][obs_pipe_slot[l][obs_offset]]) begin
      obs_valid[l]           = 1'b0;
      obs_slot[2 * l +: 2]   = '0;
      obs_data[28 * l +: 28] = '0;
    end else begin
      obs_valid[l]           = obs_pipe_valid[l][obs_offset];
      obs_slot[2 * l +: 2]   = obs_pipe_slot[l][obs_offset];
      obs_data[28 * l +: 28] = obs_pipe_data[l][obs_offset];
      if (obs_pipe_valid[l][obs_offset]) begin
        int c = SLOTS * l + int'(obs_pipe_slot[l][obs_offset]);
        obs_edge[c][obs_count[c] % OBS_RING] = dfe_edge;
        obs_count[c]++;
      end
    end
  endtask

  // Resets change a quarter period after a rising edge, so this block sees
  // each edge's reset level without a race.
  always @(posedge dfe_clk) begin
    dfe_edge++;
    if (!dfe_rst_n) begin
      fall_edges++;
      rise_edges = 0;
    end else begin
      if (rise_edges < 1000) rise_edges++;
      fall_edges = 0;
    end
  end

  // A process woken by a rising edge can see the new values of that edge in
  // this simulator, so the streams are checked and driven on the falling edge.
  always @(negedge dfe_clk) begin
    if (fall_edges >= 2) dout_judged = 1'b1;
    if (fall_edges == 2) restart_lanes();
    for (int l = 0; l < LANES; l++) check_output(l);
    if (measuring) begin
      measure_edges++;
      for (int l = 0; l < LANES; l++) measure_samples += (dout_valid[l] === 1'b1) ? 1 : 0;
    end
    for (int l = 0; l < LANES; l++) begin
      drive_lane(l);
      take_input(l);
      drive_obs(l);
    end
  end

  // ---- AHB-Lite protocol monitor --------------------------------------------

  int          hreset_edges   = 0;
  bit          data_phase     = 1'b0;
  bit          error_first    = 1'b0;
  logic [11:0] phase_address  = '0;
  logic        phase_write    = 1'b0;
  logic [2:0]  phase_size     = '0;
  int          phase_waits    = 0;
  bit          irq_judged     = 1'b0;

  // Sampled on the falling edge: the bench drives a quarter period after
  // the rising edge, and the values seen here are those of the next rising edge.
  always @(negedge hclk) begin
    if (ahb_hresetn !== 1'b1) begin
      hreset_edges++;
      if (hreset_edges >= 2 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        fail("ahb_hreadyout low or ERROR during ahb_hresetn");
      data_phase  = 1'b0;
      error_first = 1'b0;
    end else begin
      hreset_edges = 0;
      irq_judged   = 1'b1;
      if (data_phase) begin
        if (error_first) begin
          if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
            fail("ERROR response without its second cycle");
          data_phase  = 1'b0;
          error_first = 1'b0;
        end else if (ahb_hresp === 1'b1) begin
          if (ahb_hreadyout === 1'b1) begin
            fail("one-cycle ERROR response");
            data_phase = 1'b0;
          end else begin
            error_first = 1'b1;
          end
        end else if (ahb_hreadyout === 1'b1) begin
          if (phase_size == 3'd2 && (phase_address == REG_ID || phase_address == REG_STATUS) && phase_waits != 0)
            fail($sformatf("wait state on hclk register %03h", phase_address));
          if (phase_size == 3'd2 && !phase_write && phase_address == REG_ID && ahb_hrdata !== ID_VALUE)
            fail($sformatf("ID reads %08h", ahb_hrdata));
          data_phase = 1'b0;
        end else if (ahb_hreadyout === 1'b0) begin
          phase_waits++;
        end else begin
          fail("ahb_hreadyout unknown");
        end
      end else if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail("wait state or ERROR with no transfer in its data phase");
      end
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
        data_phase    = 1'b1;
        error_first   = 1'b0;
        phase_address = ahb_haddr;
        phase_write   = ahb_hwrite;
        phase_size    = ahb_hsize;
        phase_waits   = 0;
      end
    end
    if (irq_judged && dout_judged && ahb_irq !== 1'b0 && ahb_irq !== 1'b1) fail("ahb_irq unknown");
  end

  // ---- AHB-Lite master ------------------------------------------------------

  realtime     ahb_end_time   = 0;
  longint      ahb_end_edge   = 0;

  // dfe_clk cycle that holds a time: the number of rising edges up to it
  function automatic longint edge_at(realtime moment);
    longint low_ps    = longint'($rtoi(dfe_low * 1000.0 + 0.5));
    longint period_ps = low_ps + longint'($rtoi(dfe_high * 1000.0 + 0.5));
    longint moment_ps = longint'($rtoi(moment * 1000.0 + 0.5));
    return (moment_ps < low_ps) ? 0 : (moment_ps - low_ps) / period_ps + 1;
  endfunction

  // Time of the rising edge that makes dfe_edge equal to `rise`
  function automatic realtime edge_time(longint rise);
    longint low_ps    = longint'($rtoi(dfe_low * 1000.0 + 0.5));
    longint period_ps = low_ps + longint'($rtoi(dfe_high * 1000.0 + 0.5));
    return real'(low_ps + (rise - 1) * period_ps) / 1000.0;
  endfunction

  task automatic ahb_drive_point();
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
  endtask

  // Starts and ends at a drive point, with the bus idle.
  task automatic ahb_cycle(input logic [11:0] address, input logic write, input logic [2:0] size,
                           input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                           output int waits);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_drive_point();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT) begin
      waits++;
      @(negedge hclk);
    end
    if (waits >= AHB_TIMEOUT) fail($sformatf("transfer to %03h never ended", address));
    rdata        = ahb_hrdata;
    error        = ahb_hresp;
    ahb_end_time = $realtime + HCLK_PERIOD / 2.0;
    ahb_end_edge = edge_at(ahb_end_time);
    ahb_drive_point();
  endtask

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    int waits;
    ahb_drive_point();
    ahb_cycle(address, write, size, wdata, rdata, error, waits);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_access(address, 1'b0, 3'd2, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %03h ended with ERROR", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_access(address, 1'b1, 3'd2, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write of %03h ended with ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, data, expected, mask));
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size,
                              input logic [31:0] wdata, input string name);
    logic [31:0] data;
    logic        error;
    ahb_access(address, write, size, wdata, data, error);
    if (error !== 1'b1) fail($sformatf("%s ended with OKAY, expected ERROR", name));
  endtask

  // ---- Register helpers -----------------------------------------------------

  task automatic command(input logic [2:0] op, input int chain);
    write_register(REG_COMMAND, {21'h0, op, 4'h0, 4'(chain)});
  endtask

  function automatic logic [11:0] store_address(int chain, int set, int word, int half);
    return REG_TAP_STORE + 12'(((chain * 8 + set * 4 + word) * 8) + half * 4);
  endfunction

  task automatic store_read(input int chain, input int set, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(store_address(chain, set, word, 0), low);
    read_register(store_address(chain, set, word, 1), high);
    value = {high, low};
  endtask

  task automatic store_write(input int chain, input int set, input int word, input logic [63:0] value,
                             output logic error);
    logic [31:0] unused;
    logic        low_error;
    ahb_access(store_address(chain, set, word, 0), 1'b1, 3'd2, value[31:0], unused, low_error);
    ahb_access(store_address(chain, set, word, 1), 1'b1, 3'd2, value[63:32], unused, error);
    error = error | low_error;
  endtask

  task automatic wait_dfe(input int cycles);
    repeat (cycles) @(posedge dfe_clk);
  endtask

  int          irq_frame      = 0;
  int          irq_position   = 0;

  task automatic wait_irq(input int cycles, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < cycles && !seen; i++) begin
      @(negedge hclk);
      if (ahb_irq === 1'b1) seen = 1'b1;
    end
    irq_frame    = in_frame[0];
    irq_position = in_pos[0];
  endtask

  task automatic wait_irq_low(input int cycles);
    bit low = 1'b0;
    for (int i = 0; i < cycles && !low; i++) begin
      @(negedge hclk);
      if (ahb_irq === 1'b0) low = 1'b1;
    end
    if (!low) fail("ahb_irq stays high after IRQ_STATUS was cleared");
  endtask

  // Collects and clears IRQ_STATUS until every expected bit has been seen.
  task automatic wait_event(input logic [31:0] expected, input int cycles, output logic [31:0] status);
    bit          seen;
    logic [31:0] bits;
    realtime     deadline = $realtime + cycles * HCLK_PERIOD;
    status = '0;
    while ((status & expected) != expected) begin
      wait_irq(int'((deadline - $realtime) / HCLK_PERIOD) + 1, seen);
      if (!seen) begin
        fail($sformatf("no interrupt within %0d hclk cycles (IRQ_STATUS bits %0h expected, %0h seen)",
                       cycles, expected, status));
        return;
      end
      read_register(REG_IRQ_STATUS, bits);
      if (bits == 0) begin
        fail("ahb_irq high with IRQ_STATUS clear");
        return;
      end
      write_register(REG_IRQ_STATUS, bits);
      irq_cleared = dfe_edge;
      status = status | bits;
      repeat (12) @(negedge hclk);
      if (ahb_irq === 1'b1) begin
        read_register(REG_IRQ_STATUS, bits);
        if (bits == 0) fail("ahb_irq stays high after IRQ_STATUS was cleared");
      end
    end
  endtask

  // ---- Chain state as the bench expects it ----------------------------------

  int          chain_active   [CHAINS];
  bit          chain_valid    [CHAINS][2];
  int          chain_result   [CHAINS];
  logic [63:0] set_words      [CHAINS][2][4];
  bit          set_known      [CHAINS][2];
  int          update_worst   = 0;
  int          updates_timed  = 0;
  int          updates_done   = 0;
  int          command_worst  = 0;
  int          commands_timed = 0;
  int          delay_now      [CHAINS];

  task automatic forget_chains();
    for (int c = 0; c < CHAINS; c++) begin
      chain_active[c]  = 0;
      chain_valid[c]   = '{1'b0, 1'b0};
      chain_result[c]  = RESULT_NONE;
      delay_now[c]     = 0;
    end
  endtask

  initial begin
    forget_chains();
    foreach (set_known[c, s]) set_known[c][s] = 1'b0;
  end

  task automatic arm(input int c, input logic [63:0] word0, input logic [63:0] word1);
    logic [19:0] tap;
    for (int k = 0; k < TAPS; k++) begin
      tap = (k < 3) ? word0[20 * k +: 20] : word1[20 * (k - 3) +: 20];
      candidate_re[c][k] = tap_re(tap);
      candidate_im[c][k] = tap_im(tap);
    end
    decided_frame[c] = -1;
    swap_frame[c]    = -1;
    armed[c]         = 1'b1;
  endtask

  task automatic check_chain(input int c);
    logic [31:0] expected;
    expected = {24'h0, 4'(chain_result[c]), 1'b0, chain_valid[c][1], chain_valid[c][0], 1'(chain_active[c])};
    expect_register(REG_CHAIN + 12'(4 * c), expected, 32'hFF, $sformatf("CHAIN[%0d]", c));
  endtask

  task automatic check_store(input int c, input int set);
    logic [63:0] value;
    if (!set_known[c][set]) return;
    for (int w = 0; w < 4; w++) begin
      store_read(c, set, w, value);
      if (value !== set_words[c][set][w])
        fail($sformatf("chain %0d set %0d word %0d reads %016h, expected %016h",
                       c, set, w, value, set_words[c][set][w]));
    end
  endtask

  task automatic remember_store(input int c, input int set);
    for (int w = 0; w < 4; w++) store_read(c, set, w, set_words[c][set][w]);
    set_known[c][set] = 1'b1;
  endtask

  // Samples 128 to 1023 of a frame leave room for any command to take
  // effect at the next boundary.
  task automatic wait_window(input int l, output int frame);
    do @(posedge dfe_clk); while (!(in_frame[l] >= 1 && in_pos[l] >= 128 && in_pos[l] < 1024));
    frame = in_frame[l];
  endtask

  task automatic check_window(input int l, input int frame);
    if (in_frame[l] != frame || in_pos[l] >= FRAME_SAMPLES - 128)
      fail($sformatf("command took until sample %0d of frame %0d", in_pos[l], in_frame[l]));
  endtask

  // Waits for the output of the frame boundary, then checks where the set changed.
  task automatic check_swap(input int c, input int frame, input string what);
    int l = c / SLOTS;
    while (!(in_frame[l] > frame || (in_frame[l] == frame && in_pos[l] >= 64))) @(posedge dfe_clk);
    wait_dfe(LATENCY + 2);
    if (armed[c])
      fail($sformatf("chain %0d: %s taps never reached dout (expected from frame %0d)", c, what, frame));
    else if (swap_frame[c] != frame)
      fail($sformatf("chain %0d: %s taps reached dout in frame %0d, expected %0d", c, what, swap_frame[c], frame));
  endtask

  // ---- Commands -------------------------------------------------------------

  // Two frames in cycles hold only where the lane carried its traffic from
  // before x[0] to the swap.
  task automatic finish_update(input int c, input int base, input int capture_frame);
    int          result = int'(run_words[base + 1]);
    int          l      = c / SLOTS;
    int          set;
    int          cycles;
    longint      start;
    if (result == RESULT_UPDATED) begin
      check_swap(c, capture_frame + 2, "updated");
      start = first_edge[c][capture_frame % FRAME_SLOTS];
      if (swap_frame[c] == capture_frame + 2 && start >= 0) begin
        cycles = int'(swap_edge[c] - start);
        if (cycles > update_worst) update_worst = cycles;
        updates_timed++;
        if (traffic != TRAFFIC_RANDOM && lane_gap_edge[l] < start - 64 && cycles != 2 * lane_frame(l))
          fail($sformatf("chain %0d: update took %0d cycles, expected %0d", c, cycles, 2 * lane_frame(l)));
      end
      set = 1 - chain_active[c];
      for (int w = 0; w < 3; w++) set_words[c][set][w] = record_word(base, w);
      set_words[c][set][3] = '0;
      set_known[c][set]    = 1'b1;
      chain_valid[c][set]  = 1'b1;
      chain_active[c]      = set;
    end else begin
      if (armed[c]) fail("bench armed an aborted update");
      for (int s = 0; s < 2; s++) check_store(c, s);
    end
    chain_result[c] = result;
    check_chain(c);
    if (result == RESULT_UPDATED) check_store(c, chain_active[c]);
  endtask

  task automatic update_chain(input int c);
    int          base;
    int          frame;
    int          result;
    logic [31:0] status;
    take_record(RECORD_UPDATE, c, base);
    result = int'(run_words[base + 1]);
    wait_window(c / SLOTS, frame);
    if (result == RESULT_UPDATED) arm(c, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, c);
    release_returns();
    check_window(c / SLOTS, frame);
    wait_event(result == RESULT_UPDATED ? IRQ_DONE : IRQ_ABORTED, 4 * frame_cycles / 3, status);
    finish_update(c, base, frame + 1);
    $display("update of chain %0d: result %0d", c, result);
  endtask

  // A chain whose record is a time-out has its return held off for the
  // sweep. The next chain captures at the first boundary after the time-out.
  task automatic sweep();
    int          base [CHAINS];
    int          order [CHAINS];
    int          frame;
    int          capture;
    int          result;
    logic [31:0] status;
    for (int k = 0; k < CHAINS; k++) begin
      order[k] = SLOTS * (k % LANES) + k / LANES;
      take_record(RECORD_UPDATE, order[k], base[k]);
      if (run_words[base[k] + 1] == RESULT_UPDATED) begin
        arm(order[k], record_word(base[k], 0), record_word(base[k], 1));
        updates_done++;
      end
      if (run_words[base[k] + 1] == CODE_TIMED_OUT) hold_return(order[k], 1'b0);
    end
    wait_window(0, frame);
    measure_edges   = 0;
    measure_samples = 0;
    measuring       = 1'b1;
    command(OP_SWEEP, 0);
    check_window(0, frame);
    capture = frame + 1;
    for (int k = 0; k < CHAINS; k++) begin
      result = int'(run_words[base[k] + 1]);
      if (result == CODE_TIMED_OUT) begin
        wait_event(IRQ_ABORTED, int'(real'(ENGINE_TIMEOUT + 3 * frame_cycles) * dfe_period / HCLK_PERIOD), status);
        if ((status & IRQ_DONE) != 0) fail($sformatf("chain %0d: done reported by a timed-out capture", order[k]));
        if (irq_frame < capture + 6 || irq_position < 128)
          fail($sformatf("chain %0d: time-out seen at sample %0d of frame %0d, capture in frame %0d",
                         order[k], irq_position, irq_frame, capture));
        finish_update(order[k], base[k], capture);
        release_returns();
        capture = irq_frame + 1;
      end else begin
        wait_event(result == RESULT_UPDATED ? IRQ_DONE : IRQ_ABORTED, 4 * frame_cycles / 3, status);
        finish_update(order[k], base[k], capture);
        capture += 2;
      end
    end
    measuring = 1'b0;
    expect_register(REG_ENGINE, 32'h0, 32'h1, "ENGINE after the sweep");
    $display("sweep of 16 chains done at frame %0d", in_frame[0]);
  endtask

  task automatic correlate_chain(input int c);
    int          base;
    int          frame;
    logic [31:0] status;
    take_record(RECORD_CORRELATE, c, base);
    wait_window(c / SLOTS, frame);

    // The new pattern starts with the boundary that opens the window
    if (run_words[base + 3] != 0) pattern_next[c] = alternate_pattern[c];
    command(OP_CORRELATE, c);
    release_returns();
    check_window(c / SLOTS, frame);
    wait_event(IRQ_DONE, 3 * frame_cycles, status);
    expect_register(REG_CORRELATION + 12'(4 * c), {11'h0, run_words[base + 2][12:0], 3'h0, run_words[base + 1][4:0]},
                    32'h001F_FF1F, $sformatf("CORRELATION[%0d]", c));
    expect_register(REG_DELAY + 12'(4 * c), run_words[base + 1], 32'h1F, $sformatf("DELAY[%0d] after correlation", c));
    delay_now[c] = int'(run_words[base + 1]);
    check_chain(c);
    $display("correlation of chain %0d: lag %0d peak %0d", c, run_words[base + 1], run_words[base + 2]);
  endtask

  // ---- Time-outs ------------------------------------------------------------

  task automatic hold_return(input int c, input bit whole_lane);
    return_held[c / SLOTS] = whole_lane ? 4'hF : (return_held[c / SLOTS] | 4'(1 << (c % SLOTS)));
  endtask

  task automatic release_returns();
    foreach (return_held[l]) return_held[l] = '0;
  endtask

  // The lane command goes out after the COMMAND write begins and within a
  // few cycles of its end. ENGINE.busy must read 1 in every read that ends
  // within ENGINE_TIMEOUT of the write's start, and 0 in every read that
  // begins ENGINE_TIMEOUT + ENGINE_SLACK after its end.
  task automatic watch_timeout(input longint begun, input longint ended, input string what);
    logic [31:0] data;
    longint      asked;
    longint      last_busy = -1;
    bit          busy      = 1'b1;
    while (dfe_edge < begun + ENGINE_TIMEOUT - 400) @(posedge dfe_clk);
    while (busy) begin
      asked = dfe_edge;
      read_register(REG_ENGINE, data);
      busy = data[0];
      if (busy) last_busy = dfe_edge;
      if (!busy && dfe_edge <= begun + ENGINE_TIMEOUT)
        fail($sformatf("%s: ENGINE.busy fell %0d cycles after the command, before the time-out", what, dfe_edge - begun));
      if (busy && asked > ended + ENGINE_TIMEOUT + ENGINE_SLACK) begin
        fail($sformatf("%s: ENGINE.busy still 1 %0d cycles after the command", what, asked - ended));
        return;
      end
    end
    $display("%s timed out: ENGINE.busy 1 until %0d and 0 from %0d cycles after the command write",
             what, last_busy - begun, asked - ended);
  endtask

  // Checks in the middle of a held command: nothing has ended yet.
  task automatic check_waiting(input int c, input string what);
    logic [31:0] status;
    expect_register(REG_ENGINE, 32'h1, 32'h1, $sformatf("ENGINE.busy while %s waits", what));
    read_register(REG_IRQ_STATUS, status);
    if ((status & (IRQ_DONE | IRQ_ABORTED)) != 0)
      fail($sformatf("IRQ_STATUS %0h while %s waits for its return", status, what));
  endtask

  // An update whose own slot returns nothing. Nothing changes but the result.
  task automatic update_held(input int c);
    int          l = c / SLOTS;
    int          base;
    int          frame;
    longint      begun;
    longint      ended;
    logic [31:0] expected;
    logic [31:0] status;
    take_record(RECORD_UPDATE, c, base);
    if (run_words[base + 1] != CODE_TIMED_OUT) fail($sformatf("record of the held update of chain %0d is no time-out", c));
    for (int s = 0; s < 2; s++) if (chain_valid[c][s]) remember_store(c, s);
    hold_return(c, 1'b0);
    wait_window(l, frame);
    begun = dfe_edge;
    command(OP_UPDATE, c);
    ended = dfe_edge;
    check_window(l, frame);
    wait_dfe(3 * frame_cycles);
    check_waiting(c, "an update");
    expected = {24'h0, 4'(chain_result[c]), 1'b1, chain_valid[c][1], chain_valid[c][0], 1'(chain_active[c])};
    expect_register(REG_CHAIN + 12'(4 * c), expected, 32'hFF, $sformatf("CHAIN[%0d] while its update waits", c));
    watch_timeout(begun, ended, $sformatf("update of chain %0d", c));
    wait_event(IRQ_ABORTED, 64, status);
    if ((status & IRQ_DONE) != 0) fail($sformatf("chain %0d: done reported by a timed-out update", c));
    finish_update(c, base, frame + 1);
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR after a capture time-out");
    $display("update of chain %0d: result %0d", c, CODE_TIMED_OUT);
  endtask

  // A correlation whose lane returns nothing. DELAY is first written with a
  // value that no correlation of the lane gives. The record holds the lag and
  // peak that CORRELATION keeps, and that DELAY value.
  task automatic correlate_held(input int c);
    int          l = c / SLOTS;
    int          base;
    int          frame;
    longint      begun;
    longint      ended;
    logic [31:0] correlation;
    logic [31:0] status;
    take_record(RECORD_CORRELATE, c, base);
    if (run_words[base + 4] != CODE_TIMED_OUT) fail($sformatf("record of the held correlation of chain %0d is no time-out", c));
    write_register(REG_DELAY + 12'(4 * c), run_words[base + 5]);
    read_register(REG_CORRELATION + 12'(4 * c), correlation);
    if (correlation[20:0] !== {run_words[base + 2][12:0], 3'h0, run_words[base + 1][4:0]})
      fail($sformatf("CORRELATION[%0d] reads %08h before its held correlation, model gives lag %0d peak %0d",
                     c, correlation, run_words[base + 1], run_words[base + 2]));
    hold_return(c, 1'b1);
    wait_window(l, frame);
    begun = dfe_edge;
    command(OP_CORRELATE, c);
    ended = dfe_edge;
    check_window(l, frame);
    wait_dfe(3 * frame_cycles);
    check_waiting(c, "a correlation");
    check_chain(c);
    watch_timeout(begun, ended, $sformatf("correlation of chain %0d", c));
    wait_event(IRQ_ABORTED, 64, status);
    if ((status & IRQ_DONE) != 0) fail($sformatf("chain %0d: done reported by a timed-out correlation", c));
    expect_register(REG_CORRELATION + 12'(4 * c), correlation, 32'hFFFF_FFFF, $sformatf("CORRELATION[%0d] after its time-out", c));
    expect_register(REG_DELAY + 12'(4 * c), run_words[base + 5], 32'hFFFF_FFFF, $sformatf("DELAY[%0d] after its time-out", c));
    chain_result[c] = CODE_TIMED_OUT;
    check_chain(c);

    // The transmit signs ran far ahead of the missing return.
    expect_register(REG_LANE_ERROR, 32'(4 << (3 * l)), 32'hFFF, "LANE_ERROR after a correlation time-out");
    command(OP_CLEAR, 0);
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR after clear");
    write_register(REG_IRQ_STATUS, IRQ_LANE);
    $display("correlation of chain %0d: result %0d", c, CODE_TIMED_OUT);
  endtask

  // Loads the inactive set into the lane: a rollback, or a load of a set written by the host.
  task automatic swap_back(input int c, input logic [2:0] op);
    int          frame;
    int          set = 1 - chain_active[c];
    logic [31:0] status;
    arm(c, set_words[c][set][0], set_words[c][set][1]);
    wait_window(c / SLOTS, frame);
    command(op, c);
    check_window(c / SLOTS, frame);
    wait_event(IRQ_DONE, 2 * frame_cycles, status);
    check_swap(c, frame + 1, op == OP_ROLLBACK ? "rolled-back" : "loaded");
    chain_active[c] = set;
    chain_result[c] = (op == OP_ROLLBACK) ? RESULT_ROLLED_BACK : RESULT_LOADED;
    check_chain(c);
  endtask

  task automatic refuse(input int c, input logic [2:0] op, input string why);
    logic [31:0] status;
    command(op, c);
    wait_dfe(60);
    read_register(REG_IRQ_STATUS, status);
    if (status[3:0] != IRQ_REFUSED[3:0]) fail($sformatf("%s: IRQ_STATUS %0h, expected refused alone", why, status));
    write_register(REG_IRQ_STATUS, status);
    chain_result[c] = RESULT_REFUSED;
    check_chain(c);
  endtask

  // Host set with every tap changed from the bank that it replaces. With
  // wide set, tap 1 takes any Q2.8 value, so its multipliers see every digit.
  logic [31:0] tap_random = 32'h7A95_5EED;

  task automatic random_part(input int low, input int high, output int value);
    tap_random = xorshift(tap_random);
    value = low + int'(tap_random % 32'(high - low + 1));
  endtask

  task automatic host_set(input int c, input bit wide);
    int          set = 1 - chain_active[c];
    int          re;
    int          im;
    logic [19:0] old_tap;
    logic [19:0] tap [TAPS];
    logic [63:0] words [4];
    logic        error;
    for (int k = 0; k < TAPS; k++) begin
      random_part(k == CENTRE ? 128 : -160, k == CENTRE ? 383 : 159, re);
      random_part(-160, 159, im);
      if (wide && k == 1) begin
        random_part(-512, 511, re);
        random_part(-512, 511, im);
      end
      if (set_known[c][set]) old_tap = set_words[c][set][k / 3][20 * (k % 3) +: 20];
      else old_tap = (k == CENTRE) ? 20'(1 << (COEF_FRAC + 10)) : 20'h0;
      tap[k] = {10'(re), 10'(im)};
      for (int j = 0; j < k; j++)
        if (tap[k] == tap[j]) tap[k][9:0] = tap[k][9:0] + 10'd1;
      if (tap[k][19:10] == old_tap[19:10]) tap[k][19:10] = tap[k][19:10] + 10'd1;
      if (tap[k][9:0] == old_tap[9:0]) tap[k][9:0] = tap[k][9:0] + 10'd1;
    end
    words = '{default: 64'h0};
    for (int k = 0; k < TAPS; k++) words[k / 3][20 * (k % 3) +: 20] = tap[k];
    words[2] = 64'(32'h0000_0100 | (32'(c) << 16));
    for (int w = 0; w < 4; w++) begin
      store_write(c, set, w, words[w], error);
      if (error) fail($sformatf("store write of word %0d of chain %0d set %0d refused", w, c, set));
    end
    set_words[c][set] = words;
    set_known[c][set] = 1'b1;
    chain_valid[c][set] = 1'b1;
  endtask

  task automatic host_load(input int c, input bit wide);
    host_set(c, wide);
    swap_back(c, OP_LOAD);
  endtask

  task automatic write_delays(input int skip_chain);
    for (int c = 0; c < CHAINS; c++)
      if (c != skip_chain) begin
        write_register(REG_DELAY + 12'(4 * c), 32'(delay_setting[c]));
        delay_now[c] = delay_setting[c];
      end
  endtask

  task automatic set_pattern(input int c, input int pattern);
    int started;
    pattern_next[c] = pattern;
    started = pattern_frame[c];
    while (pattern_frame[c] == started) @(posedge dfe_clk);
  endtask

  task automatic wait_loops();
    foreach (loop_next[c]) while (loop_next[c]) @(posedge dfe_clk);
  endtask

  task automatic set_noise(input int c, input int amplitude);
    noise_next[c] = amplitude;
    while (noise_now[c] != amplitude) @(posedge dfe_clk);
  endtask

  // ---- Captures placed by the engine ----------------------------------------

  int          capture_low    [CHAINS];
  int          capture_high   [CHAINS];
  bit          capture_known  [CHAINS];
  longint      command_edge   [CHAINS];
  int          sweep_order    [CHAINS];
  longint      irq_cleared    = 0;

  initial begin
    foreach (sweep_order[k]) sweep_order[k] = SLOTS * (k % LANES) + k / LANES;
    foreach (command_edge[c]) begin
      command_edge[c]  = -1;
      capture_known[c] = 1'b0;
    end
  end

  // Frame of the first boundary sample on dout of lane l in cycle `from` or
  // later. Called once that cycle has passed, so a boundary not yet seen
  // belongs to the next frame.
  function automatic int boundary_from(int l, longint from);
    int frame = out_last_frame[l] + 1;
    for (int f = out_last_frame[l]; f >= 0 && f > out_last_frame[l] - FRAME_SLOTS / 2; f--) begin
      if (out_boundary[l][f % FRAME_SLOTS] < from) break;
      frame = f;
    end
    return frame;
  endfunction

  // Cycle in which o[D+511] of a capture of chain c from frame f is on obs
  task automatic window_end(input int c, input int f, output longint last);
    longint index;
    while (out_frame[c] < f) @(posedge dfe_clk);
    index = first_obs[c][f % FRAME_SLOTS] + delay_now[c] + WINDOW - 1;
    while (obs_count[c] <= index) @(posedge dfe_clk);
    last = obs_edge[c][index % OBS_RING];
  endtask

  // With o[D+511] of one capture on obs in cycle e, the capture completes 2
  // to 6 cycles later (input register, word, a posting cycle without a
  // read), the next capture command follows 152 to 155 cycles after that,
  // and its window opens at the first boundary on dout from two cycles after
  // the command: 156 to 163 cycles after e. A boundary between CAPTURE_MIN
  // and CAPTURE_MAX cycles after e may be taken or missed.
  task automatic next_capture(input int c, input int f, input int next, output int low, output int high);
    longint last;
    window_end(c, f, last);
    while (dfe_edge < last + CAPTURE_MAX) @(posedge dfe_clk);
    low  = boundary_from(next / SLOTS, last + CAPTURE_MIN);
    high = boundary_from(next / SLOTS, last + CAPTURE_MAX);
  endtask

  task automatic predict_captures();
    for (int k = 0; k + 1 < CHAINS; k++) begin
      int c    = sweep_order[k];
      int next = sweep_order[k + 1];
      int low  = 1 << 30;
      int high = -1;
      while (!capture_known[c]) @(posedge dfe_clk);
      for (int f = capture_low[c]; f <= capture_high[c]; f++) begin
        int a;
        int b;
        next_capture(c, f, next, a, b);
        if (a < low) low = a;
        if (b > high) high = b;
      end
      capture_low[next]   = low;
      capture_high[next]  = high;
      capture_known[next] = 1'b1;
      if (high > low) $display("capture of chain %0d may start in frame %0d or %0d", next, low, high);
    end
  endtask

  // The engine takes a COMMAND write before the write ends on the bus, since
  // the dfe_clk side carries it out before it acknowledges, and its lane
  // command follows 2 cycles later. A capture therefore starts at a
  // boundary on dout in or after the write's first cycle, and at the latest
  // at the first one from COMMAND_LATENCY cycles after the write's end.
  task automatic command_frames(input int l, input longint begun, input longint ended,
                                output int low, output int high);
    while (dfe_edge < ended + COMMAND_LATENCY) @(posedge dfe_clk);
    low  = boundary_from(l, begun);
    high = boundary_from(l, ended + COMMAND_LATENCY);
  endtask

  // The acknowledge of a write passes two hclk stages and one more register
  // before the write ends, so the engine takes the command more than three
  // hclk periods before that end. This many dfe_clk edges always lie between.
  function automatic int command_lead();
    longint low_ps    = longint'($rtoi(dfe_low * 1000.0 + 0.5));
    longint period_ps = low_ps + longint'($rtoi(dfe_high * 1000.0 + 0.5));
    return int'(longint'($rtoi(3.0 * HCLK_PERIOD * 1000.0 + 0.5)) / period_ps);
  endfunction

  task automatic timed_command(input logic [2:0] op, input int chain, output longint begun, output longint ended);
    logic [31:0] unused;
    logic        error;
    int          waits;
    begun = dfe_edge;
    ahb_cycle(REG_COMMAND, 1'b1, 3'd2, {21'h0, op, 4'h0, 4'(chain)}, unused, error, waits);
    ended = ahb_end_edge;
    if (error !== 1'b0) fail("write of COMMAND ended with ERROR");
  endtask

  // IRQ_STATUS after a swap on dout: done is set unless the bench cleared it
  // after the swap.
  task automatic take_done(input int c, inout logic [31:0] seen);
    logic [31:0] status;
    read_register(REG_IRQ_STATUS, status);
    if ((status & IRQ_DONE) == 0 && irq_cleared < swap_edge[c] - 16)
      fail($sformatf("chain %0d: IRQ_STATUS %0h after its swap, done not set", c, status));
    if ((status & IRQ_REFUSED) != 0) fail($sformatf("IRQ_STATUS %0h: a command was refused", status));
    seen = seen | status;
    if (status != 0) write_register(REG_IRQ_STATUS, status);
    irq_cleared = dfe_edge;
  endtask

  // A swap seen on dout: frame, time from the command, IRQ, CHAIN and store
  task automatic end_update(input int c, input int base, inout logic [31:0] seen);
    int l     = c / SLOTS;
    int first = swap_frame[c] - 2;
    int bound;
    int cycles;
    if (swap_frame[c] < capture_low[c] + 2 || swap_frame[c] > capture_high[c] + 2) begin
      if (capture_high[c] > capture_low[c])
        fail($sformatf("chain %0d: new taps reached dout in frame %0d, expected %0d or %0d", c, swap_frame[c],
                       capture_low[c] + 2, capture_high[c] + 2));
      else
        fail($sformatf("chain %0d: new taps reached dout in frame %0d, expected %0d", c, swap_frame[c],
                       capture_low[c] + 2));
    end
    if (command_edge[c] >= 0 && out_boundary[l][first % FRAME_SLOTS] >= 0) begin
      cycles = int'(swap_edge[c] - command_edge[c]);
      bound  = 3 * lane_frame(l) + COMMAND_LATENCY - 1 - command_lead()
             + int'(first_edge[c][first % FRAME_SLOTS] - out_boundary[l][first % FRAME_SLOTS]);
      if (cycles > bound)
        fail($sformatf("chain %0d: first output with new taps %0d cycles after the COMMAND write, limit %0d",
                       c, cycles, bound));
      command_edge[c] = -1;
    end
    take_done(c, seen);
    finish_update(c, base, first);
  endtask

  task automatic wait_engine_idle(input int cycles, input string what);
    logic [31:0] data;
    longint      limit = dfe_edge + cycles;
    do begin
      read_register(REG_ENGINE, data);
    end while (data[0] !== 1'b0 && dfe_edge < limit);
    if (data[0] !== 1'b0) fail($sformatf("ENGINE.busy still 1 %0d cycles after %s", cycles, what));
  endtask

  // ---- Sweeps over lanes whose frames differ --------------------------------

  // Lane l carries nothing for `cycles` cycles once the windows of the
  // sweep's first chain are in.
  task automatic pause_after_first(input int l, input int cycles);
    longint last;
    while (!capture_known[sweep_order[0]]) @(posedge dfe_clk);
    window_end(sweep_order[0], capture_low[sweep_order[0]], last);
    while (dfe_edge < last + 8) @(posedge dfe_clk);
    lane_stopped[l] = 1'b1;
    wait_dfe(cycles);
    lane_stopped[l] = 1'b0;
    $display("lane %0d carried no sample for %0d cycles from cycle %0d", l, cycles, last + 8);
  endtask

  // Each capture is expected where the engine must place it, and each swap
  // two frames of its lane later. A chain that waits for its swap reads busy
  // while another chain ends.
  task automatic sweep_lanes(input int pause_lane, input int pause_cycles);
    int          base   [CHAINS];
    int          result [CHAINS];
    bit          ended  [CHAINS];
    int          frame;
    int          left    = 0;
    int          aborts  = 0;
    longint      limit;
    logic [31:0] status;
    logic [31:0] seen    = '0;
    for (int k = 0; k < CHAINS; k++) begin
      int c = sweep_order[k];
      take_record(RECORD_UPDATE, c, base[c]);
      result[c] = int'(run_words[base[c] + 1]);
      ended[c]  = result[c] != RESULT_UPDATED;
      capture_known[c] = 1'b0;
      command_edge[c]  = -1;
      if (result[c] == RESULT_UPDATED) begin
        arm(c, record_word(base[c], 0), record_word(base[c], 1));
        left++;
      end else begin
        aborts++;
      end
    end
    wait_window(sweep_order[0] / SLOTS, frame);
    command(OP_SWEEP, 0);
    check_window(sweep_order[0] / SLOTS, frame);
    capture_low[sweep_order[0]]   = frame + 1;
    capture_high[sweep_order[0]]  = frame + 1;
    capture_known[sweep_order[0]] = 1'b1;
    fork
      predict_captures();
    join_none
    if (pause_cycles > 0) begin
      fork
        pause_after_first(pause_lane, pause_cycles);
      join_none
    end

    limit = dfe_edge + 40 * FRAME_SAMPLES * (lane_period[0] > 1 ? lane_period[0] : 2);
    while (left > 0) begin
      @(posedge dfe_clk);
      if (dfe_edge > limit) begin
        fail($sformatf("sweep not ended after %0d cycles, %0d chains left", limit, left));
        break;
      end
      for (int k = 0; k < CHAINS; k++) begin
        int c = sweep_order[k];
        if (ended[c] || !capture_known[c]) continue;
        if (!armed[c]) begin
          for (int w = 0; w < CHAINS; w++) begin
            int o  = sweep_order[w];
            int ol = o / SLOTS;
            if (o != c && !ended[o] && capture_known[o] && armed[o] && out_frame[o] >= capture_low[o]
                && (in_frame[ol] <= capture_low[o] || (in_frame[ol] == capture_low[o] + 1 && in_pos[ol] < FRAME_SAMPLES - 128)))
              expect_register(REG_CHAIN + 12'(4 * o), 32'h8, 32'h8,
                              $sformatf("CHAIN[%0d] while it waits and chain %0d ends", o, c));
          end
          end_update(c, base[c], seen);
          $display("chain %0d: captured from frame %0d of lane %0d, new taps from frame %0d", c,
                   swap_frame[c] - 2, c / SLOTS, swap_frame[c]);
          ended[c] = 1'b1;
          left--;
        end else if (out_frame[c] > capture_high[c] + 2) begin
          fail($sformatf("chain %0d: new taps not on dout by frame %0d", c, capture_high[c] + 2));
          ended[c] = 1'b1;
          left--;
        end
      end
    end

    // Aborted chains and the end of the sweep
    wait_engine_idle(8 * FRAME_SAMPLES, "the last swap of the sweep");
    read_register(REG_IRQ_STATUS, status);
    seen = seen | status;
    if (status != 0) write_register(REG_IRQ_STATUS, status);
    if (aborts > 0 && (seen & IRQ_ABORTED) == 0) fail("no aborted interrupt in a sweep with aborts");
    if ((seen & IRQ_REFUSED) != 0) fail("refused interrupt in a sweep");
    for (int k = 0; k < CHAINS; k++) begin
      int c = sweep_order[k];
      if (result[c] != RESULT_UPDATED) finish_update(c, base[c], 0);
    end
    $display("sweep of 16 chains done at frame %0d of lane 0", in_frame[0]);
  endtask

  // ---- Update time from the command -----------------------------------------

  // Updates of one chain whose COMMAND write ends k valid samples before
  // its lane's boundary sample enters din, k from 48 down to -28 in steps
  // of 4, then k from -16 down to -21 in steps of one cycle. The capture
  // first misses the boundary there, where the time from the write is
  // longest. The pattern changes between updates, so that every set differs
  // from the one it replaces.
  task automatic command_steps(input int c);
    int          l        = c / SLOTS;
    int          base;
    int          target;
    int          aimed;
    int          placed;
    int          reached;
    int          first;
    int          cycles;
    bit          near;
    longint      boundary;
    longint      finish;
    longint      begun;
    longint      ended;
    longint      last;
    real         duration = 0.0;
    realtime     end_time;
    logic [31:0] unused;
    logic [31:0] status;
    logic        error;
    int          waits;

    // Length of a COMMAND write, from writes of an ignored opcode
    for (int i = 0; i < 4; i++) begin
      ahb_drive_point();
      timed_command(3'd0, c, begun, ended);
      duration += real'(ended - begun) / 4.0;
    end
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after ignored opcodes");

    take_record(RECORD_PATTERN, c, base);
    set_pattern(c, int'(run_words[base + 1]));
    target = in_frame[l] + 1;
    for (int step = 0; step < COMMAND_STEPS + NEAR_STEPS; step++) begin
      near  = step >= COMMAND_STEPS;
      aimed = near ? COMMAND_STEPS - NEAR_FIRST - step : 48 - 4 * step;
      take_record(RECORD_UPDATE, c, base);
      if (run_words[base + 1] != RESULT_UPDATED) fail($sformatf("record of update %0d of chain %0d is no update", step, c));
      arm(c, record_word(base, 0), record_word(base, 1));
      updates_done++;

      if (!near) begin
        // The write starts at the hclk cycle whose expected end lies nearest
        do begin
          boundary = din_boundary[l][in_frame[l] % FRAME_SLOTS] + longint'(target - in_frame[l]) * frame_cycles;
          finish   = boundary - (aimed * frame_cycles) / FRAME_SAMPLES;
          if (real'(finish) - duration < real'(dfe_edge) + 16.0) target++;
        end while (real'(finish) - duration < real'(dfe_edge) + 16.0);
        do ahb_drive_point(); while (real'(dfe_edge) + duration < real'(finish) - 2.0);
      end else begin
        // The write ends in the cycle -aimed cycles after the boundary, just
        // before the next rising edge of dfe_clk, where the engine takes it
        // the fewest cycles before the end. A register write that ends there
        // has four wait states, and hclk is moved to put its address phase
        // five hclk cycles before that end.
        do begin
          boundary = din_boundary[l][in_frame[l] % FRAME_SLOTS] + longint'(target - in_frame[l]) * frame_cycles;
          finish   = boundary - aimed;
          if (finish < dfe_edge + 48) target++;
        end while (finish < dfe_edge + 48);
        end_time = edge_time(finish + 1) - NEAR_MARGIN;
        do ahb_drive_point(); while ($realtime + 6.75 * HCLK_PERIOD <= end_time);
        hclk_delay = end_time - ($realtime + 5.75 * HCLK_PERIOD);
      end
      timed_command(OP_UPDATE, c, begun, ended);
      end_time        = ahb_end_time;
      duration        = 0.75 * duration + 0.25 * real'(ended - begun);
      command_edge[c] = ended;
      command_frames(l, begun, ended, capture_low[c], capture_high[c]);
      while (din_boundary[l][target % FRAME_SLOTS] < boundary - 4) @(posedge dfe_clk);
      placed  = int'(seq_before[l][din_boundary[l][target % FRAME_SLOTS] % SEQ_RING] - seq_before[l][ended % SEQ_RING]);
      reached = int'(din_boundary[l][target % FRAME_SLOTS] - ended);

      // The next pattern starts once this window is in
      window_end(c, capture_high[c], last);
      if (step + 1 < COMMAND_STEPS + NEAR_STEPS) begin
        int next;
        take_record(RECORD_PATTERN, c, next);
        pattern_next[c] = int'(run_words[next + 1]);
      end
      wait_event(IRQ_DONE, 4 * frame_cycles / 3, status);
      if ((status & IRQ_REFUSED) != 0) fail($sformatf("update %0d of chain %0d refused", step, c));
      while (armed[c] && out_frame[c] <= capture_high[c] + 2) @(posedge dfe_clk);
      wait_dfe(LATENCY + 2);
      if (armed[c]) fail($sformatf("chain %0d: new taps not on dout by frame %0d", c, capture_high[c] + 2));
      first  = swap_frame[c] - 2;
      cycles = int'(swap_edge[c] - ended);
      end_update(c, base, status);
      if (cycles > command_worst) command_worst = cycles;
      commands_timed++;
      if (near)
        $display("update %2d of chain %0d: write ends %3d cycles before the boundary (aimed at %3d), %0.3f ns before a dfe_clk edge, capture %0s, %0d cycles from the write",
                 step, c, reached, aimed, edge_time(ended + 1) - end_time,
                 first == target ? "at it" : "one frame later", cycles);
      else
        $display("update %2d of chain %0d: write ends %3d samples before the boundary (aimed at %3d), capture %0s, %0d cycles from the write",
                 step, c, placed, aimed, first == target ? "at it" : "one frame later", cycles);
      target = capture_high[c] + 3;
    end
  endtask

  // ---- Resets ---------------------------------------------------------------

  // The reset is asserted 2 ps after time zero rather than held from it, so
  // that the asynchronous clear of the reset synchronizer acts at once from
  // every start state, as it does in hardware.
  initial #0.002 dfe_rst_n = 1'b0;

  int dfe_reset_cycles = 16;

  // Asserted and released a quarter period after a rising edge, so exactly
  // the given number of rising edges sees it low.
  task automatic dfe_reset(input int cycles);
    @(posedge dfe_clk);
    #(dfe_period / 4.0);
    dfe_rst_n = 1'b0;
    repeat (cycles) @(posedge dfe_clk);
    #(dfe_period / 4.0);
    dfe_rst_n = 1'b1;
  endtask

  task automatic dfe_reset_state();
    forget_chains();
    for (int c = 0; c < CHAINS; c++) noise_next[c] = loop_noise[c];
  endtask

  // Polls STATUS in every cycle and checks the release-to-ready time.
  // Reads STATUS in every cycle, pipelined. Every read whose address phase
  // comes later than the limit after release must return 1. One hclk cycle
  // is added for read data registered at the address phase.
  task automatic poll_ready(input realtime released);
    realtime limit     = 8 * dfe_period + 4 * HCLK_PERIOD;
    realtime late_zero = 0;
    bit      ready     = 1'b0;
    ahb_drive_point();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_STATUS;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    while (!ready && $realtime - released < 8 * limit) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("STATUS read with a wait state or ERROR");
      if (ahb_hrdata[0] === 1'b1) ready = 1'b1;
      else if ($realtime - HCLK_PERIOD / 2.0 - released > limit) late_zero = $realtime - HCLK_PERIOD / 2.0 - released;
    end
    ahb_drive_point();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_drive_point();
    if (!ready) fail("STATUS.dfe_ready did not rise");
    else if (late_zero > 0)
      fail($sformatf("STATUS.dfe_ready read 0 at an address phase %0.3f ns after release, limit %0.3f ns", late_zero, limit));
  endtask

  task automatic check_reset_state();
    expect_register(REG_ENGINE, 32'h0, 32'h1, "ENGINE after reset");
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR after reset");
    for (int c = 0; c < CHAINS; c++)
      expect_register(REG_CHAIN + 12'(4 * c), 32'h0, 32'hFF, $sformatf("CHAIN[%0d] after reset", c));
  endtask

  // ---- Runs -----------------------------------------------------------------

  // A run of several cases resets the dfe_clk domain between them. The
  // caller sets the lanes' own traffic first.
  bit run_started = 1'b0;

  task automatic start_run(input int run_traffic);
    realtime released;
    if (run_started) begin
      @(posedge dfe_clk);
      #(dfe_period / 4.0);
      dfe_rst_n = 1'b0;
      dfe_reset_state();
    end
    run_started = 1'b1;
    traffic = run_traffic;
    case (run_traffic)
      TRAFFIC_REVB:   frame_cycles = FRAME_SAMPLES + FRAME_SAMPLES / 32;
      TRAFFIC_RANDOM: frame_cycles = FRAME_SAMPLES + FRAME_SAMPLES / 4;
      default:        frame_cycles = FRAME_SAMPLES;
    endcase
    load_data(run_traffic);
    for (int c = 0; c < CHAINS; c++) begin
      pattern_now[c]  = loop_pattern[c];
      pattern_next[c] = loop_pattern[c];
      noise_now[c]    = loop_noise[c];
      noise_next[c]   = loop_noise[c];
    end
    repeat (20) @(posedge dfe_clk);
    ahb_drive_point();
    ahb_hresetn = 1'b1;
    repeat (3) ahb_drive_point();
    @(posedge dfe_clk);
    #(dfe_period / 4.0);
    dfe_rst_n = 1'b1;
    released  = $realtime;
    poll_ready(released);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED | IRQ_REFUSED);
  endtask

  task automatic finish_run(input logic [31:0] lane_error);
    expect_register(REG_LANE_ERROR, lane_error, 32'hFFF, "LANE_ERROR at the end of the run");
    expect_register(REG_ENGINE, 32'h0, 32'h1, "ENGINE at the end of the run");
    if (record_next != record_count)
      fail($sformatf("%0d of %0d scenario records used", record_next, record_count));
    if (outputs_seen == 0) fail("no output was checked");
  endtask

  task automatic print_figures(input bit throughput);
    if (throughput && measure_edges > 0)
      $display("FIGURE samples_per_cycle %0.4f", real'(measure_samples) / real'(LANES * measure_edges));
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    if (updates_timed > 0) $display("update time from x[0]: %0d cycles at most, over %0d updates", update_worst, updates_timed);
    if (commands_timed > 0) $display("FIGURE update_cycles %0d", command_worst);
  endtask

  task automatic run_workload();
    start_run(TRAFFIC_FULL);
    write_delays(0);
    correlate_chain(0);
    sweep();
    command_steps(0);
    finish_run(32'h0);
    if (updates_timed != updates_done) fail($sformatf("%0d of %0d update times measured", updates_timed, updates_done));
    print_figures(1'b1);
  endtask

  task automatic run_revb();
    start_run(TRAFFIC_REVB);
    write_delays(-1);
    sweep();
    correlate_chain(0);
    command_steps(0);
    finish_run(32'h0);
    if (updates_timed != updates_done) fail($sformatf("%0d of %0d update times measured", updates_timed, updates_done));
    print_figures(1'b0);
  endtask

  task automatic run_phase();
    int          base;
    int          frame;
    longint      energy_before;
    longint      energy_after;
    logic [31:0] status;
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    take_record(RECORD_UPDATE, 6, base);
    wait_window(1, frame);
    arm(6, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, 6);
    check_window(1, frame);
    while (error_frames[6] <= frame) @(posedge dfe_clk);
    energy_before = error_frame[6][frame % FRAME_SLOTS];
    wait_event(IRQ_DONE, 4 * frame_cycles / 3, status);
    chain_result[6] = RESULT_UPDATED;
    finish_update(6, base, frame + 1);
    while (error_frames[6] <= frame + 4) @(posedge dfe_clk);
    energy_after = error_frame[6][(frame + 4) % FRAME_SLOTS];
    take_record(RECORD_ERROR, 6, base);
    $display("chain 6 error energy %0d before the update, %0d after", energy_before, energy_after);
    if (energy_before != {run_words[base + 3], run_words[base + 2]} || energy_after != {run_words[base + 5], run_words[base + 4]})
      fail($sformatf("error energy %0d and %0d, model gives %0d and %0d", energy_before, energy_after,
                     {run_words[base + 3], run_words[base + 2]}, {run_words[base + 5], run_words[base + 4]}));
    if (energy_after * 100 > energy_before) fail("update did not reduce the loop error by 20 dB");

    // Two chains of one lane in turn, with different signals and loops
    update_chain(9);
    update_chain(10);
    finish_run(32'h0);
  endtask

  // Correlations in the order of the records, with loop and pattern changes
  task automatic run_correlate();
    int base;
    int kind;
    int chain;
    start_run(TRAFFIC_REVB);
    while (record_next < record_count) begin
      base  = RECORD_BASE + record_next * RECORD_WORDS;
      kind  = int'(run_words[base][15:8]);
      chain = int'(run_words[base][7:0]);
      if (kind == RECORD_LOOP) begin
        take_record(RECORD_LOOP, chain, base);
        noise_next[chain] = alternate_noise[chain];
        loop_next[chain]  = 1'b1;
      end else if (kind == RECORD_PATTERN) begin
        take_record(RECORD_PATTERN, chain, base);
        wait_loops();
        set_pattern(chain, alternate_pattern[chain]);
      end else begin
        wait_loops();
        correlate_chain(chain);
      end
    end
    finish_run(32'h0);
  endtask

  // Both banks of every chain written with new taps, after two updates of one
  // chain that also write the solver's set 0
  task automatic run_banks();
    int chain;
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    chain = int'(run_words[RECORD_BASE][7:0]);
    update_chain(chain);
    update_chain(chain);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < CHAINS; c++) host_load(c, round == 1);
    finish_run(32'h0);
  endtask

  task automatic run_tone();
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    update_chain(2);
    update_chain(3);
    remember_store(3, 0);
    set_pattern(3, alternate_pattern[3]);
    update_chain(3);
    set_pattern(3, loop_pattern[3]);
    set_pattern(3, loop_pattern[3]);
    update_chain(8);
    finish_run(32'h0);
  endtask

  task automatic run_quiet();
    int base;
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    update_chain(13);
    remember_store(13, 0);
    set_pattern(13, alternate_pattern[13]);
    update_chain(13);
    set_noise(13, alternate_noise[13]);
    update_chain(13);
    set_pattern(13, loop_pattern[13]);
    set_pattern(13, loop_pattern[13]);

    // Open returns on chains 10 and 12 carry noise alone. The small centre
    // tap has exactly one negative part and must still abort the update.
    for (int i = 0; i < 2; i++) begin
      int c = (i == 0) ? 10 : 12;
      take_record(RECORD_LOOP, c, base);
      noise_next[c] = alternate_noise[c];
      loop_next[c]  = 1'b1;
      wait_loops();
      for (int s = 0; s < 2; s++) remember_store(c, s);
      update_chain(c);
    end

    // Lane 0 returns nothing: a correlation and an update time out, and the
    // next command finds the lane free. Each return comes back only after
    // the next command's write, so a lane still busy would refuse it.
    correlate_chain(0);
    correlate_held(3);
    correlate_chain(3);
    update_chain(1);
    update_held(1);
    update_chain(1);
    finish_run(32'h0);
  endtask

  // A rollback is refused while any command runs, and it never mixes sets.
  task automatic run_rollback();
    int          base;
    int          frame;
    int          refusals;
    longint      swap_din_edge;
    logic [31:0] status;
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    refuse(5, OP_ROLLBACK, "rollback after reset");
    update_chain(5);
    refuse(5, OP_ROLLBACK, "rollback with no previous set");
    set_pattern(5, alternate_pattern[5]);

    // Second update, with rollbacks from its capture to its swap
    take_record(RECORD_UPDATE, 5, base);
    wait_window(1, frame);
    arm(5, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, 5);
    check_window(1, frame);
    while (out_frame[5] != frame + 1) @(posedge dfe_clk);
    while (dfe_edge < first_edge[5][(frame + 1) % FRAME_SLOTS] + 2500) @(posedge dfe_clk);
    expect_register(REG_CHAIN + 12'(4 * 5), 32'h8, 32'h8, "CHAIN[5].busy during the update");
    expect_register(REG_ENGINE, 32'h1, 32'h1, "ENGINE.busy during the update");
    swap_din_edge = first_edge[5][(frame + 1) % FRAME_SLOTS] + 2 * frame_cycles - LATENCY - 1;
    refusals = 0;
    while (dfe_edge < swap_din_edge - 60) begin
      command(OP_ROLLBACK, 5);
      refusals++;
    end
    read_register(REG_IRQ_STATUS, status);
    if ((status & IRQ_REFUSED) == 0) fail("rollbacks during the update were not refused");
    if ((status & IRQ_DONE) != 0) fail("update reported done before its swap");
    write_register(REG_IRQ_STATUS, IRQ_REFUSED);

    // One more, timed to reach the engine at the swap: refused, or run after it
    while (dfe_edge < swap_din_edge - 20) @(posedge dfe_clk);
    command(OP_ROLLBACK, 5);
    check_swap(5, frame + 3, "updated");
    wait_dfe(300);
    read_register(REG_IRQ_STATUS, status);
    write_register(REG_IRQ_STATUS, status);
    if ((status & IRQ_DONE) == 0) fail("second update of chain 5 did not report done");
    for (int w = 0; w < 3; w++) set_words[5][0][w] = record_word(base, w);
    set_words[5][0][3] = '0;
    set_known[5][0]    = 1'b1;
    chain_valid[5][0]  = 1'b1;
    chain_active[5]    = 0;
    chain_result[5]    = RESULT_UPDATED;
    $display("%0d rollbacks refused during the update, one at the swap %s", refusals,
             (status & IRQ_REFUSED) != 0 ? "refused" : "accepted");
    if ((status & IRQ_REFUSED) == 0) begin
      arm(5, set_words[5][1][0], set_words[5][1][1]);
      wait_event(IRQ_DONE, 2 * frame_cycles, status);
      check_swap(5, frame + 4, "rolled-back");
      chain_active[5] = 1;
      chain_result[5] = RESULT_ROLLED_BACK;
    end
    check_chain(5);
    check_store(5, 0);

    // Rollbacks after the update, a second one while the first runs
    swap_back(5, OP_ROLLBACK);
    check_store(5, chain_active[5]);
    swap_back(5, OP_ROLLBACK);
    check_store(5, chain_active[5]);
    wait_window(1, frame);
    arm(5, set_words[5][1 - chain_active[5]][0], set_words[5][1 - chain_active[5]][1]);
    command(OP_ROLLBACK, 5);
    command(OP_ROLLBACK, 5);
    wait_dfe(100);
    read_register(REG_IRQ_STATUS, status);
    if ((status & IRQ_REFUSED) == 0) fail("second rollback while the first ran was not refused");
    write_register(REG_IRQ_STATUS, IRQ_REFUSED);
    wait_event(IRQ_DONE, 2 * frame_cycles, status);
    check_swap(5, frame + 1, "rolled-back");
    chain_active[5] = 1 - chain_active[5];
    chain_result[5] = RESULT_ROLLED_BACK;
    check_chain(5);
    check_store(5, chain_active[5]);
    finish_run(32'h0);
  endtask

  // ---- Lanes that lag, pause, run slow or stop ------------------------------

  localparam int          LAG_CYCLES       = 262;
  localparam real         PAUSE_NS         = 3000.0;
  localparam int          STOP_CHAIN       = 2;
  localparam int          WAIT_CHAIN       = 5;
  localparam int          STOP_SPACING     = 5000;
  localparam int          STOP_UPDATES     = 10;

  string part = "all";

  // Lane 1 starts 262 cycles after the others, so its frames lag, and lane 0
  // pauses for 3 us once chain 0's windows are in. Chain 0 then waits for
  // its swap while chain 4 must still swap at its own second boundary.
  task automatic case_pause();
    clear_lanes();
    lane_delay[1] = LAG_CYCLES;
    case_name = "lanes_pause";
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    sweep_lanes(0, $rtoi(PAUSE_NS / dfe_period + 0.5));
    if (swap_edge[4] >= swap_edge[0]) fail("chain 4 did not swap before chain 0, whose lane paused");
    finish_run(32'h0);
  endtask

  // Lane 0 carries one valid sample in three cycles, so each of its chains
  // waits two long frames for its swap.
  task automatic case_slow();
    int base;
    clear_lanes();
    case_name = "lanes_slow";
    start_run(TRAFFIC_FULL);
    write_delays(-1);
    while (record_next < record_count) begin
      int lane_index = int'(run_words[RECORD_BASE + record_next * RECORD_WORDS][7:0]);
      take_record(RECORD_TRAFFIC, lane_index, base);
      lane_period[lane_index] = int'(run_words[base + 1]);
      $display("lane %0d carries one valid sample in %0d cycles", lane_index, lane_period[lane_index]);
      sweep_lanes(0, 0);
    end
    finish_run(32'h0);
  endtask

  // Updates every STOP_SPACING cycles, each ended when its swap shows on dout
  task automatic spaced_updates(input int chains [STOP_UPDATES], input string what);
    int          base   [CHAINS];
    bit          active [CHAINS];
    int          left;
    longint      start;
    longint      begun;
    longint      ended;
    longint      limit;
    logic [31:0] seen = '0;
    foreach (active[c]) active[c] = 1'b0;
    start = dfe_edge;
    left  = 0;
    for (int i = 0; i <= STOP_UPDATES; i++) begin
      limit = (i < STOP_UPDATES) ? start + longint'(i) * STOP_SPACING : dfe_edge + 4 * frame_cycles;
      while (dfe_edge < limit && (i < STOP_UPDATES || left > 0)) begin
        @(posedge dfe_clk);
        foreach (active[c]) begin
          if (!active[c]) continue;
          if (!armed[c]) begin
            end_update(c, base[c], seen);
            $display("update of chain %0d %s: captured from frame %0d, new taps from frame %0d", c, what,
                     swap_frame[c] - 2, swap_frame[c]);
            active[c] = 1'b0;
            left--;
          end else if (out_frame[c] > capture_high[c] + 2) begin
            fail($sformatf("chain %0d: new taps not on dout by frame %0d", c, capture_high[c] + 2));
            active[c] = 1'b0;
            left--;
          end
        end
      end
      if (i == STOP_UPDATES) break;
      take_record(RECORD_UPDATE, chains[i], base[chains[i]]);
      arm(chains[i], record_word(base[chains[i]], 0), record_word(base[chains[i]], 1));
      ahb_drive_point();
      timed_command(OP_UPDATE, chains[i], begun, ended);
      command_edge[chains[i]] = ended;
      command_frames(chains[i] / SLOTS, begun, ended, capture_low[chains[i]], capture_high[chains[i]]);
      active[chains[i]] = 1'b1;
      left++;
    end
    if (left > 0) fail($sformatf("%0d updates %s not ended", left, what));
  endtask

  // Chain c is still held by a request that waits for its swap.
  task automatic check_held(input int c, input string what);
    logic [31:0] expected;
    expected = {24'h0, 4'(chain_result[c]), 1'b1, chain_valid[c][1], chain_valid[c][0], 1'(chain_active[c])};
    expect_register(REG_CHAIN + 12'(4 * c), expected, 32'hFF, $sformatf("CHAIN[%0d] %s", c, what));
  endtask

  task automatic refuse_held(input int c, input logic [2:0] op, input string why);
    logic [31:0] status;
    command(op, c);
    wait_dfe(60);
    read_register(REG_IRQ_STATUS, status);
    if (status[3:0] != IRQ_REFUSED[3:0]) fail($sformatf("%s: IRQ_STATUS %0h, expected refused alone", why, status));
    write_register(REG_IRQ_STATUS, status);
    irq_cleared = dfe_edge;
  endtask

  // A request of chain c whose lane stops once its taps are in the lane:
  // the engine falls idle, another lane's update ends, and the swap comes
  // with the lane's next boundary sample.
  task automatic stop_after_load(input int c, input int swap, input int other, input string what);
    int l = c / SLOTS;
    int base;
    wait_engine_idle(4 * frame_cycles, $sformatf("the %s of chain %0d", what, c));
    if (in_frame[l] != swap - 1 || !armed[c])
      fail($sformatf("chain %0d: lane %0d at sample %0d of frame %0d, past the boundary of frame %0d, before the %s was in the lane",
                     c, l, in_pos[l], in_frame[l], swap, what));
    lane_stopped[l] = 1'b1;
    wait_dfe(LATENCY + 8);
    check_held(c, $sformatf("while its %s waits for a stopped lane", what));
    take_record(RECORD_PATTERN, other, base);
    set_pattern(other, int'(run_words[base + 1]));
    update_chain(other);
    check_held(c, $sformatf("after chain %0d's update", other));
    lane_stopped[l] = 1'b0;
  endtask

  // Lane 0 stops with a load of chain 2 pending. Commands of other lanes go
  // on, while those that would write chain 2's taps are refused.
  task automatic case_stop();
    int          l = STOP_CHAIN / SLOTS;
    int          stop_frame;
    int          frame;
    int          base;
    int          set;
    longint      correlated;
    logic [63:0] value;
    logic [31:0] status;
    logic        error;
    clear_lanes();
    case_name = "lanes_stop";
    start_run(TRAFFIC_FULL);
    write_delays(-1);

    // Host set of chain 2, then its lane stops and the load waits
    host_set(STOP_CHAIN, 1'b0);
    check_chain(STOP_CHAIN);
    wait_window(l, stop_frame);
    lane_stopped[l] = 1'b1;
    wait_dfe(LATENCY + 8);
    arm(STOP_CHAIN, set_words[STOP_CHAIN][1][0], set_words[STOP_CHAIN][1][1]);
    command(OP_LOAD, STOP_CHAIN);
    wait_engine_idle(1000, "a load into a stopped lane");
    check_held(STOP_CHAIN, "while its load waits");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS while the load waits");
    refuse_held(STOP_CHAIN, OP_UPDATE, "update of the waiting chain");
    refuse_held(STOP_CHAIN, OP_ROLLBACK, "rollback of the waiting chain");
    refuse_held(STOP_CHAIN, OP_LOAD, "load of the waiting chain");
    refuse_held(0, OP_SWEEP, "sweep while a chain waits");
    check_held(STOP_CHAIN, "after refused commands");
    store_read(STOP_CHAIN, 1, 3, value);
    expect_error(store_address(STOP_CHAIN, 1, 3, 1), 1'b1, 3'd2, ~value[63:32], "store write to the waiting chain");
    check_store(STOP_CHAIN, 1);
    store_write(6, 1, 3, 64'h0123_4567_89AB_CDEF, error);
    if (error) fail("store write to another chain refused while chain 2 waits");
    store_read(6, 1, 3, value);
    if (value !== 64'h0123_4567_89AB_CDEF) fail($sformatf("store word of chain 6 reads %016h", value));

    // Correlation of the waiting chain
    correlated = dfe_edge;
    refuse_held(STOP_CHAIN, OP_CORRELATE, "correlation of the waiting chain");
    expect_register(REG_ENGINE, 32'h0, 32'h1, "ENGINE after a correlation of the waiting chain");
    check_held(STOP_CHAIN, "after a correlation of it");

    // Ten updates of the other lanes, one every STOP_SPACING cycles
    spaced_updates('{5, 9, 13, 6, 10, 14, 7, 11, 15, 4}, "beside the stopped lane");
    check_held(STOP_CHAIN, "after the other lanes' updates");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS before the stopped lane resumes");

    // The taps are written only after the correlation's time-out, because a
    // correlation taken by the engine would by then have cleared CHAIN.busy.
    while (dfe_edge < correlated + ENGINE_TIMEOUT + ENGINE_SLACK) @(posedge dfe_clk);
    store_read(STOP_CHAIN, 1, 0, value);
    write_register(store_address(STOP_CHAIN, 1, 0, 0), ~value[31:0]);
    expect_error(store_address(STOP_CHAIN, 1, 0, 1), 1'b1, 3'd2, ~value[63:32],
                 "store write to the waiting chain's taps");
    check_store(STOP_CHAIN, 1);
    $display("store write to chain %0d tried %0d cycles after its correlation", STOP_CHAIN,
             dfe_edge - correlated);

    // The lane resumes, and the load ends at its next boundary sample
    lane_stopped[l] = 1'b0;
    wait_event(IRQ_DONE, 2 * frame_cycles, status);
    check_swap(STOP_CHAIN, stop_frame + 1, "loaded");
    chain_active[STOP_CHAIN] = 1;
    chain_result[STOP_CHAIN] = RESULT_LOADED;
    check_chain(STOP_CHAIN);
    check_store(STOP_CHAIN, 1);

    // An update whose lane stops between the load of its taps and the swap.
    // Each second update runs on another pattern, so that its set differs.
    take_record(RECORD_PATTERN, WAIT_CHAIN, base);
    set_pattern(WAIT_CHAIN, int'(run_words[base + 1]));
    take_record(RECORD_UPDATE, WAIT_CHAIN, base);
    wait_window(WAIT_CHAIN / SLOTS, frame);
    arm(WAIT_CHAIN, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, WAIT_CHAIN);
    check_window(WAIT_CHAIN / SLOTS, frame);
    while (out_frame[WAIT_CHAIN] < frame + 1) @(posedge dfe_clk);
    stop_after_load(WAIT_CHAIN, frame + 3, 9, "update");
    wait_event(IRQ_DONE, 2 * frame_cycles, status);
    finish_update(WAIT_CHAIN, base, frame + 1);

    // A rollback in the same place
    set = 1 - chain_active[WAIT_CHAIN];
    arm(WAIT_CHAIN, set_words[WAIT_CHAIN][set][0], set_words[WAIT_CHAIN][set][1]);
    wait_window(WAIT_CHAIN / SLOTS, frame);
    command(OP_ROLLBACK, WAIT_CHAIN);
    check_window(WAIT_CHAIN / SLOTS, frame);
    stop_after_load(WAIT_CHAIN, frame + 1, 15, "rollback");
    wait_event(IRQ_DONE, 2 * frame_cycles, status);
    check_swap(WAIT_CHAIN, frame + 1, "rolled-back");
    chain_active[WAIT_CHAIN] = set;
    chain_result[WAIT_CHAIN] = RESULT_ROLLED_BACK;
    check_chain(WAIT_CHAIN);
    check_store(WAIT_CHAIN, set);
    finish_run(32'h0);
  endtask

  task automatic run_lanes();
    void'($value$plusargs("part=%s", part));
    watchdog_ns = 800000.0;
    if (part == "all" || part == "pause") case_pause();
    if (part == "all" || part == "slow") case_slow();
    if (part == "all" || part == "stop") case_stop();
  endtask

  // Slot errors, counter reload and host loads under random idle cycles
  task automatic run_slot();
    logic [63:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic        error;
    logic [31:0] status;
    int          set;
    int          frame;
    start_run(TRAFFIC_RANDOM);
    write_register(REG_IRQ_ENABLE, 32'hF);
    wait_dfe(3000);
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR before the slot events");

    // Lane 1 drops a slot, lane 2 repeats one
    skip_at[1]   = stream_count[1] + 1001;
    repeat_at[2] = stream_count[2] + 1403;
    wait_dfe(2000);
    if (slot_events[1] != 1 || slot_events[2] != 1 || slot_events[0] != 0 || slot_events[3] != 0)
      fail("bench slot events not as planned");
    wait_event(IRQ_LANE, 64, status);
    expect_register(REG_LANE_ERROR, 32'h48, 32'hFFF, "LANE_ERROR after the slot events");

    // Host loads land on the boundaries that the reload gives. Without the
    // reload the boundary of lane 1 would come one sample later and that of
    // lane 2 one sample earlier, which moves the swap of chains 4 and 11.
    word0 = {4'h0, 20'h3C_00A, 20'h0_3F8, 20'h3F_C01};
    word1 = {24'h0, 20'hFF_C02, 20'h0_0FE};
    word2 = 64'h0000_0000_0001_0000;
    for (int i = 0; i < 2; i++) begin
      int c = (i == 0) ? 4 : 11;
      store_write(c, 1, 0, word0 ^ 64'(i * 3), error);
      if (error) fail("store write to an inactive set refused");
      store_write(c, 1, 1, word1, error);
      store_write(c, 1, 2, word2, error);
      store_write(c, 1, 3, 64'h0, error);
      set_words[c][1] = '{word0 ^ 64'(i * 3), word1, word2, 64'h0};
      set_known[c][1] = 1'b1;
      chain_valid[c][1] = 1'b1;
      check_chain(c);
      swap_back(c, OP_LOAD);
    end

    // Clear, then a new event sets the error again
    command(OP_CLEAR, 0);
    wait_dfe(20);
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR after clear");
    write_register(REG_IRQ_STATUS, IRQ_LANE);
    wait_irq_low(16);

    // Lane 1 drops the slot-0 sample of the next boundary while a load of
    // chain 4 is pending. That frame has no boundary sample, so the swap
    // waits for the following one.
    set = 1 - chain_active[4];
    set_words[4][set] = '{word0 ^ 64'h5_0000_0000, word1 ^ 64'h3_0801, word2, 64'h0};
    for (int w = 0; w < 4; w++) store_write(4, set, w, set_words[4][set][w], error);
    set_known[4][set]   = 1'b1;
    chain_valid[4][set] = 1'b1;
    arm(4, set_words[4][set][0], set_words[4][set][1]);
    wait_window(1, frame);
    skip_at[1] = stream_count[1] + (FRAME_SAMPLES - lane_count[1]) % FRAME_SAMPLES;
    command(OP_LOAD, 4);
    check_window(1, frame);
    wait_event(IRQ_DONE | IRQ_LANE, 3 * frame_cycles, status);
    check_swap(4, frame + 1, "loaded");
    chain_active[4] = set;
    chain_result[4] = RESULT_LOADED;
    check_chain(4);
    if (slot_events[1] != 2) fail("bench slot event at the boundary not as planned");
    expect_register(REG_LANE_ERROR, 32'h8, 32'hFFF, "LANE_ERROR after a second slot event");
    command(OP_CLEAR, 0);
    wait_dfe(FRAME_SAMPLES);
    finish_run(32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] value;
    logic [63:0] word0;
    logic        error;
    int          base;
    int          frame;
    int          waits;
    logic [11:0] unlisted [7] = '{12'h008, 12'h00C, 12'h024, 12'h03C, 12'h100, 12'h3FC, 12'hFFC};
    start_run(TRAFFIC_FULL);

    // Map and reset values
    expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    expect_register(REG_ENGINE, 32'h0, 32'hFFFF_FFFF, "ENGINE");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFFF_FFFF, "LANE_ERROR");
    for (int c = 0; c < CHAINS; c++)
      expect_register(REG_CHAIN + 12'(4 * c), 32'h0, 32'hFFFF_FFFF, $sformatf("CHAIN[%0d]", c));
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unlisted %03h", unlisted[i]));
    end
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE");
    for (int c = 0; c < CHAINS; c++) write_register(REG_DELAY + 12'(4 * c), 32'hFFFF_FFE0 | 32'(c * 7 % 32));
    for (int c = 0; c < CHAINS; c++)
      expect_register(REG_DELAY + 12'(4 * c), 32'(c * 7 % 32), 32'hFFFF_FFFF, $sformatf("DELAY[%0d]", c));

    // Back-to-back transfers
    ahb_drive_point();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_ID;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_drive_point();
    ahb_haddr  = REG_STATUS;
    @(negedge hclk);
    if (ahb_hrdata !== ID_VALUE) fail("pipelined ID read");
    ahb_drive_point();
    ahb_haddr  = REG_DELAY + 12'h4;
    @(negedge hclk);
    if (ahb_hrdata !== 32'h1) fail("pipelined STATUS read");
    ahb_drive_point();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    if (ahb_hrdata[4:0] !== 5'd7 || ahb_hresp !== 1'b0) fail("pipelined DELAY read");
    ahb_drive_point();

    // Sizes other than a word end with ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(REG_IRQ_ENABLE, 1'b1, 3'(size), 32'h0, $sformatf("write of IRQ_ENABLE with hsize %0d", size));
      expect_error(REG_ID, 1'b0, 3'(size), 32'h0, $sformatf("read of ID with hsize %0d", size));
    end
    expect_error(REG_DELAY, 1'b1, 3'd0, 32'h0, "byte write of DELAY[0]");
    expect_error(REG_TAP_STORE, 1'b1, 3'd1, 32'h0, "halfword write of the tap store");
    expect_register(REG_IRQ_ENABLE, 32'hF, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");
    expect_register(REG_DELAY, 32'h0, 32'hFFFF_FFFF, "DELAY[0] after refused writes");

    // Interrupt: refused rollback, enable, W1C
    write_register(REG_IRQ_ENABLE, 32'h0);
    command(OP_ROLLBACK, 3);
    wait_dfe(100);
    expect_register(REG_IRQ_STATUS, IRQ_REFUSED, 32'hF, "IRQ_STATUS after a refused rollback");
    if (ahb_irq !== 1'b0) fail("ahb_irq high with IRQ_ENABLE clear");
    chain_result[3] = RESULT_REFUSED;
    check_chain(3);
    write_register(REG_IRQ_ENABLE, IRQ_REFUSED);
    wait_irq(16, error);
    if (!error) fail("ahb_irq did not rise with IRQ_ENABLE set");
    write_register(REG_IRQ_STATUS, 32'hB);
    wait_dfe(40);
    if (ahb_irq !== 1'b1) fail("ahb_irq fell after a write of zero to its bit");
    write_register(REG_IRQ_STATUS, IRQ_REFUSED);
    wait_irq_low(16);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after W1C");
    write_register(REG_IRQ_ENABLE, 32'hF);

    // Ignored opcodes
    command(3'd0, 3);
    command(3'd7, 3);
    wait_dfe(100);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after opcodes 0 and 7");
    check_chain(3);

    // Host set: write, read back, load
    refuse(3, OP_LOAD, "load with no valid set");
    word0 = {4'h0, 20'h00_C05, 20'h3D_0F9, 20'hFF_401};
    set_words[3][1] = '{word0, 64'h0000_0000_0BFF_C004, 64'h0000_0000_0003_0004, 64'h0};
    for (int w = 0; w < 4; w++) begin
      store_write(3, 1, w, set_words[3][1][w], error);
      if (error) fail($sformatf("store write of word %0d to the inactive set refused", w));
      if (w == 2) begin
        chain_valid[3][1] = 1'b1;
        check_chain(3);
      end
    end
    set_known[3][1] = 1'b1;
    check_store(3, 1);
    store_write(3, 1, 0, word0, error);
    chain_valid[3][1] = 1'b0;
    check_chain(3);
    refuse(3, OP_LOAD, "load after word 0 was rewritten");
    store_write(3, 1, 2, set_words[3][1][2], error);
    chain_valid[3][1] = 1'b1;
    chain_result[3]   = RESULT_REFUSED;
    check_chain(3);
    swap_back(3, OP_LOAD);
    check_store(3, 1);

    // A write of the active set ends with ERROR. The low half only fills the
    // staging register, so either response is taken for it.
    ahb_access(store_address(3, 1, 0, 0), 1'b1, 3'd2, 32'h1234_5678, data, error);
    if (error) $display("low-half write to the active set ended with ERROR");
    else $display("low-half write to the active set ended with OKAY");
    expect_error(store_address(3, 1, 0, 1), 1'b1, 3'd2, 32'h0876_5432, "high-half write to the active set");
    check_store(3, 1);
    check_chain(3);
    refuse(3, OP_ROLLBACK, "rollback to a set never written");

    // A command and a store write while the engine is busy. Word 3 of the
    // set that the update will write is filled first, since it must come
    // back zero.
    write_delays(-1);
    store_write(7, 1, 3, 64'hFFFF_FFFF_FFFF_FFFF, error);
    if (error) fail("store write of word 3 of an inactive set refused");
    check_chain(7);
    take_record(RECORD_UPDATE, 7, base);
    wait_window(1, frame);
    arm(7, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, 7);
    check_window(1, frame);
    wait_dfe(500);
    expect_register(REG_ENGINE, 32'h1, 32'h1, "ENGINE.busy during an update");
    expect_register(REG_CHAIN + 12'(4 * 7), 32'h8, 32'h8, "CHAIN[7].busy during its update");
    store_read(3, 0, 1, value);
    expect_error(store_address(3, 0, 1, 1), 1'b1, 3'd2, ~value[63:32], "store write while the engine is busy");
    command(OP_UPDATE, 2);
    read_register(REG_IRQ_STATUS, status);
    wait_dfe(100);
    read_register(REG_IRQ_STATUS, status);
    if (status[3:0] != IRQ_REFUSED[3:0]) fail($sformatf("IRQ_STATUS %0h after a command while busy, expected refused alone", status));
    write_register(REG_IRQ_STATUS, IRQ_REFUSED);
    wait_irq_low(16);
    expect_register(store_address(3, 0, 1, 1), value[63:32], 32'hFFFF_FFFF, "store word after the refused write");
    expect_register(REG_CHAIN + 12'(4 * 2), 32'h0, 32'hFF, "CHAIN[2] after its refused update");
    wait_event(IRQ_DONE, 4 * frame_cycles / 3, status);
    finish_update(7, base, frame + 1);

    // Lane error bit and clear
    repeat_at[2] = stream_count[2] + 500;
    wait_event(IRQ_LANE, 1000, status);
    expect_register(REG_LANE_ERROR, 32'h40, 32'hFFF, "LANE_ERROR after a repeated slot");
    command(OP_CLEAR, 0);
    expect_register(REG_LANE_ERROR, 32'h0, 32'hFFF, "LANE_ERROR after clear");
    expect_register(REG_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clear");
    wait_dfe(FRAME_SAMPLES);
    finish_run(32'h0);
  endtask

  // Resets alone, together, in mid-traffic and in each cycle of a transfer
  logic [31:0] reset_random = 32'h0BAD_5EED;
  bit          dfe_released = 1'b0;

  task automatic hclk_reset_during_write(input int k, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic        error;
    int          waits;
    fork
      begin
        ahb_drive_point();
        ahb_cycle(address, 1'b1, 3'd2, value, data, error, waits);
      end
      begin
        ahb_drive_point();
        repeat (k) ahb_drive_point();
        ahb_hresetn = 1'b0;
        repeat (2) ahb_drive_point();
        ahb_hresetn = 1'b1;
      end
    join
  endtask

  task automatic first_read_after_hclk_reset();
    logic [31:0] data;
    logic        error;
    int          waits;
    ahb_cycle(REG_ID, 1'b0, 3'd2, 32'h0, data, error, waits);
    if (error !== 1'b0 || data !== ID_VALUE || waits != 0)
      fail($sformatf("first transfer after ahb_hresetn: %08h, error %0b, %0d waits", data, error, waits));
  endtask

  task automatic run_resets();
    int          base;
    int          frame;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] value;
    logic        error;
    int          waits;
    realtime     fall_time;
    realtime     released;
    start_run(TRAFFIC_FULL);
    dfe_reset_cycles = 16;
    while (real'(dfe_reset_cycles) * dfe_period < 4.0 * HCLK_PERIOD) dfe_reset_cycles++;
    write_delays(-1);

    // hclk reset in each cycle of a crossing write, while chain 1 updates
    take_record(RECORD_UPDATE, 1, base);
    wait_window(0, frame);
    arm(1, record_word(base, 0), record_word(base, 1));
    command(OP_UPDATE, 1);
    check_window(0, frame);
    for (int k = 0; k <= 10; k++) begin
      read_register(REG_DELAY + 12'(4 * 9), old_value);
      hclk_reset_during_write(k, REG_DELAY + 12'(4 * 9), ~old_value);
      first_read_after_hclk_reset();
      read_register(REG_DELAY + 12'(4 * 9), data);
      if (data[4:0] !== old_value[4:0] && data[4:0] !== ~old_value[4:0])
        fail($sformatf("DELAY[9] reads %0h after a reset in cycle %0d of its write", data, k));
    end

    // A transfer behind dfe_clk in the first cycle after the release is
    // carried out on its own, whatever the reset did to the one before it.
    // The clocks drift against each other, so the passes meet the crossing
    // at different phases.
    write_register(REG_DELAY + 12'(4 * 3), 32'h15);
    for (int k = 0; k < 66; k++) begin
      hclk_reset_during_write(k % 11, REG_DELAY + 12'(4 * 9), 32'(k % 16));
      if (k % 2 == 0) begin
        ahb_cycle(REG_DELAY + 12'(4 * 3), 1'b0, 3'd2, 32'h0, data, error, waits);
        if (error !== 1'b0 || data[4:0] !== 5'h15)
          fail($sformatf("DELAY[3] read in the first cycle after ahb_hresetn gives %0h, error %0b (pass %0d)", data, error, k));
      end else begin
        ahb_cycle(REG_DELAY + 12'(4 * 9), 1'b1, 3'd2, 32'(k % 16 + 16), data, error, waits);
        if (error !== 1'b0) fail($sformatf("first write after ahb_hresetn ended with ERROR (pass %0d)", k));
        read_register(REG_DELAY + 12'(4 * 9), data);
        if (data[4:0] !== 5'(k % 16 + 16))
          fail($sformatf("DELAY[9] reads %0h after a write in the first cycle after ahb_hresetn (pass %0d)", data, k));
      end
    end

    write_register(REG_DELAY + 12'(4 * 9), 32'(delay_setting[9]));
    wait_event(IRQ_DONE, 4 * frame_cycles / 3, data);
    finish_update(1, base, frame + 1);

    // hclk reset in each cycle of a 64-bit store write
    for (int k = 0; k <= 10; k++) begin
      store_read(12, 1, 3, old_word);
      new_word = ~old_word ^ 64'(k);
      ahb_access(store_address(12, 1, 3, 0), 1'b1, 3'd2, new_word[31:0], data, error);
      hclk_reset_during_write(k, store_address(12, 1, 3, 1), new_word[63:32]);
      first_read_after_hclk_reset();
      store_read(12, 1, 3, value);
      if (value !== old_word && value !== new_word)
        fail($sformatf("store word reads %016h after a reset in cycle %0d, neither %016h nor %016h",
                       value, k, old_word, new_word));
    end

    // dfe reset alone in mid-traffic, during an update
    wait_window(0, frame);
    command(OP_UPDATE, 0);
    wait_dfe(1000);
    fork
      dfe_reset(64);
      begin
        wait_dfe(4);
        expect_error(REG_DELAY, 1'b0, 3'd2, 32'h0, "read of DELAY[0] during the dfe_clk reset");
        expect_register(REG_STATUS, 32'h0, 32'h1, "STATUS during the dfe_clk reset");
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the dfe_clk reset");
        expect_error(REG_COMMAND, 1'b1, 3'd2, 32'h0000_0401, "command during the dfe_clk reset");
      end
    join
    released = $realtime;
    dfe_reset_state();
    poll_ready(released);
    expect_register(REG_CHAIN, 32'h0, 32'hFF, "first access after the dfe_clk reset");
    check_reset_state();
    write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED | IRQ_REFUSED);
    wait_dfe(3 * FRAME_SAMPLES);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after a dropped update");
    expect_register(REG_CHAIN, 32'h0, 32'hFF, "CHAIN[0] after a dropped update");

    // dfe reset in each cycle of a crossing write
    for (int k = 0; k < 32; k++) begin
      fork
        begin
          ahb_drive_point();
          ahb_cycle(REG_DELAY + 12'h8, 1'b1, 3'd2, 32'h15, data, error, waits);
        end
        begin
          ahb_drive_point();
          @(posedge hclk);
          repeat (k) @(posedge dfe_clk);
          #(dfe_period / 4.0);
          fall_time = $realtime;
          dfe_rst_n = 1'b0;
          repeat (dfe_reset_cycles) @(posedge dfe_clk);
          #(dfe_period / 4.0);
          dfe_rst_n = 1'b1;
          released = $realtime;
        end
      join
      if (ahb_end_time < fall_time && error !== 1'b0)
        fail($sformatf("write ended with ERROR before the dfe_clk reset (cycle %0d)", k));
      // An acknowledge sent before the reset still crosses a two-stage
      // synchronizer and one more edge, so OKAY is taken up to four hclk
      // cycles into the reset.
      if (ahb_end_time > fall_time + 4 * HCLK_PERIOD && error !== 1'b1)
        fail($sformatf("write ended with OKAY %0.3f ns into the dfe_clk reset (cycle %0d)", ahb_end_time - fall_time, k));
      dfe_reset_state();
      poll_ready(released);
      write_register(REG_DELAY + 12'h8, 32'h0A);
      expect_register(REG_DELAY + 12'h8, 32'h0A, 32'h1F, "DELAY[2] in the first access after the reset");
    end
    check_reset_state();

    // Both resets together, from random states, across a crossing write
    for (int k = 0; k <= 10; k++) begin
      int chain;
      reset_random = xorshift(reset_random);
      chain = int'(reset_random[3:0]);
      write_delays(-1);
      write_register(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED | IRQ_REFUSED);
      case (reset_random[5:4])
        2'd0: command(OP_UPDATE, chain);
        2'd1: command(OP_CORRELATE, chain);
        2'd2: command(OP_SWEEP, 0);
        default: begin
          store_write(chain, 1, 0, 64'h0, error);
          store_write(chain, 1, 2, 64'h0, error);
        end
      endcase
      wait_dfe(int'(reset_random[17:6] % 3000));
      dfe_released = 1'b0;
      fork
        begin
          ahb_drive_point();
          ahb_cycle(REG_DELAY + 12'(4 * chain), 1'b1, 3'd2, 32'h1F, data, error, waits);
        end
        begin
          ahb_drive_point();
          repeat (k) ahb_drive_point();
          ahb_hresetn = 1'b0;
          if (k % 2 == 0) begin
            while (!dfe_released) ahb_drive_point();
            ahb_hresetn = 1'b1;
            first_read_after_hclk_reset();
          end else begin
            repeat (2) ahb_drive_point();
            ahb_hresetn = 1'b1;
            first_read_after_hclk_reset();
            expect_error(REG_DELAY, 1'b0, 3'd2, 32'h0, "read behind dfe_clk before dfe_ready");
          end
        end
        begin
          wait (ahb_hresetn === 1'b0);
          @(posedge dfe_clk);
          #(dfe_period / 4.0);
          dfe_rst_n = 1'b0;
          repeat (dfe_reset_cycles) @(posedge dfe_clk);
          #(dfe_period / 4.0);
          dfe_rst_n    = 1'b1;
          released     = $realtime;
          dfe_released = 1'b1;
        end
      join
      dfe_reset_state();
      poll_ready(released);
      refuse(chain, OP_ROLLBACK, "rollback in the first access after both resets");
      for (int c = 0; c < CHAINS; c++) begin
        chain_result[c] = (c == chain) ? RESULT_REFUSED : RESULT_NONE;
        check_chain(c);
      end
      expect_register(REG_ENGINE, 32'h0, 32'h1, "ENGINE after both resets");
      forget_chains();
    end
    wait_dfe(FRAME_SAMPLES);
    finish_run(32'h0);
  endtask

  // ---- Main -----------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test));
    case_name = test;
    $display("run %s", test);
    case (test)
      "workload":  run_workload();
      "revb":      run_revb();
      "slot":      run_slot();
      "phase":     run_phase();
      "tone":      run_tone();
      "rollback":  run_rollback();
      "resets":    run_resets();
      "quiet":     run_quiet();
      "registers": run_registers();
      "correlate": run_correlate();
      "banks":     run_banks();
      "lanes":     run_lanes();
      default:     fail($sformatf("unknown run %s", test));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
