// ============================================================================
// txeq_booth.sv : radix-4 Booth multiplier with carry-save result
// ============================================================================

module txeq_booth #(
  parameter int A_BITS = 14,
  parameter int B_BITS = 15,
  parameter int P_BITS = A_BITS + B_BITS
) (
  input  logic signed [A_BITS-1:0] multiplicand,
  input  logic signed [B_BITS-1:0] multiplier,
  input  logic                     negate_product,
  output logic        [P_BITS-1:0] sum,
  output logic        [P_BITS-1:0] carry
);

  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROWS   = DIGITS + 2;

  // ---- Reduction plan ----

  function automatic int rows_after(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_after(level) > 2) level++;
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // Every row is kept at its width, and the sign extensions above it are
  // replaced by one constant row (the usual inverted-sign form).
  function automatic logic [P_BITS-1:0] sign_constant();
    logic [P_BITS-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) total = total + (P_BITS'(1) << (2 * j + A_BITS));
    return -total;
  endfunction

  // ---- Partial products ----

  logic [2*DIGITS:0] digits;
  logic [DIGITS-1:0] negate;
  logic [P_BITS-1:0] partial [ROWS];

  assign digits = (2 * DIGITS + 1)'($signed({multiplier, 1'b0}));

  // Inverting the sign of every digit negates the product. A zero digit then
  // gives an all-ones row, and the one added in its lowest place clears it.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic [2:0]      code;
    logic            one;
    logic            two;
    logic [A_BITS:0] select;
    logic [A_BITS:0] value;

    assign code      = digits[2*j+2 : 2*j];
    assign one       = code[0] ^ code[1];
    assign two       = (code == 3'b011) || (code == 3'b100);
    assign negate[j] = code[2] ^ negate_product;
    assign select    = one ? {multiplicand[A_BITS-1], multiplicand} : two ? {multiplicand, 1'b0} : '0;
    assign value     = select ^ {(A_BITS + 1){negate[j]}};

    assign partial[j] = P_BITS'({!value[A_BITS], value[A_BITS-1:0]}) << (2 * j);
  end

  // A negated row is completed by a one in its lowest place
  function automatic logic [P_BITS-1:0] spread(input logic [DIGITS-1:0] bits);
    logic [P_BITS-1:0] row;
    row = '0;
    for (int j = 0; j < DIGITS; j++) row[2*j] = bits[j];
    return row;
  endfunction

  assign partial[DIGITS]   = spread(negate);
  assign partial[DIGITS+1] = sign_constant();

  // ---- Carry-save reduction ----

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN     = rows_after(level);
    localparam int OUT    = rows_after(level + 1);
    localparam int GROUPS = IN / 3;

    logic [P_BITS-1:0] rows_in  [IN];
    logic [P_BITS-1:0] rows_out [OUT];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [P_BITS-1:0] a;
      logic [P_BITS-1:0] b;
      logic [P_BITS-1:0] c;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];

      assign rows_out[2*group]   = a ^ b ^ c;
      assign rows_out[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end
  end

  assign sum   = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
