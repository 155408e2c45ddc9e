// East port register and credit counter

module ecs_out_port #(
  parameter int WIDTH = 286
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             credit_pin,
  input  logic             credit_enable,
  input  logic [1:0]       reserve_count,
  output logic [5:0]       credit_count,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_payload
);

  logic       credit_sample;
  logic       credit_sample_enabled;
  logic       credit_accepted;
  logic [5:0] credits_after_spend;
  logic       payload_clk;

  // Sample the credit pin with no logic in front of the flop
  always_ff @(posedge clk) begin
    credit_sample <= credit_pin;
  end

  // Sample the credit enable output beside the pin, so a credit counts exactly when the write buffer saw
  // m_credit_enable high at the same edge. The pin must reach its flop with no gate.
  always_ff @(posedge clk) begin
    credit_sample_enabled <= credit_enable;
  end

  // Count credits, dropping those past 63
  assign credits_after_spend = credit_count - 6'(reserve_count);
  assign credit_accepted = credit_sample & credit_sample_enabled & ~(&credits_after_spend);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= '0;
    end else begin
      credit_count <= credits_after_spend + 6'(credit_accepted);
    end
  end

  // Port valid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Port payload, loaded only with a beat
  ecs_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= in_payload;
  end

endmodule
