// Replica datapath gate: its clock runs in issue cycles and the two after each slot's last issue, and in reset.
`timescale 1ns/1ps
module replica_gate_check;

  localparam int PAIRS = 4;

  int open_cycles[PAIRS];
  int extra_cycles[PAIRS];
  int failures = 0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic last_d1 = 1'b0;
    logic last_d2 = 1'b0;
    logic expected;

    // The expected enable is rebuilt here from the issue signals alone, two cycles behind the last issue.
    assign expected = krakow_thp_tb.dut.u_dsp.pair[p].u_replica.issue || last_d1 || last_d2
                      || krakow_thp_tb.dut.u_dsp.pair[p].u_replica.rst;

    always @(posedge krakow_thp_tb.dut.core_clk) begin
      if (krakow_thp_tb.dut.scan_en === 1'b0) begin
        if (krakow_thp_tb.dut.u_dsp.pair[p].u_replica.datapath_enable === 1'b1) begin
          open_cycles[p]++;
          if (expected !== 1'b1) begin
            extra_cycles[p]++;
            failures++;
            if (failures <= 5)
              $display("check-gating: at %0t pair %0d replica datapath clock open outside its issue window", $time, p);
          end
        end
      end
      last_d1 <= krakow_thp_tb.dut.u_dsp.pair[p].u_replica.issue_last;
      last_d2 <= last_d1;
    end
  end

  final begin
    int total = 0;
    foreach (open_cycles[p]) total += open_cycles[p];
    if (failures == 0 && total > 0)
      $display("check-gating: pass  replica datapath clocks open in %0d pair cycles, none outside the issue window", total);
    else begin
      $display("check-gating: FAIL  replica datapath clocks open in %0d pair cycles, %0d of them outside the issue window", total, failures);
      $error("replica datapath clock open outside its issue window");
    end
  end

endmodule
