// Exact-match unit
module mau_match_unit
  import mau_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                                   key_clk,
  input  logic                                   result_clk,
  input  logic                                   valid_s3,
  input  logic                                   unit_used_s3,
  input  logic [KEY_BITS-1:0]                    key_s3,
  input  logic [ACTION_INDEX_BITS-1:0]           miss_action_s3,
  input  logic                                   write_match,
  input  logic                                   write_clear,
  input  logic [COMMAND_ADDRESS_BITS-1:0]        write_address,
  output logic [WAYS-1:0]                        way_enable,
  output logic [WAYS-1:0]                        way_write,
  output logic [WAYS-1:0][7:0]                   way_row,
  input  logic [WAYS-1:0][MATCH_BITS-1:0]        way_entry_s4,
  output logic                                   hit_s5,
  output logic [ACTION_INDEX_BITS-1:0]           action_index_s5,
  output logic [1:0][CONTAINER_BITS-1:0]         immediate_s5
);

  // Hash the key for each way
  logic [WAYS-1:0][7:0] hash_row;

  mau_hash u_hash (
    .key(key_s3),
    .row(hash_row)
  );

  // Share each way between lookup and write
  logic lookup;
  logic write_unit;

  assign lookup = valid_s3 & unit_used_s3;
  assign write_unit = write_match & (write_address[10] == 1'(UNIT));

  for (genvar w = 0; w < WAYS; w++) begin : g_port
    assign way_write[w] = write_clear | (write_unit & (write_address[9:8] == 2'(w)));
    assign way_enable[w] = lookup | way_write[w];
    assign way_row[w] = way_write[w] ? write_address[7:0] : hash_row[w];
  end

  // Carry the key and miss action to S4
  logic [KEY_BITS-1:0]          key_s4;
  logic [ACTION_INDEX_BITS-1:0] miss_action_s4;

  always_ff @(posedge key_clk) begin
    key_s4 <= key_s3;
    miss_action_s4 <= miss_action_s3;
  end

  // Compare the tag of each way
  logic [WAYS-1:0]                         way_hit;
  logic [WAYS-1:0][ACTION_INDEX_BITS-1:0]  way_action;
  logic [WAYS-1:0][1:0][CONTAINER_BITS-1:0] way_immediate;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mau_match_way u_way (
      .entry       (way_entry_s4[w]),
      .key         (key_s4),
      .hit         (way_hit[w]),
      .action_index(way_action[w]),
      .immediate   (way_immediate[w])
    );
  end

  // Select the lowest hitting way
  logic [WAYS-1:0]                  first_hit;
  logic                             hit;
  logic [ACTION_INDEX_BITS-1:0]     hit_action;
  logic [1:0][CONTAINER_BITS-1:0]   hit_immediate;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      first_hit[w] = way_hit[w] & ~|(way_hit & WAYS'((1 << w) - 1));
    end
    hit = |way_hit;
    hit_action = '0;
    hit_immediate = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_action = hit_action | ({ACTION_INDEX_BITS{first_hit[w]}} & way_action[w]);
      hit_immediate = hit_immediate | ({2*CONTAINER_BITS{first_hit[w]}} & way_immediate[w]);
    end
  end

  // Register the unit result
  always_ff @(posedge result_clk) begin
    hit_s5 <= hit;
    action_index_s5 <= hit ? hit_action : miss_action_s4;
    immediate_s5 <= hit_immediate;
  end

endmodule
