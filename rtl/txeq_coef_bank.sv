// ============================================================================
// txeq_coef_bank.sv : double-banked taps of four chains
// ============================================================================

module txeq_coef_bank
  import txeq_pkg::*;
(
  input  logic                           dfe_clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           coef_we,
  input  logic [4:0]                     coef_addr,
  input  logic [TAP_BITS-1:0]            coef_data,
  input  logic [SLOTS-1:0]               coef_swap,

  input  logic                           boundary,
  input  logic [1:0]                     sample_slot,
  input  logic [TAPS-1:0]                tap_filled,

  output logic [TAPS-1:0][TAP_BITS-1:0]  taps,
  output logic [SLOTS-1:0]               bank,
  output logic [SLOTS-1:0]               swap_pending
);

  localparam logic [TAP_BITS-1:0] UNITY_TAP = TAP_BITS'(1) << (COEF_FRAC + COEF_BITS);

  // ---- Port register -------------------------------------------------------

  // The coefficient port is registered like din, so that writes and swap
  // requests keep their place against the samples.
  logic                write_request;
  logic [4:0]          write_addr;
  logic [TAP_BITS-1:0] write_data;
  logic [SLOTS-1:0]    swap_request;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      swap_request  <= '0;
    end else begin
      write_request <= coef_we;
      swap_request  <= coef_swap;
    end
  end

  always_ff @(posedge dfe_clk) begin
    write_addr <= coef_addr;
    write_data <= coef_data;
  end

  // ---- Bank flags ----------------------------------------------------------

  logic [SLOTS-1:0] take;
  logic [SLOTS-1:0] bank_next;

  assign take      = swap_pending & {SLOTS{boundary}};
  assign bank_next = bank ^ take;

  always_ff @(posedge dfe_clk) begin
    if (!rst_n) begin
      bank         <= '0;
      swap_pending <= '0;
    end else begin
      bank         <= bank_next;
      swap_pending <= (swap_pending | swap_request) & ~take;
    end
  end

  // ---- Tap storage ---------------------------------------------------------

  // Reset loads every word through its own clock gate, so the reset value
  // is folded into the two shared write buses.
  logic [TAP_BITS-1:0] write_zero;
  logic [TAP_BITS-1:0] write_unity;

  assign write_zero  = rst_n ? write_data : '0;
  assign write_unity = rst_n ? write_data : UNITY_TAP;

  logic [TAP_BITS-1:0] store [SLOTS][2][TAPS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar set = 0; set < 2; set++) begin : g_set
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_word
        logic                write_hit;
        logic                word_enable;
        logic                word_clk;
        logic [TAP_BITS-1:0] word;

        assign write_hit   = write_request
                          && write_addr[4:3] == 2'(slot)
                          && write_addr[2:0] == 3'(tap)
                          && bank[slot] != 1'(set);
        assign word_enable = write_hit || !rst_n;

        txeq_clock_gate u_gate (
          .clk         (dfe_clk),
          .enable      (word_enable),
          .test_enable (scan_en),
          .clk_gated   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= (tap == CENTRE) ? write_unity : write_zero;
        end

        assign store[slot][set][tap] = word;
      end
    end
  end

  // ---- Select and mux for each tap -----------------------------------------

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    // Decoded from the registered slot one cycle ahead of the mux, one copy
    // per tap. A tap whose sample predates the reset selects nothing and reads
    // a zero coefficient, which also keeps the copies from being merged.
    logic [2*SLOTS-1:0]  select;
    logic [TAP_BITS-1:0] chosen;

    always_ff @(posedge dfe_clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        select[2*slot]   <= tap_filled[tap] && sample_slot == 2'(slot) && !bank_next[slot];
        select[2*slot+1] <= tap_filled[tap] && sample_slot == 2'(slot) &&  bank_next[slot];
      end
    end

    always_comb begin
      chosen = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int set = 0; set < 2; set++) begin
          chosen = chosen | ({TAP_BITS{select[2*slot+set]}} & store[slot][set][tap]);
        end
      end
    end

    assign taps[tap] = chosen;
  end

endmodule
