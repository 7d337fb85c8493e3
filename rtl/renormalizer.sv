// Divides each pair's taps by its main cursor to form the exchange coefficients.
module renormalizer #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  output logic [1:0]  tap_pair,
  output logic [5:0]  tap_index,
  input  logic [23:0] tap_value,
  output logic        finished,
  output logic        cursor_error,
  output logic [3:0]  cursor_pairs,
  output logic        pair_ready,
  output logic [1:0]  pair,
  output logic [7:0]  saturated,
  input  logic [4:0]  word_index,
  output logic [31:0] word,
  input  logic        pair_taken
);

  localparam int SATURATED_WIDTH = $clog2(TAPS + 1);
  localparam int QUOTIENT_BITS = 17;      // integer bits and the guard bit

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    DIVIDE,
    ROUND,
    HOLD
  } phase_t;

  phase_t                     phase_q;
  logic [4:0]                 step_q;
  logic [1:0]                 tap_pair_q;
  logic [5:0]                 tap_index_q;
  logic [3:0]                 cursor_pairs_q;
  logic [SATURATED_WIDTH-1:0] saturated_q;
  logic                       finished_q;

  // CURSOR CHECK
  // The cursors are read on back-to-back cycles, so steps 2 to 5 bring pairs 0 to 3.
  logic cursor_low;
  logic cursor_capture;
  logic any_low;

  assign cursor_low = tap_value[23] || !(tap_value[22] || (tap_value[21] && tap_value[20:0] != '0));
  assign cursor_capture = step_q[2] || step_q[1];
  assign any_low = cursor_low || cursor_pairs_q[3:1] != '0;

  // DIVIDER
  logic [22:0] divisor_q;                  // w_0, above 2^21
  logic [22:0] remainder_q;
  logic [QUOTIENT_BITS-1:0] quotient_q;    // dividend bits shift out, quotient bits in
  logic        negative_q;
  logic        load_divisor;
  logic        load_tap;
  logic        load_gain;
  logic [23:0] magnitude;
  logic [23:0] trial;
  logic [24:0] difference;
  logic        fits;

  assign load_divisor = phase_q == READ && step_q == 5'd2 && tap_index_q == '0;
  assign load_tap = phase_q == READ && step_q == 5'd2 && tap_index_q != '0;
  assign load_gain = phase_q == ROUND && tap_index_q == 6'(TAPS - 1);

  assign magnitude = tap_value[23] ? -tap_value : tap_value;
  assign trial = {remainder_q, quotient_q[QUOTIENT_BITS-1]};
  assign difference = {1'b0, trial} - {2'b0, divisor_q};
  assign fits = !difference[24];

  logic divisor_enable;
  logic divisor_clk;
  logic divider_enable;
  logic divider_clk;

  assign divisor_enable = load_divisor || rst;

  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divisor_enable),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor_q <= tap_value[22:0];
  end

  assign divider_enable = load_tap || load_gain || phase_q == DIVIDE || rst;

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  // The dividend is w_k * 2^15 or 2^37, one bit above the rounding point.
  // Its top bits start the remainder, which stays below the divisor because
  // w_0 exceeds 2^21, so 17 steps give the whole quotient.
  always_ff @(posedge divider_clk) begin
    if (phase_q == DIVIDE) begin
      if (fits) begin
        remainder_q <= difference[22:0];
      end else begin
        remainder_q <= trial[22:0];
      end
      quotient_q <= {quotient_q[QUOTIENT_BITS-2:0], fits};
    end else if (load_tap) begin
      remainder_q <= {1'b0, magnitude[23:2]};
      quotient_q <= {magnitude[1:0], 15'd0};
      negative_q <= tap_value[23];
    end else begin
      remainder_q <= 23'h100000;
      quotient_q <= '0;
      negative_q <= 1'b0;
    end
  end

  // ROUND AND SATURATE
  // Rounding applies to the magnitude, and the sign is folded into the
  // increment: -(q + r) = ~q + (1 - r).
  logic        round_up;
  logic [17:0] signed_value;
  logic        saturate;
  logic [15:0] result;

  assign round_up = quotient_q[0] && (remainder_q != '0 || quotient_q[1]);
  assign signed_value = ({2'b0, quotient_q[16:1]} ^ {18{negative_q}}) + 18'(round_up ^ negative_q);
  assign saturate = signed_value[17:15] != 3'b000 && signed_value[17:15] != 3'b111;

  always_comb begin
    if (!saturate) begin
      result = signed_value[15:0];
    end else if (signed_value[17]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7fff;
    end
  end

  // RESULTS
  // Results shift in at the top, so b_1 ends at entry 0 and g at entry K-1.
  logic [15:0] results_q [TAPS];
  logic        results_enable;
  logic        results_clk;

  assign results_enable = phase_q == ROUND || rst;

  clock_gate u_results_gate (
    .clk         (clk),
    .enable      (results_enable),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_result
    logic [15:0] shift_in;

    if (i == TAPS - 1) begin : g_top
      assign shift_in = result;
    end else begin : g_next
      assign shift_in = results_q[i + 1];
    end

    always_ff @(posedge results_clk) begin
      if (rst) begin
        results_q[i] <= '0;
      end else begin
        results_q[i] <= shift_in;
      end
    end
  end

  logic [31:0] words [32];

  // Word indexes past the last pair of values read zero.
  for (genvar i = 0; i < 32; i++) begin : g_word
    if (i < TAPS / 2) begin : g_value
      assign words[i] = {results_q[2 * i + 1], results_q[2 * i]};
    end else begin : g_unused
      assign words[i] = '0;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      step_q <= '0;
      tap_pair_q <= '0;
      tap_index_q <= '0;
      cursor_pairs_q <= '0;
      saturated_q <= '0;
      finished_q <= 1'b0;
    end else begin
      finished_q <= 1'b0;
      step_q <= step_q + 1'b1;
      case (phase_q)
        IDLE: begin
          step_q <= '0;
          if (start) begin
            phase_q <= CHECK;
            tap_pair_q <= '0;
            tap_index_q <= '0;
          end
        end
        CHECK: begin
          if (step_q < 5'd3) begin
            tap_pair_q <= tap_pair_q + 1'b1;
          end
          if (cursor_capture) begin
            cursor_pairs_q <= {cursor_low, cursor_pairs_q[3:1]};
          end
          if (step_q == 5'd5) begin
            step_q <= '0;
            tap_pair_q <= '0;
            if (any_low) begin
              phase_q <= IDLE;
              finished_q <= 1'b1;
            end else begin
              phase_q <= READ;
            end
          end
        end
        READ: begin
          if (step_q == 5'd2) begin
            step_q <= '0;
            if (tap_index_q == '0) begin
              tap_index_q <= 6'd1;
              saturated_q <= '0;
            end else begin
              phase_q <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          if (step_q == 5'(QUOTIENT_BITS - 1)) begin
            phase_q <= ROUND;
          end
        end
        ROUND: begin
          step_q <= '0;
          if (saturate) begin
            saturated_q <= saturated_q + 1'b1;
          end
          if (tap_index_q == 6'(TAPS)) begin
            phase_q <= HOLD;
          end else begin
            tap_index_q <= tap_index_q + 1'b1;
            if (tap_index_q == 6'(TAPS - 1)) begin
              phase_q <= DIVIDE;
            end else begin
              phase_q <= READ;
            end
          end
        end
        HOLD: begin
          step_q <= '0;
          if (pair_taken) begin
            tap_index_q <= '0;
            if (tap_pair_q == 2'd3) begin
              phase_q <= IDLE;
              finished_q <= 1'b1;
            end else begin
              phase_q <= READ;
              tap_pair_q <= tap_pair_q + 1'b1;
            end
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // OUTPUTS
  assign tap_pair = tap_pair_q;
  assign tap_index = tap_index_q;
  assign finished = finished_q;
  assign cursor_error = cursor_pairs_q != '0;
  assign cursor_pairs = cursor_pairs_q;
  assign pair_ready = phase_q == HOLD;
  assign pair = tap_pair_q;
  assign saturated = 8'(saturated_q);
  assign word = words[word_index];

endmodule
