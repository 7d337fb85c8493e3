// Training sequence generator of one pair, with its lock search and counters.
module training_gen #(parameter int TAPS = 32) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            valid,           // registered sample valid
  input  logic            sign,            // sign decision of the sample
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
  localparam logic [1:0] SLIP   = 2'd2;

  logic [1:0]  lock_state_q;
  logic [1:0]  phase_q;
  logic        seeded_q;
  logic [7:0]  count_q;           // samples in the phase
  logic [6:0]  errors_q;          // stops at 97
  logic [6:0]  slips_q;
  logic [15:0] mismatch_q;
  logic [15:0] index_q;
  logic [32:0] state_q;

  // GENERATOR OUTPUT
  logic produced;
  logic disagree;
  logic searching;
  logic locked;
  logic loading;
  logic verifying;

  assign produced = state_q[32] ^ (polynomial ? state_q[19] : state_q[12]);
  assign disagree = sign ^ produced;
  assign searching = lock_state_q == SEARCHING;
  assign locked = lock_state_q == LOCKED;
  assign loading = searching & (phase_q == LOAD);
  assign verifying = searching & (phase_q == VERIFY);

  // VERIFICATION RESULT
  logic [6:0] errors_sum;
  logic       verify_end;
  logic       verify_pass;

  assign errors_sum = errors_q + {6'd0, disagree};
  assign verify_end = valid & verifying & (count_q == 8'd255);
  assign verify_pass = errors_sum <= 7'd96;

  // LOCK SEARCH
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_state_q <= UNLOCKED;
      phase_q <= LOAD;
      seeded_q <= 1'b0;
      count_q <= '0;
      errors_q <= '0;
      slips_q <= '0;
    end else if (start) begin
      lock_state_q <= SEARCHING;
      phase_q <= seeded ? VERIFY : LOAD;
      seeded_q <= seeded;
      count_q <= '0;
      errors_q <= '0;
      slips_q <= '0;
    end else if (abort & searching) begin
      lock_state_q <= UNLOCKED;
    end else if (valid & searching) begin
      count_q <= count_q + 8'd1;
      if (verifying & (errors_q != 7'd97)) begin
        errors_q <= errors_sum;
      end

      if (loading & (count_q == 8'd32)) begin
        phase_q <= VERIFY;
        count_q <= '0;
      end

      if (phase_q == SLIP) begin
        phase_q <= VERIFY;
        count_q <= '0;
      end

      if (verify_end) begin
        errors_q <= '0;
        if (verify_pass) begin
          lock_state_q <= LOCKED;
        end else if (!seeded_q) begin
          phase_q <= LOAD;
        end else if (slips_q == 7'd64) begin
          lock_state_q <= FAILED;
        end else begin
          phase_q <= SLIP;
          slips_q <= slips_q + 7'd1;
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
  // a training bit is used.
  logic state_enable;
  logic state_clk;

  assign state_enable = (start & seeded) | (valid & (loading | verifying | locked)) | rst;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      state_q <= seed;
    end else begin
      state_q <= {state_q[31:0], loading ? sign : produced};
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
  assign training_bit = locked & produced;
  assign lock_state = lock_state_q;
  assign mismatch_count = mismatch_q;
  assign sample_index = index_q;

endmodule
