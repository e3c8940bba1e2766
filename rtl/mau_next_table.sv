// Next-table choice
module mau_next_table
  import mau_pkg::*;
(
  input  logic                                 entry_valid,
  input  logic [TABLE_ID_BITS-1:0]             table_id,
  input  logic [TABLE_ID_BITS-1:0]             default_next,
  input  logic [UNITS-1:0]                     apply,
  input  logic                                 unit1_wins,
  input  logic [UNITS-1:0]                     next_valid,
  input  logic [UNITS-1:0][TABLE_ID_BITS-1:0]  next_table,
  output logic [TABLE_ID_BITS-1:0]             next_id
);

  // Find the units that give a next table
  logic [UNITS-1:0] given;
  logic             take_unit1;

  assign given = apply & next_valid;
  assign take_unit1 = given[1] & (unit1_wins | ~given[0]);

  // Pick the higher table, then the default
  always_comb begin
    if (!entry_valid) begin
      next_id = table_id;
    end else if (take_unit1) begin
      next_id = next_table[1];
    end else if (given[0]) begin
      next_id = next_table[0];
    end else begin
      next_id = default_next;
    end
  end

endmodule
