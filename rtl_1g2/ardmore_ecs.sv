// Ardmore-ECS segment sealer

module ardmore_ecs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         m_data_valid,
  output logic [255:0] m_data_data,
  output logic [29:0]  m_data_addr,
  input  logic         m_data_credit,

  output logic         m_par0_valid,
  output logic [255:0] m_par0_data,
  output logic [29:0]  m_par0_addr,
  input  logic         m_par0_credit,

  output logic         m_par1_valid,
  output logic [255:0] m_par1_data,
  output logic [29:0]  m_par1_addr,
  input  logic         m_par1_credit,

  output logic         m_par2_valid,
  output logic [255:0] m_par2_data,
  output logic [29:0]  m_par2_addr,
  input  logic         m_par2_credit,

  output logic         m_par3_valid,
  output logic [255:0] m_par3_data,
  output logic [29:0]  m_par3_addr,
  input  logic         m_par3_credit,

  output logic         m_seal_valid,
  output logic [63:0]  m_seal_record,
  input  logic         m_seal_credit,

  output logic         m_credit_enable,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  localparam int PORTS = 4;

  logic                              core_rst;
  logic                              core_rst_ports;
  logic                              cfg_rst;
  logic                              cfg_rst_ports;

  logic                              head_valid;
  logic                              head_header;
  logic [255:0]                      head_data;
  logic                              head_take;
  logic                              slow_next;
  logic                              header_error;
  logic                              tlast_error;

  logic                              req_toggle;
  logic                              req_write;
  logic [11:2]                       req_address;
  logic [19:0]                       req_data;
  logic [3:0]                        req_strobe;
  logic                              req_seen;
  logic                              resp_error;
  logic [31:0]                       resp_data;

  logic                              table_select;
  logic [7:0][3:0]                   stream_k;
  logic [7:0][2:0]                   stream_m;
  logic [1:0][3:0][11:0][7:0]        coefficients;
  logic [7:0]                        stream_open;
  logic [7:0]                        stream_table;
  logic [16:0]                       seal_count;

  logic                              free_push;
  logic [19:0]                       free_push_base;
  logic                              free_pop;
  logic                              free_valid;
  logic [19:0]                       free_base;
  logic [5:0]                        free_count;

  logic [5:0]                        data_credits;
  logic [NUM_ENGINES-1:0][5:0]       parity_credits;
  logic                              seal_space;
  logic                              data_reserve;
  logic [NUM_ENGINES-1:0][1:0]       parity_reserve;
  logic                              seal_reserve;

  logic [NUM_ENGINES-1:0]            issue_valid;
  logic [255:0]                      issue_data;
  logic [NUM_ENGINES-1:0][7:0]       issue_coeff;
  logic                              issue_second;
  logic                              issue_bank;
  logic [7:0]                        issue_address;
  logic                              issue_first;
  logic                              issue_last;
  logic [NUM_ENGINES-1:0][29:0]      issue_parity_address;

  logic                              data_valid;
  logic [285:0]                      data_payload;
  logic                              seal_push;
  logic [63:0]                       seal_push_record;

  // Credits of ports past the engine count are ignored
  // verilator lint_off UNUSEDSIGNAL
  logic [PORTS-1:0]                  parity_credit_pin;
  // verilator lint_on UNUSEDSIGNAL
  logic [PORTS-1:0]                  parity_port_valid;
  logic [PORTS-1:0][285:0]           parity_port_payload;

  // Reset synchronizers, one per domain
  ecs_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_ports   (core_rst_ports),
    .rst         (core_rst)
  );

  ecs_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_ports   (cfg_rst_ports),
    .rst         (cfg_rst)
  );

  // Tell the write buffer when credits count: low from the first edge of a core reset to one edge after
  // the last, so that both sides sample it with the credit pulses at the same edge
  always_ff @(posedge core_clk) begin
    m_credit_enable <= ~core_rst;
  end

  // Ingest
  ecs_ingest u_ingest (
    .clk           (core_clk),
    .rst           (core_rst),
    .rst_ports     (core_rst_ports),
    .cfg_rst       (cfg_rst),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .head_valid    (head_valid),
    .head_header   (head_header),
    .head_data     (head_data),
    .head_take     (head_take),
    .slow_next     (slow_next),
    .header_error  (header_error),
    .tlast_error   (tlast_error)
  );

  // Sequencer
  ecs_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_sequencer (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .head_valid           (head_valid),
    .head_header          (head_header),
    .head_data            (head_data),
    .head_take            (head_take),
    .slow_next            (slow_next),
    .table_select         (table_select),
    .stream_k             (stream_k),
    .stream_m             (stream_m),
    .coefficients         (coefficients),
    .free_valid           (free_valid),
    .free_base            (free_base),
    .free_pop             (free_pop),
    .data_credits         (data_credits),
    .parity_credits       (parity_credits),
    .seal_space           (seal_space),
    .data_reserve         (data_reserve),
    .parity_reserve       (parity_reserve),
    .seal_reserve         (seal_reserve),
    .issue_valid          (issue_valid),
    .issue_data           (issue_data),
    .issue_coeff          (issue_coeff),
    .issue_second         (issue_second),
    .issue_bank           (issue_bank),
    .issue_address        (issue_address),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_parity_address (issue_parity_address),
    .data_valid           (data_valid),
    .data_payload         (data_payload),
    .seal_push            (seal_push),
    .seal_record          (seal_push_record),
    .stream_open          (stream_open),
    .stream_table         (stream_table),
    .seal_count           (seal_count)
  );

  // Free list
  ecs_free_list u_free_list (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .push       (free_push),
    .push_base  (free_push_base),
    .pop        (free_pop),
    .head_valid (free_valid),
    .head_base  (free_base),
    .count      (free_count)
  );

  // Configuration, AXI4-Lite side and register side
  ecs_axil u_axil (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .rst_ports      (cfg_rst_ports),
    .core_rst       (core_rst),
    .core_rst_ports (core_rst_ports),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_address    (req_address),
    .req_data       (req_data),
    .req_strobe     (req_strobe),
    .req_seen       (req_seen),
    .resp_error     (resp_error),
    .resp_data      (resp_data)
  );

  ecs_config #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_config (
    .clk          (core_clk),
    .rst          (core_rst),
    .cfg_rst      (cfg_rst),
    .scan_en      (scan_en),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_data     (req_data),
    .req_strobe   (req_strobe),
    .req_seen     (req_seen),
    .resp_error   (resp_error),
    .resp_data    (resp_data),
    .table_select (table_select),
    .stream_k     (stream_k),
    .stream_m     (stream_m),
    .coefficients (coefficients),
    .free_push    (free_push),
    .free_base    (free_push_base),
    .free_count   (free_count),
    .stream_open  (stream_open),
    .stream_table (stream_table),
    .seal_count   (seal_count),
    .header_error (header_error),
    .tlast_error  (tlast_error)
  );

  // Parity engines and their ports
  assign parity_credit_pin = {m_par3_credit, m_par2_credit, m_par1_credit, m_par0_credit};

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    localparam int SLOTS = (PORTS - e + NUM_ENGINES - 1) / NUM_ENGINES;
    localparam int SLOT_WIDTH = $clog2(SLOTS + 1);

    logic         parity_valid;
    logic [255:0] parity_data;
    logic [29:0]  parity_address;

    ecs_engine #(
      .SLOTS (SLOTS)
    ) u_engine (
      .clk                  (core_clk),
      .rst                  (core_rst),
      .scan_en              (scan_en),
      .issue_valid          (issue_valid[e]),
      .issue_data           (issue_data),
      .issue_coeff          (issue_coeff[e]),
      .issue_slot           (SLOT_WIDTH'(issue_second)),
      .issue_bank           (issue_bank),
      .issue_address        (issue_address),
      .issue_first          (issue_first),
      .issue_last           (issue_last),
      .issue_parity_address (issue_parity_address[e]),
      .parity_valid         (parity_valid),
      .parity_data          (parity_data),
      .parity_address       (parity_address)
    );

    ecs_out_port #(
      .WIDTH (286)
    ) u_port_par (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .credit_pin    (parity_credit_pin[e]),
      .credit_enable (m_credit_enable),
      .reserve_count (parity_reserve[e]),
      .credit_count  (parity_credits[e]),
      .in_valid      (parity_valid),
      .in_payload    ({parity_address, parity_data}),
      .out_valid     (parity_port_valid[e]),
      .out_payload   (parity_port_payload[e])
    );
  end

  // Ports past the engine count stay idle
  for (genvar e = NUM_ENGINES; e < PORTS; e++) begin : g_idle_port
    assign parity_port_valid[e]   = 1'b0;
    assign parity_port_payload[e] = '0;
  end

  assign m_par0_valid = parity_port_valid[0];
  assign m_par1_valid = parity_port_valid[1];
  assign m_par2_valid = parity_port_valid[2];
  assign m_par3_valid = parity_port_valid[3];

  assign {m_par0_addr, m_par0_data} = parity_port_payload[0];
  assign {m_par1_addr, m_par1_data} = parity_port_payload[1];
  assign {m_par2_addr, m_par2_data} = parity_port_payload[2];
  assign {m_par3_addr, m_par3_data} = parity_port_payload[3];

  // Data port
  ecs_out_port #(
    .WIDTH (286)
  ) u_port_data (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .credit_pin    (m_data_credit),
    .credit_enable (m_credit_enable),
    .reserve_count ({1'b0, data_reserve}),
    .credit_count  (data_credits),
    .in_valid      (data_valid),
    .in_payload    (data_payload),
    .out_valid     (m_data_valid),
    .out_payload   ({m_data_addr, m_data_data})
  );

  // Seal queue and its port
  ecs_seal_queue u_seal_queue (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .reserve         (seal_reserve),
    .has_space       (seal_space),
    .push_valid      (seal_push),
    .push_record     (seal_push_record),
    .seal_credit_pin (m_seal_credit),
    .credit_enable   (m_credit_enable),
    .seal_valid      (m_seal_valid),
    .seal_record     (m_seal_record)
  );

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
