module aou_slice_egress
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     read_valid,
  input  logic [ROW_W-1:0]         read_row,
  input  logic [OFFSET_W-1:0]      read_word,
  input  logic                     write_valid,
  input  logic [OFFSET_W-1:0]      write_word,
  input  logic [63:0]              write_data,

  input  logic                     response_valid,
  input  logic [1:0]               response_status,
  input  logic [63:0]              response_value,
  input  logic [63:0]              response_header,
  input  logic                     fp_response_valid,
  input  logic [63:0]              fp_response_value,
  input  logic [HDR_HOST-1:0]      fp_response_header,
  input  logic [STREAM_W-1:0]      fp_response_stream,

  input  logic                     host_issue_valid,
  input  logic [63:0]              host_issue_header,
  input  logic [63:0]              host_issue_operand,
  input  logic [63:0]              host_issue_compare,
  input  logic [STREAM_W-1:0]      issue_stream,
  input  logic [STREAM_W-1:0]      response_stream,

  input  logic                     write_reserve,
  output logic                     read_space,
  output logic                     write_space,

  input  logic                     llc_credit_returned,
  input  logic                     rsp_credit_returned,
  input  logic                     host_stage_credit_returned,
  input  logic                     host_credit_returned,
  input  logic                     response_credit_used,
  input  logic                     host_credit_used,
  output logic                     rsp_credit_available,
  output logic                     host_credit_available,

  output logic                     llc_req_valid,
  output logic [LLC_REQ_W-1:0]     llc_req_data,
  output logic                     rsp_valid,
  output logic [FAB_RSP_W-1:0]     rsp_data,
  output logic                     host_valid,
  output logic [SLICE_HOST_W-1:0]  host_data,

  output logic                     empty
);

  localparam int LLC_W = $clog2(SLICE_LLC_CREDITS + 1);
  localparam int RSP_W = $clog2(SLICE_RSP_CREDITS + 1);
  localparam int STAGE_W = $clog2(SLICE_HOST_STAGE_CREDITS + 1);
  localparam int HOST_W = $clog2(HOST_ENTRIES_PER_SLICE + 1);
  localparam int READ_PTR_W = $clog2(CACHE_READ_DEPTH);
  localparam int WRITE_PTR_W = $clog2(CACHE_WRITE_DEPTH);
  localparam int SEQUENCE_W = $clog2(CACHE_READ_DEPTH + CACHE_WRITE_DEPTH + 2) + 1;

  logic [LLC_W-1:0] llc_credits;
  logic [RSP_W-1:0] rsp_credits;
  logic [STAGE_W-1:0] stage_credits;
  logic [HOST_W-1:0] host_credits;
  logic send;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_credits <= LLC_W'(SLICE_LLC_CREDITS);
      rsp_credits <= RSP_W'(SLICE_RSP_CREDITS);
      stage_credits <= STAGE_W'(SLICE_HOST_STAGE_CREDITS);
      host_credits <= HOST_W'(HOST_ENTRIES_PER_SLICE);
    end else begin
      llc_credits <= llc_credits + LLC_W'(llc_credit_returned) - LLC_W'(send);
      rsp_credits <= rsp_credits + RSP_W'(rsp_credit_returned) - RSP_W'(response_credit_used);
      stage_credits <= stage_credits + STAGE_W'(host_stage_credit_returned) - STAGE_W'(host_credit_used);
      host_credits <= host_credits + HOST_W'(host_credit_returned) - HOST_W'(host_credit_used);
    end
  end

  assign rsp_credit_available = rsp_credits != '0;
  assign host_credit_available = stage_credits != '0 && host_credits != '0;

  function automatic logic [READ_PTR_W-1:0] next_read_pointer(input logic [READ_PTR_W-1:0] pointer);
    return (pointer == READ_PTR_W'(CACHE_READ_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [WRITE_PTR_W-1:0] next_write_pointer(input logic [WRITE_PTR_W-1:0] pointer);
    return (pointer == WRITE_PTR_W'(CACHE_WRITE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pending result writes, in issue order
  // packed, because each slot loads on its own gated clock
  logic [CACHE_WRITE_DEPTH-1:0][OFFSET_W-1:0] write_queue_word;
  logic [CACHE_WRITE_DEPTH-1:0][63:0] write_queue_data;
  logic [WRITE_PTR_W-1:0] write_tail;
  logic [WRITE_PTR_W-1:0] write_head;
  logic [WRITE_PTR_W:0] write_count;
  logic [WRITE_PTR_W+1:0] write_reserved;
  logic [SEQUENCE_W-1:0] writes_entered;
  logic [SEQUENCE_W-1:0] writes_sent;

  for (genvar slot = 0; slot < CACHE_WRITE_DEPTH; slot++) begin : g_write_slot
    logic gated_clk;

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && write_tail == WRITE_PTR_W'(slot)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      write_queue_word[slot] <= write_word;
      write_queue_data[slot] <= write_data;
    end
  end

  // pending cache reads, each with the count of writes that must leave before it
  logic [CACHE_READ_DEPTH-1:0][ROW_W-1:0] read_queue_row;
  logic [CACHE_READ_DEPTH-1:0][OFFSET_W-1:0] read_queue_word;
  logic [CACHE_READ_DEPTH-1:0][SEQUENCE_W-1:0] read_queue_after;
  logic [READ_PTR_W-1:0] read_tail;
  logic [READ_PTR_W-1:0] read_head;
  logic [READ_PTR_W:0] read_count;
  logic [SEQUENCE_W-1:0] read_after;

  // A write of the same cycle counts as older than the read, because the read may be for the word whose
  // last holder wrote it two cycles before.
  assign read_after = writes_entered + SEQUENCE_W'(write_valid);

  for (genvar slot = 0; slot < CACHE_READ_DEPTH; slot++) begin : g_read_slot
    logic gated_clk;

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid && read_tail == READ_PTR_W'(slot)),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      read_queue_row[slot] <= read_row;
      read_queue_word[slot] <= read_word;
      read_queue_after[slot] <= read_after;
    end
  end

  // oldest write and oldest read of the cycle, from the queue or straight from their source
  logic write_queued;
  logic read_queued;
  logic write_go;
  logic read_go;
  logic read_head_free;
  logic [OFFSET_W-1:0] send_write_word;
  logic [63:0] send_write_data;
  logic [ROW_W-1:0] send_read_row;
  logic [OFFSET_W-1:0] send_read_word;

  assign write_queued = write_count != '0;
  assign read_queued = read_count != '0;

  // The read at the head may leave with the last write ahead of it. Reads behind the head see younger
  // writes pass while they wait, so the count of writes still ahead can go below zero.
  logic signed [SEQUENCE_W-1:0] writes_ahead;

  assign writes_ahead = $signed(read_queue_after[read_head] - writes_sent);
  assign read_head_free = writes_ahead <= $signed(SEQUENCE_W'(1));

  assign write_go = llc_credits != '0 && (write_queued || write_valid);
  assign read_go = llc_credits != '0 && (read_queued ? read_head_free : read_valid && !write_queued);
  assign send = write_go || read_go;

  assign send_write_word = write_queued ? write_queue_word[write_head] : write_word;
  assign send_write_data = write_queued ? write_queue_data[write_head] : write_data;
  assign send_read_row = read_queued ? read_queue_row[read_head] : read_row;
  assign send_read_word = read_queued ? read_queue_word[read_head] : read_word;

  // queue pointers, passed over by an entry that leaves in its arrival cycle
  logic write_push;
  logic write_pop;
  logic read_push;
  logic read_pop;

  assign write_push = write_valid && (write_queued || !write_go);
  assign write_pop = write_queued && write_go;
  assign read_push = read_valid && (read_queued || !read_go);
  assign read_pop = read_queued && read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tail <= '0;
      write_head <= '0;
      write_count <= '0;
      write_reserved <= '0;
      writes_entered <= '0;
      writes_sent <= '0;
      read_tail <= '0;
      read_head <= '0;
      read_count <= '0;
    end else begin
      if (write_push) begin
        write_tail <= next_write_pointer(write_tail);
      end
      if (write_pop) begin
        write_head <= next_write_pointer(write_head);
      end
      write_count <= write_count + (WRITE_PTR_W+1)'(write_push) - (WRITE_PTR_W+1)'(write_pop);
      write_reserved <= write_reserved + (WRITE_PTR_W+2)'(write_reserve) - (WRITE_PTR_W+2)'(write_go);
      writes_entered <= writes_entered + SEQUENCE_W'(write_valid);
      writes_sent <= writes_sent + SEQUENCE_W'(write_go);
      if (read_push) begin
        read_tail <= next_read_pointer(read_tail);
      end
      if (read_pop) begin
        read_head <= next_read_pointer(read_head);
      end
      read_count <= read_count + (READ_PTR_W+1)'(read_push) - (READ_PTR_W+1)'(read_pop);
    end
  end

  // issue reserves a slot for every result in the alu pipeline
  assign write_space = write_reserved < (WRITE_PTR_W+2)'(CACHE_WRITE_DEPTH);
  assign read_space = read_count != (READ_PTR_W+1)'(CACHE_READ_DEPTH);

  // cache request: the oldest write and the oldest read share one request and one credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_req_valid <= 1'b0;
    end else begin
      llc_req_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      llc_req_data <= '0;
      if (read_go) begin
        llc_req_data[LRQ_RD] <= 1'b1;
        llc_req_data[LRQ_RD_TAG +: 7] <= 7'(send_read_row);
        llc_req_data[LRQ_RD_WORD +: OFFSET_W] <= send_read_word;
      end
      if (write_go) begin
        llc_req_data[LRQ_WR] <= 1'b1;
        llc_req_data[LRQ_WR_WORD +: OFFSET_W] <= send_write_word;
        llc_req_data[LRQ_WR_DATA +: 64] <= send_write_data;
      end
    end
  end

  // fabric response
  localparam int RESPONSE_W = FRS_PORT + 2;

  logic [RESPONSE_W-1:0] issue_response;
  logic [RESPONSE_W-1:0] fp_response;

  always_comb begin
    issue_response = '0;
    issue_response[FRS_DATA +: 64] = (response_status == ST_OK) ? response_value : 64'd0;
    issue_response[FRS_ID +: 9] = response_header[HDR_ID +: 9];
    issue_response[FRS_STREAM +: 3] = response_stream;
    issue_response[FRS_OPCODE +: 4] = response_header[HDR_OPCODE +: 4];
    issue_response[FRS_STATUS +: 2] = response_status;
    issue_response[FRS_PORT +: 2] = response_header[HDR_PORT +: 2];
  end

  always_comb begin
    fp_response = '0;
    fp_response[FRS_DATA +: 64] = fp_response_value;
    fp_response[FRS_ID +: 9] = fp_response_header[HDR_ID +: 9];
    fp_response[FRS_STREAM +: 3] = fp_response_stream;
    fp_response[FRS_OPCODE +: 4] = fp_response_header[HDR_OPCODE +: 4];
    fp_response[FRS_STATUS +: 2] = ST_OK;
    fp_response[FRS_PORT +: 2] = fp_response_header[HDR_PORT +: 2];
  end

  // An fp32 response meets the response of an atomic issued two cycles after it. The later one waits
  // here, and two places are enough: each meeting needs an fp32 issue two cycles before it, and the
  // cycle of that issue had no response of its own.
  logic [1:0] held_count;
  logic [RESPONSE_W-1:0] held_first;
  logic [RESPONSE_W-1:0] held_second;
  logic [1:0] arriving;
  logic [2:0] waiting;

  assign arriving = 2'(fp_response_valid) + 2'(response_valid);
  assign waiting = 3'(held_count) + 3'(arriving);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      held_count <= '0;
    end else begin
      rsp_valid <= waiting != '0;
      held_count <= (waiting == '0) ? 2'd0 : 2'(waiting - 1'b1);
    end
  end

  // oldest first: held responses, the fp32 result, the response of the issue
  always_ff @(posedge clk) begin
    if (waiting >= 3'd2) begin
      held_first <= (held_count == 2'd2) ? held_second : (held_count == 2'd1 && fp_response_valid) ? fp_response
                                                                                                 : issue_response;
    end
    if (waiting == 3'd3) begin
      held_second <= (held_count == 2'd2 && fp_response_valid) ? fp_response : issue_response;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting != '0) begin
      rsp_data <= '0;
      rsp_data[RESPONSE_W-1:0] <= (held_count != '0) ? held_first : fp_response_valid ? fp_response : issue_response;
    end
  end

  // host atomic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= host_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (host_issue_valid) begin
      host_data <= '0;
      host_data[SRQ_OPCODE +: 4] <= host_issue_header[HDR_OPCODE +: 4];
      host_data[SRQ_STREAM +: 3] <= issue_stream;
      host_data[SRQ_ID +: 9] <= host_issue_header[HDR_ID +: 9];
      host_data[SRQ_PORT +: 2] <= host_issue_header[HDR_PORT +: 2];
      host_data[SRQ_WORD +: WORD_W] <= host_issue_header[HDR_WORD +: WORD_W];
      host_data[SRQ_OPERAND +: 64] <= host_issue_operand;
      host_data[SRQ_COMPARE +: 64] <= host_issue_compare;
    end
  end

  assign empty = !llc_req_valid && !rsp_valid && !host_valid && !write_queued && !read_queued &&
                 held_count == '0;

endmodule
