// DSP engine: capture, four pairs of LMS slices with their error units, replicas and SRAMs, and the pass sequencer.
module dsp_engine #(parameter int TAPS = 32) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [47:0] ffe_sample,
  input  logic [3:0]  ffe_valid,
  input  logic [3:0]  mu_train,
  input  logic [3:0]  mu_data,
  input  logic        polynomial,
  input  logic        data_mode,
  input  logic [10:0] window_length,
  input  logic        start,
  input  logic [7:0]  opcode,
  input  logic [31:0] header,
  input  logic [32:0] seed,
  input  logic        abort,
  output logic        busy,
  output logic        done,
  output logic [7:0]  result,
  output logic [7:0]  detail,
  output logic        pass_done,
  output logic        pass_rebuild,
  output logic [15:0] pass_count,
  input  logic        pass_room,
  input  logic        coeff_write,
  input  logic [1:0]  coeff_pair,
  input  logic [5:0]  coeff_index,
  input  logic [15:0] coeff_value,
  input  logic [1:0]  tap_pair,
  input  logic [5:0]  tap_index,
  output logic [23:0] tap_value,
  output logic [7:0]  lock_state,
  output logic [63:0] mismatch_count,
  output logic        window_captured,
  output logic        window_trained,
  output logic        window_switched,
  output logic        coeff_loaded,
  output logic        rebuilt_valid
);

  localparam int HALF       = TAPS / 2;
  localparam int INDEX_BITS = $clog2(HALF + 1);

  // SEQUENCER
  logic                  lock_start;
  logic [3:0]            lock_mask;
  logic                  lock_seeded;
  logic                  lock_abort;
  logic                  lock_done;
  logic [3:0]            lock_failed;
  logic                  lock_aborted;
  logic                  capture_start;
  logic                  capture_switch;
  logic [15:0]           capture_index;
  logic [10:0]           capture_length;
  logic                  capture_abort;
  logic                  capture_done;
  logic                  capture_trained;
  logic                  read_valid;
  logic                  read_filter;
  logic                  read_last;
  logic [INDEX_BITS-1:0] read_index;
  logic                  line_shift;
  logic                  line_load;
  logic                  tap_init;
  logic [3:0]            mu;
  logic                  data_pass;
  logic                  error_sample;
  logic                  error_apply;
  logic [1:0]            lane;
  logic                  capture_read;
  logic                  rebuilt_read;
  logic [7:0]            read_address;
  logic                  rebuild_start;
  logic                  rebuild_sample;
  logic [10:0]           issued;
  logic [3:0]            rebuild_complete;

  pass_sequencer #(
    .TAPS (TAPS)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .opcode           (opcode),
    .header           (header),
    .abort            (abort),
    .mu_train         (mu_train),
    .mu_data          (mu_data),
    .data_mode        (data_mode),
    .window_length    (window_length),
    .busy             (busy),
    .done             (done),
    .result           (result),
    .detail           (detail),
    .pass_done        (pass_done),
    .pass_rebuild     (pass_rebuild),
    .pass_count       (pass_count),
    .pass_room        (pass_room),
    .window_captured  (window_captured),
    .window_trained   (window_trained),
    .window_switched  (window_switched),
    .coeff_loaded     (coeff_loaded),
    .rebuilt_valid    (rebuilt_valid),
    .lock_start       (lock_start),
    .lock_mask        (lock_mask),
    .lock_seeded      (lock_seeded),
    .lock_abort       (lock_abort),
    .lock_done        (lock_done),
    .lock_failed      (lock_failed),
    .lock_aborted     (lock_aborted),
    .capture_start    (capture_start),
    .capture_switch   (capture_switch),
    .capture_index    (capture_index),
    .capture_length   (capture_length),
    .capture_abort    (capture_abort),
    .capture_done     (capture_done),
    .capture_trained  (capture_trained),
    .read_valid       (read_valid),
    .read_filter      (read_filter),
    .read_last        (read_last),
    .read_index       (read_index),
    .line_shift       (line_shift),
    .line_load        (line_load),
    .tap_init         (tap_init),
    .mu               (mu),
    .data_pass        (data_pass),
    .error_sample     (error_sample),
    .error_apply      (error_apply),
    .lane             (lane),
    .capture_read     (capture_read),
    .rebuilt_read     (rebuilt_read),
    .read_address     (read_address),
    .rebuild_start    (rebuild_start),
    .rebuild_sample   (rebuild_sample),
    .issued           (issued),
    .rebuild_complete (&rebuild_complete)
  );

  // CAPTURE
  logic [4*TAPS-1:0] history;
  logic [3:0]        ram_write;
  logic [31:0]       ram_address;
  logic [255:0]      ram_data;

  ffe_capture #(
    .TAPS (TAPS)
  ) u_capture (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ffe_sample      (ffe_sample),
    .ffe_valid       (ffe_valid),
    .polynomial      (polynomial),
    .lock_start      (lock_start),
    .lock_mask       (lock_mask),
    .lock_seeded     (lock_seeded),
    .lock_seed       (seed),
    .lock_abort      (lock_abort),
    .lock_done       (lock_done),
    .lock_failed     (lock_failed),
    .lock_aborted    (lock_aborted),
    .lock_state      (lock_state),
    .mismatch_count  (mismatch_count),
    .capture_start   (capture_start),
    .capture_switch  (capture_switch),
    .capture_index   (capture_index),
    .window_length   (capture_length),
    .capture_abort   (capture_abort),
    .capture_done    (capture_done),
    .capture_trained (capture_trained),
    .history         (history),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .ram_data        (ram_data)
  );

  // TAP READ PORT
  // While idle the slices' own tap muxes serve the read, and the read lands in
  // their stage 0 registers two cycles after the index.
  logic [5:0]            tap_local;
  logic [INDEX_BITS-1:0] slice_index;
  logic [1:0]            tap_pair_q;
  logic                  tap_upper_q;
  logic [1:0]            tap_pair_read_q;
  logic                  tap_upper_read_q;
  logic [23:0]           tap_read [4][2];

  assign tap_local   = (tap_index >= 6'(HALF)) ? tap_index - 6'(HALF) : tap_index;
  assign slice_index = read_valid ? read_index : tap_local[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_pair_q       <= '0;
      tap_upper_q      <= 1'b0;
      tap_pair_read_q  <= '0;
      tap_upper_read_q <= 1'b0;
    end else begin
      tap_pair_q       <= tap_pair;
      tap_upper_q      <= tap_index >= 6'(HALF);
      tap_pair_read_q  <= tap_pair_q;
      tap_upper_read_q <= tap_upper_q;
    end
  end

  assign tap_value = tap_read[tap_pair_read_q][tap_upper_read_q];

  // PAIRS
  for (genvar p = 0; p < 4; p++) begin : pair
    logic [TAPS-1:0] pair_history;

    assign pair_history = history[p*TAPS +: TAPS];

    // CAPTURE MEMORY
    logic        capture_write;
    logic [63:0] capture_data;

    assign capture_write = ram_write[p];

    sram_256x64 u_capture_ram (
      .clk        (clk),
      .enable     (capture_write | capture_read),
      .write      (capture_write),
      .address    (capture_write ? ram_address[8*p +: 8] : read_address),
      .write_data (ram_data[64*p +: 64]),
      .read_data  (capture_data)
    );

    // STAGING
    // Each staging register loads only in the cycle after its read, because
    // the macro drives unknown data in every other cycle.
    logic        capture_pending_q;
    logic        rebuilt_pending_q;
    logic        capture_stage_clk;
    logic        rebuilt_stage_clk;
    logic [12:0] capture_stage_q [4];   // bits 15:13 of a lane are zero
    logic [63:0] rebuilt_stage_q;
    logic [63:0] rebuilt_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        capture_pending_q <= 1'b0;
        rebuilt_pending_q <= 1'b0;
      end else begin
        capture_pending_q <= capture_read;
        rebuilt_pending_q <= rebuilt_read;
      end
    end

    clock_gate u_capture_stage_gate (
      .clk         (clk),
      .enable      (capture_pending_q | rst),
      .test_enable (scan_en),
      .gated_clk   (capture_stage_clk)
    );

    clock_gate u_rebuilt_stage_gate (
      .clk         (clk),
      .enable      (rebuilt_pending_q | rst),
      .test_enable (scan_en),
      .gated_clk   (rebuilt_stage_clk)
    );

    always_ff @(posedge capture_stage_clk) begin
      for (int i = 0; i < 4; i++)
        capture_stage_q[i] <= capture_data[16*i +: 13];
    end

    always_ff @(posedge rebuilt_stage_clk) begin
      rebuilt_stage_q <= rebuilt_data;
    end

    // SYMBOL OF THE SLOT
    logic [12:0] capture_lane;
    logic [15:0] regressor;
    logic [11:0] sample;

    assign capture_lane = capture_stage_q[lane];
    assign sample       = capture_lane[11:0];
    assign regressor    = data_pass ? rebuilt_stage_q[16*lane +: 16] : (capture_lane[12] ? 16'hf800 : 16'h0800);

    // SLICES
    logic [15:0] error;
    logic [15:0] line_low;
    logic [15:0] line_high_in;
    logic [23:0] sum_low;
    logic [23:0] sum_high;
    logic        sum_valid;

    mac_slice #(
      .TAPS        (TAPS),
      .MAIN_CURSOR (1'b1)
    ) u_slice0 (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_valid   (read_valid),
      .read_filter  (read_filter),
      .read_last    (read_last),
      .read_index   (slice_index),
      .line_shift   (line_shift),
      .line_load    (line_load),
      .line_in      (regressor),
      .line_history (pair_history[HALF-1:0]),
      .line_out     (line_low),
      .error        (error),
      .mu           (mu),
      .init         (tap_init),
      .tap_read     (tap_read[p][0]),
      .sum          (sum_low),
      .sum_valid    (sum_valid)
    );

    // Entry K/2 is held in both slices, and slice 1 takes it from the history
    // itself when the line loads.
    assign line_high_in = line_load ? (pair_history[HALF-1] ? 16'hf800 : 16'h0800) : line_low;

    mac_slice #(
      .TAPS        (TAPS),
      .MAIN_CURSOR (1'b0)
    ) u_slice1 (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_valid   (read_valid),
      .read_filter  (read_filter),
      .read_last    (read_last),
      .read_index   (slice_index),
      .line_shift   (line_shift),
      .line_load    (line_load),
      .line_in      (line_high_in),
      .line_history (pair_history[TAPS-1:HALF]),
      .line_out     (),
      .error        (error),
      .mu           (mu),
      .init         (tap_init),
      .tap_read     (tap_read[p][1]),
      .sum          (sum_high),
      .sum_valid    ()
    );

    // ERROR
    pair_error u_error (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .data_mode   (data_pass),
      .sample_load (error_sample),
      .sample      (sample),
      .sum_valid   (sum_valid),
      .sum_low     (sum_low),
      .sum_high    (sum_high),
      .error_apply (error_apply),
      .error       (error)
    );

    // REPLICA
    logic        symbol_valid;
    logic [15:0] symbol;

    precoder_replica #(
      .TAPS (TAPS)
    ) u_replica (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .coeff_write   (coeff_write && coeff_pair == 2'(p)),
      .coeff_index   (coeff_index),
      .coeff_value   (coeff_value),
      .pass_start    (rebuild_start),
      .history       (pair_history),
      .sample_valid  (rebuild_sample),
      .sample        (sample),
      .rebuilt_valid (symbol_valid),
      .rebuilt       (symbol)
    );

    // REBUILT WORD
    // Four symbols are gathered, and the full word is written in the next
    // cycle, while the next symbol can already arrive.
    logic [1:0]  lane_count_q;
    logic [8:0]  word_count_q;
    logic        write_pending_q;
    logic [63:0] gather;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_count_q    <= '0;
        word_count_q    <= '0;
        write_pending_q <= 1'b0;
      end else begin
        write_pending_q <= symbol_valid && lane_count_q == 2'd3;
        if (rebuild_start) begin
          lane_count_q <= '0;
          word_count_q <= '0;
        end else begin
          if (symbol_valid)
            lane_count_q <= lane_count_q + 2'd1;
          if (write_pending_q)
            word_count_q <= word_count_q + 9'd1;
        end
      end
    end

    for (genvar i = 0; i < 4; i++) begin : gather_lane
      logic        lane_clk;
      logic [15:0] lane_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((symbol_valid && lane_count_q == 2'(i)) | rst),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_q <= symbol;
      end

      assign gather[16*i +: 16] = lane_q;
    end

    assign rebuild_complete[p] = !write_pending_q && {word_count_q, lane_count_q} == issued;

    // REBUILT MEMORY
    sram_256x64 u_rebuilt_ram (
      .clk        (clk),
      .enable     (write_pending_q | rebuilt_read),
      .write      (write_pending_q),
      .address    (write_pending_q ? word_count_q[7:0] : read_address),
      .write_data (gather),
      .read_data  (rebuilt_data)
    );
  end

endmodule
