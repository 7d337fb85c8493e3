// Training sequence generator of one pair, with its lock search and counters.
module training_gen #(parameter int TAPS = 32) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            valid,           // registered sample valid
  input  logic [11:0]     sample,          // registered sample, its sign bit is the decision
  input  logic            polynomial,
  input  logic            start,
  input  logic            seeded,
  input  logic [32:0]     seed,
  input  logic            abort,
  output logic            training_bit,    // bit of this sample, 0 unless locked
  output logic [1:0]      lock_state,
  output logic [15:0]     mismatch_count,
  output logic [15:0]     sample_index,
  output logic [TAPS-1:0] history          // bit j produced j+1 samples ago
);

  localparam logic [1:0] UNLOCKED  = 2'd0;
  localparam logic [1:0] SEARCHING = 2'd1;
  localparam logic [1:0] LOCKED    = 2'd2;
  localparam logic [1:0] FAILED    = 2'd3;

  localparam logic [1:0] LOAD   = 2'd0;
  localparam logic [1:0] VERIFY = 2'd1;
  localparam logic [1:0] DECIDE = 2'd2;

  logic [1:0]  lock_state_q;
  logic [1:0]  phase_q;
  logic        seeded_q;
  logic [7:0]  count_q;           // samples in the phase
  logic [1:0]  windows_q;         // windows since the load, stops at 3
  logic [6:0]  adjusts_q;         // slips and advances of a seeded search
  logic [15:0] mismatch_q;
  logic [15:0] index_q;
  logic [32:0] state_q;

  // GENERATOR OUTPUT
  // bit_now is the sample's own training bit, bit_next and bit_after the
  // bits that the generator gives one and two steps later.
  logic sign;
  logic bit_now;
  logic bit_next;
  logic bit_after;
  logic disagree;
  logic searching;
  logic locked;
  logic loading;
  logic verifying;
  logic deciding;

  assign sign = sample[11];
  assign bit_now = state_q[32] ^ (polynomial ? state_q[19] : state_q[12]);
  assign bit_next = state_q[31] ^ (polynomial ? state_q[18] : state_q[11]);
  assign bit_after = state_q[30] ^ (polynomial ? state_q[17] : state_q[10]);
  assign disagree = sign ^ bit_now;
  assign searching = lock_state_q == SEARCHING;
  assign locked = lock_state_q == LOCKED;
  assign loading = searching & (phase_q == LOAD);
  assign verifying = searching & (phase_q == VERIFY);
  assign deciding = searching & (phase_q == DECIDE);

  // CORRELATORS
  // The sums are cleared by every sample that is not accumulated, so each
  // window starts from zero. A negated term is the inverted sample plus a
  // carry in, which also gives +2048 for -2048.
  logic signed [20:0] corr_now_q;
  logic signed [20:0] corr_next_q;
  logic signed [20:0] corr_after_q;
  logic [19:0]        magnitude_q;
  logic               corr_enable;
  logic               corr_clk;

  assign corr_enable = (valid & searching) | start | rst;

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_enable),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  always_ff @(posedge corr_clk) begin
    if (rst | start | ~verifying) begin
      corr_now_q <= '0;
      corr_next_q <= '0;
      corr_after_q <= '0;
      magnitude_q <= '0;
    end else begin
      corr_now_q <= corr_now_q + (21'($signed(sample)) ^ {21{bit_now}}) + 21'(bit_now);
      corr_next_q <= corr_next_q + (21'($signed(sample)) ^ {21{bit_next}}) + 21'(bit_next);
      corr_after_q <= corr_after_q + (21'($signed(sample)) ^ {21{bit_after}}) + 21'(bit_after);
      magnitude_q <= magnitude_q + 20'(sample ^ {12{sign}}) + 20'(sign);
    end
  end

  // DECISION
  // The decision sample reads only the registered sums.
  logic signed [23:0] three_quarters;
  logic signed [23:0] now_margin;
  logic signed [23:0] next_margin;
  logic signed [23:0] after_margin;
  logic signed [21:0] now_over_next;
  logic signed [21:0] now_over_after;
  logic signed [21:0] next_over_after;
  logic signed [23:0] next_gap;
  logic signed [23:0] after_gap;
  logic               audible;
  logic               lock_test;
  logic               best_next;
  logic               best_after;
  logic               advance_test;
  logic               adjusts_full;
  logic               lock_now;
  logic               advance_now;
  logic               reload_now;
  logic               slip_now;
  logic               fail_now;

  assign three_quarters = 24'(magnitude_q) + 24'({magnitude_q, 1'b0});
  assign now_margin = {corr_now_q[20], corr_now_q, 2'b00} - three_quarters;
  assign next_margin = {corr_next_q[20], corr_next_q, 2'b00} - three_quarters;
  assign after_margin = {corr_after_q[20], corr_after_q, 2'b00} - three_quarters;
  assign now_over_next = 22'(corr_now_q) - 22'(corr_next_q);
  assign now_over_after = 22'(corr_now_q) - 22'(corr_after_q);
  assign next_over_after = 22'(corr_next_q) - 22'(corr_after_q);
  assign next_gap = {now_over_next, 2'b00} - 24'(magnitude_q);
  assign after_gap = {now_over_after, 2'b00} - 24'(magnitude_q);

  // A window of near-zero samples passes every compare as 0 >= 0, so both
  // tests need a mean magnitude of at least 0.25 (A >= 4096).
  assign audible = |magnitude_q[19:12];
  assign lock_test = audible & ~now_margin[23] & ~next_gap[23] & ~after_gap[23];
  assign best_next = now_over_next[21] & ~next_over_after[21];
  assign best_after = now_over_after[21] & next_over_after[21];
  assign advance_test = audible & ((best_next & ~next_margin[23]) | (best_after & ~after_margin[23]));
  assign adjusts_full = adjusts_q == 7'd64;

  assign lock_now = lock_test & (seeded_q | (windows_q == 2'd3));
  assign advance_now = ~lock_test & advance_test & ~(seeded_q & adjusts_full);
  assign reload_now = ~lock_test & ~advance_now & ~seeded_q;
  assign slip_now = ~lock_test & ~advance_now & seeded_q & ~adjusts_full;
  assign fail_now = ~lock_test & ~advance_now & seeded_q & adjusts_full;

  // LOCK SEARCH
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state_q <= UNLOCKED;
      phase_q <= LOAD;
      seeded_q <= 1'b0;
      count_q <= '0;
      windows_q <= '0;
      adjusts_q <= '0;
    end else if (start) begin
      lock_state_q <= SEARCHING;
      phase_q <= seeded ? VERIFY : LOAD;
      seeded_q <= seeded;
      count_q <= '0;
      windows_q <= '0;
      adjusts_q <= '0;
    end else if (abort & searching) begin
      lock_state_q <= UNLOCKED;
    end else if (valid & searching) begin
      count_q <= count_q + 8'd1;

      if (loading & (count_q == 8'd32)) begin
        phase_q <= VERIFY;
        count_q <= '0;
        windows_q <= '0;
      end

      if (verifying & (count_q == 8'd255)) begin
        phase_q <= DECIDE;
        count_q <= '0;
        if (windows_q != 2'd3) begin
          windows_q <= windows_q + 2'd1;
        end
      end

      if (deciding) begin
        count_q <= {7'd0, reload_now};
        phase_q <= reload_now ? LOAD : VERIFY;
        if (lock_now) begin
          lock_state_q <= LOCKED;
        end
        if (fail_now) begin
          lock_state_q <= FAILED;
        end
        if (seeded_q & (advance_now | slip_now)) begin
          adjusts_q <= adjusts_q + 7'd1;
        end
      end
    end
  end

  // MISMATCH COUNT AND SAMPLE INDEX
  // The count stops at all ones. A flag register marks that value, so the
  // count's enable does not wait for a 16-input AND.
  logic mismatch_full_q;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      mismatch_q <= '0;
      mismatch_full_q <= 1'b0;
      index_q <= '0;
    end else if (valid) begin
      index_q <= index_q + 16'd1;
      if (locked & disagree & ~mismatch_full_q) begin
        mismatch_q <= mismatch_q + 16'd1;
        mismatch_full_q <= mismatch_q == 16'hfffe;
      end
    end
  end

  // GENERATOR STATE
  // The state needs no reset because every search loads all 33 bits before
  // a training bit is used. A slip or a failed search holds it.
  logic state_enable;
  logic state_clk;

  assign state_enable = (start & seeded) | (valid & (searching | locked)) | rst;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      state_q <= seed;
    end else if (loading | (deciding & reload_now)) begin
      state_q <= {state_q[31:0], sign};
    end else if (deciding & (slip_now | fail_now)) begin
      state_q <= state_q;
    end else if (deciding & advance_now & best_after) begin
      state_q <= {state_q[29:0], bit_now, bit_next, bit_after};
    end else if (deciding & advance_now) begin
      state_q <= {state_q[30:0], bit_now, bit_next};
    end else begin
      state_q <= {state_q[31:0], bit_now};
    end
  end

  // HISTORY
  // Once locked the state holds the last 33 bits produced, so only the
  // older bits for K above 33 need their own register.
  if (TAPS > 33) begin : g_extend
    logic [TAPS-34:0] older_q;

    always_ff @(posedge state_clk) begin
      older_q <= (TAPS-33)'({older_q, state_q[32]});
    end

    assign history = {older_q, state_q};
  end else begin : g_state
    assign history = state_q[TAPS-1:0];
  end

  // OUTPUTS
  assign training_bit = locked & bit_now;
  assign lock_state = lock_state_q;
  assign mismatch_count = mismatch_q;
  assign sample_index = index_q;

endmodule
