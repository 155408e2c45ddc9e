// Reset from an unknown state

`timescale 1ns/1ps

module ardmore_ecs_reset_tb;

  localparam int UNKNOWN_CYCLES = 3;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FREE_PUSH = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h45435331;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int WRITE_SECTORS = 1;

  // Every input starts unknown
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  wire          m_data_valid;
  wire  [255:0] m_data_data;
  wire  [29:0]  m_data_addr;
  logic         m_data_credit;
  wire  [3:0]   par_valid;
  wire  [255:0] par_data [4];
  wire  [29:0]  par_addr [4];
  logic [3:0]   par_credit;
  wire          m_seal_valid;
  wire  [63:0]  m_seal_record;
  logic         m_seal_credit;
  wire          m_credit_enable;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [11:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  ardmore_ecs dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_data_valid   (m_data_valid),
    .m_data_data    (m_data_data),
    .m_data_addr    (m_data_addr),
    .m_data_credit  (m_data_credit),
    .m_par0_valid   (par_valid[0]),
    .m_par0_data    (par_data[0]),
    .m_par0_addr    (par_addr[0]),
    .m_par0_credit  (par_credit[0]),
    .m_par1_valid   (par_valid[1]),
    .m_par1_data    (par_data[1]),
    .m_par1_addr    (par_addr[1]),
    .m_par1_credit  (par_credit[1]),
    .m_par2_valid   (par_valid[2]),
    .m_par2_data    (par_data[2]),
    .m_par2_addr    (par_addr[2]),
    .m_par2_credit  (par_credit[2]),
    .m_par3_valid   (par_valid[3]),
    .m_par3_data    (par_data[3]),
    .m_par3_addr    (par_addr[3]),
    .m_par3_credit  (par_credit[3]),
    .m_seal_valid   (m_seal_valid),
    .m_seal_record  (m_seal_record),
    .m_seal_credit  (m_seal_credit),
    .m_credit_enable (m_credit_enable),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, cfg_clk at half rate with its rising edges on those of core_clk
  localparam real CORE_PERIOD_NS = 1.0;

  always begin
    #(CORE_PERIOD_NS / 2);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_PERIOD_NS / 2);
    core_clk = 1'b0;
  end

  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;

  // Control outputs, as name and value
  localparam int CONTROLS = 14;
  localparam int AWREADY = 7;
  localparam int BVALID = 9;
  localparam int ARREADY = 10;
  localparam int RVALID = 11;
  localparam string CONTROL_NAME [CONTROLS] = '{
    "s_axis_tready", "m_data_valid", "m_par0_valid", "m_par1_valid", "m_par2_valid", "m_par3_valid",
    "m_seal_valid", "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
    "m_credit_enable", "s_axil_bresp, s_axil_rresp"
  };

  function automatic logic control_value(input int index);
    case (index)
      0:  return s_axis_tready;
      1:  return m_data_valid;
      2:  return par_valid[0];
      3:  return par_valid[1];
      4:  return par_valid[2];
      5:  return par_valid[3];
      6:  return m_seal_valid;
      7:  return s_axil_awready;
      8:  return s_axil_wready;
      9:  return s_axil_bvalid;
      10: return s_axil_arready;
      11: return s_axil_rvalid;
      12: return m_credit_enable;
      default: begin
        // A response code counts only while its valid is high
        if ((s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) ||
            (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp))) begin
          return 1'bx;
        end
        return 1'b0;
      end
    endcase
  endfunction

  bit checking = 0;
  int checked_cycles = 0;
  int unknowns = 0;
  int errors = 0;
  string phase = "start";
  bit unknown_before_reset [CONTROLS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("reset_x: cycle %0d (%s): %s", core_edges, phase, message);
    end
  endfunction

  // Check every control output in the middle of every core_clk cycle
  always @(negedge core_clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control_value(index))) begin
        if (checking) begin
          unknowns++;
          fail($sformatf("%s is %b", CONTROL_NAME[index], control_value(index)));
        end else if (phase == "start") begin
          unknown_before_reset[index] = 1;
        end
      end
    end
    if (checking) begin
      checked_cycles++;
    end
  end

  int data_beats = 0;

  always @(negedge core_clk) begin
    if (m_data_valid === 1'b1) begin
      data_beats++;
    end
  end

  // Inputs held quiet and defined
  task automatic quiet_inputs();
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
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Wait for a control output at the middle of a cfg_clk cycle, so that the next rising edge completes the handshake
  task automatic wait_control(input int index);
    int waited;
    waited = 0;
    @(negedge cfg_clk);
    while (control_value(index) !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no %s within %0d cfg_clk cycles", CONTROL_NAME[index], WAIT_LIMIT));
        return;
      end
      @(negedge cfg_clk);
    end
  endtask

  // AXI4-Lite read and write, each valid held until the edge that sees its ready
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait_control(ARREADY);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    wait_control(RVALID);
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait_control(AWREADY);
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    wait_control(BVALID);
    response = s_axil_bresp;
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  // Ingest beats, each held until a rising edge sees s_axis_tready
  task automatic send_write(input logic [2:0] stream, input int sectors);
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    @(negedge core_clk);
    while (beat <= 16 * sectors) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat == 0 ? 256'({sectors[3:0], 5'd0, stream}) : {8{32'(beat) ^ 32'hA5A5_0000}};
      s_axis_tlast = beat == 16 * sectors;
      s_axis_tuser = beat == 0;
      if (s_axis_tready === 1'b1) begin
        beat++;
        waited = 0;
      end else if (++waited > WAIT_LIMIT) begin
        fail($sformatf("ingest stalled at beat %0d", beat));
        break;
      end
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  int core_fall;
  int cfg_fall;
  int unknown_count;
  logic [31:0] read_data;
  logic [1:0] response;

  initial begin
    // Leave inputs and state unknown for a few cycles
    idle(UNKNOWN_CYCLES);
    unknown_count = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count += unknown_before_reset[index];
    end
    $display("reset_x: %0d of %0d control outputs unknown before reset", unknown_count, CONTROLS);
    if (unknown_count == 0) begin
      fail("no control output was unknown before reset, so the start state is not unknown");
    end

    // Pull both resets for their minimum length, with every other input quiet
    phase = "reset";
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    quiet_inputs();
    core_fall = core_edges;
    cfg_fall = cfg_edges;
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(CFG_RESET_CYCLES * 2 * CORE_PERIOD_NS);
        cfg_rst_n = 1'b1;
      end
      begin
        // Edge A + 4 is the first to clear a domain, B + 3 the last
        wait (core_edges >= core_fall + 5 && cfg_edges >= cfg_fall + 5);
        @(negedge core_clk);
        checking = 1;
        $display("reset_x: cycle %0d: both domains in reset, checking control outputs from here on", core_edges);
      end
    join
    wait (core_edges >= core_fall + CORE_RESET_CYCLES + 4 && cfg_edges >= cfg_fall + CFG_RESET_CYCLES + 4);
    phase = "idle";
    $display("reset_x: cycle %0d: both resets over, idle for %0d cycles", core_edges, IDLE_CYCLES);
    idle(IDLE_CYCLES);

    // Read the block identifier
    phase = "read";
    axil_read(REG_ID, read_data, response);
    $display("reset_x: cycle %0d: ID reads %h with response %b", core_edges, read_data, response);
    if (read_data !== ID_VALUE || response !== RESP_OKAY) begin
      fail($sformatf("ID read gave %h with response %b, expected %h with %b", read_data, response, ID_VALUE,
                     RESP_OKAY));
    end

    // Give the free list one base and the data port its credits, then write one sector
    phase = "write";
    axil_write(REG_FREE_PUSH, 32'd3, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("FREE_PUSH write gave response %b", response));
    end
    @(negedge core_clk);
    m_data_credit = 1'b1;
    idle(16 * WRITE_SECTORS);
    m_data_credit = 1'b0;
    send_write(3'd0, WRITE_SECTORS);
    idle(TAIL_CYCLES);
    $display("reset_x: cycle %0d: ingest write of %0d data beats done, %0d left at m_data_", core_edges,
             16 * WRITE_SECTORS, data_beats);
    if (data_beats != 16 * WRITE_SECTORS) begin
      fail($sformatf("%0d data beats left at m_data_, expected %0d", data_beats, 16 * WRITE_SECTORS));
    end

    checking = 0;
    $display("reset_x: %0d cycles checked, %0d unknown control outputs, %0d errors", checked_cycles, unknowns,
             errors);
    if (errors != 0) begin
      $error("reset check failed");
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
