// SRAM chip enable monitor

module mau_sram_monitor (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  import mau_bench_pkg::*;

  int index;

  initial begin
    index = sram_register($sformatf("%m"));
  end

  always @(posedge clk) begin
    sram_sample(index, ce_in, we_in);
  end

endmodule

// Bind into the macro models, which netlists keep as well
bind fakeram7_64x256 mau_sram_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 mau_sram_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in), .we_in(we_in));
