// AXI4-Lite slave

module ecs_axil (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ports,
  input  logic        core_rst,
  input  logic        core_rst_ports,
  input  logic        scan_en,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Address bits 1:0 and reserved data bits 31:20 are never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_address,
  output logic [19:0] req_data,
  output logic [3:0]  req_strobe,
  input  logic        req_seen,
  input  logic        resp_error,
  input  logic [31:0] resp_data
);

  logic        aw_valid;
  logic        w_valid;
  logic        ar_valid;
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic        capture;
  logic        capture_clk;

  logic        accept_write;
  logic        accept_read;
  logic        waiting;
  logic        write_response;
  logic        read_response;
  logic        idle;
  logic        answered;
  logic        finish;
  logic        error;
  logic        closed;
  logic        take_write;
  logic        take_read;

  // Sample the request channels, holding address and data once accepted
  always_ff @(posedge clk) begin
    aw_valid <= s_axil_awvalid;
    w_valid  <= s_axil_wvalid;
    ar_valid <= s_axil_arvalid;
  end

  assign idle    = ~(accept_write | accept_read | waiting | write_response | read_response);

  // Start an access only on a handshake at the pins. A master in reset may drop its valid while the ready is
  // already out, and that access must not take place.
  assign take_write = accept_write & s_axil_awvalid & s_axil_wvalid;
  assign take_read  = accept_read & s_axil_arvalid;
  assign capture = idle | accept_write | accept_read;

  ecs_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    aw_address <= s_axil_awaddr[11:2];
    ar_address <= s_axil_araddr[11:2];
    req_data   <= s_axil_wdata[19:0];
    req_strobe <= s_axil_wstrb;
  end

  assign req_address = req_write ? aw_address : ar_address;

  // Serve one access at a time, a write before a read, and accept none from the edge at which either reset
  // reaches the port
  assign closed   = rst_ports | core_rst | core_rst_ports;
  assign answered = req_seen == req_toggle;
  assign finish   = waiting & (core_rst | answered);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_write   <= 1'b0;
      accept_read    <= 1'b0;
      waiting        <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
      req_toggle     <= 1'b0;
      req_write      <= 1'b0;
      error          <= 1'b0;
    end else begin
      accept_write <= idle & ~closed & aw_valid & w_valid;
      accept_read  <= idle & ~closed & ar_valid & ~aw_valid & ~w_valid;
      if (take_write | take_read) begin
        waiting    <= 1'b1;
        req_toggle <= ~req_toggle;
        req_write  <= take_write;
      end else if (finish) begin
        waiting <= 1'b0;
        error   <= core_rst | resp_error;
      end
      // Take bready and rready straight from the pins: a sampled copy would end the response a cycle late
      if (finish & req_write) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
      if (finish & ~req_write) begin
        read_response <= 1'b1;
      end else if (s_axil_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // A core reset during the access ends it with SLVERR and no data
  always_ff @(posedge clk) begin
    if (finish & ~req_write) begin
      s_axil_rdata <= core_rst ? '0 : resp_data;
    end
  end

  assign s_axil_awready = accept_write;
  assign s_axil_wready  = accept_write;
  assign s_axil_arready = accept_read;
  assign s_axil_bvalid  = write_response;
  assign s_axil_rvalid  = read_response;
  assign s_axil_bresp   = {error, 1'b0};
  assign s_axil_rresp   = {error, 1'b0};

endmodule
