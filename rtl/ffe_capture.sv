// FFE sample capture with the four training generators and the capture word packing.
module ffe_capture #(parameter int TAPS = 32) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [47:0]       ffe_sample,
  input  logic [3:0]        ffe_valid,
  input  logic              polynomial,
  input  logic              lock_start,
  input  logic [3:0]        lock_mask,
  input  logic              lock_seeded,
  input  logic [32:0]       lock_seed,
  input  logic              lock_abort,
  output logic              lock_done,
  output logic [3:0]        lock_failed,
  output logic              lock_aborted,
  output logic [7:0]        lock_state,
  output logic [63:0]       mismatch_count,
  input  logic              capture_start,
  input  logic              capture_switch,
  input  logic [15:0]       capture_index,
  input  logic [10:0]       window_length,
  input  logic              capture_abort,
  output logic              capture_done,
  output logic              capture_trained,
  output logic [4*TAPS-1:0] history,
  output logic [3:0]        ram_write,
  output logic [31:0]       ram_address,
  output logic [255:0]      ram_data
);

  // INPUT REGISTERS
  // The sample bits carry no reset because their valid bits have one.
  logic [47:0] sample_q;
  logic [3:0]  valid_q;

  always_ff @(posedge clk) begin
    sample_q <= ffe_sample;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= ffe_valid;
    end
  end

  // LOCK CONTROL
  logic       lock_running_q;
  logic       lock_done_q;
  logic [3:0] lock_mask_q;
  logic [3:0] pair_settled;
  logic [3:0] pair_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_running_q <= 1'b0;
      lock_done_q <= 1'b0;
      lock_mask_q <= '0;
    end else begin
      lock_done_q <= 1'b0;
      if (lock_start) begin
        lock_running_q <= 1'b1;
        lock_mask_q <= lock_mask;
      end else if (lock_running_q & (lock_abort | &pair_settled)) begin
        lock_running_q <= 1'b0;
        lock_done_q <= 1'b1;
      end
    end
  end

  assign lock_done = lock_done_q;
  assign lock_failed = lock_mask_q & pair_failed;
  // A pair of the mask that is neither locked nor failed when the LOCK ends was
  // left unlocked by an ABORT, which ended the search.
  assign lock_aborted = ~&pair_settled;

  // CAPTURE CONTROL
  logic        capture_running_q;
  logic        capture_done_q;
  logic        switch_q;
  logic [15:0] start_index_q;
  logic [7:0]  last_word_q;
  logic [3:0]  pair_busy;
  logic [3:0]  pair_trained;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_running_q <= 1'b0;
      capture_done_q <= 1'b0;
      switch_q <= 1'b0;
      start_index_q <= '0;
      last_word_q <= '0;
    end else begin
      capture_done_q <= 1'b0;
      if (capture_start) begin
        capture_running_q <= 1'b1;
        switch_q <= capture_switch;
        start_index_q <= capture_index;
        last_word_q <= window_length[9:2] - 8'd1;
      end else if (capture_running_q & (capture_abort | ~|pair_busy)) begin
        capture_running_q <= 1'b0;
        capture_done_q <= 1'b1;
      end
    end
  end

  assign capture_done = capture_done_q;
  assign capture_trained = &pair_trained;

  // PAIRS
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic            training_bit;
    logic [1:0]      pair_state;
    logic [15:0]     sample_index;
    logic [TAPS-1:0] pair_history;

    training_gen #(.TAPS(TAPS)) u_training (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .valid          (valid_q[p]),
      .sample         (sample_q[12*p +: 12]),
      .polynomial     (polynomial),
      .start          (lock_start & lock_mask[p]),
      .seeded         (lock_seeded),
      .seed           (lock_seed),
      .abort          (lock_abort),
      .training_bit   (training_bit),
      .lock_state     (pair_state),
      .mismatch_count (mismatch_count[16*p +: 16]),
      .sample_index   (sample_index),
      .history        (pair_history)
    );

    assign lock_state[2*p +: 2] = pair_state;
    assign pair_settled[p] = ~lock_mask_q[p] | pair_state[1];
    assign pair_failed[p] = pair_state == 2'd3;

    // WINDOW START AND FILL
    logic       waiting_q;        // window not yet started
    logic       filling_q;        // window started, samples still missing
    logic       trained_q;
    logic       opens;
    logic       takes;
    logic       closes;
    logic [1:0] lane_q;
    logic [7:0] word_q;
    logic       write_q;

    assign opens = waiting_q & valid_q[p] & (~switch_q | (sample_index == start_index_q));
    assign takes = opens | (filling_q & valid_q[p]);
    assign closes = takes & (lane_q == 2'd3) & (word_q == last_word_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting_q <= 1'b0;
        filling_q <= 1'b0;
        trained_q <= 1'b0;
        lane_q <= '0;
        word_q <= '0;
        write_q <= 1'b0;
      end else begin
        write_q <= takes & (lane_q == 2'd3);
        if (capture_start | capture_abort) begin
          waiting_q <= capture_start;
          filling_q <= 1'b0;
          trained_q <= 1'b0;
          lane_q <= '0;
          word_q <= '0;
        end else begin
          if (opens) begin
            waiting_q <= 1'b0;
            filling_q <= 1'b1;
            trained_q <= pair_state == 2'd2;
          end

          if (closes) begin
            filling_q <= 1'b0;
          end

          if (takes) begin
            lane_q <= lane_q + 2'd1;
          end

          // The word address moves with the first lane of the next word, so
          // it still names the finished word while that word is written.
          if (filling_q & valid_q[p] & (lane_q == 2'd0)) begin
            word_q <= word_q + 8'd1;
          end
        end
      end
    end

    assign pair_busy[p] = waiting_q | filling_q;
    assign pair_trained[p] = trained_q;
    assign ram_write[p] = write_q;
    assign ram_address[8*p +: 8] = word_q;

    // LANE PACKING
    // Each captured sample enters at lane 3 and moves down, so lane 0 holds
    // the oldest sample of the word when the fourth arrives.
    logic        lanes_clk;
    logic [51:0] lanes_q;

    clock_gate u_lanes_gate (
      .clk         (clk),
      .enable      (takes | rst),
      .test_enable (scan_en),
      .gated_clk   (lanes_clk)
    );

    always_ff @(posedge lanes_clk) begin
      lanes_q <= {training_bit, sample_q[12*p +: 12], lanes_q[51:13]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign ram_data[64*p + 16*i +: 16] = {3'b000, lanes_q[13*i +: 13]};
    end

    // WINDOW HISTORY
    logic            history_clk;
    logic [TAPS-1:0] history_q;

    clock_gate u_history_gate (
      .clk         (clk),
      .enable      (opens | rst),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      history_q <= pair_history;
    end

    assign history[p*TAPS +: TAPS] = history_q;
  end

endmodule
