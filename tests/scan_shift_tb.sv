// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;
  import mau_pkg::*;
  import scan_chains_pkg::*;

  localparam real SHIFT_HALF = 5.0;
  localparam real RING_OFFSET = 3.0;
  localparam int SHIFT_CYCLES = 700;
  localparam int MIN_CHECKED = 100;

  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     ring_rst_n = 1'b1;
  logic                     test_mode = 1'b1;
  logic                     scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  wire  [SCAN_CHAINS-1:0]   scan_out;
  logic                     hdr_in_valid = 1'b0;
  logic [TABLE_ID_BITS-1:0] hdr_in_table = '0;
  logic [HEADER_BITS-1:0]   hdr_in_data = '0;
  wire                      hdr_out_valid;
  wire  [TABLE_ID_BITS-1:0] hdr_out_table;
  wire  [HEADER_BITS-1:0]   hdr_out_data;
  logic                     ring_in_valid = 1'b0;
  logic                     ring_in_first = 1'b0;
  logic [RING_BITS-1:0]     ring_in_data = '0;
  wire                      ring_out_valid;
  wire                      ring_out_first;
  wire  [RING_BITS-1:0]     ring_out_data;

  mau_stage dut (.*);

  // Both clocks at the shift rate, the ring clock offset from the core clock
  always #(SHIFT_HALF) clk = ~clk;

  initial begin
    #(RING_OFFSET);
    forever #(SHIFT_HALF) ring_clk = ~ring_clk;
  end

  // Pattern in and output seen, per chain and cycle
  logic [SHIFT_CYCLES-1:0] pattern [SCAN_CHAINS];
  logic [SHIFT_CYCLES-1:0] seen [SCAN_CHAINS];
  int cycles [SCAN_CHAINS];

  initial begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        pattern[chain][k] = $urandom;
      end
      cycles[chain] = 0;
    end
  end

  // Sample each chain's output, then present its next bit, in the middle of
  // the cycle of its own clock
  task automatic shift_step(input int chain);
    int k;
    k = cycles[chain];
    if (k < SHIFT_CYCLES) begin
      seen[chain][k] = scan_out[chain];
      scan_in[chain] = pattern[chain][k];
      cycles[chain] = k + 1;
    end
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!chain_on_ring_clk(chain)) begin
        shift_step(chain);
      end
    end
  end

  always @(negedge ring_clk) begin
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_on_ring_clk(chain)) begin
        shift_step(chain);
      end
    end
  end

  // Report progress
  always @(negedge clk) begin
    if (cycles[0] % 100 == 0 && cycles[0] > 0 && cycles[0] < SHIFT_CYCLES) begin
      $display("scan-shift: %0d cycles shifted", cycles[0]);
    end
  end

  // Count outputs that differ from the pattern delayed by a given length
  function automatic int mismatches(input int chain, input int length, input bit inverts);
    int count = 0;
    for (int k = length; k < SHIFT_CYCLES; k++) begin
      if (seen[chain][k] !== (pattern[chain][k-length] ^ inverts)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Compare every chain's output with its pattern
  initial begin
    int failed;
    failed = 0;
    $display("scan-shift: shifting %0d cycles at %0.0f ns through %0d chains", SHIFT_CYCLES, 2 * SHIFT_HALF, SCAN_CHAINS);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_length(chain) < 1 || SHIFT_CYCLES - chain_length(chain) < MIN_CHECKED) begin
        $fatal(1, "scan-shift: FAIL, chain %0d has length %0d, outside 1 to %0d", chain, chain_length(chain), SHIFT_CYCLES - MIN_CHECKED);
      end
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      wait (cycles[chain] == SHIFT_CYCLES);
    end
    #(2 * SHIFT_HALF);

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int bad;
      string polarity;
      length = chain_length(chain);
      bad = mismatches(chain, length, chain_inverts(chain));
      polarity = "not inverting";
      if (chain_inverts(chain)) begin
        polarity = "inverting";
      end
      if (bad == 0) begin
        $display("scan-shift: chain %2d, %0d flops, %s, %0d bits out, all as shifted in", chain, length, polarity, SHIFT_CYCLES - length);
      end else begin
        failed++;
        $display("scan-shift: chain %2d, %0d of %0d bits differ from the pattern after %0d cycles", chain, bad, SHIFT_CYCLES - length, length);

        // Look for the length and polarity that the output does show
        for (int other = 1; other <= SHIFT_CYCLES - MIN_CHECKED; other++) begin
          for (int inverts = 0; inverts < 2; inverts++) begin
            if (mismatches(chain, other, inverts) == 0) begin
              $display("scan-shift: chain %2d behaves as %0d flops, %s", chain, other, inverts ? "inverting" : "not inverting");
            end
          end
        end
      end
    end

    if (failed != 0) begin
      $fatal(1, "scan-shift: FAIL, %0d of %0d chains do not shift", failed, SCAN_CHAINS);
    end
    $display("scan-shift: PASS");
    $finish;
  end

endmodule
