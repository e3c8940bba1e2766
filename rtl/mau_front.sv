// Lookup and predicate pipeline
module mau_front
  import mau_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   hdr_in_valid,
  input  logic [TABLE_ID_BITS-1:0]               hdr_in_table,
  input  logic [HEADER_BITS-1:0]                 hdr_in_data,
  output logic                                   slot_idle_s1,

  input  logic                                   write_program,
  input  logic                                   write_match,
  input  logic                                   write_clear,
  input  logic                                   write_action,
  input  logic                                   write_register,
  input  logic [COMMAND_ADDRESS_BITS-1:0]        write_address,
  input  logic [PROGRAM_BITS-1:0]                write_data,

  output logic                                   valid_s6,
  output logic [TABLE_ID_BITS-1:0]               table_s6,
  output logic                                   entry_valid_s6,
  output logic [TABLE_ID_BITS-1:0]               default_next_s6,
  output logic [HEADER_BITS-1:0]                 header_s6,
  output logic [UNITS-1:0]                       apply_s6,
  output logic                                   unit1_wins_s6,
  output logic [UNITS-1:0][ACTION_BITS-1:0]      action_word_s6,
  output logic [2*UNITS-1:0][CONTAINER_BITS-1:0] immediate_s6
);

  // Shift the stage valid flags
  logic valid_s1;
  logic valid_s2;
  logic valid_s3;
  logic valid_s4;
  logic valid_s5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
      valid_s5 <= valid_s4;
      valid_s6 <= valid_s5;
    end
  end

  assign slot_idle_s1 = ~valid_s1;

  // Gate each stage clock on a vector or reset
  logic clk_s1;
  logic clk_s2;
  logic clk_s3;
  logic clk_s4;
  logic clk_s5;
  logic clk_s6;

  mau_clock_gate u_gate_s1 (
    .clk      (clk),
    .enable   (hdr_in_valid | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s1)
  );

  mau_clock_gate u_gate_s2 (
    .clk      (clk),
    .enable   (valid_s1 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s2)
  );

  mau_clock_gate u_gate_s3 (
    .clk      (clk),
    .enable   (valid_s2 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s3)
  );

  mau_clock_gate u_gate_s4 (
    .clk      (clk),
    .enable   (valid_s3 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s4)
  );

  mau_clock_gate u_gate_s5 (
    .clk      (clk),
    .enable   (valid_s4 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s5)
  );

  mau_clock_gate u_gate_s6 (
    .clk      (clk),
    .enable   (valid_s5 | ~rst_n),
    .scan_en  (scan_en),
    .gated_clk(clk_s6)
  );

  // Register the input in S1
  logic [TABLE_ID_BITS-1:0] table_s1;
  logic [HEADER_BITS-1:0]   header_s1;

  mau_input u_input (
    .clk         (clk),
    .stage_clk   (clk_s1),
    .rst_n       (rst_n),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_table(hdr_in_table),
    .hdr_in_data (hdr_in_data),
    .valid_s1    (valid_s1),
    .table_s1    (table_s1),
    .header_s1   (header_s1)
  );

  // Read the program into S2
  logic [PROGRAM_BITS-1:0] program_s2;
  logic                    entry_valid_s2;

  mau_program u_program (
    .clk           (clk),
    .stage_clk     (clk_s2),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid_s1      (valid_s1),
    .table_s1      (table_s1),
    .write_program (write_program),
    .write_entry   (write_address[TABLE_ID_BITS-1:0]),
    .write_data    (write_data),
    .program_s2    (program_s2),
    .entry_valid_s2(entry_valid_s2)
  );

  // Carry the vector and entry-table ID
  logic [TABLE_ID_BITS-1:0] table_s2;
  logic [TABLE_ID_BITS-1:0] table_s3;
  logic [TABLE_ID_BITS-1:0] table_s4;
  logic [TABLE_ID_BITS-1:0] table_s5;
  logic [HEADER_BITS-1:0]   header_s2;
  logic [HEADER_BITS-1:0]   header_s3;
  logic [HEADER_BITS-1:0]   header_s4;
  logic [HEADER_BITS-1:0]   header_s5;
  logic                     entry_valid_s3;
  logic                     entry_valid_s4;
  logic                     entry_valid_s5;

  always_ff @(posedge clk_s2) begin
    if (!rst_n) begin
      table_s2 <= '0;
    end else begin
      table_s2 <= table_s1;
    end
    header_s2 <= header_s1;
  end

  always_ff @(posedge clk_s3) begin
    if (!rst_n) begin
      table_s3 <= '0;
      entry_valid_s3 <= 1'b0;
    end else begin
      table_s3 <= table_s2;
      entry_valid_s3 <= entry_valid_s2;
    end
    header_s3 <= header_s2;
  end

  always_ff @(posedge clk_s4) begin
    if (!rst_n) begin
      table_s4 <= '0;
      entry_valid_s4 <= 1'b0;
    end else begin
      table_s4 <= table_s3;
      entry_valid_s4 <= entry_valid_s3;
    end
    header_s4 <= header_s3;
  end

  always_ff @(posedge clk_s5) begin
    if (!rst_n) begin
      table_s5 <= '0;
      entry_valid_s5 <= 1'b0;
    end else begin
      table_s5 <= table_s4;
      entry_valid_s5 <= entry_valid_s4;
    end
    header_s5 <= header_s4;
  end

  // Build the keys in S3
  logic [UNITS-1:0][KEY_BITS-1:0] key_s3;

  mau_key_crossbar u_key_crossbar0 (
    .stage_clk    (clk_s3),
    .header_s2    (header_s2),
    .key_select_s2(program_s2[PF_KEY_SELECT_0 +: KEY_PARTS*SOURCE_BITS]),
    .key_s3       (key_s3[0])
  );

  mau_key_crossbar u_key_crossbar1 (
    .stage_clk    (clk_s3),
    .header_s2    (header_s2),
    .key_select_s2(program_s2[PF_KEY_SELECT_1 +: KEY_PARTS*SOURCE_BITS]),
    .key_s3       (key_s3[1])
  );

  // Test the gateways in S3 and S4
  logic [TABLES-1:0] gateway_s4;

  for (genvar t = 0; t < TABLES; t++) begin : g_gateway
    localparam int FIELD = t * TABLE_FIELD_BITS;

    mau_gateway u_gateway (
      .operand_clk (clk_s3),
      .result_clk  (clk_s4),
      .header_s2   (header_s2),
      .operand_a_s2(program_s2[FIELD + TF_OPERAND_A +: CONTAINER_BITS]),
      .operand_b_s2(program_s2[FIELD + TF_OPERAND_B +: CONTAINER_BITS]),
      .select_s2   (program_s2[FIELD + TF_GATEWAY_SELECT +: SOURCE_BITS]),
      .mode_s2     (program_s2[FIELD + TF_GATEWAY_MODE +: 2]),
      .gateway_s4  (gateway_s4[t])
    );
  end

  // Decode the table graph into S3
  logic [TABLES-1:0]                       start_s3;
  logic [TABLES-1:0]                       chained_s3;
  logic [TABLES-1:0][2:0]                  predecessor_s3;
  logic [TABLES-1:0]                       accept_hit_s3;
  logic [TABLES-1:0]                       accept_miss_s3;
  logic [UNITS-1:0][TABLES-1:0]            owner_s3;
  logic [UNITS-1:0]                        unit_used_s3;
  logic                                    unit1_wins_s3;
  logic [UNITS-1:0][ACTION_INDEX_BITS-1:0] miss_action_s3;
  logic [TABLE_ID_BITS-1:0]                default_next_s3;

  mau_table_decode u_table_decode (
    .stage_clk      (clk_s3),
    .entry_valid_s2 (entry_valid_s2),
    .program_s2     (program_s2),
    .start_s3       (start_s3),
    .chained_s3     (chained_s3),
    .predecessor_s3 (predecessor_s3),
    .accept_hit_s3  (accept_hit_s3),
    .accept_miss_s3 (accept_miss_s3),
    .owner_s3       (owner_s3),
    .unit_used_s3   (unit_used_s3),
    .unit1_wins_s3  (unit1_wins_s3),
    .miss_action_s3 (miss_action_s3),
    .default_next_s3(default_next_s3)
  );

  // Carry the table graph to S5
  logic [TABLES-1:0]            start_s4;
  logic [TABLES-1:0]            chained_s4;
  logic [TABLES-1:0][2:0]       predecessor_s4;
  logic [TABLES-1:0]            accept_hit_s4;
  logic [TABLES-1:0]            accept_miss_s4;
  logic [UNITS-1:0][TABLES-1:0] owner_s4;
  logic [UNITS-1:0]             unit_used_s4;
  logic                         unit1_wins_s4;
  logic [TABLE_ID_BITS-1:0]     default_next_s4;

  always_ff @(posedge clk_s4) begin
    start_s4 <= start_s3;
    chained_s4 <= chained_s3;
    predecessor_s4 <= predecessor_s3;
    accept_hit_s4 <= accept_hit_s3;
    accept_miss_s4 <= accept_miss_s3;
    owner_s4 <= owner_s3;
    unit_used_s4 <= unit_used_s3;
    unit1_wins_s4 <= unit1_wins_s3;
    default_next_s4 <= default_next_s3;
  end

  logic [TABLES-1:0]            start_s5;
  logic [TABLES-1:0]            chained_s5;
  logic [TABLES-1:0][2:0]       predecessor_s5;
  logic [TABLES-1:0]            accept_hit_s5;
  logic [TABLES-1:0]            accept_miss_s5;
  logic [UNITS-1:0][TABLES-1:0] owner_s5;
  logic [UNITS-1:0]             unit_used_s5;
  logic                         unit1_wins_s5;
  logic [TABLE_ID_BITS-1:0]     default_next_s5;
  logic [TABLES-1:0]            gateway_s5;

  always_ff @(posedge clk_s5) begin
    start_s5 <= start_s4;
    chained_s5 <= chained_s4;
    predecessor_s5 <= predecessor_s4;
    accept_hit_s5 <= accept_hit_s4;
    accept_miss_s5 <= accept_miss_s4;
    owner_s5 <= owner_s4;
    unit_used_s5 <= unit_used_s4;
    unit1_wins_s5 <= unit1_wins_s4;
    default_next_s5 <= default_next_s4;
    gateway_s5 <= gateway_s4;
  end

  // Read the match ways into S4
  logic [UNITS-1:0][WAYS-1:0]                  way_enable;
  logic [UNITS-1:0][WAYS-1:0]                  way_write;
  logic [UNITS-1:0][WAYS-1:0][7:0]             way_row;
  logic [UNITS-1:0][WAYS-1:0][MATCH_BITS-1:0]  way_entry_s4;

  sram_256x128 u_match0_way0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[0][0]),
    .we        (way_write[0][0]),
    .address   (way_row[0][0]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[0][0])
  );

  sram_256x128 u_match0_way1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[0][1]),
    .we        (way_write[0][1]),
    .address   (way_row[0][1]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[0][1])
  );

  sram_256x128 u_match0_way2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[0][2]),
    .we        (way_write[0][2]),
    .address   (way_row[0][2]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[0][2])
  );

  sram_256x128 u_match0_way3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[0][3]),
    .we        (way_write[0][3]),
    .address   (way_row[0][3]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[0][3])
  );

  sram_256x128 u_match1_way0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[1][0]),
    .we        (way_write[1][0]),
    .address   (way_row[1][0]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[1][0])
  );

  sram_256x128 u_match1_way1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[1][1]),
    .we        (way_write[1][1]),
    .address   (way_row[1][1]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[1][1])
  );

  sram_256x128 u_match1_way2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[1][2]),
    .we        (way_write[1][2]),
    .address   (way_row[1][2]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[1][2])
  );

  sram_256x128 u_match1_way3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (way_enable[1][3]),
    .we        (way_write[1][3]),
    .address   (way_row[1][3]),
    .write_data(write_data[MATCH_BITS-1:0]),
    .read_data (way_entry_s4[1][3])
  );

  // Resolve each unit into S5
  logic [UNITS-1:0]                             hit_s5;
  logic [UNITS-1:0][ACTION_INDEX_BITS-1:0]      action_index_s5;
  logic [UNITS-1:0][1:0][CONTAINER_BITS-1:0]    immediate_s5;

  for (genvar u = 0; u < UNITS; u++) begin : g_match
    mau_match_unit #(
      .UNIT(u)
    ) u_match_unit (
      .key_clk        (clk_s4),
      .result_clk     (clk_s5),
      .valid_s3       (valid_s3),
      .unit_used_s3   (unit_used_s3[u]),
      .key_s3         (key_s3[u]),
      .miss_action_s3 (miss_action_s3[u]),
      .write_match    (write_match),
      .write_clear    (write_clear),
      .write_address  (write_address),
      .way_enable     (way_enable[u]),
      .way_write      (way_write[u]),
      .way_row        (way_row[u]),
      .way_entry_s4   (way_entry_s4[u]),
      .hit_s5         (hit_s5[u]),
      .action_index_s5(action_index_s5[u]),
      .immediate_s5   (immediate_s5[u])
    );
  end

  // Read the action words into S6
  mau_action_memory u_action_memory (
    .clk            (clk),
    .scan_en        (scan_en),
    .valid_s5       (valid_s5),
    .unit_used_s5   (unit_used_s5),
    .action_index_s5(action_index_s5),
    .write_action   (write_action),
    .write_address  (write_address),
    .write_data     (write_data[ACTION_BITS-1:0]),
    .action_word_s6 (action_word_s6)
  );

  // Resolve the predicate in one cycle
  logic [UNITS-1:0] apply;

  mau_predicate u_predicate (
    .start      (start_s5),
    .chained    (chained_s5),
    .predecessor(predecessor_s5),
    .accept_hit (accept_hit_s5),
    .accept_miss(accept_miss_s5),
    .owner      (owner_s5),
    .gateway    (gateway_s5),
    .hit        (hit_s5),
    .apply      (apply)
  );

  // Register the S6 results
  logic [UNITS-1:0][1:0][CONTAINER_BITS-1:0] immediate_raw_s6;

  always_ff @(posedge clk_s6) begin
    if (!rst_n) begin
      table_s6 <= '0;
      entry_valid_s6 <= 1'b0;
      apply_s6 <= '0;
    end else begin
      table_s6 <= table_s5;
      entry_valid_s6 <= entry_valid_s5;
      apply_s6 <= apply;
    end
    header_s6 <= header_s5;
    default_next_s6 <= default_next_s5;
    unit1_wins_s6 <= unit1_wins_s5;
    immediate_raw_s6 <= immediate_s5;
  end

  // Zero the immediates of a unit that does not apply, because an action of
  // the other unit can still name them as a source. The mask sits after the
  // S6 flops to keep it off the predicate path.
  for (genvar u = 0; u < UNITS; u++) begin : g_immediate
    assign immediate_s6[2*u] = {CONTAINER_BITS{apply_s6[u]}} & immediate_raw_s6[u][0];
    assign immediate_s6[2*u+1] = {CONTAINER_BITS{apply_s6[u]}} & immediate_raw_s6[u][1];
  end

endmodule
