// Program and action SRAM wrapper
module sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Keep the array idle during scan shift
  logic enable;
  assign enable = ce & ~scan_en;

  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (we),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
