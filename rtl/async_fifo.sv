// Sixteen-word clock-domain crossing FIFO with Gray pointers and flush by pointer following.
module async_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst,          // own reset
  input  logic             write_partner_rst,  // read side in reset, synchronized
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst,           // own reset
  input  logic             read_partner_rst,   // write side in reset, synchronized
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_take
);

  localparam int DEPTH = 16;

  logic [4:0] write_bin_q;
  logic [4:0] write_gray_q;
  logic [4:0] read_bin_q;
  logic [4:0] read_gray_q;
  logic [4:0] write_gray_sync;
  logic [4:0] read_gray_sync;
  logic [4:0] write_bin_sync;
  logic [4:0] read_bin_sync;
  logic [4:0] write_bin_next;
  logic [4:0] read_bin_next;
  logic       write_enable;
  logic       read_enable;

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;         // packed, since each word has a clock of its own

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 5; i++) begin : g_sync
    sync_bit u_write_gray_sync (
      .clk      (read_clk),
      .data_in  (write_gray_q[i]),
      .data_out (write_gray_sync[i])
    );

    sync_bit u_read_gray_sync (
      .clk      (write_clk),
      .data_in  (read_gray_q[i]),
      .data_out (read_gray_sync[i])
    );
  end

  // Gray to binary
  assign write_bin_sync = write_gray_sync ^ (write_gray_sync >> 1) ^ (write_gray_sync >> 2)
                          ^ (write_gray_sync >> 3) ^ (write_gray_sync >> 4);
  assign read_bin_sync = read_gray_sync ^ (read_gray_sync >> 1) ^ (read_gray_sync >> 2)
                         ^ (read_gray_sync >> 3) ^ (read_gray_sync >> 4);

  // WRITE POINTER
  assign write_full = write_gray_q == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_enable = write_valid && !write_full && !write_rst && !write_partner_rst;

  // A pointer is never cleared by its own reset alone, because the jump could reach the other side ahead of the
  // reset notice and be read as data. While the other side is in reset the pointer follows the other one instead.
  always_comb begin
    if (write_rst && write_partner_rst)
      write_bin_next = '0;
    else if (write_partner_rst)
      write_bin_next = read_bin_sync;
    else if (write_enable)
      write_bin_next = write_bin_q + 5'd1;
    else
      write_bin_next = write_bin_q;
  end

  always_ff @(posedge write_clk) begin
    write_bin_q <= write_bin_next;
    write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
  end

  // STORAGE
  // Words are written in the write domain and read behind the pointer handshake, so they need no reset.
  // Their gates are forced open only while both sides are in reset, because a reset of the write side alone
  // must not overwrite words that the read side can still take before it sees the notice.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      ((write_enable && write_bin_q[3:0] == 4'(i)) || (write_rst && write_partner_rst)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      storage_q[i] <= write_data;
    end
  end

  // READ POINTER
  assign read_valid = read_gray_q != write_gray_sync && !read_rst && !read_partner_rst;
  assign read_enable = read_valid && read_take;
  assign read_data = storage_q[read_bin_q[3:0]];

  always_comb begin
    if (read_rst && read_partner_rst)
      read_bin_next = '0;
    else if (read_partner_rst)
      read_bin_next = write_bin_sync;
    else if (read_enable)
      read_bin_next = read_bin_q + 5'd1;
    else
      read_bin_next = read_bin_q;
  end

  always_ff @(posedge read_clk) begin
    read_bin_q <= read_bin_next;
    read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
  end

endmodule
