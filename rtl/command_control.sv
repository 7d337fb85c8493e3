// Command sequencer: configuration, engine commands, EXPORT, READ_TAPS, ACK and STATUS packets.
module command_control #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst,

  // QUEUE AND BUFFER
  input  logic        queue_valid,
  input  logic [28:0] queue_header,       // {opcode, header bits 20:0}
  input  logic [32:0] queue_payload,
  output logic        queue_pop,
  input  logic [2:0]  queue_count,
  output logic [$clog2(TAPS/2)-1:0] buffer_index,
  input  logic [31:0] buffer_word,
  output logic        buffer_release,

  // IMMEDIATE COMMANDS
  input  logic        status_request,
  input  logic        abort_request,

  // STATUS SOURCES
  input  logic [7:0]  dropped_count,
  input  logic [7:0]  malformed_count,
  input  logic [7:0]  lock_state,
  input  logic [63:0] mismatch_count,
  input  logic [15:0] pass_count,
  input  logic        window_captured,
  input  logic        window_trained,
  input  logic        window_switched,
  input  logic        coeff_loaded,
  input  logic        rebuilt_valid,

  // CONFIGURATION
  output logic [3:0]  mu_train,
  output logic [3:0]  mu_data,
  output logic        polynomial,
  output logic        data_mode,
  output logic [10:0] window_length,

  // ENGINE
  output logic        engine_start,
  output logic [7:0]  engine_opcode,
  output logic [31:0] engine_header,
  output logic [32:0] engine_seed,
  input  logic        engine_done,
  input  logic [7:0]  engine_result,
  input  logic [7:0]  engine_detail,
  output logic        engine_abort,
  output logic        coeff_write,
  output logic [1:0]  coeff_pair,
  output logic [5:0]  coeff_index,
  output logic [15:0] coeff_value,
  output logic [1:0]  tap_pair,
  output logic [5:0]  tap_index,
  input  logic [23:0] tap_value,

  // RENORMALIZER
  output logic        renorm_start,
  input  logic [1:0]  renorm_tap_pair,
  input  logic [5:0]  renorm_tap_index,
  input  logic        renorm_finished,
  input  logic        renorm_cursor_error,
  input  logic [3:0]  renorm_cursor_pairs,
  input  logic        renorm_pair_ready,
  input  logic [1:0]  renorm_pair,
  input  logic [7:0]  renorm_saturated,
  output logic [4:0]  renorm_word_index,
  input  logic [31:0] renorm_word,
  output logic        renorm_pair_taken,

  // OUTBOUND STREAM
  output logic        stream_valid,
  output logic [31:0] stream_data,
  output logic        stream_last,
  input  logic        stream_ready
);

  localparam int WORDS = TAPS / 2;
  localparam int INDEX_BITS = $clog2(WORDS);

  localparam logic [7:0] OP_CONFIG     = 8'h01;
  localparam logic [7:0] OP_LOCK       = 8'h02;
  localparam logic [7:0] OP_CAPTURE    = 8'h03;
  localparam logic [7:0] OP_RUN        = 8'h04;
  localparam logic [7:0] OP_INIT_TAPS  = 8'h05;
  localparam logic [7:0] OP_LOAD_COEFF = 8'h06;
  localparam logic [7:0] OP_EXPORT     = 8'h07;
  localparam logic [7:0] OP_READ_TAPS  = 8'h08;

  localparam logic [7:0] RESULT_OK      = 8'd0;
  localparam logic [7:0] RESULT_BAD_ARG = 8'd1;
  localparam logic [7:0] RESULT_CURSOR  = 8'd4;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    LOAD_START,
    ENGINE,
    EXPORT_WAIT,
    EXPORT_HEADER,
    EXPORT_WORDS,
    EXPORT_TAKEN,
    READ_HEADER,
    READ_WAIT,
    READ_WORD,
    ACK
  } state_t;

  state_t      state_q;
  logic [7:0]  opcode_q;
  logic [7:0]  result_q;
  logic [7:0]  detail_q;

  logic        start_q;
  logic [31:0] engine_header_q;
  logic [32:0] engine_seed_q;
  logic        renorm_start_q;
  logic        pair_taken_q;
  logic        buffer_release_q;

  logic        coeff_write_q;
  logic [1:0]  coeff_pair_q;
  logic [5:0]  coeff_index_q;
  logic [15:0] coeff_value_q;
  logic [5:0]  load_index_q;

  logic [1:0]  pair_q;
  logic [2:0]  pairs_done_q;
  logic [5:0]  word_count_q;
  logic [1:0]  wait_q;
  logic [5:0]  tap_index_q;
  logic [31:0] tap_word_q;

  logic [3:0]  mu_train_q;
  logic [3:0]  mu_data_q;
  logic        polynomial_q;
  logic        data_mode_q;
  logic [10:0] window_length_q;

  // COMMAND DECODE
  logic [7:0]  queue_opcode;
  logic [10:0] window_field;
  logic        window_ok;

  assign queue_opcode = queue_header[28:21];
  assign window_field = queue_payload[26:16];
  assign window_ok = window_field[1:0] == 2'b00 && window_field >= 11'd64 && window_field <= 11'd1024;
  assign queue_pop = state_q == IDLE && queue_valid;

  // OUTBOUND WORDS
  logic        command_valid;
  logic [31:0] command_data;
  logic        command_last;
  logic        command_accept;
  logic        status_select;
  logic        status_accept;
  logic [31:0] status_data;
  logic        status_pending_q;
  logic        status_active_q;
  logic [2:0]  status_word_q;
  logic        command_packet_q;

  always_comb begin
    command_valid = 1'b1;
    command_last = 1'b0;
    case (state_q)
      EXPORT_HEADER: command_data = {8'h83, 6'b0, renorm_pair, renorm_saturated, 8'h00};
      EXPORT_WORDS: begin
        command_data = renorm_word;
        command_last = word_count_q == 6'(WORDS - 1);
      end
      READ_HEADER: command_data = {8'h84, 6'b0, pair_q, 16'h0000};
      READ_WORD: begin
        command_data = tap_word_q;
        command_last = word_count_q == 6'(TAPS - 1);
      end
      ACK: begin
        command_data = {8'h80, opcode_q, result_q, detail_q};
        command_last = 1'b1;
      end
      default: begin
        command_valid = 1'b0;
        command_data = tap_word_q;
      end
    endcase
  end

  // STATUS goes between two packets of the command, never inside one.
  assign status_select = status_active_q || (status_pending_q && !command_packet_q);
  assign status_accept = status_select && stream_ready;
  assign command_accept = command_valid && stream_ready && !status_select;

  always_comb begin
    case (status_word_q)
      3'd0: status_data = {8'h81, 16'h0000, 8'(TAPS)};
      3'd1: status_data = {13'b0, queue_count, 3'b0, rebuilt_valid, coeff_loaded, window_switched,
                           window_trained, window_captured, opcode_q};
      3'd2: status_data = {pass_count, malformed_count, dropped_count};
      3'd3: status_data = {mismatch_count[15:0], 14'b0, lock_state[1:0]};
      3'd4: status_data = {mismatch_count[31:16], 14'b0, lock_state[3:2]};
      3'd5: status_data = {mismatch_count[47:32], 14'b0, lock_state[5:4]};
      default: status_data = {mismatch_count[63:48], 14'b0, lock_state[7:6]};
    endcase
  end

  assign stream_valid = status_select || command_valid;
  assign stream_data = status_select ? status_data : command_data;
  assign stream_last = status_select ? status_word_q == 3'd6 : command_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending_q <= 1'b0;
      status_active_q <= 1'b0;
      status_word_q <= '0;
      command_packet_q <= 1'b0;
    end else begin
      // A request while one waits is answered by the same packet.
      if (status_request)
        status_pending_q <= 1'b1;
      else if (status_accept && status_word_q == 3'd0)
        status_pending_q <= 1'b0;

      if (status_accept) begin
        status_active_q <= status_word_q != 3'd6;
        status_word_q <= status_word_q == 3'd6 ? 3'd0 : status_word_q + 3'd1;
      end

      if (command_accept)
        command_packet_q <= !command_last;
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      opcode_q <= '0;
      result_q <= '0;
      detail_q <= '0;
      start_q <= 1'b0;
      renorm_start_q <= 1'b0;
      pair_taken_q <= 1'b0;
      buffer_release_q <= 1'b0;
      coeff_write_q <= 1'b0;
      load_index_q <= '0;
      pair_q <= '0;
      pairs_done_q <= '0;
      word_count_q <= '0;
      wait_q <= '0;
      tap_index_q <= '0;
      mu_train_q <= 4'd6;
      mu_data_q <= 4'd12;
      polynomial_q <= 1'b0;
      data_mode_q <= 1'b0;
      window_length_q <= 11'd1024;
    end else begin
      start_q <= 1'b0;
      renorm_start_q <= 1'b0;
      pair_taken_q <= 1'b0;
      buffer_release_q <= 1'b0;
      coeff_write_q <= 1'b0;

      case (state_q)
        IDLE: begin
          opcode_q <= '0;
          result_q <= RESULT_OK;
          detail_q <= '0;
          if (queue_valid) begin
            opcode_q <= queue_opcode;
            case (queue_opcode)
              OP_CONFIG: begin
                if (window_ok) begin
                  mu_train_q <= queue_payload[3:0];
                  mu_data_q <= queue_payload[7:4];
                  polynomial_q <= queue_payload[8];
                  data_mode_q <= queue_payload[9];
                  window_length_q <= window_field;
                end else begin
                  result_q <= RESULT_BAD_ARG;
                end
                state_q <= ACK;
              end
              OP_LOCK, OP_RUN, OP_CAPTURE, OP_INIT_TAPS: begin
                start_q <= 1'b1;
                state_q <= ENGINE;
              end
              // The buffer is free for the next payload from the cycle after the
              // copy's first read. Payload words come at least three cycles apart, and the
              // copy reads a word in two, so it stays ahead of any overwrite.
              OP_LOAD_COEFF: begin
                load_index_q <= '0;
                buffer_release_q <= 1'b1;
                state_q <= LOAD;
              end
              OP_EXPORT: begin
                renorm_start_q <= 1'b1;
                pairs_done_q <= '0;
                state_q <= EXPORT_WAIT;
              end
              OP_READ_TAPS: begin
                pair_q <= '0;
                state_q <= READ_HEADER;
              end
              default: state_q <= IDLE;
            endcase
          end
        end

        // Coefficient writes
        LOAD: begin
          coeff_write_q <= 1'b1;
          load_index_q <= load_index_q + 6'd1;
          if (load_index_q == 6'(TAPS - 1)) begin
            state_q <= LOAD_START;
          end
        end

        LOAD_START: begin
          start_q <= 1'b1;
          state_q <= ENGINE;
        end

        ENGINE: begin
          if (engine_done) begin
            result_q <= engine_result;
            detail_q <= engine_detail;
            state_q <= ACK;
          end
        end

        EXPORT_WAIT: begin
          if (renorm_finished && renorm_cursor_error) begin
            result_q <= RESULT_CURSOR;
            detail_q <= {4'b0000, renorm_cursor_pairs};
            state_q <= ACK;
          end else if (pairs_done_q == 3'd4) begin
            state_q <= ACK;
          end else if (renorm_pair_ready) begin
            state_q <= EXPORT_HEADER;
          end
        end

        EXPORT_HEADER: begin
          if (command_accept) begin
            word_count_q <= '0;
            state_q <= EXPORT_WORDS;
          end
        end

        EXPORT_WORDS: begin
          if (command_accept) begin
            word_count_q <= word_count_q + 6'd1;
            if (command_last) begin
              pair_taken_q <= 1'b1;
              pairs_done_q <= pairs_done_q + 3'd1;
              state_q <= EXPORT_TAKEN;
            end
          end
        end

        // The renormalizer sees the taken pulse in this cycle, so its ready level is only looked at after it.
        EXPORT_TAKEN: state_q <= EXPORT_WAIT;

        READ_HEADER: begin
          if (command_accept) begin
            word_count_q <= '0;
            tap_index_q <= '0;
            wait_q <= '0;
            state_q <= READ_WAIT;
          end
        end

        // Tap values arrive two cycles after their index.
        READ_WAIT: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            tap_word_q <= {{8{tap_value[23]}}, tap_value};
            state_q <= READ_WORD;
          end
        end

        READ_WORD: begin
          if (command_accept) begin
            word_count_q <= word_count_q + 6'd1;
            tap_index_q <= tap_index_q + 6'd1;
            wait_q <= '0;
            state_q <= READ_WAIT;
            if (command_last) begin
              pair_q <= pair_q + 2'd1;
              state_q <= pair_q == 2'd3 ? ACK : READ_HEADER;
            end
          end
        end

        ACK: begin
          if (command_accept)
            state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // ENGINE COMMAND
  always_ff @(posedge clk) begin
    if (state_q == IDLE && queue_valid) begin
      engine_header_q <= {queue_header[28:21], 3'b000, queue_header[20:0]};
      engine_seed_q <= queue_payload;
      coeff_pair_q <= queue_header[17:16];
    end
  end

  // COEFFICIENT WRITES
  assign buffer_index = load_index_q[INDEX_BITS:1];

  always_ff @(posedge clk) begin
    if (state_q == LOAD) begin
      coeff_index_q <= load_index_q;
      coeff_value_q <= load_index_q[0] ? buffer_word[31:16] : buffer_word[15:0];
    end
  end

  // OUTPUTS
  assign mu_train = mu_train_q;
  assign mu_data = mu_data_q;
  assign polynomial = polynomial_q;
  assign data_mode = data_mode_q;
  assign window_length = window_length_q;

  // ABORT reaches the engine only while it runs LOCK, CAPTURE or RUN.
  assign engine_abort = abort_request && state_q == ENGINE
                        && (opcode_q == OP_LOCK || opcode_q == OP_CAPTURE || opcode_q == OP_RUN);

  assign engine_start = start_q;
  assign engine_opcode = opcode_q;
  assign engine_header = engine_header_q;
  assign engine_seed = engine_seed_q;
  assign coeff_write = coeff_write_q;
  assign coeff_pair = coeff_pair_q;
  assign coeff_index = coeff_index_q;
  assign coeff_value = coeff_value_q;
  assign buffer_release = buffer_release_q;

  // The renormalizer owns the tap port during EXPORT.
  assign tap_pair = opcode_q == OP_EXPORT ? renorm_tap_pair : pair_q;
  assign tap_index = opcode_q == OP_EXPORT ? renorm_tap_index : tap_index_q;

  assign renorm_start = renorm_start_q;
  assign renorm_word_index = 5'(word_count_q);
  assign renorm_pair_taken = pair_taken_q;

endmodule
