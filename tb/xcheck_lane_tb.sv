// ============================================================================
// xcheck_lane_tb.sv : four-state reset check of the lane
// ============================================================================

`timescale 1ps/1ps

module xcheck_lane_tb;

  localparam int DFE_PS       = 1016;
  localparam int RESET_CYCLES = 16;     // TXEQ interface, section 2.1
  localparam int RUN_CYCLES   = 8000;
  localparam int DRIVE_PS     = 100;
  localparam int MAX_KINDS    = 64;

  // ---- Clock ----
  logic dfe_clk = 1'b0;

  always #(DFE_PS / 2) dfe_clk = ~dfe_clk;

  // ---- Design ----
  logic        dfe_rst_n;
  logic        din_valid;
  logic [1:0]  din_slot;
  logic [27:0] din_data;
  logic        dout_valid;
  logic [1:0]  dout_slot;
  logic [27:0] dout_data;
  logic        obs_valid;
  logic [1:0]  obs_slot;
  logic [27:0] obs_data;
  logic        cap_rd_en;
  logic [9:0]  cap_rd_addr;
  logic [27:0] cap_rd_data;
  logic        coef_we;
  logic [4:0]  coef_addr;
  logic [19:0] coef_data;
  logic [3:0]  coef_swap;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [1:0]  cmd_slot;
  logic [4:0]  cmd_delay;
  logic        sts_cap_busy;
  logic [9:0]  sts_cap_tx_count;
  logic [9:0]  sts_cap_obs_count;
  logic        sts_cor_busy;
  logic        sts_cor_done;
  logic [4:0]  sts_cor_lag;
  logic [12:0] sts_cor_peak;
  logic [3:0]  sts_bank;
  logic [3:0]  sts_swap_pending;
  logic [2:0]  sts_err;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  txeq_lane dut (
    .dfe_clk           (dfe_clk),
    .dfe_rst_n         (dfe_rst_n),
    .din_valid         (din_valid),
    .din_slot          (din_slot),
    .din_data          (din_data),
    .dout_valid        (dout_valid),
    .dout_slot         (dout_slot),
    .dout_data         (dout_data),
    .obs_valid         (obs_valid),
    .obs_slot          (obs_slot),
    .obs_data          (obs_data),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_addr       (cap_rd_addr),
    .cap_rd_data       (cap_rd_data),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .coef_swap         (coef_swap),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_delay         (cmd_delay),
    .sts_cap_busy      (sts_cap_busy),
    .sts_cap_tx_count  (sts_cap_tx_count),
    .sts_cap_obs_count (sts_cap_obs_count),
    .sts_cor_busy      (sts_cor_busy),
    .sts_cor_done      (sts_cor_done),
    .sts_cor_lag       (sts_cor_lag),
    .sts_cor_peak      (sts_cor_peak),
    .sts_bank          (sts_bank),
    .sts_swap_pending  (sts_swap_pending),
    .sts_err           (sts_err),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ---- Cycle count ----
  // Cycle 0 is the first rising edge with the reset released.
  int cycle       = -RESET_CYCLES;
  int edges_reset = 0;
  bit released    = 0;

  always @(posedge dfe_clk) begin
    cycle++;
    if (!released) edges_reset++;
  end

  // ---- Fault log ----
  // Each kind of fault is printed when first seen, and counted.
  int    faults = 0;
  int    kinds  = 0;
  string kind_message [MAX_KINDS];
  int    kind_count   [MAX_KINDS];

  task automatic fault(input string message);
    int kind;
    kind = kinds;
    for (int i = 0; i < kinds; i++) begin
      if (kind_message[i] == message) kind = i;
    end
    if (kind == kinds && kinds < MAX_KINDS) begin
      kind_message[kind] = message;
      kind_count[kind]   = 0;
      kinds++;
      $display("cycle %0d: %s", cycle, message);
    end
    if (kind < MAX_KINDS) kind_count[kind]++;
    faults++;
  endtask

  task automatic unknown(input logic bad, input string name);
    if (bad) fault({name, " is unknown"});
  endtask

  // ---- Checks ----
  // Outputs are sampled at the falling edge, half a cycle after they change.
  logic [1:0] read_q;
  int         valid_outputs = 0;
  int         captures      = 0;
  int         correlations  = 0;
  logic       cap_busy_q;

  always @(posedge dfe_clk) begin
    read_q     <= {read_q[0], cap_rd_en === 1'b1};
    cap_busy_q <= sts_cap_busy;
  end

  always @(negedge dfe_clk) begin
    if (!released && edges_reset >= 2) begin
      if (dout_valid !== 1'b0) fault("dout_valid not low in reset");
      if (dout_slot !== '0 || dout_data !== '0) fault("dout_data or dout_slot not zero in reset");
    end

    if (released) begin
      unknown($isunknown(dout_valid),        "dout_valid");
      unknown($isunknown(sts_cap_busy),      "sts_cap_busy");
      unknown($isunknown(sts_cap_tx_count),  "sts_cap_tx_count");
      unknown($isunknown(sts_cap_obs_count), "sts_cap_obs_count");
      unknown($isunknown(sts_cor_busy),      "sts_cor_busy");
      unknown($isunknown(sts_cor_done),      "sts_cor_done");
      unknown($isunknown(sts_cor_lag),       "sts_cor_lag");
      unknown($isunknown(sts_cor_peak),      "sts_cor_peak");
      unknown($isunknown(sts_bank),          "sts_bank");
      unknown($isunknown(sts_swap_pending),  "sts_swap_pending");
      unknown($isunknown(sts_err),           "sts_err");
      unknown($isunknown(scan_out),          "scan_out");

      if (dout_valid === 1'b0 && (dout_slot !== '0 || dout_data !== '0))
        fault("dout_data or dout_slot not zero with dout_valid low");
      if (dout_valid === 1'b1 && $isunknown({dout_slot, dout_data}))
        fault("dout_data or dout_slot unknown with dout_valid high");
      if (read_q[1] == 1'b0 && cap_rd_data !== '0)
        fault("cap_rd_data not zero in a cycle that returns no sample");

      if (dout_valid === 1'b1) valid_outputs++;
      if (cap_busy_q === 1'b1 && sts_cap_busy === 1'b0 && sts_cap_tx_count == 10'd512
          && sts_cap_obs_count == 10'd512) captures++;
      if (sts_cor_done === 1'b1) correlations++;
    end
  end

  // ---- Stimulus ----
  // Every data input is X while its strobe is low, so that any X reaching a
  // control output from idle data shows.
  int din_count = 0;
  int obs_count = 0;

  task automatic idle_inputs;
    din_valid   = 1'b0;
    din_slot    = 'x;
    din_data    = 'x;
    obs_valid   = 1'b0;
    obs_slot    = 'x;
    obs_data    = 'x;
    cap_rd_en   = 1'b0;
    cap_rd_addr = 'x;
    coef_we     = 1'b0;
    coef_addr   = 'x;
    coef_data   = 'x;
    coef_swap   = '0;
    cmd_valid   = 1'b0;
    cmd_op      = 'x;
    cmd_slot    = 'x;
    cmd_delay   = 'x;
    scan_en     = 1'b0;
    scan_in     = 'x;
  endtask

  task automatic command(input logic [1:0] op, input logic [1:0] slot, input logic [4:0] delay);
    cmd_valid = 1'b1;
    cmd_op    = op;
    cmd_slot  = slot;
    cmd_delay = delay;
  endtask

  initial begin
    dfe_rst_n = 1'b0;
    idle_inputs();

    // Reset at its minimum length
    repeat (RESET_CYCLES) @(posedge dfe_clk);
    #DRIVE_PS;
    dfe_rst_n = 1'b1;
    released  = 1;

    // Traffic, commands and reads
    while (cycle < RUN_CYCLES) begin
      @(posedge dfe_clk);
      #DRIVE_PS;
      idle_inputs();

      if (cycle >= 32 && $urandom_range(15) != 0) begin
        din_valid = 1'b1;
        din_slot  = din_count[1:0];
        din_data  = $urandom;
        din_count++;
      end
      if (cycle >= 40 && $urandom_range(15) != 0) begin
        obs_valid = 1'b1;
        obs_slot  = obs_count[1:0];
        obs_data  = $urandom;
        obs_count++;
      end
      if (cycle >= 48 && cycle % 4 == 0) begin
        cap_rd_en   = 1'b1;
        cap_rd_addr = $urandom;
      end

      case (cycle)
        50, 51, 52, 53, 54: begin
          coef_we   = 1'b1;
          coef_addr = {2'd1, 3'(cycle - 50)};
          coef_data = $urandom;
        end
        55: begin
          coef_we   = 1'b1;
          coef_addr = {2'd1, 3'd7};
          coef_data = $urandom;
        end
        56:   coef_swap = 4'b0010;
        60:   command(2'd0, 2'd2, 5'd3);
        64:   command(2'd1, 2'd1, 5'd0);
        70:   command(2'd0, 2'd3, 5'd1);
        90:   command(2'd2, 2'd0, 5'd0);
        200:  command(2'd3, 2'd0, 5'd0);
        210:  command(2'd0, 2'd2, 5'd3);
        214:  command(2'd1, 2'd1, 5'd0);
        default: ;
      endcase

      // One sample out of rotation sets the slot error
      if (cycle == 7500 && din_valid) begin
        din_slot = din_slot + 2'd1;
        din_count++;
      end
    end

    // ---- Verdict ----
    // A run that never reached the datapath would pass vacuously.
    if (valid_outputs == 0) fault("no sample reached dout");
    if (captures == 0)      fault("no capture completed");
    if (correlations == 0)  fault("no correlation completed");
    $display("samples out %0d, captures %0d, correlations %0d", valid_outputs, captures, correlations);
    for (int i = 0; i < kinds; i++) begin
      $display("%6d cycles: %s", kind_count[i], kind_message[i]);
    end
    if (faults == 0)
      $display("XCHECK PASS txeq_lane: %0d cycles after reset, no unknown output", RUN_CYCLES);
    else
      $display("XCHECK FAIL txeq_lane: %0d faults", faults);
    $finish;
  end

endmodule
