// Input registers
module mau_input
  import mau_pkg::*;
(
  input  logic                     clk,
  input  logic                     stage_clk,
  input  logic                     rst_n,
  input  logic                     hdr_in_valid,
  input  logic [TABLE_ID_BITS-1:0] hdr_in_table,
  input  logic [HEADER_BITS-1:0]   hdr_in_data,
  output logic                     valid_s1,
  output logic [TABLE_ID_BITS-1:0] table_s1,
  output logic [HEADER_BITS-1:0]   header_s1
);

  // Accept vectors only out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= hdr_in_valid;
    end
  end

  // Load the vector and its entry-table ID
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      table_s1 <= '0;
    end else begin
      table_s1 <= hdr_in_table;
    end
    header_s1 <= hdr_in_data;
  end

endmodule
