// Two-flop synchronizer for an active-low reset.
module mmu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  // No asynchronous clear: the kit's scan flops have none, so the reset is
  // both asserted and released through the two stages.
  logic sync_stage1_n;
  logic sync_stage2_n;

  always_ff @(posedge clk) begin
    sync_stage1_n <= reset_n_async;
    sync_stage2_n <= sync_stage1_n;
  end

  assign reset_n = sync_stage2_n;

endmodule
