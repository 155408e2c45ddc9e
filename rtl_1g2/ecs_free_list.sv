// Free segment list

module ecs_free_list (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [19:0] push_base,
  input  logic        pop,

  output logic        head_valid,
  output logic [19:0] head_base,
  output logic [5:0]  count
);

  // The head register holds the 32nd base
  localparam int DEPTH = 31;

  logic [19:0] entry [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [4:0]  stored;
  logic        refill;

  function automatic logic [4:0] next_pointer(input logic [4:0] pointer);
    return (pointer == 5'(DEPTH - 1)) ? 5'd0 : pointer + 5'd1;
  endfunction

  // Pop the head ahead of need
  assign refill = (~head_valid | pop) & (stored != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      stored <= stored + 5'(push) - 5'(refill);
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (refill) begin
        read_pointer <= next_pointer(read_pointer);
        head_valid   <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_base <= entry[read_pointer];
    end
  end

  // Store pushed bases, each entry clocked only when written
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [19:0] value;

    ecs_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 5'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_base;
    end

    assign entry[index] = value;
  end

  assign count = 6'(stored) + 6'(head_valid);

endmodule
