// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = 64;
  localparam int REPORT_LIMIT = 20;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Functional ports, held quiet
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         s_axis_tvalid;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         m_data_credit;
  logic [3:0]   par_credit;
  logic         m_seal_credit;
  logic         s_axil_awvalid;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bready;
  logic         s_axil_arvalid;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rready;

  ardmore_ecs dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_data_valid   (),
    .m_data_data    (),
    .m_data_addr    (),
    .m_data_credit  (m_data_credit),
    .m_par0_valid   (),
    .m_par0_data    (),
    .m_par0_addr    (),
    .m_par0_credit  (par_credit[0]),
    .m_par1_valid   (),
    .m_par1_data    (),
    .m_par1_addr    (),
    .m_par1_credit  (par_credit[1]),
    .m_par2_valid   (),
    .m_par2_data    (),
    .m_par2_addr    (),
    .m_par2_credit  (par_credit[2]),
    .m_par3_valid   (),
    .m_par3_data    (),
    .m_par3_addr    (),
    .m_par3_credit  (par_credit[3]),
    .m_seal_valid   (),
    .m_seal_record  (),
    .m_seal_credit  (m_seal_credit),
    .m_credit_enable (),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift rate, in phase
  localparam real SHIFT_PERIOD_NS = 5.0;

  always begin
    #(SHIFT_PERIOD_NS / 2);
    core_clk = 1'b1;
    cfg_clk = 1'b1;
    #(SHIFT_PERIOD_NS / 2);
    core_clk = 1'b0;
    cfg_clk = 1'b0;
  end

  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Shift pattern: 0011 repeated, with a single one at a place that differs by chain
  function automatic logic pattern_bit(input int chain, input int shift);
    if (shift >= 32 && shift < PATTERN_LENGTH) begin
      return shift == 40 + chain;
    end
    return shift[1];
  endfunction

  logic [CHAIN_LONGEST-1:0] expected_state [CHAIN_COUNT];
  logic [CHAIN_LONGEST-1:0] known [CHAIN_COUNT];
  logic                     sent [CHAIN_COUNT][$];
  int                       shifts [CHAIN_COUNT];
  int                       out_checked [CHAIN_COUNT];
  int                       out_errors [CHAIN_COUNT];
  int                       flop_errors [CHAIN_COUNT];
  int                       reports = 0;

  function automatic void report(input string message);
    if (reports < REPORT_LIMIT) begin
      $display("scan: cycle %0d: %s", core_edges, message);
    end
    reports++;
  endfunction

  // Compare every loaded flop, and scan_out once the first bit has crossed the chain
  function automatic void check_chain(input int chain);
    logic [CHAIN_LONGEST-1:0] actual;
    logic                     expected_out;
    int                       length;

    length = CHAIN_LENGTH[chain];
    actual = chain_state[chain];
    if ((actual & known[chain]) !== (expected_state[chain] & known[chain])) begin
      for (int flop = 0; flop < length; flop++) begin
        if (known[chain][flop] && actual[flop] !== expected_state[chain][flop]) begin
          flop_errors[chain]++;
          report($sformatf("chain %0d flop %0d (%s) holds %b after %0d shifts, expected %b", chain, flop,
                           flop_name[chain][flop], actual[flop], shifts[chain], expected_state[chain][flop]));
        end
      end
    end

    if (shifts[chain] >= length) begin
      expected_out = sent[chain][shifts[chain] - length] ^ length[0];
      out_checked[chain]++;
      if (scan_out[chain] !== expected_out) begin
        out_errors[chain]++;
        report($sformatf("chain %0d scan_out is %b after %0d shifts, expected %b (bit %0d of the pattern)", chain,
                         scan_out[chain], shifts[chain], expected_out, shifts[chain] - length));
      end
    end
  endfunction

  // Each scan flop inverts from SI to QN
  function automatic void drive_chain(input int chain);
    logic value;
    value = pattern_bit(chain, shifts[chain]);
    scan_in[chain] = value;
    sent[chain].push_back(value);
  endfunction

  function automatic void account_shift(input int chain);
    expected_state[chain] = ~{expected_state[chain][CHAIN_LONGEST-2:0], sent[chain][shifts[chain]]};
    known[chain] = {known[chain][CHAIN_LONGEST-2:0], 1'b1};
    shifts[chain]++;
  endfunction

  int finished;
  int total_shifts;
  bit failed;

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_data_credit = 1'b0;
    par_credit = '0;
    m_seal_credit = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      expected_state[chain] = 'x;
      known[chain] = '0;
      shifts[chain] = 0;
      drive_chain(chain);
    end
    $display("scan: %0d chains of up to %0d flops, %0d pattern bits each", CHAIN_COUNT, CHAIN_LONGEST,
             PATTERN_LENGTH);

    // Shift every chain until its whole pattern has left at scan_out
    finished = 0;
    while (finished < CHAIN_COUNT) begin
      @(negedge core_clk);
      finished = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (out_checked[chain] == PATTERN_LENGTH) begin
          finished++;
        end else if (shifts[chain] < (CHAIN_ON_CFG[chain] ? cfg_edges : core_edges)) begin
          account_shift(chain);
          check_chain(chain);
          drive_chain(chain);
        end
      end
      if (core_edges % 100 == 0) begin
        $display("scan: cycle %0d, %0d of %0d chains done, %0d mismatches", core_edges, finished, CHAIN_COUNT,
                 reports);
      end
    end

    // Summarize by chain
    failed = 0;
    total_shifts = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total_shifts += shifts[chain];
      if (out_errors[chain] || flop_errors[chain] || out_checked[chain] != PATTERN_LENGTH) begin
        failed = 1;
      end
      $display("scan: chain %2d  %s  %4d flops  inverts %0d  %0d of %0d bits at scan_out wrong  %0d flop mismatches",
               chain, CHAIN_ON_CFG[chain] ? "cfg_clk " : "core_clk", CHAIN_LENGTH[chain], CHAIN_LENGTH[chain] % 2,
               out_errors[chain], out_checked[chain], flop_errors[chain]);
    end
    $display("scan: %0d shifts in %0d core_clk cycles", total_shifts, core_edges);
    if (failed) begin
      $error("scan shift mismatches: %0d", reports);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
