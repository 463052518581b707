module aou_slice_issue
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [STREAMS-1:0]            unread,
  output logic                          read_valid,
  output logic [STREAMS-1:0]            read_stream,
  input  logic [ROW_W-1:0]              read_row,
  input  logic [63:0]                   read_header,
  input  logic [63:0]                   read_operand,
  input  logic [63:0]                   read_compare,
  output logic                          commit_valid,
  output logic [STREAMS-1:0]            commit_stream,
  output logic                          squash_valid,
  output logic [STREAMS-1:0]            squash_stream,

  input  logic [63:0]                   store_value,
  input  logic [$clog2(WB_DEPTH+1)-1:0] buffer_used,
  output logic                          push_valid,
  output logic [ROW_W-1:0]              push_row,
  output logic [63:0]                   push_data,

  input  logic                          fill_valid,
  input  logic [ROW_W-1:0]              fill_row,
  input  logic                          fill_error,
  input  logic [HAZ_ENTRIES-1:0]        entry_ready,
  input  logic [HAZ_ENTRIES-1:0]        entry_error,
  input  logic [HAZ_ENTRIES-1:0]        entry_held,
  input  logic [HAZ_ENTRIES-1:0]        entry_select,
  output logic                          issue_release,
  output logic [HAZ_ENTRIES-1:0]        issue_entry,
  output logic                          issue_write,

  input  logic                          write_space,
  input  logic                          rsp_credit_available,
  input  logic                          host_credit_available,
  output logic                          write_reserve,
  output logic                          response_credit_used,
  output logic                          host_credit_used,

  output logic                          cache_write_valid,
  output logic [OFFSET_W-1:0]           cache_write_word,
  output logic [63:0]                   cache_write_data,
  output logic                          response_valid,
  output logic [1:0]                    response_status,
  output logic [63:0]                   response_value,
  output logic [63:0]                   response_header,
  output logic [STREAM_W-1:0]           response_stream,
  output logic                          fp_response_valid,
  output logic [63:0]                   fp_response_value,
  output logic [HDR_HOST-1:0]           fp_response_header,
  output logic [STREAM_W-1:0]           fp_response_stream,
  output logic                          host_issue_valid,
  output logic [63:0]                   host_issue_header,
  output logic [63:0]                   host_issue_operand,
  output logic [63:0]                   host_issue_compare,
  output logic [STREAM_W-1:0]           issue_stream,

  output logic                          empty
);

  localparam int HEADER_KEEP = HDR_HOST;

  function automatic logic [HAZ_ENTRIES-1:0] entry_of(input logic [ROW_W-1:0] row);
    return HAZ_ENTRIES'(1) << row[ROW_W-1:1];
  endfunction

  function automatic logic [STREAM_W-1:0] stream_index(input logic [STREAMS-1:0] stream);
    logic [STREAM_W-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < STREAMS; bit_index++) begin
      if (stream[bit_index]) begin
        index = index | STREAM_W'(bit_index);
      end
    end
    return index;
  endfunction

  // decision of the issue stage, used ahead of its declaration by the earlier stages
  logic d_valid;
  logic [STREAMS-1:0] d_stream;
  logic [ROW_W-1:0] d_row;
  logic issue;
  logic block;
  logic block_on_fill;
  logic go_int;
  logic go_fp;

  // streams waiting for a fill
  logic [STREAMS-1:0] waiting;
  logic [ROW_W-1:0] wait_row [STREAMS];
  logic [STREAMS-1:0] woken;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_wait
    assign woken[stream] = waiting[stream] && fill_valid && fill_row == wait_row[stream];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[stream] <= 1'b0;
      end else if (block_on_fill && d_stream[stream]) begin
        waiting[stream] <= 1'b1;
      end else if (woken[stream]) begin
        waiting[stream] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (block_on_fill && d_stream[stream]) begin
        wait_row[stream] <= d_row;
      end
    end
  end

  // round-robin pick of a stream head
  logic [STREAMS-1:0] eligible;
  logic [STREAMS-1:0] preferred;
  logic [STREAMS-1:0] priority_mask;

  assign eligible = unread & (~waiting | woken);
  assign preferred = eligible & priority_mask;
  assign read_stream = (preferred != '0) ? (preferred & (~preferred + 1'b1)) : (eligible & (~eligible + 1'b1));
  assign read_valid = eligible != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (read_valid) begin
      priority_mask <= ~(read_stream | (read_stream - 1'b1));
    end
  end

  // queue read in flight
  logic m_valid;
  logic [STREAMS-1:0] m_stream;
  logic [ROW_W-1:0] m_row;
  logic [HAZ_ENTRIES-1:0] m_entry;
  logic [HAZ_ENTRIES-1:0] fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= read_valid && !(squash_valid && (read_stream & squash_stream) != '0);
    end
  end

  always_ff @(posedge clk) begin
    m_stream <= read_stream;
    m_row <= read_row;
  end

  assign m_entry = entry_of(m_row);
  assign fill_entry = fill_valid ? entry_of(fill_row) : '0;

  // operand source of the next issue, decided a cycle ahead
  logic q1_valid;
  logic q1_fp;
  logic [ROW_W-1:0] q1_row;
  logic d_ready;
  logic d_error;
  logic d_forward;
  logic d_late;
  logic d_fp_busy;
  logic [HAZ_ENTRIES-1:0] d_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= m_valid && !(squash_valid && (m_stream & squash_stream) != '0);
    end
  end

  always_ff @(posedge clk) begin
    d_stream <= m_stream;
    d_row <= m_row;
    d_entry <= m_entry;
    d_ready <= (m_entry & (entry_ready | fill_entry)) != '0;
    d_error <= (m_entry & (entry_error | (fill_error ? fill_entry : '0))) != '0;
    d_forward <= go_int && d_row == m_row;
    d_fp_busy <= go_fp && d_row == m_row;
    d_late <= q1_valid && q1_row == m_row;
  end

  // issue stage
  logic [3:0] opcode;
  logic host;
  logic request_error;
  logic device;
  logic fp;
  logic [63:0] old_value;
  logic [63:0] result_value;
  logic [63:0] late_value;
  logic [63:0] new_value;
  logic buffer_ok;
  logic go_request_error;
  logic go_host;
  logic go_data_error;

  assign opcode = read_header[HDR_OPCODE +: 4];
  assign host = read_header[HDR_HOST];
  assign request_error = read_header[HDR_REQUEST_ERROR];
  assign device = !host && !request_error;
  assign fp = opcode == OP_FADD;

  always_comb begin
    old_value = store_value;
    if (d_late) begin
      old_value = late_value;
    end
    if (d_forward) begin
      old_value = result_value;
    end
  end

  aou_alu_int u_alu (
    .opcode(opcode),
    .old_value(old_value),
    .operand(read_operand),
    .compare(read_compare),
    .new_value(new_value)
  );

  // results in the pipeline each hold a write buffer slot until they are placed
  logic q2_valid;
  logic q2_fp;

  assign buffer_ok = 32'(buffer_used) + 32'(q1_valid) + 32'(q2_valid) < WB_DEPTH;

  assign go_request_error = request_error && rsp_credit_available;
  assign go_host = host && host_credit_available;
  assign go_data_error = device && d_ready && d_error && rsp_credit_available;
  assign go_int = d_valid && device && d_ready && !d_error && !fp && !d_fp_busy &&
                  rsp_credit_available && write_space && buffer_ok;
  assign go_fp = d_valid && device && d_ready && !d_error && fp && !d_fp_busy &&
                 rsp_credit_available && write_space && buffer_ok;

  assign issue = d_valid && (go_request_error || go_host || go_data_error || go_int || go_fp);
  assign block = d_valid && !issue;
  assign block_on_fill = block && device && !d_ready && !(fill_valid && fill_row == d_row);

  assign commit_valid = issue;
  assign commit_stream = d_stream;
  assign squash_valid = block;
  assign squash_stream = d_stream;

  assign issue_release = d_valid && (go_data_error || go_int || go_fp);
  assign issue_entry = d_entry;
  assign issue_write = go_int || go_fp;

  // fp32 add, result two cycles after issue
  logic fp_out_valid;
  logic [31:0] fp_sum;

  aou_fp32_add u_fp32_add (
    .clk(clk),
    .in_valid(go_fp),
    .a(old_value[31:0]),
    .b(read_operand[31:0]),
    .out_valid(fp_out_valid),
    .sum(fp_sum)
  );

  // issued results, one and two cycles ago
  logic [HAZ_ENTRIES-1:0] q1_entry;
  logic [OFFSET_W-1:0] q1_word;
  logic [63:0] q1_old;
  logic [HEADER_KEEP-1:0] q1_header;
  logic [STREAM_W-1:0] q1_stream;
  logic q1_forwarded;
  logic [ROW_W-1:0] q2_row;
  logic [HAZ_ENTRIES-1:0] q2_entry;
  logic [OFFSET_W-1:0] q2_word;
  logic [63:0] q2_old;
  logic [HEADER_KEEP-1:0] q2_header;
  logic [STREAM_W-1:0] q2_stream;
  logic [63:0] q2_int_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
    end else begin
      q1_valid <= go_int || go_fp;
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge clk) begin
    q1_fp <= go_fp;
    q1_row <= d_row;
    q1_entry <= d_entry;
    q1_word <= read_header[HDR_WORD +: OFFSET_W];
    q1_old <= old_value;
    q1_header <= read_header[HEADER_KEEP-1:0];
    q1_stream <= stream_index(d_stream);
    q1_forwarded <= (go_int || go_fp) && d_forward;
    result_value <= new_value;
    q2_fp <= q1_fp;
    q2_row <= q1_row;
    q2_entry <= q1_entry;
    q2_word <= q1_word;
    q2_old <= q1_old;
    q2_header <= q1_header;
    q2_stream <= q1_stream;
    q2_int_value <= result_value;
  end

  assign late_value = q2_fp ? {q2_old[63:32], fp_sum} : q2_int_value;

  // a result goes to the target store only while a later holder still needs it
  logic q2_held;
  logic q2_consumed;

  assign q2_held = (q2_entry & entry_held & ~(entry_select ^ {HAZ_ENTRIES{q2_row[0]}})) != '0;
  assign q2_consumed = q1_forwarded || ((go_int || go_fp) && d_late && !d_forward);

  assign push_valid = q2_valid && q2_held && !q2_consumed;
  assign push_row = q2_row;
  assign push_data = late_value;

  // every result is written through from the second stage, integer or fp32, so one write enters
  // egress per cycle and writes stay in issue order
  assign cache_write_valid = q2_valid;
  assign cache_write_word = q2_word;
  assign cache_write_data = late_value;

  // responses at issue, and fp32 responses two cycles later
  assign response_valid = (d_valid && (go_request_error || go_data_error)) || go_int;
  assign response_value = old_value;
  assign response_header = read_header;
  assign response_stream = stream_index(d_stream);

  always_comb begin
    response_status = ST_OK;
    if (request_error) begin
      response_status = ST_REQUEST_ERROR;
    end else if (d_error) begin
      response_status = ST_DATA_ERROR;
    end
  end

  assign fp_response_valid = q2_valid && q2_fp;
  assign fp_response_value = q2_old;
  assign fp_response_header = q2_header;
  assign fp_response_stream = q2_stream;

  assign host_issue_valid = d_valid && go_host;
  assign host_issue_header = read_header;
  assign host_issue_operand = read_operand;
  assign host_issue_compare = read_compare;
  assign issue_stream = stream_index(d_stream);

  assign write_reserve = go_int || go_fp;
  assign response_credit_used = response_valid || go_fp;
  assign host_credit_used = host_issue_valid;

  assign empty = !m_valid && !d_valid && !q1_valid && !q2_valid;

endmodule
