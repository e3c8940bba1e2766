// Table gateway
module mau_gateway
  import mau_pkg::*;
(
  input  logic                      operand_clk,
  input  logic                      result_clk,
  input  logic [HEADER_BITS-1:0]    header_s2,
  input  logic [CONTAINER_BITS-1:0] operand_a_s2,
  input  logic [CONTAINER_BITS-1:0] operand_b_s2,
  input  logic [SOURCE_BITS-1:0]    select_s2,
  input  logic [1:0]                mode_s2,
  output logic                      gateway_s4
);

  // Select the compared container
  logic [CONTAINER_BITS-1:0] selected;

  mau_container_select u_select (
    .header   (header_s2),
    .select   (select_s2),
    .container(selected)
  );

  // Register the operands
  logic [CONTAINER_BITS-1:0] container_s3;
  logic [CONTAINER_BITS-1:0] operand_a_s3;
  logic [CONTAINER_BITS-1:0] operand_b_s3;
  logic                      range_s3;
  logic                      masked_s3;

  always_ff @(posedge operand_clk) begin
    container_s3 <= selected;
    operand_a_s3 <= operand_a_s2;
    operand_b_s3 <= operand_b_s2;
    range_s3 <= (mode_s2 == GATEWAY_RANGE);
    masked_s3 <= (mode_s2 == GATEWAY_MASKED);
  end

  // Compare and register the result
  logic in_range;
  logic value_match;
  logic pass;

  assign in_range = (operand_a_s3 <= container_s3) && (container_s3 <= operand_b_s3);
  assign value_match = ((container_s3 ^ operand_a_s3) & operand_b_s3) == '0;
  assign pass = (~range_s3 & ~masked_s3) | (range_s3 & in_range) | (masked_s3 & value_match);

  always_ff @(posedge result_clk) begin
    gateway_s4 <= pass;
  end

endmodule
