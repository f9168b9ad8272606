// Reset synchronizer
module rob_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic pin_release_n;

  // sample both edges of the reset; no flop here has an asynchronous reset
  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  // let the pin assert reset directly in test mode
  // The pin enters only through this OR, so holding test_mode at 0 blocks every path from it but the first stage.
  assign pin_release_n = rst_async_n | ~test_mode;
  assign rst_sync_n = stage2_n & pin_release_n;

endmodule
