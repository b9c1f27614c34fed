// ============================================================================
// txeq_correlator.sv : sign-bit correlator over 32 lags
// ============================================================================

module txeq_correlator
  import txeq_pkg::*;
(
  input  logic        dfe_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        abort,
  input  logic [1:0]  slot,

  input  logic        tx_valid,
  input  logic [1:0]  tx_slot,
  input  logic [1:0]  tx_sign,
  input  logic        tx_frame,
  input  logic        obs_valid,
  input  logic [1:0]  obs_slot,
  input  logic [1:0]  obs_sign,

  output logic        busy,
  output logic        done,
  output logic [4:0]  lag,
  output logic [12:0] peak,
  output logic        overrun
);

  localparam int STEPS      = CORR_SAMPLES + CORR_LAGS - 1;
  localparam int COUNT_BITS = $clog2(STEPS + 1);
  localparam int RING_BITS  = $clog2(CORR_LAGS);
  localparam int SUM_BITS   = $clog2(CORR_SAMPLES) + 2;
  localparam int MAG_BITS   = $clog2(CORR_SAMPLES) + 1;

  // ---- Clock gate ----
  logic clk_corr;
  logic corr_enable;

  assign corr_enable = busy | done | start | ~rst_n;

  txeq_clock_gate u_clock_gate (
    .clk         (dfe_clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_corr)
  );

  // ---- Window start ----
  logic                  accept;
  logic                  armed;
  logic                  seek;
  logic                  open;
  logic [1:0]            slot_q;
  logic                  boundary;
  logic                  tx_match;
  logic                  first;
  logic                  x_take;
  logic                  o_take;
  logic                  finish;
  logic [COUNT_BITS-1:0] x_count;
  logic [COUNT_BITS-1:0] o_count;
  logic [COUNT_BITS-1:0] step;

  assign accept   = start & ~busy;
  assign boundary = armed & tx_valid & tx_frame;
  assign tx_match = busy & tx_valid & (tx_slot == slot_q);
  assign first    = (boundary | seek) & tx_match;
  assign x_take   = tx_match & (open | first) & (x_count < COUNT_BITS'(CORR_SAMPLES));
  assign o_take   = busy & open & obs_valid & (obs_slot == slot_q) & (o_count < COUNT_BITS'(STEPS));

  always_ff @(posedge clk_corr) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      armed <= 1'b0;
      seek  <= 1'b0;
      open  <= 1'b0;
    end else begin
      done <= finish & ~abort;
      if (accept) begin
        busy  <= 1'b1;
        armed <= 1'b1;
        seek  <= 1'b0;
        open  <= 1'b0;
      end else if (finish || abort) begin
        busy <= 1'b0;
      end else if (busy) begin
        armed <= armed & ~boundary;
        seek  <= (seek | boundary) & ~first;
        open  <= open | first;
      end
    end
  end

  // ---- Sign buffers ----
  // Either stream may run ahead of the other by up to the ring depth. A
  // term is formed only when x[j] and o[j] are both in, so the sums do not
  // depend on the order of arrival.
  logic [1:0]            x_ring [CORR_LAGS];
  logic [1:0]            o_ring [CORR_LAGS];
  logic                  fire;
  logic                  fired;
  logic                  fired_twice;
  logic                  x_ready;
  logic [COUNT_BITS-1:0] x_lead;
  logic [COUNT_BITS-1:0] o_lead;
  logic [COUNT_BITS-1:0] lead_limit;

  // A step needs two cycles, one for each half of the lag sums
  assign x_ready    = (x_count > step) | (step >= COUNT_BITS'(CORR_SAMPLES));
  assign fire       = busy & ~fired & (step < COUNT_BITS'(STEPS)) & (o_count > step) & x_ready;
  assign x_lead     = x_count - step;
  assign o_lead     = o_count - step;
  assign lead_limit = COUNT_BITS'(CORR_LAGS) + COUNT_BITS'(fire);
  assign overrun    = (x_take & (x_lead >= lead_limit)) | (o_take & (o_lead >= lead_limit));

  always_ff @(posedge clk_corr) begin
    if (accept) begin
      slot_q  <= slot;
      x_count <= '0;
      o_count <= '0;
      step    <= '0;
    end else begin
      if (x_take)
        x_count <= x_count + 1'b1;
      if (o_take)
        o_count <= o_count + 1'b1;
      if (fire)
        step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk_corr) begin
    if (x_take)
      x_ring[x_count[RING_BITS-1:0]] <= tx_sign;
    if (o_take)
      o_ring[o_count[RING_BITS-1:0]] <= obs_sign;
  end

  // ---- Lag window ----
  // window_sign[l] holds the sign of x[j-l] while o[j] is in y_sign.
  logic [CORR_LAGS-1:0] window_valid;
  logic [1:0]           window_sign [CORR_LAGS];
  logic [1:0]           y_sign;

  always_ff @(posedge clk_corr) begin
    if (!rst_n || accept) begin
      window_valid <= '0;
      fired        <= 1'b0;
      fired_twice  <= 1'b0;
    end else begin
      fired       <= fire;
      fired_twice <= fired;
      if (fire)
        window_valid <= {window_valid[CORR_LAGS-2:0], step < COUNT_BITS'(CORR_SAMPLES)};
    end
  end

  always_ff @(posedge clk_corr) begin
    if (fire) begin
      window_sign[0] <= x_ring[step[RING_BITS-1:0]];
      for (int l = 1; l < CORR_LAGS; l++)
        window_sign[l] <= window_sign[l-1];
      y_sign <= o_ring[step[RING_BITS-1:0]];
    end
  end

  // ---- Lag sums ----
  // The sums circulate through head and tail every cycle, so head holds
  // lags p + HALF * phase. Each term sx * conj(sy) is +-2 in exactly one
  // part, so the sums are kept halved and one part moves by one.
  localparam int HALF = CORR_LAGS / 2;

  logic                       phase;
  logic [1:0]                 clearing;
  logic                       adding;
  logic signed [SUM_BITS-1:0] head_re [HALF];
  logic signed [SUM_BITS-1:0] head_im [HALF];
  logic signed [SUM_BITS-1:0] tail_re [HALF];
  logic signed [SUM_BITS-1:0] tail_im [HALF];
  logic signed [1:0]          term_re [HALF];
  logic signed [1:0]          term_im [HALF];

  assign adding = fired | fired_twice;

  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      logic [1:0] x_sign;
      logic       x_valid;
      logic       differ_r;
      logic       differ_i;
      logic       cross_r;
      logic       cross_i;
      x_sign   = phase ? window_sign[p + HALF] : window_sign[p];
      x_valid  = adding & (phase ? window_valid[p + HALF] : window_valid[p]);
      differ_r = x_sign[1] ^ y_sign[1];
      differ_i = x_sign[0] ^ y_sign[0];
      cross_r  = x_sign[0] ^ y_sign[1];
      cross_i  = x_sign[1] ^ y_sign[0];
      if (!x_valid)
        term_re[p] = 2'sd0;
      else if (!differ_r && !differ_i)
        term_re[p] = 2'sd1;
      else if (differ_r && differ_i)
        term_re[p] = -2'sd1;
      else
        term_re[p] = 2'sd0;
      if (!x_valid)
        term_im[p] = 2'sd0;
      else if (!cross_r && cross_i)
        term_im[p] = 2'sd1;
      else if (cross_r && !cross_i)
        term_im[p] = -2'sd1;
      else
        term_im[p] = 2'sd0;
    end
  end

  // Both halves pass through zero in the two cycles after the command. The
  // clear comes from flops, because it loads every tail bit, and the first
  // term cannot arrive before the fourth cycle.
  always_ff @(posedge clk_corr) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;
    clearing <= {clearing[0], accept};
  end

  always_ff @(posedge clk_corr) begin
    for (int p = 0; p < HALF; p++) begin
      head_re[p] <= tail_re[p];
      head_im[p] <= tail_im[p];
      if (|clearing) begin
        tail_re[p] <= '0;
        tail_im[p] <= '0;
      end else begin
        tail_re[p] <= head_re[p] + SUM_BITS'(term_re[p]);
        tail_im[p] <= head_im[p] + SUM_BITS'(term_im[p]);
      end
    end
  end

  // ---- Peak search ----
  // Head is read at position p for two cycles, which gives lags p and
  // p + HALF in either order. Each half keeps its own best, found with a
  // strict compare in rising lag order, and the lower half wins a tie.
  logic                       searching;
  logic [RING_BITS:0]         search_count;
  logic                       issue;
  logic                       select_valid;
  logic                       select_last;
  logic [4:0]                 select_lag;
  logic signed [SUM_BITS-1:0] select_re;
  logic signed [SUM_BITS-1:0] select_im;
  logic                       absolute_valid;
  logic                       absolute_last;
  logic [4:0]                 absolute_lag;
  logic [MAG_BITS-1:0]        absolute_re;
  logic [MAG_BITS-1:0]        absolute_im;
  logic                       magnitude_valid;
  logic                       magnitude_last;
  logic [4:0]                 magnitude_lag;
  logic [MAG_BITS-1:0]        magnitude;
  logic [MAG_BITS-1:0]        best_magnitude [2];
  logic [4:0]                 best_lag       [2];
  logic                       upper;

  assign issue = searching & ~search_count[RING_BITS];
  assign upper = best_magnitude[1] > best_magnitude[0];

  // An abort also clears finish, which would otherwise wait behind the
  // stopped clock and pulse done at the next accept.
  always_ff @(posedge clk_corr) begin
    if (!rst_n || accept || abort) begin
      searching       <= 1'b0;
      select_valid    <= 1'b0;
      absolute_valid  <= 1'b0;
      magnitude_valid <= 1'b0;
      finish          <= 1'b0;
    end else begin
      if (busy && !searching && !adding && step == COUNT_BITS'(STEPS))
        searching <= 1'b1;
      else if (finish)
        searching <= 1'b0;
      select_valid    <= issue;
      absolute_valid  <= select_valid;
      magnitude_valid <= absolute_valid;
      finish          <= magnitude_valid & magnitude_last;
    end
  end

  always_ff @(posedge clk_corr) begin
    if (!searching)
      search_count <= '0;
    else if (issue)
      search_count <= search_count + 1'b1;

    select_re   <= head_re[search_count[RING_BITS-1:1]];
    select_im   <= head_im[search_count[RING_BITS-1:1]];
    select_lag  <= {phase, search_count[RING_BITS-1:1]};
    select_last <= search_count[RING_BITS-1:0] == '1;

    absolute_re   <= MAG_BITS'(select_re[SUM_BITS-1] ? -select_re : select_re);
    absolute_im   <= MAG_BITS'(select_im[SUM_BITS-1] ? -select_im : select_im);
    absolute_lag  <= select_lag;
    absolute_last <= select_last;

    magnitude      <= absolute_re + absolute_im;
    magnitude_lag  <= absolute_lag;
    magnitude_last <= absolute_last;
  end

  always_ff @(posedge clk_corr) begin
    for (int h = 0; h < 2; h++) begin
      if (accept) begin
        best_magnitude[h] <= '0;
        best_lag[h]       <= 5'(h * HALF);
      end else if (magnitude_valid && magnitude_lag[4] == 1'(h)
                   && magnitude > best_magnitude[h]) begin
        best_magnitude[h] <= magnitude;
        best_lag[h]       <= magnitude_lag;
      end
    end
  end

  // ---- Result ----
  always_ff @(posedge clk_corr) begin
    if (!rst_n) begin
      lag  <= '0;
      peak <= '0;
    end else if (finish && !abort) begin
      lag  <= upper ? best_lag[1] : best_lag[0];
      peak <= 13'({upper ? best_magnitude[1] : best_magnitude[0], 1'b0});
    end
  end

endmodule
