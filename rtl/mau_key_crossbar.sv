// Key crossbar
module mau_key_crossbar
  import mau_pkg::*;
(
  input  logic                                  stage_clk,
  input  logic [HEADER_BITS-1:0]                header_s2,
  input  logic [KEY_PARTS-1:0][SOURCE_BITS-1:0] key_select_s2,
  output logic [KEY_BITS-1:0]                   key_s3
);

  // Pick one container per key part
  logic [KEY_PARTS-1:0][CONTAINER_BITS-1:0] key_parts;

  for (genvar k = 0; k < KEY_PARTS; k++) begin : g_part
    mau_container_select u_select (
      .header   (header_s2),
      .select   (key_select_s2[k]),
      .container(key_parts[k])
    );
  end

  always_ff @(posedge stage_clk) begin
    key_s3 <= key_parts;
  end

endmodule
