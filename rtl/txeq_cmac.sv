// ============================================================================
// txeq_cmac.sv : conjugate complex multiply-accumulate over four entries
// ============================================================================

module txeq_cmac
  import txeq_pkg::*;
#(
  parameter int ACC_BITS = 37
) (
  input  logic                          clk,
  input  logic                          valid,
  input  logic                          first,
  input  logic                          negate,
  input  logic signed [SAMPLE_BITS-1:0] a_re,
  input  logic signed [SAMPLE_BITS-1:0] a_im,
  input  logic signed [SAMPLE_BITS-1:0] b_re,
  input  logic signed [SAMPLE_BITS-1:0] b_im,
  output logic signed [ACC_BITS-1:0]    head_re,
  output logic signed [ACC_BITS-1:0]    head_im
);

  // conj(a) * b with three multipliers:
  //   k0 = b_re (a_re - a_im), k1 = a_re (b_im - b_re), k2 = a_im (b_re + b_im)
  //   Re = k0 + k2, Im = k0 + k1
  localparam int MULTS        = 3;
  localparam int TERM_BITS    = SAMPLE_BITS + 1;
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS + 1;
  localparam int ENTRIES      = 4;

  // ---- Stage 0: pre-add ----

  logic signed [SAMPLE_BITS-1:0] factor_q [MULTS];
  logic signed [TERM_BITS-1:0]    term_q   [MULTS];
  logic                          first_s0_q;
  logic                          negate_s0_q;

  // Operands of a masked slot are zeroed, and its products add nothing.
  always_ff @(posedge clk) begin
    if (valid) begin
      factor_q[0] <= b_re;
      factor_q[1] <= a_re;
      factor_q[2] <= a_im;
      term_q[0]   <= TERM_BITS'(a_re) - TERM_BITS'(a_im);
      term_q[1]   <= TERM_BITS'(b_im) - TERM_BITS'(b_re);
      term_q[2]   <= TERM_BITS'(b_re) + TERM_BITS'(b_im);
    end else begin
      factor_q[0] <= '0;
      factor_q[1] <= '0;
      factor_q[2] <= '0;
      term_q[0]   <= '0;
      term_q[1]   <= '0;
      term_q[2]   <= '0;
    end
    first_s0_q  <= first;
    negate_s0_q <= negate;
  end

  // ---- Stage 1: partial products ----

  // Products are kept in carry-save form here, and every carry chain of the
  // unit falls in stage 2 or 3.
  logic [PRODUCT_BITS-1:0] sum     [MULTS];
  logic [PRODUCT_BITS-1:0] carry   [MULTS];
  logic [PRODUCT_BITS-1:0] sum_q   [MULTS];
  logic [PRODUCT_BITS-1:0] carry_q [MULTS];
  logic                    first_s1_q;

  // With negate set, all three products change sign, so the slot subtracts
  // conj(a) * b from its entry.
  for (genvar m = 0; m < MULTS; m++) begin : g_mult
    txeq_booth #(
      .A_BITS (SAMPLE_BITS),
      .B_BITS (TERM_BITS),
      .P_BITS (PRODUCT_BITS)
    ) u_booth (
      .multiplicand   (factor_q[m]),
      .multiplier     (term_q[m]),
      .negate_product (negate_s0_q),
      .sum            (sum[m]),
      .carry          (carry[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTS; m++) begin
      sum_q[m]   <= sum[m];
      carry_q[m] <= carry[m];
    end
    first_s1_q <= first_s0_q;
  end

  // ---- Stage 2: combine ----

  // Sums wrap at PRODUCT_BITS, which is exact because Re and Im of conj(a) * b
  // lie within +-2^27. The four vectors are reduced to two by hand, so that
  // synthesis sees one plain adder for each part.
  function automatic logic [1:0][PRODUCT_BITS-1:0] reduce(input logic [PRODUCT_BITS-1:0] a,
                                                          input logic [PRODUCT_BITS-1:0] b,
                                                          input logic [PRODUCT_BITS-1:0] c);
    reduce[0] = a ^ b ^ c;
    reduce[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][PRODUCT_BITS-1:0] re_partial;
  logic [1:0][PRODUCT_BITS-1:0] re_pair;
  logic [1:0][PRODUCT_BITS-1:0] im_partial;
  logic [1:0][PRODUCT_BITS-1:0] im_pair;
  logic signed [PRODUCT_BITS-1:0] product_re_q;
  logic signed [PRODUCT_BITS-1:0] product_im_q;

  assign re_partial = reduce(sum_q[0], carry_q[0], sum_q[2]);
  assign re_pair    = reduce(re_partial[0], re_partial[1], carry_q[2]);
  assign im_partial = reduce(sum_q[0], carry_q[0], sum_q[1]);
  assign im_pair    = reduce(im_partial[0], im_partial[1], carry_q[1]);

  always_ff @(posedge clk) begin
    product_re_q <= re_pair[0] + re_pair[1];
    product_im_q <= im_pair[0] + im_pair[1];
  end

  // ---- Stage 3: accumulate ----

  // Four entries circulate, one through the adder in every cycle. The first
  // vector of a window drops the old sums, which clears every entry. The
  // entry is dropped a cycle before its add, to keep the wide clear fan-out
  // off the adder path.
  logic signed [ACC_BITS-1:0] ring_re_q [ENTRIES];
  logic signed [ACC_BITS-1:0] ring_im_q [ENTRIES];

  always_ff @(posedge clk) begin
    ring_re_q[0] <= first_s1_q ? '0 : ring_re_q[1];
    ring_im_q[0] <= first_s1_q ? '0 : ring_im_q[1];
    for (int entry = 1; entry < ENTRIES - 1; entry++) begin
      ring_re_q[entry] <= ring_re_q[entry+1];
      ring_im_q[entry] <= ring_im_q[entry+1];
    end
    ring_re_q[ENTRIES-1] <= ring_re_q[0] + ACC_BITS'(product_re_q);
    ring_im_q[ENTRIES-1] <= ring_im_q[0] + ACC_BITS'(product_im_q);
  end

  assign head_re = ring_re_q[0];
  assign head_im = ring_im_q[0];

endmodule
