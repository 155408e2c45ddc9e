// Reset synchronizer

module ecs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_ports,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;
  logic delay_stage1;
  logic delay_stage2;

  // Resample the pin twice
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
  end

  // Reset the registers two edges after the port readies fall, so that no port accepts a transfer that the
  // reset then clears
  always_ff @(posedge clk) begin
    delay_stage1 <= sync_stage2;
    delay_stage2 <= delay_stage1;
  end

  assign rst_ports = ~sync_stage2;
  assign rst       = ~delay_stage2;

endmodule
