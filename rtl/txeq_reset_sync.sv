// ============================================================================
// txeq_reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module txeq_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The only asynchronous flops of the design. They must stay out of the scan
  // chains, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
