// Seal record queue

module ecs_seal_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        reserve,
  output logic        has_space,
  input  logic        push_valid,
  input  logic [63:0] push_record,
  input  logic        seal_credit_pin,
  input  logic        credit_enable,
  output logic        seal_valid,
  output logic [63:0] seal_record
);

  logic [8:0]  occupancy;
  logic [8:0]  occupancy_next;
  logic [8:0]  stored;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_issue;
  logic        read_pending;
  logic [63:0] ram_read_data;

  logic [1:0]  buffered;
  logic [2:0]  buffer_demand;
  logic        buffer_write_index;
  logic        buffer_read_index;
  logic        entry0_clk;
  logic        entry1_clk;
  logic [63:0] buffer_entry0;
  logic [63:0] buffer_entry1;

  logic [5:0]  credit_count;
  logic        send;

  // Count every record from reservation until the port takes it
  assign occupancy_next = occupancy + 9'(reserve) - 9'(send);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      has_space <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      has_space <= ~occupancy_next[8];
    end
  end

  // Read ahead only while the buffer has room for the data in flight
  assign send = (buffered != 2'd0) & (credit_count != 6'd0);
  assign buffer_demand = 3'(buffered) + 3'(read_pending);
  assign read_issue = (stored != 9'd0) & ~push_valid & (buffer_demand < 3'd2 + 3'(send));

  // Ring pointers, pushes first on the single port
  always_ff @(posedge clk) begin
    if (rst) begin
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
    end else begin
      stored        <= stored + 9'(push_valid) - 9'(read_issue);
      write_pointer <= write_pointer + 8'(push_valid);
      read_pointer  <= read_pointer + 8'(read_issue);
      read_pending  <= read_issue;
    end
  end

  ecs_sram_seal u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (push_valid | read_issue),
    .write      (push_valid),
    .address    (push_valid ? write_pointer : read_pointer),
    .write_data (push_record),
    .read_data  (ram_read_data)
  );

  // Two-entry buffer between the memory and the port
  always_ff @(posedge clk) begin
    if (rst) begin
      buffered           <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index  <= 1'b0;
    end else begin
      buffered           <= buffered + 2'(read_pending) - 2'(send);
      buffer_write_index <= buffer_write_index ^ read_pending;
      buffer_read_index  <= buffer_read_index ^ send;
    end
  end

  ecs_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (read_pending & ~buffer_write_index),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  always_ff @(posedge entry0_clk) begin
    buffer_entry0 <= ram_read_data;
  end

  ecs_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (read_pending & buffer_write_index),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry1_clk) begin
    buffer_entry1 <= ram_read_data;
  end

  // m_seal_ port
  ecs_out_port #(
    .WIDTH (64)
  ) u_port (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .credit_pin    (seal_credit_pin),
    .credit_enable (credit_enable),
    .reserve_count ({1'b0, send}),
    .credit_count  (credit_count),
    .in_valid      (send),
    .in_payload    (buffer_read_index ? buffer_entry1 : buffer_entry0),
    .out_valid     (seal_valid),
    .out_payload   (seal_record)
  );

endmodule
