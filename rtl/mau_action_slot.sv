// Action slot
module mau_action_slot
  import mau_pkg::*;
(
  input  logic                                     clk,
  input  logic [HEADER_BITS-1:0]                   header,
  input  logic [2*UNITS-1:0][CONTAINER_BITS-1:0]   immediate,
  input  logic [UNITS-1:0]                         apply,
  input  logic                                     unit1_wins,
  input  logic [UNITS-1:0][AE_SLOT_BITS-1:0]       instruction,
  input  logic [CONTAINER_BITS-1:0]                container,
  output logic [CONTAINER_BITS-1:0]                result
);

  // Split each unit's instruction
  logic [UNITS-1:0][2:0]             opcode;
  logic [UNITS-1:0][SOURCE_BITS-1:0] source;
  logic [UNITS-1:0]                  active;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    assign source[u] = instruction[u][SOURCE_BITS-1:0];
    assign opcode[u] = instruction[u][AE_SLOT_BITS-1:SOURCE_BITS];
    assign active[u] = apply[u] & (opcode[u] != OP_NOP);
  end

  // Pick the winning unit
  logic take_unit1;

  assign take_unit1 = active[1] & (unit1_wins | ~active[0]);

  // Decode both units' sources
  logic [UNITS-1:0][SOURCES-1:0] decoded;

  for (genvar u = 0; u < UNITS; u++) begin : g_decode
    for (genvar k = 0; k < SOURCES; k++) begin : g_source
      assign decoded[u][k] = (source[u] == SOURCE_BITS'(k));
    end
  end

  // Keep the winner's decode
  logic [SOURCES-1:0] select;

  assign select = take_unit1 ? decoded[1] : decoded[0];

  // Gather the crossbar inputs
  logic [SOURCES-1:0][CONTAINER_BITS-1:0] candidate;

  for (genvar k = 0; k < SOURCES; k++) begin : g_candidate
    if (k < SOURCE_IMMEDIATE) begin : g_container
      assign candidate[k] = header[k*CONTAINER_BITS +: CONTAINER_BITS];
    end else begin : g_immediate
      assign candidate[k] = immediate[k-SOURCE_IMMEDIATE];
    end
  end

  // Select the operand with a one-hot AND-OR. Sources 28 to 31 match no select line and give 0.
  logic [CONTAINER_BITS-1:0] operand_next;

  always_comb begin
    operand_next = '0;
    for (int k = 0; k < SOURCES; k++) begin
      operand_next = operand_next | ({CONTAINER_BITS{select[k]}} & candidate[k]);
    end
  end

  // Take the winner's opcode
  logic [2:0] opcode_next;

  assign opcode_next = take_unit1 ? opcode[1] : (active[0] ? opcode[0] : OP_NOP);

  // Register opcode and operand in S7
  logic [2:0]                opcode_s7;
  logic [CONTAINER_BITS-1:0] operand_s7;

  always_ff @(posedge clk) begin
    opcode_s7 <= opcode_next;
    operand_s7 <= operand_next;
  end

  // Compute the result for S8
  mau_alu u_alu (
    .opcode   (opcode_s7),
    .container(container),
    .operand  (operand_s7),
    .result   (result)
  );

endmodule
