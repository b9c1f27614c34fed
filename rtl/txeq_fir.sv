// ============================================================================
// txeq_fir.sv : complex equalizer for four interleaved chains
// ============================================================================

module txeq_fir
  import txeq_pkg::*;
(
  input  logic                  dfe_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  din_valid,
  input  logic [1:0]            din_slot,
  input  logic [WORD_BITS-1:0]  din_data,

  input  logic                  coef_we,
  input  logic [4:0]            coef_addr,
  input  logic [TAP_BITS-1:0]   coef_data,
  input  logic [SLOTS-1:0]      coef_swap,
  input  logic                  clear_errors,

  output logic                  dout_valid,
  output logic [1:0]            dout_slot,
  output logic [WORD_BITS-1:0]  dout_data,
  output logic                  dout_frame,
  output logic [SLOTS-1:0]      bank,
  output logic [SLOTS-1:0]      swap_pending,
  output logic                  slot_error
);

  localparam int COUNT_BITS   = $clog2(FRAME_SAMPLES);
  localparam int LINE         = SLOTS * (TAPS - 1) + 1;
  localparam int FILL_BITS    = $clog2(LINE);
  localparam int STAGES       = 9;

  localparam int MCAND_BITS   = SAMPLE_BITS + 1;
  localparam int MPLIER_BITS  = COEF_BITS + 2;
  localparam int DIGITS       = MPLIER_BITS / 2;
  localparam int PRODUCT_BITS = MCAND_BITS + COEF_BITS;
  localparam int SUM_BITS     = PRODUCT_BITS + $clog2(TAPS);

  localparam logic [SUM_BITS-1:0] HALF = SUM_BITS'(1) << (COEF_FRAC - 1);

  typedef logic [PRODUCT_BITS-1:0] product_t;
  typedef logic [SUM_BITS-1:0]     total_t;

  // ---- Arithmetic helpers --------------------------------------------------

  // Carry-save results are returned as {carry, sum}.
  function automatic logic [2*PRODUCT_BITS-1:0] compress(
    input product_t a,
    input product_t b,
    input product_t c
  );
    product_t sum;
    product_t carry;

    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 Booth digits, each as {negative, double, single}. A digit of
  // -0 is coded as zero.
  function automatic logic [3*DIGITS-1:0] recode(input logic [MPLIER_BITS-1:0] multiplier);
    logic [MPLIER_BITS:0] bits;
    logic [2:0]           window;

    bits = {multiplier, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      window         = bits[2*j +: 3];
      recode[3*j]    = window[1] ^ window[0];
      recode[3*j+1]  = window == 3'b011 || window == 3'b100;
      recode[3*j+2]  = window[2] && !(window[1] && window[0]);
    end
  endfunction

  // Booth product left in carry-save form. A negative digit gives the
  // inverted row, and its +1 is collected in one extra row of corrections.
  function automatic logic [2*PRODUCT_BITS-1:0] multiply(
    input logic [MCAND_BITS-1:0] multiplicand,
    input logic [3*DIGITS-1:0]   digits
  );
    product_t                  single;
    product_t                  double;
    product_t                  rows [DIGITS];
    product_t                  corrections;
    logic [2*PRODUCT_BITS-1:0] level_1a;
    logic [2*PRODUCT_BITS-1:0] level_1b;
    logic [2*PRODUCT_BITS-1:0] level_2;
    logic [2*PRODUCT_BITS-1:0] level_3;

    single      = product_t'(signed'(multiplicand));
    double      = single << 1;
    corrections = '0;

    for (int j = 0; j < DIGITS; j++) begin
      rows[j]          = ({PRODUCT_BITS{digits[3*j]}} & single)
                       | ({PRODUCT_BITS{digits[3*j+1]}} & double);
      rows[j]          = (rows[j] ^ {PRODUCT_BITS{digits[3*j+2]}}) << (2 * j);
      corrections[2*j] = digits[3*j+2];
    end

    level_1a = compress(rows[0], rows[1], rows[2]);
    level_1b = compress(rows[3], rows[4], rows[5]);
    level_2  = compress(level_1a[PRODUCT_BITS-1:0], level_1a[2*PRODUCT_BITS-1:PRODUCT_BITS],
                        level_1b[PRODUCT_BITS-1:0]);
    level_3  = compress(level_2[PRODUCT_BITS-1:0], level_2[2*PRODUCT_BITS-1:PRODUCT_BITS],
                        level_1b[2*PRODUCT_BITS-1:PRODUCT_BITS]);
    return compress(level_3[PRODUCT_BITS-1:0], level_3[2*PRODUCT_BITS-1:PRODUCT_BITS],
                    corrections);
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] round_saturate(input total_t total);
    total_t rounded;
    logic   overflow;

    rounded  = $signed(total) >>> COEF_FRAC;
    overflow = rounded[SUM_BITS-1:SAMPLE_BITS-1] != '0
            && rounded[SUM_BITS-1:SAMPLE_BITS-1] != '1;
    if (overflow) begin
      round_saturate = {total[SUM_BITS-1], {(SAMPLE_BITS-1){!total[SUM_BITS-1]}}};
    end else begin
      round_saturate = rounded[SAMPLE_BITS-1:0];
    end
  endfunction

  function automatic logic [MCAND_BITS-1:0] widen(input logic [SAMPLE_BITS-1:0] part);
    return {part[SAMPLE_BITS-1], part};
  endfunction

  // ---- Stage 1: input register and control pipeline -----------------------

  // din drives these flops and nothing else, to keep the setup that the lane
  // asks of the port small. Every decision on a sample is taken in stage 2.
  logic [STAGES-1:1]      stage_valid;
  logic [STAGES-1:1][1:0] stage_slot;
  logic [WORD_BITS-1:0]   sample;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], din_valid};
    end
  end

  always_ff @(posedge dfe_clk) begin
    stage_slot <= {stage_slot[STAGES-2:1], din_slot};
    sample     <= din_data;
  end

  // ---- Frame and slot counters ---------------------------------------------

  logic [COUNT_BITS-1:0] frame_count;
  logic                  slot_mismatch;
  logic                  boundary;

  assign slot_mismatch = stage_valid[1] && stage_slot[1] != frame_count[1:0];
  assign boundary      = stage_valid[1] && stage_slot[1] == 2'd0
                      && frame_count[COUNT_BITS-1:2] == '0;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (stage_valid[1]) begin
      frame_count <= {frame_count[COUNT_BITS-1:2], stage_slot[1]} + 1'b1;
    end
  end

  // The clear is not delayed like din, so it meets the mismatch of the sample
  // that was on din in the cycle before it. The mismatch wins.
  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      slot_error <= 1'b0;
    end else if (slot_mismatch) begin
      slot_error <= 1'b1;
    end else if (clear_errors) begin
      slot_error <= 1'b0;
    end
  end

  // ---- History after reset ------------------------------------------------

  // The delay line is not reset. Instead, tap k reads a zero coefficient
  // until 4k valid samples have arrived since reset.
  logic [FILL_BITS-1:0] fill_count;
  logic [TAPS-1:0]      tap_filled;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (stage_valid[1] && fill_count != FILL_BITS'(LINE - 1)) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_filled[tap] = fill_count >= FILL_BITS'(SLOTS * tap);
    end
  end

  // ---- Coefficient banks ---------------------------------------------------

  logic [TAPS-1:0][TAP_BITS-1:0] taps;

  txeq_coef_bank u_bank (
    .dfe_clk      (dfe_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_data    (coef_data),
    .coef_swap    (coef_swap),
    .boundary     (boundary),
    .sample_slot  (stage_slot[1]),
    .tap_filled   (tap_filled),
    .taps         (taps),
    .bank         (bank),
    .swap_pending (swap_pending)
  );

  // ---- Frame flag beside the data ------------------------------------------

  logic [STAGES-1:2] stage_frame;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      stage_frame <= '0;
    end else begin
      stage_frame <= {stage_frame[STAGES-2:2], boundary};
    end
  end

  // ---- Stage 2: line head --------------------------------------------------

  logic [WORD_BITS-1:0] line_head;

  always_ff @(posedge dfe_clk) begin
    line_head <= sample;
  end

  // ---- Stage 3: delay line -------------------------------------------------

  // line[4k] holds x[n-k] of the chain in stage 3. The line steps only on
  // valid samples, so idle cycles never mix chains.
  logic [LINE-1:0][WORD_BITS-1:0] line;

  always_ff @(posedge dfe_clk) begin
    if (stage_valid[2]) begin
      line <= {line[LINE-2:0], line_head};
    end
  end

  // ---- Stages 3 to 6: one complex product per tap -------------------------

  // Three real products: hr(xr+xi), xr(hi-hr) and xi(hr+hi).
  logic [TAPS-1:0][PRODUCT_BITS-1:0] term_real;
  logic [TAPS-1:0][PRODUCT_BITS-1:0] term_imag;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [MPLIER_BITS-1:0]    coef_real;
    logic [MPLIER_BITS-1:0]    coef_imag;
    logic [3*DIGITS-1:0]       digits [3];
    logic [WORD_BITS-1:0]      source;
    logic [WORD_BITS-1:0]      operand;
    logic [MCAND_BITS-1:0]     sample_sum;
    logic [2*PRODUCT_BITS-1:0] partial [3];
    product_t                  product [3];
    product_t                  real_reg;
    product_t                  imag_reg;

    // x[n-k] before and after it enters stage 3
    if (tap == 0) begin : g_first
      assign source = line_head;
    end else begin : g_later
      assign source = line[SLOTS*tap-1];
    end
    assign operand = line[SLOTS*tap];

    // The coefficient sums are Booth-coded here, a stage ahead of the
    // multipliers, to keep the digit decode out of stage 3.
    assign coef_real = MPLIER_BITS'(signed'(taps[tap][TAP_BITS-1:COEF_BITS]));
    assign coef_imag = MPLIER_BITS'(signed'(taps[tap][COEF_BITS-1:0]));

    always_ff @(posedge dfe_clk) begin
      digits[0]  <= recode(coef_real);
      digits[1]  <= recode(coef_imag - coef_real);
      digits[2]  <= recode(coef_real + coef_imag);
      sample_sum <= widen(source[WORD_BITS-1:SAMPLE_BITS]) + widen(source[SAMPLE_BITS-1:0]);
    end

    always_ff @(posedge dfe_clk) begin
      partial[0] <= multiply(sample_sum, digits[0]);
      partial[1] <= multiply(widen(operand[WORD_BITS-1:SAMPLE_BITS]), digits[1]);
      partial[2] <= multiply(widen(operand[SAMPLE_BITS-1:0]), digits[2]);
    end

    always_ff @(posedge dfe_clk) begin
      product[0] <= partial[0][PRODUCT_BITS-1:0] + partial[0][2*PRODUCT_BITS-1:PRODUCT_BITS];
      product[1] <= partial[1][PRODUCT_BITS-1:0] + partial[1][2*PRODUCT_BITS-1:PRODUCT_BITS];
      product[2] <= partial[2][PRODUCT_BITS-1:0] + partial[2][2*PRODUCT_BITS-1:PRODUCT_BITS];
    end

    always_ff @(posedge dfe_clk) begin
      real_reg <= product[0] - product[2];
      imag_reg <= product[0] + product[1];
    end

    assign term_real[tap] = real_reg;
    assign term_imag[tap] = imag_reg;
  end

  // ---- Stages 7 and 8: tap sum ---------------------------------------------

  total_t [1:0] total;

  for (genvar part = 0; part < 2; part++) begin : g_part
    total_t sum_row;
    total_t carry_row;
    total_t sum_reg;
    total_t carry_reg;

    // The rounding half enters as the first carry-save row.
    always_comb begin
      total_t addend;
      total_t carry;

      sum_row   = HALF;
      carry_row = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        addend    = total_t'(signed'(part == 0 ? term_real[tap] : term_imag[tap]));
        carry     = ((sum_row & carry_row) | (sum_row & addend) | (carry_row & addend)) << 1;
        sum_row   = sum_row ^ carry_row ^ addend;
        carry_row = carry;
      end
    end

    always_ff @(posedge dfe_clk) begin
      sum_reg   <= sum_row;
      carry_reg <= carry_row;
    end

    always_ff @(posedge dfe_clk) begin
      total[part] <= sum_reg + carry_reg;
    end
  end

  // ---- Stage 9: round, saturate and output register ------------------------

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_slot  <= '0;
      dout_data  <= '0;
      dout_frame <= 1'b0;
    end else begin
      dout_valid <= stage_valid[STAGES-1];
      dout_slot  <= stage_valid[STAGES-1] ? stage_slot[STAGES-1] : 2'd0;
      dout_data  <= stage_valid[STAGES-1]
                  ? {round_saturate(total[0]), round_saturate(total[1])} : '0;
      dout_frame <= stage_frame[STAGES-1];
    end
  end

endmodule
