// Inbound packet decoder with length checks, command queue and coefficient buffer.
module packet_rx #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mgmt_notice,          // management reset, synchronized

  // INBOUND FIFO
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,            // {last, data}
  output logic        fifo_take,

  // IMMEDIATE COMMANDS
  output logic        status_request,
  output logic        abort_request,

  // QUEUE
  output logic        queue_valid,
  output logic [28:0] queue_header,         // {opcode, header bits 20:0}
  output logic [32:0] queue_payload,
  input  logic        queue_pop,
  output logic [2:0]  queue_count,

  // COEFFICIENT BUFFER
  input  logic [$clog2(TAPS/2)-1:0] buffer_index,
  output logic [31:0] buffer_word,
  input  logic        buffer_release,

  // COUNTERS
  output logic [7:0]  dropped_count,
  output logic [7:0]  malformed_count
);

  localparam int WORDS = TAPS / 2;
  localparam int INDEX_BITS = $clog2(WORDS);

  localparam logic [7:0] OP_CONFIG     = 8'h01;
  localparam logic [7:0] OP_LOCK       = 8'h02;
  localparam logic [7:0] OP_LOAD_COEFF = 8'h06;
  localparam logic [7:0] OP_STATUS     = 8'h09;
  localparam logic [7:0] OP_ABORT      = 8'h0A;

  // INPUT STAGE
  logic        word_valid_q;
  logic [31:0] word_q;
  logic        last_q;

  assign fifo_take = fifo_valid;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= fifo_valid;
    word_q <= fifo_data[31:0];
    last_q <= fifo_data[32];
  end

  // HEADER DECODE
  logic [7:0]  opcode;
  logic        known;
  logic [INDEX_BITS:0] payload_words;

  assign opcode = word_q[31:24];
  assign known = opcode >= 8'h01 && opcode <= 8'h0A;

  always_comb begin
    case (opcode)
      OP_CONFIG:     payload_words = 1;
      OP_LOCK:       payload_words = word_q[20] ? 2 : 0;
      OP_LOAD_COEFF: payload_words = WORDS[INDEX_BITS:0];
      default:       payload_words = 0;
    endcase
  end

  // PACKET STATE
  logic                in_packet_q;
  logic                dropping_q;
  logic [INDEX_BITS:0] count_q;
  logic [INDEX_BITS:0] expected_q;
  logic [28:0]         header_q;
  logic [31:0]         seed_low_q;
  logic                buffer_own_q;
  logic                buffer_full_q;
  logic [INDEX_BITS:0] count_next;
  logic                header_word;
  logic                payload_word;
  logic                complete;
  logic                malformed;
  logic [28:0]         packet_header;
  logic [7:0]          packet_opcode;

  assign header_word = word_valid_q && !in_packet_q && !dropping_q && !mgmt_notice;
  assign payload_word = word_valid_q && in_packet_q && !mgmt_notice;
  assign count_next = count_q + 1'b1;

  always_comb begin
    complete = 1'b0;
    malformed = 1'b0;
    if (header_word) begin
      complete = known && payload_words == 0 && last_q;
      malformed = !known || (payload_words == 0) != last_q;
    end else if (payload_word) begin
      complete = last_q && count_next == expected_q;
      malformed = last_q != (count_next == expected_q);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || mgmt_notice) begin
      in_packet_q <= 1'b0;
      dropping_q <= 1'b0;
    end else if (header_word) begin
      in_packet_q <= known && payload_words != 0 && !last_q;
      dropping_q <= !last_q && (!known || payload_words == 0);
    end else if (payload_word) begin
      in_packet_q <= !last_q && count_next != expected_q;
      dropping_q <= !last_q && count_next == expected_q;
    end else if (word_valid_q && dropping_q && last_q) begin
      dropping_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      header_q <= {word_q[31:24], word_q[20:0]};
      expected_q <= payload_words;
      count_q <= '0;
    end else if (payload_word) begin
      count_q <= count_next;
    end

    if (payload_word && count_q == 0)
      buffer_own_q <= !buffer_full_q;

    if (payload_word && count_q == 0)
      seed_low_q <= word_q;
  end

  assign packet_header = header_word ? {word_q[31:24], word_q[20:0]} : header_q;
  assign packet_opcode = packet_header[28:21];

  // COEFFICIENT BUFFER
  logic [31:0] buffer [WORDS];
  logic        buffer_take;
  logic        buffer_write;

  // A LOAD_COEFF takes the buffer at its first payload word if no LOAD_COEFF waits in the queue.
  assign buffer_take = count_q == 0 ? !buffer_full_q : buffer_own_q;
  assign buffer_write = payload_word && buffer_take && header_q[28:21] == OP_LOAD_COEFF;

  for (genvar i = 0; i < WORDS; i++) begin : g_buffer
    logic        buffer_clk;
    logic [31:0] buffer_q;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      ((buffer_write && count_q[INDEX_BITS-1:0] == INDEX_BITS'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_q <= word_q;
    end

    assign buffer[i] = buffer_q;
  end

  assign buffer_word = buffer[buffer_index];

  // QUEUE
  logic [28:0] queue_headers [4];
  logic [32:0] queue_payloads [4];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  queue_count_q;
  logic        immediate;
  logic        push;
  logic        refuse;

  assign immediate = packet_opcode == OP_STATUS || packet_opcode == OP_ABORT;
  assign refuse = queue_count_q == 3'd4 || (packet_opcode == OP_LOAD_COEFF && !buffer_own_q);
  assign push = complete && !immediate && !refuse;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [28:0] header_entry_q;
    logic [32:0] payload_entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push && tail_q == 2'(i)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      header_entry_q <= packet_header;
      payload_entry_q <= {word_q[0], packet_opcode == OP_LOCK ? seed_low_q : word_q};
    end

    assign queue_headers[i] = header_entry_q;
    assign queue_payloads[i] = payload_entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      queue_count_q <= '0;
      buffer_full_q <= 1'b0;
    end else begin
      if (push)
        tail_q <= tail_q + 1'b1;
      if (queue_pop)
        head_q <= head_q + 1'b1;
      if (push && !queue_pop)
        queue_count_q <= queue_count_q + 1'b1;
      else if (queue_pop && !push)
        queue_count_q <= queue_count_q - 1'b1;

      if (push && packet_opcode == OP_LOAD_COEFF)
        buffer_full_q <= 1'b1;
      else if (buffer_release)
        buffer_full_q <= 1'b0;
    end
  end

  assign queue_valid = queue_count_q != 0;
  assign queue_header = queue_headers[head_q];
  assign queue_payload = queue_payloads[head_q];
  assign queue_count = queue_count_q;

  // IMMEDIATE COMMANDS AND COUNTERS
  logic        status_request_q;
  logic        abort_q;
  logic [7:0]  dropped_q;
  logic [7:0]  malformed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request_q <= 1'b0;
      abort_q <= 1'b0;
      dropped_q <= '0;
      malformed_q <= '0;
    end else begin
      status_request_q <= complete && packet_opcode == OP_STATUS;
      abort_q <= complete && packet_opcode == OP_ABORT;
      if (complete && !immediate && refuse && dropped_q != 8'hFF)
        dropped_q <= dropped_q + 1'b1;
      if (malformed && malformed_q != 8'hFF)
        malformed_q <= malformed_q + 1'b1;
    end
  end

  assign status_request = status_request_q;
  assign abort_request = abort_q;
  assign dropped_count = dropped_q;
  assign malformed_count = malformed_q;

endmodule
