// Four-state reset check
`timescale 1ns / 1ps

module four_state_tb;
  import mau_pkg::*;

  localparam real CLK_HALF = 0.5;
  localparam real RING_CLK_HALF = 4.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int TRAFFIC_CYCLES = 600;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     ring_clk = 1'b0;
  logic                     ring_rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  wire  [SCAN_CHAINS-1:0]   scan_out;
  logic                     hdr_in_valid;
  logic [TABLE_ID_BITS-1:0] hdr_in_table;
  logic [HEADER_BITS-1:0]   hdr_in_data;
  wire                      hdr_out_valid;
  wire  [TABLE_ID_BITS-1:0] hdr_out_table;
  wire  [HEADER_BITS-1:0]   hdr_out_data;
  logic                     ring_in_valid;
  logic                     ring_in_first;
  logic [RING_BITS-1:0]     ring_in_data;
  wire                      ring_out_valid;
  wire                      ring_out_first;
  wire  [RING_BITS-1:0]     ring_out_data;

  mau_stage dut (.*);

  // Clocks, with the ring clock off the core clock's grid
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #1.3;
    forever #(RING_CLK_HALF) ring_clk = ~ring_clk;
  end

  // Failure count and a per-signal report
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("four-state: FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // Watch from the third rising edge of each clock in reset
  // Each reset passes a two-flop synchronizer, so the flops behind it take
  // the reset at the third edge at which it is sampled low.
  logic core_armed = 1'b0;
  logic ring_armed = 1'b0;
  logic [2:0] core_history = '0;
  logic [2:0] ring_history = '0;
  logic core_in_reset;
  logic ring_in_reset;
  int   core_reset_edges = 0;
  int   ring_reset_edges = 0;

  assign core_in_reset = &core_history;
  assign ring_in_reset = &ring_history;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
      if (core_reset_edges >= 2) begin
        core_armed <= 1'b1;
      end
    end
    core_history <= {core_history[1:0], rst_n === 1'b0};
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges <= ring_reset_edges + 1;
      if (ring_reset_edges >= 2) begin
        ring_armed <= 1'b1;
      end
    end
    ring_history <= {ring_history[1:0], ring_rst_n === 1'b0};
  end

  // Check the header outputs in the middle of every core cycle
  always @(negedge clk) begin
    if (core_armed) begin
      if ($isunknown(hdr_out_valid)) begin
        fail($sformatf("hdr_out_valid is %b", hdr_out_valid));
      end
      if ($isunknown(hdr_out_table)) begin
        fail($sformatf("hdr_out_table is %b", hdr_out_table));
      end
      if (core_in_reset && hdr_out_valid === 1'b1) begin
        fail("hdr_out_valid is 1 in core reset");
      end
      if (core_in_reset && hdr_out_table !== '0 && !$isunknown(hdr_out_table)) begin
        fail($sformatf("hdr_out_table is %b in core reset", hdr_out_table));
      end
    end
  end

  // Check the ring outputs in the middle of every ring cycle
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid is %b", ring_out_valid));
      end
      if ($isunknown(ring_out_first)) begin
        fail($sformatf("ring_out_first is %b", ring_out_first));
      end
      if (ring_in_reset && ring_out_valid === 1'b1) begin
        fail("ring_out_valid is 1 in ring reset");
      end
      if (ring_out_valid === 1'b0 && ring_out_first === 1'b1) begin
        fail("ring_out_first is 1 without ring_out_valid");
      end
    end
  end

  // Count status words that come back taken
  int taken = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_first === 1'b0 && ring_out_data === 32'h1) begin
      taken++;
    end
  end

  // Header traffic to unprogrammed entries, about one idle slot in five
  logic header_traffic = 1'b0;
  int vectors = 0;

  always @(negedge clk) begin
    if (header_traffic && $urandom_range(4) != 0) begin
      hdr_in_valid <= 1'b1;
      hdr_in_table <= TABLE_ID_BITS'($urandom);
      for (int c = 0; c < CONTAINERS; c++) begin
        hdr_in_data[CONTAINER_BITS*c+:CONTAINER_BITS] <= CONTAINER_BITS'($urandom);
      end
      vectors++;
    end else begin
      hdr_in_valid <= 1'b0;
    end
  end

  // Send one ring word, with random gaps before it
  int ring_words = 0;

  task automatic ring_send(input logic first, input logic [RING_BITS-1:0] word);
    while ($urandom_range(3) == 0) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = word;
    ring_words++;
  endtask

  task automatic ring_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // Send a command with its data and status words
  task automatic ring_command(input int hop, input logic [3:0] target, input logic [20:0] address, input int data_words);
    ring_send(1'b1, {7'(hop), target, address});
    for (int k = 0; k < data_words; k++) begin
      ring_send(1'b0, $urandom);
    end
    ring_send(1'b0, 32'h0);
  endtask

  // Mix commands for this stage and for stages further on
  logic ring_traffic = 1'b0;

  initial begin
    wait (ring_traffic);
    while (ring_traffic) begin
      ring_command(0, TARGET_NOOP, 21'h0, 0);
      ring_command(3, TARGET_MATCH, 21'h123, 4);
      ring_command(0, TARGET_REGISTER, 21'(REGISTER_GATEWAY_SKIP), 1);
      ring_command(1, TARGET_PROGRAM, 21'h5, 16);
      ring_command(0, TARGET_REGISTER, 21'h7, 1);
      ring_command(0, TARGET_NOOP, 21'h0, 0);
      ring_command(2, TARGET_ACTION, 21'h11, 8);
    end
    ring_idle();
  end

  // Hold both resets with the inputs quiet, then run traffic through a
  // core reset alone and a ring reset alone
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    hdr_in_valid = 1'b0;
    hdr_in_table = '0;
    hdr_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    $display("four-state: both resets held for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // Release both resets between clock edges
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four-state: resets released at %0t ps", $time);

    // Run traffic to unprogrammed entries
    header_traffic = 1'b1;
    ring_traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    $display("four-state: %0d vectors and %0d ring words after release", vectors, ring_words);

    // Reset the core alone in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3 * 8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four-state: core reset alone released at %0t ps", $time);
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);

    // Reset the ring alone in mid-traffic
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four-state: ring reset alone released at %0t ps", $time);
    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);

    // Report
    header_traffic = 1'b0;
    ring_traffic = 1'b0;
    $display("four-state: %0d vectors, %0d ring words and %0d commands taken in all", vectors, ring_words, taken);
    if (errors != 0) begin
      $fatal(1, "four-state: FAIL, %0d unknown or wrong control outputs", errors);
    end
    $display("four-state: PASS");
    $finish;
  end

endmodule
