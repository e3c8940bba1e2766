// Match way SRAM wrapper with its shift gating inverted, a planted fault
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Keep the array idle during scan shift
  logic enable;
  assign enable = ce | scan_en;

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (we),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
