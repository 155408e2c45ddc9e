// Configuration registers

module ecs_config #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       cfg_rst,
  input  logic                       scan_en,

  input  logic                       req_toggle,
  input  logic                       req_write,
  input  logic [11:2]                req_address,
  input  logic [19:0]                req_data,
  input  logic [3:0]                 req_strobe,
  output logic                       req_seen,
  output logic                       resp_error,
  output logic [31:0]                resp_data,

  output logic                       table_select,
  output logic [7:0][3:0]            stream_k,
  output logic [7:0][2:0]            stream_m,
  output logic [1:0][3:0][11:0][7:0] coefficients,

  output logic                       free_push,
  output logic [19:0]                free_base,
  input  logic [5:0]                 free_count,

  input  logic [7:0]                 stream_open,
  input  logic [7:0]                 stream_table,
  input  logic [16:0]                seal_count,
  input  logic                       header_error,
  input  logic                       tlast_error
);

  localparam logic [31:0] BLOCK_ID = 32'h4543_5331;

  // Cauchy matrix 1 / ((12 + j) xor i), indexed [j][i]
  localparam logic [7:0] CAUCHY [4][12] = '{
    '{8'h3d, 8'haa, 8'h5d, 8'h96, 8'had, 8'h9d, 8'hdd, 8'h98, 8'h47, 8'ha7, 8'h7a, 8'hba},
    '{8'haa, 8'h3d, 8'h96, 8'h5d, 8'h9d, 8'had, 8'h98, 8'hdd, 8'ha7, 8'h47, 8'hba, 8'h7a},
    '{8'h5d, 8'h96, 8'h3d, 8'haa, 8'hdd, 8'h98, 8'had, 8'h9d, 8'h7a, 8'hba, 8'h47, 8'ha7},
    '{8'h96, 8'h5d, 8'haa, 8'h3d, 8'h98, 8'hdd, 8'h9d, 8'had, 8'hba, 8'h7a, 8'ha7, 8'h47}
  };

  logic        perform;
  logic        hit_id;
  logic        hit_config;
  logic        hit_status;
  logic        hit_select;
  logic        hit_push;
  logic        hit_count;
  logic        hit_header;
  logic        hit_tlast;
  logic        hit_seal;
  logic        hit_geometry;
  logic        hit_coeff;
  logic [2:0]  geometry_stream;
  logic        coeff_table;
  logic [1:0]  coeff_slot;
  logic [3:0]  coeff_shard;
  logic [3:0]  new_k;
  logic [2:0]  new_m;
  logic        geometry_ok;
  logic        free_full;
  logic [1:0]  table_busy;
  logic        coeff_ok;
  logic        write_ok;
  logic        readable;
  logic        do_write;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [15:0] header_errors;
  logic [15:0] tlast_errors;

  // Take a request when its toggle differs from the copy, outside both resets
  assign perform = (req_toggle != req_seen) & ~rst & ~cfg_rst;

  always_ff @(posedge clk) begin
    req_seen <= req_toggle;
  end

  // Decode the word address
  assign hit_id          = req_address == 10'h000;
  assign hit_config      = req_address == 10'h001;
  assign hit_status      = req_address == 10'h002;
  assign hit_select      = req_address == 10'h003;
  assign hit_push        = req_address == 10'h004;
  assign hit_count       = req_address == 10'h005;
  assign hit_header      = req_address == 10'h006;
  assign hit_tlast       = req_address == 10'h007;
  assign hit_seal        = req_address == 10'h008;
  assign hit_geometry    = req_address[11:5] == 7'h02;
  assign hit_coeff       = (req_address[11:9] == 3'b001) & (req_address[5:2] < 4'd12);
  assign geometry_stream = req_address[4:2];
  assign coeff_table     = req_address[8];
  assign coeff_slot      = req_address[7:6];
  assign coeff_shard     = req_address[5:2];

  // Check a write against its refusal rules
  assign new_k       = req_data[3:0];
  assign new_m       = req_data[10:8];
  assign geometry_ok = (new_k != 4'd0) & (new_k <= 4'd12) & (new_m <= 3'd4);
  assign free_full   = free_count == 6'd32;
  assign table_busy  = {|(stream_open & stream_table), |(stream_open & ~stream_table)};
  assign coeff_ok    = (coeff_table != table_select) & ~table_busy[coeff_table];

  assign write_ok = (&req_strobe)
                  & (hit_select
                     | hit_header
                     | hit_tlast
                     | (hit_push & ~free_full)
                     | (hit_geometry & geometry_ok)
                     | (hit_coeff & coeff_ok));

  assign do_write = perform & req_write & write_ok;

  assign readable = hit_id | hit_config | hit_status | hit_select | hit_push | hit_count
                  | hit_header | hit_tlast | hit_seal | hit_geometry | hit_coeff;

  // Read mux
  assign status = {16'd0, stream_open, 2'b00, table_busy, free_count < 6'd8, free_full, free_count == 6'd0,
                   table_select};

  always_comb begin
    if (hit_id) begin
      read_value = BLOCK_ID;
    end else if (hit_config) begin
      read_value = 32'(NUM_ENGINES);
    end else if (hit_status) begin
      read_value = status;
    end else if (hit_select) begin
      read_value = 32'(table_select);
    end else if (hit_count) begin
      read_value = 32'(free_count);
    end else if (hit_header) begin
      read_value = 32'(header_errors);
    end else if (hit_tlast) begin
      read_value = 32'(tlast_errors);
    end else if (hit_seal) begin
      read_value = 32'(seal_count);
    end else if (hit_geometry) begin
      read_value = {21'd0, stream_m[geometry_stream], 4'd0, stream_k[geometry_stream]};
    end else if (hit_coeff) begin
      read_value = 32'(coefficients[coeff_table][coeff_slot][coeff_shard]);
    end else begin
      read_value = '0;
    end
  end

  // Answer the request
  always_ff @(posedge clk) begin
    if (perform) begin
      resp_error <= req_write ? ~write_ok : ~readable;
      resp_data  <= read_value;
    end
  end

  // Table select, geometry and error counters
  always_ff @(posedge clk) begin
    if (rst) begin
      table_select  <= 1'b0;
      header_errors <= '0;
      tlast_errors  <= '0;
      for (int s = 0; s < 8; s++) begin
        stream_k[s] <= 4'd8;
        stream_m[s] <= 3'd4;
      end
    end else begin
      if (do_write & hit_select) begin
        table_select <= req_data[0];
      end
      if (do_write & hit_geometry) begin
        stream_k[geometry_stream] <= new_k;
        stream_m[geometry_stream] <= new_m;
      end
      // Clear a counter on a write, keeping an error of the same cycle as the first count
      if (do_write & hit_header) begin
        header_errors <= 16'(header_error);
      end else if (header_error & ~(&header_errors)) begin
        header_errors <= header_errors + 16'd1;
      end
      if (do_write & hit_tlast) begin
        tlast_errors <= 16'(tlast_error);
      end else if (tlast_error & ~(&tlast_errors)) begin
        tlast_errors <= tlast_errors + 16'd1;
      end
    end
  end

  // Refill the free list
  assign free_push = do_write & hit_push;
  assign free_base = req_data[19:0];

  // Coefficient tables, each byte clocked only when written or reset
  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar j = 0; j < 4; j++) begin : g_slot
      for (genvar i = 0; i < 12; i++) begin : g_shard
        logic       byte_clk;
        logic [7:0] value;

        ecs_clock_gate u_gate (
          .clk       (clk),
          .enable    (rst | (do_write & hit_coeff & (coeff_table == 1'(t)) & (coeff_slot == 2'(j)) & (coeff_shard == 4'(i)))),
          .scan_en   (scan_en),
          .gated_clk (byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          if (rst) begin
            value <= CAUCHY[j][i];
          end else begin
            value <= req_data[7:0];
          end
        end

        assign coefficients[t][j][i] = value;
      end
    end
  end

endmodule
