// ============================================================================
// txeq_lane.sv : lane partition, equalizer with capture and correlator
// ============================================================================

module txeq_lane (
  input  logic        dfe_clk,
  input  logic        dfe_rst_n,

  input  logic        din_valid,
  input  logic [1:0]  din_slot,
  input  logic [27:0] din_data,
  output logic        dout_valid,
  output logic [1:0]  dout_slot,
  output logic [27:0] dout_data,
  input  logic        obs_valid,
  input  logic [1:0]  obs_slot,
  input  logic [27:0] obs_data,

  input  logic        cap_rd_en,
  input  logic [9:0]  cap_rd_addr,
  output logic [27:0] cap_rd_data,

  input  logic        coef_we,
  input  logic [4:0]  coef_addr,
  input  logic [19:0] coef_data,
  input  logic [3:0]  coef_swap,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_slot,
  input  logic [4:0]  cmd_delay,

  output logic        sts_cap_busy,
  output logic [9:0]  sts_cap_tx_count,
  output logic [9:0]  sts_cap_obs_count,
  output logic        sts_cor_busy,
  output logic        sts_cor_done,
  output logic [4:0]  sts_cor_lag,
  output logic [12:0] sts_cor_peak,
  output logic [3:0]  sts_bank,
  output logic [3:0]  sts_swap_pending,
  output logic [2:0]  sts_err,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [1:0] CMD_CAPTURE   = 2'd0;
  localparam logic [1:0] CMD_CORRELATE = 2'd1;
  localparam logic [1:0] CMD_CLEAR     = 2'd2;
  localparam logic [1:0] CMD_ABORT     = 2'd3;

  // ---- Reset register ----
  logic rst_n;

  always_ff @(posedge dfe_clk) begin
    rst_n <= dfe_rst_n;
  end

  // ---- Edge registers ----
  logic        obs_valid_q;
  logic [1:0]  obs_slot_q;
  logic [27:0] obs_data_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_op_q;
  logic [1:0]  cmd_slot_q;
  logic [4:0]  cmd_delay_q;

  always_ff @(posedge dfe_clk) begin
    obs_valid_q <= obs_valid;
    obs_slot_q  <= obs_slot;
    obs_data_q  <= obs_data;
    cmd_valid_q <= rst_n & cmd_valid;
    cmd_op_q    <= cmd_op;
    cmd_slot_q  <= cmd_slot;
    cmd_delay_q <= cmd_delay;
  end

  // ---- Command decode ----
  logic capture_cmd;
  logic correlate_cmd;
  logic clear;
  logic abort;
  logic refused;

  assign capture_cmd   = cmd_valid_q & (cmd_op_q == CMD_CAPTURE);
  assign correlate_cmd = cmd_valid_q & (cmd_op_q == CMD_CORRELATE);
  assign clear         = cmd_valid_q & (cmd_op_q == CMD_CLEAR);
  assign abort         = cmd_valid_q & (cmd_op_q == CMD_ABORT);
  assign refused       = (capture_cmd & sts_cap_busy) | (correlate_cmd & sts_cor_busy);

  // ---- Equalizer ----
  logic dout_frame;
  logic slot_error;

  txeq_fir u_fir (
    .dfe_clk      (dfe_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .din_valid    (din_valid),
    .din_slot     (din_slot),
    .din_data     (din_data),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_swap    (coef_swap),
    .clear_errors (clear),
    .dout_valid   (dout_valid),
    .dout_slot    (dout_slot),
    .dout_data    (dout_data),
    .dout_frame   (dout_frame),
    .bank         (sts_bank),
    .swap_pending (sts_swap_pending),
    .slot_error   (slot_error)
  );

  // ---- Capture ----
  logic capture_overrun;

  txeq_capture u_capture (
    .dfe_clk   (dfe_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (capture_cmd),
    .abort     (abort),
    .slot      (cmd_slot_q),
    .delay     (cmd_delay_q),
    .tx_valid  (dout_valid),
    .tx_slot   (dout_slot),
    .tx_data   (dout_data),
    .tx_frame  (dout_frame),
    .obs_valid (obs_valid_q),
    .obs_slot  (obs_slot_q),
    .obs_data  (obs_data_q),
    .rd_en     (cap_rd_en),
    .rd_addr   (cap_rd_addr),
    .rd_data   (cap_rd_data),
    .busy      (sts_cap_busy),
    .tx_count  (sts_cap_tx_count),
    .obs_count (sts_cap_obs_count),
    .overrun   (capture_overrun)
  );

  // ---- Correlator ----
  logic correlator_overrun;

  txeq_correlator u_correlator (
    .dfe_clk   (dfe_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (correlate_cmd),
    .abort     (abort),
    .slot      (cmd_slot_q),
    .tx_valid  (dout_valid),
    .tx_slot   (dout_slot),
    .tx_sign   ({dout_data[27], dout_data[13]}),
    .tx_frame  (dout_frame),
    .obs_valid (obs_valid_q),
    .obs_slot  (obs_slot_q),
    .obs_sign  ({obs_data_q[27], obs_data_q[13]}),
    .busy      (sts_cor_busy),
    .done      (sts_cor_done),
    .lag       (sts_cor_lag),
    .peak      (sts_cor_peak),
    .overrun   (correlator_overrun)
  );

  // ---- Sticky errors ----
  // An overrun in the cycle of a clear is kept, so that no error is lost.
  logic err_refused;
  logic err_overrun;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      err_refused <= 1'b0;
      err_overrun <= 1'b0;
    end else begin
      err_refused <= (err_refused & ~clear) | refused;
      err_overrun <= (err_overrun & ~clear) | capture_overrun | correlator_overrun;
    end
  end

  assign sts_err = {err_overrun, err_refused, slot_error};

  // Chains are stitched by the flow after synthesis
  assign scan_out = '0;

endmodule
