// Four-state reset check: no control output is unknown once both resets have ended.
`timescale 1ps/1ps
module xprop_tb #(
  parameter int CORE_HALF = 444              // ps, half the grade's core_clk, rounded down
);

  localparam int MGMT_HALF = 2000;           // 4 ns
  localparam int CORE_RESET_CYCLES = 200;
  localparam int MGMT_RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 3000;          // mgmt_clk cycles after both resets
  localparam int WORDS_MIN = 17;             // two STATUS packets and three ACKs at least

  logic        core_clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic [47:0] ffe_sample = 'x;
  logic [3:0]  ffe_valid = '0;
  logic [31:0] mgmt_in_data = 'x;
  logic        mgmt_in_valid = 1'b0;
  logic        mgmt_in_last = 1'bx;
  logic        mgmt_in_ready;
  logic [31:0] mgmt_out_data;
  logic        mgmt_out_valid;
  logic        mgmt_out_last;
  logic        mgmt_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  krakow_thp dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MGMT_HALF) mgmt_clk = ~mgmt_clk;

  // MONITOR
  // Outputs are sampled 1 ps before each mgmt_clk edge.
  logic resets_done = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   words = 0;

  always begin
    @(negedge mgmt_clk);
    #(MGMT_HALF - 1);
    if (resets_done) begin
      samples++;
      if ($isunknown({mgmt_in_ready, mgmt_out_valid, mgmt_out_last})) begin
        unknown++;
        if (unknown <= 5)
          $display("check-xprop: at %0t ps mgmt_in_ready %b mgmt_out_valid %b mgmt_out_last %b",
                   $time, mgmt_in_ready, mgmt_out_valid, mgmt_out_last);
      end
      if (mgmt_out_valid === 1'b1) begin
        words++;
        if ($isunknown(mgmt_out_data)) begin
          unknown++;
          if (unknown <= 5)
            $display("check-xprop: at %0t ps mgmt_out_data %h while valid", $time, mgmt_out_data);
        end
      end
    end
  end

  // INBOUND WORDS
  task automatic send(input logic [31:0] data, input logic last);
    bit taken;
    @(negedge mgmt_clk);
    mgmt_in_data  = data;
    mgmt_in_last  = last;
    mgmt_in_valid = 1'b1;
    forever begin
      #(MGMT_HALF - 1);
      taken = mgmt_in_ready === 1'b1;
      @(posedge mgmt_clk);
      if (taken) break;
      @(negedge mgmt_clk);
    end
    #1;
    mgmt_in_valid = 1'b0;
    mgmt_in_data  = 'x;
    mgmt_in_last  = 1'bx;
  endtask

  // STIMULUS
  initial begin
    fork
      begin
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #(MGMT_HALF / 2) mgmt_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF / 2) core_rst_n = 1'b1;
      end
    join
    resets_done = 1'b1;
    $display("check-xprop: both resets ended at %0t ps", $time);

    send(32'h0900_0000, 1'b1);      // STATUS
    send(32'h0100_0000, 1'b0);      // CONFIG
    send(32'h0400_00c6, 1'b1);
    send(32'h0500_0000, 1'b1);      // INIT_TAPS
    send(32'h0800_0000, 1'b1);      // READ_TAPS
    send(32'h0900_0000, 1'b1);      // STATUS
    repeat (RUN_CYCLES) @(posedge mgmt_clk);

    // RESULT
    if (unknown == 0 && words >= WORDS_MIN) begin
      $display("check-xprop: pass  %0d samples after both resets, %0d outbound words, no unknown control output",
               samples, words);
    end else begin
      $display("check-xprop: FAIL  %0d samples after both resets, %0d outbound words (at least %0d), %0d unknown",
               samples, words, WORDS_MIN, unknown);
      $error("unknown control output or too few outbound words");
    end
    $finish;
  end

endmodule
