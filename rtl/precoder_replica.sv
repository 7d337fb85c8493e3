// Rebuilds the symbols that the link partner's precoder sent, one pair.
module precoder_replica #(
  parameter int TAPS = 32
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            coeff_write,
  input  logic [5:0]      coeff_index,
  input  logic [15:0]     coeff_value,
  input  logic            pass_start,
  input  logic [TAPS-1:0] history,
  input  logic            sample_valid,
  input  logic [11:0]     sample,
  output logic            rebuilt_valid,
  output logic [15:0]     rebuilt
);

  localparam int COUNT_WIDTH = $clog2(TAPS - 1);
  localparam int SELECT_CODES = 2 ** COUNT_WIDTH;

  // COEFFICIENT SET
  logic [15:0] coefficient_next;
  logic [15:0] feedback [SELECT_CODES];   // b_1 to b_(K-1)
  logic [15:0] gain;

  assign coefficient_next = rst ? 16'd0 : coeff_value;

  for (genvar i = 0; i < TAPS; i++) begin : g_coefficient
    logic        write_enable;
    logic        gated_clk;
    logic [15:0] value_q;

    assign write_enable = (coeff_write && coeff_index == 6'(i)) || rst;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= coefficient_next;
    end

    if (i < TAPS - 1) begin : g_feedback
      assign feedback[i] = value_q;
    end else begin : g_gain
      assign gain = value_q;
    end
  end

  // SLOT SEQUENCE
  // A slot issues g*z first, then b_(K-1) down to b_2 on older symbols, and
  // b_1 on the newest symbol last, so the loop through b_1 closes in time.
  logic                   active_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   issue;
  logic                   issue_last;

  assign issue = sample_valid || active_q;
  assign issue_last = active_q && count_q == '0;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      active_q <= 1'b0;
    end else if (sample_valid) begin
      active_q <= 1'b1;
    end else if (issue_last) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (sample_valid) begin
      count_q <= COUNT_WIDTH'(TAPS - 2);
    end else if (active_q) begin
      count_q <= count_q - 1'b1;
    end
  end

  // Flags of stages 0 to 2
  logic [2:0] first_q;
  logic [2:0] last_q;
  logic       rebuilt_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= '0;
      last_q <= '0;
      rebuilt_valid_q <= 1'b0;
    end else begin
      first_q <= {first_q[1:0], sample_valid};
      last_q <= {last_q[1:0], issue_last};
      rebuilt_valid_q <= last_q[2];
    end
  end

  // SYMBOL HISTORY
  logic [15:0] newest_q;              // v[n-1], then v[n] once finished
  logic [15:0] older_q [TAPS-2];      // v[n-2] and older during a slot
  logic [15:0] symbol_line [SELECT_CODES];
  logic [15:0] start_level [TAPS-1];
  logic [15:0] finished_symbol;
  logic        newest_enable;
  logic        newest_clk;
  logic        older_enable;
  logic        older_clk;

  for (genvar j = 0; j < TAPS - 1; j++) begin : g_start_level
    assign start_level[j] = {{4{history[j]}}, 1'b1, 11'd0};
  end

  assign newest_enable = pass_start || last_q[2] || rst;

  clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (newest_enable),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge newest_clk) begin
    if (rst) begin
      newest_q <= '0;
    end else if (pass_start) begin
      newest_q <= start_level[0];
    end else begin
      newest_q <= finished_symbol;
    end
  end

  assign older_enable = pass_start || issue_last || rst;

  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (older_enable),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  for (genvar j = 0; j < TAPS - 2; j++) begin : g_older
    logic [15:0] shift_in;

    if (j == 0) begin : g_first
      assign shift_in = newest_q;
    end else begin : g_next
      assign shift_in = older_q[j - 1];
    end

    always_ff @(posedge older_clk) begin
      if (rst) begin
        older_q[j] <= '0;
      end else if (pass_start) begin
        older_q[j] <= start_level[j + 1];
      end else begin
        older_q[j] <= shift_in;
      end
    end
  end

  assign symbol_line[0] = newest_q;

  for (genvar j = 1; j < TAPS - 1; j++) begin : g_symbol_line
    assign symbol_line[j] = older_q[j - 1];
  end

  // Select codes past b_(K-1) read zero, so every code has a defined value.
  for (genvar j = TAPS - 1; j < SELECT_CODES; j++) begin : g_unused_code
    assign feedback[j] = '0;
    assign symbol_line[j] = '0;
  end

  // DATAPATH CLOCK
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = issue || last_q[0] || last_q[1] || rst;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // STAGE 0: OPERANDS
  // g z is formed as 2g times 16z, which puts its rna at shift 9 on the same
  // bits and rounding constant as that of b v at shift 14.
  logic signed [16:0] multiplicand_q;
  logic [15:0]        symbol_q;

  always_ff @(posedge datapath_clk) begin
    if (sample_valid) begin
      multiplicand_q <= {gain, 1'b0};
      symbol_q <= {sample, 4'd0};
    end else begin
      multiplicand_q <= 17'(signed'(feedback[count_q]));
      symbol_q <= symbol_line[count_q];
    end
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Radix-4 Booth rows of the symbol are reduced to a sum and a carry word,
  // and the carry chain is left to stage 2. Only product bits below 2^30
  // reach a result. Row j carries its inverted sign bit in place of the sign
  // extension, and SIGN_OFFSET takes back the 2^(18+2j) that this adds. The
  // +1 of each negated row goes into the same spare row.
  localparam logic [29:0] SIGN_OFFSET = -(30'd21845 << 18);

  logic [16:0] booth_bits;
  logic [29:0] rows [9];
  logic [29:0] level1 [6];
  logic [29:0] level2 [4];
  logic [29:0] level3 [3];
  logic [29:0] product_sum;
  logic [29:0] product_carry;
  logic        negative;
  logic [29:0] product_sum_q;
  logic [29:1] product_carry_q;       // the carry word's bit 0 is always zero
  logic        negative_q;

  assign booth_bits = {symbol_q, 1'b0};

  always_comb begin
    rows[8] = SIGN_OFFSET;
    for (int j = 0; j < 8; j++) begin
      logic        one;
      logic        two;
      logic        flip;
      logic [17:0] magnitude;
      logic [17:0] partial;

      one          = booth_bits[2*j] ^ booth_bits[2*j+1];
      two          = booth_bits[2*j +: 3] == 3'b011 || booth_bits[2*j +: 3] == 3'b100;
      flip         = booth_bits[2*j+2];
      magnitude    = one ? {multiplicand_q[16], multiplicand_q} : two ? {multiplicand_q, 1'b0} : 18'd0;
      partial      = magnitude ^ {18{flip}};
      rows[j]      = 30'({~partial[17], partial}) << (2 * j);
      rows[8][2*j] = flip;
    end
  end

  function automatic logic [59:0] compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    logic [29:0] parity;
    logic [29:0] majority;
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

  assign negative = (multiplicand_q[16] ^ symbol_q[15]) && multiplicand_q != '0 && symbol_q != '0;

  always_ff @(posedge datapath_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry[29:1];
    negative_q <= negative;
  end

  // STAGE 2: SUM AND ROUND
  // Adding half an LSB less one for a negative product gives rna by
  // truncation. The half less one is a constant, and the one for a product
  // that is not negative enters as the carry word's bit 0.
  logic [29:0] product_total;
  logic [15:0] term_q;

  assign product_total = product_sum_q + {product_carry_q, !negative_q} + 30'h1fff;

  always_ff @(posedge datapath_clk) begin
    term_q <= product_total[29:14];
  end

  // STAGE 3: DECISION AND ACCUMULATE
  // An even code of u goes to the odd level of larger magnitude, which moves
  // the negative ones down by one level; -16 stays at -15.
  logic       even_negative;
  logic [3:0] decision_level;
  logic [15:0] decision;
  logic [15:0] accumulator_q;

  assign even_negative = term_q[15] && term_q[11:0] == '0 && term_q[14:12] != '0;
  assign decision_level = term_q[15:12] - 4'(even_negative);
  assign decision = {decision_level, 1'b1, 11'd0};
  assign finished_symbol = accumulator_q - term_q;

  always_ff @(posedge datapath_clk) begin
    if (first_q[2]) begin
      accumulator_q <= decision;
    end else begin
      accumulator_q <= finished_symbol;
    end
  end

  // OUTPUT
  assign rebuilt_valid = rebuilt_valid_q;
  assign rebuilt = newest_q;

endmodule
