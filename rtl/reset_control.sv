// Reset synchronizer of one clock domain, with an optional entry delay and a notice to the other domain.
module reset_control #(
  parameter int ENTRY_DELAY = 0   // cycles from request to logic reset, 0 or at least 3
) (
  input  logic clk,
  input  logic rst_n,             // asynchronous at the pin
  input  logic partner_clk,
  output logic request,           // synchronized request
  output logic logic_rst,
  output logic notice             // request in the partner domain
);

  // REQUEST
  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (!rst_n),
    .data_out (request)
  );

  // ENTRY DELAY
  generate
    if (ENTRY_DELAY == 0) begin : g_direct
      assign logic_rst = request;
    end else begin : g_delayed
      logic [ENTRY_DELAY-2:0] delay_q;
      logic                   logic_rst_q;

      // The delay line has no reset of its own, because it fills from the request and clears once it is low.
      always_ff @(posedge clk) begin
        delay_q <= {delay_q[ENTRY_DELAY-3:0], request};
        logic_rst_q <= request && delay_q[ENTRY_DELAY-2];
      end

      assign logic_rst = logic_rst_q;
    end
  endgenerate

  // NOTICE
  sync_bit u_notice_sync (
    .clk      (partner_clk),
    .data_in  (request),
    .data_out (notice)
  );

endmodule
