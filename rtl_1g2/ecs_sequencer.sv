// Beat sequencer

module ecs_sequencer #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               head_valid,
  input  logic                               head_header,
  input  logic [255:0]                       head_data,
  output logic                               head_take,
  output logic                               slow_next,

  input  logic                               table_select,
  input  logic [7:0][3:0]                    stream_k,
  input  logic [7:0][2:0]                    stream_m,
  input  logic [1:0][3:0][11:0][7:0]         coefficients,

  input  logic                               free_valid,
  input  logic [19:0]                        free_base,
  output logic                               free_pop,

  input  logic [5:0]                         data_credits,
  input  logic [NUM_ENGINES-1:0][5:0]        parity_credits,
  input  logic                               seal_space,
  output logic                               data_reserve,
  output logic [NUM_ENGINES-1:0][1:0]        parity_reserve,
  output logic                               seal_reserve,

  output logic [NUM_ENGINES-1:0]             issue_valid,
  output logic [255:0]                       issue_data,
  output logic [NUM_ENGINES-1:0][7:0]        issue_coeff,
  output logic                               issue_second,
  output logic                               issue_bank,
  output logic [7:0]                         issue_address,
  output logic                               issue_first,
  output logic                               issue_last,
  output logic [NUM_ENGINES-1:0][29:0]       issue_parity_address,

  output logic                               data_valid,
  output logic [285:0]                       data_payload,

  output logic                               seal_push,
  output logic [63:0]                        seal_record,

  output logic [7:0]                         stream_open,
  output logic [7:0]                         stream_table,
  output logic [16:0]                        seal_count
);

  localparam int SLOTS = 4;
  localparam int STREAMS = 8;

  typedef struct packed {
    logic        open;
    logic        last_shard;
    logic [3:0]  shard;
    logic [1:0]  sector;
  } position_t;

  typedef struct packed {
    logic [16:0] index;
    logic [3:0]  k;
    logic [2:0]  m;
    logic        table_id;
    logic [19:0] base;
  } segment_t;

  // Slots that engine e serves in the first and second cycle of a beat
  function automatic logic [NUM_ENGINES-1:0] first_slots(input logic [2:0] m);
    logic [NUM_ENGINES-1:0] result;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result[e] = m > 3'(e);
    end
    return result;
  endfunction

  function automatic logic [NUM_ENGINES-1:0] second_slots(input logic [2:0] m);
    logic [NUM_ENGINES-1:0] result;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result[e] = (e + NUM_ENGINES < SLOTS) && (m > 3'(e + NUM_ENGINES));
    end
    return result;
  endfunction

  function automatic logic slow_geometry(input logic [2:0] m);
    return (NUM_ENGINES < SLOTS) && (m > 3'(NUM_ENGINES));
  endfunction

  logic [2:0]                  work_stream;
  logic                        work_open;
  logic                        work_last_shard;
  logic [3:0]                  work_shard;
  logic [5:0]                  work_offset;
  logic [NUM_ENGINES-1:0]      work_need_one;
  logic [NUM_ENGINES-1:0]      work_need_two;

  position_t                   parked [STREAMS];
  segment_t                    segment [STREAMS];
  segment_t                    current;

  logic [2:0]                  guess_stream;
  logic [3:0]                  snap_k;
  logic [2:0]                  snap_m;
  logic                        snap_k_one;
  logic [NUM_ENGINES-1:0]      snap_need_one;
  logic [NUM_ENGINES-1:0]      snap_need_two;

  logic                        effective_last;
  logic [NUM_ENGINES-1:0]      effective_need_one;
  logic [NUM_ENGINES-1:0]      effective_need_two;
  logic [3:0]                  effective_k;
  logic                        effective_table;
  logic [19:0]                 effective_base;
  logic                        effective_slow;
  logic                        at_seal;

  logic [NUM_ENGINES-1:0]      parity_empty;
  logic [NUM_ENGINES-1:0]      parity_single;
  logic                        parity_short;
  logic                        data_blocked;
  logic                        busy;
  logic                        busy_seal;
  logic                        take_data;
  logic                        take_header;
  logic [2:0]                  head_stream;
  logic                        swap;
  logic                        opening;
  logic                        sealing;

  logic [SLOTS-1:0][7:0]       slot_coeff;
  logic [NUM_ENGINES-1:0]      second_valid;
  logic [NUM_ENGINES-1:0][7:0] second_coeff;
  logic [19:0]                 parity_base;
  logic [5:0]                  parity_offset;
  logic [NUM_ENGINES-1:0][3:0] parity_shard;
  logic                        beat_valid;
  logic [29:0]                 beat_address;
  logic                        issue_clk;
  logic                        data_clk;

  logic                        seal_issue;
  logic                        seal_stage2;
  logic                        seal_stage3;
  logic                        seal_stage4;
  logic                        record_clk;

  logic [STREAMS-1:0]          parked_slow;
  logic                        work_slow_next;

  // Prefetch the geometry of the stream that the next data beat belongs to.
  // An opening segment therefore sees a STREAM_GEOMETRY write one cycle after the register.
  assign head_stream = head_data[2:0];
  assign guess_stream = (head_valid & head_header) ? head_stream : work_stream;

  always_ff @(posedge clk) begin
    snap_k        <= stream_k[guess_stream];
    snap_m        <= stream_m[guess_stream];
    snap_k_one    <= stream_k[guess_stream] == 4'd1;
    snap_need_one <= first_slots(stream_m[guess_stream]);
    snap_need_two <= second_slots(stream_m[guess_stream]);
  end

  // Segment parameters, latched or about to be latched
  assign effective_last     = work_open ? work_last_shard : snap_k_one;
  assign effective_need_one = work_open ? work_need_one : snap_need_one;
  assign effective_need_two = work_open ? work_need_two : snap_need_two;
  assign current            = segment[work_stream];
  assign effective_k        = work_open ? current.k : snap_k;
  assign effective_table    = work_open ? current.table_id : table_select;
  assign effective_base     = work_open ? current.base : free_base;
  assign effective_slow     = effective_need_two[0];
  assign at_seal            = work_open & work_last_shard & (&work_offset);

  // Check credits, queue space and a base before a data beat issues
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_credit
    assign parity_empty[e]  = parity_credits[e] == 6'd0;
    assign parity_single[e] = parity_credits[e][5:1] == 5'd0;
  end

  assign parity_short = (|(effective_need_one & parity_empty)) | (|(effective_need_two & parity_single));

  assign data_blocked = (~work_open & ~free_valid)
                      | (data_credits == 6'd0)
                      | (effective_last & parity_short)
                      | (at_seal & ~seal_space);

  assign head_take   = head_valid & ~busy & (head_header | ~data_blocked);
  assign take_data   = head_take & ~head_header;
  assign take_header = head_take & head_header;
  assign swap        = take_header & (head_stream != work_stream);
  assign opening     = take_data & ~work_open;
  assign sealing     = take_data & at_seal;

  // Reserve what the beat will use downstream
  assign data_reserve = take_data;
  assign seal_reserve = sealing;
  assign free_pop     = opening;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_reserve
    assign parity_reserve[e] = (take_data & effective_last)
                             ? {effective_need_two[e], effective_need_one[e] & ~effective_need_two[e]}
                             : 2'b00;
  end

  // Advance the working stream, or load the position of the stream that a header names
  always_ff @(posedge clk) begin
    if (rst) begin
      work_stream     <= '0;
      work_open       <= 1'b0;
      work_last_shard <= 1'b0;
      work_shard      <= '0;
      work_offset     <= '0;
    end else if (swap) begin
      work_stream     <= head_stream;
      work_open       <= parked[head_stream].open;
      work_last_shard <= parked[head_stream].last_shard;
      work_shard      <= parked[head_stream].shard;
      work_offset     <= {parked[head_stream].sector, 4'd0};
    end else if (take_data) begin
      work_offset <= work_offset + 6'd1;
      if (~work_open) begin
        work_open       <= 1'b1;
        work_last_shard <= snap_k_one;
      end
      if (&work_offset) begin
        if (work_last_shard) begin
          work_open       <= 1'b0;
          work_last_shard <= 1'b0;
          work_shard      <= '0;
        end else begin
          work_shard      <= work_shard + 4'd1;
          work_last_shard <= work_shard + 4'd2 == current.k;
        end
      end
    end
  end

  // Keep the parity slots of the working segment at hand for the credit check
  always_ff @(posedge clk) begin
    if (swap) begin
      work_need_one <= first_slots(segment[head_stream].m);
      work_need_two <= second_slots(segment[head_stream].m);
    end else if (opening) begin
      work_need_one <= snap_need_one;
      work_need_two <= snap_need_two;
    end
  end

  // Per-stream state: the position is parked when a header names another stream,
  // the segment parameters are written in place at open and seal
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    position_t   position;
    logic [16:0] index;
    logic [3:0]  k;
    logic [2:0]  m;
    logic        table_id;
    logic [19:0] base;
    logic        position_clk;
    logic        parameters_clk;
    logic        index_clk;
    logic        selected;

    assign selected = work_stream == 3'(s);

    ecs_clock_gate u_position_gate (
      .clk       (clk),
      .enable    (rst | (swap & selected)),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (rst) begin
        position <= '0;
      end else begin
        position.open       <= work_open;
        position.last_shard <= work_last_shard;
        position.shard      <= work_shard;
        position.sector     <= work_offset[5:4];
      end
    end

    ecs_clock_gate u_parameters_gate (
      .clk       (clk),
      .enable    (opening & selected),
      .scan_en   (scan_en),
      .gated_clk (parameters_clk)
    );

    always_ff @(posedge parameters_clk) begin
      k        <= snap_k;
      m        <= snap_m;
      table_id <= table_select;
      base     <= free_base;
    end

    ecs_clock_gate u_index_gate (
      .clk       (clk),
      .enable    (rst | (sealing & selected)),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (rst) begin
        index <= '0;
      end else begin
        index <= current.index + 17'd1;
      end
    end

    assign parked[s]  = position;
    assign segment[s] = '{index: index, k: k, m: m, table_id: table_id, base: base};

    // Report every stream, the working one from its register
    assign stream_open[s]  = selected ? work_open : position.open;
    assign stream_table[s] = table_id;
    assign parked_slow[s]  = position.open ? slow_geometry(m) : slow_geometry(stream_m[s]);
  end

  // Predict whether the next head beat is slow, for ingest pacing
  assign work_slow_next = sealing ? slow_geometry(stream_m[work_stream]) : effective_slow;
  assign slow_next = (head_valid & head_header & (head_stream != work_stream))
                   ? parked_slow[head_stream]
                   : work_slow_next;

  // Select each slot's coefficient for the current shard
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_coeff
    assign slot_coeff[j] = coefficients[effective_table][j][work_shard];
  end

  // E1 issue register, control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      busy_seal   <= 1'b0;
      beat_valid  <= 1'b0;
      seal_issue  <= 1'b0;
      issue_valid <= '0;
    end else begin
      busy       <= take_data & effective_slow;
      busy_seal  <= sealing & effective_slow;
      beat_valid <= take_data;
      seal_issue <= (sealing & ~effective_slow) | busy_seal;
      if (take_data) begin
        issue_valid <= effective_need_one;
      end else if (busy) begin
        issue_valid <= second_valid;
      end else begin
        issue_valid <= '0;
      end
    end
  end

  // E1 issue register, beat context
  always_ff @(posedge clk) begin
    if (take_data) begin
      issue_second  <= 1'b0;
      issue_bank    <= work_offset[0];
      issue_address <= {work_stream, work_offset[5:1]};
      issue_first   <= work_shard == 4'd0;
      issue_last    <= effective_last;
      parity_base   <= effective_base;
      parity_offset <= work_offset;
      beat_address  <= {effective_base, work_shard, work_offset};
      second_valid  <= effective_need_two;
    end else if (busy) begin
      issue_second  <= 1'b1;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_issue
    always_ff @(posedge clk) begin
      if (take_data) begin
        issue_coeff[e]  <= slot_coeff[e];
        parity_shard[e] <= effective_k + 4'(e);
      end else if (busy) begin
        issue_coeff[e]  <= second_coeff[e];
        parity_shard[e] <= parity_shard[e] + 4'(NUM_ENGINES);
      end
    end

    // Hold the coefficient of the second slot of a slow beat
    if (e + NUM_ENGINES < SLOTS) begin : g_second
      always_ff @(posedge clk) begin
        if (take_data) begin
          second_coeff[e] <= slot_coeff[e + NUM_ENGINES];
        end
      end
    end else begin : g_single
      assign second_coeff[e] = 8'd0;
    end

    assign issue_parity_address[e] = {parity_base, parity_shard[e], parity_offset};
  end

  // E1 beat data, loaded only with a data beat
  ecs_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (take_data),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= head_data;
  end

  // E2 data-out register
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= beat_valid;
    end
  end

  ecs_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_payload <= {beat_address, issue_data};
  end

  // Number the seals
  always_ff @(posedge clk) begin
    if (rst) begin
      seal_count <= '0;
    end else if (sealing) begin
      seal_count <= seal_count + 17'd1;
    end
  end

  // Hold the record until it enters the queue, seals being at least 17 cycles apart
  ecs_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (sealing),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    seal_record <= {current.base, work_stream, current.index, current.m, current.k, seal_count};
  end

  // Push the record with the last data beat (m = 0) or the last parity beat
  always_ff @(posedge clk) begin
    if (rst) begin
      seal_stage2 <= 1'b0;
      seal_stage3 <= 1'b0;
      seal_stage4 <= 1'b0;
    end else begin
      seal_stage2 <= seal_issue;
      seal_stage3 <= seal_stage2;
      seal_stage4 <= seal_stage3;
    end
  end

  assign seal_push = (seal_stage2 & (seal_record[23:21] == 3'd0)) | (seal_stage4 & (seal_record[23:21] != 3'd0));

endmodule
