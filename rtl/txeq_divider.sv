// ============================================================================
// txeq_divider.sv : serial reciprocal of a positive pivot
// ============================================================================

module txeq_divider (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [24:0]  divisor,
  output logic         done,
  output logic [24:0]  reciprocal,
  output logic [4:0]   leading
);

  // ---- Normalization ----

  logic [4:0]   count;
  logic [24:0]  shifted;

  always_comb begin
    count = 5'd24;
    for (int b = 0; b < 25; b++) begin
      if (divisor[b]) begin
        count = 5'(24 - b);
      end
    end
  end

  assign shifted = divisor << count;

  // ---- Restoring division of 2^49 - 1 ----

  // The quotient is below 2^25, so the 24 leading numerator ones become
  // the starting remainder and 25 steps remain.
  logic [24:0]  normal;
  logic [24:0]  remainder;
  logic [4:0]   step;
  logic         running;
  logic [25:0]  trial;
  logic [25:0]  difference;

  assign trial      = {remainder, 1'b1};
  assign difference = trial - {1'b0, normal};

  always_ff @(posedge clk) begin
    if (start) begin
      normal <= shifted;
      leading <= count;
      remainder <= 25'h0FF_FFFF;
      reciprocal <= '0;
    end else if (running) begin
      if (!difference[25]) begin
        remainder <= difference[24:0];
      end else begin
        remainder <= trial[24:0];
      end
      reciprocal <= {reciprocal[23:0], ~difference[25]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= running && step == 5'd24;
      if (start) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        step <= step + 5'd1;
        if (step == 5'd24) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
