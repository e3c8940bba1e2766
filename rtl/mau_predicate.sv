// Table predicate
module mau_predicate
  import mau_pkg::*;
(
  input  logic [TABLES-1:0]            start,
  input  logic [TABLES-1:0]            chained,
  input  logic [TABLES-1:0][2:0]       predecessor,
  input  logic [TABLES-1:0]            accept_hit,
  input  logic [TABLES-1:0]            accept_miss,
  input  logic [UNITS-1:0][TABLES-1:0] owner,
  input  logic [TABLES-1:0]            gateway,
  input  logic [UNITS-1:0]             hit,
  output logic [UNITS-1:0]             apply
);

  // Resolve each table outcome. The owner flags stand for the table's unit,
  // because a table naming a unit it does not own is never enabled.
  logic [TABLES-1:0] outcome_hit;

  for (genvar t = 0; t < TABLES; t++) begin : g_outcome
    assign outcome_hit[t] = gateway[t] & (~owner[0][t] | hit[0]) & (~owner[1][t] | hit[1]);
  end

  // Test each condition against the predecessor outcome
  logic [TABLES-1:0] condition_met;

  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      condition_met[t] = outcome_hit[predecessor[t]] ? accept_hit[t] : accept_miss[t];
    end
  end

  // Enable tables by level, nothing deeper than three
  logic [TABLES-1:0] level1;
  logic [TABLES-1:0] level2;
  logic [TABLES-1:0] level3;
  logic [TABLES-1:0] enabled;

  always_comb begin
    level1 = start;
    for (int t = 0; t < TABLES; t++) begin
      level2[t] = chained[t] & level1[predecessor[t]] & condition_met[t];
    end
    for (int t = 0; t < TABLES; t++) begin
      level3[t] = chained[t] & level2[predecessor[t]] & condition_met[t];
    end
    enabled = level1 | level2 | level3;
  end

  // Apply a unit when its owner is enabled with a true gateway
  for (genvar u = 0; u < UNITS; u++) begin : g_apply
    assign apply[u] = |(owner[u] & enabled & gateway);
  end

endmodule
