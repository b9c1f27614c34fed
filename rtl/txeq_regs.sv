// ============================================================================
// txeq_regs.sv : register file on the dfe_clk side
// ============================================================================

module txeq_regs
  import txeq_pkg::*;
(
  input  logic          dfe_clk,
  input  logic          rst_n,

  // ---- Crossing from hclk ----
  input  logic          host_req,
  input  logic          host_write,
  input  logic [9:0]    host_addr,
  input  logic [31:0]   host_wdata,
  output logic          host_ack,
  output logic [31:0]   host_rdata,
  output logic          host_err,
  output logic          dfe_ready,
  output logic          irq_level,

  // ---- Engine ----
  output logic          eng_cmd_valid,
  output logic [2:0]    eng_cmd_op,
  output logic [3:0]    eng_cmd_chain,
  output logic [79:0]   delay,
  input  logic          eng_busy,
  input  logic          eng_done,
  input  logic [3:0]    eng_done_chain,
  input  logic [3:0]    eng_done_result,
  input  logic          eng_timeout,
  input  logic          corr_done,
  input  logic [3:0]    corr_chain,
  input  logic [4:0]    corr_lag,
  input  logic [12:0]   corr_peak,
  input  logic [15:0]   chain_active,
  input  logic [15:0]   chain_valid0,
  input  logic [15:0]   chain_valid1,
  input  logic [15:0]   chain_busy,
  input  logic [63:0]   chain_result,
  input  logic [11:0]   lane_error,

  // ---- Tap store ----
  output logic          store_req,
  output logic          store_we,
  output logic [6:0]    store_addr,
  output logic [63:0]   store_wdata,
  input  logic          store_ack,
  input  logic [63:0]   store_rdata,
  input  logic          store_err
);

  localparam int IRQ_DONE       = 0;
  localparam int IRQ_ABORTED    = 1;
  localparam int IRQ_REFUSED    = 2;
  localparam int IRQ_LANE_ERROR = 3;

  logic rst_q;

  always_ff @(posedge dfe_clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      dfe_ready <= 1'b0;
    end else begin
      dfe_ready <= 1'b1;
    end
  end

  // ---- Request synchronizer ----
  logic req_sync;

  txeq_sync #(.WIDTH(1)) u_sync_req (
    .clk (dfe_clk),
    .d   (host_req),
    .q   (req_sync)
  );

  // ---- Host access state ----
  // A request is taken only after the synchronized request has been seen low
  // (armed). A request that falls before the access ends is still carried out
  // in full, but gets no acknowledge, so a reset of either side never leaves
  // a half-done or repeated access.
  typedef enum logic [1:0] {
    H_IDLE,
    H_ACCESS,
    H_STORE,
    H_ACK
  } host_state_t;

  host_state_t state;
  logic        armed;
  logic        accept;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        withdrawn;

  assign accept    = (state == H_IDLE) & armed & req_sync;
  assign withdrawn = armed | ~req_sync;

  always_ff @(posedge dfe_clk) begin
    if (accept) begin
      write_q <= host_write;
      addr_q  <= host_addr;
      wdata_q <= host_wdata;
    end
  end

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // ---- Address decode ----
  logic       is_command;
  logic       is_engine;
  logic       is_irq_status;
  logic       is_irq_enable;
  logic       is_lane_error;
  logic       is_delay;
  logic       is_chain;
  logic       is_correlation;
  logic       is_store;
  logic [3:0] index;

  assign index          = addr_q[3:0];
  assign is_command     = (addr_q == 10'h004);
  assign is_engine      = (addr_q == 10'h005);
  assign is_irq_status  = (addr_q == 10'h006);
  assign is_irq_enable  = (addr_q == 10'h007);
  assign is_lane_error  = (addr_q == 10'h008);
  assign is_delay       = (addr_q[9:4] == 6'h01);
  assign is_chain       = (addr_q[9:4] == 6'h02);
  assign is_correlation = (addr_q[9:4] == 6'h03);
  assign is_store       = (addr_q[9:8] == 2'b01);

  logic access_write;
  logic store_access;

  assign access_write = (state == H_ACCESS) & write_q;
  assign store_access = is_store & (~write_q | addr_q[0]);

  // ---- Host state machine ----
  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      state     <= H_IDLE;
      host_ack  <= 1'b0;
      store_req <= 1'b0;
    end else begin
      case (state)
        H_IDLE: begin
          if (accept) begin
            state <= H_ACCESS;
          end
        end
        H_ACCESS: begin
          if (store_access) begin
            state     <= H_STORE;
            store_req <= 1'b1;
          end else if (withdrawn) begin
            state <= H_IDLE;
          end else begin
            state    <= H_ACK;
            host_ack <= 1'b1;
          end
        end
        H_STORE: begin
          if (store_ack) begin
            store_req <= 1'b0;
            if (withdrawn) begin
              state <= H_IDLE;
            end else begin
              state    <= H_ACK;
              host_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state    <= H_IDLE;
            host_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---- Tap store port ----
  logic [31:0] staging;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      staging <= 32'd0;
    end else if (access_write && is_store && !addr_q[0]) begin
      staging <= wdata_q;
    end
  end

  assign store_we    = write_q;
  assign store_addr  = addr_q[7:1];
  assign store_wdata = {wdata_q, staging};

  // ---- Command ----
  logic command_write;
  logic command_known;
  logic command_refused;
  logic command_held;

  // A chain that waits for its lane's swap takes no command of its own,
  // since a correlation's time-out would end the chain's request early, and
  // a sweep waits for every chain.
  always_comb begin
    case (wdata_q[10:8])
      OP_UPDATE, OP_CORRELATE, OP_ROLLBACK, OP_LOAD: command_held = chain_busy[wdata_q[3:0]];
      OP_SWEEP:                                      command_held = |chain_busy;
      default:                                       command_held = 1'b0;
    endcase
  end

  assign command_write   = access_write & is_command;
  assign command_known   = (wdata_q[10:8] != 3'd0) & (wdata_q[10:8] != 3'd7);
  assign command_refused = command_write & command_known & (eng_busy | command_held);

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      eng_cmd_valid <= 1'b0;
      eng_cmd_op    <= 3'd0;
      eng_cmd_chain <= 4'd0;
    end else begin
      eng_cmd_valid <= command_write & command_known & ~eng_busy & ~command_held;
      if (command_write) begin
        eng_cmd_op    <= wdata_q[10:8];
        eng_cmd_chain <= wdata_q[3:0];
      end
    end
  end

  // ---- Interrupts ----
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [11:0] lane_error_q;
  logic        result_done;
  logic        result_aborted;
  logic        result_refused;

  assign result_done    = (eng_done_result == RESULT_UPDATED)
                        | (eng_done_result == RESULT_ROLLED_BACK)
                        | (eng_done_result == RESULT_LOADED);
  assign result_aborted = (eng_done_result == RESULT_PIVOT)
                        | (eng_done_result == RESULT_RANGE)
                        | (eng_done_result == RESULT_NO_SIGNAL);
  assign result_refused = (eng_done_result == RESULT_REFUSED);

  assign irq_set[IRQ_DONE]       = (eng_done & result_done) | corr_done;
  assign irq_set[IRQ_ABORTED]    = (eng_done & result_aborted) | eng_timeout;
  assign irq_set[IRQ_REFUSED]    = (eng_done & result_refused) | command_refused;
  assign irq_set[IRQ_LANE_ERROR] = |(lane_error & ~lane_error_q);

  assign irq_clear = (access_write & is_irq_status) ? wdata_q[3:0] : 4'd0;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      irq_status   <= 4'd0;
      irq_enable   <= 4'd0;
      irq_level    <= 1'b0;
      lane_error_q <= 12'd0;
    end else begin
      irq_status   <= (irq_status & ~irq_clear) | irq_set;
      irq_level    <= |(irq_status & irq_enable);
      lane_error_q <= lane_error;
      if (access_write && is_irq_enable) begin
        irq_enable <= wdata_q[3:0];
      end
    end
  end

  // ---- Delays and correlation results ----
  logic [4:0]  delay_reg [CHAINS];
  logic [4:0]  lag_reg   [CHAINS];
  logic [12:0] peak_reg  [CHAINS];

  // A correlation result and a host write to the same DELAY in one cycle
  // keep the correlation's lag, which the host asked for last.
  always_ff @(posedge dfe_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!rst_q) begin
        delay_reg[c] <= 5'd0;
        lag_reg[c]   <= 5'd0;
        peak_reg[c]  <= 13'd0;
      end else if (corr_done && corr_chain == 4'(c)) begin
        delay_reg[c] <= corr_lag;
        lag_reg[c]   <= corr_lag;
        peak_reg[c]  <= corr_peak;
      end else if (access_write && is_delay && index == 4'(c)) begin
        delay_reg[c] <= wdata_q[4:0];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      delay[5*c +: 5] = delay_reg[c];
    end
  end

  // ---- Read data ----
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (is_engine) begin
      read_data[0] = eng_busy;
    end
    if (is_irq_status) begin
      read_data[3:0] = irq_status;
    end
    if (is_irq_enable) begin
      read_data[3:0] = irq_enable;
    end
    if (is_lane_error) begin
      read_data[11:0] = lane_error;
    end
    if (is_delay) begin
      read_data[4:0] = delay_reg[index];
    end
    if (is_chain) begin
      read_data[0]   = chain_active[index];
      read_data[1]   = chain_valid0[index];
      read_data[2]   = chain_valid1[index];
      read_data[3]   = chain_busy[index];
      read_data[7:4] = chain_result[4*index +: 4];
    end
    if (is_correlation) begin
      read_data[4:0]  = lag_reg[index];
      read_data[20:8] = peak_reg[index];
    end
  end

  // Read data and error have no reset, so that a reset of dfe_clk while the
  // hclk side samples them cannot change them.
  always_ff @(posedge dfe_clk) begin
    if (state == H_ACCESS && !store_access) begin
      host_rdata <= write_q ? 32'd0 : read_data;
      host_err   <= 1'b0;
    end else if (state == H_STORE && store_ack) begin
      host_rdata <= addr_q[0] ? store_rdata[63:32] : store_rdata[31:0];
      host_err   <= write_q & store_err;
    end
  end

endmodule
