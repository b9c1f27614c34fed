// ============================================================================
// txeq_ahb.sv : AHB-Lite slave and hclk side of the crossing
// ============================================================================

module txeq_ahb
  import txeq_pkg::*;
(
  input  logic        hclk,
  input  logic        ahb_hresetn,

  // ---- AHB-Lite ----
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // ---- Crossing to dfe_clk ----
  output logic        host_req,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_err,
  input  logic        dfe_ready,
  input  logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5458_0000 + 32'(TAPS * 256) + 32'd1;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_WAIT,
    S_REQUEST,
    S_ERROR,
    S_ERROR_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ack_sync;
  logic        ready_sync;
  logic [1:0]  req_low_count;

  // ---- Synchronizers from dfe_clk ----
  txeq_sync #(.WIDTH(1)) u_sync_ack (
    .clk (hclk),
    .d   (host_ack),
    .q   (ack_sync)
  );

  txeq_sync #(.WIDTH(1)) u_sync_ready (
    .clk (hclk),
    .d   (dfe_ready),
    .q   (ready_sync)
  );

  txeq_sync #(.WIDTH(1)) u_sync_irq (
    .clk (hclk),
    .d   (irq_level),
    .q   (ahb_irq)
  );

  // ---- Address decode ----
  logic [9:0] word;
  logic       address_phase;
  logic       size_ok;
  logic       is_id;
  logic       is_status;
  logic       is_dfe;

  assign word          = ahb_haddr[11:2];
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok       = (ahb_hsize == 3'd2);
  assign is_id         = (word == 10'd0);
  assign is_status     = (word == 10'd1);
  assign is_dfe        = (word[9:8] == 2'b01)
                       | ((word[9:6] == 4'd0) & (word[5:4] != 2'd0))
                       | ((word >= 10'd4) & (word <= 10'd8));

  // ---- Request rule ----
  // A request is raised only when the synchronized acknowledge is low and
  // the request has been low for three hclk cycles. The wait covers the
  // dfe_clk side's reaction to a falling request (about five dfe_clk cycles),
  // so a low acknowledge cannot be one still on its way for an earlier
  // request. It matters after ahb_hresetn, which drops a request unanswered.
  logic can_request;

  assign can_request = (req_low_count == 2'd3) & ~ack_sync;

  // ---- Transfer state ----
  logic accepting;

  assign accepting = (state == S_IDLE) | (state == S_ERROR_END);

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE,
      S_ERROR_END: begin
        state_next = S_IDLE;
        if (address_phase) begin
          if (!size_ok) begin
            state_next = S_ERROR;
          end else if (is_dfe) begin
            state_next = S_DATA;
          end
        end
      end
      S_DATA,
      S_WAIT: begin
        if (!ready_sync) begin
          state_next = S_ERROR;
        end else if (can_request) begin
          state_next = S_REQUEST;
        end else begin
          state_next = S_WAIT;
        end
      end
      S_REQUEST: begin
        if (!ready_sync) begin
          state_next = S_ERROR;
        end else if (ack_sync && host_err) begin
          state_next = S_ERROR;
        end else if (ack_sync) begin
          state_next = S_IDLE;
        end
      end
      S_ERROR: begin
        state_next = S_ERROR_END;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state         <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE) | (state_next == S_ERROR_END);
      ahb_hresp     <= (state_next == S_ERROR) | (state_next == S_ERROR_END);
    end
  end

  // ---- Read data ----
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (accepting && address_phase) begin
      if (is_id && !ahb_hwrite) begin
        ahb_hrdata <= ID_VALUE;
      end else if (is_status && !ahb_hwrite) begin
        ahb_hrdata <= {31'd0, ready_sync};
      end else begin
        ahb_hrdata <= 32'd0;
      end
    end else if (state == S_REQUEST && ack_sync && !host_write) begin
      ahb_hrdata <= host_rdata;
    end
  end

  // ---- Request and held data ----
  // The held registers have no reset. A reset of hclk in mid-handshake must
  // not change the data that the dfe_clk side may be sampling.
  always_ff @(posedge hclk) begin
    if (accepting && address_phase && size_ok && is_dfe) begin
      host_addr  <= word;
      host_write <= ahb_hwrite;
    end
    if (state == S_DATA) begin
      host_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      host_req <= 1'b0;
    end else if (state_next == S_REQUEST) begin
      host_req <= 1'b1;
    end else begin
      host_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      req_low_count <= 2'd0;
    end else if (host_req) begin
      req_low_count <= 2'd0;
    end else if (req_low_count != 2'd3) begin
      req_low_count <= req_low_count + 2'd1;
    end
  end

endmodule
