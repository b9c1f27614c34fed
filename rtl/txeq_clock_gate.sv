// ============================================================================
// txeq_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module txeq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
