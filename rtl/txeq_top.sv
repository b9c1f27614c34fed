// ============================================================================
// txeq_top.sv : sixteen-chain transmit equalizer top level
// ============================================================================

module txeq_top (
  input  logic         dfe_clk,
  input  logic         dfe_rst_n,
  input  logic         hclk,

  // ---- Sample streams ----
  input  logic [3:0]   din_valid,
  input  logic [7:0]   din_slot,
  input  logic [111:0] din_data,
  output logic [3:0]   dout_valid,
  output logic [7:0]   dout_slot,
  output logic [111:0] dout_data,
  input  logic [3:0]   obs_valid,
  input  logic [7:0]   obs_slot,
  input  logic [111:0] obs_data,

  // ---- AHB-Lite ----
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // ---- Scan ----
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---- dfe_clk reset ----
  logic rst_n;

  txeq_reset_sync u_reset_sync (
    .clk       (dfe_clk),
    .rst_n_in  (dfe_rst_n),
    .rst_n_out (rst_n)
  );

  // ---- Lane nets, lane L in slice L ----
  logic [3:0]    cap_rd_en;
  logic [39:0]   cap_rd_addr;
  logic [111:0]  cap_rd_data;
  logic [3:0]    coef_we;
  logic [19:0]   coef_addr;
  logic [79:0]   coef_data;
  logic [15:0]   coef_swap;
  logic [3:0]    cmd_valid;
  logic [7:0]    cmd_op;
  logic [7:0]    cmd_slot;
  logic [19:0]   cmd_delay;
  logic [3:0]    sts_cap_busy;
  logic [39:0]   sts_cap_tx_count;
  logic [39:0]   sts_cap_obs_count;
  logic [3:0]    sts_cor_busy;
  logic [3:0]    sts_cor_done;
  logic [19:0]   sts_cor_lag;
  logic [51:0]   sts_cor_peak;
  logic [15:0]   sts_bank;
  logic [15:0]   sts_swap_pending;
  logic [11:0]   sts_err;
  logic [39:0]   scan_link;

  assign scan_link[7:0] = scan_in[7:0];

  // ---- Lanes ----
  txeq_lane u_lane0 (
    .dfe_clk           (dfe_clk),
    .dfe_rst_n         (rst_n),
    .din_valid         (din_valid[0]),
    .din_slot          (din_slot[1:0]),
    .din_data          (din_data[27:0]),
    .dout_valid        (dout_valid[0]),
    .dout_slot         (dout_slot[1:0]),
    .dout_data         (dout_data[27:0]),
    .obs_valid         (obs_valid[0]),
    .obs_slot          (obs_slot[1:0]),
    .obs_data          (obs_data[27:0]),
    .cap_rd_en         (cap_rd_en[0]),
    .cap_rd_addr       (cap_rd_addr[9:0]),
    .cap_rd_data       (cap_rd_data[27:0]),
    .coef_we           (coef_we[0]),
    .coef_addr         (coef_addr[4:0]),
    .coef_data         (coef_data[19:0]),
    .coef_swap         (coef_swap[3:0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_op            (cmd_op[1:0]),
    .cmd_slot          (cmd_slot[1:0]),
    .cmd_delay         (cmd_delay[4:0]),
    .sts_cap_busy      (sts_cap_busy[0]),
    .sts_cap_tx_count  (sts_cap_tx_count[9:0]),
    .sts_cap_obs_count (sts_cap_obs_count[9:0]),
    .sts_cor_busy      (sts_cor_busy[0]),
    .sts_cor_done      (sts_cor_done[0]),
    .sts_cor_lag       (sts_cor_lag[4:0]),
    .sts_cor_peak      (sts_cor_peak[12:0]),
    .sts_bank          (sts_bank[3:0]),
    .sts_swap_pending  (sts_swap_pending[3:0]),
    .sts_err           (sts_err[2:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[7:0]),
    .scan_out          (scan_link[15:8])
  );

  txeq_lane u_lane1 (
    .dfe_clk           (dfe_clk),
    .dfe_rst_n         (rst_n),
    .din_valid         (din_valid[1]),
    .din_slot          (din_slot[3:2]),
    .din_data          (din_data[55:28]),
    .dout_valid        (dout_valid[1]),
    .dout_slot         (dout_slot[3:2]),
    .dout_data         (dout_data[55:28]),
    .obs_valid         (obs_valid[1]),
    .obs_slot          (obs_slot[3:2]),
    .obs_data          (obs_data[55:28]),
    .cap_rd_en         (cap_rd_en[1]),
    .cap_rd_addr       (cap_rd_addr[19:10]),
    .cap_rd_data       (cap_rd_data[55:28]),
    .coef_we           (coef_we[1]),
    .coef_addr         (coef_addr[9:5]),
    .coef_data         (coef_data[39:20]),
    .coef_swap         (coef_swap[7:4]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_op            (cmd_op[3:2]),
    .cmd_slot          (cmd_slot[3:2]),
    .cmd_delay         (cmd_delay[9:5]),
    .sts_cap_busy      (sts_cap_busy[1]),
    .sts_cap_tx_count  (sts_cap_tx_count[19:10]),
    .sts_cap_obs_count (sts_cap_obs_count[19:10]),
    .sts_cor_busy      (sts_cor_busy[1]),
    .sts_cor_done      (sts_cor_done[1]),
    .sts_cor_lag       (sts_cor_lag[9:5]),
    .sts_cor_peak      (sts_cor_peak[25:13]),
    .sts_bank          (sts_bank[7:4]),
    .sts_swap_pending  (sts_swap_pending[7:4]),
    .sts_err           (sts_err[5:3]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[15:8]),
    .scan_out          (scan_link[23:16])
  );

  txeq_lane u_lane2 (
    .dfe_clk           (dfe_clk),
    .dfe_rst_n         (rst_n),
    .din_valid         (din_valid[2]),
    .din_slot          (din_slot[5:4]),
    .din_data          (din_data[83:56]),
    .dout_valid        (dout_valid[2]),
    .dout_slot         (dout_slot[5:4]),
    .dout_data         (dout_data[83:56]),
    .obs_valid         (obs_valid[2]),
    .obs_slot          (obs_slot[5:4]),
    .obs_data          (obs_data[83:56]),
    .cap_rd_en         (cap_rd_en[2]),
    .cap_rd_addr       (cap_rd_addr[29:20]),
    .cap_rd_data       (cap_rd_data[83:56]),
    .coef_we           (coef_we[2]),
    .coef_addr         (coef_addr[14:10]),
    .coef_data         (coef_data[59:40]),
    .coef_swap         (coef_swap[11:8]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_op            (cmd_op[5:4]),
    .cmd_slot          (cmd_slot[5:4]),
    .cmd_delay         (cmd_delay[14:10]),
    .sts_cap_busy      (sts_cap_busy[2]),
    .sts_cap_tx_count  (sts_cap_tx_count[29:20]),
    .sts_cap_obs_count (sts_cap_obs_count[29:20]),
    .sts_cor_busy      (sts_cor_busy[2]),
    .sts_cor_done      (sts_cor_done[2]),
    .sts_cor_lag       (sts_cor_lag[14:10]),
    .sts_cor_peak      (sts_cor_peak[38:26]),
    .sts_bank          (sts_bank[11:8]),
    .sts_swap_pending  (sts_swap_pending[11:8]),
    .sts_err           (sts_err[8:6]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[23:16]),
    .scan_out          (scan_link[31:24])
  );

  txeq_lane u_lane3 (
    .dfe_clk           (dfe_clk),
    .dfe_rst_n         (rst_n),
    .din_valid         (din_valid[3]),
    .din_slot          (din_slot[7:6]),
    .din_data          (din_data[111:84]),
    .dout_valid        (dout_valid[3]),
    .dout_slot         (dout_slot[7:6]),
    .dout_data         (dout_data[111:84]),
    .obs_valid         (obs_valid[3]),
    .obs_slot          (obs_slot[7:6]),
    .obs_data          (obs_data[111:84]),
    .cap_rd_en         (cap_rd_en[3]),
    .cap_rd_addr       (cap_rd_addr[39:30]),
    .cap_rd_data       (cap_rd_data[111:84]),
    .coef_we           (coef_we[3]),
    .coef_addr         (coef_addr[19:15]),
    .coef_data         (coef_data[79:60]),
    .coef_swap         (coef_swap[15:12]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_op            (cmd_op[7:6]),
    .cmd_slot          (cmd_slot[7:6]),
    .cmd_delay         (cmd_delay[19:15]),
    .sts_cap_busy      (sts_cap_busy[3]),
    .sts_cap_tx_count  (sts_cap_tx_count[39:30]),
    .sts_cap_obs_count (sts_cap_obs_count[39:30]),
    .sts_cor_busy      (sts_cor_busy[3]),
    .sts_cor_done      (sts_cor_done[3]),
    .sts_cor_lag       (sts_cor_lag[19:15]),
    .sts_cor_peak      (sts_cor_peak[51:39]),
    .sts_bank          (sts_bank[15:12]),
    .sts_swap_pending  (sts_swap_pending[15:12]),
    .sts_err           (sts_err[11:9]),
    .scan_en           (scan_en),
    .scan_in           (scan_link[31:24]),
    .scan_out          (scan_link[39:32])
  );

  // ---- Engine nets ----
  logic         eng_cmd_valid;
  logic [2:0]   eng_cmd_op;
  logic [3:0]   eng_cmd_chain;
  logic [79:0]  delay;
  logic         eng_busy;
  logic         eng_done;
  logic [3:0]   eng_done_chain;
  logic [3:0]   eng_done_result;
  logic         covacc_busy;
  logic         covacc_done;
  logic [3:0]   covacc_done_chain;
  logic [3:0]   covacc_done_result;
  logic         solver_busy;
  logic         solver_done;
  logic [3:0]   solver_done_chain;
  logic [3:0]   solver_done_result;
  logic         corr_done;
  logic [3:0]   corr_chain;
  logic [4:0]   corr_lag;
  logic [12:0]  corr_peak;
  logic [15:0]  chain_active;
  logic [15:0]  chain_valid0;
  logic [15:0]  chain_valid1;
  logic [15:0]  chain_busy;
  logic [63:0]  chain_result;
  logic         store_req;
  logic         store_we;
  logic [6:0]   store_addr;
  logic [63:0]  store_wdata;
  logic         store_ack;
  logic [63:0]  store_rdata;
  logic         store_err;
  logic         job_valid;
  logic         job_bank;
  logic [3:0]   job_chain;
  logic         job_ack;
  logic         capture_start;
  logic [3:0]   capture_chain;
  logic         timeout;
  logic [3:0]   timeout_chain;
  logic         rd_en;
  logic         rd_bank;
  logic [4:0]   rd_addr;
  logic [45:0]  rd_data;

  // The two units never end a command in the same cycle.
  assign eng_busy        = covacc_busy | solver_busy;
  assign eng_done        = covacc_done | solver_done;
  assign eng_done_chain  = covacc_done ? covacc_done_chain : solver_done_chain;
  assign eng_done_result = covacc_done ? covacc_done_result : solver_done_result;

  // ---- Covariance accumulator ----
  txeq_covacc u_covacc (
    .dfe_clk           (dfe_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .eng_cmd_valid     (eng_cmd_valid),
    .eng_cmd_op        (eng_cmd_op),
    .eng_cmd_chain     (eng_cmd_chain),
    .delay             (delay),
    .covacc_busy       (covacc_busy),
    .eng_done          (covacc_done),
    .eng_done_chain    (covacc_done_chain),
    .eng_done_result   (covacc_done_result),
    .timeout           (timeout),
    .timeout_chain     (timeout_chain),
    .corr_done         (corr_done),
    .corr_chain        (corr_chain),
    .corr_lag          (corr_lag),
    .corr_peak         (corr_peak),
    .job_valid         (job_valid),
    .job_bank          (job_bank),
    .job_chain         (job_chain),
    .job_ack           (job_ack),
    .capture_start     (capture_start),
    .capture_chain     (capture_chain),
    .rd_en             (rd_en),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_slot          (cmd_slot),
    .cmd_delay         (cmd_delay),
    .cap_rd_en         (cap_rd_en),
    .cap_rd_addr       (cap_rd_addr),
    .cap_rd_data       (cap_rd_data),
    .sts_cap_busy      (sts_cap_busy),
    .sts_cap_tx_count  (sts_cap_tx_count),
    .sts_cap_obs_count (sts_cap_obs_count),
    .sts_cor_busy      (sts_cor_busy),
    .sts_cor_done      (sts_cor_done),
    .sts_cor_lag       (sts_cor_lag),
    .sts_cor_peak      (sts_cor_peak)
  );

  // ---- Cholesky solver and tap store ----
  txeq_solver u_solver (
    .dfe_clk           (dfe_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .eng_cmd_valid     (eng_cmd_valid),
    .eng_cmd_op        (eng_cmd_op),
    .eng_cmd_chain     (eng_cmd_chain),
    .eng_busy          (eng_busy),
    .eng_done          (solver_done),
    .eng_done_chain    (solver_done_chain),
    .eng_done_result   (solver_done_result),
    .chain_active      (chain_active),
    .chain_valid0      (chain_valid0),
    .chain_valid1      (chain_valid1),
    .chain_busy        (chain_busy),
    .chain_result      (chain_result),
    .store_req         (store_req),
    .store_we          (store_we),
    .store_addr        (store_addr),
    .store_wdata       (store_wdata),
    .store_ack         (store_ack),
    .store_rdata       (store_rdata),
    .store_err         (store_err),
    .solver_busy       (solver_busy),
    .job_valid         (job_valid),
    .job_bank          (job_bank),
    .job_chain         (job_chain),
    .job_ack           (job_ack),
    .capture_start     (capture_start),
    .capture_chain     (capture_chain),
    .timeout           (timeout),
    .timeout_chain     (timeout_chain),
    .covacc_done       (covacc_done),
    .rd_en             (rd_en),
    .rd_bank           (rd_bank),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .coef_we           (coef_we),
    .coef_addr         (coef_addr),
    .coef_data         (coef_data),
    .coef_swap         (coef_swap),
    .sts_bank          (sts_bank),
    .sts_swap_pending  (sts_swap_pending)
  );

  // ---- Register file ----
  logic         host_req;
  logic         host_write;
  logic [9:0]   host_addr;
  logic [31:0]  host_wdata;
  logic         host_ack;
  logic [31:0]  host_rdata;
  logic         host_err;
  logic         dfe_ready;
  logic         irq_level;

  txeq_regs u_regs (
    .dfe_clk           (dfe_clk),
    .rst_n             (rst_n),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .host_err          (host_err),
    .dfe_ready         (dfe_ready),
    .irq_level         (irq_level),
    .eng_cmd_valid     (eng_cmd_valid),
    .eng_cmd_op        (eng_cmd_op),
    .eng_cmd_chain     (eng_cmd_chain),
    .delay             (delay),
    .eng_busy          (eng_busy),
    .eng_done          (eng_done),
    .eng_done_chain    (eng_done_chain),
    .eng_done_result   (eng_done_result),
    .eng_timeout       (timeout),
    .corr_done         (corr_done),
    .corr_chain        (corr_chain),
    .corr_lag          (corr_lag),
    .corr_peak         (corr_peak),
    .chain_active      (chain_active),
    .chain_valid0      (chain_valid0),
    .chain_valid1      (chain_valid1),
    .chain_busy        (chain_busy),
    .chain_result      (chain_result),
    .lane_error        (sts_err),
    .store_req         (store_req),
    .store_we          (store_we),
    .store_addr        (store_addr),
    .store_wdata       (store_wdata),
    .store_ack         (store_ack),
    .store_rdata       (store_rdata),
    .store_err         (store_err)
  );

  // ---- AHB-Lite slave ----
  txeq_ahb u_ahb (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_addr         (host_addr),
    .host_wdata        (host_wdata),
    .host_ack          (host_ack),
    .host_rdata        (host_rdata),
    .host_err          (host_err),
    .dfe_ready         (dfe_ready),
    .irq_level         (irq_level)
  );

  // ---- Scan ports ----
  // Chain 8 holds the hclk flops. It is stitched by the flow, so the port is
  // tied low here.
  assign scan_out[7:0] = scan_link[39:32];
  assign scan_out[8]   = 1'b0;

endmodule
