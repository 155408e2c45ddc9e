// Parity engine

module ecs_engine #(
  parameter int SLOTS = 1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         issue_valid,
  input  logic [255:0]                 issue_data,
  input  logic [7:0]                   issue_coeff,
  input  logic [$clog2(SLOTS+1)-1:0]   issue_slot,
  input  logic                         issue_bank,
  input  logic [7:0]                   issue_address,
  input  logic                         issue_first,
  input  logic                         issue_last,
  input  logic [29:0]                  issue_parity_address,
  output logic                         parity_valid,
  output logic [255:0]                 parity_data,
  output logic [29:0]                  parity_address
);

  localparam int BANKS = 2 * SLOTS;

  function automatic logic [7:0] times_x(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] lane_product(input logic [7:0] data_byte, input logic [63:0] coeff_powers);
    logic [7:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      sum = sum ^ (coeff_powers[8*bit_index +: 8] & {8{data_byte[bit_index]}});
    end
    return sum;
  endfunction

  logic             e2_valid;
  logic             e2_clk;
  logic [255:0]     e2_data;
  logic [63:0]      e2_coeff_powers;
  logic [BANKS-1:0] e2_bank_select;
  logic [7:0]       e2_address;
  logic             e2_first;
  logic             e2_last;
  logic [29:0]      e2_parity_address;
  logic [BANKS-1:0] issue_bank_select;
  logic [63:0]      coeff_powers;

  logic [255:0]     product;

  logic             e3_valid;
  logic             e3_clk;
  logic [255:0]     e3_product;
  logic [BANKS-1:0] e3_read_select;
  logic [BANKS-1:0] e3_write_select;
  logic [7:0]       e3_address;
  logic             e3_last;
  logic [29:0]      e3_parity_address;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_enable;
  logic [7:0]       bank_address [BANKS];
  logic [255:0]     bank_read_data [BANKS];
  logic [255:0]     accumulator_read;
  logic [255:0]     accumulated;

  logic             parity_capture;
  logic             parity_clk;

  // Decode slot and bank to one bank
  for (genvar index = 0; index < BANKS; index++) begin : g_issue_select
    assign issue_bank_select[index] = (32'(issue_slot) == index / 2) && (32'(issue_bank) == index % 2);
  end

  // Expand the coefficient to c*x^0 .. c*x^7
  assign coeff_powers[7:0] = issue_coeff;

  for (genvar power = 1; power < 8; power++) begin : g_coeff_power
    assign coeff_powers[8*power +: 8] = times_x(coeff_powers[8*(power-1) +: 8]);
  end

  // E2 input register
  always_ff @(posedge clk) begin
    if (rst) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= issue_valid;
    end
  end

  ecs_clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_data           <= issue_data;
    e2_coeff_powers   <= coeff_powers;
    e2_bank_select    <= issue_bank_select;
    e2_address        <= issue_address;
    e2_first          <= issue_first;
    e2_last           <= issue_last;
    e2_parity_address <= issue_parity_address;
  end

  // Multiply every byte lane
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    assign product[8*lane +: 8] = lane_product(e2_data[8*lane +: 8], e2_coeff_powers);
  end

  // E3 product register
  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  ecs_clock_gate u_e3_gate (
    .clk       (clk),
    .enable    (e2_valid),
    .scan_en   (scan_en),
    .gated_clk (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_product        <= product;
    e3_read_select    <= e2_bank_select & ~{BANKS{e2_first}};
    e3_write_select   <= e2_bank_select & ~{BANKS{e2_last}};
    e3_address        <= e2_address;
    e3_last           <= e2_last;
    e3_parity_address <= e2_parity_address;
  end

  // Read at E3 from the E2 register, write back at E4 from the E3 register.
  // Two operations on one bank in consecutive cycles would collide on its single port, and the sequencer never issues them.
  for (genvar index = 0; index < BANKS; index++) begin : g_bank_control
    assign bank_read[index] = e2_valid & ~e2_first & e2_bank_select[index];
    assign bank_write[index] = e3_valid & e3_write_select[index];
    assign bank_enable[index] = bank_read[index] | bank_write[index];
    assign bank_address[index] = bank_write[index] ? e3_address : e2_address;
  end

  // Add the product to the partial sum, or pass it on the first shard
  always_comb begin
    accumulator_read = '0;
    for (int index = 0; index < BANKS; index++) begin
      accumulator_read = accumulator_read | (bank_read_data[index] & {256{e3_read_select[index]}});
    end
  end

  assign accumulated = accumulator_read ^ e3_product;

  // Banks of slot 0
  ecs_sram_acc u_bank0_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (accumulated),
    .read_data  (bank_read_data[0])
  );

  ecs_sram_acc u_bank0_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (accumulated),
    .read_data  (bank_read_data[1])
  );

  // Banks of the further slots
  for (genvar slot = 1; slot < SLOTS; slot++) begin : g_slot
    ecs_sram_acc u_bank_a (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[2*slot]),
      .write      (bank_write[2*slot]),
      .address    (bank_address[2*slot]),
      .write_data (accumulated),
      .read_data  (bank_read_data[2*slot])
    );

    ecs_sram_acc u_bank_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[2*slot+1]),
      .write      (bank_write[2*slot+1]),
      .address    (bank_address[2*slot+1]),
      .write_data (accumulated),
      .read_data  (bank_read_data[2*slot+1])
    );
  end

  // E4 parity register
  assign parity_capture = e3_valid & e3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_valid <= 1'b0;
    end else begin
      parity_valid <= parity_capture;
    end
  end

  ecs_clock_gate u_parity_gate (
    .clk       (clk),
    .enable    (parity_capture),
    .scan_en   (scan_en),
    .gated_clk (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity_data    <= accumulated;
    parity_address <= e3_parity_address;
  end

endmodule
