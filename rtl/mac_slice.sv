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
  localparam int INDEX_BITS = $clog2(HALF + 1);

  logic [23:0] tap_q [HALF];
  logic [15:0] regressor_q [HALF + 1];
  logic [23:0] accumulator_q;

  // LOCAL CONTROL
  logic                  valid_q;
  logic                  filter_q;
  logic                  last_q;
  logic                  init_q;
  logic [INDEX_BITS-1:0] tap_index_q;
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
      tap_index_q  <= read_index;
      line_index_q <= read_filter ? read_index : read_index + 1'b1;
    end
  end

  // STAGE 0 TAP AND REGRESSOR READ
  logic                  s0_valid_q;
  logic                  s0_filter_q;
  logic                  s0_last_q;
  logic [INDEX_BITS-1:0] s0_index_q;
  logic [23:0]           tap_read_q;
  logic [15:0]           regressor_read_q;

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

  always_ff @(posedge clk) begin
    tap_read_q       <= tap_q[tap_index_q];
    regressor_read_q <= regressor_q[line_index_q];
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
  // The update multiplies by e sign-extended, the filter by the tap.
  logic                  s1_filter_q;
  logic                  s1_last_q;
  logic [INDEX_BITS-1:0] s1_index_q;
  logic signed [23:0]    multiplicand;
  logic signed [32:0]    product_low_q;
  logic signed [31:0]    product_high_q;
  logic [23:0]           tap_s1_q;
  logic [4:0]            shift_s1;

  assign multiplicand = s0_filter_q ? tap_read_q : {{8{error[15]}}, error};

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
    product_low_q  <= multiplicand * $signed({1'b0, regressor_read_q[7:0]});
    product_high_q <= multiplicand * $signed(regressor_read_q[15:8]);
    tap_s1_q       <= tap_read_q;
  end

  // STAGE 2 PRODUCT
  // The rounding constants are decoded here so that stage 3 starts from registers.
  logic                  s2_filter_q;
  logic                  s2_last_q;
  logic [INDEX_BITS-1:0] s2_index_q;
  logic signed [39:0]    product_q;
  logic [23:0]           tap_s2_q;
  logic [4:0]            shift_q;
  logic [21:0]           half_q;
  logic [21:0]           below_half_q;
  logic [21:0]           half;

  assign shift_s1 = s1_filter_q ? 5'd22 : {1'b0, mu};
  assign half     = (shift_s1 == 5'd0) ? 22'd0 : 22'd1 << (shift_s1 - 5'd1);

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
    product_q    <= (40'(product_high_q) <<< 8) + 40'(product_low_q);
    tap_s2_q     <= tap_s1_q;
    shift_q      <= shift_s1;
    half_q       <= half;
    below_half_q <= (half == 22'd0) ? 22'd0 : half - 22'd1;
  end

  // STAGE 3 ROUNDING
  // rna(P, s) is floor(P / 2^s) plus one when the remainder is above half, or exactly half with P >= 0.
  logic                  s3_filter_q;
  logic                  s3_last_q;
  logic [INDEX_BITS-1:0] s3_index_q;
  logic [HALF-1:0]       write_enable_q;
  logic signed [39:0]    shifted;
  logic                  round_up;
  logic signed [31:0]    rounded_q;
  logic [23:0]           tap_s3_q;

  assign shifted  = product_q >>> shift_q;
  assign round_up = |(product_q[21:0] & half_q) & (|(product_q[21:0] & below_half_q) | ~product_q[39]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q     <= 1'b0;
      s3_filter_q    <= 1'b0;
      s3_last_q      <= 1'b0;
      s3_index_q     <= '0;
      write_enable_q <= '0;
    end else begin
      s3_valid_q  <= s2_valid_q;
      s3_filter_q <= s2_filter_q;
      s3_last_q   <= s2_last_q;
      s3_index_q  <= s2_index_q;
      for (int t = 0; t < HALF; t++)
        write_enable_q[t] <= s2_valid_q && !s2_filter_q && s2_index_q == INDEX_BITS'(t);
    end
  end

  always_ff @(posedge pipe_clk) begin
    rounded_q <= shifted[31:0] + 32'(round_up);
    tap_s3_q  <= tap_s2_q;
  end

  // READ-MODIFY-WRITE SPACING
  // A tap is written four cycles after its read and carries no bypass, so no
  // read may meet an update of the same tap still in flight.
  logic update_in_flight;

  assign update_in_flight = (s0_valid_q && !s0_filter_q && s0_index_q == tap_index_q)
                         || (s1_valid_q && !s1_filter_q && s1_index_q == tap_index_q)
                         || (s2_valid_q && !s2_filter_q && s2_index_q == tap_index_q)
                         || (s3_valid_q && !s3_filter_q && s3_index_q == tap_index_q);

  assert property (@(posedge clk) disable iff (rst) valid_q |-> !update_in_flight);

  // STAGE 4 ADDER
  // One adder accumulates the filter products and adds the update to the tap.
  logic signed [32:0] addend;
  logic signed [32:0] total;
  logic [23:0]        tap_next;

  always_comb begin
    if (!s3_filter_q)
      addend = 33'(signed'(tap_s3_q));
    else if (s3_index_q == '0)
      addend = '0;
    else
      addend = 33'(signed'(accumulator_q));
  end

  assign total = addend + 33'(rounded_q);

  always_comb begin
    if (total > 33'sh7fffff)
      tap_next = 24'h7fffff;
    else if (total < -33'sh800000)
      tap_next = 24'h800000;
    else
      tap_next = total[23:0];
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

  always_ff @(posedge line_clk) begin
    if (rst) begin
      for (int i = 0; i <= HALF; i++)
        regressor_q[i] <= '0;
    end else begin
      regressor_q[0] <= line_in;
      for (int i = 1; i <= HALF; i++)
        regressor_q[i] <= line_load ? (line_history[i-1] ? 16'hf800 : 16'h0800) : regressor_q[i-1];
    end
  end

  assign line_out = regressor_q[HALF-1];

endmodule
