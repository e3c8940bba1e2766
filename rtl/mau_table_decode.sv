// Table graph decode
module mau_table_decode
  import mau_pkg::*;
(
  input  logic                                        stage_clk,
  input  logic                                        entry_valid_s2,
  input  logic [PROGRAM_BITS-1:0]                     program_s2,
  output logic [TABLES-1:0]                           start_s3,
  output logic [TABLES-1:0]                           chained_s3,
  output logic [TABLES-1:0][2:0]                      predecessor_s3,
  output logic [TABLES-1:0]                           accept_hit_s3,
  output logic [TABLES-1:0]                           accept_miss_s3,
  output logic [UNITS-1:0][TABLES-1:0]                owner_s3,
  output logic [UNITS-1:0]                            unit_used_s3,
  output logic                                        unit1_wins_s3,
  output logic [UNITS-1:0][ACTION_INDEX_BITS-1:0]     miss_action_s3,
  output logic [TABLE_ID_BITS-1:0]                    default_next_s3
);

  // Split the table fields
  logic [TABLES-1:0][TABLE_FIELD_BITS-1:0] fields;
  logic [TABLES-1:0]                       present;
  logic [TABLES-1:0][1:0]                  unit_code;
  logic [TABLES-1:0][2:0]                  predecessor;
  logic [TABLES-1:0]                       has_predecessor;
  logic [TABLES-1:0][1:0]                  condition;
  logic [TABLES-1:0][ACTION_INDEX_BITS-1:0] miss_action;
  logic [TABLES-1:0]                       accept_hit;
  logic [TABLES-1:0]                       accept_miss;

  assign fields = program_s2[TABLES*TABLE_FIELD_BITS-1:0];

  // Drop every table of an entry without its program-valid flag
  for (genvar t = 0; t < TABLES; t++) begin : g_field
    assign present[t] = entry_valid_s2 & fields[t][TF_PRESENT];
    assign unit_code[t] = fields[t][TF_UNIT +: 2];
    assign predecessor[t] = fields[t][TF_PREDECESSOR +: 3];
    assign has_predecessor[t] = fields[t][TF_HAS_PREDECESSOR];
    assign condition[t] = fields[t][TF_CONDITION +: 2];
    assign miss_action[t] = fields[t][TF_MISS_ACTION +: ACTION_INDEX_BITS];
    assign accept_hit[t] = (condition[t] != CONDITION_MISS);
    assign accept_miss[t] = (condition[t] != CONDITION_HIT);
  end

  // Give each unit to the lowest present table naming it
  logic [UNITS-1:0][TABLES-1:0] names;
  logic [UNITS-1:0][TABLES-1:0] owner;

  for (genvar t = 0; t < TABLES; t++) begin : g_owner
    localparam logic [TABLES-1:0] BELOW = TABLES'((1 << t) - 1);

    assign names[0][t] = present[t] & (unit_code[t] == UNIT_0);
    assign names[1][t] = present[t] & (unit_code[t] == UNIT_1);
    assign owner[0][t] = names[0][t] & ~|(names[0] & BELOW);
    assign owner[1][t] = names[1][t] & ~|(names[1] & BELOW);
  end

  // Find tables that can ever be enabled
  logic [TABLES-1:0] has_unit;
  logic [TABLES-1:0] order_ok;
  logic [TABLES-1:0] usable;

  for (genvar t = 0; t < TABLES; t++) begin : g_usable
    localparam logic [TABLES-1:0] BELOW = TABLES'((1 << t) - 1);

    assign has_unit[t] = (unit_code[t] == UNIT_0) | (unit_code[t] == UNIT_1);
    assign order_ok[t] = ~has_predecessor[t] | BELOW[predecessor[t]];
    assign usable[t] = present[t] & order_ok[t] & (~has_unit[t] | owner[0][t] | owner[1][t]);
  end

  // Compare the owner numbers
  logic [TABLES-1:0] unit1_after;

  for (genvar t = 0; t < TABLES; t++) begin : g_order
    localparam logic [TABLES-1:0] BELOW = TABLES'((1 << t) - 1);

    assign unit1_after[t] = owner[1][t] & |(names[0] & BELOW);
  end

  // Select the miss action of each owner
  logic [UNITS-1:0][ACTION_INDEX_BITS-1:0] owner_miss_action;

  function automatic logic [ACTION_INDEX_BITS-1:0] pick_miss_action(
    input logic [TABLES-1:0]                         owned,
    input logic [TABLES-1:0][ACTION_INDEX_BITS-1:0] actions
  );
    logic [ACTION_INDEX_BITS-1:0] picked;
    picked = '0;
    for (int t = 0; t < TABLES; t++) begin
      picked = picked | ({ACTION_INDEX_BITS{owned[t]}} & actions[t]);
    end
    return picked;
  endfunction

  assign owner_miss_action[0] = pick_miss_action(owner[0], miss_action);
  assign owner_miss_action[1] = pick_miss_action(owner[1], miss_action);

  // Register the facts for S4 and S5
  always_ff @(posedge stage_clk) begin
    start_s3 <= usable & ~has_predecessor;
    chained_s3 <= usable & has_predecessor;
    predecessor_s3 <= predecessor;
    accept_hit_s3 <= accept_hit;
    accept_miss_s3 <= accept_miss;
    owner_s3 <= owner;
    unit_used_s3[0] <= |names[0];
    unit_used_s3[1] <= |names[1];
    unit1_wins_s3 <= |unit1_after;
    miss_action_s3 <= owner_miss_action;
    default_next_s3 <= program_s2[PF_DEFAULT_NEXT +: TABLE_ID_BITS];
  end

endmodule
