// Half of a pair's LMS filter: K/2 taps with their regressor entries, one multiplier and one adder.
module mac_slice #(
  parameter int TAPS        = 32,
  parameter bit MAIN_CURSOR = 1'b0                // holds w_0, which INIT_TAPS sets to 1.0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic                           read_valid,
  input  logic                           read_filter,
  input  logic                           read_last,
  input  logic [$clog2(TAPS/2+1)-1:0]    read_index,

  input  logic                           line_shift,
  input  logic                           line_load,
  input  logic [15:0]                    line_in,
  input  logic [TAPS/2-1:0]              line_history,  // bit i loads entry i+1
  output logic [15:0]                    line_out,

  input  logic [15:0]                    error,
  input  logic [3:0]                     mu,
  input  logic                           init,

  output logic [23:0]                    tap_read,
  output logic [23:0]                    sum,
  output logic                           sum_valid
);

  localparam int HALF       = TAPS / 2;
  localparam int INDEX_BITS = $clog2(HALF + 1);   // line entries 0 to K/2
  localparam int TAP_BITS   = $clog2(HALF);

  logic [HALF-1:0][23:0] tap_q;                   // packed, since each tap has a clock of its own
  logic [15:0] regressor_q [HALF + 1];
  logic [23:0] accumulator_q;

  // LOCAL CONTROL
  logic                  valid_q;
  logic                  filter_q;
  logic                  last_q;
  logic                  init_q;
  logic [TAP_BITS-1:0]   tap_index_q;
  logic [INDEX_BITS-1:0] line_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q      <= 1'b0;
      filter_q     <= 1'b0;
      last_q       <= 1'b0;
      init_q       <= 1'b0;
      tap_index_q  <= '0;
      line_index_q <= '0;
    end else begin
      valid_q      <= read_valid;
      filter_q     <= read_filter;
      last_q       <= read_last;
      init_q       <= init;
      tap_index_q  <= read_index[TAP_BITS-1:0];
      line_index_q <= read_filter ? read_index : read_index + 1'b1;
    end
  end

  // STAGE 0 TAP AND REGRESSOR READ
  logic                  s0_valid_q;
  logic                  s0_filter_q;
  logic                  s0_last_q;
  logic [TAP_BITS-1:0]   s0_index_q;
  logic [23:0]           tap_read_q;
  logic signed [23:0]    multiplicand_q;
  logic [16:0]           booth_bits;
  logic [7:0]            booth_one_q [2];      // one copy for each half of a row
  logic [7:0]            booth_two_q [2];
  logic [7:0]            booth_negative_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid_q  <= 1'b0;
      s0_filter_q <= 1'b0;
      s0_last_q   <= 1'b0;
      s0_index_q  <= '0;
    end else begin
      s0_valid_q  <= valid_q;
      s0_filter_q <= filter_q;
      s0_last_q   <= last_q;
      s0_index_q  <= tap_index_q;
    end
  end

  // The update multiplies by e sign-extended, the filter by the tap. The
  // regressor is registered as its radix-4 Booth digits, each a choice of
  // one or two times the multiplicand and a sign. Each digit is registered
  // twice, and each copy drives half of its row, because one scan flop
  // driving a whole row of 26 cells took a quarter of stage 1.
  logic [23:0] tap_selected;

  assign tap_selected = tap_q[tap_index_q];
  assign booth_bits   = {regressor_q[line_index_q], 1'b0};

  // The operands load only behind a read, while the tap read register also
  // serves the tap read port when the slice is idle.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    tap_read_q <= tap_selected;
  end

  always_ff @(posedge operand_clk) begin
    multiplicand_q <= filter_q ? tap_selected : {{8{error[15]}}, error};
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 8; j++) begin
        booth_one_q[c][j]      <= booth_bits[2*j] ^ booth_bits[2*j+1];
        booth_two_q[c][j]      <= booth_bits[2*j +: 3] == 3'b011 || booth_bits[2*j +: 3] == 3'b100;
        booth_negative_q[c][j] <= booth_bits[2*j+2];
      end
    end
  end

  assign tap_read = tap_read_q;

  // PIPELINE CLOCK GATE
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (s0_valid_q | s1_valid_q | s2_valid_q | s3_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // STAGE 1 PARTIAL PRODUCTS
  // The Booth rows are reduced to a sum and a carry word here, and the carry
  // chain is left to stage 2, because a whole 24 x 16 product does not fit a
  // cycle. Row j carries its inverted sign bit in place of the sign extension,
  // and SIGN_OFFSET takes back the 2^(25+2j) that this adds. The +1 of each
  // negated row goes into the same spare row.
  localparam logic [39:0] SIGN_OFFSET = -(40'd21845 << 25);

  logic                  s1_filter_q;
  logic                  s1_last_q;
  logic [TAP_BITS-1:0]   s1_index_q;
  logic [39:0]           rows [9];
  logic [39:0]           level1 [6];
  logic [39:0]           level2 [4];
  logic [39:0]           level3 [3];
  logic [39:0]           product_sum;
  logic [39:0]           product_carry;
  logic [39:0]           product_sum_q;
  logic [39:1]           product_carry_q;       // the carry word's bit 0 is always zero
  logic [23:0]           tap_s1_q;
  logic [4:0]            shift_s1;

  always_comb begin
    rows[8] = SIGN_OFFSET;
    for (int j = 0; j < 8; j++) begin
      logic [12:0] low;
      logic [11:0] high;
      logic [24:0] partial;

      low          = booth_one_q[0][j] ? multiplicand_q[12:0] : booth_two_q[0][j] ? {multiplicand_q[11:0], 1'b0} : 13'd0;
      high         = booth_one_q[1][j] ? {multiplicand_q[23], multiplicand_q[23:13]} : booth_two_q[1][j] ? multiplicand_q[23:12] : 12'd0;
      partial      = {high ^ {12{booth_negative_q[1][j]}}, low ^ {13{booth_negative_q[0][j]}}};
      rows[j]      = 40'({~partial[24], partial}) << (2 * j);
      rows[8][2*j] = booth_negative_q[0][j];
    end
  end

  // CARRY-SAVE TREE
  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] parity;
    logic [39:0] majority;
    parity   = a ^ b ^ c;
    majority = (a & b) | (a & c) | (b & c);
    return {majority << 1, parity};
  endfunction

  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2]              = level2[3];
  assign {product_carry, product_sum} = compress(level3[0], level3[1], level3[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q  <= 1'b0;
      s1_filter_q <= 1'b0;
      s1_last_q   <= 1'b0;
      s1_index_q  <= '0;
    end else begin
      s1_valid_q  <= s0_valid_q;
      s1_filter_q <= s0_filter_q;
      s1_last_q   <= s0_last_q;
      s1_index_q  <= s0_index_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_sum_q   <= product_sum;
    product_carry_q <= product_carry[39:1];
    tap_s1_q        <= tap_read_q;
  end

  // STAGE 2 PRODUCT
  logic                  s2_filter_q;
  logic                  s2_last_q;
  logic [TAP_BITS-1:0]   s2_index_q;
  logic signed [39:0]    product_q;
  logic [23:0]           tap_s2_q;
  logic [4:0]            shift_q;

  assign shift_s1 = s1_filter_q ? 5'd22 : {1'b0, mu};

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q  <= 1'b0;
      s2_filter_q <= 1'b0;
      s2_last_q   <= 1'b0;
      s2_index_q  <= '0;
    end else begin
      s2_valid_q  <= s1_valid_q;
      s2_filter_q <= s1_filter_q;
      s2_last_q   <= s1_last_q;
      s2_index_q  <= s1_index_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    product_q    <= product_sum_q + {product_carry_q, 1'b0};
    tap_s2_q     <= tap_s1_q;
    shift_q      <= shift_s1;
  end

  // STAGE 3 ROUNDING
  // rna(P, s) is floor(P / 2^s) plus one when the remainder is above half, or
  // exactly half with P >= 0. The one enters the stage 4 adder as its carry.
  // An update beyond 25 bits is clamped there, which leaves the saturated tap
  // unchanged because the tap itself is within 2^23. As |e * r| <= 2^30, the
  // clamp is found from product bits 30:24 and the step shift, beside the shifter.
  logic                  s3_filter_q;
  logic                  s3_last_q;
  logic [HALF-1:0]       write_enable_q;
  logic signed [24:0]    shifted;
  logic [21:0]           mu_half;
  logic [21:0]           mu_below_half;
  logic [21:0]           half;
  logic [21:0]           below_half;
  logic                  round_up;
  logic [6:0]            clamp_mask;
  logic                  clamp;
  logic signed [24:0]    clamped;
  logic signed [24:0]    rounded_q;
  logic                  round_up_q;
  logic signed [23:0]    addend_q;
  logic signed [25:0]    total;

  assign shifted       = 25'(product_q >>> shift_q);
  assign mu_half       = (mu == 4'd0) ? 22'd0 : 22'd1 << (mu - 4'd1);
  assign mu_below_half = (mu == 4'd0) ? 22'd0 : mu_half - 22'd1;
  assign half          = s2_filter_q ? 22'h200000 : mu_half;
  assign below_half    = s2_filter_q ? 22'h1fffff : mu_below_half;
  assign round_up      = |(product_q[21:0] & half) & (|(product_q[21:0] & below_half) | ~product_q[39]);

  assign clamp_mask = s2_filter_q ? 7'd0 : 7'h7f << mu;
  assign clamp      = |((product_q[30:24] ^ {7{product_q[39]}}) & clamp_mask);

  always_comb begin
    if (!clamp)
      clamped = shifted[24:0];
    else
      clamped = product_q[39] ? 25'sh1000000 : 25'sh0ffffff;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q     <= 1'b0;
      s3_filter_q    <= 1'b0;
      s3_last_q      <= 1'b0;
      write_enable_q <= '0;
    end else begin
      s3_valid_q  <= s2_valid_q;
      s3_filter_q <= s2_filter_q;
      s3_last_q   <= s2_last_q;
      for (int t = 0; t < HALF; t++)
        write_enable_q[t] <= s2_valid_q && !s2_filter_q && s2_index_q == TAP_BITS'(t);
    end
  end

  // Filter products follow each other in consecutive cycles, so the running
  // sum comes straight from the adder, and the first product of a slot adds to zero.
  always_ff @(posedge pipe_clk) begin
    rounded_q  <= clamped;
    round_up_q <= round_up;
    if (!s2_filter_q)
      addend_q <= tap_s2_q;
    else if (s2_index_q == '0)
      addend_q <= '0;
    else
      addend_q <= total[23:0];
  end

  // READ-MODIFY-WRITE SPACING
  // A tap is written four cycles after its read and carries no bypass, so no
  // read may meet an update of the same tap still in flight.
  logic update_in_flight;

  assign update_in_flight = (s0_valid_q && !s0_filter_q && s0_index_q == tap_index_q)
                         || (s1_valid_q && !s1_filter_q && s1_index_q == tap_index_q)
                         || (s2_valid_q && !s2_filter_q && s2_index_q == tap_index_q)
                         || write_enable_q[tap_index_q];

  assert property (@(posedge clk) disable iff (rst) valid_q |-> !update_in_flight);

  // STAGE 4 ADDER
  // One adder accumulates the filter products and adds the update to the tap.
  logic [23:0] tap_next;

  assign total = 26'(addend_q) + 26'(rounded_q) + 26'(round_up_q);

  always_comb begin
    if (total[25:23] == 3'b000 || total[25:23] == 3'b111)
      tap_next = total[23:0];
    else
      tap_next = total[25] ? 24'h800000 : 24'h7fffff;
  end

  // ACCUMULATOR
  logic sum_valid_q;

  always_ff @(posedge pipe_clk) begin
    if (rst)
      accumulator_q <= '0;
    else if (s3_valid_q && s3_filter_q)
      accumulator_q <= total[23:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid_q <= 1'b0;
    else
      sum_valid_q <= s3_valid_q && s3_filter_q && s3_last_q;
  end

  assign sum       = accumulator_q;
  assign sum_valid = sum_valid_q;

  // TAP BANK
  for (genvar t = 0; t < HALF; t++) begin : tap
    logic tap_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable_q[t] | init_q | rst),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (rst)
        tap_q[t] <= '0;
      else if (init_q)
        tap_q[t] <= (MAIN_CURSOR && t == 0) ? 24'h400000 : 24'h000000;
      else
        tap_q[t] <= tap_next;
    end
  end

  // REGRESSOR LINE
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_shift | line_load | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // The line has no reset, because every pass loads it before its first read.
  always_ff @(posedge line_clk) begin
    regressor_q[0] <= line_in;
    for (int i = 1; i <= HALF; i++)
      regressor_q[i] <= line_load ? (line_history[i-1] ? 16'hf800 : 16'h0800) : regressor_q[i-1];
  end

  assign line_out = regressor_q[HALF-1];

endmodule
