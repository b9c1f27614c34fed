// ============================================================================
// txeq_solver.sv : tap solver, tap store and lane coefficient loader
// ============================================================================

module txeq_solver
  import txeq_pkg::*;
(
  input  logic                         dfe_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Register file
  input  logic                         eng_cmd_valid,
  input  logic [2:0]                   eng_cmd_op,
  input  logic [3:0]                   eng_cmd_chain,
  input  logic                         eng_busy,
  output logic                         eng_done,
  output logic [3:0]                   eng_done_chain,
  output logic [RESULT_BITS-1:0]       eng_done_result,
  output logic [CHAINS-1:0]            chain_active,
  output logic [CHAINS-1:0]            chain_valid0,
  output logic [CHAINS-1:0]            chain_valid1,
  output logic [CHAINS-1:0]            chain_busy,
  output logic [RESULT_BITS*CHAINS-1:0] chain_result,
  input  logic                         store_req,
  input  logic                         store_we,
  input  logic [6:0]                   store_addr,
  input  logic [63:0]                  store_wdata,
  output logic                         store_ack,
  output logic [63:0]                  store_rdata,
  output logic                         store_err,
  output logic                         solver_busy,

  // Accumulator
  input  logic                         job_valid,
  input  logic                         job_bank,
  input  logic [3:0]                   job_chain,
  output logic                         job_ack,
  input  logic                         capture_start,
  input  logic [3:0]                   capture_chain,
  input  logic                         timeout,
  input  logic [3:0]                   timeout_chain,
  input  logic                         covacc_done,
  output logic                         rd_en,
  output logic                         rd_bank,
  output logic [4:0]                   rd_addr,
  input  logic [2*MANT_BITS-1:0]       rd_data,

  // Lanes
  output logic [LANES-1:0]             coef_we,
  output logic [5*LANES-1:0]           coef_addr,
  output logic [TAP_BITS*LANES-1:0]    coef_data,
  output logic [SLOTS*LANES-1:0]       coef_swap,
  input  logic [SLOTS*LANES-1:0]       sts_bank,
  input  logic [SLOTS*LANES-1:0]       sts_swap_pending
);

  // ---- Formats ----

  localparam int WIDTH       = 26;
  localparam int ACC_BITS    = 53;
  localparam int U_FRAC      = 20;
  localparam int V_FRAC      = 2;
  localparam int PIVOT_SHIFT = 16;
  localparam int CENTRE_MIN  = 32;
  localparam int RECIP_LIMIT = 29;
  localparam int ENTRIES     = COV_ENTRIES;
  localparam int LAST        = TAPS - 1;

  localparam logic [1:0] MODE_CONVERT = 2'd0;
  localparam logic [1:0] MODE_UPDATE  = 2'd1;
  localparam logic [1:0] MODE_BACK    = 2'd2;

  localparam logic [1:0] A_PORT    = 2'd0;
  localparam logic [1:0] A_TEMP_RE = 2'd1;
  localparam logic [1:0] A_TEMP_IM = 2'd2;
  localparam logic [1:0] A_ZERO    = 2'd3;

  localparam logic [1:0] INIT_NONE  = 2'd0;
  localparam logic [1:0] INIT_VALUE = 2'd1;
  localparam logic [1:0] INIT_ROUND = 2'd2;

  // ---- Working array layout ----

  // Entry (i, j) holds R[i][j] for j < TAPS and p[i] for j = TAPS, at the
  // same index as its covariance bank address.
  typedef logic [4:0] entry_t;

  function automatic logic [64*5-1:0] entry_table();
    logic [64*5-1:0]  table_bits;
    table_bits = '0;
    for (int row = 0; row < TAPS; row++) begin
      for (int column = row; column <= TAPS; column++) begin
        if (column == TAPS) begin
          table_bits[(row*8+column)*5 +: 5] = 5'(R_ENTRIES + row);
        end else begin
          table_bits[(row*8+column)*5 +: 5] = 5'(row * TAPS - row * (row - 1) / 2 + column - row);
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [ENTRIES-1:0] diagonal_mask();
    logic [ENTRIES-1:0]  mask;
    mask = '0;
    for (int row = 0; row < TAPS; row++) begin
      mask[row * TAPS - row * (row - 1) / 2] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [64*5-1:0]    ENTRY_TABLE = entry_table();
  localparam logic [ENTRIES-1:0] DIAGONAL    = diagonal_mask();

  function automatic entry_t entry_of(input logic [2:0] row, input logic [2:0] column);
    return ENTRY_TABLE[{row, column}*5 +: 5];
  endfunction

  // ---- Reset and clock gate ----

  logic  rst_q;
  logic  clk_gated;
  logic  gate_enable;

  always_ff @(posedge dfe_clk) begin
    rst_q <= rst_n;
  end

  txeq_clock_gate u_gate (
    .clk         (dfe_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // ---- Sequencer state ----

  typedef enum logic [4:0] {
    S_IDLE,
    S_LOAD,
    S_CHECK,
    S_PIVOT,
    S_PIVOT_READ,
    S_COMPARE,
    S_DIVIDE,
    S_CONVERT_P,
    S_CONVERT,
    S_UPDATE,
    S_BACK,
    S_DRAIN,
    S_DECIDE,
    S_COUNT,
    S_WRITE,
    S_LANE,
    S_SWAP,
    S_FETCH,
    S_FINISH
  } state_t;

  state_t      state;
  logic [3:0]  chain_q;
  logic [1:0]  lane_q;
  logic [1:0]  slot_q;
  logic [RESULT_BITS-1:0] result_q;
  logic        is_update;
  logic [2:0]  k;
  logic [2:0]  i;
  logic [2:0]  j;
  logic [1:0]  phase;
  logic        part;
  logic [2:0]  step;
  logic        overflow_flag;
  logic        range_flag;

  assign gate_enable = (state != S_IDLE) | ~rst_q;
  assign lane_q      = chain_q[3:2];
  assign slot_q      = chain_q[1:0];

  // ---- Chain registers ----

  logic [CHAINS-1:0]    active_q;
  logic [CHAINS-1:0]    valid0_q;
  logic [CHAINS-1:0]    valid1_q;
  logic [CHAINS-1:0]    busy_q;
  logic [RESULT_BITS*CHAINS-1:0] result_regs;
  logic                 inactive_set;

  assign chain_active   = active_q;
  assign chain_valid0   = valid0_q;
  assign chain_valid1   = valid1_q;
  assign chain_busy     = busy_q;
  assign chain_result   = result_regs;
  assign inactive_set   = ~active_q[chain_q];

  // ---- Working array ----

  wire [ENTRIES-1:0][WIDTH-1:0]  work_re;
  wire [ENTRIES-1:0][WIDTH-1:0]  work_im;
  logic                          load_write;
  entry_t                        load_entry;
  logic [WIDTH-1:0]              load_re;
  logic [WIDTH-1:0]              load_im;
  logic                          wb_valid;
  entry_t                        wb_entry;
  logic                          wb_part;
  logic [WIDTH-1:0]              wb_value;

  assign load_re = {{(WIDTH-MANT_BITS-V_FRAC){rd_data[2*MANT_BITS-1]}}, rd_data[2*MANT_BITS-1:MANT_BITS], {V_FRAC{1'b0}}};
  assign load_im = {{(WIDTH-MANT_BITS-V_FRAC){rd_data[MANT_BITS-1]}}, rd_data[MANT_BITS-1:0], {V_FRAC{1'b0}}};

  // Each part of an entry has its own clock gate, so the write data is one
  // shared bus and no flop of the array carries a hold multiplexer.
  logic [WIDTH-1:0]  write_re;
  logic [WIDTH-1:0]  write_im;

  assign write_re = load_write ? load_re : wb_value;
  assign write_im = load_write ? load_im : wb_value;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              write_entry;
    logic              write_entry_re;
    logic              clk_re;
    logic [WIDTH-1:0]  value_re;

    assign write_entry    = (load_write && load_entry == entry_t'(e)) || (wb_valid && wb_entry == entry_t'(e));
    assign write_entry_re = write_entry && (load_write || !wb_part);

    txeq_clock_gate u_gate_re (
      .clk         (dfe_clk),
      .enable      (write_entry_re),
      .test_enable (scan_en),
      .clk_gated   (clk_re)
    );

    always_ff @(posedge clk_re) begin
      value_re <= write_re;
    end

    assign work_re[e] = value_re;

    if (DIAGONAL[e]) begin : g_real
      assign work_im[e] = '0;
    end else begin : g_complex
      logic              write_entry_im;
      logic              clk_im;
      logic [WIDTH-1:0]  value_im;

      assign write_entry_im = write_entry && (load_write || wb_part);

      txeq_clock_gate u_gate_im (
        .clk         (dfe_clk),
        .enable      (write_entry_im),
        .test_enable (scan_en),
        .clk_gated   (clk_im)
      );

      always_ff @(posedge clk_im) begin
        value_im <= write_im;
      end

      assign work_im[e] = value_im;
    end
  end

  // ---- Covariance bank read ----

  logic        load_pipe [2];
  entry_t      load_pipe_addr [2];
  logic [5:0]  exponent_q;
  logic        load_last;

  assign load_write = load_pipe[1] && load_pipe_addr[1] < entry_t'(ENTRIES);
  assign load_entry = load_pipe_addr[1];
  assign load_last  = load_pipe[1] && load_pipe_addr[1] == entry_t'(COV_EXP_ADDR);

  always_ff @(posedge dfe_clk) begin
    load_pipe_addr[0] <= rd_addr;
    load_pipe_addr[1] <= load_pipe_addr[0];
    if (!rst_q) begin
      load_pipe[0] <= 1'b0;
      load_pipe[1] <= 1'b0;
    end else begin
      load_pipe[0] <= rd_en;
      load_pipe[1] <= load_pipe[0];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (load_last) begin
      exponent_q <= rd_data[5:0];
    end
  end

  // ---- Pivot check and reciprocal ----

  logic [10:0]       threshold;
  logic [WIDTH-1:0]  pivot_q;
  logic              divide_start;
  logic              divide_done;
  logic [24:0]       reciprocal;
  logic [4:0]        leading;
  logic [4:0]        convert_shift;
  logic              pivot_low;
  logic              r00_empty;
  logic [WIDTH:0]    threshold_sum;

  assign r00_empty     = work_re[0][WIDTH-1] || work_re[0] == '0;
  assign threshold_sum = {1'b0, work_re[0]} + (WIDTH+1)'((1 << PIVOT_SHIFT) - 1);
  assign pivot_low     = $signed(pivot_q) < $signed({{(WIDTH-11){1'b0}}, threshold});

  always_ff @(posedge clk_gated) begin
    if (state == S_CHECK) begin
      threshold <= threshold_sum[PIVOT_SHIFT +: 11];
    end
    if (state == S_PIVOT_READ) begin
      pivot_q <= work_re[entry_of(k, k)];
    end
    if (divide_done) begin
      convert_shift <= 5'(RECIP_LIMIT) - leading;
    end
  end

  txeq_divider u_divider (
    .clk        (clk_gated),
    .rst_n      (rst_q),
    .start      (divide_start),
    .divisor    (pivot_q[24:0]),
    .done       (divide_done),
    .reciprocal (reciprocal),
    .leading    (leading)
  );

  // ---- Micro-operation candidate ----

  logic        candidate_valid;
  logic [1:0]  candidate_a_sel;
  logic        candidate_b_reciprocal;
  entry_t      candidate_p1_entry;
  logic        candidate_p1_part;
  logic        candidate_p1_used;
  entry_t      candidate_p2_entry;
  logic        candidate_p2_part;
  logic        candidate_p2_used;
  logic        candidate_negate;
  logic        candidate_first;
  logic        candidate_last;
  logic [1:0]  candidate_init;
  logic        candidate_temp_load;
  logic [1:0]  candidate_mode;
  entry_t      candidate_dest_entry;
  logic        candidate_dest_part;
  logic        candidate_end;
  logic        diagonal_step;

  assign diagonal_step = (j == i);

  always_comb begin
    candidate_valid      = 1'b0;
    candidate_a_sel      = A_PORT;
    candidate_b_reciprocal    = 1'b0;
    candidate_p1_entry   = '0;
    candidate_p1_part    = 1'b0;
    candidate_p1_used    = 1'b0;
    candidate_p2_entry   = '0;
    candidate_p2_part    = 1'b0;
    candidate_p2_used    = 1'b0;
    candidate_negate     = 1'b0;
    candidate_first      = 1'b0;
    candidate_last       = 1'b0;
    candidate_init       = INIT_NONE;
    candidate_temp_load  = 1'b0;
    candidate_mode       = MODE_CONVERT;
    candidate_dest_entry = '0;
    candidate_dest_part  = 1'b0;
    candidate_end        = 1'b0;

    case (state)
      // Scale row k by the reciprocal, p column first
      S_CONVERT_P,
      S_CONVERT: begin
        candidate_valid      = 1'b1;
        candidate_p1_entry   = entry_of(k, state == S_CONVERT_P ? 3'(TAPS) : i);
        candidate_p1_part    = phase[0];
        candidate_p1_used    = 1'b1;
        candidate_b_reciprocal    = 1'b1;
        candidate_first      = 1'b1;
        candidate_last       = 1'b1;
        candidate_init       = INIT_ROUND;
        candidate_temp_load  = (state == S_CONVERT);
        candidate_dest_entry = candidate_p1_entry;
        candidate_dest_part  = phase[0];
        candidate_end        = phase[0];
      end

      // A[i][j] -= conj(V[k][i]) * U[k][j]
      S_UPDATE: begin
        candidate_valid      = 1'b1;
        candidate_mode       = MODE_UPDATE;
        candidate_p1_entry   = entry_of(i, j);
        candidate_p1_part    = phase[1];
        candidate_p1_used    = ~phase[0];
        candidate_p2_entry   = entry_of(k, j);
        candidate_p2_part    = phase[1] ^ phase[0];
        candidate_p2_used    = 1'b1;
        candidate_a_sel      = phase[0] ? A_TEMP_IM : A_TEMP_RE;
        candidate_negate     = (phase != 2'd3);
        candidate_first      = ~phase[0];
        candidate_last       = phase[0];
        candidate_init       = phase[0] ? INIT_NONE : INIT_VALUE;
        candidate_dest_entry = candidate_p1_entry;
        candidate_dest_part  = phase[1];
        candidate_end        = diagonal_step ? (phase == 2'd1) : (phase == 2'd3);
      end

      // h[i] = w[i] - sum of U[i][j] * h[j], starting from w[i] at j == i
      S_BACK: begin
        candidate_valid      = 1'b1;
        candidate_mode       = MODE_BACK;
        candidate_dest_entry = entry_of(i, 3'(TAPS));
        candidate_dest_part  = part;
        if (j == i) begin
          candidate_a_sel    = A_ZERO;
          candidate_p1_entry = candidate_dest_entry;
          candidate_p1_part  = part;
          candidate_p1_used  = 1'b1;
          candidate_first    = 1'b1;
          candidate_init     = INIT_VALUE;
          candidate_last     = (i == 3'(LAST));
        end else begin
          candidate_p1_entry = entry_of(i, j);
          candidate_p1_part  = phase[0];
          candidate_p1_used  = 1'b1;
          candidate_p2_entry = entry_of(j, 3'(TAPS));
          candidate_p2_part  = phase[0] ^ part;
          candidate_p2_used  = 1'b1;
          candidate_negate   = ~phase[0] | part;
          candidate_last     = phase[0] && j == 3'(LAST);
        end
        candidate_end        = candidate_last;
      end

      default: begin
      end
    endcase
  end

  // ---- Queue register ----

  // The next step waits here for its hazard check, which keeps the state
  // decode and the entry table out of the path into the issue.
  logic        queue_valid;
  logic [1:0]  queue_a_sel;
  logic        queue_b_reciprocal;
  entry_t      queue_p1_entry;
  logic        queue_p1_part;
  logic        queue_p1_used;
  entry_t      queue_p2_entry;
  logic        queue_p2_part;
  logic        queue_p2_used;
  logic        queue_negate;
  logic        queue_first;
  logic        queue_last;
  logic [1:0]  queue_init;
  logic        queue_temp_load;
  logic [1:0]  queue_mode;
  entry_t      queue_dest_entry;
  logic        queue_dest_part;
  logic        take;
  logic        issue;

  assign take = candidate_valid && (!queue_valid || issue);

  always_ff @(posedge dfe_clk) begin
    if (take) begin
      queue_a_sel <= candidate_a_sel;
      queue_b_reciprocal <= candidate_b_reciprocal;
      queue_p1_entry <= candidate_p1_entry;
      queue_p1_part <= candidate_p1_part;
      queue_p1_used <= candidate_p1_used;
      queue_p2_entry <= candidate_p2_entry;
      queue_p2_part <= candidate_p2_part;
      queue_p2_used <= candidate_p2_used;
      queue_negate <= candidate_negate;
      queue_first <= candidate_first;
      queue_last <= candidate_last;
      queue_init <= candidate_init;
      queue_temp_load <= candidate_temp_load;
      queue_mode <= candidate_mode;
      queue_dest_entry <= candidate_dest_entry;
      queue_dest_part <= candidate_dest_part;
    end
    if (!rst_q) begin
      queue_valid <= 1'b0;
    end else if (take) begin
      queue_valid <= 1'b1;
    end else if (issue) begin
      queue_valid <= 1'b0;
    end
  end

  // ---- Hazard check ----

  // Each part of an entry is marked from the issue of the step that writes
  // it until the multiply-accumulate returns its result. An issue reads the
  // array one cycle later, by when the write has landed.
  logic [31:0]         pending_re;
  logic [31:0]         pending_im;
  logic                hazard;
  logic                mac_out_valid;
  logic [52:0]         mac_out_sum;
  logic [7:0]          mac_out_tag;

  function automatic logic is_pending(input logic [31:0] re_bits,
                                      input logic [31:0] im_bits,
                                      input entry_t entry,
                                      input logic entry_part);
    return entry_part ? im_bits[entry] : re_bits[entry];
  endfunction

  assign hazard = (queue_p1_used && is_pending(pending_re, pending_im, queue_p1_entry, queue_p1_part))
                | (queue_p2_used && is_pending(pending_re, pending_im, queue_p2_entry, queue_p2_part));
  assign issue  = queue_valid && !hazard;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      pending_re <= '0;
      pending_im <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (mac_out_valid && mac_out_tag[5:1] == entry_t'(e)) begin
          if (mac_out_tag[0]) begin
            pending_im[e] <= 1'b0;
          end else begin
            pending_re[e] <= 1'b0;
          end
        end
        if (issue && queue_last && queue_dest_entry == entry_t'(e)) begin
          if (queue_dest_part) begin
            pending_im[e] <= 1'b1;
          end else begin
            pending_re[e] <= 1'b1;
          end
        end
      end
    end
  end

  // ---- Issue register ----

  logic        issued_valid;
  logic [1:0]  issued_a_sel;
  logic        issued_b_reciprocal;
  entry_t      issued_p1_entry;
  logic        issued_p1_part;
  entry_t      issued_p2_entry;
  logic        issued_p2_part;
  logic        issued_negate;
  logic        issued_first;
  logic        issued_last;
  logic [1:0]  issued_init;
  logic        issued_temp_load;
  logic [7:0]  issued_tag;

  always_ff @(posedge clk_gated) begin
    issued_a_sel <= queue_a_sel;
    issued_b_reciprocal <= queue_b_reciprocal;
    issued_p1_entry <= queue_p1_entry;
    issued_p1_part <= queue_p1_part;
    issued_p2_entry <= queue_p2_entry;
    issued_p2_part <= queue_p2_part;
    issued_negate <= queue_negate;
    issued_first <= queue_first;
    issued_last <= queue_last;
    issued_init <= queue_init;
    issued_temp_load <= issue && queue_temp_load;
    issued_tag <= {queue_mode, queue_dest_entry, queue_dest_part};
    if (!rst_q) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
    end
  end

  // ---- Operand read ----

  logic [WIDTH-1:0]  port1;
  logic [WIDTH-1:0]  port2;
  logic [WIDTH-1:0]  temp_re;
  logic [WIDTH-1:0]  temp_im;
  logic              op_valid;
  logic [WIDTH-1:0]  op_a;
  logic [WIDTH-1:0]  op_b;
  logic [WIDTH-1:0]  op_init;
  logic [1:0]        op_init_mode;
  logic              op_negate;
  logic              op_first;
  logic              op_last;
  logic [7:0]        op_tag;
  logic [52:0]       init_row;

  assign port1 = issued_p1_part ? work_im[issued_p1_entry] : work_re[issued_p1_entry];
  assign port2 = issued_p2_part ? work_im[issued_p2_entry] : work_re[issued_p2_entry];

  always_ff @(posedge clk_gated) begin
    if (issued_temp_load && !issued_p1_part) begin
      temp_re <= port1;
    end
    if (issued_temp_load && issued_p1_part) begin
      temp_im <= port1;
    end
    case (issued_a_sel)
      A_PORT:    op_a <= port1;
      A_TEMP_RE: op_a <= temp_re;
      A_TEMP_IM: op_a <= temp_im;
      default:   op_a <= '0;
    endcase
    op_b <= issued_b_reciprocal ? {1'b0, reciprocal} : port2;
    op_init <= port1;
    op_init_mode <= issued_first ? issued_init : INIT_NONE;
    op_negate <= issued_negate;
    op_first <= issued_first;
    op_last <= issued_last;
    op_tag <= issued_tag;
    if (!rst_q) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issued_valid;
    end
  end

  // A value enters at 2^U_FRAC with half an LSB added, and a conversion
  // starts from half an LSB of its own shift, so every result is rounded
  // to nearest by a plain arithmetic shift.
  always_comb begin
    case (op_init_mode)
      INIT_VALUE: init_row = {{(ACC_BITS-WIDTH-U_FRAC){op_init[WIDTH-1]}}, op_init, 1'b1, {(U_FRAC-1){1'b0}}};
      INIT_ROUND: init_row = 53'(1) << (convert_shift - 5'd1);
      default:    init_row = '0;
    endcase
  end

  // ---- Multiply-accumulate ----

  txeq_solver_mac #(
    .TAG_BITS (8)
  ) u_mac (
    .clk       (clk_gated),
    .rst_n     (rst_q),
    .in_valid  (op_valid),
    .in_a      (op_a),
    .in_b      (op_b),
    .in_init   (init_row),
    .in_negate (op_negate),
    .in_first  (op_first),
    .in_last   (op_last),
    .in_tag    (op_tag),
    .out_valid (mac_out_valid),
    .out_sum   (mac_out_sum),
    .out_tag   (mac_out_tag)
  );

  // ---- Scale, saturate and round taps ----

  logic [4:0]          result_shift;
  logic signed [52:0]  shifted;
  logic                shifted_over;
  logic [20:0]         tap_wide;
  logic                tap_over;
  logic [9:0]          wb_tap;
  logic                wb_tap_bad;
  logic                wb_over;
  logic [1:0]          wb_mode;

  assign result_shift = (mac_out_tag[7:6] == MODE_CONVERT) ? convert_shift : 5'(U_FRAC);
  assign shifted      = $signed(mac_out_sum) >>> result_shift;
  assign shifted_over = ~(&shifted[52:WIDTH-1]) & (|shifted[52:WIDTH-1]);

  // The tap is rounded again from h, which already has 20 fraction bits
  assign tap_wide = mac_out_sum[52:32] + 21'(mac_out_sum[31]);
  assign tap_over = ~(&tap_wide[20:9]) & (|tap_wide[20:9]);

  always_ff @(posedge clk_gated) begin
    if (shifted_over) begin
      wb_value <= {shifted[52], {(WIDTH-1){~shifted[52]}}};
    end else begin
      wb_value <= shifted[WIDTH-1:0];
    end
    wb_over <= shifted_over;
    wb_entry <= mac_out_tag[5:1];
    wb_part <= mac_out_tag[0];
    wb_mode <= mac_out_tag[7:6];
    wb_tap <= tap_wide[9:0];
    wb_tap_bad <= tap_over;
    if (!rst_q) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= mac_out_valid;
    end
  end

  // ---- Taps ----

  wire [5:0][TAP_BITS-1:0]  taps_q;
  logic                     back_write;
  logic [2:0]               back_tap;
  logic [63:0]              fetch_word;
  logic                     fetch_low;
  logic                     fetch_high;

  assign back_write = wb_valid && wb_mode == MODE_BACK;
  assign back_tap   = 3'(wb_entry - entry_t'(R_ENTRIES));

  for (genvar t = 0; t < 6; t++) begin : g_tap
    if (t < TAPS) begin : g_used
      logic [TAP_BITS-1:0]  value;

      always_ff @(posedge clk_gated) begin
        if (back_write && back_tap == 3'(t)) begin
          if (wb_part) begin
            value[COEF_BITS-1:0] <= wb_tap;
          end else begin
            value[TAP_BITS-1:COEF_BITS] <= wb_tap;
          end
        end else if ((t < 3 && fetch_low) || (t >= 3 && fetch_high)) begin
          value <= fetch_word[(t%3)*TAP_BITS +: TAP_BITS];
        end
      end

      assign taps_q[t] = value;
    end else begin : g_unused
      assign taps_q[t] = '0;
    end
  end

  // ---- Store port ----

  logic         solver_ce;
  logic         solver_we;
  logic [1:0]   solver_word;
  logic         solver_set;
  logic [63:0]  solver_wdata;
  logic [15:0]  count_q;
  logic         sram_ce;
  logic         sram_we;
  logic [6:0]   sram_addr;
  logic [63:0]  sram_wdata;
  logic [63:0]  sram_rdata;

  always_comb begin
    case (solver_word)
      2'd0:    solver_wdata = {4'b0, taps_q[2], taps_q[1], taps_q[0]};
      2'd1:    solver_wdata = {4'b0, taps_q[5], taps_q[4], taps_q[3]};
      2'd2:    solver_wdata = {32'b0, count_q, 5'b0, RESULT_UPDATED[2:0], 2'b0, exponent_q};
      default: solver_wdata = '0;
    endcase
  end

  txeq_sram_128x64 u_store (
    .clk   (dfe_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ---- Register file access to the store ----

  typedef enum logic [1:0] {
    H_IDLE,
    H_ACCESS,
    H_READ,
    H_ACK
  } host_t;

  host_t  host;
  logic   host_grant;
  logic   host_refuse;
  logic   host_set;
  logic   host_write;

  assign host_set    = store_addr[2];
  assign host_refuse = eng_busy | solver_busy | (state != S_IDLE) | busy_q[store_addr[6:3]]
                     | (active_q[store_addr[6:3]] == host_set);
  assign host_grant  = host == H_IDLE && store_req && !solver_ce;
  assign host_write  = host_grant && store_we && !host_refuse;

  always_ff @(posedge dfe_clk) begin
    if (solver_ce) begin
      sram_we <= solver_we;
      sram_addr <= {chain_q, solver_set, solver_word};
      sram_wdata <= solver_wdata;
    end else begin
      sram_we <= store_we;
      sram_addr <= store_addr;
      sram_wdata <= store_wdata;
    end
    store_rdata <= sram_rdata;
    if (!rst_q) begin
      sram_ce <= 1'b0;
      host <= H_IDLE;
      store_ack <= 1'b0;
      store_err <= 1'b0;
    end else begin
      sram_ce <= solver_ce || (host_grant && !(store_we && host_refuse));
      store_ack <= 1'b0;
      store_err <= 1'b0;
      case (host)
        H_IDLE: begin
          if (host_grant && store_we && host_refuse) begin
            store_ack <= 1'b1;
            store_err <= 1'b1;
            host <= H_ACK;
          end else if (host_grant) begin
            host <= H_ACCESS;
          end
        end
        H_ACCESS: begin
          host <= H_READ;
        end
        H_READ: begin
          store_ack <= 1'b1;
          host <= H_ACK;
        end
        default: begin
          host <= H_IDLE;
        end
      endcase
    end
  end

  // ---- Lane ports ----

  // Each lane has its own coefficient registers, so that they can be placed
  // near the lane.
  logic [SLOTS*LANES-1:0]  sts_bank_q;
  logic [SLOTS*LANES-1:0]  sts_pending_q;
  logic [LANES-1:0]        coef_we_q;
  logic [4:0]              coef_addr_q [LANES];
  logic [TAP_BITS-1:0]     coef_data_q [LANES];
  logic [SLOTS*LANES-1:0]  coef_swap_q;

  assign coef_we    = coef_we_q;
  assign coef_swap  = coef_swap_q;

  for (genvar l = 0; l < LANES; l++) begin : g_coef_port
    assign coef_addr[5*l +: 5]               = coef_addr_q[l];
    assign coef_data[TAP_BITS*l +: TAP_BITS] = coef_data_q[l];
  end

  always_ff @(posedge dfe_clk) begin
    sts_bank_q <= sts_bank;
    sts_pending_q <= sts_swap_pending;
  end

  // ---- Swap wait ----

  // A request whose taps are in its lane ends at the lane's swap, which
  // needs the lane's next boundary sample. Each chain waits in a record of
  // its own, so that the sequencer goes on with the other chains and a lane
  // without traffic holds only its own requests.
  logic [CHAINS-1:0]  wait_q;
  logic [CHAINS-1:0]  wait_bank_q;
  logic [CHAINS-1:0]  wait_update_q;
  logic [CHAINS-1:0]  wait_load_q;
  logic [CHAINS-1:0]  swap_taken;
  logic [3:0]         swap_chain;
  logic               swap_done;
  logic               set_valid;
  logic               sequencer_done;

  assign swap_taken = wait_q & (sts_bank_q ^ wait_bank_q) & ~sts_pending_q;

  always_comb begin
    swap_chain = '0;
    for (int chain = CHAINS - 1; chain >= 0; chain--) begin
      if (swap_taken[chain]) begin
        swap_chain = 4'(chain);
      end
    end
  end

  // The sequencer's and the accumulator's results go first. A taken swap
  // stays taken, so its end only moves to a later cycle.
  assign set_valid      = active_q[eng_cmd_chain] ? valid0_q[eng_cmd_chain] : valid1_q[eng_cmd_chain];
  assign sequencer_done = state == S_FINISH
                        || (state == S_IDLE && !job_valid && eng_cmd_valid && !set_valid
                            && (eng_cmd_op == OP_ROLLBACK || eng_cmd_op == OP_LOAD));
  assign swap_done      = |swap_taken && !sequencer_done && !covacc_done;

  // ---- Sequencer ----

  logic         centre_small;
  logic [9:0]   centre_re;
  logic [9:0]   centre_im;
  logic [10:0]  centre_sum;
  logic [15:0]  count_read;
  logic         store_word_ready;

  assign centre_re        = taps_q[CENTRE][TAP_BITS-1:COEF_BITS];
  assign centre_im        = taps_q[CENTRE][COEF_BITS-1:0];
  // Each magnitude is negated at 10 bits. Negated inside the 11-bit cast,
  // the zero-extended part would come out 1,024 too large.
  assign centre_sum       = 11'(centre_re[9] ? 10'(-centre_re) : centre_re)
                          + 11'(centre_im[9] ? 10'(-centre_im) : centre_im);
  assign centre_small     = centre_sum < 11'(CENTRE_MIN);
  assign count_read       = sram_rdata[31:16];
  assign store_word_ready = step >= 3'd2;
  assign fetch_word       = sram_rdata;
  assign fetch_low        = state == S_FETCH && step == 3'd2;
  assign fetch_high       = state == S_FETCH && step == 3'd3;

  always_comb begin
    solver_ce   = 1'b0;
    solver_we   = 1'b0;
    solver_word = step[1:0];
    solver_set  = inactive_set;
    case (state)
      S_COUNT: begin
        solver_ce   = step < 3'd2;
        solver_word = 2'd2;
        solver_set  = step[0];
      end
      S_WRITE: begin
        solver_ce   = 1'b1;
        solver_we   = 1'b1;
      end
      S_FETCH: begin
        solver_ce   = step < 3'd2;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      state <= S_IDLE;
      chain_q <= '0;
      result_q <= RESULT_NONE;
      is_update <= 1'b0;
      k <= '0;
      i <= '0;
      j <= '0;
      phase <= '0;
      part <= 1'b0;
      step <= '0;
      overflow_flag <= 1'b0;
      range_flag <= 1'b0;
      divide_start <= 1'b0;
      count_q <= '0;
      wait_q <= '0;
      wait_bank_q <= '0;
      wait_update_q <= '0;
      wait_load_q <= '0;
      active_q <= '0;
      valid0_q <= '0;
      valid1_q <= '0;
      busy_q <= '0;
      result_regs <= '0;
      solver_busy <= 1'b0;
      eng_done <= 1'b0;
      eng_done_chain <= '0;
      eng_done_result <= '0;
      job_ack <= 1'b0;
      rd_en <= 1'b0;
      rd_bank <= 1'b0;
      rd_addr <= '0;
      coef_we_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        coef_addr_q[l] <= '0;
        coef_data_q[l] <= '0;
      end
      coef_swap_q <= '0;
    end else begin
      divide_start <= 1'b0;
      eng_done <= 1'b0;
      job_ack <= 1'b0;
      coef_we_q <= '0;
      coef_swap_q <= '0;

      // Flags of the running solve
      if (wb_valid) begin
        overflow_flag <= overflow_flag | wb_over;
        range_flag <= range_flag | (wb_tap_bad && wb_mode == MODE_BACK);
      end

      // Valid bits from register file writes
      if (host_write && store_addr[1:0] == 2'd2) begin
        if (host_set) begin
          valid1_q[store_addr[6:3]] <= 1'b1;
        end else begin
          valid0_q[store_addr[6:3]] <= 1'b1;
        end
      end else if (host_write && !store_addr[1]) begin
        if (host_set) begin
          valid1_q[store_addr[6:3]] <= 1'b0;
        end else begin
          valid0_q[store_addr[6:3]] <= 1'b0;
        end
      end

      // End of a swap wait
      if (swap_done) begin
        wait_q[swap_chain] <= 1'b0;
        active_q[swap_chain] <= ~active_q[swap_chain];
        if (wait_update_q[swap_chain] && active_q[swap_chain]) begin
          valid0_q[swap_chain] <= 1'b1;
        end
        if (wait_update_q[swap_chain] && !active_q[swap_chain]) begin
          valid1_q[swap_chain] <= 1'b1;
        end
        busy_q[swap_chain] <= 1'b0;
        eng_done <= 1'b1;
        eng_done_chain <= swap_chain;
        eng_done_result <= wait_update_q[swap_chain] ? RESULT_UPDATED
                         : wait_load_q[swap_chain]   ? RESULT_LOADED
                         :                             RESULT_ROLLED_BACK;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (4'(chain) == swap_chain) begin
            result_regs[RESULT_BITS*chain +: RESULT_BITS] <= wait_update_q[chain] ? RESULT_UPDATED
                                                           : wait_load_q[chain]   ? RESULT_LOADED
                                                           :                        RESULT_ROLLED_BACK;
          end
        end
      end

      case (state)
        S_IDLE: begin
          if (job_valid) begin
            solver_busy <= 1'b1;
            chain_q <= job_chain;
            is_update <= 1'b1;
            result_q <= RESULT_UPDATED;
            overflow_flag <= 1'b0;
            range_flag <= 1'b0;
                  rd_en <= 1'b1;
            rd_bank <= job_bank;
            rd_addr <= '0;
            state <= S_LOAD;
          end else if (eng_cmd_valid && (eng_cmd_op == OP_ROLLBACK || eng_cmd_op == OP_LOAD)) begin
            chain_q <= eng_cmd_chain;
            is_update <= 1'b0;
            result_q <= (eng_cmd_op == OP_ROLLBACK) ? RESULT_ROLLED_BACK : RESULT_LOADED;
            if (set_valid) begin
              busy_q[eng_cmd_chain] <= 1'b1;
              solver_busy <= 1'b1;
              step <= '0;
              state <= S_FETCH;
            end else begin
              eng_done <= 1'b1;
              eng_done_chain <= eng_cmd_chain;
              eng_done_result <= RESULT_REFUSED;
              for (int chain = 0; chain < CHAINS; chain++) begin
                if (4'(chain) == eng_cmd_chain) begin
                  result_regs[RESULT_BITS*chain +: RESULT_BITS] <= RESULT_REFUSED;
                end
              end
            end
          end
        end

        S_LOAD: begin
          if (rd_en) begin
            if (rd_addr == 5'(COV_EXP_ADDR)) begin
              rd_en <= 1'b0;
            end else begin
              rd_addr <= rd_addr + 5'd1;
            end
          end
          if (load_last) begin
            job_ack <= 1'b1;
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          k <= '0;
          if (r00_empty) begin
            result_q <= RESULT_NO_SIGNAL;
            state <= S_FINISH;
          end else begin
            state <= S_PIVOT;
          end
        end

        S_PIVOT: begin
          if (!queue_valid && !pending_re[entry_of(k, k)]) begin
            state <= S_PIVOT_READ;
          end
        end

        S_PIVOT_READ: begin
          state <= S_COMPARE;
        end

        S_COMPARE: begin
          if (pivot_low) begin
            result_q <= RESULT_PIVOT;
            state <= S_FINISH;
          end else begin
            divide_start <= 1'b1;
            state <= S_DIVIDE;
          end
        end

        S_DIVIDE: begin
          phase <= '0;
          if (divide_done) begin
            state <= S_CONVERT_P;
          end
        end

        S_CONVERT_P: begin
          if (take) begin
            phase <= phase + 2'd1;
            if (candidate_end) begin
              phase <= '0;
              if (k == 3'(LAST)) begin
                i <= 3'(LAST);
                j <= 3'(LAST);
                part <= 1'b0;
                state <= S_BACK;
              end else begin
                i <= 3'(LAST);
                state <= S_CONVERT;
              end
            end
          end
        end

        S_CONVERT: begin
          if (take) begin
            phase <= phase + 2'd1;
            if (candidate_end) begin
              phase <= '0;
              j <= 3'(TAPS);
              state <= S_UPDATE;
            end
          end
        end

        S_UPDATE: begin
          if (take) begin
            phase <= phase + 2'd1;
            if (candidate_end) begin
              phase <= '0;
              if (!diagonal_step) begin
                j <= j - 3'd1;
              end else if (i != k + 3'd1) begin
                i <= i - 3'd1;
                state <= S_CONVERT;
              end else begin
                k <= k + 3'd1;
                state <= S_PIVOT;
              end
            end
          end
        end

        S_BACK: begin
          if (take) begin
            if (j != i && !phase[0]) begin
              phase <= 2'd1;
            end else begin
              phase <= '0;
              if (!candidate_end) begin
                j <= (j == i) ? i + 3'd1 : j + 3'd1;
              end else if (!part) begin
                part <= 1'b1;
                j <= i;
              end else if (i != 3'd0) begin
                part <= 1'b0;
                i <= i - 3'd1;
                j <= i - 3'd1;
              end else begin
                state <= S_DRAIN;
              end
            end
          end
        end

        S_DRAIN: begin
          if (!queue_valid && pending_re == '0 && pending_im == '0 && !wb_valid) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          step <= '0;
          count_q <= '0;
          if (overflow_flag || range_flag) begin
            result_q <= RESULT_RANGE;
            state <= S_FINISH;
          end else if (centre_small) begin
            result_q <= RESULT_NO_SIGNAL;
            state <= S_FINISH;
          end else begin
            state <= S_COUNT;
          end
        end

        // Highest update count of the chain's valid sets
        S_COUNT: begin
          step <= step + 3'd1;
          if (store_word_ready) begin
            if ((step[0] ? valid1_q[chain_q] : valid0_q[chain_q]) && count_read > count_q) begin
              count_q <= count_read;
            end
          end
          if (step == 3'd3) begin
            step <= '0;
            state <= S_WRITE;
          end
        end

        S_WRITE: begin
          step <= step + 3'd1;
          if (step == 3'd0) begin
            count_q <= count_q + 16'd1;
            if (inactive_set) begin
              valid1_q[chain_q] <= 1'b0;
            end else begin
              valid0_q[chain_q] <= 1'b0;
            end
          end
          if (step == 3'd3) begin
            step <= '0;
            state <= S_LANE;
          end
        end

        S_FETCH: begin
          step <= step + 3'd1;
          if (step == 3'd3) begin
            step <= '0;
            state <= S_LANE;
          end
        end

        S_LANE: begin
          coef_we_q[lane_q] <= 1'b1;
          coef_addr_q[lane_q] <= {slot_q, step};
          coef_data_q[lane_q] <= taps_q[step];
          step <= step + 3'd1;
          if (step == 3'(LAST)) begin
            state <= S_SWAP;
          end
        end

        S_SWAP: begin
          coef_swap_q[chain_q] <= 1'b1;
          wait_q[chain_q] <= 1'b1;
          wait_bank_q[chain_q] <= sts_bank_q[chain_q];
          wait_update_q[chain_q] <= is_update;
          wait_load_q[chain_q] <= result_q == RESULT_LOADED;
          solver_busy <= 1'b0;
          state <= S_IDLE;
        end

        S_FINISH: begin
          busy_q[chain_q] <= 1'b0;
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (4'(chain) == chain_q) begin
              result_regs[RESULT_BITS*chain +: RESULT_BITS] <= result_q;
            end
          end
          eng_done <= 1'b1;
          eng_done_chain <= chain_q;
          eng_done_result <= result_q;
          solver_busy <= 1'b0;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (capture_start) begin
        busy_q[capture_chain] <= 1'b1;
      end

      // A timed-out chain never reaches the solver, so it can end here
      // beside the solver's own chain.
      if (timeout) begin
        busy_q[timeout_chain] <= 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (4'(chain) == timeout_chain) begin
            result_regs[RESULT_BITS*chain +: RESULT_BITS] <= RESULT_TIMED_OUT;
          end
        end
      end
    end
  end

endmodule
