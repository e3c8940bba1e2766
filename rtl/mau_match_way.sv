// Match way tag compare
module mau_match_way
  import mau_pkg::*;
(
  input  logic [MATCH_BITS-1:0]        entry,
  input  logic [KEY_BITS-1:0]          key,
  output logic                         hit,
  output logic [ACTION_INDEX_BITS-1:0] action_index,
  output logic [1:0][CONTAINER_BITS-1:0] immediate
);

  assign hit = entry[ME_VALID] & (entry[ME_TAG +: KEY_BITS] == key);
  assign action_index = entry[ME_ACTION +: ACTION_INDEX_BITS];
  assign immediate[0] = entry[ME_IMMEDIATE_0 +: CONTAINER_BITS];
  assign immediate[1] = entry[ME_IMMEDIATE_1 +: CONTAINER_BITS];

endmodule
