// Core reset synchronizer, both edges of rst_n taken on clk
module rfi_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // These flops have no reset of their own, so the core reset asserts on a clk edge too
  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_async_n;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  // Test mode holds the core out of reset
  assign rst_sync_n = sync_stage3 | test_mode;

endmodule
