// Reset synchronizer
module mau_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  // Synchronize assertion as well as release
  // The flops behind it take the reset on their D side, so an asynchronous
  // assertion could reach some of them a cycle before others.
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign rst_sync_n = test_mode ? rst_n : second;

endmodule
