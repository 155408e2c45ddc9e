// Ingest port

module ecs_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ports,
  input  logic         cfg_rst,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         head_valid,
  output logic         head_header,
  output logic [255:0] head_data,
  input  logic         head_take,
  input  logic         slow_next,

  output logic         header_error,
  output logic         tlast_error
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    IN_DATA,
    DROPPING
  } parse_t;

  logic         ready;
  logic         ready_next;
  logic         port_valid;
  logic         port_ready;
  logic         port_last;
  logic         port_user;
  logic [255:0] port_data;
  logic         port_clk;

  parse_t       mode;
  logic [7:0]   remaining;
  logic         accepted;
  logic [3:0]   sectors;
  logic         sectors_ok;
  logic         in_header;
  logic         final_beat;
  logic         good_header;
  logic         bad_header;
  logic         unmarked;
  logic         unmarked_run;
  logic         data_beat;
  logic         early_last;
  logic         missing_last;
  logic         port_keep;

  logic         slot0_valid;
  logic         slot0_header;
  logic         slot0_pads;
  logic [255:0] slot0_data;
  logic         slot0_load;
  logic         slot0_clk;
  logic         slot1_valid;
  logic         slot1_header;
  logic         slot1_pads;
  logic [255:0] slot1_data;
  logic         slot1_load;
  logic         slot1_clk;

  logic         pad_run;
  logic         pad_hold;
  logic         pad_hold_next;
  logic [6:0]   pad_count;
  logic         pad_last;
  logic         head_pads;
  logic         take_beat;
  logic [2:0]   outlook;

  assign s_axis_tready = ready;

  // Sample the port, with the data register clocked only while ready
  ecs_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
    port_last  <= s_axis_tlast;
    port_user  <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready;
    end
  end

  // Classify the sampled beat
  assign accepted     = port_valid & port_ready;
  assign sectors      = port_data[11:8];
  assign sectors_ok   = (sectors != 4'd0) & (sectors <= 4'd8);
  assign in_header    = mode == EXPECT_HEADER;
  assign final_beat   = remaining == 8'd1;
  assign good_header  = accepted & in_header & port_user & ~port_last & sectors_ok;
  assign bad_header   = accepted & in_header & port_user & (port_last | ~sectors_ok);
  assign unmarked     = accepted & in_header & ~port_user;
  assign data_beat    = accepted & (mode == IN_DATA);
  assign early_last   = data_beat & port_last & ~final_beat;
  assign missing_last = data_beat & final_beat & ~port_last;
  assign port_keep    = good_header | data_beat;

  assign header_error = bad_header | (unmarked & ~unmarked_run);
  assign tlast_error  = early_last | missing_last;

  // Follow the write framing
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= EXPECT_HEADER;
    end else if (accepted) begin
      if (in_header) begin
        if (good_header) begin
          mode <= IN_DATA;
        end else if (port_user & ~port_last) begin
          mode <= DROPPING;
        end
      end else if (mode == IN_DATA) begin
        if (final_beat & ~port_last) begin
          mode <= DROPPING;
        end else if (final_beat | port_last) begin
          mode <= EXPECT_HEADER;
        end
      end else if (port_last) begin
        mode <= EXPECT_HEADER;
      end
    end
  end

  // Drop beats without the header marker up to the next marked one, counting each run once.
  // The run that a core reset interrupts is the rest of a lost write, so it starts uncounted.
  always_ff @(posedge clk) begin
    if (rst) begin
      unmarked_run <= 1'b1;
    end else if (accepted & in_header) begin
      unmarked_run <= ~port_user;
    end
  end

  always_ff @(posedge clk) begin
    if (good_header) begin
      remaining <= {sectors, 4'd0};
    end else if (data_beat) begin
      remaining <= remaining - 8'd1;
    end
  end

  // Present the oldest beat: pad beats first, then slot 0, then the port register
  assign head_valid  = pad_run | slot0_valid | port_keep;
  assign head_header = ~pad_run & (slot0_valid ? slot0_header : in_header);
  assign head_data   = pad_run ? '0 : (slot0_valid ? slot0_data : port_data);
  assign head_pads   = slot0_valid ? slot0_pads : early_last;
  assign take_beat   = head_take & ~pad_run;

  // Keep beats that the sequencer did not take, in order
  always_ff @(posedge clk) begin
    if (rst) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else begin
      slot0_valid <= slot0_valid ? (~take_beat | slot1_valid | port_keep) : (port_keep & ~take_beat);
      slot1_valid <= slot0_valid & (slot1_valid ? (~take_beat | port_keep) : (port_keep & ~take_beat));
    end
  end

  assign slot0_load = ~slot0_valid | take_beat;
  assign slot1_load = slot0_valid & (~slot1_valid | take_beat);

  always_ff @(posedge clk) begin
    if (slot0_load) begin
      slot0_header <= (slot0_valid & slot1_valid) ? slot1_header : in_header;
      slot0_pads   <= (slot0_valid & slot1_valid) ? slot1_pads : early_last;
    end
    if (slot1_load) begin
      slot1_header <= in_header;
      slot1_pads   <= early_last;
    end
  end

  ecs_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (slot0_load),
    .scan_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data <= (slot0_valid & slot1_valid) ? slot1_data : port_data;
  end

  ecs_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (slot1_load),
    .scan_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1_data <= port_data;
  end

  // Append zero beats after a short write
  assign pad_last      = pad_count == 7'd1;
  assign pad_hold_next = early_last | (pad_hold & ~(pad_run & head_take & pad_last));

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_run  <= 1'b0;
      pad_hold <= 1'b0;
    end else begin
      pad_hold <= pad_hold_next;
      if (take_beat & head_pads) begin
        pad_run <= 1'b1;
      end else if (head_take & pad_last) begin
        pad_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (early_last) begin
      pad_count <= 7'(remaining - 8'd1);
    end else if (pad_run & head_take) begin
      pad_count <= pad_count - 7'd1;
    end
  end

  // Raise ready only where every beat that may arrive has a place, one beat per slow beat.
  // Ready is registered, so the beat after a short write's last beat can still be accepted; it waits behind the pad beats.
  assign outlook = 3'(slot0_valid) + 3'(slot1_valid) + 3'(port_keep) - 3'(take_beat) + 3'(ready);
  assign ready_next = ~cfg_rst & ~pad_hold_next & (slow_next ? (outlook == 3'd0) : (outlook <= 3'd1));

  always_ff @(posedge clk) begin
    if (rst | rst_ports) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
