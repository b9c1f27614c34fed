// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PERIOD_NS = 10;
  localparam int TAIL      = 256;     // pattern bits checked at each scan_out
  localparam int MAX_BITS  = 16384;

`ifdef SCAN_TOP
  localparam int    CHAINS = 9;
  localparam string LEVEL  = "txeq_top";
`else
  localparam int    CHAINS = 8;
  localparam string LEVEL  = "txeq_lane";
`endif

  // ---- Clocks ----
  // Both clocks shift at the same edges, one domain to a chain.
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ---- Design ----
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  txeq_top dut (
    .dfe_clk       (clk),
    .dfe_rst_n     (1'b1),
    .hclk          (clk),
    .din_valid     ('0),
    .din_slot      ('0),
    .din_data      ('0),
    .dout_valid    (),
    .dout_slot     (),
    .dout_data     (),
    .obs_valid     ('0),
    .obs_slot      ('0),
    .obs_data      ('0),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  txeq_lane dut (
    .dfe_clk           (clk),
    .dfe_rst_n         (1'b1),
    .din_valid         (1'b0),
    .din_slot          ('0),
    .din_data          ('0),
    .dout_valid        (),
    .dout_slot         (),
    .dout_data         (),
    .obs_valid         (1'b0),
    .obs_slot          ('0),
    .obs_data          ('0),
    .cap_rd_en         (1'b0),
    .cap_rd_addr       ('0),
    .cap_rd_data       (),
    .coef_we           (1'b0),
    .coef_addr         ('0),
    .coef_data         ('0),
    .coef_swap         ('0),
    .cmd_valid         (1'b0),
    .cmd_op            ('0),
    .cmd_slot          ('0),
    .cmd_delay         ('0),
    .sts_cap_busy      (),
    .sts_cap_tx_count  (),
    .sts_cap_obs_count (),
    .sts_cor_busy      (),
    .sts_cor_done      (),
    .sts_cor_lag       (),
    .sts_cor_peak      (),
    .sts_bank          (),
    .sts_swap_pending  (),
    .sts_err           (),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  // ---- Chain table ----
  // One line a chain from the trace of the netlist:
  // "chain K length L inversions N".
  int length     [CHAINS];
  int inversions [CHAINS];
  int found      [CHAINS];

  task automatic read_chains(output int ok);
    string path;
    int    handle;
    int    k;
    int    chain_length;
    int    chain_inversions;
    ok = 1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains= file given");
      ok = 0;
      return;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      ok = 0;
      return;
    end
    for (int i = 0; i < CHAINS; i++) found[i] = 0;
    while ($fscanf(handle, "chain %d length %d inversions %d\n", k, chain_length, chain_inversions) == 3) begin
      if (k >= 0 && k < CHAINS) begin
        length[k]     = chain_length;
        inversions[k] = chain_inversions;
        found[k]      = 1;
      end
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (!found[i] || length[i] < 1 || length[i] + TAIL > MAX_BITS) begin
        $display("chain %0d: no usable length in %s", i, path);
        ok = 0;
      end
    end
  endtask

  // ---- Shift ----
  // scan_in changes at the falling edge. After c + 1 rising edges, bit
  // c + 1 - L of the pattern stands at scan_out, inverted once for every
  // inversion on the way.
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int wrong   [CHAINS];
  int first   [CHAINS];
  int ok;
  int cycles;
  int failed;

  initial begin
    scan_in = '0;
    read_chains(ok);
    if (!ok) begin
      $display("SCAN FAIL %s: chain table unreadable", LEVEL);
      $finish;
    end

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      for (int i = 0; i < MAX_BITS; i++) pattern[k][i] = 1'($urandom);
      checked[k] = 0;
      wrong[k]   = 0;
      first[k]   = -1;
      if (length[k] + TAIL > cycles) cycles = length[k] + TAIL;
    end

    @(negedge clk);
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][c];
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (c + 1 >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[k][c + 1 - length[k]] ^ inversions[k][0])) begin
            wrong[k]++;
            if (first[k] < 0) first[k] = c + 1 - length[k];
          end
        end
      end
    end

    // ---- Verdict ----
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (wrong[k] == 0)
        $display("chain %0d: length %0d, inversions %0d, %0d bits checked, none wrong",
                 k, length[k], inversions[k], checked[k]);
      else
        $display("chain %0d: length %0d, inversions %0d, %0d bits checked, %0d wrong from bit %0d",
                 k, length[k], inversions[k], checked[k], wrong[k], first[k]);
      if (wrong[k] != 0 || checked[k] < TAIL) failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %s: %0d chains, %0d shift cycles", LEVEL, CHAINS, cycles);
    else
      $display("SCAN FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    $finish;
  end

endmodule
