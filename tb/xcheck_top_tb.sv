// ============================================================================
// xcheck_top_tb.sv : four-state reset check of the top level
// ============================================================================

`timescale 1ps/1ps

module xcheck_top_tb;

  localparam int DFE_PS           = 1016;
  localparam int HCLK_PS          = 4000;
  localparam int HCLK_OFFSET_PS   = 700;
  localparam int DFE_RESET_DFE    = 16;     // TXEQ interface, section 2.1
  localparam int DFE_RESET_HCLK   = 4;
  localparam int AHB_RESET_HCLK   = 2;      // TXEQ interface, section 2.2
  localparam int TAIL_DFE_CYCLES  = 200;
  localparam int WATCHDOG_CYCLES  = 30000;
  localparam int DRIVE_PS         = 100;
  localparam int MAX_KINDS        = 64;

  // ---- Clocks ----
  logic dfe_clk = 1'b0;
  logic hclk    = 1'b0;

  always #(DFE_PS / 2) dfe_clk = ~dfe_clk;

  initial begin
    #HCLK_OFFSET_PS;
    forever #(HCLK_PS / 2) hclk = ~hclk;
  end

  // ---- Design ----
  logic         dfe_rst_n;
  logic [3:0]   din_valid;
  logic [7:0]   din_slot;
  logic [111:0] din_data;
  logic [3:0]   dout_valid;
  logic [7:0]   dout_slot;
  logic [111:0] dout_data;
  logic [3:0]   obs_valid;
  logic [7:0]   obs_slot;
  logic [111:0] obs_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // A single slave on the bus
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

  // ---- Cycle counts ----
  // Cycle 0 of each clock is its first rising edge with its reset released.
  int  dfe_cycle    = 0;
  int  hclk_cycle   = 0;
  int  dfe_edges    = 0;
  int  hclk_edges   = 0;
  bit  dfe_released = 0;
  bit  ahb_released = 0;

  always @(posedge dfe_clk) begin
    dfe_edges++;
    if (dfe_released) dfe_cycle++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (ahb_released) hclk_cycle++;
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
      $display("%0t ps: %s", $time, message);
    end
    if (kind < MAX_KINDS) kind_count[kind]++;
    faults++;
  endtask

  task automatic unknown(input logic bad, input string name);
    if (bad) fault({name, " is unknown"});
  endtask

  // ---- Checks, dfe_clk outputs ----
  // Outputs are sampled at the falling edge of their clock. Each lane's
  // slice is copied out first, because Icarus misjudges $isunknown on a
  // concatenation of variable part-selects.
  int          valid_outputs = 0;
  logic        lane_valid;
  logic [1:0]  lane_slot;
  logic [27:0] lane_data;

  always @(negedge dfe_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid = dout_valid[lane];
      lane_slot  = dout_slot[2*lane +: 2];
      lane_data  = dout_data[28*lane +: 28];
      if (!dfe_released && dfe_edges >= 2) begin
        if (lane_valid !== 1'b0)
          fault($sformatf("dout_valid[%0d] not low in reset", lane));
        if (lane_slot !== '0 || lane_data !== '0)
          fault($sformatf("lane %0d dout_data or dout_slot not zero in reset", lane));
      end
      if (dfe_released) begin
        unknown($isunknown(lane_valid), $sformatf("dout_valid[%0d]", lane));
        if (lane_valid === 1'b0 && (lane_slot !== '0 || lane_data !== '0))
          fault($sformatf("lane %0d dout_data or dout_slot not zero with dout_valid low", lane));
        if (lane_valid === 1'b1 && ($isunknown(lane_slot) || $isunknown(lane_data)))
          fault($sformatf("lane %0d dout_data or dout_slot unknown with dout_valid high", lane));
        if (lane_valid === 1'b1) valid_outputs++;
      end
    end
    if (dfe_released && ahb_released) unknown($isunknown(scan_out), "scan_out");
  end

  // ---- Checks, hclk outputs ----
  always @(negedge hclk) begin
    if (!ahb_released && hclk_edges >= 1) begin
      if (ahb_hreadyout !== 1'b1) fault("ahb_hreadyout not high in reset");
      if (ahb_hresp !== 1'b0)     fault("ahb_hresp not OKAY in reset");
    end
    if (ahb_released) begin
      unknown($isunknown(ahb_hreadyout), "ahb_hreadyout");
      unknown($isunknown(ahb_hresp),     "ahb_hresp");
      unknown($isunknown(ahb_irq),       "ahb_irq");
      unknown($isunknown(ahb_hrdata),    "ahb_hrdata");
    end
  end

  // ---- Resets ----
  // Both are asserted from the start at their minimum lengths. ahb_hresetn
  // rises just after an hclk edge, as an AHB-Lite reset does.
  initial begin
    dfe_rst_n   = 1'b0;
    ahb_hresetn = 1'b0;
  end

  initial begin
    wait (hclk_edges >= AHB_RESET_HCLK);
    @(posedge hclk);
    #DRIVE_PS;
    ahb_hresetn  = 1'b1;
    ahb_released = 1;
  end

  initial begin
    wait (dfe_edges >= DFE_RESET_DFE && hclk_edges >= DFE_RESET_HCLK);
    @(posedge dfe_clk);
    #DRIVE_PS;
    dfe_rst_n    = 1'b1;
    dfe_released = 1;
  end

  // ---- Sample streams ----
  // Data inputs are X while their valid is low.
  int din_count [4] = '{0, 0, 0, 0};
  int obs_count [4] = '{0, 0, 0, 0};

  initial begin
    din_valid = '0;
    din_slot  = 'x;
    din_data  = 'x;
    obs_valid = '0;
    obs_slot  = 'x;
    obs_data  = 'x;
    scan_en   = 1'b0;
    scan_in   = 'x;
    forever begin
      @(posedge dfe_clk);
      #DRIVE_PS;
      for (int lane = 0; lane < 4; lane++) begin
        din_valid[lane]         = 1'b0;
        din_slot[2*lane +: 2]   = 'x;
        din_data[28*lane +: 28] = 'x;
        obs_valid[lane]         = 1'b0;
        obs_slot[2*lane +: 2]   = 'x;
        obs_data[28*lane +: 28] = 'x;
        if (dfe_released && dfe_cycle >= 32 && $urandom_range(15) != 0) begin
          din_valid[lane]         = 1'b1;
          din_slot[2*lane +: 2]   = din_count[lane][1:0];
          din_data[28*lane +: 28] = $urandom;
          din_count[lane]++;
        end
        if (dfe_released && dfe_cycle >= 40 && $urandom_range(15) != 0) begin
          obs_valid[lane]         = 1'b1;
          obs_slot[2*lane +: 2]   = obs_count[lane][1:0];
          obs_data[28*lane +: 28] = $urandom;
          obs_count[lane]++;
        end
      end
    end
  end

  // ---- AHB-Lite master ----
  int transfers = 0;
  int errors    = 0;

  task automatic bus_idle;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
  endtask

  // The address phase starts a drive delay after the next rising edge of
  // hclk, or at once when at_once is set.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic resp,
                          input bit at_once = 0);
    if (!at_once) begin
      @(posedge hclk);
      #DRIVE_PS;
    end
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #DRIVE_PS;
    bus_idle();
    ahb_hwdata = write ? wdata : 'x;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    #DRIVE_PS;
    ahb_hwdata = 'x;
    transfers++;
    if (resp) errors++;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    logic resp;
    transfer(1'b0, address, 3'd2, 'x, rdata, resp);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        resp;
    transfer(1'b1, address, 3'd2, wdata, rdata, resp);
  endtask

  // ---- Register traffic ----
  logic [31:0] data;
  logic        resp;
  bit          engine_idle = 0;
  bit          ready_seen  = 0;
  bit          traffic_done = 0;
  bit          engine_busy  = 0;

  initial begin
    bus_idle();
    ahb_hwdata = 'x;
    wait (ahb_released);

    // Access in the first cycle after the hclk reset
    transfer(1'b0, 12'h000, 3'd2, 'x, data, resp, 1);
    for (int poll = 0; poll < 40 && !ready_seen; poll++) begin
      read(12'h004, data);
      ready_seen = (data[0] === 1'b1);
    end
    if (!ready_seen) fault("STATUS.dfe_ready never rose");

    write(12'h01C, 32'hF);
    read(12'h01C, data);
    read(12'h080, data);
    read(12'h020, data);
    write(12'h040, 32'd5);
    read(12'h040, data);
    read(12'h0C0, data);
    read(12'h300, data);
    transfer(1'b0, 12'h014, 3'd0, 'x, data, resp);
    if (resp !== 1'b1) fault("byte read did not end with ERROR");

    // A refused rollback raises the interrupt, then an update runs
    write(12'h010, {21'd0, 3'd4, 4'd0, 4'd1});
    read(12'h018, data);
    write(12'h018, 32'hF);
    write(12'h010, {21'd0, 3'd1, 4'd0, 4'd0});
    for (int poll = 0; poll < 300 && !engine_idle; poll++) begin
      repeat (8) @(posedge hclk);
      read(12'h014, data);
      engine_busy = engine_busy | (data[0] === 1'b1);
      engine_idle = (data[0] === 1'b0);
    end
    if (!engine_busy) fault("the update never made the engine busy");
    if (!engine_idle) fault("the update did not end");
    read(12'h080, data);
    $display("CHAIN[0] %h after the update", data);
    read(12'h018, data);
    write(12'h018, 32'hF);
    traffic_done = 1;
  end

  // ---- Verdict ----
  initial begin
    wait (traffic_done || dfe_edges >= WATCHDOG_CYCLES);
    if (!traffic_done) fault("register traffic did not finish");
    repeat (TAIL_DFE_CYCLES) @(posedge dfe_clk);
    if (valid_outputs == 0) fault("no sample reached dout");
    if (transfers < 10)     fault("too few AHB transfers completed");
    $display("samples out %0d, AHB transfers %0d, ERROR responses %0d", valid_outputs, transfers, errors);
    for (int i = 0; i < kinds; i++) begin
      $display("%6d cycles: %s", kind_count[i], kind_message[i]);
    end
    if (faults == 0)
      $display("XCHECK PASS txeq_top: %0d dfe_clk cycles after reset, no unknown output", dfe_cycle);
    else
      $display("XCHECK FAIL txeq_top: %0d faults", faults);
    $finish;
  end

endmodule
