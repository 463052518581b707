module aou_slice_egress
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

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

  input  logic                     host_issue_valid,
  input  logic [63:0]              host_issue_header,
  input  logic [63:0]              host_issue_operand,
  input  logic [63:0]              host_issue_compare,
  input  logic [STREAM_W-1:0]      issue_stream,
  input  logic [STREAM_W-1:0]      response_stream,

  input  logic                     llc_credit_returned,
  input  logic                     rsp_credit_returned,
  input  logic                     host_stage_credit_returned,
  input  logic                     host_credit_returned,
  input  logic                     read_credit_used,
  input  logic                     write_credit_used,
  input  logic                     response_credit_used,
  input  logic                     host_credit_used,
  output logic                     llc_credit_available,
  output logic                     llc_credit_spare,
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

  logic [LLC_W-1:0] llc_credits;
  logic [RSP_W-1:0] rsp_credits;
  logic [STAGE_W-1:0] stage_credits;
  logic [HOST_W-1:0] host_credits;

  // credits are taken when the output is reserved, two cycles ahead for an fp result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_credits <= LLC_W'(SLICE_LLC_CREDITS);
      rsp_credits <= RSP_W'(SLICE_RSP_CREDITS);
      stage_credits <= STAGE_W'(SLICE_HOST_STAGE_CREDITS);
      host_credits <= HOST_W'(HOST_ENTRIES_PER_SLICE);
    end else begin
      llc_credits <= llc_credits + LLC_W'(llc_credit_returned) - LLC_W'(read_credit_used) - LLC_W'(write_credit_used);
      rsp_credits <= rsp_credits + RSP_W'(rsp_credit_returned) - RSP_W'(response_credit_used);
      stage_credits <= stage_credits + STAGE_W'(host_stage_credit_returned) - STAGE_W'(host_credit_used);
      host_credits <= host_credits + HOST_W'(host_credit_returned) - HOST_W'(host_credit_used);
    end
  end

  assign llc_credit_available = llc_credits != '0;
  assign llc_credit_spare = llc_credits > LLC_W'(1);
  assign rsp_credit_available = rsp_credits != '0;
  assign host_credit_available = stage_credits != '0 && host_credits != '0;

  // cache request: the read of a new entry and a result write share one request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llc_req_valid <= 1'b0;
    end else begin
      llc_req_valid <= read_valid || write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid || write_valid) begin
      llc_req_data <= '0;
      if (read_valid) begin
        llc_req_data[LRQ_RD] <= 1'b1;
        llc_req_data[LRQ_RD_TAG +: 7] <= 7'(read_row);
        llc_req_data[LRQ_RD_WORD +: OFFSET_W] <= read_word;
      end
      if (write_valid) begin
        llc_req_data[LRQ_WR] <= 1'b1;
        llc_req_data[LRQ_WR_WORD +: OFFSET_W] <= write_word;
        llc_req_data[LRQ_WR_DATA +: 64] <= write_data;
      end
    end
  end

  // fabric response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      rsp_data <= '0;
      rsp_data[FRS_DATA +: 64] <= (response_status == ST_OK) ? response_value : 64'd0;
      rsp_data[FRS_ID +: 9] <= response_header[HDR_ID +: 9];
      rsp_data[FRS_STREAM +: 3] <= response_stream;
      rsp_data[FRS_OPCODE +: 4] <= response_header[HDR_OPCODE +: 4];
      rsp_data[FRS_STATUS +: 2] <= response_status;
      rsp_data[FRS_PORT +: 2] <= response_header[HDR_PORT +: 2];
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

  assign empty = !llc_req_valid && !rsp_valid && !host_valid;

endmodule
