// Outbound packet writer: PASS words, the command stream and flushing for the management reset.
module packet_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        mgmt_notice,        // management reset, synchronized

  // PASS WORDS
  input  logic        pass_done,
  input  logic        pass_rebuild,
  input  logic [15:0] pass_count,
  output logic        pass_room,

  // COMMAND STREAM
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_last,
  output logic        stream_ready,

  // OUTBOUND FIFO
  output logic        fifo_valid,
  output logic [32:0] fifo_data,          // {last, data}
  input  logic        fifo_full
);

  // PASS WORD
  logic [16:0] pass_word_q;               // {rebuild, pass number}
  logic        pass_pending_q;
  logic        pass_select;
  logic        pass_send;

  // The engine ends a pass only when its PASS word can be held, so a pass never waits for the stream.
  assign pass_room = !pass_pending_q && !pass_done;

  always_ff @(posedge clk) begin
    if (rst)
      pass_pending_q <= 1'b0;
    else if (pass_done)
      pass_pending_q <= 1'b1;
    else if (pass_send)
      pass_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pass_done)
      pass_word_q <= {pass_rebuild, pass_count};
  end

  // ARBITRATION
  logic in_packet_q;
  logic discard_q;
  logic dropping;
  logic room;
  logic push;
  logic push_last;
  logic in_packet_next;

  // While the management side is in reset every word is taken and dropped, and so is the rest of a packet
  // that the reset cut.
  assign dropping = mgmt_notice || discard_q;
  assign room = !fifo_full || dropping;

  assign pass_select = !in_packet_q && pass_pending_q;
  assign pass_send = pass_select && room;
  assign stream_ready = !pass_select && room;
  assign push = pass_send || (stream_valid && stream_ready);
  assign push_last = pass_select || stream_last;
  assign in_packet_next = push ? !push_last : in_packet_q;

  assign fifo_valid = push && !dropping;
  assign fifo_data = pass_select ? {1'b1, 8'h82, 7'b0, pass_word_q} : {stream_last, stream_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      in_packet_q <= in_packet_next;
      discard_q <= dropping && in_packet_next;
    end
  end

endmodule
