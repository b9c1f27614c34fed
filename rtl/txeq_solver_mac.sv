// ============================================================================
// txeq_solver_mac.sv : pipelined multiply-accumulate of the tap solver
// ============================================================================

module txeq_solver_mac #(
  parameter int TAG_BITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       in_valid,
  input  logic [25:0]                in_a,
  input  logic [25:0]                in_b,
  input  logic [52:0]                in_init,
  input  logic                       in_negate,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic [TAG_BITS-1:0]        in_tag,

  output logic                       out_valid,
  output logic [52:0]                out_sum,
  output logic [TAG_BITS-1:0]        out_tag
);

  localparam int WIDTH     = 26;
  localparam int ACC_BITS  = 53;
  localparam int DIGITS    = WIDTH / 2;
  localparam int PP_BITS   = WIDTH + 1;
  localparam int LOW_BITS  = 18;
  localparam int MID_BITS  = 18;
  localparam int MID_TOP   = LOW_BITS + MID_BITS - 1;
  localparam int HIGH_BITS = ACC_BITS - LOW_BITS - MID_BITS;

  typedef logic [ACC_BITS-1:0] row_t;

  // ---- Carry-save adder ----

  function automatic row_t csa_sum(input row_t x, input row_t y, input row_t z);
    return x ^ y ^ z;
  endfunction

  function automatic row_t csa_carry(input row_t x, input row_t y, input row_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Sign extension of every partial product is replaced by an inverted sign
  // bit and one constant, so the constant is the sum of -2^(WIDTH+2k).
  function automatic row_t sign_constant();
    row_t  total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (row_t'(1) << (WIDTH + 2 * k));
    end
    return total;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  // ---- Stage 1: Booth partial products, three CSA levels ----

  logic [WIDTH:0]      b_ext;
  logic [PP_BITS-1:0]  a_one;
  logic [PP_BITS-1:0]  a_two;
  row_t                rows [DIGITS+2];
  row_t                level1 [10];
  row_t                level2 [7];
  row_t                level3 [5];

  assign b_ext = {in_b, 1'b0};
  assign a_one = {in_a[WIDTH-1], in_a};
  assign a_two = {in_a, 1'b0};

  always_comb begin
    row_t                negative_bits;
    logic                digit_negative;
    logic                digit_one;
    logic                digit_two;
    logic [PP_BITS-1:0]  magnitude;
    logic [PP_BITS-1:0]  product;

    negative_bits = '0;
    for (int k = 0; k < DIGITS; k++) begin
      digit_negative = b_ext[2*k+2] ^ in_negate;
      digit_one      = b_ext[2*k+1] ^ b_ext[2*k];
      digit_two      = (b_ext[2*k+2] & ~b_ext[2*k+1] & ~b_ext[2*k])
                     | (~b_ext[2*k+2] & b_ext[2*k+1] & b_ext[2*k]);
      magnitude      = digit_one ? a_one : (digit_two ? a_two : '0);
      product        = digit_negative ? ~magnitude : magnitude;
      rows[k]        = row_t'({~product[PP_BITS-1], product[PP_BITS-2:0]}) << (2 * k);
      negative_bits[2*k] = digit_negative;
    end
    rows[DIGITS]   = negative_bits | SIGN_CONSTANT;
    rows[DIGITS+1] = in_init;
  end

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g]   = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    for (int g = 0; g < 3; g++) begin
      level2[2*g]   = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      level3[2*g]   = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
  end

  row_t                 m1_rows [5];
  logic                 m1_valid;
  logic                 m1_first;
  logic                 m1_last;
  logic [TAG_BITS-1:0]  m1_tag;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++) begin
      m1_rows[r] <= level3[r];
    end
    m1_first <= in_first;
    m1_last <= in_last;
    m1_tag <= in_tag;
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= in_valid;
    end
  end

  // ---- Stage 2: three CSA levels to one sum and one carry row ----

  row_t  level4_sum;
  row_t  level4_carry;
  row_t  level5_sum;
  row_t  level5_carry;

  assign level4_sum   = csa_sum(m1_rows[0], m1_rows[1], m1_rows[2]);
  assign level4_carry = csa_carry(m1_rows[0], m1_rows[1], m1_rows[2]);
  assign level5_sum   = csa_sum(level4_sum, level4_carry, m1_rows[3]);
  assign level5_carry = csa_carry(level4_sum, level4_carry, m1_rows[3]);

  row_t                 m2_sum;
  row_t                 m2_carry;
  logic                 m2_valid;
  logic                 m2_first;
  logic                 m2_last;
  logic [TAG_BITS-1:0]  m2_tag;

  always_ff @(posedge clk) begin
    m2_sum <= csa_sum(level5_sum, level5_carry, m1_rows[4]);
    m2_carry <= csa_carry(level5_sum, level5_carry, m1_rows[4]);
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_tag <= m1_tag;
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  // ---- Stage 3: carry-save accumulator ----

  row_t                 acc_sum;
  row_t                 acc_carry;
  row_t                 acc_in_sum;
  row_t                 acc_in_carry;
  row_t                 acc_mid_sum;
  row_t                 acc_mid_carry;
  logic                 acc_done;
  logic [TAG_BITS-1:0]  acc_tag;

  assign acc_in_sum    = m2_first ? '0 : acc_sum;
  assign acc_in_carry  = m2_first ? '0 : acc_carry;
  assign acc_mid_sum   = csa_sum(acc_in_sum, acc_in_carry, m2_sum);
  assign acc_mid_carry = csa_carry(acc_in_sum, acc_in_carry, m2_sum);

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      acc_sum <= csa_sum(acc_mid_sum, acc_mid_carry, m2_carry);
      acc_carry <= csa_carry(acc_mid_sum, acc_mid_carry, m2_carry);
    end
    acc_tag <= m2_tag;
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= m2_valid & m2_last;
    end
  end

  // ---- Stages 4 and 5: carry-select add ----

  // The middle and high parts are added for both carries in stage 4, so
  // stage 5 only selects and no adder is wider than 19 bits.
  logic [LOW_BITS:0]     low_sum;
  logic [MID_BITS:0]     mid_sum [2];
  logic [HIGH_BITS-1:0]  high_sum [2];
  logic                  low_done;
  logic [TAG_BITS-1:0]   low_tag;
  logic [MID_BITS+1:0]   mid_plus;
  logic [HIGH_BITS:0]    high_plus;
  logic [MID_BITS:0]     mid_pick;

  assign mid_plus  = {acc_sum[MID_TOP:LOW_BITS], 1'b1} + {acc_carry[MID_TOP:LOW_BITS], 1'b1};
  assign high_plus = {acc_sum[ACC_BITS-1:MID_TOP+1], 1'b1} + {acc_carry[ACC_BITS-1:MID_TOP+1], 1'b1};
  assign mid_pick  = low_sum[LOW_BITS] ? mid_sum[1] : mid_sum[0];

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, acc_sum[LOW_BITS-1:0]} + {1'b0, acc_carry[LOW_BITS-1:0]};
    mid_sum[0] <= {1'b0, acc_sum[MID_TOP:LOW_BITS]} + {1'b0, acc_carry[MID_TOP:LOW_BITS]};
    mid_sum[1] <= mid_plus[MID_BITS+1:1];
    high_sum[0] <= acc_sum[ACC_BITS-1:MID_TOP+1] + acc_carry[ACC_BITS-1:MID_TOP+1];
    high_sum[1] <= high_plus[HIGH_BITS:1];
    low_tag <= acc_tag;
    if (!rst_n) begin
      low_done <= 1'b0;
    end else begin
      low_done <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    out_sum <= {mid_pick[MID_BITS] ? high_sum[1] : high_sum[0], mid_pick[MID_BITS-1:0], low_sum[LOW_BITS-1:0]};
    out_tag <= low_tag;
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= low_done;
    end
  end

endmodule
