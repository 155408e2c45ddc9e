// Reset synchronizer

module ecs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // Resample the pin twice
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  assign rst = ~sync_stage2;

endmodule
