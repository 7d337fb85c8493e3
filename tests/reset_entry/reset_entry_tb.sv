// Core reset entry: no inbound word is accepted once the core's logic is in reset, at any clock phase.
`timescale 1ps/1ps
module reset_entry_tb #(
  parameter int CORE_PERIOD = 714            // ps, the grade's core_clk
);

  localparam int MGMT_HALF = 2000;           // 4 ns
  localparam int TRIALS = 64;                // reset requests, each at another phase of both clocks
  localparam int HOLD_CYCLES = 40;           // core_clk cycles of each core reset, above its minimum of 27

  logic        core_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic [47:0] ffe_sample = '0;
  logic [3:0]  ffe_valid = '0;
  logic [31:0] mgmt_in_data = 32'h0900_0000; // STATUS, one word
  logic        mgmt_in_valid = 1'b0;
  logic        mgmt_in_last = 1'b1;
  logic        mgmt_in_ready;
  logic [31:0] mgmt_out_data;
  logic        mgmt_out_valid;
  logic        mgmt_out_last;
  logic        mgmt_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  krakow_thp dut (.*);

  always begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
  end
  always #(MGMT_HALF) mgmt_clk = ~mgmt_clk;

  // MONITOR
  // A word is accepted at a mgmt_clk edge with valid and ready high just before it.
  int   accepted_in_reset = 0;
  int   accepted_after_request = 0;
  int   windows_tested = 0;
  bit   counting = 1'b0;
  bit   seen_after_request;

  always begin
    @(negedge mgmt_clk);
    #(MGMT_HALF - 1);
    if (counting && mgmt_in_valid && mgmt_in_ready === 1'b1) begin
      if (dut.u_core_reset.logic_rst === 1'b1) begin
        accepted_in_reset++;
        if (accepted_in_reset <= 5)
          $display("check-reset-entry: at %0t ps a word was accepted with the core logic in reset", $time + 1);
      end else if (dut.u_core_reset.request === 1'b1) begin
        accepted_after_request++;
        seen_after_request = 1'b1;
      end
    end
  end

  // STIMULUS
  initial begin
    repeat (40) @(posedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait (mgmt_in_ready === 1'b1);
    mgmt_in_valid = 1'b1;
    counting = 1'b1;

    for (int trial = 0; trial < TRIALS; trial++) begin
      @(posedge mgmt_clk);
      #(1 + trial * (2 * MGMT_HALF) / TRIALS);
      seen_after_request = 1'b0;
      core_rst_n = 1'b0;
      repeat (HOLD_CYCLES) @(posedge core_clk);
      #(CORE_PERIOD / 3);
      core_rst_n = 1'b1;
      if (seen_after_request) windows_tested++;
      wait (dut.u_core_reset.logic_rst === 1'b0 && mgmt_in_ready === 1'b1);
      repeat (8) @(posedge mgmt_clk);
    end

    // RESULT
    // Most requests must find the port open, or the test would prove nothing.
    if (accepted_in_reset == 0 && windows_tested >= TRIALS / 2) begin
      $display("check-reset-entry: pass  core_clk %0d ps, %0d requests, %0d found the port open, %0d words accepted between request and logic reset, none in reset",
               CORE_PERIOD, TRIALS, windows_tested, accepted_after_request);
    end else begin
      $display("check-reset-entry: FAIL  core_clk %0d ps, %0d requests, %0d found the port open (at least %0d), %0d words accepted in reset",
               CORE_PERIOD, TRIALS, windows_tested, TRIALS / 2, accepted_in_reset);
      $error("inbound word accepted in core reset, or too few requests tested");
    end
    $finish;
  end

endmodule
