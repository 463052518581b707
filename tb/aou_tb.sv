`timescale 1ns/1ps

module aou_tb;

  import aou_pkg::*;
  import aou_ref_pkg::*;
  import aou_tb_pkg::*;
  import aou_tb_cache_pkg::*;
  import aou_tb_host_pkg::*;

  localparam logic [19:0] BASE = 20'h00a5c;
  localparam logic [19:0] OTHER_BASE = 20'h3c1e7;
  localparam int MBIST_CYCLES = 7336;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  // clocks
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;
  real hclk_shift = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) hclk_period = 2.5 * clk_period;
    period_ns = clk_period;
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0) hclk = 1'b1;
      #(hclk_period / 2.0 + hclk_shift);
      hclk_shift = 0.0;
      hclk = 1'b0;
    end
  end

  // ports
  logic [3:0] fab_req_valid;
  logic [3:0] fab_req_ready;
  logic [FAB_REQ_W-1:0] fab_req_data [4];
  logic [3:0] fab_rsp_valid;
  logic [3:0] fab_rsp_ready;
  logic [FAB_RSP_W-1:0] fab_rsp_data [4];
  logic [3:0] llc_req_valid;
  logic [3:0] llc_req_ready;
  logic [LLC_REQ_W-1:0] llc_req_data [4];
  logic [3:0] llc_ret_valid;
  logic [LLC_RET_W-1:0] llc_ret_data [4];
  logic d2h_req_valid;
  logic [D2H_W-1:0] d2h_req_data;
  logic d2h_req_credit;
  logic h2d_rsp_valid;
  logic [H2D_W-1:0] h2d_rsp_data;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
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
    .fab1_req_valid(fab_req_valid[1]),
    .fab1_req_ready(fab_req_ready[1]),
    .fab1_req_data(fab_req_data[1]),
    .fab2_req_valid(fab_req_valid[2]),
    .fab2_req_ready(fab_req_ready[2]),
    .fab2_req_data(fab_req_data[2]),
    .fab3_req_valid(fab_req_valid[3]),
    .fab3_req_ready(fab_req_ready[3]),
    .fab3_req_data(fab_req_data[3]),
    .fab0_rsp_valid(fab_rsp_valid[0]),
    .fab0_rsp_ready(fab_rsp_ready[0]),
    .fab0_rsp_data(fab_rsp_data[0]),
    .fab1_rsp_valid(fab_rsp_valid[1]),
    .fab1_rsp_ready(fab_rsp_ready[1]),
    .fab1_rsp_data(fab_rsp_data[1]),
    .fab2_rsp_valid(fab_rsp_valid[2]),
    .fab2_rsp_ready(fab_rsp_ready[2]),
    .fab2_rsp_data(fab_rsp_data[2]),
    .fab3_rsp_valid(fab_rsp_valid[3]),
    .fab3_rsp_ready(fab_rsp_ready[3]),
    .fab3_rsp_data(fab_rsp_data[3]),
    .llc0_req_valid(llc_req_valid[0]),
    .llc0_req_ready(llc_req_ready[0]),
    .llc0_req_data(llc_req_data[0]),
    .llc1_req_valid(llc_req_valid[1]),
    .llc1_req_ready(llc_req_ready[1]),
    .llc1_req_data(llc_req_data[1]),
    .llc2_req_valid(llc_req_valid[2]),
    .llc2_req_ready(llc_req_ready[2]),
    .llc2_req_data(llc_req_data[2]),
    .llc3_req_valid(llc_req_valid[3]),
    .llc3_req_ready(llc_req_ready[3]),
    .llc3_req_data(llc_req_data[3]),
    .llc0_ret_valid(llc_ret_valid[0]),
    .llc0_ret_data(llc_ret_data[0]),
    .llc1_ret_valid(llc_ret_valid[1]),
    .llc1_ret_data(llc_ret_data[1]),
    .llc2_ret_valid(llc_ret_valid[2]),
    .llc2_ret_data(llc_ret_data[2]),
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

  aou_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  // fabric masters
  typedef struct {
    logic [2:0] stream;
    logic [3:0] opcode;
    logic [47:0] address;
    logic [63:0] operand;
    logic [63:0] compare;
    int delay;
  } request_t;

  request_t requests [4][$];
  bit presenting [4];
  logic [8:0] next_id [4];
  int response_ready_percent [4];
  bit response_hold [4];
  bit ports_closed_expected;
  longint last_accept_edge [4];
  longint wait_cycles [4];
  longint empty_cycles [4];
  realtime closed_accept_time;
  longint last_response_edge [4];
  logic [3:0] last_ready;
  longint ready_fall_edge;
  longint ready_rise_edge;

  cache_port caches [4];
  host_link host;

  // reset tracking
  int reset_edges;
  bit reset_seen;
  realtime core_release_time;

  // raised valid and its data
  logic [3:0] held_response_valid;
  logic [FAB_RSP_W-1:0] held_response_data [4];
  logic [3:0] held_cache_valid;
  logic [LLC_REQ_W-1:0] held_cache_data [4];

  string test_name = "workload";
  int fadd_percent = 15;
  int cache_latency = 16;
  longint last_update_edge;
  realtime last_miss_time;
  int seed = 1;

  // per-cycle sampling and driving
  task automatic sample_outputs();
    edge_number++;
    if (!rst_n) begin
      reset_edges++;
      if (!reset_seen) begin
        int lost;
        reset_seen = 1'b1;
        lost = board.core_reset();
        if (lost != 0) $display("NOTE %t: %0d answered results were not in memory at the core reset", $realtime, lost);
        foreach (caches[port]) caches[port].reset();
        host.reset();
        held_response_valid = '0;
        held_cache_valid = '0;
      end
      for (int port = 0; port < 4; port++) begin
        if (fab_req_valid[port] && fab_req_ready[port]) begin
          void'(requests[port].pop_front());
          presenting[port] = 1'b0;
        end
      end
      if (reset_edges >= 6) begin
        if (fab_req_ready != 0 || fab_rsp_valid != 0 || llc_req_valid != 0 || d2h_req_valid !== 1'b0)
          fail($sformatf("outputs open %0d cycles into the core reset: req_ready %b rsp_valid %b llc_valid %b d2h %b",
                         reset_edges, fab_req_ready, fab_rsp_valid, llc_req_valid, d2h_req_valid));
      end
      return;
    end
    reset_edges = 0;
    reset_seen = 1'b0;

    for (int port = 0; port < 4; port++) begin
      if (held_response_valid[port] && (fab_rsp_valid[port] !== 1'b1 || fab_rsp_data[port] !== held_response_data[port]))
        fail($sformatf("fab%0d_rsp_valid dropped or its data changed before the transfer", port));
      if (held_cache_valid[port] && (llc_req_valid[port] !== 1'b1 || llc_req_data[port] !== held_cache_data[port]))
        fail($sformatf("llc%0d_req_valid dropped or its data changed before the transfer", port));
      held_response_valid[port] = fab_rsp_valid[port] && !fab_rsp_ready[port];
      held_response_data[port] = fab_rsp_data[port];
      held_cache_valid[port] = llc_req_valid[port] && !llc_req_ready[port];
      held_cache_data[port] = llc_req_data[port];
    end

    if (fab_req_ready == 4'h0 && last_ready != 4'h0) ready_fall_edge = edge_number;
    if (fab_req_ready == 4'hf && last_ready != 4'hf) ready_rise_edge = edge_number;
    last_ready = fab_req_ready;

    for (int port = 0; port < 4; port++) begin
      if (fab_req_valid[port] && !fab_req_ready[port]) wait_cycles[port]++;
      if (!fab_req_valid[port]) empty_cycles[port]++;
      if (fab_req_valid[port] && fab_req_ready[port]) begin
        if (ports_closed_expected && closed_accept_time < 0.0) closed_accept_time = $realtime;
        board.accept(port, fab_req_data[port], edge_number);
        last_accept_edge[port] = edge_number;
        void'(requests[port].pop_front());
        presenting[port] = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (fab_rsp_valid[port] === 1'b1 && fab_rsp_ready[port]) begin
        board.respond(port, fab_rsp_data[port], edge_number);
        last_response_edge[port] = edge_number;
      end
    end
    for (int port = 0; port < 4; port++) caches[port].sample(llc_req_valid[port] === 1'b1, llc_req_data[port], edge_number);
    host.sample(d2h_req_valid === 1'b1, d2h_req_data, edge_number);
  endtask

  task automatic drive_inputs();
    for (int port = 0; port < 4; port++) begin
      if (!presenting[port] && requests[port].size() != 0) begin
        if (requests[port][0].delay > 0) begin
          requests[port][0].delay--;
        end else begin
          while (board.open.exists(port * 512 + int'(next_id[port]))) next_id[port]++;
          fab_req_data[port] = {requests[port][0].compare, requests[port][0].operand, requests[port][0].address,
                                next_id[port], requests[port][0].stream, requests[port][0].opcode};
          next_id[port]++;
          presenting[port] = 1'b1;
        end
      end
      fab_req_valid[port] = presenting[port];
      fab_rsp_ready[port] = !response_hold[port] && ($urandom_range(99) < response_ready_percent[port]);

      caches[port].drive(edge_number + 1);
      if (!rst_n) caches[port].return_valid = 1'b0;
      llc_req_ready[port] = caches[port].ready;
      llc_ret_valid[port] = caches[port].return_valid;
      llc_ret_data[port] = caches[port].return_data;
    end
    host.drive(edge_number + 1, !rst_n);
    d2h_req_credit = host.credit;
    h2d_rsp_valid = host.response_valid;
    h2d_rsp_data = host.response_data;
  endtask

  initial begin
    board = new();
    host = new();
    for (int port = 0; port < 4; port++) begin
      caches[port] = new(port);
      presenting[port] = 1'b0;
      wait_cycles[port] = 0;
      empty_cycles[port] = 0;
      next_id[port] = 9'(port * 97);
      response_ready_percent[port] = 100;
      response_hold[port] = 1'b0;
      fab_req_valid[port] = 1'b0;
      fab_req_data[port] = '0;
      fab_rsp_ready[port] = 1'b0;
      llc_req_ready[port] = 1'b0;
      llc_ret_valid[port] = 1'b0;
      llc_ret_data[port] = '0;
    end
    d2h_req_credit = 1'b0;
    h2d_rsp_valid = 1'b0;
    h2d_rsp_data = '0;
    ports_closed_expected = 1'b0;
    closed_accept_time = -1.0;
    held_response_valid = '0;
    held_cache_valid = '0;
    reset_edges = 0;
    reset_seen = 1'b0;
    last_ready = '0;
    ready_fall_edge = 0;
    ready_rise_edge = 0;
    forever begin
      @(negedge clk);
      #(clk_period * 0.4);
      sample_outputs();
      @(posedge clk);
      #(clk_period * 0.1);
      drive_inputs();
    end
  end

  // waiting
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #(clk_period * 0.2);
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = board.open.size() != 0;
      for (int port = 0; port < 4; port++) if (requests[port].size() != 0) busy = 1'b1;
      if (!busy) break;
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d requests still open after %0d cycles", board.open.size(), limit));
      foreach (board.open[key]) begin
        $display("  open port %0d id %0d stream %0d opcode %0d address %h accepted at edge %0d path %0d forwarded %0d",
                 board.open[key].port, board.open[key].id, board.open[key].stream, board.open[key].opcode,
                 board.open[key].address, board.open[key].accept_edge, board.open[key].path,
                 board.open[key].forwarded);
        if (key > 40) break;
      end
      for (int port = 0; port < 4; port++) begin
        requests[port].delete();
      end
    end
  endtask

  // requests
  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [3:0] random_opcode(input bit shared_word);
    int draw;
    draw = $urandom_range(99);
    if (draw < fadd_percent) return OP_FADD;
    draw = $urandom_range(99);
    if (draw < 30) return OP_ADD;
    if (draw < 45) return OP_ADD;
    if (draw < 55) return OP_SWAP;
    if (draw < 65) return OP_XOR;
    if (draw < 70) return OP_CAS;
    if (draw < 75) return OP_SMIN;
    if (draw < 80) return OP_SMAX;
    if (draw < 85) return OP_UMIN;
    if (draw < 90) return OP_UMAX;
    if (shared_word) return OP_ADD;
    if (draw < 95) return OP_AND;
    return OP_OR;
  endfunction

  function automatic logic [3:0] integer_opcode();
    logic [3:0] opcodes [6] = '{OP_ADD, OP_XOR, OP_SWAP, OP_SMAX, OP_UMIN, OP_ADD};
    return opcodes[$urandom_range(5)];
  endfunction

  function automatic logic [63:0] random_operand(input logic [3:0] opcode);
    logic [63:0] value;
    value = random_word();
    if (opcode == OP_FADD) value[30:23] = 8'($urandom_range(150, 100));
    if (opcode == OP_ADD && value == 0) value = 1;
    return value;
  endfunction

  task automatic send(input int port, input int stream, input logic [3:0] opcode, input logic [47:0] address,
                      input logic [63:0] operand, input logic [63:0] compare, input int delay = 0);
    request_t request;
    request.stream = 3'(stream);
    request.opcode = opcode;
    request.address = address;
    request.operand = operand;
    request.compare = compare;
    request.delay = delay;
    requests[port].push_back(request);
  endtask

  task automatic send_random(input int port, input int stream, input logic [47:0] address, input bit shared_word,
                             input int delay = 0);
    logic [3:0] opcode;
    opcode = random_opcode(shared_word);
    send(port, stream, opcode, address, random_operand(opcode), random_word(), delay);
  endtask

  function automatic logic [47:0] address_of(input logic [19:0] base, input int slice, input int page_number,
                                             input int word);
    return word_address(base, page_in_slice(slice, page_number), word);
  endfunction

  // registers
  task automatic reg_write(input logic [7:0] offset, input logic [31:0] data, input int expected,
                           output int resp);
    u_ahb.write(offset, data, resp);
    if (expected >= 0 && resp != expected)
      fail($sformatf("AHB write of %h to 0x%02h: response %0d, expected %0d", data, offset, resp, expected));
  endtask

  task automatic reg_read(input logic [7:0] offset, input int expected, output logic [31:0] data,
                          output int resp);
    u_ahb.read(offset, data, resp);
    if (expected >= 0 && resp != expected)
      fail($sformatf("AHB read of 0x%02h: response %0d, expected %0d", offset, resp, expected));
  endtask

  task automatic reg_expect(input logic [7:0] offset, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    int resp;
    reg_read(offset, AHB_OKAY, data, resp);
    if (resp == AHB_OKAY && (data & mask) != (value & mask))
      fail($sformatf("register 0x%02h reads %h, expected %h under mask %h", offset, data, value, mask));
  endtask

  task automatic wait_status(input int status_bit, input bit level, input int limit, output longint seen_edge);
    logic [31:0] data;
    int resp;
    int polls;
    polls = 0;
    last_miss_time = 0.0;
    forever begin
      reg_read(REG_STATUS, AHB_OKAY, data, resp);
      polls++;
      if (resp == AHB_OKAY && data[status_bit] == level) break;
      last_miss_time = u_ahb.end_time;
      if (polls >= limit) begin
        fail($sformatf("STATUS bit %0d did not become %0d after %0d reads", status_bit, level, polls));
        break;
      end
    end
    seen_edge = edge_number;
  endtask

  task automatic set_bias(input logic [15:0] page, input bit device);
    int resp;
    longint seen;
    board.update_open = 1'b1;
    reg_write(REG_BIAS, {device, 15'd0, page}, AHB_OKAY, resp);
    wait_status(2, 1'b0, 400, seen);
    last_update_edge = seen;
    if (resp == AHB_OKAY) board.device_page[page] = device;
    board.update_open = 1'b0;
  endtask

  task automatic set_window(input logic [19:0] base);
    int resp;
    longint seen;
    board.update_open = 1'b1;
    reg_write(REG_WINDOW, {12'd0, base}, AHB_OKAY, resp);
    wait_status(2, 1'b0, 400, seen);
    if (resp == AHB_OKAY) board.window_base = base;
    board.update_open = 1'b0;
  endtask

  // resets
  task automatic wait_ports_open(input realtime release_time);
    int waited;
    waited = 0;
    while (fab_req_ready != 4'hf && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (fab_req_ready != 4'hf) fail("request ports still closed 400 cycles after the core reset");
    else if ($realtime - release_time > 301.0 * clk_period)
      fail($sformatf("request ports opened %0.1f cycles after the core reset, limit 300",
                     ($realtime - release_time) / clk_period));
  endtask

  task automatic core_reset(input int length, input real offset);
    #(offset);
    rst_n = 1'b0;
    #(length * clk_period);
    rst_n = 1'b1;
    core_release_time = $realtime;
    host.release_time = $realtime;
  endtask

  task automatic fabric_reset(input int length, input real offset);
    #(offset);
    hresetn = 1'b0;
    #(length * hclk_period);
    hresetn = 1'b1;
  endtask

  task automatic start_unit();
    rst_n = 1'b0;
    hresetn = 1'b0;
    host.release_time = 1.0e9;
    #(20.0 * hclk_period);
    @(posedge hclk);
    #(hclk_period * 0.1);
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.1);
    rst_n = 1'b1;
    core_release_time = $realtime;
    host.release_time = $realtime;
    wait_ports_open(core_release_time);
  endtask

  task automatic set_device_pages(input int count, input logic [19:0] base);
    set_window(base);
    for (int slice = 0; slice < 4; slice++) begin
      for (int number = 0; number < count; number++) set_bias(page_in_slice(slice, number), 1'b1);
    end
  endtask

  // pages on bit 63 of rows 0 and 255, which no run sets to device bias
  task automatic send_last_bit_pages(input logic [19:0] base);
    for (int slice = 0; slice < 4; slice++) begin
      send(slice, 6, OP_ADD, address_of(base, slice, 63, 8), 64'd1, 0);
      send((slice + 1) % 4, 6, OP_XOR, address_of(base, slice, 16383, 9), 64'h8000000000000001, 0);
    end
  endtask

  // checks at the end of every run
  task automatic finish_run();
    wait_drained();
    cycles(200);
    void'(board.check_memory());
    if (host.pending.size() != 0) fail("host responses still waiting at the end");
    $display("accepted %0d answered %0d host pairs %0d cache reads %0d %0d %0d %0d", board.accepted, board.answered,
             host.pairs, caches[0].reads, caches[1].reads, caches[2].reads, caches[3].reads);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // responses per 1000 cycles
  task automatic measure_rate(input int warmup, input int window, output int rate);
    longint first_edge;
    longint waits [4];
    longint empties [4];
    cycles(warmup);
    first_edge = edge_number;
    for (int port = 0; port < 4; port++) begin
      waits[port] = wait_cycles[port];
      empties[port] = empty_cycles[port];
    end
    cycles(window);
    rate = board.count_responses(first_edge, first_edge + window) * 1000 / window;
    for (int port = 0; port < 4; port++)
      $display("NOTE port %0d over %0d cycles: %0d waiting for ready, %0d with no request offered", port, window,
               wait_cycles[port] - waits[port], empty_cycles[port] - empties[port]);
  endtask

  function automatic string macro_path(input int index);
    string slices [4] = '{"u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"};
    string slice_macros [5] = '{"u_queues.u_header_ram.u_macro", "u_queues.u_operand_ram.u_macro",
                                "u_queues.u_compare_ram.u_macro", "u_target_store.u_ram.u_macro",
                                "u_bias.u_ram.u_macro"};
    string top_macros [3] = '{"u_host_forward.u_header_ram.u_macro", "u_host_forward.u_operand_ram.u_macro",
                              "u_host_forward.u_compare_ram.u_macro"};
    if (index < 20) return {"aou_tb.dut.", slices[index / 5], ".", slice_macros[index % 5]};
    return {"aou_tb.dut.", top_macros[index - 20]};
  endfunction

  task automatic wait_answered(input longint count, input int limit);
    int waited;
    waited = 0;
    while (board.answered < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (board.answered < count) fail($sformatf("no response within %0d cycles", limit));
  endtask

  // throughput and activity for power
  task automatic run_workload();
    int rate;
    start_unit();
    set_device_pages(4, BASE);

    // distinct words, port k to slice k
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 2000; index++)
        send_random(port, index % 8, address_of(BASE, port, (index / 512) % 4, index % 512), 1'b0);
    measure_rate(300, 1500, rate);
    $display("FIGURE atomics_per_kcycle %0d", rate);
    wait_drained();

    // one word per slice, integer opcodes from all streams
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 1300; index++) begin
        logic [3:0] opcode;
        opcode = integer_opcode();
        send(port, index % 8, opcode, address_of(BASE, port, 0, 5), random_operand(opcode), random_word());
      end
    measure_rate(150, 1000, rate);
    $display("FIGURE line_atomics_per_kcycle %0d", rate / 4);
    wait_drained();

    // random device pages from every port
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 1200; index++)
        send_random(port, $urandom_range(7),
                    address_of(BASE, $urandom_range(3), $urandom_range(3), $urandom_range(511)), 1'b1);
    measure_rate(150, 800, rate);
    $display("FIGURE random_page_atomics_per_kcycle %0d", rate);
  endtask

  // latency without contention
  task automatic run_latency();
    longint request_worst;
    longint return_worst;
    request_worst = 0;
    return_worst = 0;
    start_unit();
    set_device_pages(1, BASE);
    for (int port = 0; port < 4; port++) begin
      for (int trial = 0; trial < 3; trial++) begin
        int slice;
        logic [3:0] opcode;
        longint request_cycles;
        longint return_cycles;
        slice = (trial == 2) ? (port + 1) % 4 : port;
        opcode = (trial == 1) ? OP_FADD : OP_ADD;
        send(port, trial, opcode, address_of(BASE, slice, 0, 16 * port + trial + 1), random_operand(opcode), 0);
        wait_answered(board.answered + 1, 200);
        request_cycles = caches[slice].last_read_edge - last_accept_edge[port];
        return_cycles = last_response_edge[port] - caches[slice].last_return_edge;
        $display("port %0d slice %0d opcode %0d: request %0d cycles, return %0d cycles", port, slice, opcode,
                 request_cycles, return_cycles);
        if (request_cycles > request_worst) request_worst = request_cycles;
        if (return_cycles > return_worst) return_worst = return_cycles;
        cycles(20);
      end
    end
    $display("FIGURE request_latency_cycles %0d", request_worst);
    $display("FIGURE return_latency_cycles %0d", return_worst);
    if (request_worst > 11) $display("NOTE request latency %0d cycles is over the limit of 11", request_worst);
    if (return_worst > 9) $display("NOTE return latency %0d cycles is over the limit of 9", return_worst);
  endtask

  task automatic mbist_pass(input logic [22:0] faults, input int stuck, input bit quiet, output longint taken);
    int resp;
    logic [31:0] data;
    longint start_edge;
    longint done_edge;
    longint closed;
    aou_tb_faults::stuck_instances.delete();
    for (int index = 0; index < 23; index++)
      if (faults[index]) aou_tb_faults::stuck_instances.push_back(macro_path(index));
    aou_tb_faults::stuck_bit = stuck;
    aou_tb_faults::generation++;

    board.update_open = 1'b1;
    reg_write(REG_MBIST_CTRL, 32'd1, AHB_OKAY, resp);
    start_edge = edge_number;
    ports_closed_expected = 1'b1;
    closed_accept_time = -1.0;

    // every bias is host once MBIST has started
    board.device_page.delete();
    board.update_open = 1'b0;

    // writes while MBIST runs are refused
    reg_read(REG_STATUS, AHB_OKAY, data, resp);
    if (!data[3]) fail($sformatf("STATUS %h after the MBIST start, bit 3 not set", data));
    reg_write(REG_WINDOW, 32'h00012345, AHB_ERROR, resp);
    reg_write(REG_BIAS, {16'h8000, page_in_slice(0, 9)}, AHB_ERROR, resp);
    reg_write(REG_MBIST_CTRL, 32'd1, AHB_ERROR, resp);
    reg_expect(REG_MBIST_CTRL, 32'hffffffff, 32'd0);

    wait_status(4, 1'b1, 5000, done_edge);
    taken = done_edge - start_edge;
    ports_closed_expected = 1'b0;

    // ready falls at the edge at which the start takes effect and rises at the edge after STATUS bit 4
    closed = ready_rise_edge - ready_fall_edge;
    if (quiet && closed != MBIST_CYCLES + 1)
      fail($sformatf("request ports closed for %0d cycles by MBIST, expected %0d", closed, MBIST_CYCLES + 1));

    // STATUS is read behind a synchronizer on the hclk side, so it may show MBIST running for up to
    // three hclk cycles after the ports have opened again
    if (closed_accept_time >= 0.0 && closed_accept_time < last_miss_time - 3.0 * hclk_period)
      fail($sformatf("a request was accepted at %t, before STATUS showed MBIST done", closed_accept_time));
    aou_tb_faults::stuck_instances.delete();
    aou_tb_faults::generation++;
    reg_expect(REG_STATUS, 32'h00000018, 32'h00000010);
    reg_expect(REG_MBIST_FAIL, 32'hffffffff, {9'd0, faults});
    reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, BASE});
    $display("MBIST with faults %h: %0d cycles", faults, taken);
  endtask

  // memory test
  task automatic run_mbist();
    longint taken;
    longint unused;
    start_unit();
    set_device_pages(1, BASE);
    mbist_pass(23'h555555, 5, 1'b1, taken);
    $display("FIGURE mbist_cycles %0d", taken);
    if (taken >= 20000) $display("NOTE MBIST took %0d cycles, over the limit of 20000", taken);
    send_last_bit_pages(BASE);
    wait_drained();
    mbist_pass(23'h2aaaaa, 62, 1'b1, unused);
    send_last_bit_pages(BASE);
    wait_drained();

    set_device_pages(1, BASE);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 400; index++)
        send_random(port, index % 8, address_of(BASE, $urandom_range(3), $urandom_range(1) * 8, $urandom_range(63)),
                    1'b1);
    cycles(150);
    mbist_pass(23'h000000, 0, 1'b0, unused);
    send_last_bit_pages(BASE);
  endtask

  // hazard entries and target store writes
  function automatic logic [47:0] joined_address(input int slice, input int index, input int words);
    int word;
    word = (index % 2 == 0) ? (index / 2) % words : (index / 2 + words - 3) % words;
    return address_of(BASE, slice, word / 32, (word % 32) * 16 + 1);
  endfunction

  task automatic run_hazard();
    int rate;
    start_unit();
    set_device_pages(2, BASE);

    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 1200; index++) send_random(port, index % 8, joined_address(port, index, 64), 1'b1);
    measure_rate(200, 600, rate);
    $display("joined atomics on 64 words per slice: %0d per kcycle", rate);
    wait_drained();

    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 400; index++)
        send_random(port, index % 8, address_of(BASE, port, 1, 64 + index % 8), 1'b1);
    wait_drained();

    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 40;
      caches[port].latency_max = 40;
      for (int index = 0; index < 600; index++)
        send_random(port, index % 8, address_of(BASE, port, 1, 128 + index % 300), 1'b0);
    end
    measure_rate(200, 300, rate);
    $display("distinct words with a 40-cycle cache: %0d per kcycle", rate);
    wait_drained();

    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 1;
      caches[port].latency_max = 60;
      caches[port].any_order = 1'b1;
      for (int index = 0; index < 600; index++) send_random(port, index % 8, joined_address(port, index, 48), 1'b1);
    end
    wait_drained();

    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 16;
      caches[port].latency_max = 16;
      caches[port].any_order = 1'b0;
      response_hold[port] = 1'b1;
      for (int index = 0; index < 600; index++) send_random(port, index % 8, joined_address(port, index, 40), 1'b1);
    end
    cycles(300);
    for (int port = 0; port < 4; port++) response_hold[port] = 1'b0;
    cycles(60);
    for (int port = 0; port < 4; port++) caches[port].hold = 1'b1;
    cycles(100);
    for (int port = 0; port < 4; port++) caches[port].hold = 1'b0;
    wait_drained();

    // 40 atomics join one word while its read takes 120 cycles, and 40 more arrive at half rate
    // around the fill, so the entry has more than 32 holders and then drains while others join. Words
    // sent first take the lower entries, 7 to 28 of them depending on the slice.
    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 120;
      caches[port].latency_max = 120;
      for (int word = 0; word < 7 * port + 7; word++)
        send_random(port, word % 8, address_of(BASE, port, 1, 300 + word), 1'b1);
      for (int index = 0; index < 80; index++)
        send_random(port, index % 8, address_of(BASE, port, 1, 400), 1'b1, (index == 40) ? 90 : (index > 40));
    end
    wait_drained();

    // the entry must have been freed, so each slice drains for an update
    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 16;
      caches[port].latency_max = 16;
      set_bias(page_in_slice(port, 1), 1'b1);
    end
  endtask

  // back-pressure and link credits
  task automatic run_backpressure();
    start_unit();
    set_device_pages(2, BASE);
    host.delay_min = 1;
    host.delay_max = 120;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 800; index++) begin
        int page_number;
        page_number = $urandom_range(3);
        if (page_number >= 2) page_number += 6;
        send_random(port, $urandom_range(7), address_of(BASE, $urandom_range(3), page_number, $urandom_range(63)),
                    1'b1);
      end
    for (int stretch = 0; stretch < 8; stretch++) begin
      for (int port = 0; port < 4; port++) response_hold[port] = ($urandom_range(1) == 1);
      cycles(150);
    end
    for (int port = 0; port < 4; port++) response_hold[port] = 1'b0;
    wait_drained();

    host.credit_gap = 6;
    host.credit_limit = 4;
    host.delay_min = 4;
    host.delay_max = 40;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 40; index++)
        send_random(port, index % 8, address_of(BASE, port, 8 + index % 2, index % 64), 1'b1);
    wait_drained();

    // host atomics from all four slices at once, with link credits to spare
    host.credit_gap = 1;
    host.credit_limit = 32;
    host.header_slices.delete();
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 48; index++)
        send_random(port, index % 8, address_of(BASE, port, 8 + index % 2, 100 + index % 64), 1'b1);
    wait_drained();

    // while every slice still has 24 or more waiting, each must appear in any eight header beats in a row
    for (int first = 0; first + 8 <= 96; first++) begin
      bit [3:0] seen;
      seen = '0;
      for (int index = first; index < first + 8; index++) seen[host.header_slices[index]] = 1'b1;
      if (seen != 4'hf) begin
        fail($sformatf("D2H headers %0d to %0d carry atomics of slices %b only", first, first + 7, seen));
        break;
      end
    end

    for (int port = 0; port < 4; port++) begin
      response_ready_percent[port] = 60;
      for (int index = 0; index < 150; index++)
        send_random(port, index % 8, address_of(BASE, port, 8 + index % 2, index % 64), 1'b1);
    end
    wait_drained();
    for (int port = 0; port < 4; port++) response_ready_percent[port] = 100;
  endtask

  // bias and window updates under traffic
  task automatic run_bias();
    logic [15:0] page;
    longint hold_end;
    longint applied;
    longint reads;
    start_unit();
    set_device_pages(1, BASE);

    page = page_in_slice(2, 0);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 700; index++) begin
        if (index % 4 == 3) send_random(port, index % 8, address_of(BASE, port, 0, 32 + $urandom_range(31)), 1'b1);
        else send_random(port, index % 8, address_of(BASE, 2, 0, $urandom_range(7)), 1'b1, $urandom_range(2));
      end
    for (int flip = 0; flip < 8; flip++) begin
      set_bias(page, flip % 2 == 1);
      cycles(40 + $urandom_range(40));
    end
    wait_drained();

    // window writes, with disjoint offsets in each window
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 500; index++) begin
        if ($urandom_range(1) == 1) send_random(port, index % 8, address_of(BASE, port, 0, 100 + $urandom_range(7)), 1'b1);
        else send_random(port, index % 8, address_of(OTHER_BASE, port, 0, 200 + $urandom_range(7)), 1'b1);
      end
    set_window(OTHER_BASE);
    cycles(80);
    set_window(BASE);
    cycles(80);
    set_window(OTHER_BASE);
    cycles(80);
    set_window(BASE);
    wait_drained();

    // pages 197 and 213 share row 3 at bits 5 and 21, which differ only in bit 4 of the index
    for (int slice = 0; slice < 4; slice++) set_bias(page_in_slice(slice, 213), 1'b1);
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(slice, 2, OP_ADD, address_of(BASE, slice, 197, 3), 64'(round + 1), 0);
        send(slice, 2, OP_ADD, address_of(BASE, slice, 213, 3), 64'(round + 1), 0);
      end
      wait_drained();
      for (int slice = 0; slice < 4 && round == 0; slice++) begin
        set_bias(page_in_slice(slice, 213), 1'b0);
        set_bias(page_in_slice(slice, 197), 1'b1);
      end
    end

    // bias update while a cache write waits behind a low ready, with nothing else in flight
    page = page_in_slice(1, 0);
    reads = caches[1].reads;
    send(1, 3, OP_ADD, address_of(BASE, 1, 0, 9), 64'd1, 0);
    for (int waited = 0; waited < 100 && caches[1].reads == reads; waited++) cycles(1);
    caches[1].hold = 1'b1;
    for (int waited = 0; waited < 200 && !caches[1].write_waiting; waited++) cycles(1);
    if (!caches[1].write_waiting) fail("no cache write waiting on port 1 while its ready is held low");
    fork
      begin
        set_bias(page, 1'b0);
        applied = last_update_edge;
      end
      begin
        cycles(200);
        hold_end = edge_number;
        caches[1].hold = 1'b0;
      end
    join
    if (applied < hold_end)
      fail($sformatf("bias update applied at edge %0d while a cache write waited until edge %0d", applied,
                     hold_end));
    for (int index = 0; index < 20; index++) begin
      send(1, 3, OP_ADD, address_of(BASE, 1, 0, 9), 64'(index + 100), 0);
      send(2, index % 8, OP_XOR, address_of(BASE, 1, 0, 9), random_word(), 0);
    end
  endtask

  // opcodes and FP32
  task automatic corner_sequence(input int port, input logic [47:0] address, input logic [63:0] start_value,
                                 input bit floats, input int pairs);
    logic [63:0] integers [8] = '{64'h0, 64'h1, 64'hffffffffffffffff, 64'h8000000000000000, 64'h7fffffffffffffff,
                                  64'h00000000ffffffff, 64'hffffffff00000000, 64'h0123456789abcdef};
    logic [31:0] floats_list [16] = '{32'h00000000, 32'h80000000, 32'h00000001, 32'h807fffff, 32'h00800000,
                                      32'h3f800000, 32'hbf800000, 32'h33800000, 32'h4b000001, 32'h7f7fffff,
                                      32'hff7fffff, 32'h7f800000, 32'hff800000, 32'h7fc00000, 32'h7f800001,
                                      32'h34000000};
    logic [63:0] value;
    value = start_value;
    for (int pair = 0; pair < pairs; pair++) begin
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] compare;
      logic [3:0] opcode;
      if (floats) begin
        first = {random_word()[63:32], floats_list[pair % 16]};
        second = {32'd0, floats_list[(pair / 16) % 16]};
        opcode = OP_FADD;
      end else begin
        first = integers[pair % 8];
        second = integers[(pair / 8) % 8];
        opcode = 4'((pair / 64) % 10);
      end
      send(port, 5, OP_SWAP, address, first, 0);
      value = first;
      compare = (pair % 2 == 0) ? value : ~value;
      send(port, 5, opcode, address, second, compare);
      value = execute(opcode, value, second, compare);
    end
  endtask

  task automatic run_fadd();
    start_unit();
    set_device_pages(1, BASE);

    corner_sequence(0, address_of(BASE, 0, 0, 300), 0, 1'b0, 640);
    corner_sequence(1, address_of(BASE, 1, 6, 300), 0, 1'b0, 90);
    corner_sequence(1, address_of(BASE, 0, 0, 301), 0, 1'b1, 256);
    corner_sequence(2, address_of(BASE, 2, 0, 300), 0, 1'b1, 256);
    corner_sequence(3, address_of(BASE, 3, 6, 300), 0, 1'b1, 256);
    corner_sequence(3, address_of(BASE, 1, 0, 301), 0, 1'b1, 256);
    wait_drained();

    // shared and distinct words, FP32 and integer mixed
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 500; index++) begin
        logic [3:0] opcode;
        logic [47:0] address;
        opcode = (index % 3 == 0) ? OP_FADD : integer_opcode();
        if (index % 2 == 0) address = address_of(BASE, index % 4, 0, 400 + $urandom_range(7));
        else address = address_of(BASE, port, 0, 1 + index / 2);
        send(port, $urandom_range(7), opcode, address, random_operand(opcode), random_word());
      end
    wait_drained();

    // FP32 add and a later atomic on its word
    for (int gap = 0; gap <= 40; gap++) begin
      logic [3:0] opcode;
      opcode = (gap % 3 == 0) ? OP_FADD : ((gap % 3 == 1) ? OP_ADD : OP_SWAP);
      send(0, 0, OP_FADD, address_of(BASE, 0, 0, 450 + gap), random_operand(OP_FADD), 0);
      send(1, 1, opcode, address_of(BASE, 0, 0, 450 + gap), random_operand(opcode), 0, gap);
      wait_drained();
    end
  endtask

  // BIAS write after a core reset, start cycles after the release (0 as soon as the AHB-Lite side takes
  // it, negative once the ports are open), then atomics to the page and to its neighbour bit
  task automatic bias_write_after_reset(input int start, input int slice, input int number);
    logic [15:0] page;
    int resp;
    int started;
    int applied;
    longint seen;
    longint reads;
    longint pairs;

    page = page_in_slice(slice, number);
    wait_drained();
    core_reset(16, 0.4 * clk_period);

    if (start < 0) begin
      wait_ports_open(core_release_time);
    end else begin
      while ($realtime < core_release_time + start * clk_period) cycles(1);
    end
    if (start >= 0 && fab_req_ready != 4'h0) fail("request ports already open before the BIAS write");

    // the write is repeated while the AHB-Lite side has not yet seen the release and answers ERROR
    for (int attempt = 0; attempt < 40; attempt++) begin
      started = int'(($realtime - core_release_time) / clk_period);
      reg_write(REG_BIAS, {16'h8000, page}, (start == 0) ? -1 : AHB_OKAY, resp);
      if (resp != AHB_ERROR || start != 0) break;
    end
    if (resp != AHB_OKAY) fail($sformatf("BIAS write after the core reset not accepted, response %0d", resp));

    // every atomic accepted after the data phase must take the new bias, even one offered while the
    // ports are still closed
    board.device_page[page] = 1'b1;
    reads = caches[slice].reads;
    pairs = host.pairs;
    send(slice, 4, OP_ADD, address_of(20'd0, slice, number, 21), 64'd1, 0);
    send((slice + 1) % 4, 4, OP_ADD, address_of(20'd0, slice, number ^ 1, 21), 64'd1, 0);

    wait_status(2, 1'b0, 400, seen);
    applied = int'(($realtime - core_release_time) / clk_period);
    send((slice + 2) % 4, 5, OP_XOR, address_of(20'd0, slice, number, 22), random_word(), 0);
    wait_drained();

    if (caches[slice].reads - reads != 2 || host.pairs - pairs != 1)
      fail($sformatf("BIAS write %0d cycles after the release: %0d cache reads on port %0d, %0d D2H pairs",
                     started, caches[slice].reads - reads, slice, host.pairs - pairs));
    reg_expect(REG_BIAS, 32'h8000ffff, {16'h8000, page});
    $display("BIAS write for page %h started %0d cycles after the core reset, STATUS bit 2 clear after %0d", page,
             started, applied);
  endtask

  // resets
  task automatic run_reset();
    logic [31:0] data;
    int resp;
    longint seen;
    int crossing;

    // both resets at minimum length from the start, link credits at exactly 8 cycles
    host.credit_total = 2;
    for (int port = 0; port < 4; port++) send(port, port, OP_ADD, address_of(BASE, port, 3, 1), 64'd7, 0);
    hresetn = 1'b0;
    rst_n = 1'b0;
    host.release_time = 1.0e9;
    fork
      begin
        @(posedge hclk);
        #(hclk_period * 0.1);
        hresetn = 1'b0;
        #(8.0 * hclk_period);
        hresetn = 1'b1;
        u_ahb.read(REG_ID, data, resp);
        if (resp != AHB_OKAY || data != ID_VALUE)
          fail($sformatf("ID read in the first cycle after the fabric reset: response %0d data %h", resp, data));
      end
      begin
        @(posedge clk);
        #(clk_period * 0.1);
        #(16.0 * clk_period);
        rst_n = 1'b1;
        core_release_time = $realtime;
        host.release_time = $realtime;
      end
    join
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_D2H_CREDITS, -1, data, resp);
      if (resp == AHB_OKAY) break;
    end
    if (resp != AHB_OKAY || data[7:0] != 8'd2)
      fail($sformatf("D2H_CREDITS after reset: response %0d value %0d, expected 2", resp, data[7:0]));
    if (host.first_credit_edge < 0) fail("no link credit given after reset");
    $display("first link credit taken at %t, rst_n released at %t", host.first_credit_time, core_release_time);
    reg_expect(REG_STATUS, 32'h00000003, 32'h00000000);
    wait_ports_open(core_release_time);
    for (int waited = 0; waited < 100 && host.pairs == 0; waited++) cycles(1);
    if (host.pairs == 0) fail("no D2H pair sent with the two credits given 8 and 9 cycles after reset");
    host.credit_total = -1;
    reg_expect(REG_WINDOW, 32'h000fffff, 32'd0);
    send_last_bit_pages(20'd0);
    wait_drained();

    // Keep the window at 0 across this core reset, so that device pages on the rows cleared last show
    // whether a port opens before the bias clear has ended.
    for (int slice = 0; slice < 4; slice++) begin
      set_bias(page_in_slice(slice, 0), 1'b1);
      set_bias(page_in_slice(slice, 16320), 1'b1);
    end
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 300; index++)
        send_random(port, index % 8, address_of(20'd0, $urandom_range(3), (index % 3 == 0) ? 16320 : index % 2 * 5,
                                                $urandom_range(31)), 1'b1);
    cycles(200);
    host.credit_total = 0;
    fork
      core_reset(16, 0.33 * clk_period);
      begin
        #(1.0 * clk_period);
        reg_read(REG_WINDOW, -1, data, resp);
        if (resp == AHB_ABORTED) fail("WINDOW read during a core reset did not complete");
      end
    join
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_D2H_CREDITS, -1, data, resp);
      if (resp == AHB_OKAY) break;
    end
    if (resp != AHB_OKAY || data[7:0] != 8'd0)
      fail($sformatf("D2H_CREDITS after a core reset: response %0d value %0d, expected 0", resp, data[7:0]));
    host.credit_total = -1;
    wait_ports_open(core_release_time);
    send_last_bit_pages(20'd0);
    wait_drained();

    // register accesses while the core is held in reset
    fork
      core_reset(150, 0.5 * clk_period);
      begin
        #(12.0 * clk_period);
        reg_expect(REG_STATUS, 32'h00000003, 32'h00000001);
        reg_expect(REG_ID, 32'hffffffff, ID_VALUE);
        reg_write(REG_BIAS, 32'h80000000, AHB_ERROR, resp);
        reg_read(REG_WINDOW, AHB_ERROR, data, resp);
      end
    join
    host.credit_total = -1;
    wait_ports_open(core_release_time);
    wait_drained();

    // BIAS written across the bias clear and once after it. During the clear each page sits in a row
    // that the clear reaches only after the write has started, so an update applied too early is wiped
    // as surely as one that is dropped.
    bias_write_after_reset(0, 0, 128 * 64 + 3);
    bias_write_after_reset(20, 1, 200 * 64 + 17);
    bias_write_after_reset(100, 2, 255 * 64 + 40);
    bias_write_after_reset(250, 3, 254 * 64 + 20);
    bias_write_after_reset(-1, 0, 7 * 64 + 10);

    // fabric reset alone, during traffic and during a bias write
    set_window(BASE);
    set_bias(page_in_slice(0, 0), 1'b1);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 200; index++)
        send_random(port, index % 8, address_of(BASE, port, index % 2, $urandom_range(31)), 1'b1);
    cycles(50);
    board.update_open = 1'b1;
    fork
      u_ahb.write(REG_BIAS, {16'h8000, page_in_slice(1, 0)}, resp);
      fabric_reset(8, 3.0 * hclk_period);
    join
    u_ahb.read(REG_ID, data, resp);
    if (resp != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset: response %0d data %h", resp, data));
    wait_status(2, 1'b0, 400, seen);
    reg_read(REG_BIAS, AHB_OKAY, data, resp);
    if (data[15:0] == page_in_slice(1, 0)) board.device_page[page_in_slice(1, 0)] = data[31];
    board.update_open = 1'b0;
    wait_drained();

    // both resets together at minimum length, in traffic
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 200; index++)
        send_random(port, index % 8, address_of(BASE, port, index % 2, $urandom_range(31)), 1'b1);
    cycles(80);
    fork
      core_reset(16, 0.71 * clk_period);
      fabric_reset(8, 0.52 * hclk_period);
    join
    u_ahb.read(REG_ID, data, resp);
    if (resp != AHB_OKAY || data != ID_VALUE) fail($sformatf("ID read after both resets: response %0d", resp));
    wait_ports_open(core_release_time);
    wait_drained();

    // length of a register crossing into the core
    reg_write(REG_WINDOW, {12'd0, BASE}, AHB_OKAY, resp);
    crossing = int'((u_ahb.end_time - u_ahb.start_time) / clk_period) + 2;
    wait_status(2, 1'b0, 400, seen);
    board.window_base = BASE;
    $display("a WINDOW write takes %0d clk cycles", crossing - 2);

    // core reset started in each cycle of the crossing
    for (int offset = 0; offset <= crossing; offset++) begin
      int write_resp;
      hclk_shift = 0.13 * clk_period;
      send(offset % 4, 0, OP_ADD, address_of(BASE, offset % 4, 2, offset), 64'd3, 0);
      cycles(3);
      fork
        u_ahb.write(REG_WINDOW, {12'd0, OTHER_BASE}, write_resp);
        begin
          @(posedge ahb_hsel);
          #(offset * clk_period);
          core_reset(16, 0.0);
        end
      join
      if (write_resp == AHB_ABORTED) fail($sformatf("WINDOW write lost with a core reset at offset %0d", offset));
      wait_status(0, 1'b0, 100, seen);
      reg_read(REG_WINDOW, AHB_OKAY, data, resp);
      if (data[19:0] != 0 && !(write_resp == AHB_OKAY && data[19:0] == OTHER_BASE))
        fail($sformatf("WINDOW reads %h after a core reset at offset %0d, write response %0d", data, offset,
                       write_resp));
      board.window_base = data[19:0];
      wait_status(2, 1'b0, 100, seen);
      wait_ports_open(core_release_time);
      wait_drained();
    end

    // fabric reset started in each cycle of the crossing
    for (int offset = 0; offset <= crossing / 2 + 2; offset++) begin
      hclk_shift = 0.29 * clk_period;
      send(offset % 4, 1, OP_XOR, address_of(BASE, offset % 4, 2, 64 + offset), random_word(), 0);
      board.update_open = 1'b1;
      fork
        u_ahb.write(REG_WINDOW, {12'd0, (offset % 2 == 0) ? BASE : 20'd0}, resp);
        begin
          @(posedge ahb_hsel);
          fabric_reset(8, offset * hclk_period + 0.3);
        end
      join
      u_ahb.read(REG_ID, data, resp);
      if (resp != AHB_OKAY || data != ID_VALUE)
        fail($sformatf("ID read after a fabric reset at offset %0d: response %0d", offset, resp));
      wait_status(2, 1'b0, 100, seen);
      reg_read(REG_WINDOW, AHB_OKAY, data, resp);
      board.window_base = data[19:0];
      board.update_open = 1'b0;
      wait_drained();
    end
    set_window(BASE);
  endtask

  // error handling
  task automatic run_errors();
    logic [31:0] data;
    int resp;
    longint seen;
    logic [47:0] address;
    start_unit();
    set_device_pages(2, BASE);

    // misaligned addresses and reserved opcodes, on device and host pages
    for (int port = 0; port < 4; port++) begin
      send(port, 1, OP_ADD, address_of(BASE, port, 0, 40) | 48'd4, 64'd1, 0);
      send(port, 2, OP_CAS, address_of(BASE, port, 8, 40) | 48'(port + 1), 64'd1, 0);
      for (int opcode = 11; opcode < 16; opcode++)
        send(port, opcode % 8, 4'(opcode), address_of(BASE, (port + opcode) % 4, opcode % 2 * 8, 41), 64'd1, 0);
      send(port, 3, OP_ADD, address_of(BASE, port, 0, 42), 64'd1, 0);
    end
    wait_drained();

    // error returns on words with joined atomics, once and on every read
    for (int slice = 0; slice < 4; slice++) begin
      address = address_of(BASE, slice, 1, 50);
      caches[slice].error_returns[address[47:3]] = 1;
      address = address_of(BASE, slice, 1, 51);
      caches[slice].error_returns[address[47:3]] = -1;
    end
    for (int round = 0; round < 3; round++)
      for (int port = 0; port < 4; port++)
        for (int slice = 0; slice < 4; slice++) begin
          send_random(port, (port + round) % 8, address_of(BASE, slice, 1, 50), 1'b1);
          send_random(port, (slice + round) % 8, address_of(BASE, slice, 1, 51), 1'b1);
          send_random(port, round, address_of(BASE, slice, 1, 52), 1'b1);
        end
    wait_drained();

    // error returns on every read of 40 words per slice with a 40-cycle cache, so that every hazard
    // entry is used and ends on an error
    for (int slice = 0; slice < 4; slice++) begin
      caches[slice].latency_min = 40;
      caches[slice].latency_max = 40;
      for (int word = 0; word < 40; word++) begin
        address = address_of(BASE, slice, 1, 100 + word);
        caches[slice].error_returns[address[47:3]] = -1;
      end
    end
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 80; index++)
        send_random(port, index % 8, address_of(BASE, port, 1, 100 + index % 40), 1'b1);
    wait_drained();

    // every entry must be free again, so each slice drains for an update and the words answer OK
    for (int slice = 0; slice < 4; slice++) begin
      caches[slice].error_returns.delete();
      caches[slice].latency_min = 16;
      caches[slice].latency_max = 16;
      set_bias(page_in_slice(slice, 1), 1'b1);
    end
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 40; index++)
        send_random(port, index % 8, address_of(BASE, port, 1, 100 + index), 1'b1);
    wait_drained();

    // host errors and atomics outside the window
    for (int slice = 0; slice < 4; slice++) begin
      address = address_of(BASE, slice, 8, 60);
      host.error_words[address[47:3]] = 1'b1;
    end
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 6; index++) begin
        send_random(port, index, address_of(BASE, index % 4, 8, 60), 1'b1);
        send_random(port, index, address_of(OTHER_BASE, index % 4, 0, 60 + port), 1'b1);
        send_random(port, index, address_of(20'hfffff, index % 4, 1, 61), 1'b1);
      end
    wait_drained();

    // register errors
    reg_expect(REG_ID, 32'hffffffff, ID_VALUE);
    u_ahb.access(1'b0, 32'h12345600, 32'd0, 3'd2, data, resp);
    if (resp != AHB_OKAY || data != ID_VALUE) fail("ID not read with address bits [31:8] set");
    reg_write(REG_ID, 32'd0, AHB_ERROR, resp);
    reg_write(REG_STATUS, 32'd0, AHB_ERROR, resp);
    reg_write(REG_MBIST_FAIL, 32'd0, AHB_ERROR, resp);
    reg_write(REG_D2H_CREDITS, 32'd0, AHB_ERROR, resp);
    reg_read(8'h1c, AHB_ERROR, data, resp);
    reg_read(8'h20, AHB_ERROR, data, resp);
    reg_read(8'hfc, AHB_ERROR, data, resp);
    reg_read(8'h0a, AHB_ERROR, data, resp);
    reg_write(8'h1c, 32'd0, AHB_ERROR, resp);
    u_ahb.access(1'b0, 32'h00000000, 32'd0, 3'd0, data, resp);
    if (resp != AHB_ERROR) fail("byte read of ID not refused");
    u_ahb.access(1'b1, 32'h00000008, 32'h000f0f0f, 3'd1, data, resp);
    if (resp != AHB_ERROR) fail("halfword write of WINDOW not refused");
    reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, BASE});
    reg_expect(REG_MBIST_CTRL, 32'hffffffff, 32'd0);
    reg_expect(REG_MBIST_FAIL, 32'hffffffff, 32'd0);
    reg_expect(REG_BIAS, 32'h8000ffff, {16'h8000, page_in_slice(3, 1)});

    // writes while an update is busy are refused and change nothing
    for (int index = 0; index < 30; index++)
      send(3, index % 8, OP_ADD, address_of(BASE, 3, 0, 70 + index % 4), 64'd5, 0);
    cycles(20);
    caches[3].hold = 1'b1;
    cycles(20);
    board.update_open = 1'b1;
    reg_write(REG_BIAS, {16'h0000, page_in_slice(3, 0)}, AHB_OKAY, resp);
    reg_expect(REG_STATUS, 32'h00000004, 32'h00000004);
    reg_write(REG_BIAS, {16'h8000, page_in_slice(3, 7)}, AHB_ERROR, resp);
    reg_write(REG_WINDOW, {12'd0, OTHER_BASE}, AHB_ERROR, resp);
    reg_write(REG_MBIST_CTRL, 32'd1, AHB_ERROR, resp);
    caches[3].hold = 1'b0;
    wait_status(2, 1'b0, 400, seen);
    board.device_page[page_in_slice(3, 0)] = 1'b0;
    board.update_open = 1'b0;
    reg_expect(REG_BIAS, 32'h8000ffff, {16'h0000, page_in_slice(3, 0)});
    reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, BASE});
    reg_expect(REG_STATUS, 32'h0000001e, 32'h00000002);
    for (int port = 0; port < 4; port++) send_random(port, 0, address_of(BASE, 3, 0, 70), 1'b1);
    for (int port = 0; port < 4; port++) send_random(port, 0, address_of(BASE, 3, 7, 70), 1'b1);
  endtask

  // mixed random traffic
  task automatic run_random();
    start_unit();
    set_device_pages(2, BASE);
    host.delay_min = 1;
    host.delay_max = 80;
    host.credit_limit = 8 + $urandom_range(24);
    for (int port = 0; port < 4; port++) begin
      caches[port].latency_min = 1 + $urandom_range(15);
      caches[port].latency_max = 16 + $urandom_range(40);
      caches[port].any_order = 1'b1;
      caches[port].ready_percent = 70 + $urandom_range(30);
      response_ready_percent[port] = 60 + $urandom_range(40);
      for (int index = 0; index < 700; index++) begin
        int page_number;
        page_number = $urandom_range(3);
        if (page_number == 3) page_number = 8;
        send_random(port, $urandom_range(7), address_of(BASE, $urandom_range(3), page_number, $urandom_range(40)),
                    1'b1, ($urandom_range(3) == 0) ? $urandom_range(4) : 0);
      end
    end
    for (int flip = 0; flip < 4; flip++) begin
      cycles(150 + $urandom_range(150));
      set_bias(page_in_slice($urandom_range(3), $urandom_range(2)), $urandom_range(1) == 1);
    end
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 1);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fadd_percent=%d", fadd_percent));
    void'($urandom(seed));
    #0;
    if ($value$plusargs("cache_latency=%d", cache_latency)) begin
      for (int port = 0; port < 4; port++) begin
        caches[port].latency_min = cache_latency;
        caches[port].latency_max = cache_latency;
      end
    end
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "mbist": run_mbist();
      "hazard": run_hazard();
      "backpressure": run_backpressure();
      "bias": run_bias();
      "fadd": run_fadd();
      "reset": run_reset();
      "errors": run_errors();
      "random": run_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
