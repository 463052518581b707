`timescale 1ns / 1ps

module aou_top_tb;

  import aou_pkg::*;

  localparam logic [19:0] WINDOW_BASE = 20'h00abc;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  logic [PORTS-1:0] fab_req_valid = '0;
  logic [PORTS-1:0][FAB_REQ_W-1:0] fab_req_data = '0;
  logic [PORTS-1:0] fab_req_ready;
  logic [PORTS-1:0] fab_rsp_valid;
  logic [PORTS-1:0] fab_rsp_ready = '1;
  logic [PORTS-1:0][FAB_RSP_W-1:0] fab_rsp_data;
  logic [SLICES-1:0] llc_req_valid;
  logic [SLICES-1:0] llc_req_ready = '1;
  logic [SLICES-1:0][LLC_REQ_W-1:0] llc_req_data;
  logic [SLICES-1:0] llc_ret_valid = '0;
  logic [SLICES-1:0][LLC_RET_W-1:0] llc_ret_data = '0;
  logic d2h_req_valid;
  logic [D2H_W-1:0] d2h_req_data;
  logic d2h_req_credit = 1'b0;
  logic h2d_rsp_valid = 1'b0;
  logic [H2D_W-1:0] h2d_rsp_data = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  aou dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fab0_req_valid(fab_req_valid[0]),
    .fab0_req_ready(fab_req_ready[0]),
    .fab0_req_data(fab_req_data[0]),
    .fab0_rsp_valid(fab_rsp_valid[0]),
    .fab0_rsp_ready(fab_rsp_ready[0]),
    .fab0_rsp_data(fab_rsp_data[0]),
    .fab1_req_valid(fab_req_valid[1]),
    .fab1_req_ready(fab_req_ready[1]),
    .fab1_req_data(fab_req_data[1]),
    .fab1_rsp_valid(fab_rsp_valid[1]),
    .fab1_rsp_ready(fab_rsp_ready[1]),
    .fab1_rsp_data(fab_rsp_data[1]),
    .fab2_req_valid(fab_req_valid[2]),
    .fab2_req_ready(fab_req_ready[2]),
    .fab2_req_data(fab_req_data[2]),
    .fab2_rsp_valid(fab_rsp_valid[2]),
    .fab2_rsp_ready(fab_rsp_ready[2]),
    .fab2_rsp_data(fab_rsp_data[2]),
    .fab3_req_valid(fab_req_valid[3]),
    .fab3_req_ready(fab_req_ready[3]),
    .fab3_req_data(fab_req_data[3]),
    .fab3_rsp_valid(fab_rsp_valid[3]),
    .fab3_rsp_ready(fab_rsp_ready[3]),
    .fab3_rsp_data(fab_rsp_data[3]),
    .llc0_req_valid(llc_req_valid[0]),
    .llc0_req_ready(llc_req_ready[0]),
    .llc0_req_data(llc_req_data[0]),
    .llc0_ret_valid(llc_ret_valid[0]),
    .llc0_ret_data(llc_ret_data[0]),
    .llc1_req_valid(llc_req_valid[1]),
    .llc1_req_ready(llc_req_ready[1]),
    .llc1_req_data(llc_req_data[1]),
    .llc1_ret_valid(llc_ret_valid[1]),
    .llc1_ret_data(llc_ret_data[1]),
    .llc2_req_valid(llc_req_valid[2]),
    .llc2_req_ready(llc_req_ready[2]),
    .llc2_req_data(llc_req_data[2]),
    .llc2_ret_valid(llc_ret_valid[2]),
    .llc2_ret_data(llc_ret_data[2]),
    .llc3_req_valid(llc_req_valid[3]),
    .llc3_req_ready(llc_req_ready[3]),
    .llc3_req_data(llc_req_data[3]),
    .llc3_ret_valid(llc_ret_valid[3]),
    .llc3_ret_data(llc_ret_data[3]),
    .d2h_req_valid(d2h_req_valid),
    .d2h_req_data(d2h_req_data),
    .d2h_req_credit(d2h_req_credit),
    .h2d_rsp_valid(h2d_rsp_valid),
    .h2d_rsp_data(h2d_rsp_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endfunction

  // initial word values, different on each side so that the path taken shows
  function automatic logic [63:0] cache_initial(input logic [24:0] word);
    return {39'h0c0ffee, word} * 64'd3;
  endfunction

  function automatic logic [63:0] host_initial(input logic [44:0] word);
    return {19'h5a5a5, word} ^ 64'h0123_4567_0000_0000;
  endfunction

  function automatic logic [47:0] window_address(input logic [15:0] page, input logic [8:0] word);
    return {WINDOW_BASE, page, word, 3'b000};
  endfunction

  // expected responses by request identifier
  typedef struct {
    int port;
    logic [47:0] address;
    logic [3:0] opcode;
    logic [2:0] stream;
    logic [63:0] operand;
    logic [63:0] compare;
    logic [1:0] status;
    logic local_path;
  } expected_t;

  expected_t expected [logic [8:0]];
  logic [FAB_REQ_W-1:0] send_queue [PORTS][$];
  int unsigned next_id = 0;
  int unsigned responses = 0;
  int unsigned accepted = 0;
  int unsigned port_accepted [PORTS];
  longint unsigned accept_edges [PORTS][$];
  longint unsigned response_edge [PORTS];
  longint unsigned read_edge [SLICES];
  longint unsigned return_edge [SLICES];
  bit device_page [logic [15:0]];
  bit window_valid = 1'b0;
  bit host_error_word [logic [44:0]];
  logic [63:0] cache_memory [logic [24:0]];
  logic [63:0] host_memory [logic [44:0]];

  function automatic bit is_local(input logic [47:0] address);
    return window_valid && address[47:28] == WINDOW_BASE && device_page.exists(address[27:12])
           && address[2:0] == 3'b000;
  endfunction

  task automatic send(input int port, input logic [3:0] opcode, input logic [47:0] address,
                      input logic [63:0] operand, input logic [63:0] compare = 64'd0);
    expected_t entry;
    logic [8:0] id;
    id = 9'(next_id);
    next_id++;
    if (expected.exists(id)) fail("identifier reused while outstanding");
    entry.port = port;
    entry.address = address;
    entry.opcode = opcode;
    entry.stream = 3'(port);
    entry.operand = operand;
    entry.compare = compare;
    entry.local_path = is_local(address);
    if (address[2:0] != 3'b000 || opcode > OP_FADD) entry.status = ST_REQUEST_ERROR;
    else if (!entry.local_path && host_error_word.exists(address[47:3])) entry.status = ST_DATA_ERROR;
    else entry.status = ST_OK;
    expected[id] = entry;
    send_queue[port].push_back({compare, operand, address, id, 3'(port), opcode});
  endtask

  // fabric request drivers
  for (genvar port = 0; port < PORTS; port++) begin : g_driver
    always @(posedge clk) begin
      if (fab_req_valid[port] && fab_req_ready[port]) begin
        accepted++;
        port_accepted[port]++;
        accept_edges[port].push_back(cycle);
      end
      if (!fab_req_valid[port] || fab_req_ready[port]) begin
        if (send_queue[port].size() != 0 && rst_n) begin
          fab_req_valid[port] <= 1'b1;
          fab_req_data[port] <= send_queue[port].pop_front();
        end else begin
          fab_req_valid[port] <= 1'b0;
        end
      end
    end
  end

  // fabric response checks
  logic [PORTS-1:0] held_valid = '0;
  logic [PORTS-1:0][FAB_RSP_W-1:0] held_data;
  longint unsigned last_response_cycle = 0;

  for (genvar port = 0; port < PORTS; port++) begin : g_sink
    always @(posedge clk) begin
      if (rst_n) begin
        if (held_valid[port] && (!fab_rsp_valid[port] || fab_rsp_data[port] != held_data[port])) begin
          fail($sformatf("port %0d response changed before its transfer", port));
        end
        held_valid[port] <= fab_rsp_valid[port] && !fab_rsp_ready[port];
        held_data[port] <= fab_rsp_data[port];
        if (fab_rsp_valid[port] && fab_rsp_ready[port]) begin
          check_response(port, fab_rsp_data[port]);
          response_edge[port] = cycle;
        end
      end else begin
        held_valid[port] <= 1'b0;
      end
    end
  end

  function automatic void check_response(input int port, input logic [FAB_RSP_W-1:0] data);
    logic [8:0] id;
    expected_t entry;
    logic [63:0] old_value;
    id = data[FRS_ID +: 9];
    responses++;
    last_response_cycle = cycle;
    if (!expected.exists(id)) begin
      fail($sformatf("port %0d: response for unknown id %0d", port, id));
      return;
    end
    entry = expected[id];
    expected.delete(id);
    if (entry.port != port) fail($sformatf("id %0d answered on port %0d, sent on %0d", id, port, entry.port));
    if (data[FAB_RSP_W-1:FRS_PORT] != '0) fail($sformatf("id %0d: reserved response bits set", id));
    if (data[FRS_STATUS +: 2] != entry.status) begin
      fail($sformatf("id %0d: status %0d, expected %0d", id, data[FRS_STATUS +: 2], entry.status));
    end
    if (data[FRS_OPCODE +: 4] != entry.opcode || data[FRS_STREAM +: 3] != entry.stream) begin
      fail($sformatf("id %0d: opcode or stream changed", id));
    end
    if (entry.status != ST_OK) begin
      if (data[63:0] != 64'd0) fail($sformatf("id %0d: error response carries data", id));
      return;
    end
    old_value = entry.local_path ? cache_initial(entry.address[27:3]) : host_initial(entry.address[47:3]);
    if (data[63:0] != old_value) begin
      fail($sformatf("id %0d: old value %h, expected %h (%s path)", id, data[63:0], old_value,
                     entry.local_path ? "cache" : "host"));
    end
  endfunction

  // last-level cache models, in order, returns after a few cycles
  typedef struct {
    longint unsigned due;
    logic [LLC_RET_W-1:0] data;
  } cache_return_t;

  cache_return_t cache_returns [SLICES][$];
  int unsigned cache_reads = 0;
  int unsigned cache_writes = 0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_cache
    always @(posedge clk) begin
      cache_return_t item;
      logic [24:0] word;
      logic [63:0] value;
      llc_ret_valid[slice] <= 1'b0;
      if (!rst_n) begin
        cache_returns[slice].delete();
      end else begin
        if (llc_req_valid[slice] && llc_req_ready[slice]) begin
          if (llc_req_data[slice][LLC_REQ_W-1:LRQ_WR_DATA + 64] != '0) fail("cache request reserved bits set");
          if (llc_req_data[slice][LRQ_WR]) begin
            cache_memory[llc_req_data[slice][LRQ_WR_WORD +: 25]] = llc_req_data[slice][LRQ_WR_DATA +: 64];
            cache_writes++;
          end
          if (llc_req_data[slice][LRQ_RD]) begin
            read_edge[slice] = cycle;
            word = llc_req_data[slice][LRQ_RD_WORD +: 25];
            if (page_slice(word[24:9]) != slice) fail($sformatf("cache read of word %h on port %0d", word, slice));
            value = cache_memory.exists(word) ? cache_memory[word] : cache_initial(word);
            item.due = cycle + 4 + longint'($urandom_range(0, 3));
            item.data = {1'b0, llc_req_data[slice][LRQ_RD_TAG +: 7], value};
            cache_returns[slice].push_back(item);
            cache_reads++;
          end
        end
        if (llc_ret_valid[slice]) begin
          return_edge[slice] = cycle;
        end
        if (cache_returns[slice].size() != 0 && cache_returns[slice][0].due <= cycle) begin
          item = cache_returns[slice].pop_front();
          llc_ret_valid[slice] <= 1'b1;
          llc_ret_data[slice] <= item.data;
        end
      end
    end
  end

  // link model: credits no earlier than eight cycles after reset, two beats a request
  typedef struct {
    longint unsigned due;
    logic [H2D_W-1:0] data;
  } host_return_t;

  host_return_t host_returns [$];
  bit host_tag_busy [64];
  int unsigned release_count = 0;
  int unsigned credits_given = 0;
  int unsigned beats_seen = 0;
  bit expect_data_beat = 1'b0;
  bit allow_credits = 1'b1;
  logic [D2H_W-1:0] header_beat;

  always @(posedge clk) begin
    if (!rst_n) release_count <= 0;
    else if (release_count < 1000) release_count <= release_count + 1;
  end

  always @(posedge clk) begin
    host_return_t item;
    logic [44:0] word;
    logic [5:0] tag;
    logic [63:0] old_value;
    d2h_req_credit <= 1'b0;
    h2d_rsp_valid <= 1'b0;
    if (!rst_n) begin
      host_returns.delete();
      foreach (host_tag_busy[index]) host_tag_busy[index] = 1'b0;
      credits_given = 0;
      beats_seen = 0;
      expect_data_beat = 1'b0;
    end else begin
      if (release_count >= 7 && allow_credits && credits_given < beats_seen + 40) begin
        d2h_req_credit <= 1'b1;
        credits_given++;
      end
      if (d2h_req_valid) begin
        beats_seen++;
        if (beats_seen > credits_given) fail("D2H beat sent without a credit");
        if (!expect_data_beat) begin
          header_beat = d2h_req_data;
          expect_data_beat = 1'b1;
          if (d2h_req_data[D2H_W-1:D2H_ADDR + 48] != '0) fail("D2H header reserved bits set");
        end else begin
          expect_data_beat = 1'b0;
          tag = header_beat[D2H_TAG +: 6];
          word = header_beat[D2H_ADDR + 3 +: 45];
          if (host_tag_busy[tag]) fail($sformatf("D2H tag %0d reused while outstanding", tag));
          host_tag_busy[tag] = 1'b1;
          check_host_request(header_beat, d2h_req_data);
          old_value = host_memory.exists(word) ? host_memory[word] : host_initial(word);
          item.due = cycle + 3 + longint'($urandom_range(0, 12));
          item.data = '0;
          item.data[H2D_TAG +: 6] = tag;
          if (host_error_word.exists(word)) begin
            item.data[H2D_STATUS +: 2] = 2'd2;
            item.data[H2D_DATA +: 64] = 64'hdead_beef_dead_beef;
          end else begin
            item.data[H2D_DATA +: 64] = old_value;
            if (header_beat[D2H_OPCODE +: 4] == OP_ADD) host_memory[word] = old_value + d2h_req_data[63:0];
          end
          host_returns.push_back(item);
        end
      end else if (expect_data_beat) begin
        fail("D2H data beat did not follow its header");
        expect_data_beat = 1'b0;
      end
      if (host_returns.size() != 0) begin
        int pick;
        pick = $urandom_range(0, host_returns.size() - 1);
        if (host_returns[pick].due <= cycle) begin
          item = host_returns[pick];
          host_returns.delete(pick);
          host_tag_busy[item.data[H2D_TAG +: 6]] = 1'b0;
          h2d_rsp_valid <= 1'b1;
          h2d_rsp_data <= item.data;
        end
      end
    end
  end

  function automatic void check_host_request(input logic [D2H_W-1:0] header, input logic [D2H_W-1:0] data);
    bit found;
    found = 1'b0;
    foreach (expected[id]) begin
      if (expected[id].address == header[D2H_ADDR +: 48] && !expected[id].local_path) begin
        found = 1'b1;
        if (expected[id].opcode != header[D2H_OPCODE +: 4]) fail("D2H header opcode wrong");
        if (expected[id].operand != data[63:0] || expected[id].compare != data[127:64]) begin
          fail($sformatf("D2H data beat wrong for address %h", header[D2H_ADDR +: 48]));
        end
      end
    end
    if (!found) fail($sformatf("D2H request for address %h that no atomic holds", header[D2H_ADDR +: 48]));
  endfunction

  // AHB-Lite master
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input logic [2:0] size = 3'd2);
    int wait_cycles;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    wait_cycles = 0;
    do begin
      @(posedge hclk);
      wait_cycles++;
      if (ahb_hresp && !ahb_hreadyout) begin
        @(posedge hclk);
        if (!(ahb_hresp && ahb_hreadyout)) fail("ERROR response is not two cycles long");
      end
    end while (!ahb_hreadyout && wait_cycles < 200);
    if (wait_cycles >= 200) fail("AHB access never completed");
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_read(input logic [7:0] offset, output logic [31:0] value, input bit expect_error = 1'b0);
    logic error;
    ahb_access(1'b0, {24'h0, offset}, 32'h0, value, error);
    if (error != expect_error) fail($sformatf("read of 0x%02h: error %0d, expected %0d", offset, error, expect_error));
  endtask

  task automatic reg_write(input logic [7:0] offset, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    ahb_access(1'b1, {24'h0, offset}, value, unused, error);
    if (error != expect_error) fail($sformatf("write of 0x%02h: error %0d, expected %0d", offset, error, expect_error));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit = 400);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[bit_index] != value && polls < limit);
    if (status[bit_index] != value) fail($sformatf("STATUS bit %0d never became %0d", bit_index, value));
  endtask

  task automatic wait_drained(input int limit = 4000);
    int count;
    count = 0;
    while ((expected.size() != 0 || send_queue[0].size() + send_queue[1].size() + send_queue[2].size()
            + send_queue[3].size() != 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (expected.size() != 0) fail($sformatf("%0d atomics never answered", expected.size()));
  endtask

  function automatic logic [15:0] page_for_slice(input int slice, input int seed);
    logic [15:0] page;
    page = 16'(seed * 40503);
    while (page_slice(page) != 2'(slice)) page = page + 1'b1;
    return page;
  endfunction

  // request and return latency of one local atomic with nothing else running, in edges from the
  // transfer at the input to the transfer at the output
  task automatic measure_latency(input logic [15:0] page, input logic [3:0] opcode, input logic [8:0] word);
    int slice;
    longint unsigned request_cycles;
    longint unsigned return_cycles;
    slice = page_slice(page);
    send(0, opcode, window_address(page, word), opcode == OP_FADD ? 64'h3f80_0000 : 64'd1);
    wait_drained();
    request_cycles = read_edge[slice] - accept_edges[0][$];
    return_cycles = response_edge[0] - return_edge[slice];
    $display("opcode %0d: request %0d cycles, return %0d cycles", opcode, request_cycles, return_cycles);
    if (request_cycles > 11) fail($sformatf("request latency %0d cycles, limit 11", request_cycles));
    if (return_cycles > 9) fail($sformatf("return latency %0d cycles of opcode %0d, limit 9", return_cycles, opcode));
  endtask

  initial begin
    #200000;
    $fatal(1, "watchdog expired");
  end

  bit stall_ports = 1'b0;
  bit hold_port0 = 1'b0;
  bit watch_closed = 1'b0;

  always @(posedge clk) begin
    if (stall_ports) begin
      fab_rsp_ready <= 4'($urandom);
      llc_req_ready <= 4'($urandom) | 4'b0101;
    end else begin
      fab_rsp_ready <= {3'b111, !hold_port0};
      llc_req_ready <= '1;
    end
    if (watch_closed && |fab_req_ready) fail("request port open during MBIST");
  end

  logic [31:0] value;
  int unsigned accepted_before;
  logic [15:0] device;
  logic [15:0] other;
  logic [8:0] other_id;

  initial begin
    // reset both domains together
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (4) @(posedge clk);
    if (|fab_req_ready) fail("request port open before the bias clears");
    wait_status(1, 1'b1);

    // register map and ERROR responses
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    reg_read(8'h1c, value, 1'b1);
    reg_read(8'h06, value, 1'b1);
    reg_write(REG_ID, 32'h1, 1'b1);
    reg_write(REG_STATUS, 32'h1, 1'b1);
    reg_write(REG_MBIST_FAIL, 32'h1, 1'b1);
    begin
      logic error;
      ahb_access(1'b0, {24'h0, REG_WINDOW}, 32'h0, value, error, 3'd1);
      if (!error) fail("halfword access not refused");
    end
    reg_read(REG_D2H_CREDITS, value);
    if (value == 0 || value > 255) fail($sformatf("D2H_CREDITS reads %0d", value));

    // every page is host bias after reset
    host_error_word[window_address(page_for_slice(1, 9), 9'd7) >> 3] = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 12; index++) begin
        send(port, OP_ADD, window_address(page_for_slice((port + index) % SLICES, index), 9'(port * 16 + index)),
             64'(index + 1), 64'(port));
      end
    end
    send(2, OP_CAS, window_address(page_for_slice(3, 5), 9'd99) | 48'h4, 64'd5);
    send(3, 4'd13, window_address(page_for_slice(0, 5), 9'd98), 64'd5);
    send(1, OP_ADD, window_address(page_for_slice(1, 9), 9'd7), 64'd1);
    wait_drained();
    $display("host path: %0d responses", responses);

    // window and one device page
    reg_write(REG_WINDOW, {12'h0, WINDOW_BASE});
    wait_status(2, 1'b0);
    reg_read(REG_WINDOW, value);
    if (value != {12'h0, WINDOW_BASE}) fail($sformatf("WINDOW reads %h", value));
    window_valid = 1'b1;
    device = page_for_slice(2, 77);
    reg_write(REG_BIAS, {1'b1, 15'h0, device});
    wait_status(2, 1'b0);
    device_page[device] = 1'b1;
    reg_read(REG_BIAS, value);
    if (value != {1'b1, 15'h0, device}) fail($sformatf("BIAS reads %h", value));
    measure_latency(device, OP_ADD, 9'd300);
    measure_latency(device, OP_FADD, 9'd301);

    // a port takes one atomic a cycle while its heads pass the crossbar
    begin
      int unsigned first;
      first = port_accepted[3];
      for (int index = 0; index < 12; index++) begin
        send(3, OP_ADD, window_address(page_for_slice(index % SLICES, index + 200), 9'(index)), 64'd1);
      end
      wait_drained();
      if (accept_edges[3][first + 11] - accept_edges[3][first] != 11) begin
        fail($sformatf("port 3 took 12 atomics in %0d cycles", accept_edges[3][first + 11] - accept_edges[3][first] + 1));
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 10; index++) begin
        send(port, index % 2 == 0 ? OP_ADD : OP_XOR, window_address(device, 9'(port * 20 + index)),
             64'(index * 3 + 1));
        send(port, OP_ADD, window_address(page_for_slice(index % SLICES, index + 30), 9'(port * 20 + index)),
             64'(index));
      end
    end
    wait_drained();
    if (cache_memory[{device, 9'd0}] != cache_initial({device, 9'd0}) + 64'd1) begin
      fail("cache word not written with the atomic's result");
    end
    $display("device path: %0d cache reads, %0d cache writes", cache_reads, cache_writes);

    // an update waits for the slice to drain, and a second write meanwhile is refused
    hold_port0 = 1'b1;
    send(0, OP_ADD, window_address(device, 9'd400), 64'd9);
    repeat (40) @(posedge clk);
    other = page_for_slice(2, 123);
    reg_write(REG_BIAS, {1'b1, 15'h0, other});
    reg_read(REG_STATUS, value);
    if (!value[2]) fail("STATUS shows no update while the slice drains");
    reg_write(REG_WINDOW, {12'h0, WINDOW_BASE}, 1'b1);
    accepted_before = port_accepted[1];
    other_id = 9'(next_id);
    send(1, OP_ADD, window_address(other, 9'd401), 64'd9);
    for (int index = 0; index < 3; index++) begin
      send(1, OP_ADD, window_address(page_for_slice(2, 124 + index), 9'(402 + index)), 64'd9);
    end
    repeat (60) @(posedge clk);
    if (expected.size() != 5) fail("atomic passed a closed crossbar");

    // a port whose head waits for the closed slice takes one more atomic and no further one
    if (port_accepted[1] - accepted_before != 2) begin
      fail($sformatf("port 1 took %0d atomics behind a closed slice", port_accepted[1] - accepted_before));
    end
    hold_port0 = 1'b0;
    wait_status(2, 1'b0);
    device_page[other] = 1'b1;
    expected[other_id].local_path = 1'b1;
    wait_drained();

    // response ports stalled at random
    stall_ports = 1'b1;
    for (int index = 0; index < 24; index++) begin
      for (int port = 0; port < PORTS; port++) begin
        send(port, OP_ADD, window_address(index % 3 == 0 ? device : page_for_slice(port, index + 60),
                                          9'(200 + port * 24 + index)), 64'd1);
      end
    end
    repeat (600) @(posedge clk);
    stall_ports = 1'b0;
    wait_drained();

    // MBIST with a stuck bit in the host-forward operand macro, started under local traffic,
    // which leaves that macro alone until MBIST takes it
    aou_tb_faults::stuck_instances.push_back("aou_top_tb.dut.u_host_forward.u_operand_ram.u_macro");
    aou_tb_faults::stuck_bit = 17;
    aou_tb_faults::generation++;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 6; index++) begin
        send(port, OP_ADD, window_address(index % 2 == 0 ? device : other, 9'(420 + port * 6 + index)), 64'd2);
      end
    end
    while (send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size() != 0
           || |fab_req_valid) begin
      @(posedge clk);
    end
    reg_write(REG_MBIST_CTRL, 32'h1);
    if (expected.size() == 0) fail("MBIST start found the unit already empty");
    accepted_before = accepted;
    watch_closed = 1'b1;
    reg_write(REG_BIAS, {1'b1, 15'h0, device}, 1'b1);
    repeat (1500) @(posedge clk);
    watch_closed = 1'b0;
    if (accepted != accepted_before) fail("request accepted during MBIST");
    wait_status(4, 1'b1, 4000);
    wait_drained();
    reg_read(REG_MBIST_FAIL, value);
    if (value[22:20] != 3'b010) fail($sformatf("MBIST_FAIL reads %h", value));
    aou_tb_faults::stuck_instances.delete();
    aou_tb_faults::generation++;
    $display("MBIST_FAIL %h", value);

    // the bias is host again after MBIST
    device_page.delete();
    send(0, OP_ADD, window_address(device, 9'd500), 64'd1);
    wait_drained();

    // core reset alone in mid-traffic
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 8; index++) begin
        send(port, OP_ADD, window_address(page_for_slice(index % SLICES, index + 140), 9'(320 + port * 8 + index)),
             64'd1);
      end
    end
    repeat (12) @(posedge clk);
    rst_n <= 1'b0;
    foreach (send_queue[port]) send_queue[port].delete();
    fab_req_valid <= '0;

    // outputs may still transfer until the reset reaches the synchronizer's open stage
    repeat (5) @(posedge clk);
    expected.delete();
    device_page.delete();
    window_valid = 1'b0;
    reg_read(REG_WINDOW, value, 1'b1);
    reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS bit 0 clear during core reset");
    rst_n <= 1'b1;
    wait_status(1, 1'b1);
    reg_read(REG_WINDOW, value);
    if (value != 0) fail("WINDOW survived a core reset");
    send(2, OP_ADD, {20'h00001, page_for_slice(3, 7), 9'd5, 3'b000}, 64'd1);
    wait_drained();

    // fabric reset alone during an access; atomics carry on
    for (int port = 0; port < PORTS; port++) begin
      send(port, OP_ADD, {20'h00002, page_for_slice(port, 3), 9'(port), 3'b000}, 64'd1);
    end
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= {24'h0, REG_D2H_CREDITS};
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    if (ahb_hreadyout) fail("core-side read completed without a wait state");
    hresetn <= 1'b0;
    repeat (8) @(posedge hclk);
    hresetn <= 1'b1;
    wait_drained();
    repeat (6) @(posedge hclk);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail("ID after fabric reset");
    reg_read(REG_D2H_CREDITS, value);

    $display("%0d responses, %0d errors", responses, errors);
    if (errors == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL");
    $finish;
  end

endmodule
