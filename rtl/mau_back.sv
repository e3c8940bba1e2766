// Action slots and output pipeline
module mau_back
  import mau_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   valid_s6,
  input  logic [TABLE_ID_BITS-1:0]               table_s6,
  input  logic                                   entry_valid_s6,
  input  logic [TABLE_ID_BITS-1:0]               default_next_s6,
  input  logic [HEADER_BITS-1:0]                 header_s6,
  input  logic [UNITS-1:0]                       apply_s6,
  input  logic                                   unit1_wins_s6,
  input  logic [UNITS-1:0][ACTION_BITS-1:0]      action_word_s6,
  input  logic [2*UNITS-1:0][CONTAINER_BITS-1:0] immediate_s6,
  output logic                                   hdr_out_valid,
  output logic [TABLE_ID_BITS-1:0]               hdr_out_table,
  output logic [HEADER_BITS-1:0]                 hdr_out_data
);

  // Carry the valid bits
  logic valid_s7;
  logic valid_s8;
  logic valid_s9;
  logic valid_s10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s7 <= 1'b0;
      valid_s8 <= 1'b0;
      valid_s9 <= 1'b0;
      valid_s10 <= 1'b0;
      hdr_out_valid <= 1'b0;
    end else begin
      valid_s7 <= valid_s6;
      valid_s8 <= valid_s7;
      valid_s9 <= valid_s8;
      valid_s10 <= valid_s9;
      hdr_out_valid <= valid_s10;
    end
  end

  // Gate each stage on the valid bit it loads from. The gates also open in reset so that the table IDs clear.
  logic clk_s7;
  logic clk_s8;
  logic clk_s9;
  logic clk_s10;
  logic clk_s11;

  mau_clock_gate u_gate_s7 (
    .clk      (clk),
    .enable   (valid_s6 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s7)
  );

  mau_clock_gate u_gate_s8 (
    .clk      (clk),
    .enable   (valid_s7 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s8)
  );

  mau_clock_gate u_gate_s9 (
    .clk      (clk),
    .enable   (valid_s8 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s9)
  );

  mau_clock_gate u_gate_s10 (
    .clk      (clk),
    .enable   (valid_s9 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s10)
  );

  mau_clock_gate u_gate_s11 (
    .clk      (clk),
    .enable   (valid_s10 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s11)
  );

  // Choose the next table
  logic [UNITS-1:0]                    next_valid_s6;
  logic [UNITS-1:0][TABLE_ID_BITS-1:0] next_table_s6;
  logic [TABLE_ID_BITS-1:0]            next_id_s6;

  for (genvar u = 0; u < UNITS; u++) begin : g_next_field
    assign next_valid_s6[u] = action_word_s6[u][AE_NEXT_VALID];
    assign next_table_s6[u] = action_word_s6[u][AE_NEXT_TABLE +: TABLE_ID_BITS];
  end

  mau_next_table u_next_table (
    .entry_valid (entry_valid_s6),
    .table_id    (table_s6),
    .default_next(default_next_s6),
    .apply       (apply_s6),
    .unit1_wins  (unit1_wins_s6),
    .next_valid  (next_valid_s6),
    .next_table  (next_table_s6),
    .next_id     (next_id_s6)
  );

  // Hold the header and next table in S7
  logic [TABLE_ID_BITS-1:0] table_s7;
  logic [HEADER_BITS-1:0]   header_s7;

  always_ff @(posedge clk_s7) begin
    if (!rst_n) begin
      table_s7 <= '0;
    end else begin
      table_s7 <= next_id_s6;
    end
  end

  always_ff @(posedge clk_s7) begin
    header_s7 <= header_s6;
  end

  // Rewrite the action slots and pass the rest
  logic [CONTAINERS-1:0][CONTAINER_BITS-1:0] merged_s7;

  for (genvar s = 0; s < CONTAINERS; s++) begin : g_slot
    if (s < ACTION_SLOTS) begin : g_action
      logic [UNITS-1:0][AE_SLOT_BITS-1:0] instruction;

      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        assign instruction[u] = action_word_s6[u][s*AE_SLOT_BITS +: AE_SLOT_BITS];
      end

      mau_action_slot u_slot (
        .clk        (clk_s7),
        .header     (header_s6),
        .immediate  (immediate_s6),
        .apply      (apply_s6),
        .unit1_wins (unit1_wins_s6),
        .instruction(instruction),
        .container  (header_s7[s*CONTAINER_BITS +: CONTAINER_BITS]),
        .result     (merged_s7[s])
      );
    end else begin : g_pass
      assign merged_s7[s] = header_s7[s*CONTAINER_BITS +: CONTAINER_BITS];
    end
  end

  // Register the rewritten vector in S8
  logic [TABLE_ID_BITS-1:0] table_s8;
  logic [HEADER_BITS-1:0]   header_s8;

  always_ff @(posedge clk_s8) begin
    if (!rst_n) begin
      table_s8 <= '0;
    end else begin
      table_s8 <= table_s7;
    end
  end

  always_ff @(posedge clk_s8) begin
    header_s8 <= merged_s7;
  end

  // Carry to S9 and S10
  logic [TABLE_ID_BITS-1:0] table_s9;
  logic [HEADER_BITS-1:0]   header_s9;
  logic [TABLE_ID_BITS-1:0] table_s10;
  logic [HEADER_BITS-1:0]   header_s10;

  always_ff @(posedge clk_s9) begin
    if (!rst_n) begin
      table_s9 <= '0;
    end else begin
      table_s9 <= table_s8;
    end
  end

  always_ff @(posedge clk_s9) begin
    header_s9 <= header_s8;
  end

  always_ff @(posedge clk_s10) begin
    if (!rst_n) begin
      table_s10 <= '0;
    end else begin
      table_s10 <= table_s9;
    end
  end

  always_ff @(posedge clk_s10) begin
    header_s10 <= header_s9;
  end

  // Drive the outputs from S11
  always_ff @(posedge clk_s11) begin
    if (!rst_n) begin
      hdr_out_table <= '0;
    end else begin
      hdr_out_table <= table_s10;
    end
  end

  always_ff @(posedge clk_s11) begin
    hdr_out_data <= header_s10;
  end

endmodule
