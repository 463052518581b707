module aou_slice
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]  scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]  scan_out,
  input  logic [19:0]                   window_base,
  input  logic                          req_valid,
  input  logic [SLICE_REQ_W-1:0]        req_data,
  output logic                          req_credit,
  output logic                          rsp_valid,
  output logic [FAB_RSP_W-1:0]          rsp_data,
  input  logic                          rsp_credit,
  output logic                          host_valid,
  output logic [SLICE_HOST_W-1:0]       host_data,
  input  logic                          host_stage_credit,
  input  logic                          host_credit,
  output logic                          llc_req_valid,
  output logic [LLC_REQ_W-1:0]          llc_req_data,
  input  logic                          llc_req_credit,
  input  logic                          llc_ret_valid,
  input  logic [LLC_RET_W-1:0]          llc_ret_data,
  input  logic                          bias_wr_valid,
  input  logic [13:0]                   bias_wr_page,
  input  logic                          bias_wr_value,
  output logic                          bias_wr_done,
  input  logic                          init_start,
  output logic                          init_done,
  output logic                          idle,
  input  logic                          bist_mode,
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [4:0]                    bist_fail
);

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic                   in_valid;
  logic [SLICE_REQ_W-1:0] in_data;
  logic [19:0]            window_base_q;
  logic                   rsp_credit_q;
  logic                   host_stage_credit_q;
  logic                   host_credit_q;
  logic                   llc_credit_q;
  logic                   fill_valid;
  logic [LLC_RET_W-1:0]   fill_data;
  logic                   bias_update_valid;
  logic [13:0]            bias_update_page;
  logic                   bias_update_value;
  logic                   init_start_q;
  logic                   bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      rsp_credit_q <= 1'b0;
      host_stage_credit_q <= 1'b0;
      host_credit_q <= 1'b0;
      llc_credit_q <= 1'b0;
      fill_valid <= 1'b0;
      bias_update_valid <= 1'b0;
      init_start_q <= 1'b0;
      bist_start_q <= 1'b0;
      window_base_q <= '0;
    end else begin
      in_valid <= req_valid;
      rsp_credit_q <= rsp_credit;
      host_stage_credit_q <= host_stage_credit;
      host_credit_q <= host_credit;
      llc_credit_q <= llc_req_credit;
      fill_valid <= llc_ret_valid;
      bias_update_valid <= bias_wr_valid;
      init_start_q <= init_start;
      bist_start_q <= bist_start;
      window_base_q <= window_base;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= req_data;
    fill_data <= llc_ret_data;
    bias_update_page <= bias_wr_page;
    bias_update_value <= bias_wr_value;
  end

  logic [ROW_W-1:0] fill_row;
  logic             fill_error;

  assign fill_row = fill_data[LRT_TAG +: ROW_W];
  assign fill_error = fill_data[LRT_ERROR];

  // ingress
  logic                      slot_freed;
  logic                      lookup_valid;
  logic [13:0]               lookup_page;
  logic                      lookup_bias;
  logic [OFFSET_W-1:0]       match_word;
  logic [HAZ_ENTRIES-1:0]    match_hits;
  logic [HAZ_ENTRIES-1:0]    entry_freed;
  logic                      alloc_ready;
  logic [HAZ_ENTRIES-1:0]    alloc_entry;
  logic [ROW_W-1:0]          alloc_row;
  logic [HAZ_ENTRIES-1:0]    entry_select;
  logic                      alloc_valid;
  logic [OFFSET_W-1:0]       alloc_word;
  logic                      join_valid;
  logic [HAZ_ENTRIES-1:0]    join_entry;
  logic                      read_space;
  logic [STREAMS-1:0]        queue_full;
  logic                      accept_valid;
  logic [STREAM_W-1:0]       accept_stream;
  logic                      queue_write_valid;
  logic [STREAM_W-1:0]       queue_write_stream;
  logic [63:0]               queue_write_header;
  logic [63:0]               queue_write_operand;
  logic [63:0]               queue_write_compare;
  logic [ROW_W-1:0]          queue_write_row;
  logic                      cache_read_valid;
  logic [ROW_W-1:0]          cache_read_row;
  logic [OFFSET_W-1:0]       cache_read_word;
  logic                      ingress_empty;
  logic [HAZ_ENTRIES-1:0]    entry_ready;
  logic [HAZ_ENTRIES-1:0]    entry_error;
  logic [HAZ_ENTRIES-1:0]    entry_held;

  aou_slice_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .window_base(window_base_q),
    .slot_freed(slot_freed),
    .lookup_valid(lookup_valid),
    .lookup_page(lookup_page),
    .lookup_bias(lookup_bias),
    .match_word(match_word),
    .match_hits(match_hits),
    .entry_freed(entry_freed),
    .alloc_ready(alloc_ready),
    .alloc_entry(alloc_entry),
    .alloc_row(alloc_row),
    .entry_select(entry_select),
    .entry_error(entry_error),
    .alloc_valid(alloc_valid),
    .alloc_word(alloc_word),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .read_space(read_space),
    .queue_full(queue_full),
    .accept_valid(accept_valid),
    .accept_stream(accept_stream),
    .write_valid(queue_write_valid),
    .write_stream(queue_write_stream),
    .write_header(queue_write_header),
    .write_operand(queue_write_operand),
    .write_compare(queue_write_compare),
    .write_row(queue_write_row),
    .read_valid(cache_read_valid),
    .read_row(cache_read_row),
    .read_word(cache_read_word),
    .empty(ingress_empty)
  );

  // bias table
  logic        bias_update_done;
  logic        bias_init_done;
  logic        bist_bias_en;
  logic        bist_bias_we;
  logic [7:0]  bist_bias_addr;
  logic [63:0] bist_bias_wr_data;
  logic [63:0] bist_bias_rd_data;

  aou_bias_table u_bias (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .init_start(init_start_q),
    .init_done(bias_init_done),
    .lookup_valid(lookup_valid),
    .lookup_page(lookup_page),
    .lookup_bias(lookup_bias),
    .update_valid(bias_update_valid),
    .update_page(bias_update_page),
    .update_value(bias_update_value),
    .update_done(bias_update_done),
    .bist_en(bist_bias_en),
    .bist_we(bist_bias_we),
    .bist_addr(bist_bias_addr),
    .bist_wr_data(bist_bias_wr_data),
    .bist_rd_data(bist_bias_rd_data)
  );

  // hazard table
  logic                   issue_release;
  logic [HAZ_ENTRIES-1:0] issue_entry;
  logic                   issue_write;
  logic                   hazard_empty;

  aou_hazard_table u_hazard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .match_word(match_word),
    .match_hits(match_hits),
    .entry_freed(entry_freed),
    .alloc_ready(alloc_ready),
    .alloc_entry(alloc_entry),
    .alloc_row(alloc_row),
    .entry_select(entry_select),
    .alloc_valid(alloc_valid),
    .alloc_word(alloc_word),
    .join_valid(join_valid),
    .join_entry(join_entry),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_error(fill_error),
    .issue_release(issue_release),
    .issue_entry(issue_entry),
    .issue_write(issue_write),
    .entry_ready(entry_ready),
    .entry_error(entry_error),
    .entry_held(entry_held),
    .empty(hazard_empty)
  );

  // stream queues
  logic [STREAMS-1:0] unread;
  logic               queue_read_valid;
  logic [STREAMS-1:0] queue_read_stream;
  logic [ROW_W-1:0]   queue_read_row;
  logic [63:0]        queue_read_header;
  logic [63:0]        queue_read_operand;
  logic [63:0]        queue_read_compare;
  logic               commit_valid;
  logic [STREAMS-1:0] commit_stream;
  logic               squash_valid;
  logic [STREAMS-1:0] squash_stream;
  logic               queues_empty;
  logic [2:0]         bist_queue_wr_en;
  logic [2:0]         bist_queue_rd_en;
  logic [6:0]         bist_queue_addr;
  logic [63:0]        bist_queue_wr_data;

  aou_stream_queues u_queues (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .accept_valid(accept_valid),
    .accept_stream(accept_stream),
    .queue_full(queue_full),
    .write_valid(queue_write_valid),
    .write_stream(queue_write_stream),
    .write_header(queue_write_header),
    .write_operand(queue_write_operand),
    .write_compare(queue_write_compare),
    .write_row(queue_write_row),
    .unread(unread),
    .read_valid(queue_read_valid),
    .read_stream(queue_read_stream),
    .read_row(queue_read_row),
    .read_header(queue_read_header),
    .read_operand(queue_read_operand),
    .read_compare(queue_read_compare),
    .commit_valid(commit_valid),
    .commit_stream(commit_stream),
    .squash_valid(squash_valid),
    .squash_stream(squash_stream),
    .empty(queues_empty),
    .bist_wr_en(bist_queue_wr_en),
    .bist_rd_en(bist_queue_rd_en),
    .bist_addr(bist_queue_addr),
    .bist_wr_data(bist_queue_wr_data)
  );

  // target store
  logic [63:0]                   store_value;
  logic                          push_valid;
  logic [ROW_W-1:0]              push_row;
  logic [63:0]                   push_data;
  logic [$clog2(WB_DEPTH+1)-1:0] buffer_used;
  logic                          store_empty;
  logic                          bist_target_wr_en;
  logic                          bist_target_rd_en;
  logic [5:0]                    bist_target_addr;
  logic [63:0]                   bist_target_wr_data;
  logic [63:0]                   bist_target_rd_data;

  aou_target_store u_target_store (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .read_valid(queue_read_valid),
    .read_row(queue_read_row),
    .read_value(store_value),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_data(fill_data[LRT_DATA +: 64]),
    .push_valid(push_valid),
    .push_row(push_row),
    .push_data(push_data),
    .alloc_valid(alloc_valid),
    .alloc_row(alloc_row),
    .buffer_used(buffer_used),
    .empty(store_empty),
    .bist_wr_en(bist_target_wr_en),
    .bist_rd_en(bist_target_rd_en),
    .bist_addr(bist_target_addr),
    .bist_wr_data(bist_target_wr_data),
    .bist_rd_data(bist_target_rd_data)
  );

  // issue
  logic                cache_write_valid;
  logic [OFFSET_W-1:0] cache_write_word;
  logic [63:0]         cache_write_data;
  logic                response_valid;
  logic [1:0]          response_status;
  logic [63:0]         response_value;
  logic [63:0]         response_header;
  logic [STREAM_W-1:0] response_stream;
  logic                fp_response_valid;
  logic [63:0]         fp_response_value;
  logic [HDR_HOST-1:0] fp_response_header;
  logic [STREAM_W-1:0] fp_response_stream;
  logic                host_issue_valid;
  logic [63:0]         host_issue_header;
  logic [63:0]         host_issue_operand;
  logic [63:0]         host_issue_compare;
  logic [STREAM_W-1:0] issue_stream;
  logic                write_reserve;
  logic                write_space;
  logic                response_credit_used;
  logic                host_credit_used;
  logic                rsp_credit_available;
  logic                host_credit_available;
  logic                issue_empty;

  aou_slice_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .unread(unread),
    .read_valid(queue_read_valid),
    .read_stream(queue_read_stream),
    .read_row(queue_read_row),
    .read_header(queue_read_header),
    .read_operand(queue_read_operand),
    .read_compare(queue_read_compare),
    .commit_valid(commit_valid),
    .commit_stream(commit_stream),
    .squash_valid(squash_valid),
    .squash_stream(squash_stream),
    .store_value(store_value),
    .buffer_used(buffer_used),
    .push_valid(push_valid),
    .push_row(push_row),
    .push_data(push_data),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_error(fill_error),
    .entry_ready(entry_ready),
    .entry_error(entry_error),
    .entry_held(entry_held),
    .entry_select(entry_select),
    .issue_release(issue_release),
    .issue_entry(issue_entry),
    .issue_write(issue_write),
    .write_space(write_space),
    .rsp_credit_available(rsp_credit_available),
    .host_credit_available(host_credit_available),
    .write_reserve(write_reserve),
    .response_credit_used(response_credit_used),
    .host_credit_used(host_credit_used),
    .cache_write_valid(cache_write_valid),
    .cache_write_word(cache_write_word),
    .cache_write_data(cache_write_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_value(response_value),
    .response_header(response_header),
    .response_stream(response_stream),
    .fp_response_valid(fp_response_valid),
    .fp_response_value(fp_response_value),
    .fp_response_header(fp_response_header),
    .fp_response_stream(fp_response_stream),
    .host_issue_valid(host_issue_valid),
    .host_issue_header(host_issue_header),
    .host_issue_operand(host_issue_operand),
    .host_issue_compare(host_issue_compare),
    .issue_stream(issue_stream),
    .empty(issue_empty)
  );

  // egress
  logic egress_empty;

  aou_slice_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(cache_read_valid),
    .read_row(cache_read_row),
    .read_word(cache_read_word),
    .write_valid(cache_write_valid),
    .write_word(cache_write_word),
    .write_data(cache_write_data),
    .response_valid(response_valid),
    .response_status(response_status),
    .response_value(response_value),
    .response_header(response_header),
    .fp_response_valid(fp_response_valid),
    .fp_response_value(fp_response_value),
    .fp_response_header(fp_response_header),
    .fp_response_stream(fp_response_stream),
    .host_issue_valid(host_issue_valid),
    .host_issue_header(host_issue_header),
    .host_issue_operand(host_issue_operand),
    .host_issue_compare(host_issue_compare),
    .issue_stream(issue_stream),
    .response_stream(response_stream),
    .write_reserve(write_reserve),
    .read_space(read_space),
    .write_space(write_space),
    .llc_credit_returned(llc_credit_q),
    .rsp_credit_returned(rsp_credit_q),
    .host_stage_credit_returned(host_stage_credit_q),
    .host_credit_returned(host_credit_q),
    .response_credit_used(response_credit_used),
    .host_credit_used(host_credit_used),
    .rsp_credit_available(rsp_credit_available),
    .host_credit_available(host_credit_available),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .host_valid(host_valid),
    .host_data(host_data),
    .empty(egress_empty)
  );

  // memory test
  logic                bist_busy;
  logic                bist_done_engine;
  logic [4:0]          bist_fail_engine;
  logic [2:0][63:0]    bist_queue_rd_data;

  assign bist_queue_rd_data = {queue_read_compare, queue_read_operand, queue_read_header};

  aou_slice_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start_q),
    .busy(bist_busy),
    .done(bist_done_engine),
    .fail(bist_fail_engine),
    .queue_wr_en(bist_queue_wr_en),
    .queue_rd_en(bist_queue_rd_en),
    .queue_addr(bist_queue_addr),
    .queue_wr_data(bist_queue_wr_data),
    .queue_rd_data(bist_queue_rd_data),
    .target_wr_en(bist_target_wr_en),
    .target_rd_en(bist_target_rd_en),
    .target_addr(bist_target_addr),
    .target_wr_data(bist_target_wr_data),
    .target_rd_data(bist_target_rd_data),
    .bias_en(bist_bias_en),
    .bias_we(bist_bias_we),
    .bias_addr(bist_bias_addr),
    .bias_wr_data(bist_bias_wr_data),
    .bias_rd_data(bist_bias_rd_data)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
      bias_wr_done <= 1'b0;
      init_done <= 1'b0;
      idle <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      req_credit <= slot_freed;
      bias_wr_done <= bias_update_done;
      init_done <= bias_init_done;
      idle <= !in_valid && ingress_empty && hazard_empty && queues_empty && issue_empty &&
              store_empty && egress_empty;
      bist_done <= bist_done_engine;
      bist_fail <= bist_fail_engine;
    end
  end

endmodule
