// ============================================================================
// txeq_covacc.sv : covariance accumulator and capture scheduler
// ============================================================================

module txeq_covacc
  import txeq_pkg::*;
(
  input  logic                        dfe_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---- Engine ----
  input  logic                        eng_cmd_valid,
  input  logic [2:0]                  eng_cmd_op,
  input  logic [3:0]                  eng_cmd_chain,
  input  logic [5*CHAINS-1:0]         delay,
  output logic                        covacc_busy,
  output logic                        eng_done,
  output logic [3:0]                  eng_done_chain,
  output logic [RESULT_BITS-1:0]      eng_done_result,
  output logic                        timeout,
  output logic [3:0]                  timeout_chain,
  output logic                        corr_done,
  output logic [3:0]                  corr_chain,
  output logic [4:0]                  corr_lag,
  output logic [12:0]                 corr_peak,

  // ---- Solver ----
  output logic                        job_valid,
  output logic                        job_bank,
  output logic [3:0]                  job_chain,
  input  logic                        job_ack,
  output logic                        capture_start,
  output logic [3:0]                  capture_chain,
  input  logic                        rd_en,
  input  logic                        rd_bank,
  input  logic [4:0]                  rd_addr,
  output logic [2*MANT_BITS-1:0]      rd_data,

  // ---- Lanes, lane L in slice L ----
  output logic [LANES-1:0]            cmd_valid,
  output logic [2*LANES-1:0]          cmd_op,
  output logic [2*LANES-1:0]          cmd_slot,
  output logic [5*LANES-1:0]          cmd_delay,
  output logic [LANES-1:0]            cap_rd_en,
  output logic [10*LANES-1:0]         cap_rd_addr,
  input  logic [WORD_BITS*LANES-1:0]  cap_rd_data,
  input  logic [LANES-1:0]            sts_cap_busy,
  input  logic [10*LANES-1:0]         sts_cap_tx_count,
  input  logic [10*LANES-1:0]         sts_cap_obs_count,
  input  logic [LANES-1:0]            sts_cor_busy,
  input  logic [LANES-1:0]            sts_cor_done,
  input  logic [5*LANES-1:0]          sts_cor_lag,
  input  logic [13*LANES-1:0]         sts_cor_peak
);

  // ---- Sizes ----

  // Every entry, and every value that a slot takes while the rows are
  // derived, is a sum of at most 509 products of magnitude 2^27 or less, so
  // it stays below 2^36.
  localparam int UNITS      = (2 * TAPS + 3) / 4;
  localparam int UNIT_BITS  = UNITS > 1 ? $clog2(UNITS) : 1;
  localparam int ACC_BITS   = 37;
  localparam int EXP_BITS   = 6;
  localparam int BANK_BITS  = 2 * MANT_BITS;
  localparam int ADDR_BITS  = 5;
  localparam int INDEX_BITS = 9;
  localparam int COUNT_BITS = 10;
  localparam int DELAY_BITS = 5;
  localparam int LAG_BITS   = 5;
  localparam int PEAK_BITS  = 13;
  localparam int PASS_BITS  = $clog2(TAPS + 1);
  localparam int STEP_BITS  = $clog2(UNITS + 2);

  localparam logic [1:0] LANE_CAPTURE   = 2'd0;
  localparam logic [1:0] LANE_CORRELATE = 2'd1;
  localparam logic [1:0] LANE_CLEAR     = 2'd2;
  localparam logic [1:0] LANE_ABORT     = 2'd3;
  localparam int         TIMER_BITS     = $clog2(TIMEOUT_CYCLES) + 1;

  localparam logic [1:0] ROUND_SCAN     = 2'd0;
  localparam logic [1:0] ROUND_RESTORE  = 2'd1;
  localparam logic [1:0] ROUND_WRITE    = 2'd2;
  localparam logic [1:0] ROUND_EXPONENT = 2'd3;

  // ---- Schedule ----

  // A read step is decided in a cycle of phase ISSUE_PHASE, which is stage 0.
  // Its y sample is in read_word_q at stage 4 and its x sample at stage 6,
  // when the vector loads. The units take the vector in phases 0 to 3, and
  // slot q passes the head of its ring HEAD_DELAY cycles after its operands.
  localparam logic [1:0] ISSUE_PHASE   = 2'd1;
  localparam int         LAND_STAGE    = 4;
  localparam int         VECTOR_STAGE  = 6;
  localparam int         HEAD_DELAY    = 3;

  // ---- Slot layout ----

  // Slots 0 to TAPS-1 sum row 0 of R, conj(u[0]) u[d], and the next TAPS
  // slots sum p, conj(u[i]) x[n-C]. Index TAPS of the vector is the target.
  function automatic int operand_a_of(input int slot);
    if (slot < TAPS)     return 0;
    if (slot < 2 * TAPS) return slot - TAPS;
    return 0;
  endfunction

  function automatic int operand_b_of(input int slot);
    if (slot < TAPS)     return slot;
    if (slot < 2 * TAPS) return TAPS;
    return 0;
  endfunction

  // In pass k the slot of diagonal d holds row k-1, entry (k-1, k-1+d), and
  // p waits for the last pass.
  function automatic logic slot_due(input int pass, input int slot);
    if (slot < TAPS) return slot + pass <= TAPS;
    return slot < 2 * TAPS && pass == TAPS;
  endfunction

  function automatic logic [ADDR_BITS-1:0] entry_address(input int pass, input int slot);
    int address;
    address = slot - TAPS + R_ENTRIES;
    if (slot < TAPS) begin
      address = slot;
      for (int row = 0; row < TAPS; row++) begin
        if (row + 1 < pass) address += TAPS - row;
      end
    end
    return ADDR_BITS'(address);
  endfunction

  // ---- Reset and phase ----

  typedef enum logic [3:0] {
    IDLE,
    CAP_SETUP,
    CAP_ACCEPT,
    CAP_READ,
    CAP_END,
    COR_ISSUE,
    COR_WAIT,
    COR_FINISH,
    CLEAR,
    ABORT_ISSUE,
    ABORT_WAIT
  } state_t;

  logic             rst_q;
  logic [1:0]       phase_q;
  state_t           state_q;
  logic [3:0]       chain_q;
  logic [1:0]       lane;
  logic [LANES-1:0] lane_select;

  assign lane        = chain_q[3:2];
  assign lane_select = LANES'(1) << lane;

  always_ff @(posedge dfe_clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) phase_q <= '0;
    else        phase_q <= phase_q + 2'd1;
  end

  // ---- Lane status ----

  logic [LANES-1:0]      cap_busy_q;
  logic [LANES-1:0]      cor_busy_q;
  logic [LANES-1:0]      cor_done_q;
  logic [COUNT_BITS-1:0] tx_count_q;
  logic [COUNT_BITS-1:0] obs_count_q;
  logic [LAG_BITS-1:0]   cor_lag_q;
  logic [PEAK_BITS-1:0]  cor_peak_q;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      cap_busy_q  <= '0;
      cor_busy_q  <= '0;
      cor_done_q  <= '0;
      tx_count_q  <= '0;
      obs_count_q <= '0;
      cor_lag_q   <= '0;
      cor_peak_q  <= '0;
    end else begin
      cap_busy_q  <= sts_cap_busy;
      cor_busy_q  <= sts_cor_busy;
      cor_done_q  <= sts_cor_done;
      tx_count_q  <= sts_cap_tx_count[COUNT_BITS*lane +: COUNT_BITS];
      obs_count_q <= sts_cap_obs_count[COUNT_BITS*lane +: COUNT_BITS];
      cor_lag_q   <= sts_cor_lag[LAG_BITS*lane +: LAG_BITS];
      cor_peak_q  <= sts_cor_peak[PEAK_BITS*lane +: PEAK_BITS];
    end
  end

  // ---- Read steps ----

  logic [INDEX_BITS-1:0] index_q;
  logic                  y_ready_q;
  logic                  x_ready_q;
  logic                  step;
  logic                  step_accumulates;
  logic                  step_first;
  logic                  step_last;
  logic [INDEX_BITS-1:0] x_index;

  assign x_index          = index_q - INDEX_BITS'(CENTRE);
  assign step_accumulates = index_q >= INDEX_BITS'(TAPS - 1);
  assign step             = state_q == CAP_READ && phase_q == ISSUE_PHASE && y_ready_q && x_ready_q;
  assign step_first       = index_q == INDEX_BITS'(TAPS - 1);
  assign step_last        = index_q == INDEX_BITS'(WINDOW - 1);

  // The counts are compared a cycle ahead, so that no compare lies in front
  // of the lane's read and command registers. index_q moves only after a
  // step, and the counts only rise, so a step is at worst one round late.
  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      y_ready_q <= 1'b0;
      x_ready_q <= 1'b0;
    end else begin
      y_ready_q <= state_q == CAP_READ && obs_count_q > COUNT_BITS'(index_q);
      x_ready_q <= !step_accumulates || tx_count_q > COUNT_BITS'(x_index);
    end
  end

  logic [VECTOR_STAGE:1] tag_q;
  logic [VECTOR_STAGE:1] tag_accumulate_q;
  logic [VECTOR_STAGE:1] tag_first_q;
  logic [VECTOR_STAGE:1] tag_last_q;
  logic                  vector_live_q;
  logic                  vector_accumulate_q;
  logic                  vector_first_q;
  logic                  vector_last_q;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      tag_q               <= '0;
      tag_accumulate_q    <= '0;
      tag_first_q         <= '0;
      tag_last_q          <= '0;
      vector_live_q       <= 1'b0;
      vector_accumulate_q <= 1'b0;
      vector_first_q      <= 1'b0;
      vector_last_q       <= 1'b0;
    end else begin
      tag_q               <= {tag_q[VECTOR_STAGE-1:1], step};
      tag_accumulate_q    <= {tag_accumulate_q[VECTOR_STAGE-1:1], step && step_accumulates};
      tag_first_q         <= {tag_first_q[VECTOR_STAGE-1:1], step && step_first};
      tag_last_q          <= {tag_last_q[VECTOR_STAGE-1:1], step && step_last};
      if (phase_q == 2'd3) begin
        vector_live_q       <= tag_q[VECTOR_STAGE];
        vector_accumulate_q <= tag_accumulate_q[VECTOR_STAGE];
        vector_first_q      <= tag_first_q[VECTOR_STAGE];
        vector_last_q       <= tag_last_q[VECTOR_STAGE];
      end
    end
  end

  // ---- Capture reads ----

  // Each lane has its own read registers, so that they can be placed near
  // the lane.
  logic [1:0]            x_wait_q;
  logic [INDEX_BITS-1:0] x_index_q;
  logic                  read_issue;
  logic [LANES-1:0]      cap_rd_en_q;
  logic [9:0]            cap_rd_addr_q [LANES];

  assign read_issue = step || x_wait_q[1];

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      x_wait_q    <= '0;
      x_index_q   <= '0;
      cap_rd_en_q <= '0;
      for (int l = 0; l < LANES; l++) cap_rd_addr_q[l] <= '0;
    end else begin
      x_wait_q <= {x_wait_q[0], step && step_accumulates};
      if (step) x_index_q <= x_index;

      // Steps are decided on phase 1 and x reads on phase 3. Each capture SRAM
      // is therefore read at most once in four cycles.
      cap_rd_en_q <= read_issue ? lane_select : '0;
      for (int l = 0; l < LANES; l++) begin
        if (read_issue && lane_select[l])
          cap_rd_addr_q[l] <= step ? {1'b1, index_q} : {1'b0, x_index_q};
      end
    end
  end

  assign cap_rd_en = cap_rd_en_q;

  for (genvar l = 0; l < LANES; l++) begin : g_read_port
    assign cap_rd_addr[10*l +: 10] = cap_rd_addr_q[l];
  end

  // ---- Time-out ----

  // The timer runs from the cycle in which the command is on the lane's
  // cmd_valid. Its top bit is set 16,384 cycles later, when the lane's busy,
  // seen one cycle late, has been high for all of them.
  logic [TIMER_BITS-1:0] timer_q;
  logic                  waiting;
  logic                  expired;
  logic                  lane_idle;

  assign waiting   = state_q == CAP_ACCEPT || state_q == CAP_READ || state_q == COR_WAIT;
  assign expired   = timer_q[TIMER_BITS-1];
  assign lane_idle = !cap_busy_q[lane] && !cor_busy_q[lane];

  always_ff @(posedge dfe_clk) begin
    if (!rst_q || !waiting) timer_q <= '0;
    else                    timer_q <= timer_q + 1'b1;
  end

  // ---- Sequence ----

  logic                 sweep_q;
  logic [3:0]           sweep_index_q;
  logic [3:0]           sweep_next;
  logic                 last_chain;
  logic                 fill_done;
  logic                 abort_done;
  logic                 chain_done;
  logic                 bank_last_q;
  logic [1:0]           bank_full_q;
  logic                 fill_bank_q;
  logic                 issue_capture;
  logic                 issue_correlate;
  logic                 issue_clear;
  logic                 issue_abort;
  state_t               state_next;

  assign sweep_next = sweep_index_q + 4'd1;
  assign last_chain = !sweep_q || sweep_index_q == 4'd15;
  assign fill_done  = state_q == CAP_END && bank_last_q;
  assign abort_done = state_q == ABORT_WAIT && lane_idle;
  assign chain_done = fill_done || abort_done;

  // Lane commands are decoded from the state and registered status alone
  assign issue_capture   = state_q == CAP_SETUP && !bank_full_q[fill_bank_q] && !cap_busy_q[lane];
  assign issue_correlate = state_q == COR_ISSUE && !cor_busy_q[lane];
  assign issue_clear     = state_q == IDLE && eng_cmd_valid && eng_cmd_op == OP_CLEAR;
  assign issue_abort     = state_q == ABORT_ISSUE;

  always_comb begin
    state_next = state_q;
    unique case (state_q)
      IDLE: begin
        if (eng_cmd_valid) begin
          case (eng_cmd_op)
            OP_UPDATE:    state_next = CAP_SETUP;
            OP_SWEEP:     state_next = CAP_SETUP;
            OP_CORRELATE: state_next = COR_ISSUE;
            OP_CLEAR:     state_next = CLEAR;
            default:      state_next = IDLE;
          endcase
        end
      end
      CAP_SETUP:  if (issue_capture) state_next = CAP_ACCEPT;
      CAP_ACCEPT: if (cap_busy_q[lane]) state_next = CAP_READ;
      CAP_READ: begin
        if (step && step_last)                state_next = CAP_END;
        else if (expired && cap_busy_q[lane]) state_next = ABORT_ISSUE;
      end
      CAP_END: begin
        if (fill_done && last_chain)  state_next = IDLE;
        if (fill_done && !last_chain) state_next = CAP_SETUP;
      end
      COR_ISSUE:  if (issue_correlate) state_next = COR_WAIT;
      COR_WAIT: begin
        if (cor_done_q[lane])                 state_next = COR_FINISH;
        else if (expired && cor_busy_q[lane]) state_next = ABORT_ISSUE;
      end
      COR_FINISH:  state_next = IDLE;
      CLEAR:       state_next = IDLE;
      ABORT_ISSUE: state_next = ABORT_WAIT;
      ABORT_WAIT: begin
        if (abort_done && last_chain)  state_next = IDLE;
        if (abort_done && !last_chain) state_next = CAP_SETUP;
      end
      default:     state_next = IDLE;
    endcase
  end

  // ---- Commands to the lanes ----

  // Each lane has its own command registers. The fields follow the chain
  // and the state in every cycle and are taken by the lane only with
  // cmd_valid, so no issue decode lies in front of them. In IDLE every lane
  // holds the clear command.
  logic [LANES-1:0]      cmd_valid_q;
  logic [1:0]            cmd_op_q    [LANES];
  logic [1:0]            cmd_slot_q  [LANES];
  logic [DELAY_BITS-1:0] cmd_delay_q [LANES];
  logic [1:0]            lane_op;
  logic [DELAY_BITS-1:0] chain_delay;

  always_comb begin
    unique case (state_q)
      IDLE:        lane_op = LANE_CLEAR;
      COR_ISSUE:   lane_op = LANE_CORRELATE;
      ABORT_ISSUE: lane_op = LANE_ABORT;
      default:     lane_op = LANE_CAPTURE;
    endcase
  end

  assign chain_delay = delay[DELAY_BITS*chain_q +: DELAY_BITS];

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      cmd_valid_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        cmd_op_q[l]    <= '0;
        cmd_slot_q[l]  <= '0;
        cmd_delay_q[l] <= '0;
      end
    end else begin
      if (issue_clear)
        cmd_valid_q <= '1;
      else if (issue_capture || issue_correlate || issue_abort)
        cmd_valid_q <= lane_select;
      else
        cmd_valid_q <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_select[l] || state_q == IDLE) begin
          cmd_op_q[l]    <= lane_op;
          cmd_slot_q[l]  <= chain_q[1:0];
          cmd_delay_q[l] <= chain_delay;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_command
    assign cmd_op[2*l +: 2]                      = cmd_op_q[l];
    assign cmd_slot[2*l +: 2]                    = cmd_slot_q[l];
    assign cmd_delay[DELAY_BITS*l +: DELAY_BITS] = cmd_delay_q[l];
  end

  logic [3:0]            bank_chain_q [2];
  logic                  capture_start_q;
  logic [3:0]            capture_chain_q;
  logic                  corr_done_q;
  logic [3:0]            corr_chain_q;
  logic [LAG_BITS-1:0]   corr_lag_q;
  logic [PEAK_BITS-1:0]  corr_peak_q;
  logic                  timeout_q;
  logic [3:0]            timeout_chain_q;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      state_q         <= IDLE;
      chain_q         <= '0;
      sweep_q         <= 1'b0;
      sweep_index_q   <= '0;
      index_q         <= '0;
      bank_chain_q[0] <= '0;
      bank_chain_q[1] <= '0;
      capture_start_q <= 1'b0;
      capture_chain_q <= '0;
      corr_done_q     <= 1'b0;
      corr_chain_q    <= '0;
      corr_lag_q      <= '0;
      corr_peak_q     <= '0;
      timeout_q       <= 1'b0;
      timeout_chain_q <= '0;
    end else begin
      state_q         <= state_next;
      capture_start_q <= 1'b0;
      capture_chain_q <= '0;
      corr_done_q     <= 1'b0;
      corr_chain_q    <= '0;
      corr_lag_q      <= '0;
      corr_peak_q     <= '0;
      timeout_q       <= 1'b0;
      timeout_chain_q <= '0;

      // Command taken
      if (state_q == IDLE && eng_cmd_valid) begin
        sweep_q       <= eng_cmd_op == OP_SWEEP;
        sweep_index_q <= '0;
        chain_q       <= eng_cmd_op == OP_SWEEP ? 4'd0 : eng_cmd_chain;
      end

      // Capture into the fill bank
      if (issue_capture) bank_chain_q[fill_bank_q] <= chain_q;

      // The counts still show the last capture until busy is seen high
      if (state_q == CAP_ACCEPT && state_next == CAP_READ) begin
        capture_start_q <= 1'b1;
        capture_chain_q <= chain_q;
        index_q         <= '0;
      end

      if (step) index_q <= index_q + 1'b1;

      // The sweep index holds {slot, lane}, for the order 0, 4, 8, 12, 1, 5 and on
      if (chain_done && !last_chain) begin
        sweep_index_q <= sweep_next;
        chain_q       <= {sweep_next[1:0], sweep_next[3:2]};
      end

      // Lag and peak are taken a cycle after done, so that they are right
      // whether the lane updates them with done or a cycle later.
      if (state_q == COR_FINISH) begin
        corr_done_q  <= 1'b1;
        corr_chain_q <= chain_q;
        corr_lag_q   <= cor_lag_q;
        corr_peak_q  <= cor_peak_q;
      end

      // Time-out. The partial sums are left behind, since no bank is marked
      // full and the next chain's first vector clears the units.
      if (abort_done) begin
        timeout_q       <= 1'b1;
        timeout_chain_q <= chain_q;
      end
    end
  end

  // ---- Bank ownership ----

  logic       job_bank_q;
  logic       job_valid_q;
  logic [3:0] job_chain_q;
  logic       job_taken;
  logic [1:0] bank_full_next;
  logic       job_bank_next;

  assign job_taken = job_ack && job_valid_q;

  always_comb begin
    bank_full_next = bank_full_q;
    job_bank_next  = job_bank_q;
    if (job_taken) begin
      bank_full_next[job_bank_q] = 1'b0;
      job_bank_next              = !job_bank_q;
    end
    if (fill_done) bank_full_next[fill_bank_q] = 1'b1;
  end

  // job_valid drops for a cycle after every acknowledge, even with the other
  // bank full, so that each job is seen as a new request.
  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      bank_full_q <= '0;
      fill_bank_q <= 1'b0;
      job_bank_q  <= 1'b0;
      job_valid_q <= 1'b0;
      job_chain_q <= '0;
    end else begin
      bank_full_q <= bank_full_next;
      job_bank_q  <= job_bank_next;
      if (fill_done) fill_bank_q <= !fill_bank_q;
      job_valid_q <= bank_full_next[job_bank_next] && !job_taken;
      job_chain_q <= bank_full_next[job_bank_next] && !job_taken ? bank_chain_q[job_bank_next] : 4'd0;
    end
  end

  // ---- Busy and clock enable ----

  logic busy_q;
  logic dp_enable_q;

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      busy_q      <= 1'b0;
      dp_enable_q <= 1'b0;
    end else begin
      busy_q      <= state_next != IDLE || bank_full_next != 2'b00 || abort_done;
      dp_enable_q <= (state_next == CAP_READ && obs_count_q != '0) || state_next == CAP_END;
    end
  end

  // Only datapath registers run on dp_clk. Control and SRAM enables stay on
  // dfe_clk, so that a stopped clock cannot hold a write enable asserted.
  logic dp_clk;

  txeq_clock_gate u_clock_gate (
    .clk         (dfe_clk),
    .enable      (dp_enable_q),
    .test_enable (scan_en),
    .clk_gated   (dp_clk)
  );

  // ---- End of window ----

  // Only row 0 of R and p are summed over the window. Row i follows from
  // row i-1 by the edge terms of the window (N = 511, T = TAPS):
  //   R[i][j] = R[i-1][j-1] + conj(y[T-1-i]) y[T-1-j] - conj(y[N+1-i]) y[N+1-j]
  // Pass k applies this in place to every slot of diagonal d = j-i <= T-1-k,
  // with the edge samples of each pass presented as a vector to the units.
  // The rows are derived in three rounds. The scan round finds the exponent,
  // the restore round undoes it, and the write round writes each row before
  // the next pass overwrites it.
  logic                 derive_q;
  logic [1:0]           round_q;
  logic [PASS_BITS-1:0] pass_q;
  logic [STEP_BITS-1:0] step_q;
  logic                 front_q;
  logic                 back_q;
  logic                 derive_next;
  logic [1:0]           round_next;
  logic [PASS_BITS-1:0] pass_next;
  logic [STEP_BITS-1:0] step_next;
  logic                 derive_start;
  logic                 pass_end;
  logic                 write_rotation;
  logic                 chain_shift;

  assign derive_start   = phase_q == 2'd3 && vector_live_q && vector_last_q;
  assign pass_end       = step_q == STEP_BITS'(UNITS + 1);
  assign write_rotation = derive_q && round_q == ROUND_WRITE && step_q < STEP_BITS'(UNITS);
  assign chain_shift    = back_q && phase_q == 2'd3 && pass_q != PASS_BITS'(TAPS);

  // A pass is UNITS write rotations (write round only), front and back
  always_comb begin
    derive_next = derive_q;
    round_next  = round_q;
    pass_next   = pass_q;
    step_next   = step_q;
    if (derive_start) begin
      derive_next = 1'b1;
      round_next  = ROUND_SCAN;
      pass_next   = PASS_BITS'(1);
      step_next   = STEP_BITS'(UNITS);
    end else if (derive_q && phase_q == 2'd3) begin
      if (round_q == ROUND_EXPONENT) begin
        derive_next = 1'b0;
      end else if (!pass_end) begin
        step_next = step_q + 1'b1;
      end else if (pass_q != PASS_BITS'(TAPS)) begin
        pass_next = pass_q + 1'b1;
        step_next = round_q == ROUND_WRITE ? '0 : STEP_BITS'(UNITS);
      end else begin
        round_next = round_q + 1'b1;
        pass_next  = PASS_BITS'(1);
        step_next  = round_q == ROUND_RESTORE ? '0 : STEP_BITS'(UNITS);
      end
    end
  end

  // front_q and back_q are decoded a cycle early, because they select the
  // operands of every unit.
  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      derive_q <= 1'b0;
      round_q  <= ROUND_SCAN;
      pass_q   <= '0;
      step_q   <= '0;
      front_q  <= 1'b0;
      back_q   <= 1'b0;
    end else begin
      derive_q <= derive_next;
      round_q  <= round_next;
      pass_q   <= pass_next;
      step_q   <= step_next;
      front_q  <= derive_next && round_next != ROUND_EXPONENT && step_next == STEP_BITS'(UNITS);
      back_q   <= derive_next && round_next != ROUND_EXPONENT && step_next == STEP_BITS'(UNITS + 1);
    end
  end

  // ---- Head of the rings ----

  logic [UNIT_BITS+1:0] present_slot;
  logic                 present_exponent;
  logic                 present_write;
  logic [ADDR_BITS-1:0] present_addr;
  logic [UNIT_BITS-1:0] present_unit;

  assign present_slot     = {step_q[UNIT_BITS-1:0], phase_q};
  assign present_exponent = derive_q && round_q == ROUND_EXPONENT && phase_q == 2'd0;
  assign present_write    = (write_rotation && slot_due(int'(pass_q), int'(present_slot))) || present_exponent;
  assign present_addr     = present_exponent ? ADDR_BITS'(COV_EXP_ADDR) : entry_address(int'(pass_q), int'(present_slot));
  assign present_unit     = write_rotation ? step_q[UNIT_BITS-1:0] : '0;

  logic [HEAD_DELAY:1]  head_scan_q;
  logic [HEAD_DELAY:1]  head_write_q;
  logic [ADDR_BITS-1:0] head_addr_q [1:HEAD_DELAY];
  logic [UNIT_BITS-1:0] head_unit_q [1:HEAD_DELAY];

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      head_scan_q  <= '0;
      head_write_q <= '0;
      for (int stage = 1; stage <= HEAD_DELAY; stage++) begin
        head_addr_q[stage] <= '0;
        head_unit_q[stage] <= '0;
      end
    end else begin
      head_scan_q    <= {head_scan_q[HEAD_DELAY-1:1], front_q && round_q == ROUND_SCAN};
      head_write_q   <= {head_write_q[HEAD_DELAY-1:1], present_write};
      head_addr_q[1] <= present_addr;
      head_unit_q[1] <= present_unit;
      for (int stage = 2; stage <= HEAD_DELAY; stage++) begin
        head_addr_q[stage] <= head_addr_q[stage-1];
        head_unit_q[stage] <= head_unit_q[stage-1];
      end
    end
  end

  // ---- Vector ----

  // During the window each vector moves the samples up by one index. At its
  // end vector_q[0 .. TAPS-2] and early_q form one ring of 2(TAPS-1) samples
  // that turns toward index 0 after every pass. After a round the two halves
  // have traded places, so the next round applies every edge term with the
  // opposite sign.
  logic [WORD_BITS-1:0] read_word_q;
  logic [WORD_BITS-1:0] y_land_q;
  logic [WORD_BITS-1:0] vector_q [TAPS+1];
  logic [WORD_BITS-1:0] early_q  [TAPS-1];
  logic [WORD_BITS-1:0] operand_vector [TAPS+1];

  always_ff @(posedge dp_clk) begin
    read_word_q <= cap_rd_data[WORD_BITS*lane +: WORD_BITS];
    if (tag_q[LAND_STAGE]) y_land_q <= read_word_q;
    if (tag_q[VECTOR_STAGE]) begin
      vector_q[0] <= y_land_q;
      for (int i = 1; i < TAPS; i++) vector_q[i] <= vector_q[i-1];
      vector_q[TAPS] <= read_word_q;
    end else if (chain_shift) begin
      for (int i = 0; i < TAPS - 2; i++) vector_q[i] <= vector_q[i+1];
      vector_q[TAPS-2] <= early_q[0];
    end
  end

  // Early samples y[TAPS-2] to y[0], taken before the first summed vector loads
  always_ff @(posedge dp_clk) begin
    if (tag_q[VECTOR_STAGE] && tag_first_q[VECTOR_STAGE]) begin
      for (int i = 0; i < TAPS - 1; i++) early_q[i] <= vector_q[i];
    end else if (chain_shift) begin
      for (int i = 0; i < TAPS - 2; i++) early_q[i] <= early_q[i+1];
      early_q[TAPS-2] <= vector_q[0];
    end
  end

  for (genvar i = 0; i <= TAPS; i++) begin : g_operand
    if (i < TAPS - 1) begin : g_ring
      assign operand_vector[i] = back_q ? early_q[i] : vector_q[i];
    end else begin : g_plain
      assign operand_vector[i] = vector_q[i];
    end
  end

  // ---- Multiply-accumulate units ----

  logic signed [ACC_BITS-1:0] head_re [UNITS];
  logic signed [ACC_BITS-1:0] head_im [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic [WORD_BITS-1:0] slot_a [4];
    logic [WORD_BITS-1:0] slot_b [4];
    logic [3:0]           slot_used;
    logic [3:0]           slot_derived;

    for (genvar position = 0; position < 4; position++) begin : g_slot
      localparam int SLOT = 4 * unit + position;
      assign slot_a[position]       = operand_vector[operand_a_of(SLOT)];
      assign slot_b[position]       = operand_vector[operand_b_of(SLOT)];
      assign slot_used[position]    = SLOT < 2 * TAPS;
      assign slot_derived[position] = SLOT < TAPS && SLOT + int'(pass_q) < TAPS;
    end

    logic [WORD_BITS-1:0] operand_a;
    logic [WORD_BITS-1:0] operand_b;
    logic                 window_valid;
    logic                 derive_valid;

    assign operand_a    = slot_a[phase_q];
    assign operand_b    = slot_b[phase_q];
    assign window_valid = vector_live_q && vector_accumulate_q && slot_used[phase_q];
    assign derive_valid = (front_q || back_q) && slot_derived[phase_q];

    txeq_cmac #(
      .ACC_BITS (ACC_BITS)
    ) u_cmac (
      .clk     (dp_clk),
      .valid   (window_valid || derive_valid),
      .first   (vector_live_q && vector_first_q),
      .negate  (front_q),
      .a_re    (operand_a[WORD_BITS-1:SAMPLE_BITS]),
      .a_im    (operand_a[SAMPLE_BITS-1:0]),
      .b_re    (operand_b[WORD_BITS-1:SAMPLE_BITS]),
      .b_im    (operand_b[SAMPLE_BITS-1:0]),
      .head_re (head_re[unit]),
      .head_im (head_im[unit])
    );
  end

  // ---- Exponent ----

  logic [ACC_BITS-1:0]  magnitude;
  logic [ACC_BITS-1:0]  magnitude_q;
  logic [EXP_BITS-1:0]  exponent;
  logic [EXP_BITS-1:0]  exponent_q;

  // A negative part is inverted, so one OR finds the widest part of either sign
  always_comb begin
    magnitude = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      magnitude |= head_re[unit] ^ {ACC_BITS{head_re[unit][ACC_BITS-1]}};
      magnitude |= head_im[unit] ^ {ACC_BITS{head_im[unit][ACC_BITS-1]}};
    end
  end

  always_comb begin
    exponent = '0;
    for (int bit_index = MANT_BITS - 1; bit_index < ACC_BITS; bit_index++) begin
      if (magnitude_q[bit_index]) exponent = EXP_BITS'(bit_index - (MANT_BITS - 2));
    end
  end

  always_ff @(posedge dp_clk) begin
    if (derive_start)                  magnitude_q <= '0;
    else if (head_scan_q[HEAD_DELAY]) magnitude_q <= magnitude_q | magnitude;
    exponent_q <= exponent;
  end

  // ---- Bank write ----

  logic                       select_valid_q;
  logic [ADDR_BITS-1:0]       select_addr_q;
  logic signed [ACC_BITS-1:0] select_re_q;
  logic signed [ACC_BITS-1:0] select_im_q;
  logic [MANT_BITS-1:0]       scaled_re;
  logic [MANT_BITS-1:0]       scaled_im;
  logic                       bank_we_q;
  logic                       bank_sel_q;
  logic [ADDR_BITS-1:0]       bank_addr_q;
  logic [BANK_BITS-1:0]       bank_wdata_q;

  always_ff @(posedge dp_clk) begin
    select_re_q <= head_re[head_unit_q[HEAD_DELAY]];
    select_im_q <= head_im[head_unit_q[HEAD_DELAY]];
  end

  // The exponent word is the last write of a bank
  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      select_valid_q <= 1'b0;
      select_addr_q  <= '0;
      bank_we_q      <= 1'b0;
      bank_last_q    <= 1'b0;
      bank_sel_q     <= 1'b0;
      bank_addr_q    <= '0;
    end else begin
      select_valid_q <= head_write_q[HEAD_DELAY];
      select_addr_q  <= head_addr_q[HEAD_DELAY];
      bank_we_q      <= select_valid_q;
      bank_last_q    <= select_valid_q && select_addr_q == ADDR_BITS'(COV_EXP_ADDR);
      bank_sel_q     <= fill_bank_q;
      bank_addr_q    <= select_addr_q;
    end
  end

  assign scaled_re = MANT_BITS'(select_re_q >>> exponent_q);
  assign scaled_im = MANT_BITS'(select_im_q >>> exponent_q);

  always_ff @(posedge dp_clk) begin
    if (select_addr_q == ADDR_BITS'(COV_EXP_ADDR))
      bank_wdata_q <= BANK_BITS'(exponent_q);
    else
      bank_wdata_q <= {scaled_re, scaled_im};
  end

  // ---- Covariance banks ----

  logic                 rd_valid_q;
  logic                 rd_bank_q;
  logic [BANK_BITS-1:0] bank_rdata [2];
  logic [BANK_BITS-1:0] rd_data_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 write;
    logic                 read;
    logic [ADDR_BITS-1:0] address;

    // A write wins over a read of the same bank
    assign write   = bank_we_q && bank_sel_q == bank;
    assign read    = rd_en && rd_bank == bank;
    assign address = write ? bank_addr_q : rd_addr;

    txeq_sram_32x46 u_sram (
      .clk   (dfe_clk),
      .ce    (write || read),
      .we    (write),
      .addr  (address),
      .wdata (bank_wdata_q),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge dfe_clk) begin
    if (!rst_q) begin
      rd_valid_q <= 1'b0;
      rd_bank_q  <= 1'b0;
      rd_data_q  <= '0;
    end else begin
      rd_valid_q <= rd_en;
      rd_bank_q  <= rd_bank;
      rd_data_q  <= rd_valid_q ? bank_rdata[rd_bank_q] : '0;
    end
  end

  // ---- Outputs ----

  assign covacc_busy     = busy_q;
  assign eng_done        = corr_done_q;
  assign eng_done_chain  = corr_chain_q;
  assign eng_done_result = corr_done_q ? RESULT_UPDATED : RESULT_NONE;
  assign timeout         = timeout_q;
  assign timeout_chain   = timeout_chain_q;
  assign corr_done       = corr_done_q;
  assign corr_chain      = corr_chain_q;
  assign corr_lag        = corr_lag_q;
  assign corr_peak       = corr_peak_q;
  assign job_valid       = job_valid_q;
  assign job_bank        = job_valid_q && job_bank_q;
  assign job_chain       = job_chain_q;
  assign capture_start   = capture_start_q;
  assign capture_chain   = capture_chain_q;
  assign rd_data         = rd_data_q;
  assign cmd_valid       = cmd_valid_q;

endmodule
