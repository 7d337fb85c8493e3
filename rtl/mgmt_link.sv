// Management side of the inbound and outbound packet streams.
module mgmt_link (
  input  logic        clk,               // mgmt_clk
  input  logic        rst,               // management logic reset
  input  logic        core_notice,       // core reset request, synchronized

  // INBOUND PORT
  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  // INBOUND FIFO
  output logic        inbound_valid,
  output logic [32:0] inbound_data,      // {last, data}
  input  logic        inbound_full,

  // OUTBOUND FIFO
  input  logic        outbound_valid,
  input  logic [32:0] outbound_data,     // {last, data}
  output logic        outbound_take,

  // OUTBOUND PORT
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  localparam logic [31:0] CUT_WORD = 32'h8F00_0000;

  logic        open_q;
  logic        in_packet_q;
  logic        discard_q;
  logic        accept;

  logic [31:0] out_data_q;
  logic        out_valid_q;
  logic        out_last_q;
  logic        out_packet_q;
  logic        cut_q;
  logic        out_free;
  logic        load_cut;
  logic        load_word;

  // INBOUND
  // Ready opens a cycle after the core reset notice has gone, so the FIFO has stopped following the core side.
  assign in_ready = open_q && !core_notice && !inbound_full;
  assign accept = in_valid && in_ready;
  assign inbound_valid = accept && !discard_q;
  assign inbound_data = {in_last, in_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      open_q <= !core_notice;

      if (accept)
        in_packet_q <= !in_last;

      // Words of a packet cut by a core reset are gone, so the rest of it is dropped here.
      if (core_notice && in_packet_q)
        discard_q <= 1'b1;
      else if (accept && in_last)
        discard_q <= 1'b0;
    end
  end

  // OUTBOUND
  assign out_free = !out_valid_q || out_ready;
  assign load_cut = cut_q && out_free;
  assign load_word = outbound_valid && out_free && !cut_q;
  assign outbound_take = load_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_data_q <= '0;
      out_packet_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      if (load_cut) begin
        out_valid_q <= 1'b1;
        out_last_q <= 1'b1;
        out_data_q <= CUT_WORD;
      end else if (load_word) begin
        out_valid_q <= 1'b1;
        out_last_q <= outbound_data[32];
        out_data_q <= outbound_data[31:0];
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end

      // Packet open at the port
      if (load_cut)
        out_packet_q <= 1'b0;
      else if (load_word)
        out_packet_q <= !outbound_data[32];

      // A core reset flushes the FIFO, so a packet open at the port is closed with the CUT word.
      if (load_cut)
        cut_q <= 1'b0;
      else if (core_notice && out_packet_q)
        cut_q <= 1'b1;
    end
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q;
  assign out_last = out_last_q;

endmodule
