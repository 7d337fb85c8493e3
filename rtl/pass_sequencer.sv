// Command and pass control of the DSP engine: slot and phase counters, SRAM read schedule and window flags.
module pass_sequencer #(parameter int TAPS = 32) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        start,
  input  logic [7:0]                  opcode,
  input  logic [31:0]                 header,
  input  logic                        abort,
  input  logic [3:0]                  mu_train,
  input  logic [3:0]                  mu_data,
  input  logic                        data_mode,
  input  logic [10:0]                 window_length,
  output logic                        busy,
  output logic                        done,
  output logic [7:0]                  result,
  output logic [7:0]                  detail,

  output logic                        pass_done,
  output logic                        pass_rebuild,
  output logic [15:0]                 pass_count,
  input  logic                        pass_room,

  output logic                        window_captured,
  output logic                        window_trained,
  output logic                        window_switched,
  output logic                        coeff_loaded,
  output logic                        rebuilt_valid,

  output logic                        lock_start,
  output logic [3:0]                  lock_mask,
  output logic                        lock_seeded,
  output logic                        lock_abort,
  input  logic                        lock_done,
  input  logic [3:0]                  lock_failed,
  input  logic                        lock_aborted,
  output logic                        capture_start,
  output logic                        capture_switch,
  output logic [15:0]                 capture_index,
  output logic [10:0]                 capture_length,
  output logic                        capture_abort,
  input  logic                        capture_done,
  input  logic                        capture_trained,

  output logic                        read_valid,     // slices
  output logic                        read_filter,
  output logic                        read_last,
  output logic [$clog2(TAPS/2+1)-1:0] read_index,
  output logic                        line_shift,
  output logic                        line_load,
  output logic                        tap_init,
  output logic [3:0]                  mu,

  output logic                        data_pass,      // error units
  output logic                        error_sample,
  output logic                        error_apply,

  output logic [1:0]                  lane,           // memories
  output logic                        capture_read,
  output logic                        rebuilt_read,
  output logic [7:0]                  read_address,

  output logic                        rebuild_start,  // replicas
  output logic                        rebuild_sample,
  output logic [10:0]                 issued,
  input  logic                        rebuild_complete
);

  localparam int HALF       = TAPS / 2;
  localparam int INDEX_BITS = $clog2(HALF + 1);

  localparam logic [7:0] OP_LOCK       = 8'h02;
  localparam logic [7:0] OP_CAPTURE    = 8'h03;
  localparam logic [7:0] OP_RUN        = 8'h04;
  localparam logic [7:0] OP_INIT_TAPS  = 8'h05;
  localparam logic [7:0] OP_LOAD_COEFF = 8'h06;

  localparam logic [7:0] RESULT_OK          = 8'd0;
  localparam logic [7:0] RESULT_BAD_ARG     = 8'd1;
  localparam logic [7:0] RESULT_NO_WINDOW   = 8'd2;
  localparam logic [7:0] RESULT_ABORTED     = 8'd3;
  localparam logic [7:0] RESULT_LOCK_FAILED = 8'd5;

  typedef enum logic [2:0] {
    IDLE,
    LOCK_WAIT,
    CAPTURE_WAIT,
    PRIME,
    SLOT,
    REBUILD_WAIT,
    PASS_WAIT,
    DRAIN
  } state_t;

  // STATE
  state_t                state_q;
  logic                  aborted_q;
  logic                  cut_q;          // pass left before its last symbol
  logic [3:0]            mask_q;
  logic                  seeded_q;
  logic                  switch_q;
  logic [15:0]           index_start_q;
  logic [10:0]           length_q;
  logic                  data_q;
  logic [3:0]            mu_q;
  logic                  rebuild_pass_q;
  logic [15:0]           passes_left_q;
  logic                  filter_phase_q;
  logic [INDEX_BITS-1:0] index_q;
  logic [10:0]           symbol_q;
  logic                  prime_q;
  logic [2:0]            drain_q;

  logic                  done_q;
  logic [7:0]            result_q;
  logic [7:0]            detail_q;
  logic                  pass_done_q;
  logic                  pass_rebuild_q;
  logic [15:0]           pass_count_q;
  logic                  captured_q;
  logic                  trained_q;
  logic                  switched_q;
  logic                  loaded_q;
  logic                  rebuilt_q;
  logic                  lock_start_q;
  logic                  capture_start_q;
  logic                  tap_init_q;

  // SLOT POSITION
  logic        last_index;
  logic        tail;
  logic [10:0] next_symbol;
  logic        next_is_tail;
  logic        pass_end;
  logic        lock_mask_bad;

  assign last_index    = index_q == INDEX_BITS'(HALF - 1);
  assign tail          = symbol_q == length_q;
  assign next_symbol   = symbol_q + 11'd1;
  assign next_is_tail  = next_symbol == length_q;
  assign pass_end      = (state_q == SLOT && last_index && !filter_phase_q && tail)
                       || (state_q == REBUILD_WAIT && rebuild_complete && !cut_q)
                       || state_q == PASS_WAIT;
  assign lock_mask_bad = header[19:16] == 4'd0 || (header[20] && (header[19:16] & (header[19:16] - 4'd1)) != 4'd0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= IDLE;
      aborted_q       <= 1'b0;
      cut_q           <= 1'b0;
      mask_q          <= '0;
      seeded_q        <= 1'b0;
      switch_q        <= 1'b0;
      index_start_q   <= '0;
      length_q        <= '0;
      data_q          <= 1'b0;
      mu_q            <= '0;
      rebuild_pass_q  <= 1'b0;
      passes_left_q   <= '0;
      filter_phase_q  <= 1'b1;
      index_q         <= '0;
      symbol_q        <= '0;
      prime_q         <= 1'b0;
      drain_q         <= '0;
      done_q          <= 1'b0;
      result_q        <= '0;
      detail_q        <= '0;
      pass_done_q     <= 1'b0;
      pass_rebuild_q  <= 1'b0;
      pass_count_q    <= '0;
      captured_q      <= 1'b0;
      trained_q       <= 1'b0;
      switched_q      <= 1'b0;
      loaded_q        <= 1'b0;
      rebuilt_q       <= 1'b0;
      lock_start_q    <= 1'b0;
      capture_start_q <= 1'b0;
      tap_init_q      <= 1'b0;
    end else begin
      done_q          <= 1'b0;
      pass_done_q     <= 1'b0;
      lock_start_q    <= 1'b0;
      capture_start_q <= 1'b0;
      tap_init_q      <= 1'b0;

      // The drain follows INIT_TAPS or the last pass, which ABORT no longer ends.
      // Capture control starts in the first CAPTURE_WAIT cycle and takes no ABORT
      // then, so the sequencer ignores that one too.
      if (abort && state_q != IDLE && state_q != DRAIN && !capture_start_q)
        aborted_q <= 1'b1;

      unique case (state_q)
        IDLE: begin
          aborted_q <= 1'b0;
          cut_q     <= 1'b0;
          result_q  <= RESULT_OK;
          detail_q  <= '0;
          if (start) begin
            unique case (opcode)
              OP_LOCK: begin
                mask_q   <= header[19:16];
                seeded_q <= header[20];
                if (lock_mask_bad) begin
                  result_q <= RESULT_BAD_ARG;
                  done_q   <= 1'b1;
                end else begin
                  lock_start_q <= 1'b1;
                  state_q      <= LOCK_WAIT;
                end
              end
              OP_CAPTURE: begin
                captured_q      <= 1'b0;
                trained_q       <= 1'b0;
                switched_q      <= 1'b0;
                loaded_q        <= 1'b0;
                rebuilt_q       <= 1'b0;
                switch_q        <= header[20];
                index_start_q   <= header[15:0];
                length_q        <= window_length;
                capture_start_q <= 1'b1;
                state_q         <= CAPTURE_WAIT;
              end
              OP_RUN: begin
                passes_left_q  <= header[15:0];
                data_q         <= data_mode;
                mu_q           <= data_mode ? mu_data : mu_train;
                rebuild_pass_q <= data_mode && !rebuilt_q;
                prime_q        <= 1'b0;
                if (data_mode ? !switched_q || loaded_q : !trained_q) begin
                  result_q <= RESULT_NO_WINDOW;
                  done_q   <= 1'b1;
                end else if (header[15:0] == 16'd0) begin
                  result_q <= RESULT_BAD_ARG;
                  done_q   <= 1'b1;
                end else begin
                  pass_count_q <= '0;
                  state_q      <= PRIME;
                end
              end
              OP_INIT_TAPS: begin
                tap_init_q <= 1'b1;
                state_q    <= DRAIN;
                drain_q    <= '0;
              end
              OP_LOAD_COEFF: begin
                loaded_q  <= 1'b1;
                rebuilt_q <= 1'b0;
                done_q    <= 1'b1;
              end
              default: begin
                result_q <= RESULT_BAD_ARG;
                done_q   <= 1'b1;
              end
            endcase
          end
        end

        // The answer follows the pairs of the mask, not the aborted flag: an
        // ABORT that comes after the last pair's decision finds the LOCK ended
        // and changes nothing (Krakow-THP design review, finding L6).
        LOCK_WAIT: begin
          if (lock_done) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
            if (lock_aborted)
              result_q <= RESULT_ABORTED;
            else if ((lock_failed & mask_q) != 4'd0) begin
              result_q <= RESULT_LOCK_FAILED;
              detail_q <= {4'd0, lock_failed & mask_q};
            end
          end
        end

        CAPTURE_WAIT: begin
          if (capture_done) begin
            state_q <= IDLE;
            done_q  <= 1'b1;
            if (aborted_q)
              result_q <= RESULT_ABORTED;
            else begin
              captured_q <= 1'b1;
              trained_q  <= capture_trained;
              switched_q <= capture_trained && switch_q;
            end
          end
        end

        // Word 0 of each memory is read here, except between two adapt
        // passes, where the last slot has fetched it already.
        PRIME: begin
          prime_q <= 1'b1;
          if (prime_q) begin
            if (aborted_q) begin
              state_q <= DRAIN;
              drain_q <= '0;
            end else begin
              state_q        <= SLOT;
              symbol_q       <= '0;
              filter_phase_q <= 1'b1;
              index_q        <= '0;
            end
          end
        end

        // An adapt pass skips the update phase of slot 0, which has no
        // error to apply, and ends with the update phase of e[L-1] alone.
        SLOT: begin
          index_q <= index_q + 1'b1;
          if (last_index) begin
            index_q <= '0;
            if (filter_phase_q && (rebuild_pass_q || symbol_q != '0))
              filter_phase_q <= 1'b0;
            else if (filter_phase_q || !tail) begin
              symbol_q <= next_symbol;
              if (rebuild_pass_q && next_is_tail)
                state_q <= REBUILD_WAIT;
              else if (aborted_q && !next_is_tail) begin
                state_q <= rebuild_pass_q ? REBUILD_WAIT : DRAIN;
                cut_q   <= 1'b1;
                drain_q <= '0;
              end else
                filter_phase_q <= !next_is_tail;
            end
          end
        end

        // A pass that reached its last symbol ends below and is counted even
        // when an ABORT came during its last slots.
        REBUILD_WAIT: begin
          if (rebuild_complete && cut_q) begin
            state_q <= DRAIN;
            drain_q <= '0;
          end
        end

        DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == 3'd5) begin
            state_q  <= IDLE;
            done_q   <= 1'b1;
            result_q <= aborted_q ? RESULT_ABORTED : RESULT_OK;
          end
        end

        default: ;                  // PASS_WAIT is left at the pass end below
      endcase

      // A finished pass waits for room for its PASS packet, then either ends
      // the RUN or starts the next pass at once.
      if (pass_end) begin
        if (!pass_room)
          state_q <= PASS_WAIT;
        else begin
          pass_done_q    <= 1'b1;
          pass_rebuild_q <= rebuild_pass_q;
          pass_count_q   <= pass_count_q + 16'd1;
          passes_left_q  <= passes_left_q - 16'd1;
          rebuild_pass_q <= 1'b0;
          rebuilt_q      <= rebuilt_q || rebuild_pass_q;
          symbol_q       <= '0;
          filter_phase_q <= 1'b1;
          index_q        <= '0;
          prime_q        <= 1'b0;
          drain_q        <= '0;
          if (passes_left_q == 16'd1 || aborted_q)
            state_q <= DRAIN;
          else if (rebuild_pass_q)
            state_q <= PRIME;
          else
            state_q <= SLOT;
        end
      end
    end
  end

  // ISSUE
  // Everything below is decoded from the counters and registered, so all of it
  // reaches the slices, error units and memories in the same cycle.
  logic                  in_slot;
  logic                  adapt;
  logic                  slot_first;
  logic                  word_read;
  logic                  prime_read;

  logic                  read_valid_q;
  logic                  read_filter_q;
  logic                  read_last_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic                  line_shift_q;
  logic                  line_load_q;
  logic                  error_sample_q;
  logic                  error_apply_q;
  logic [1:0]            lane_q;
  logic                  capture_read_q;
  logic                  rebuilt_read_q;
  logic [7:0]            read_address_q;
  logic                  rebuild_start_q;
  logic                  rebuild_sample_q;

  assign in_slot    = state_q == SLOT;
  assign adapt      = !rebuild_pass_q;
  assign slot_first = in_slot && index_q == '0 && (filter_phase_q || tail);
  assign word_read  = in_slot && filter_phase_q && last_index && symbol_q[1:0] == 2'd3;
  assign prime_read = state_q == PRIME && !prime_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q     <= 1'b0;
      read_filter_q    <= 1'b0;
      read_last_q      <= 1'b0;
      read_index_q     <= '0;
      line_shift_q     <= 1'b0;
      line_load_q      <= 1'b0;
      error_sample_q   <= 1'b0;
      error_apply_q    <= 1'b0;
      lane_q           <= '0;
      capture_read_q   <= 1'b0;
      rebuilt_read_q   <= 1'b0;
      read_address_q   <= '0;
      rebuild_start_q  <= 1'b0;
      rebuild_sample_q <= 1'b0;
    end else begin
      read_valid_q     <= in_slot && adapt;
      read_filter_q    <= filter_phase_q;
      read_last_q      <= filter_phase_q && last_index;
      read_index_q     <= index_q;
      line_shift_q     <= slot_first && adapt;
      line_load_q      <= slot_first && adapt && symbol_q == '0;
      error_sample_q   <= in_slot && adapt && filter_phase_q && last_index;
      error_apply_q    <= in_slot && adapt && !filter_phase_q && index_q == '0;
      lane_q           <= symbol_q[1:0];
      capture_read_q   <= word_read || prime_read;
      rebuilt_read_q   <= data_q && adapt && (word_read || prime_read);
      read_address_q   <= (prime_read || next_is_tail) ? 8'd0 : next_symbol[9:2];
      rebuild_start_q  <= prime_read && rebuild_pass_q;
      rebuild_sample_q <= in_slot && rebuild_pass_q && filter_phase_q && index_q == '0;
    end
  end

  // OUTPUTS
  assign busy            = state_q != IDLE;
  assign done            = done_q;
  assign result          = result_q;
  assign detail          = detail_q;
  assign pass_done       = pass_done_q;
  assign pass_rebuild    = pass_rebuild_q;
  assign pass_count      = pass_count_q;
  assign window_captured = captured_q;
  assign window_trained  = trained_q;
  assign window_switched = switched_q;
  assign coeff_loaded    = loaded_q;
  assign rebuilt_valid   = rebuilt_q;

  assign lock_start      = lock_start_q;
  assign lock_mask       = mask_q;
  assign lock_seeded     = seeded_q;
  assign lock_abort      = abort && state_q == LOCK_WAIT;
  assign capture_start   = capture_start_q;
  assign capture_switch  = switch_q;
  assign capture_index   = index_start_q;
  assign capture_length  = length_q;
  assign capture_abort   = abort && state_q == CAPTURE_WAIT;

  assign read_valid      = read_valid_q;
  assign read_filter     = read_filter_q;
  assign read_last       = read_last_q;
  assign read_index      = read_index_q;
  assign line_shift      = line_shift_q;
  assign line_load       = line_load_q;
  assign tap_init        = tap_init_q;
  assign mu              = mu_q;

  assign data_pass       = data_q;
  assign error_sample    = error_sample_q;
  assign error_apply     = error_apply_q;

  assign lane            = lane_q;
  assign capture_read    = capture_read_q;
  assign rebuilt_read    = rebuilt_read_q;
  assign read_address    = read_address_q;

  assign rebuild_start   = rebuild_start_q;
  assign rebuild_sample  = rebuild_sample_q;
  assign issued          = symbol_q;

endmodule
