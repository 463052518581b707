module aou_slice_ingress
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic [SLICE_REQ_W-1:0]      in_data,
  input  logic [19:0]                 window_base,
  output logic                        slot_freed,

  output logic                        lookup_valid,
  output logic [13:0]                 lookup_page,
  input  logic                        lookup_bias,

  output logic [OFFSET_W-1:0]         match_word,
  input  logic [HAZ_ENTRIES-1:0]      match_hits,
  input  logic [HAZ_ENTRIES-1:0]      entry_freed,
  input  logic                        alloc_ready,
  input  logic [HAZ_ENTRIES-1:0]      alloc_entry,
  input  logic [ROW_W-1:0]            alloc_row,
  input  logic [HAZ_ENTRIES-1:0]      entry_select,
  input  logic [HAZ_ENTRIES-1:0]      entry_error,
  output logic                        alloc_valid,
  output logic [OFFSET_W-1:0]         alloc_word,
  output logic                        join_valid,
  output logic [HAZ_ENTRIES-1:0]      join_entry,

  input  logic                        read_space,

  input  logic [STREAMS-1:0]          queue_full,
  output logic                        accept_valid,
  output logic [STREAM_W-1:0]         accept_stream,
  output logic                        write_valid,
  output logic [STREAM_W-1:0]         write_stream,
  output logic [63:0]                 write_header,
  output logic [63:0]                 write_operand,
  output logic [63:0]                 write_compare,
  output logic [ROW_W-1:0]            write_row,

  output logic                        read_valid,
  output logic [ROW_W-1:0]            read_row,
  output logic [OFFSET_W-1:0]         read_word,

  output logic                        empty
);

  localparam int DEPTH = SLICE_REQ_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int LOOKUP_LATENCY = 2;

  logic [SLICE_REQ_W-1:0] buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_in_window;
  logic [DEPTH-1:0] buffer_request_error;
  logic [HAZ_ENTRIES-1:0] buffer_match [DEPTH];
  logic [DEPTH-1:0] buffer_bias;
  logic [DEPTH-1:0] buffer_bias_known;

  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] head_pointer;
  logic [PTR_W:0] count;

  logic [LOOKUP_LATENCY-1:0] lookup_pending;
  logic [PTR_W-1:0] lookup_slot [LOOKUP_LATENCY];

  function automatic logic [PTR_W-1:0] next_pointer(input logic [PTR_W-1:0] pointer);
    return (pointer == PTR_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // request decode at the input register
  logic [OFFSET_W-1:0] in_offset;
  logic in_in_window;
  logic in_request_error;

  assign in_offset = in_data[SRQ_WORD +: OFFSET_W];
  assign in_in_window = in_data[SRQ_WORD + OFFSET_W +: 20] == window_base;
  assign in_request_error = in_data[SRQ_MISALIGNED] | (in_data[SRQ_OPCODE +: 4] > OP_FADD);

  // bias lookup of every request as it arrives
  assign lookup_valid = in_valid;
  assign lookup_page = in_data[SRQ_WORD + 11 +: 14];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pending <= '0;
    end else begin
      lookup_pending <= {lookup_pending[LOOKUP_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot[0] <= write_pointer;
    for (int stage = 1; stage < LOOKUP_LATENCY; stage++) begin
      lookup_slot[stage] <= lookup_slot[stage - 1];
    end
  end

  logic bias_arriving;
  logic [PTR_W-1:0] bias_slot;

  assign bias_arriving = lookup_pending[LOOKUP_LATENCY-1];
  assign bias_slot = lookup_slot[LOOKUP_LATENCY-1];

  // hazard match of the arriving request
  assign match_word = in_offset;

  logic [HAZ_ENTRIES-1:0] in_match;

  always_comb begin
    in_match = match_hits & ~entry_freed;
    if (alloc_valid && alloc_word == in_offset) begin
      in_match = in_match | alloc_entry;
    end
  end

  // buffer data, loaded once per request
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic load;
    logic gated_clk;

    assign load = in_valid && write_pointer == PTR_W'(slot);

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [SLICE_REQ_W-1:0] data;
    logic in_window;
    logic request_error;

    always_ff @(posedge gated_clk) begin
      data <= in_data;
      in_window <= in_in_window;
      request_error <= in_request_error;
    end

    assign buffer_data[slot] = data;
    assign buffer_in_window[slot] = in_window;
    assign buffer_request_error[slot] = request_error;

    // entries freed and allocated after the request arrived
    always_ff @(posedge clk) begin
      if (load) begin
        buffer_match[slot] <= in_match;
      end else begin
        buffer_match[slot] <= buffer_match[slot] & ~entry_freed;
        if (alloc_valid && alloc_word == buffer_data[slot][SRQ_WORD +: OFFSET_W]) begin
          buffer_match[slot] <= (buffer_match[slot] & ~entry_freed) | alloc_entry;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_bias_known[slot] <= 1'b0;
      end else if (load) begin
        buffer_bias_known[slot] <= 1'b0;
      end else if (bias_arriving && bias_slot == PTR_W'(slot)) begin
        buffer_bias_known[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (bias_arriving && bias_slot == PTR_W'(slot)) begin
        buffer_bias[slot] <= lookup_bias;
      end
    end
  end

  // head of the buffer
  logic head_valid;
  logic [SLICE_REQ_W-1:0] head_data;
  logic [HAZ_ENTRIES-1:0] head_match;
  logic head_bias_known;
  logic head_bias;
  logic head_request_error;
  logic head_device;
  logic head_host;
  logic head_needs_entry;
  logic head_entry_error;
  logic [STREAM_W-1:0] head_stream;
  logic accept;

  assign head_valid = count != 0;
  assign head_data = buffer_data[head_pointer];
  assign head_match = buffer_match[head_pointer];
  assign head_stream = head_data[SRQ_STREAM +: STREAM_W];
  assign head_request_error = buffer_request_error[head_pointer];

  always_comb begin
    head_bias_known = buffer_bias_known[head_pointer];
    head_bias = buffer_bias[head_pointer];
    if (bias_arriving && bias_slot == head_pointer) begin
      head_bias_known = 1'b1;
      head_bias = lookup_bias;
    end
  end

  assign head_device = !head_request_error && buffer_in_window[head_pointer] && head_bias;
  assign head_host = !head_request_error && !head_device;
  assign head_needs_entry = head_device && head_match == '0;

  // an entry whose fill came back with the error bit takes no new holder. The head waits until the
  // entry is freed and then allocates a new one, so that its word is read again.
  assign head_entry_error = head_device && (head_match & entry_error) != '0;

  // stall only on a full queue, an entry in error, no free entry or no room for the cache read
  assign accept = head_valid && head_bias_known && !queue_full[head_stream] && !head_entry_error &&
                  (!head_needs_entry || (alloc_ready && read_space));

  assign alloc_valid = accept && head_needs_entry;
  assign alloc_word = head_data[SRQ_WORD +: OFFSET_W];
  assign join_valid = accept && head_device && !head_needs_entry;
  assign join_entry = head_match;
  assign accept_valid = accept;
  assign accept_stream = head_stream;
  assign slot_freed = accept;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (accept) begin
        head_pointer <= next_pointer(head_pointer);
      end
      count <= count + (PTR_W+1)'(in_valid) - (PTR_W+1)'(accept);
    end
  end

  // queue write stage
  logic write_device;
  logic [HAZ_ENTRIES-1:0] write_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_stream <= head_stream;
      write_device <= head_device;
      write_entry <= head_needs_entry ? alloc_entry : head_match;
      write_operand <= head_data[SRQ_OPERAND +: 64];
      write_compare <= head_data[SRQ_COMPARE +: 64];
      write_header <= '0;
      write_header[HDR_OPCODE +: 4] <= head_data[SRQ_OPCODE +: 4];
      write_header[HDR_ID +: 9] <= head_data[SRQ_ID +: 9];
      write_header[HDR_PORT +: 2] <= head_data[SRQ_PORT +: 2];
      write_header[HDR_HOST] <= head_host;
      write_header[HDR_REQUEST_ERROR] <= head_request_error;
      write_header[HDR_WORD +: WORD_W] <= head_data[SRQ_WORD +: WORD_W];
    end
  end

  // row of the held entry, after the allocation has toggled its select
  always_comb begin
    write_row = '0;
    for (int entry = 0; entry < HAZ_ENTRIES; entry++) begin
      if (write_entry[entry]) begin
        write_row = write_row | {ENTRY_W'(entry), entry_select[entry]};
      end
    end
    if (!write_device) begin
      write_row = '0;
    end
  end

  // cache read of a new entry, queued in egress
  assign read_valid = alloc_valid;
  assign read_row = alloc_row;
  assign read_word = alloc_word;

  assign empty = count == 0 && !in_valid && !write_valid && lookup_pending == '0;

endmodule
