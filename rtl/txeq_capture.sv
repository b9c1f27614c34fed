// ============================================================================
// txeq_capture.sv : capture writer and read port of one lane
// ============================================================================

module txeq_capture (
  input  logic        dfe_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  slot,
  input  logic [4:0]  delay,

  input  logic        tx_valid,
  input  logic [1:0]  tx_slot,
  input  logic [27:0] tx_data,
  input  logic        tx_frame,
  input  logic        obs_valid,
  input  logic [1:0]  obs_slot,
  input  logic [27:0] obs_data,

  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [27:0] rd_data,

  output logic        busy,
  output logic [9:0]  tx_count,
  output logic [9:0]  obs_count,
  output logic        overrun
);

  localparam int TX  = 0;
  localparam int OBS = 1;

  // ---- Clock gate ----
  logic clk_writer;
  logic writer_enable;

  assign writer_enable = busy | start | ~rst_n;

  txeq_clock_gate u_clock_gate (
    .clk         (dfe_clk),
    .enable      (writer_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_writer)
  );

  // ---- Window start ----
  logic       accept;
  logic       armed;
  logic       seek;
  logic       open;
  logic [1:0] slot_q;
  logic [4:0] skip;
  logic       boundary;
  logic       tx_match;
  logic       first;
  logic       obs_match;
  logic       finish;

  logic [9:0]  index   [2];
  logic [1:0]  take;
  logic [27:0] sample  [2];

  assign accept    = start & ~busy;
  assign boundary  = armed & tx_valid & tx_frame;
  assign tx_match  = busy & tx_valid & (tx_slot == slot_q);
  assign first     = (boundary | seek) & tx_match;
  assign obs_match = busy & open & obs_valid & (obs_slot == slot_q) & ~index[OBS][9];

  assign take[TX]    = tx_match & (open | first) & ~index[TX][9];
  assign take[OBS]   = obs_match & (skip == '0);
  assign sample[TX]  = tx_data;
  assign sample[OBS] = obs_data;

  always_ff @(posedge clk_writer) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      armed <= 1'b0;
      seek  <= 1'b0;
      open  <= 1'b0;
    end else if (accept) begin
      busy  <= 1'b1;
      armed <= 1'b1;
      seek  <= 1'b0;
      open  <= 1'b0;
    end else if (busy) begin
      busy  <= ~finish & ~abort;
      armed <= armed & ~boundary;
      seek  <= (seek | boundary) & ~first;
      open  <= open | first;
    end
  end

  always_ff @(posedge clk_writer) begin
    if (accept) begin
      slot_q <= slot;
      skip   <= delay;
    end else if (obs_match && skip != '0) begin
      skip <= skip - 5'd1;
    end
  end

  // ---- Word assembly and posting ----
  // The read port has priority. A complete word waits in word[] until a
  // cycle without a read of its SRAM, and a newer word overwrites it. An
  // abort drops the waiting word, because the writer's clock stops with busy.
  logic [27:0] low     [2];
  logic [55:0] word    [2];
  logic [7:0]  address [2];
  logic [9:0]  count   [2];
  logic [9:0]  count_next [2];
  logic [1:0]  pending;
  logic [1:0]  complete;
  logic [1:0]  read;
  logic [1:0]  post;
  logic [1:0]  lost;

  assign read[TX]  = rd_en & rst_n & ~rd_addr[9];
  assign read[OBS] = rd_en & rst_n & rd_addr[9];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      complete[w]   = take[w] & index[w][0];
      post[w]       = pending[w] & ~read[w] & rst_n;
      lost[w]       = pending[w] & read[w] & complete[w];
      count_next[w] = count[w] + ((post[w] | lost[w]) ? 10'd2 : 10'd0);
    end
  end

  assign finish  = count_next[TX][9] & count_next[OBS][9];
  assign overrun = |lost;

  always_ff @(posedge clk_writer) begin
    for (int w = 0; w < 2; w++) begin
      if (!rst_n) begin
        pending[w] <= 1'b0;
        count[w]   <= '0;
      end else if (accept) begin
        pending[w] <= 1'b0;
        count[w]   <= '0;
      end else begin
        pending[w] <= (complete[w] | (pending[w] & read[w])) & ~abort;
        count[w]   <= count_next[w];
      end
    end
  end

  always_ff @(posedge clk_writer) begin
    for (int w = 0; w < 2; w++) begin
      if (accept)
        index[w] <= '0;
      else if (take[w])
        index[w] <= index[w] + 10'd1;

      if (take[w] && !index[w][0])
        low[w] <= sample[w];

      if (complete[w]) begin
        word[w]    <= {sample[w], low[w]};
        address[w] <= index[w][8:1];
      end
    end
  end

  assign tx_count  = count[TX];
  assign obs_count = count[OBS];

  // ---- SRAMs ----
  logic [63:0] tx_rdata;
  logic [63:0] obs_rdata;

  txeq_sram_256x64 u_tx_sram (
    .clk   (dfe_clk),
    .ce    (read[TX] | post[TX]),
    .we    (post[TX]),
    .addr  (read[TX] ? rd_addr[8:1] : address[TX]),
    .wdata ({8'h00, word[TX]}),
    .rdata (tx_rdata)
  );

  txeq_sram_256x64 u_obs_sram (
    .clk   (dfe_clk),
    .ce    (read[OBS] | post[OBS]),
    .we    (post[OBS]),
    .addr  (read[OBS] ? rd_addr[8:1] : address[OBS]),
    .wdata ({8'h00, word[OBS]}),
    .rdata (obs_rdata)
  );

  // ---- Read data ----
  logic        returning;
  logic        return_window;
  logic        return_half;
  logic [63:0] return_word;

  always_ff @(posedge dfe_clk) begin
    returning     <= |read;
    return_window <= rd_addr[9];
    return_half   <= rd_addr[0];
  end

  assign return_word = return_window ? obs_rdata : tx_rdata;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n || !returning)
      rd_data <= '0;
    else if (return_half)
      rd_data <= return_word[55:28];
    else
      rd_data <= return_word[27:0];
  end

endmodule
