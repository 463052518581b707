`timescale 1ns / 1ps

module slice_tb;

  import aou_pkg::*;

  localparam int STAGE_CREDIT_DELAY = 2;
  localparam int HOST_CREDIT_DELAY = 12;
  localparam logic [19:0] WINDOW = 20'h12345;
  localparam logic [13:0] DEVICE_PAGE = 14'd1;
  localparam logic [13:0] SECOND_DEVICE_PAGE = 14'd77;
  localparam logic [13:0] HOST_PAGE = 14'd2;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                         rst_n;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;
  logic                         req_valid;
  logic [SLICE_REQ_W-1:0]       req_data;
  logic                         req_credit;
  logic                         rsp_valid;
  logic [FAB_RSP_W-1:0]         rsp_data;
  logic                         rsp_credit;
  logic                         host_valid;
  logic [SLICE_HOST_W-1:0]      host_data;
  logic                         host_stage_credit;
  logic                         host_credit;
  logic                         llc_req_valid;
  logic [LLC_REQ_W-1:0]         llc_req_data;
  logic                         llc_req_credit;
  logic                         llc_ret_valid;
  logic [LLC_RET_W-1:0]         llc_ret_data;
  logic                         bias_wr_valid;
  logic [13:0]                  bias_wr_page;
  logic                         bias_wr_value;
  logic                         bias_wr_done;
  logic                         init_start;
  logic                         init_done;
  logic                         idle;
  logic                         bist_mode;
  logic                         bist_start;
  logic                         bist_done;
  logic [4:0]                   bist_fail;

  aou_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .window_base(WINDOW),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_credit(rsp_credit),
    .host_valid(host_valid),
    .host_data(host_data),
    .host_stage_credit(host_stage_credit),
    .host_credit(host_credit),
    .llc_req_valid(llc_req_valid),
    .llc_req_data(llc_req_data),
    .llc_req_credit(llc_req_credit),
    .llc_ret_valid(llc_ret_valid),
    .llc_ret_data(llc_ret_data),
    .bias_wr_valid(bias_wr_valid),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .bias_wr_done(bias_wr_done),
    .init_start(init_start),
    .init_done(init_done),
    .idle(idle),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Cycles from an output to the credit that the top returns for it. The defaults give the loops of the
  // top: 7 cycles for an ingress slot, 5 for a response and 6 for a cache request, and a fill 20 cycles
  // after its read left the slice.
  int round_trip = 19;
  int req_credit_delay = 2;
  int llc_credit_delay = 2;
  int rsp_credit_delay = 1;

  initial begin
    void'($value$plusargs("round_trip=%d", round_trip));
    void'($value$plusargs("req_delay=%d", req_credit_delay));
    void'($value$plusargs("llc_delay=%d", llc_credit_delay));
    void'($value$plusargs("rsp_delay=%d", rsp_credit_delay));
  end

  longint unsigned cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // value arithmetic
  function automatic logic [63:0] initial_value(input logic [24:0] word);
    return {7'h11, word, 7'h22, word} ^ 64'h5a5a_0000_0000_a5a5;
  endfunction

  function automatic logic [31:0] float_of_int(input int unsigned value);
    int position;
    if (value == 0) begin
      return 32'd0;
    end
    position = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        position = bit_index;
      end
    end
    return {1'b0, 8'(position + 127), 23'((value << (23 - position)) & 32'h7fffff)};
  endfunction

  function automatic int int_of_float(input logic [31:0] bits);
    int exponent;
    logic [23:0] mantissa;
    if (bits == 32'd0) begin
      return 0;
    end
    exponent = int'(bits[30:23]) - 127;
    mantissa = {1'b1, bits[22:0]};
    if (bits[31] || exponent < 0 || exponent > 23) begin
      return -1;
    end
    if ((mantissa & ((24'd1 << (23 - exponent)) - 1)) != 0) begin
      return -1;
    end
    return int'(mantissa >> (23 - exponent));
  endfunction

  function automatic logic [63:0] apply(input logic [3:0] opcode, input logic [63:0] old_value,
                                        input logic [63:0] operand, input logic [63:0] compare);
    case (opcode)
      OP_ADD: return old_value + operand;
      OP_SMIN: return ($signed(old_value) < $signed(operand)) ? old_value : operand;
      OP_SMAX: return ($signed(old_value) > $signed(operand)) ? old_value : operand;
      OP_UMIN: return (old_value < operand) ? old_value : operand;
      OP_UMAX: return (old_value > operand) ? old_value : operand;
      OP_AND: return old_value & operand;
      OP_OR: return old_value | operand;
      OP_XOR: return old_value ^ operand;
      OP_SWAP: return operand;
      OP_CAS: return (old_value == compare) ? operand : old_value;
      OP_FADD: begin
        int left;
        int right;
        left = int_of_float(old_value[31:0]);
        right = int_of_float(operand[31:0]);
        if (left < 0 || right < 0) begin
          $display("ERROR: fadd operands outside the bench's integer floats");
          return old_value;
        end
        return {old_value[63:32], float_of_int(left + right)};
      end
      default: return old_value;
    endcase
  endfunction

  // bench view of bias and window
  bit device_page [logic [13:0]];

  function automatic logic [24:0] offset_of(input logic [47:0] address);
    return address[27:3];
  endfunction

  function automatic logic [47:0] device_address(input logic [13:0] page, input int word_index);
    return {WINDOW, page, 14'(word_index * 8)};
  endfunction

  // requests
  typedef struct {
    logic [3:0]  opcode;
    logic [2:0]  stream;
    logic [8:0]  id;
    logic [1:0]  port;
    logic [47:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
  } request_t;

  typedef enum int {KIND_DEVICE, KIND_HOST, KIND_REQUEST_ERROR} kind_t;

  typedef struct {
    request_t request;
    kind_t    kind;
  } outstanding_t;

  request_t send_queue[$];
  outstanding_t outstanding [logic [10:0]];
  logic [8:0] order_queue [logic [27:0]][$];
  logic [63:0] model [logic [24:0]];
  bit error_word [logic [24:0]];
  int req_credits = SLICE_REQ_CREDITS;
  logic [10:0] next_key = '0;
  bit send_pause = 1'b0;
  int sent = 0;
  int answered = 0;
  int host_seen = 0;
  longint unsigned first_send_cycle;
  longint unsigned last_answer_cycle;
  longint unsigned first_answer_cycle;

  function automatic kind_t kind_of(input request_t request);
    if (request.address[2:0] != 3'd0 || request.opcode > OP_FADD) begin
      return KIND_REQUEST_ERROR;
    end
    if (request.address[47:28] != WINDOW || !device_page.exists(request.address[27:14])) begin
      return KIND_HOST;
    end
    return KIND_DEVICE;
  endfunction

  function automatic logic [63:0] model_value(input logic [24:0] word);
    if (model.exists(word)) begin
      return model[word];
    end
    return initial_value(word);
  endfunction

  task automatic queue_request(input logic [3:0] opcode, input logic [2:0] stream, input logic [47:0] address,
                               input logic [63:0] operand, input logic [63:0] compare);
    request_t request;
    request.opcode = opcode;
    request.stream = stream;
    request.id = next_key[8:0];
    request.port = next_key[10:9];
    request.address = address;
    request.operand = operand;
    request.compare = compare;
    next_key = next_key + 11'd1;
    send_queue.push_back(request);
  endtask

  longint unsigned req_due[$];

  always @(posedge clk) begin
    req_valid <= 1'b0;
    if (!rst_n) begin
      req_credits = SLICE_REQ_CREDITS;
      req_due.delete();
    end else begin
      if (req_credit) begin
        req_due.push_back(cycle + req_credit_delay);
      end
      if (req_due.size() != 0 && req_due[0] <= cycle) begin
        void'(req_due.pop_front());
        req_credits++;
        if (req_credits > SLICE_REQ_CREDITS) begin
          fail("more ingress credits returned than taken");
        end
      end
      if (send_queue.size() != 0 && req_credits > 0 && init_done && !send_pause) begin
        request_t request;
        outstanding_t entry;
        request = send_queue.pop_front();
        entry.request = request;
        entry.kind = kind_of(request);
        if (outstanding.exists({request.port, request.id})) begin
          fail("bench reused an outstanding identifier");
        end
        outstanding[{request.port, request.id}] = entry;
        if (entry.kind == KIND_DEVICE) begin
          order_queue[{request.stream, offset_of(request.address)}].push_back(request.id);
        end
        if (sent == 0) begin
          first_send_cycle = cycle;
        end
        sent++;
        req_credits--;
        req_valid <= 1'b1;
        req_data <= {request.compare, request.operand, request.address[47:3], request.address[2:0] != 3'd0,
                     request.port, request.id, request.stream, request.opcode};
      end
    end
  end

  // responses
  bit rsp_stall = 1'b0;
  int rsp_owed = 0;
  longint unsigned rsp_due[$];

  always @(posedge clk) begin
    rsp_credit <= 1'b0;
    if (!rst_n) begin
      rsp_due.delete();
    end else begin
      if (rsp_valid) begin
        logic [10:0] key;
        outstanding_t entry;
        logic [1:0] status;
        logic [63:0] value;
        logic [24:0] word;
        key = {rsp_data[FRS_PORT +: 2], rsp_data[FRS_ID +: 9]};
        status = rsp_data[FRS_STATUS +: 2];
        value = rsp_data[FRS_DATA +: 64];
        rsp_due.push_back(cycle + rsp_credit_delay);
        if (!outstanding.exists(key)) begin
          fail($sformatf("response for unknown request %h", key));
        end else begin
          entry = outstanding[key];
          outstanding.delete(key);
          word = offset_of(entry.request.address);
          if (rsp_data[FRS_STREAM +: 3] != entry.request.stream || rsp_data[FRS_OPCODE +: 4] != entry.request.opcode) begin
            fail($sformatf("response %h carries the wrong stream or opcode", key));
          end
          if (rsp_data[95:84] != '0) begin
            fail("reserved response bits set");
          end
          case (entry.kind)
            KIND_REQUEST_ERROR: begin
              if (status != ST_REQUEST_ERROR || value != 64'd0) begin
                fail($sformatf("request %h expected REQUEST_ERROR, got status %0d", key, status));
              end
            end
            KIND_HOST: begin
              fail($sformatf("host atomic %h answered by the slice", key));
            end
            default: begin
              logic [8:0] expected_id;
              expected_id = order_queue[{entry.request.stream, word}].pop_front();
              if (expected_id != entry.request.id) begin
                fail($sformatf("stream %0d word %h answered id %0d before id %0d", entry.request.stream, word,
                               entry.request.id, expected_id));
              end
              if (error_word.exists(word)) begin
                if (status != ST_DATA_ERROR || value != 64'd0) begin
                  fail($sformatf("request %h on an error word got status %0d", key, status));
                end
              end else if (status != ST_OK) begin
                fail($sformatf("request %h got status %0d", key, status));
              end else begin
                if (value != model_value(word)) begin
                  fail($sformatf("request %h op %0d word %h returned %h, expected %h", key, entry.request.opcode,
                                 word, value, model_value(word)));
                end
                model[word] = apply(entry.request.opcode, value, entry.request.operand, entry.request.compare);
              end
            end
          endcase
        end
        if (answered == 0) begin
          first_answer_cycle = cycle;
        end
        answered++;
        last_answer_cycle = cycle;
      end
      if (!rsp_stall && rsp_due.size() != 0 && rsp_due[0] <= cycle) begin
        void'(rsp_due.pop_front());
        rsp_credit <= 1'b1;
      end
    end
  end

  // host atomics
  bit host_stall = 1'b0;
  longint unsigned stage_due[$];
  longint unsigned host_due[$];

  always @(posedge clk) begin
    host_stage_credit <= 1'b0;
    host_credit <= 1'b0;
    if (!rst_n) begin
      stage_due.delete();
      host_due.delete();
    end else begin
      if (host_valid) begin
        logic [10:0] key;
        outstanding_t entry;
        key = {host_data[SRQ_PORT +: 2], host_data[SRQ_ID +: 9]};
        stage_due.push_back(cycle + STAGE_CREDIT_DELAY);
        host_due.push_back(cycle + HOST_CREDIT_DELAY);
        if (!outstanding.exists(key)) begin
          fail($sformatf("host atomic for unknown request %h", key));
        end else begin
          entry = outstanding[key];
          outstanding.delete(key);
          if (entry.kind != KIND_HOST) begin
            fail($sformatf("request %h went to the host", key));
          end
          if (host_data[SRQ_OPCODE +: 4] != entry.request.opcode || host_data[SRQ_STREAM +: 3] != entry.request.stream ||
              host_data[SRQ_WORD +: 45] != entry.request.address[47:3] || host_data[SRQ_MISALIGNED] ||
              host_data[SRQ_OPERAND +: 64] != entry.request.operand ||
              host_data[SRQ_COMPARE +: 64] != entry.request.compare) begin
            fail($sformatf("host atomic %h has wrong fields", key));
          end
        end
        host_seen++;
      end
      if (!host_stall && stage_due.size() != 0 && stage_due[0] <= cycle) begin
        void'(stage_due.pop_front());
        host_stage_credit <= 1'b1;
      end
      if (!host_stall && host_due.size() != 0 && host_due[0] <= cycle) begin
        void'(host_due.pop_front());
        host_credit <= 1'b1;
      end
    end
  end

  // last-level cache
  typedef struct {
    longint unsigned due;
    logic [6:0]      tag;
    logic [63:0]     data;
    logic            error;
  } return_t;

  logic [63:0] memory [logic [24:0]];
  return_t returns[$];
  longint unsigned llc_due[$];
  bit llc_stall = 1'b0;
  bit tag_busy [logic [6:0]];
  int reads_out = 0;
  int reads_sent = 0;

  function automatic logic [63:0] memory_value(input logic [24:0] word);
    if (memory.exists(word)) begin
      return memory[word];
    end
    return initial_value(word);
  endfunction

  always @(posedge clk) begin
    llc_req_credit <= 1'b0;
    llc_ret_valid <= 1'b0;
    if (!rst_n) begin
      returns.delete();
      llc_due.delete();
      tag_busy.delete();
      reads_out = 0;
    end else begin
      if (llc_req_valid) begin
        logic [24:0] read_word;
        logic [24:0] write_word;
        logic [6:0] tag;
        read_word = llc_req_data[LRQ_RD_WORD +: 25];
        write_word = llc_req_data[LRQ_WR_WORD +: 25];
        tag = llc_req_data[LRQ_RD_TAG +: 7];
        llc_due.push_back(cycle + llc_credit_delay);
        if (llc_req_data[125:123] != '0) begin
          fail("reserved cache request bits set");
        end
        if (llc_req_data[LRQ_WR]) begin
          if (error_word.exists(write_word)) begin
            fail($sformatf("write to error word %h", write_word));
          end
          memory[write_word] = llc_req_data[LRQ_WR_DATA +: 64];
        end
        if (llc_req_data[LRQ_RD]) begin
          return_t entry;
          if (tag_busy.exists(tag)) begin
            fail($sformatf("read tag %h reused while outstanding", tag));
          end
          tag_busy[tag] = 1'b1;
          reads_out++;
          reads_sent++;
          if (reads_out > HAZ_ENTRIES) begin
            fail("more reads outstanding than hazard entries");
          end
          entry.due = cycle + round_trip - 1;
          entry.tag = tag;
          entry.data = memory_value(read_word);
          entry.error = error_word.exists(read_word);
          returns.push_back(entry);
        end
      end
      if (returns.size() != 0 && returns[0].due <= cycle) begin
        return_t entry;
        entry = returns.pop_front();
        tag_busy.delete(entry.tag);
        reads_out--;
        llc_ret_valid <= 1'b1;
        llc_ret_data <= {entry.error, entry.tag, entry.error ? 64'hdead_dead_dead_dead : entry.data};
      end
      if (!llc_stall && llc_due.size() != 0 && llc_due[0] <= cycle) begin
        void'(llc_due.pop_front());
        llc_req_credit <= 1'b1;
      end
    end
  end

  // trace of the slice ports
  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (req_valid) begin
        $display("%0d req id %h op %0d stream %0d word %h", cycle, req_data[15:7], req_data[3:0], req_data[6:4],
                 req_data[43:19]);
      end
      if (llc_req_valid) begin
        $display("%0d llc rd %0d tag %h word %h wr %0d word %h data %h", cycle, llc_req_data[0], llc_req_data[7:1],
                 llc_req_data[32:8], llc_req_data[33], llc_req_data[58:34], llc_req_data[122:59]);
      end
      if (llc_ret_valid) begin
        $display("%0d ret tag %h data %h error %0d", cycle, llc_ret_data[70:64], llc_ret_data[63:0], llc_ret_data[71]);
      end
      if (rsp_valid) begin
        $display("%0d rsp id %h status %0d data %h", cycle, rsp_data[72:64], rsp_data[81:80], rsp_data[63:0]);
      end
    end
  end

  // a third response waiting behind the response register would be lost
  always @(posedge clk) begin
    if (rst_n && dut.u_egress.held_count == 2'd2 && dut.u_egress.fp_response_valid && dut.u_egress.response_valid) begin
      fail("response lost behind two held responses");
    end
  end

  // internal events, to see that the random mix reaches them
  int event_push = 0;
  int event_late = 0;
  int event_forward = 0;
  int event_fp_busy = 0;
  int event_buffer_full = 0;
  int event_bypass = 0;
  int event_woken = 0;
  int event_join_last = 0;
  int event_held = 0;
  int event_read_behind_write = 0;
  int event_write_full = 0;
  int event_read_full = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      event_push += int'(dut.u_issue.push_valid);
      event_late += int'(dut.u_issue.issue && dut.u_issue.d_late && !dut.u_issue.d_forward);
      event_forward += int'(dut.u_issue.issue && dut.u_issue.d_forward);
      event_fp_busy += int'(dut.u_issue.d_valid && dut.u_issue.device && dut.u_issue.d_fp_busy);
      event_buffer_full += int'(dut.u_issue.d_valid && !dut.u_issue.buffer_ok);
      event_bypass += int'(dut.u_target_store.bypass_valid);
      event_woken += $countones(dut.u_issue.woken);
      event_join_last += int'(dut.u_hazard.join_valid && dut.u_hazard.issue_release &&
                              (dut.u_hazard.join_entry & dut.u_hazard.issue_entry) != '0);
      event_held += int'(dut.u_egress.held_count != '0);
      event_read_behind_write += int'(dut.u_egress.read_queued && !dut.u_egress.read_head_free);
      event_write_full += int'(dut.u_issue.d_valid && !dut.u_issue.write_space);
      event_read_full += int'(!dut.u_egress.read_space);
    end
  end

  final begin
    $display("events: push %0d late %0d forward %0d fp_busy %0d buffer_full %0d bypass %0d woken %0d join_last %0d",
             event_push, event_late, event_forward, event_fp_busy, event_buffer_full, event_bypass, event_woken,
             event_join_last);
    $display("events: held %0d read_behind_write %0d write_full %0d read_full %0d", event_held,
             event_read_behind_write, event_write_full, event_read_full);
  end

  // control tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || outstanding.size() != 0 || !idle) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s did not drain: %0d queued, %0d outstanding, idle %0d", phase, send_queue.size(),
                     outstanding.size(), idle));
    end
    wait_cycles(4);
    $display("%s: done at cycle %0d, %0d sent, %0d answered", phase, cycle, sent, answered);
  endtask

  task automatic set_bias(input logic [13:0] page, input logic value);
    @(posedge clk);
    bias_wr_valid <= 1'b1;
    bias_wr_page <= page;
    bias_wr_value <= value;
    @(posedge clk);
    bias_wr_valid <= 1'b0;
    while (!bias_wr_done) @(posedge clk);
    if (value) begin
      device_page[page] = 1'b1;
    end else begin
      device_page.delete(page);
    end
  endtask

  task automatic check_memory(input string phase);
    foreach (model[word]) begin
      if (!error_word.exists(word) && memory_value(word) != model[word]) begin
        fail($sformatf("%s: cache holds %h for word %h, expected %h", phase, memory_value(word), word, model[word]));
      end
    end
  endtask

  task automatic measure(input string name, input int count);
    longint unsigned span;
    span = last_answer_cycle - first_answer_cycle + 1;
    $display("FIGURE %s %0d", name, (count - 1) * 1000 / int'(last_answer_cycle - first_answer_cycle));
    $display("%s: %0d atomics answered in %0d cycles, first response %0d cycles after the first request",
             name, count, span, first_answer_cycle - first_send_cycle);
  endtask

  task automatic reset_counts();
    sent = 0;
    answered = 0;
  endtask

  // tests
  task automatic test_single();
    logic [47:0] address;
    for (int opcode = 0; opcode <= 10; opcode++) begin
      address = device_address(DEVICE_PAGE, 100 + opcode);
      if (opcode == OP_FADD) begin
        memory[offset_of(address)] = {32'h1234_5678, float_of_int(3)};
        model[offset_of(address)] = memory[offset_of(address)];
        queue_request(4'(opcode), 3'd0, address, {32'h0, float_of_int(5)}, 64'd0);
      end else if (opcode == OP_CAS) begin
        queue_request(4'(opcode), 3'd1, address, 64'h0123_4567_89ab_cdef, initial_value(offset_of(address)));
      end else begin
        queue_request(4'(opcode), 3'(opcode), address, 64'h8000_0000_0000_0003 + 64'(opcode), 64'd0);
      end
    end
    queue_request(4'd11, 3'd2, device_address(DEVICE_PAGE, 120), 64'd1, 64'd0);
    queue_request(4'd15, 3'd2, device_address(DEVICE_PAGE, 120), 64'd1, 64'd0);
    queue_request(OP_ADD, 3'd2, device_address(DEVICE_PAGE, 121) + 48'd4, 64'd1, 64'd0);
    queue_request(OP_CAS, 3'd3, device_address(DEVICE_PAGE, 122), 64'd7, 64'd0);
    drain("single");
  endtask

  task automatic test_chain();
    logic [47:0] address;
    address = device_address(DEVICE_PAGE, 200);
    for (int index = 0; index < 40; index++) begin
      queue_request(OP_ADD, 3'd4, address, 64'(index + 1), 64'd0);
    end
    drain("chain one stream");
    address = device_address(DEVICE_PAGE, 201);
    for (int index = 0; index < 48; index++) begin
      logic [3:0] opcode;
      case (index % 6)
        0: opcode = OP_ADD;
        1: opcode = OP_XOR;
        2: opcode = OP_SMAX;
        3: opcode = OP_UMIN;
        4: opcode = OP_SWAP;
        default: opcode = OP_OR;
      endcase
      queue_request(opcode, 3'(index % 4), address, 64'h1111 * 64'(index + 1), 64'd0);
    end
    drain("chain several streams");
    // two words of one line stay apart
    for (int index = 0; index < 16; index++) begin
      queue_request(OP_ADD, 3'(index % 2), device_address(DEVICE_PAGE, 208 + (index % 4)), 64'(index), 64'd0);
    end
    drain("words of one line");
  endtask

  task automatic test_fp();
    logic [47:0] address;
    address = device_address(DEVICE_PAGE, 300);
    memory[offset_of(address)] = {32'hcafe_f00d, float_of_int(1)};
    model[offset_of(address)] = memory[offset_of(address)];
    for (int index = 0; index < 12; index++) begin
      queue_request(OP_FADD, 3'd5, address, {32'hffff_ffff, float_of_int(index + 1)}, 64'd0);
    end
    drain("fadd chain");
    // fadd and integer atomics on one word and on distinct words
    for (int index = 0; index < 8; index++) begin
      memory[offset_of(device_address(DEVICE_PAGE, 310 + index))] = {32'h0, float_of_int(index)};
      model[offset_of(device_address(DEVICE_PAGE, 310 + index))] = {32'h0, float_of_int(index)};
    end
    for (int index = 0; index < 32; index++) begin
      if (index % 2 == 0) begin
        queue_request(OP_FADD, 3'(index % 8), device_address(DEVICE_PAGE, 310 + (index % 8)),
                      {32'h0, float_of_int(2)}, 64'd0);
      end else begin
        queue_request(OP_OR, 3'(index % 8), device_address(DEVICE_PAGE, 310 + (index % 8)),
                      64'h1_0000_0000, 64'd0);
      end
    end
    drain("fadd mixed");
    for (int index = 0; index < 16; index++) begin
      queue_request(index % 2 == 0 ? OP_FADD : OP_AND, 3'd6, device_address(DEVICE_PAGE, 310),
                    index % 2 == 0 ? {32'h0, float_of_int(1)} : 64'hffff_ffff_ffff_ffff, 64'd0);
    end
    drain("fadd and integer on one word");
  endtask

  task automatic test_distinct();
    reset_counts();
    for (int index = 0; index < 512; index++) begin
      queue_request(OP_ADD, 3'(index % 8), device_address(SECOND_DEVICE_PAGE, index), 64'(index), 64'd0);
    end
    drain("distinct words");
    measure("slice_distinct_atomics_per_kcycle", 512);

    // runs of fp32 adds, whose responses meet those of the integer atomics behind them
    reset_counts();
    for (int index = 0; index < 512; index++) begin
      logic [47:0] address;
      address = device_address(SECOND_DEVICE_PAGE, 512 + index);
      if (index % 4 != 3) begin
        memory[offset_of(address)] = {32'h0, float_of_int(index)};
        model[offset_of(address)] = memory[offset_of(address)];
        queue_request(OP_FADD, 3'(index % 8), address, {32'h0, float_of_int(3)}, 64'd0);
      end else begin
        queue_request(OP_XOR, 3'(index % 8), address, 64'(index), 64'd0);
      end
    end
    drain("distinct words with fp32 adds");
    measure("slice_distinct_fadd_atomics_per_kcycle", 512);
  endtask

  task automatic test_line();
    reset_counts();
    for (int index = 0; index < 256; index++) begin
      queue_request(OP_ADD, 3'd3, device_address(DEVICE_PAGE, 400), 64'd3, 64'd0);
    end
    drain("one word");
    measure("slice_word_atomics_per_kcycle", 256);
    reset_counts();
    for (int index = 0; index < 256; index++) begin
      queue_request(OP_XOR, 3'(index % 8), device_address(DEVICE_PAGE, 401), 64'(index * 977), 64'd0);
    end
    drain("one word from eight streams");
    measure("slice_word_eight_streams_atomics_per_kcycle", 256);
  endtask

  task automatic test_error();
    error_word[offset_of(device_address(DEVICE_PAGE, 500))] = 1'b1;
    for (int index = 0; index < 6; index++) begin
      queue_request(OP_ADD, 3'(index % 2), device_address(DEVICE_PAGE, 500), 64'd1, 64'd0);
      queue_request(OP_ADD, 3'(index % 2), device_address(DEVICE_PAGE, 501), 64'd1, 64'd0);
    end
    drain("error fill");
    if (memory.exists(offset_of(device_address(DEVICE_PAGE, 500)))) begin
      fail("error word was written");
    end
  endtask

  task automatic test_host();
    int host_before;
    host_before = host_seen;
    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 0) begin
        queue_request(OP_ADD, 3'(index % 8), {20'h00777, 14'd5, 14'(index * 8)}, 64'(index), 64'(index * 3));
      end else if (index % 3 == 1) begin
        queue_request(OP_CAS, 3'(index % 8), device_address(HOST_PAGE, index), 64'(index), 64'(index * 5));
      end else begin
        queue_request(OP_ADD, 3'(index % 8), device_address(DEVICE_PAGE, 600 + index), 64'(index), 64'd0);
      end
    end
    host_stall = 1'b1;
    wait_cycles(100);
    host_stall = 1'b0;
    drain("host");
    if (host_seen - host_before != 16) begin
      fail($sformatf("%0d host atomics seen, expected 16", host_seen - host_before));
    end
  endtask

  task automatic test_stall();
    rsp_stall = 1'b1;
    for (int index = 0; index < 60; index++) begin
      queue_request(OP_ADD, 3'(index % 8), device_address(DEVICE_PAGE, 700 + (index % 5)), 64'd1, 64'd0);
    end
    wait_cycles(200);
    rsp_stall = 1'b0;
    drain("responses stalled");
    llc_stall = 1'b1;
    for (int index = 0; index < 60; index++) begin
      queue_request(OP_ADD, 3'(index % 8), device_address(DEVICE_PAGE, 720 + (index % 13)), 64'd1, 64'd0);
    end
    wait_cycles(150);
    llc_stall = 1'b0;
    drain("cache credits stalled");

    // The reads have left when the cache path stops, so the results queue up in the slice. New atomics
    // on the same words, newest first, then read behind those writes.
    begin
      int reads_before;
      reads_before = reads_sent;
      for (int index = 0; index < 10; index++) begin
        queue_request(OP_ADD, 3'd2, device_address(DEVICE_PAGE, 800 + index), 64'(index + 1), 64'd0);
      end
      while (reads_sent < reads_before + 10) @(posedge clk);
      llc_stall = 1'b1;
      wait_cycles(60);
      for (int index = 9; index >= 0; index--) begin
        queue_request(OP_ADD, 3'd5, device_address(DEVICE_PAGE, 800 + index), 64'h100, 64'd0);
      end
      wait_cycles(40);
      llc_stall = 1'b0;
      drain("reads behind queued writes");
    end
  endtask

  task automatic test_bias_update();
    logic [47:0] address;
    address = device_address(SECOND_DEVICE_PAGE, 900);
    queue_request(OP_ADD, 3'd1, address, 64'd5, 64'd0);
    drain("before bias update");
    set_bias(SECOND_DEVICE_PAGE, 1'b0);
    queue_request(OP_ADD, 3'd1, address, 64'd5, 64'd0);
    drain("after bias update");
    set_bias(SECOND_DEVICE_PAGE, 1'b1);
    queue_request(OP_ADD, 3'd1, address, 64'd5, 64'd0);
    drain("after second bias update");
  endtask

  task automatic test_bist();
    int waited;
    bist_mode <= 1'b1;
    wait_cycles(2);
    bist_start <= 1'b1;
    wait_cycles(1);
    bist_start <= 1'b0;
    waited = 0;
    while (!bist_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!bist_done) begin
      fail("memory test did not finish");
    end else if (bist_fail != '0) begin
      fail($sformatf("memory test failed macros %b", bist_fail));
    end
    $display("memory test took %0d cycles", waited);
    bist_mode <= 1'b0;
    wait_cycles(2);
    init_start <= 1'b1;
    wait_cycles(1);
    init_start <= 1'b0;
    while (init_done) @(posedge clk);
    while (!init_done) @(posedge clk);
    device_page.delete();
    memory.delete();
    model.delete();
    set_bias(DEVICE_PAGE, 1'b1);
    queue_request(OP_ADD, 3'd0, device_address(DEVICE_PAGE, 5), 64'd1, 64'd0);
    drain("after memory test");
  endtask

  // random mix on few words, with stalls toggling underneath
  task automatic test_random(input int count);
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    error_word[offset_of(device_address(DEVICE_PAGE, 63))] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      memory[offset_of(device_address(DEVICE_PAGE, 48 + index))] = {32'h5555_0000, float_of_int(index)};
      model[offset_of(device_address(DEVICE_PAGE, 48 + index))] = {32'h5555_0000, float_of_int(index)};
    end
    fork
      begin
        for (int index = 0; index < count; index++) begin
          int choice;
          logic [3:0] opcode;
          logic [47:0] address;
          logic [63:0] operand;
          choice = $urandom_range(0, 99);
          opcode = 4'($urandom_range(0, 9));
          operand = {$urandom, $urandom};
          address = device_address(DEVICE_PAGE, $urandom_range(0, 7));
          if (choice < 15) begin
            address = device_address(DEVICE_PAGE, 48 + $urandom_range(0, 3));
            opcode = ($urandom_range(0, 3) == 0) ? OP_SWAP : OP_FADD;
            operand = {32'h0, float_of_int($urandom_range(0, 3))};
          end else if (choice < 20) begin
            address = device_address(DEVICE_PAGE, 63);
          end else if (choice < 28) begin
            address = device_address(HOST_PAGE, $urandom_range(0, 7));
          end else if (choice < 30) begin
            opcode = 4'($urandom_range(11, 15));
          end else if (choice < 60) begin
            address = device_address(SECOND_DEVICE_PAGE, $urandom_range(0, 255));
          end
          if (opcode == OP_CAS && $urandom_range(0, 1) == 0) begin
            queue_request(opcode, 3'($urandom_range(0, 7)), address, operand, model_value(offset_of(address)));
          end else begin
            queue_request(opcode, 3'($urandom_range(0, 7)), address, operand, {$urandom, $urandom});
          end
          while (send_queue.size() > 8) @(posedge clk);
        end
      end
      begin
        for (int step = 0; step < count / 16; step++) begin
          wait_cycles($urandom_range(5, 40));
          rsp_stall = $urandom_range(0, 3) == 0;
          llc_stall = $urandom_range(0, 3) == 0;
          host_stall = $urandom_range(0, 3) == 0;
        end
        rsp_stall = 1'b0;
        llc_stall = 1'b0;
        host_stall = 1'b0;
      end
    join
    rsp_stall = 1'b0;
    llc_stall = 1'b0;
    host_stall = 1'b0;
    drain("random");
  endtask

  // core reset in mid-traffic, then the first request right after the clear
  task automatic test_reset();
    for (int index = 0; index < 200; index++) begin
      queue_request(OP_ADD, 3'(index % 8), device_address(index % 3 == 0 ? HOST_PAGE : DEVICE_PAGE, index % 11),
                    64'd1, 64'd0);
    end
    wait_cycles(60);
    rst_n <= 1'b0;
    wait_cycles(16);
    send_queue.delete();
    outstanding.delete();
    order_queue.delete();
    device_page.delete();
    model = memory;
    rst_n <= 1'b1;
    wait_cycles(2);
    while (!init_done) @(posedge clk);
    if (!idle) begin
      fail("slice not idle after a reset in mid-traffic");
    end
    set_bias(DEVICE_PAGE, 1'b1);
    set_bias(SECOND_DEVICE_PAGE, 1'b1);
    for (int index = 0; index < 40; index++) begin
      queue_request(OP_ADD, 3'(index % 8), device_address(DEVICE_PAGE, index % 11), 64'd1, 64'd0);
    end
    drain("after reset");
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    rst_n = 1'b0;
    bias_wr_valid = 1'b0;
    bias_wr_page = '0;
    bias_wr_value = 1'b0;
    init_start = 1'b0;
    bist_mode = 1'b0;
    bist_start = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_credit = 1'b0;
    host_stage_credit = 1'b0;
    host_credit = 1'b0;
    llc_req_credit = 1'b0;
    llc_ret_valid = 1'b0;
    llc_ret_data = '0;
    wait_cycles(16);
    rst_n <= 1'b1;
    wait_cycles(2);
    while (!init_done) @(posedge clk);
    if (!idle) begin
      fail("slice not idle after reset");
    end
    set_bias(DEVICE_PAGE, 1'b1);
    set_bias(SECOND_DEVICE_PAGE, 1'b1);
    if (test_name == "all" || test_name == "single") test_single();
    if (test_name == "all" || test_name == "chain") test_chain();
    if (test_name == "all" || test_name == "fp") test_fp();
    if (test_name == "all" || test_name == "rate") test_distinct();
    if (test_name == "all" || test_name == "rate") test_line();
    if (test_name == "all" || test_name == "error") test_error();
    if (test_name == "all" || test_name == "host") test_host();
    if (test_name == "all" || test_name == "stall") test_stall();
    if (test_name == "all" || test_name == "bias") test_bias_update();
    if (test_name == "all" || test_name == "random") test_random(3000);
    if (test_name == "all" || test_name == "reset") test_reset();
    check_memory("end");
    if (test_name == "all" || test_name == "bist") test_bist();
    if (scan_out != '0) begin
      fail("scan outputs not zero");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
