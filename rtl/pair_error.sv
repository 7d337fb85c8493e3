// Error of one pair: joins the two slice sums, forms e[n] and holds the copy that the update applies.
module pair_error (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        data_mode,        // wrap instead of saturate
  input  logic        sample_load,
  input  logic [11:0] sample,
  input  logic        sum_valid,
  input  logic [23:0] sum_low,          // slice 0
  input  logic [23:0] sum_high,         // slice 1
  input  logic        error_apply,
  output logic [15:0] error
);

  // SAMPLE
  // The sample, the formed error and its applied copy load once in a slot,
  // so each is clocked only in the cycles in which it loads.
  logic        sample_clk;
  logic [11:0] sample_q;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_load | rst),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (rst)
      sample_q <= '0;
    else
      sample_q <= sample;
  end

  // FILTER SUM AND DIFFERENCE
  // The sample is subtracted while the slice sums are joined, so the next
  // stage only saturates. A slice sum stays within 2^21, so the 25-bit
  // difference equals the one from a 24-bit filter sum. The difference is
  // clocked through a gate, like the slice sums that it takes, which keeps
  // the enable mux and the skew of a gated launch off this path.
  logic        join_valid_q;
  logic        join_clk;
  logic [24:0] difference_q;

  always_ff @(posedge clk) begin
    if (rst)
      join_valid_q <= 1'b0;
    else
      join_valid_q <= sum_valid;
  end

  clock_gate u_join_gate (
    .clk         (clk),
    .enable      (sum_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    if (rst)
      difference_q <= '0;
    else
      difference_q <= (25'(signed'(sample_q)) <<< 5) - 25'(signed'(sum_low)) - 25'(signed'(sum_high));
  end

  // FORMED ERROR
  logic        formed_clk;
  logic [15:0] formed_q;

  clock_gate u_formed_gate (
    .clk         (clk),
    .enable      (join_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (formed_clk)
  );

  always_ff @(posedge formed_clk) begin
    if (rst)
      formed_q <= '0;
    else if (data_mode || difference_q == 25'(signed'(difference_q[15:0])))
      formed_q <= difference_q[15:0];
    else
      formed_q <= difference_q[24] ? 16'h8000 : 16'h7fff;
  end

  // APPLIED COPY
  // The copy loads as the first read of an update phase is issued, and the
  // slices take e a cycle later at stage 0. The last read of the update phase
  // that runs straight into the tail still takes the old copy.
  logic        applied_clk;
  logic [15:0] applied_q;

  clock_gate u_applied_gate (
    .clk         (clk),
    .enable      (error_apply | rst),
    .test_enable (scan_en),
    .gated_clk   (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (rst)
      applied_q <= '0;
    else
      applied_q <= formed_q;
  end

  assign error = applied_q;

endmodule
