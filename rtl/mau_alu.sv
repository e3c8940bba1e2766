// Action ALU
module mau_alu
  import mau_pkg::*;
(
  input  logic [2:0]                opcode,
  input  logic [CONTAINER_BITS-1:0] container,
  input  logic [CONTAINER_BITS-1:0] operand,
  output logic [CONTAINER_BITS-1:0] result
);

  // Apply the opcode
  always_comb begin
    case (opcode)
      OP_SET:  result = operand;
      OP_ADD:  result = container + operand;
      OP_SUB:  result = container - operand;
      OP_AND:  result = container & operand;
      OP_OR:   result = container | operand;
      OP_XOR:  result = container ^ operand;
      OP_MAX:  result = (container < operand) ? operand : container;
      default: result = container;
    endcase
  end

endmodule
