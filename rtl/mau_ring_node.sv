// Ring node and command buffer
module mau_ring_node
  import mau_pkg::*;
(
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  input  logic                            command_flush,
  input  logic                            flush_token,
  output logic                            flush_seen,
  input  logic                            scan_en,

  input  logic                            ring_in_valid,
  input  logic                            ring_in_first,
  input  logic [RING_BITS-1:0]            ring_in_data,
  output logic                            ring_out_valid,
  output logic                            ring_out_first,
  output logic [RING_BITS-1:0]            ring_out_data,

  output logic                            command_request,
  input  logic                            command_acknowledge,
  output logic [3:0]                      command_target,
  output logic [COMMAND_ADDRESS_BITS-1:0] command_address,
  output logic [PROGRAM_BITS-1:0]         command_data
);

  localparam int BUFFER_WORDS = PROGRAM_BITS / RING_BITS;
  localparam int HOP_LSB = RING_BITS - HOP_BITS;
  localparam int TARGET_LSB = 21;

  // Split the header fields
  logic                word_accept;
  logic [HOP_BITS-1:0] word_hop;
  logic [3:0]          word_target;
  logic [4:0]          word_length;

  assign word_accept = ring_in_valid && ring_rst_n;
  assign word_hop = ring_in_data[RING_BITS-1:HOP_LSB];
  assign word_target = ring_in_data[TARGET_LSB+3:TARGET_LSB];

  // Look up data length by target
  always_comb begin
    case (word_target)
      TARGET_PROGRAM:  word_length = 5'd16;
      TARGET_MATCH:    word_length = 5'd4;
      TARGET_ACTION:   word_length = 5'd8;
      TARGET_REGISTER: word_length = 5'd1;
      default:         word_length = 5'd0;
    endcase
  end

  // Synchronize the acknowledge
  logic acknowledge_sync;
  logic buffer_free;

  mau_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (command_acknowledge),
    .q  (acknowledge_sync)
  );

  assign buffer_free = !command_request && !acknowledge_sync;

  // Synchronize the core's flush and its token
  logic flush_sync;
  logic token_sync;

  mau_sync u_flush_sync (
    .clk(ring_clk),
    .d  (command_flush),
    .q  (flush_sync)
  );

  mau_sync u_token_sync (
    .clk(ring_clk),
    .d  (flush_token),
    .q  (token_sync)
  );

  // Echo the token while the flush is seen, in the cycle that drops the request
  // The ring reset clears the echo so that it is known from power-up. The core
  // still waits for the request to fall, and the node takes nothing in reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      flush_seen <= 1'b0;
    end else if (flush_sync) begin
      flush_seen <= token_sync;
    end
  end

  // Classify the word
  logic       receiving;
  logic       taking;
  logic [4:0] words_left;
  logic [3:0] word_index;
  logic       header_word;
  logic       data_word;
  logic       status_word;
  logic       header_take;
  logic       status_take;
  logic       buffer_write;

  assign header_word = word_accept && ring_in_first;
  assign data_word = word_accept && !ring_in_first && receiving && words_left != 5'd0;
  assign status_word = word_accept && !ring_in_first && receiving && words_left == 5'd0;
  assign header_take = header_word && word_hop == '0 && !flush_sync && buffer_free && word_target <= TARGET_CLEAR;
  assign status_take = status_word && taking && !flush_sync && buffer_free;
  assign buffer_write = data_word && taking;

  // Track the command in progress
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receiving <= 1'b0;
      taking <= 1'b0;
    end else if (header_word) begin
      receiving <= 1'b1;
      taking <= header_take;
    end else if (status_word) begin
      receiving <= 1'b0;
      taking <= 1'b0;
    end
  end

  // Mark hop and taken bit
  logic [HOP_BITS-1:0]  forward_hop;
  logic [RING_BITS-1:0] forward_data;

  assign forward_hop = ring_in_first ? word_hop - 7'd1 : word_hop;
  assign forward_data = {forward_hop, ring_in_data[HOP_LSB-1:1], ring_in_data[0] || status_take};

  // Forward valid and first
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_valid && ring_in_first;
    end
  end

  // Forward data and count words
  logic word_clk;

  mau_clock_gate u_word_gate (
    .clk      (ring_clk),
    .enable   (word_accept),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  // Counters run on every word, and receiving qualifies them
  always_ff @(posedge word_clk) begin
    ring_out_data <= forward_data;
    if (ring_in_first) begin
      words_left <= word_length;
      word_index <= '0;
    end else begin
      words_left <= words_left - 5'd1;
      word_index <= word_index + 4'd1;
    end
  end

  // Hold target and address
  logic header_clk;

  mau_clock_gate u_header_gate (
    .clk      (ring_clk),
    .enable   (header_take),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    command_target <= word_target;
    command_address <= ring_in_data[COMMAND_ADDRESS_BITS-1:0];
  end

  // Fill the buffer one word at a time
  for (genvar k = 0; k < BUFFER_WORDS; k++) begin : g_buffer
    logic                 word_enable;
    logic                 buffer_clk;
    logic [RING_BITS-1:0] buffer_word;

    assign word_enable = buffer_write && word_index == 4'(k);

    mau_clock_gate u_buffer_gate (
      .clk      (ring_clk),
      .enable   (word_enable),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_word <= ring_in_data;
    end

    assign command_data[RING_BITS*k+:RING_BITS] = buffer_word;
  end

  // Hand the command to the core
  // A ring reset alone keeps the request, so that a command already handed
  // over completes its handshake. A core reset discards the command, and the
  // core's flush drops the request.
  always_ff @(posedge ring_clk) begin
    if (flush_sync) begin
      command_request <= 1'b0;
    end else if (status_take && command_target != TARGET_NOOP) begin
      command_request <= 1'b1;
    end else if (acknowledge_sync) begin
      command_request <= 1'b0;
    end
  end

endmodule
