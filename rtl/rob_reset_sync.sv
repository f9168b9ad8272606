// Reset synchronizer
module rob_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // sample both edges of the reset; no flop here has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  // take the pin directly in test mode so that capture can reset the design
  assign rst_sync_n = test_mode ? rst_async_n : stage2_n;

endmodule
