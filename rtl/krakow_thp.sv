// Top of the Tomlinson-Harashima precoder convergence engine of one 10GBASE-T port.

// A trial at another tap count defines KRAKOW_THP_TAPS; the layout holds for 24 only.
`ifndef KRAKOW_THP_TAPS
`define KRAKOW_THP_TAPS 24
`endif

module krakow_thp #(
  parameter int TAPS = `KRAKOW_THP_TAPS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [47:0] ffe_sample,
  input  logic [3:0]  ffe_valid,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic [31:0] mgmt_in_data,
  input  logic        mgmt_in_valid,
  input  logic        mgmt_in_last,
  output logic        mgmt_in_ready,
  output logic [31:0] mgmt_out_data,
  output logic        mgmt_out_valid,
  output logic        mgmt_out_last,
  input  logic        mgmt_out_ready,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int INDEX_BITS = $clog2(TAPS / 2);

  // Tied low until the flow stitches the chains
  assign scan_out = '0;

  // RESETS
  logic core_request;       // core reset request, core_clk
  logic rst;                // core logic reset
  logic core_notice;        // core reset request, mgmt_clk
  logic mgmt_rst;           // management logic reset
  logic mgmt_notice;        // management reset, core_clk

  reset_control #(
    .ENTRY_DELAY (16)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .partner_clk (mgmt_clk),
    .request     (core_request),
    .logic_rst   (rst),
    .notice      (core_notice)
  );

  reset_control #(
    .ENTRY_DELAY (0)
  ) u_mgmt_reset (
    .clk         (mgmt_clk),
    .rst_n       (mgmt_rst_n),
    .partner_clk (core_clk),
    .request     (),
    .logic_rst   (mgmt_rst),
    .notice      (mgmt_notice)
  );

  // MANAGEMENT LINK
  logic        inbound_write;
  logic [32:0] inbound_write_data;
  logic        inbound_full;
  logic        inbound_valid;
  logic [32:0] inbound_data;
  logic        inbound_take;
  logic        outbound_write;
  logic [32:0] outbound_write_data;
  logic        outbound_full;
  logic        outbound_valid;
  logic [32:0] outbound_data;
  logic        outbound_take;

  mgmt_link u_mgmt_link (
    .clk            (mgmt_clk),
    .rst            (mgmt_rst),
    .core_notice    (core_notice),
    .in_data        (mgmt_in_data),
    .in_valid       (mgmt_in_valid),
    .in_last        (mgmt_in_last),
    .in_ready       (mgmt_in_ready),
    .inbound_valid  (inbound_write),
    .inbound_data   (inbound_write_data),
    .inbound_full   (inbound_full),
    .outbound_valid (outbound_valid),
    .outbound_data  (outbound_data),
    .outbound_take  (outbound_take),
    .out_data       (mgmt_out_data),
    .out_valid      (mgmt_out_valid),
    .out_last       (mgmt_out_last),
    .out_ready      (mgmt_out_ready)
  );

  // CROSSINGS
  // The core side of each FIFO stops at the reset request, ahead of the core's entry delay.
  async_fifo #(
    .WIDTH (33)
  ) u_inbound_fifo (
    .scan_en           (scan_en),
    .write_clk         (mgmt_clk),
    .write_rst         (mgmt_rst),
    .write_partner_rst (core_notice),
    .write_valid       (inbound_write),
    .write_data        (inbound_write_data),
    .write_full        (inbound_full),
    .read_clk          (core_clk),
    .read_rst          (core_request),
    .read_partner_rst  (mgmt_notice),
    .read_valid        (inbound_valid),
    .read_data         (inbound_data),
    .read_take         (inbound_take)
  );

  async_fifo #(
    .WIDTH (33)
  ) u_outbound_fifo (
    .scan_en           (scan_en),
    .write_clk         (core_clk),
    .write_rst         (core_request),
    .write_partner_rst (mgmt_notice),
    .write_valid       (outbound_write),
    .write_data        (outbound_write_data),
    .write_full        (outbound_full),
    .read_clk          (mgmt_clk),
    .read_rst          (mgmt_rst),
    .read_partner_rst  (core_notice),
    .read_valid        (outbound_valid),
    .read_data         (outbound_data),
    .read_take         (outbound_take)
  );

  // INBOUND PACKETS
  logic                  status_request;
  logic                  abort_request;
  logic                  queue_valid;
  logic [28:0]           queue_header;
  logic [32:0]           queue_payload;
  logic                  queue_pop;
  logic [2:0]            queue_count;
  logic [INDEX_BITS-1:0] buffer_index;
  logic [31:0]           buffer_word;
  logic                  buffer_release;
  logic [7:0]            dropped_count;
  logic [7:0]            malformed_count;

  packet_rx #(
    .TAPS (TAPS)
  ) u_packet_rx (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mgmt_notice     (mgmt_notice),
    .fifo_valid      (inbound_valid),
    .fifo_data       (inbound_data),
    .fifo_take       (inbound_take),
    .status_request  (status_request),
    .abort_request   (abort_request),
    .queue_valid     (queue_valid),
    .queue_header    (queue_header),
    .queue_payload   (queue_payload),
    .queue_pop       (queue_pop),
    .queue_count     (queue_count),
    .buffer_index    (buffer_index),
    .buffer_word     (buffer_word),
    .buffer_release  (buffer_release),
    .dropped_count   (dropped_count),
    .malformed_count (malformed_count)
  );

  // COMMANDS
  logic [3:0]  mu_train;
  logic [3:0]  mu_data;
  logic        polynomial;
  logic        data_mode;
  logic [10:0] window_length;
  logic        engine_start;
  logic [7:0]  engine_opcode;
  logic [31:0] engine_header;
  logic [32:0] engine_seed;
  logic        engine_done;
  logic [7:0]  engine_result;
  logic [7:0]  engine_detail;
  logic        engine_abort;
  logic        pass_done;
  logic        pass_rebuild;
  logic [15:0] pass_count;
  logic        pass_room;
  logic        coeff_write;
  logic [1:0]  coeff_pair;
  logic [5:0]  coeff_index;
  logic [15:0] coeff_value;
  logic [1:0]  tap_pair;
  logic [5:0]  tap_index;
  logic [23:0] tap_value;
  logic [7:0]  lock_state;
  logic [63:0] mismatch_count;
  logic        window_captured;
  logic        window_trained;
  logic        window_switched;
  logic        coeff_loaded;
  logic        rebuilt_valid;

  logic        renorm_start;
  logic [1:0]  renorm_tap_pair;
  logic [5:0]  renorm_tap_index;
  logic        renorm_finished;
  logic        renorm_cursor_error;
  logic [3:0]  renorm_cursor_pairs;
  logic        renorm_pair_ready;
  logic [1:0]  renorm_pair;
  logic [7:0]  renorm_saturated;
  logic [4:0]  renorm_word_index;
  logic [31:0] renorm_word;
  logic        renorm_pair_taken;

  logic        stream_valid;
  logic [31:0] stream_data;
  logic        stream_last;
  logic        stream_ready;

  command_control #(
    .TAPS (TAPS)
  ) u_command (
    .clk                 (core_clk),
    .rst                 (rst),
    .queue_valid         (queue_valid),
    .queue_header        (queue_header),
    .queue_payload       (queue_payload),
    .queue_pop           (queue_pop),
    .queue_count         (queue_count),
    .buffer_index        (buffer_index),
    .buffer_word         (buffer_word),
    .buffer_release      (buffer_release),
    .status_request      (status_request),
    .abort_request       (abort_request),
    .dropped_count       (dropped_count),
    .malformed_count     (malformed_count),
    .lock_state          (lock_state),
    .mismatch_count      (mismatch_count),
    .pass_count          (pass_count),
    .window_captured     (window_captured),
    .window_trained      (window_trained),
    .window_switched     (window_switched),
    .coeff_loaded        (coeff_loaded),
    .rebuilt_valid       (rebuilt_valid),
    .mu_train            (mu_train),
    .mu_data             (mu_data),
    .polynomial          (polynomial),
    .data_mode           (data_mode),
    .window_length       (window_length),
    .engine_start        (engine_start),
    .engine_opcode       (engine_opcode),
    .engine_header       (engine_header),
    .engine_seed         (engine_seed),
    .engine_done         (engine_done),
    .engine_result       (engine_result),
    .engine_detail       (engine_detail),
    .engine_abort        (engine_abort),
    .coeff_write         (coeff_write),
    .coeff_pair          (coeff_pair),
    .coeff_index         (coeff_index),
    .coeff_value         (coeff_value),
    .tap_pair            (tap_pair),
    .tap_index           (tap_index),
    .tap_value           (tap_value),
    .renorm_start        (renorm_start),
    .renorm_tap_pair     (renorm_tap_pair),
    .renorm_tap_index    (renorm_tap_index),
    .renorm_finished     (renorm_finished),
    .renorm_cursor_error (renorm_cursor_error),
    .renorm_cursor_pairs (renorm_cursor_pairs),
    .renorm_pair_ready   (renorm_pair_ready),
    .renorm_pair         (renorm_pair),
    .renorm_saturated    (renorm_saturated),
    .renorm_word_index   (renorm_word_index),
    .renorm_word         (renorm_word),
    .renorm_pair_taken   (renorm_pair_taken),
    .stream_valid        (stream_valid),
    .stream_data         (stream_data),
    .stream_last         (stream_last),
    .stream_ready        (stream_ready)
  );

  // OUTBOUND PACKETS
  packet_tx u_packet_tx (
    .clk          (core_clk),
    .rst          (rst),
    .mgmt_notice  (mgmt_notice),
    .pass_done    (pass_done),
    .pass_rebuild (pass_rebuild),
    .pass_count   (pass_count),
    .pass_room    (pass_room),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_last  (stream_last),
    .stream_ready (stream_ready),
    .fifo_valid   (outbound_write),
    .fifo_data    (outbound_write_data),
    .fifo_full    (outbound_full)
  );

  // ENGINE
  dsp_engine #(
    .TAPS (TAPS)
  ) u_dsp (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ffe_sample      (ffe_sample),
    .ffe_valid       (ffe_valid),
    .mu_train        (mu_train),
    .mu_data         (mu_data),
    .polynomial      (polynomial),
    .data_mode       (data_mode),
    .window_length   (window_length),
    .start           (engine_start),
    .opcode          (engine_opcode),
    .header          (engine_header),
    .seed            (engine_seed),
    .abort           (engine_abort),
    .busy            (),
    .done            (engine_done),
    .result          (engine_result),
    .detail          (engine_detail),
    .pass_done       (pass_done),
    .pass_rebuild    (pass_rebuild),
    .pass_count      (pass_count),
    .pass_room       (pass_room),
    .coeff_write     (coeff_write),
    .coeff_pair      (coeff_pair),
    .coeff_index     (coeff_index),
    .coeff_value     (coeff_value),
    .tap_pair        (tap_pair),
    .tap_index       (tap_index),
    .tap_value       (tap_value),
    .lock_state      (lock_state),
    .mismatch_count  (mismatch_count),
    .window_captured (window_captured),
    .window_trained  (window_trained),
    .window_switched (window_switched),
    .coeff_loaded    (coeff_loaded),
    .rebuilt_valid   (rebuilt_valid)
  );

  // RENORMALIZER
  renormalizer #(
    .TAPS (TAPS)
  ) u_renorm (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (renorm_start),
    .tap_pair     (renorm_tap_pair),
    .tap_index    (renorm_tap_index),
    .tap_value    (tap_value),
    .finished     (renorm_finished),
    .cursor_error (renorm_cursor_error),
    .cursor_pairs (renorm_cursor_pairs),
    .pair_ready   (renorm_pair_ready),
    .pair         (renorm_pair),
    .saturated    (renorm_saturated),
    .word_index   (renorm_word_index),
    .word         (renorm_word),
    .pair_taken   (renorm_pair_taken)
  );

endmodule
