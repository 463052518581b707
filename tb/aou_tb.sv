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
  localparam int CORE_SIDE_CYCLES = 9;
  localparam int CORE_DOWN_CYCLES = 3;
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

  // a shift is taken at the rising edge after it is set, so one set while hclk is high is not lost
  realtime hclk_rise_time = -1.0;
  realtime hclk_next_rise = -1.0;
  initial begin
    #(hclk_phase);
    forever begin
      real shift;
      #(hclk_period / 2.0) hclk = 1'b1;
      shift = hclk_shift;
      hclk_shift = 0.0;
      hclk_rise_time = $realtime;
      hclk_next_rise = $realtime + hclk_period + shift;
      #(hclk_period / 2.0 + shift);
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

  aou_tb_reset_monitor u_reset_monitor (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .req_ready(fab_req_ready),
    .rsp_valid(fab_rsp_valid),
    .llc_valid(llc_req_valid),
    .d2h_valid(d2h_req_valid),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hready(ahb_hreadyout),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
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
  int power_up_taken = 0;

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
          if (edge_number <= 3) power_up_taken++;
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

  // hclk cycles of the last access, from the edge that took its address phase to the edge at which
  // hreadyout was sampled high. A reply toggle held one edge late since toggle_late_before adds one, and a
  // negative toggle_late_before stands for an access that the core does not answer.
  task automatic expect_access_cycles(input string access, input int expected, input longint toggle_late_before);
    bit late;
    late = toggle_late_before >= 0
           && aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_late, "reply") > toggle_late_before;
    $display("%s takes %0d hclk cycles%s", access, u_ahb.data_cycles, pick(late, " with its reply toggle late", ""));
    if (u_ahb.data_cycles != expected + int'(late))
      fail($sformatf("%s takes %0d hclk cycles, expected %0d", access, u_ahb.data_cycles, expected + int'(late)));
  endtask

  function automatic longint reply_toggle_late();
    return aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_late, "reply");
  endfunction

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

  // A reset pin that changes in the time step of an edge of its clock races the synchronizer's first
  // stage, and the hclk phase moves of the reset run can bring a change there, so such a change is moved
  // 50 ps after the edge.
  task automatic off_clk_edge();
    real phase;
    phase = $realtime / clk_period - $floor($realtime / clk_period);
    if (phase > 0.49 && phase < 0.51) #(0.05);
  endtask

  task automatic off_hclk_edge();
    if ($realtime - hclk_rise_time < 0.01 || ($realtime > hclk_next_rise - 0.01 && $realtime < hclk_next_rise + 0.01))
      #(0.05);
  endtask

  task automatic core_reset(input int length, input real offset);
    #(offset);
    off_clk_edge();
    rst_n = 1'b0;
    #(length * clk_period);
    off_clk_edge();
    rst_n = 1'b1;
    core_release_time = $realtime;
    host.release_time = $realtime;
  endtask

  task automatic fabric_reset(input int length, input real offset);
    #(offset);
    off_hclk_edge();
    hresetn = 1'b0;
    #(length * hclk_period);
    off_hclk_edge();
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
    u_reset_monitor.report();
    u_ahb.report();
    aou_tb_sync_pkg::report_counts();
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
    rate = board.count_responses(first_edge, first_edge + longint'(window)) * 1000 / window;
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

    // host bias everywhere, as after reset and before any update: port k to slice k on distinct lines,
    // a link credit in every cycle and every host atomic answered after 40 cycles
    host.delay_min = 40;
    host.delay_max = 40;
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 400; index++)
        send_random(port, index % 8, address_of(20'd0, port, 8 + index / 64, (index % 64) * 8), 1'b0);
    measure_rate(300, 1500, rate);
    $display("FIGURE host_atomics_per_kcycle %0d", rate);
    if (rate < 490)
      fail($sformatf("host path: %0d atomics per kcycle with a link credit every cycle, below 490", rate));
    wait_drained();
    host.delay_min = 4;
    host.delay_max = 40;

    set_device_pages(4, BASE);

    // distinct words, port k to slice k
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 2000; index++)
        send_random(port, index % 8, address_of(BASE, port, (index / 512) % 4, index % 512), 1'b0);
    measure_rate(300, 1500, rate);
    $display("FIGURE atomics_per_kcycle %0d", rate);
    wait_drained();

    // the same on stream 0 alone
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 1500; index++)
        send_random(port, 0, address_of(BASE, port, (index / 512) % 4, index % 512), 1'b0);
    measure_rate(300, 1000, rate);
    $display("FIGURE single_stream_atomics_per_kcycle %0d", rate);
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
    longint contended_worst;
    bit aligned;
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

    // Contention in one stream: an FP32 add on another word queues behind an atomic that waits for its
    // fill. The add is read right after that atomic issues, so a return three cycles after the other
    // reaches the slice in the cycle of its issue decision. The gaps around it are swept too.
    contended_worst = 0;
    aligned = 1'b0;
    for (int port = 0; port < 4; port++) begin
      for (int delay = 0; delay < 6; delay++) begin
        logic [47:0] first;
        logic [47:0] second;
        longint gap;
        longint return_cycles;
        first = address_of(BASE, port, 0, 200 + 12 * port + 2 * delay);
        second = address_of(BASE, port, 0, 201 + 12 * port + 2 * delay);
        send(port, 5, OP_ADD, first, random_operand(OP_ADD), 0);
        send(port, 5, OP_FADD, second, random_operand(OP_FADD), 0, delay);
        wait_answered(board.answered + 2, 200);
        gap = caches[port].return_edges[second[47:3]] - caches[port].return_edges[first[47:3]];
        return_cycles = board.word_response_edge[second[47:3]] - caches[port].return_edges[second[47:3]];
        $display("port %0d stream 5: FP32 add returned %0d cycles after the atomic ahead of it, return %0d cycles",
                 port, gap, return_cycles);
        if (gap == 3) aligned = 1'b1;
        if (return_cycles > contended_worst) contended_worst = return_cycles;
        cycles(20);
      end
    end
    if (!aligned) fail("no FP32 add returned three cycles after the atomic ahead of it in its stream");
    $display("FIGURE stream_return_latency_cycles %0d", contended_worst);
    if (contended_worst > 10)
      fail($sformatf("return latency %0d cycles with contention in the stream, over 10", contended_worst));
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
    if (quiet && closed != longint'(MBIST_CYCLES) + 1)
      fail($sformatf("request ports closed for %0d cycles by MBIST, expected %0d", closed, MBIST_CYCLES + 1));

    // STATUS is read behind a synchronizer on the hclk side, so it may show MBIST running for up to
    // three hclk cycles after the ports have opened again, four where a first stage can resolve late
    if (closed_accept_time >= 0.0
        && closed_accept_time < last_miss_time - (aou_tb_sync_pkg::late_on ? 4.0 : 3.0) * hclk_period)
      fail($sformatf("a request was accepted at %t, before STATUS showed MBIST done", closed_accept_time));
    if (closed_accept_time >= 0.0)
      $display("first request after MBIST accepted %0.1f hclk cycles ahead of the last STATUS read without done",
               (last_miss_time - closed_accept_time) / hclk_period);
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
        send_random(port, index % 8, address_of(BASE, port, 1, 400), 1'b1, (index == 40) ? 90 : int'(index > 40));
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
    int rate;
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

    // Atomics on distinct lines while each cache port is ready in one cycle of two or three. The slice is
    // short of cache credits, so most results wait in its write queue, which has stood empty for a while.
    // Each write must carry the word and result of exactly one of these atomics.
    cycles(60);
    for (int port = 0; port < 4; port++) begin
      caches[port].ready_period = 2 + port % 2;
      caches[port].writes_listed = 1'b1;
      for (int index = 0; index < 16; index++) begin
        logic [47:0] address;
        logic [63:0] operand;
        address = address_of(BASE, port, 1, 64 + 8 * index);
        operand = random_operand(OP_ADD);
        caches[port].listed_writes[address[47:3]] = memory_read(address[47:3]) + operand;
        send(port, index % 8, OP_ADD, address, operand, 0);
      end
    end
    wait_drained();
    for (int waited = 0; waited < 200; waited++) begin
      int left;
      left = 0;
      for (int port = 0; port < 4; port++) left += caches[port].listed_writes.size();
      if (left == 0) break;
      cycles(1);
    end
    for (int port = 0; port < 4; port++) begin
      foreach (caches[port].listed_writes[word])
        fail($sformatf("cache port %0d: no write of %h to word %h", port, caches[port].listed_writes[word],
                       {word, 3'b000}));
      caches[port].listed_writes.delete();
      caches[port].writes_listed = 1'b0;
      caches[port].ready_period = 0;
    end

    // distinct device words of each port's own slice while that slice's cache port holds ready low, so
    // that cache reads wait in the slice and leave one by one
    for (int port = 0; port < 4; port++) begin
      caches[port].hold = 1'b1;
      for (int index = 0; index < 40; index++)
        send_random(port, index % 8, address_of(BASE, port, 0, 300 + index), 1'b1);
    end
    cycles(80);
    for (int port = 0; port < 4; port++) caches[port].hold = 1'b0;
    wait_drained();

    // host rate after a core reset, so every page is host bias, with a link credit in every cycle
    core_reset(16, 0.0);
    wait_ports_open(core_release_time);
    host.credit_limit = 255;
    measure_host_rate(5, 5, rate);
    $display("FIGURE host_atomics_per_kcycle_answer_5 %0d", rate);
    measure_host_rate(1, 100, rate);
    $display("FIGURE host_atomics_per_kcycle_answer_1_100 %0d", rate);
    host.credit_limit = 32;
    host.delay_min = 4;
    host.delay_max = 40;
  endtask

  // host atomics back to back from every port to its own slice
  task automatic measure_host_rate(input int delay_min, input int delay_max, output int rate);
    longint first_edge;
    longint first_pairs;
    longint pairs;
    longint answered;
    host.delay_min = delay_min;
    host.delay_max = delay_max;
    for (int cycle = 0; cycle < 3800; cycle++) begin
      if (cycle == 800) begin
        first_edge = edge_number + 1;
        first_pairs = host.pairs;
      end
      for (int port = 0; port < 4; port++) begin
        while (requests[port].size() < 2) begin
          logic [3:0] opcode;
          opcode = 4'($urandom_range(OP_FADD));
          send(port, $urandom_range(7), opcode,
               address_of(20'($urandom()), port, $urandom_range(16383), $urandom_range(511)),
               random_operand(opcode), random_word());
        end
      end
      cycles(1);
    end

    // Pairs are counted at the link, because responses to answers in random order stray over the window's
    // ends by a few either way. A window of 3,000 cycles can hold one pair fewer than the link's 1,500.
    pairs = host.pairs - first_pairs;
    answered = board.count_responses(first_edge, first_edge + 3000);
    rate = int'(pairs * 1000 / 3000);
    $display("NOTE %0d D2H pairs and %0d responses in 3000 cycles with answers %0d to %0d cycles after the data beat",
             pairs, answered, delay_min, delay_max);
    if (rate < 499)
      fail($sformatf("host path: %0d atomics per kcycle with answers %0d to %0d cycles late, below 499", rate,
                     delay_min, delay_max));
    wait_drained();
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

  // next rising clk edge
  function automatic realtime clk_edge_after(input realtime moment);
    return ($floor(moment / clk_period - 0.5) + 1.5) * clk_period;
  endfunction

  // outputs closed after edge 3 of a core reset, or after edge 4 when the fall resolved late; edge 1 is
  // the first clk edge after the fall or after time zero
  task automatic watch_core_reset();
    realtime first_edge;
    forever begin
      if (rst_n === 1'b1) @(negedge rst_n);
      first_edge = clk_edge_after($realtime);
      while (rst_n !== 1'b1) begin
        int index;
        int open_edges;
        @(negedge clk);
        #(clk_period * 0.4);
        if (rst_n === 1'b1) break;
        index = int'(($realtime + 0.1 * clk_period - first_edge) / clk_period) + 1;
        open_edges = aou_tb_sync_pkg::last_change_late("core_reset") ? 4 : 3;
        if (index > open_edges && (fab_req_ready !== 4'h0 || fab_rsp_valid !== 4'h0 || llc_req_valid !== 4'h0
                                   || d2h_req_valid !== 1'b0))
          fail($sformatf("edge %0d of the core reset: req_ready %b rsp_valid %b llc_valid %b d2h_valid %b", index,
                         fab_req_ready, fab_rsp_valid, llc_req_valid, d2h_req_valid));
      end
    end
  endtask

  // Call between the last two hclk edges of a fabric reset. The master drives its address phase with
  // the release, so the transfer is sampled at the first edge at which hresetn is high.
  task automatic fabric_release_with_read(input logic [7:0] offset, output logic [31:0] data, output int resp);
    #(hclk_period * 0.5);
    fork
      begin
        @(posedge hclk);
        #(hclk_period * 0.05);
        hresetn = 1'b1;
      end
      u_ahb.read(offset, data, resp);
    join
  endtask

  // Both resets at minimum length from time zero, with requests offered from time zero. The common
  // sampling starts at edge 2, so edge 1 is sampled here.
  task automatic power_up(input int per_port, output logic [31:0] id_data, output int id_resp);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < per_port; index++)
        send(port, port, OP_ADD, address_of(BASE, port, 3, 1 + index), 64'd7, 0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    host.release_time = 1.0e9;
    drive_inputs();
    fork
      watch_core_reset();
    join_none
    fork
      begin
        #(clk_period * 0.4);
        sample_outputs();
        #(clk_period * 0.2);
        drive_inputs();
      end
      begin
        repeat (7) @(posedge hclk);
        fabric_release_with_read(REG_ID, id_data, id_resp);
      end
      begin
        repeat (16) @(posedge clk);
        #(clk_period * 0.1);
        rst_n = 1'b1;
        core_release_time = $realtime;
        host.release_time = $realtime;
      end
    join
  endtask

  // resets
  task automatic run_reset();
    logic [31:0] data;
    int resp;
    longint seen;
    longint toggle_late_before;
    int crossing;

    // both resets at minimum length from time zero with four requests offered on every port, at most
    // three of which the power-up state can take, and link credits at exactly 8 cycles
    host.credit_total = 2;
    power_up(4, data, resp);
    $display("FIGURE power_up_requests_taken %0d", power_up_taken);
    if (resp != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset: response %0d data %h", resp, data));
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
        expect_access_cycles("a BIAS write in a core reset", CORE_DOWN_CYCLES, -1);
        reg_read(REG_WINDOW, AHB_ERROR, data, resp);
        expect_access_cycles("a WINDOW read in a core reset", CORE_DOWN_CYCLES, -1);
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
    toggle_late_before = reply_toggle_late();
    reg_write(REG_WINDOW, {12'd0, BASE}, AHB_OKAY, resp);
    crossing = int'((u_ahb.end_time - u_ahb.start_time) / clk_period) + 2;
    expect_access_cycles("a WINDOW write", CORE_SIDE_CYCLES, toggle_late_before);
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

  // register crossing against both resets

  // data bits of the reply synchronizer {toggle, error, read data, STATUS} and of the request
  // synchronizer {toggle, write, index, write data}
  localparam logic [63:0] REPLY_DATA_BITS = 64'h1ffffff0;
  localparam logic [63:0] REPLY_TOGGLE_BIT = 64'h20000000;
  localparam logic [63:0] REQUEST_DATA_BITS = 64'h01ffffff;

  // resolution of the first stages for one case
  localparam int EARLY = 0;
  localparam int CORE_UP_LATE = 1;
  localparam int REPLY_DATA_LATE = 2;
  localparam int REQUEST_DATA_LATE = 3;
  localparam int AHB_UP_LATE = 4;
  localparam int CORE_RESET_LATE = 5;
  localparam int FABRIC_RESET_LATE = 6;
  localparam int RESETS_LATE = 7;
  localparam int CORE_UP_REPLY_DATA_LATE = 8;

  function automatic string resolve_first_stages(input int setting);
    string crossings [6] = '{"core_reset", "fabric_reset", "core_up", "ahb_up", "request", "reply"};
    string names [9] = '{"early", "core_up late", "reply data late", "request data late", "ahb_up late",
                         "core_reset late", "fabric_reset late", "both resets late", "core_up and reply data late"};
    foreach (crossings[index]) aou_tb_sync_pkg::set_resolve(crossings[index], aou_tb_sync_pkg::RESOLVE_EARLY);
    case (setting)
      CORE_UP_LATE: aou_tb_sync_pkg::set_resolve("core_up", aou_tb_sync_pkg::RESOLVE_LATE);
      REPLY_DATA_LATE: aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, REPLY_DATA_BITS);
      REQUEST_DATA_LATE: aou_tb_sync_pkg::set_resolve("request", aou_tb_sync_pkg::RESOLVE_MASK, REQUEST_DATA_BITS);
      AHB_UP_LATE: aou_tb_sync_pkg::set_resolve("ahb_up", aou_tb_sync_pkg::RESOLVE_LATE);
      CORE_RESET_LATE: aou_tb_sync_pkg::set_resolve("core_reset", aou_tb_sync_pkg::RESOLVE_LATE);
      FABRIC_RESET_LATE: aou_tb_sync_pkg::set_resolve("fabric_reset", aou_tb_sync_pkg::RESOLVE_LATE);
      RESETS_LATE: begin
        aou_tb_sync_pkg::set_resolve("core_reset", aou_tb_sync_pkg::RESOLVE_LATE);
        aou_tb_sync_pkg::set_resolve("fabric_reset", aou_tb_sync_pkg::RESOLVE_LATE);
      end
      CORE_UP_REPLY_DATA_LATE: begin
        aou_tb_sync_pkg::set_resolve("core_up", aou_tb_sync_pkg::RESOLVE_LATE);
        aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, REPLY_DATA_BITS);
      end
      default: ;
    endcase
    return names[setting];
  endfunction

  // Waits for an hclk edge in the first or the second half of a clk cycle. Edges of one half follow
  // each other 5 ns apart, so this picks which of the two kinds of hclk edge the next steps start on.
  task automatic align_hclk_half(input bit second_half);
    real offset;
    forever begin
      @(posedge hclk);
      offset = $realtime / clk_period - 0.5;
      offset = offset - $floor(offset);
      if ((offset >= 0.5) == second_half) break;
    end
  endtask

  // changed bits of the crossings that a setting holds late, resolved late so far
  function automatic longint late_count(input int setting);
    string names [$];
    longint total;
    case (setting)
      CORE_UP_LATE: names = '{"core_up"};
      REPLY_DATA_LATE: names = '{"reply"};
      REQUEST_DATA_LATE: names = '{"request"};
      AHB_UP_LATE: names = '{"ahb_up"};
      CORE_RESET_LATE: names = '{"core_reset"};
      FABRIC_RESET_LATE: names = '{"fabric_reset"};
      RESETS_LATE: names = '{"core_reset", "fabric_reset"};
      CORE_UP_REPLY_DATA_LATE: names = '{"core_up", "reply"};
      default: ;
    endcase
    total = 0;
    foreach (names[index])
      if (aou_tb_sync_pkg::one_late.exists(names[index])) total += aou_tb_sync_pkg::one_late[names[index]];
    return total;
  endfunction

  // In the late-resolution runs a bit resolves late only where it changed close enough to the edge, so a
  // group of cases must show that its first stages did resolve late at least once.
  task automatic expect_late(input int setting, input int hits, input int cases, input string group);
    if (aou_tb_sync_pkg::late_on && setting != EARLY && hits == 0)
      fail($sformatf("%s (%s): no case resolved its first stages late", group, resolve_first_stages(setting)));
  endtask

  // changes of core_up and of the reply bits held late, then edges at which the reply toggle took its
  // change at the first edge while a reply bit, or core_up, held a change that came with it
  typedef longint reply_record_t [4];

  function automatic void read_reply_record(output reply_record_t record);
    record[0] = late_count(CORE_UP_LATE);
    record[1] = late_count(REPLY_DATA_LATE);
    record[2] = aou_tb_sync_pkg::count_of(aou_tb_sync_pkg::toggle_ahead, "reply");
    record[3] = aou_tb_sync_pkg::reply_ahead_of_core_up;
  endfunction

  function automatic bit took_core_up_and_data_late(input reply_record_t start);
    reply_record_t now;
    read_reply_record(now);
    return now[0] > start[0] && now[1] > start[1];
  endfunction

  // whether a case took the toggle ahead of every change that its setting holds late
  function automatic bit took_toggle_ahead(input int setting, input reply_record_t start);
    reply_record_t now;
    read_reply_record(now);
    case (setting)
      CORE_UP_LATE: return now[3] > start[3];
      REPLY_DATA_LATE: return now[2] > start[2];
      CORE_UP_REPLY_DATA_LATE: return now[2] > start[2] && now[3] > start[3];
      default: return 1'b0;
    endcase
  endfunction

  // Without the bound the core's reply data and its down flag, set a clk cycle ahead of the reply toggle,
  // can reach their first stages between the same two hclk edges as the toggle. A group that holds them
  // late must then show at least one case in which the toggle was taken at its first edge while they
  // were held, because that is where the AHB-Lite side has to wait for them.
  task automatic expect_toggle_ahead(input int setting, input int hits, input string group);
    if (aou_tb_sync_pkg::late_mode == 2 && hits == 0
        && (setting == CORE_UP_LATE || setting == REPLY_DATA_LATE || setting == CORE_UP_REPLY_DATA_LATE))
      fail($sformatf("%s (%s): no case took the reply toggle at its first edge ahead of the held changes", group,
                     resolve_first_stages(setting)));
  endtask

  // Moves hclk so that its rising edges come the given fraction of a clk period after a clk edge, or
  // half a period later. Fractions of 0.1 to 0.4 keep every hclk edge 0.1 ns from a clk edge.
  task automatic set_hclk_phase(input real fraction);
    real position;
    real shift;
    @(posedge hclk);
    position = $realtime / clk_period - 0.5;
    position = position - 0.5 * $floor(position / 0.5);
    shift = fraction - position;
    if (shift < 0.0) shift = shift + 0.5;
    #(hclk_period * 0.1);
    hclk_shift = shift * clk_period;
    repeat (3) @(posedge hclk);
  endtask

  // string literals of different lengths in a conditional operator would be padded
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  function automatic string response_name(input int resp);
    return pick(resp == AHB_OKAY, "OKAY", pick(resp == AHB_ERROR, "ERROR", "no response"));
  endfunction

  // the request toggle of the AHB-Lite side, counted by the bench: 0 while the core is down, and flipped
  // by every core-side access that the core answers
  bit request_toggle = 1'b0;

  task automatic count_core_access(input int resp);
    if (resp == AHB_OKAY) request_toggle = !request_toggle;
  endtask

  // rst_n falls fall_delay ns after hsel rises, and a read follows in the first hclk cycle after the
  // release. The core cannot answer when the first clk edge after the fall comes no later than the first
  // one after the request toggle leaves, at the second hclk edge after the address phase. With the toggle
  // at 1 before the access, the core's reply toggle returning to 0 in reset looks like an answer. A
  // refused write is a BIAS write while an update is busy, which must end in ERROR wherever rst_n falls.
  task automatic core_reset_in_transfer(input logic [7:0] register, input bit write, input bit refused,
                                        input real fall_delay, input int setting, input bit toggle_before,
                                        input int half, output string outcome, output bit strict,
                                        output bit late_hit, output bit ahead_hit);
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] follow_data;
    int resp;
    int follow_resp;
    realtime toggle_edge;
    realtime first_edge;
    realtime follow_gap;
    bit released;
    longint seen;
    longint late_before;
    reply_record_t reply_before;
    string name;
    string access;

    // WINDOW stays 0 from the last core reset, BIAS takes a value other than the last reply's
    mask = (register == REG_BIAS) ? 32'h8000ffff : 32'h000fffff;
    value = (register == REG_BIAS) ? {1'b1, 15'd0, 16'h5a00 + 16'($urandom_range(255))} : 32'd0;
    access = $sformatf("%s of 0x%02h", pick(write, pick(refused, "refused write", "write"), "read"), register);
    wait_status(0, 1'b0, 100, seen);

    // A BIAS write ahead of a WINDOW read leaves a reply with other data than the read's and the reset's,
    // so that reply data held late shows. A BIAS write in the bias clear that follows every core reset
    // starts an update that stays busy until the clear ends, which refuses the write under test.
    if (register == REG_WINDOW || refused) begin
      reg_write(REG_BIAS, {1'b1, 15'd0, 16'h3c00 + 16'($urandom_range(255))}, AHB_OKAY, resp);
      count_core_access(resp);
    end
    if (!write && register == REG_BIAS) reg_write(REG_BIAS, value, AHB_OKAY, resp);
    else reg_read(REG_BIAS, AHB_OKAY, data, resp);
    count_core_access(resp);
    if (request_toggle != toggle_before) begin
      reg_read((register == REG_WINDOW) ? REG_BIAS : REG_MBIST_CTRL, AHB_OKAY, data, resp);
      count_core_access(resp);
    end

    name = resolve_first_stages(setting);
    late_before = late_count(setting);
    read_reply_record(reply_before);
    released = 1'b0;
    if (half >= 0) align_hclk_half(half[0]);
    fork
      begin
        if (write) u_ahb.write(register, value, resp);
        else u_ahb.read(register, data, resp);
        wait (released);
        u_ahb.read(register, follow_data, follow_resp);
        follow_gap = u_ahb.start_time - core_release_time;
      end
      begin
        @(posedge ahb_hsel);
        repeat (3) @(posedge hclk);
        toggle_edge = clk_edge_after($realtime);
      end
      begin
        @(posedge ahb_hsel);
        #(fall_delay);
        first_edge = clk_edge_after($realtime);
        core_reset(16, 0.0);
        late_hit = late_count(setting) > late_before;
        if (setting == CORE_UP_REPLY_DATA_LATE) late_hit = took_core_up_and_data_late(reply_before);
        ahead_hit = took_toggle_ahead(setting, reply_before);
        released = 1'b1;
      end
    join
    strict = first_edge < toggle_edge + 0.01;
    void'(resolve_first_stages(EARLY));
    request_toggle = 1'b0;
    count_core_access(follow_resp);

    if (resp == AHB_ABORTED)
      fail($sformatf("%s with rst_n falling %0.2f ns into it (%s): no response", access, fall_delay, name));
    else if (strict && resp != AHB_ERROR)
      fail($sformatf("%s with rst_n falling %0.2f ns into it, before the core could answer (%s): %s, expected ERROR",
                     access, fall_delay, name, response_name(resp)));
    else if (refused && resp != AHB_ERROR)
      fail($sformatf("%s with rst_n falling %0.2f ns into it (%s): %s, expected ERROR", access, fall_delay, name,
                     response_name(resp)));
    else if (!write && resp == AHB_OKAY && (data & mask) != value)
      fail($sformatf("%s with rst_n falling %0.2f ns into it (%s): OKAY with %h, the register held %h", access,
                     fall_delay, name, data, value));
    outcome = pick(resp == AHB_OKAY, "O", pick(resp == AHB_ERROR, "E", "-"));

    // the AHB-Lite side cannot have seen the release within 1.5 hclk cycles of it
    if (follow_gap <= 1.5 * hclk_period && follow_resp != AHB_ERROR)
      fail($sformatf("read of 0x%02h %0.2f ns after rst_n rose (%s): %s, expected ERROR", register, follow_gap,
                     name, response_name(follow_resp)));
    else if (follow_resp == AHB_ABORTED || (follow_resp == AHB_OKAY && (follow_data & mask) != 0))
      fail($sformatf("read of 0x%02h %0.2f ns after rst_n rose (%s): %s with %h", register, follow_gap, name,
                     response_name(follow_resp), follow_data));

    // cleared by the reset, and no write replayed after it
    wait_status(0, 1'b0, 100, seen);
    cycles(10);
    reg_read(register, AHB_OKAY, data, resp);
    count_core_access(resp);
    if ((data & mask) != 0) fail($sformatf("register 0x%02h reads %h after rst_n (%s)", register, data, name));
    reg_expect(REG_STATUS, 32'h0000001d, 32'h00000000);
  endtask

  // hresetn falls in step with hclk in cycle offset of a WINDOW read or write, counted from the master's
  // address phase, and a WINDOW read is sampled at the first hclk edge after the release
  task automatic fabric_reset_in_transfer(input bit write, input int offset, input int setting,
                                          output string outcome, output bit late_hit);
    logic [31:0] data;
    logic [31:0] follow_data;
    logic [19:0] previous;
    logic [19:0] written;
    logic [19:0] final_value;
    int resp;
    int follow_resp;
    longint seen;
    longint late_before;
    string name;

    previous = board.window_base;
    written = previous ^ 20'h0f0f0 ^ 20'(offset + 1);
    name = resolve_first_stages(setting);
    send(offset % 4, 1, OP_XOR, address_of(BASE, offset % 4, 5, offset), random_word(), 0);
    board.update_open = 1'b1;
    fork
      begin
        if (write) u_ahb.write(REG_WINDOW, {12'd0, written}, resp);
        else u_ahb.read(REG_WINDOW, data, resp);
      end
      begin
        @(posedge ahb_hsel);
        late_before = late_count(setting);
        repeat (offset) @(posedge hclk);
        #(hclk_period * 0.05);
        hresetn = 1'b0;
        repeat (7) @(posedge hclk);
        late_hit = late_count(setting) > late_before;
        fabric_release_with_read(REG_WINDOW, follow_data, follow_resp);
      end
    join

    if (resp == AHB_ERROR || (!write && resp == AHB_OKAY && data[19:0] != previous))
      fail($sformatf("WINDOW %s with hresetn falling in hclk cycle %0d (%s): %s with %h",
                     pick(write, "write", "read"), offset, name, response_name(resp), data));
    if (follow_resp != AHB_OKAY || (follow_data[19:0] != previous && (!write || follow_data[19:0] != written)))
      fail($sformatf("WINDOW read at the first hclk edge after hresetn rose (%s): %s with %h, expected %h%s", name,
                     response_name(follow_resp), follow_data, previous,
                     pick(write, $sformatf(" or %h", written), "")));

    // carried out or dropped, and never replayed later
    void'(resolve_first_stages(EARLY));
    wait_status(2, 1'b0, 100, seen);
    reg_read(REG_WINDOW, AHB_OKAY, data, follow_resp);
    final_value = data[19:0];
    if (final_value != previous && (!write || final_value != written))
      fail($sformatf("WINDOW reads %h after hresetn fell in hclk cycle %0d of a %s (%s)", final_value, offset,
                     pick(write, "write", "read"), name));
    else if (write && resp == AHB_OKAY && final_value != written)
      fail($sformatf("WINDOW write answered OKAY before hresetn fell, but WINDOW reads %h", final_value));
    cycles(10);
    reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, final_value});
    reg_expect(REG_STATUS, 32'h0000001f, 32'h00000002);
    board.window_base = final_value;
    board.update_open = 1'b0;
    if (write) outcome = pick(final_value == written, "K", "D");
    else outcome = pick(resp == AHB_OKAY, "O", "-");
  endtask

  // kind 0 core alone, 1 fabric alone during a WINDOW read, 2 core then fabric, 3 fabric then core
  task automatic reset_in_traffic(input int kind, input int setting);
    logic [31:0] data;
    logic [31:0] follow_data;
    int resp;
    int follow_resp;
    longint seen;
    string name;
    string kinds [4] = '{"rst_n alone", "hresetn alone", "rst_n then hresetn", "hresetn then rst_n"};

    set_window(BASE);
    for (int page = 0; page < 2; page++) set_bias(page_in_slice($urandom_range(3), $urandom_range(3)), 1'b1);
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 80; index++)
        send_random(port, $urandom_range(7), address_of(BASE, $urandom_range(3), $urandom_range(3),
                                                        $urandom_range(63)), 1'b1,
                    ($urandom_range(3) == 0) ? $urandom_range(3) : 0);
    cycles(20 + $urandom_range(80));
    name = resolve_first_stages(setting);
    resp = AHB_OKAY;

    case (kind)
      0: begin
        core_reset(16, 0.01 * $urandom_range(99) * clk_period);
        u_ahb.read(REG_STATUS, follow_data, follow_resp);
        if (follow_resp != AHB_OKAY || follow_data[4:0] != 5'b00001)
          fail($sformatf("STATUS read in the first hclk cycle after rst_n rose (%s): %s with %h, expected 0x01",
                         name, response_name(follow_resp), follow_data));
      end
      1: begin
        fork
          u_ahb.read(REG_WINDOW, data, resp);
          begin
            @(posedge ahb_hsel);
            repeat (1 + $urandom_range(2)) @(posedge hclk);
            #(hclk_period * 0.05);
            hresetn = 1'b0;
            repeat (7) @(posedge hclk);
            fabric_release_with_read(REG_WINDOW, follow_data, follow_resp);
          end
        join
        if (resp != AHB_ABORTED) fail($sformatf("WINDOW read answered %s across hresetn", response_name(resp)));
        if (follow_resp != AHB_OKAY || follow_data[19:0] != BASE)
          fail($sformatf("WINDOW read at the first hclk edge after hresetn rose (%s): %s with %h", name,
                         response_name(follow_resp), follow_data));
      end
      2: begin
        fork
          core_reset(16, 0.01 * $urandom_range(99) * clk_period);
          begin
            #((2.0 + 0.01 * $urandom_range(600)) * clk_period);
            hresetn = 1'b0;
            repeat (7) @(posedge hclk);
            fabric_release_with_read(REG_WINDOW, follow_data, follow_resp);
          end
        join
        if (follow_resp != AHB_OKAY || follow_data[19:0] != 0)
          fail($sformatf("WINDOW read at the first hclk edge after hresetn rose last (%s): %s with %h, expected 0",
                         name, response_name(follow_resp), follow_data));
      end
      default: begin
        fork
          begin
            @(posedge hclk);
            #(hclk_period * 0.05);
            hresetn = 1'b0;
            repeat (7) @(posedge hclk);
            fabric_release_with_read(REG_WINDOW, follow_data, follow_resp);
          end
          core_reset(16, (15.0 + 0.01 * $urandom_range(200)) * clk_period);
        join
        if (follow_resp != AHB_ERROR)
          fail($sformatf("WINDOW read at the first hclk edge after hresetn rose, rst_n still low (%s): %s", name,
                         response_name(follow_resp)));
      end
    endcase

    wait_status(0, 1'b0, 100, seen);
    if (kind != 1) begin
      reg_expect(REG_WINDOW, 32'h000fffff, 32'd0);
      reg_expect(REG_BIAS, 32'h8000ffff, 32'd0);
      wait_ports_open(core_release_time);
      wait_status(1, 1'b1, 10, seen);
      reg_expect(REG_STATUS, 32'h0000001f, 32'h00000002);
    end else begin
      reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, BASE});
      reg_expect(REG_STATUS, 32'h0000001b, 32'h00000002);
    end
    wait_drained();
    $display("%s in traffic (%s): accepted %0d answered %0d", kinds[kind], name, board.accepted, board.answered);
  endtask

  // hresetn in the first hclk cycle after an MBIST_CTRL start write (offset -1) or in hclk cycle offset
  // of it; while the run is busy, refused writes and reads with the reply's data bits late
  task automatic fabric_reset_at_mbist_start(input int offset, input int setting, input bit read_before,
                                             input int half, output bit late_hit);
    logic [31:0] status;
    logic [31:0] data;
    int resp;
    int status_resp;
    longint seen;
    longint fall_edge;
    longint late_before;
    bit written;
    string name;

    // a core-side read ahead of the write flips the request toggle, so that the reset returns it to 0 from
    // 1 in one of the two cases, which is where a core that misses the reset would replay the write
    if (read_before) reg_read(REG_WINDOW, AHB_OKAY, data, resp);
    name = resolve_first_stages(setting);
    fall_edge = ready_fall_edge;
    board.update_open = 1'b1;
    written = 1'b0;
    fork
      begin
        u_ahb.write(REG_MBIST_CTRL, 32'd1, resp);
        written = 1'b1;
      end
      begin
        if (offset < 0) begin
          wait (written);
          if (half >= 0) align_hclk_half(half[0]);
        end else begin
          @(posedge ahb_hsel);
          repeat (offset) @(posedge hclk);
        end
        #(hclk_period * 0.05);
        late_before = late_count(setting);
        hresetn = 1'b0;
        repeat (7) @(posedge hclk);
        late_hit = late_count(setting) > late_before;
        fabric_release_with_read(REG_STATUS, status, status_resp);
      end
    join
    if (status[3]) board.device_page.delete();
    board.update_open = 1'b0;
    if (status_resp != AHB_OKAY)
      fail($sformatf("STATUS read at the first hclk edge after hresetn rose: %s", response_name(status_resp)));
    if (offset < 0 && (resp != AHB_OKAY || !status[3]))
      fail($sformatf("MBIST start write answered %s, STATUS %h after the fabric reset (%s)", response_name(resp),
                     status, name));

    if (status[3]) begin
      void'(resolve_first_stages(REPLY_DATA_LATE));
      for (int phase = 1; phase <= 4; phase++)
        for (int parity = 0; parity < 2; parity++) begin
          set_hclk_phase(0.1 * phase);
          repeat (parity) @(posedge hclk);
          reg_write(REG_WINDOW, {12'd0, OTHER_BASE}, AHB_ERROR, resp);
          reg_read(REG_BIAS, AHB_OKAY, data, resp);
          reg_expect(REG_WINDOW, 32'h000fffff, {12'd0, board.window_base});
        end
      void'(resolve_first_stages(setting));
      wait_status(4, 1'b1, 5000, seen);
      if (ready_rise_edge - ready_fall_edge != longint'(MBIST_CYCLES) + 1)
        fail($sformatf("request ports closed for %0d cycles by an MBIST start before hresetn, expected %0d",
                       ready_rise_edge - ready_fall_edge, MBIST_CYCLES + 1));
      reg_expect(REG_MBIST_FAIL, 32'hffffffff, 32'd0);
    end

    // no second run, and no late start of a dropped write
    for (int check = 0; check < 3; check++) begin
      cycles(150);
      reg_expect(REG_STATUS, 32'h0000000e, 32'h00000002);
    end
    if (!status[3] && ready_fall_edge != fall_edge) fail("request ports closed after a dropped MBIST start");
    reg_write(REG_WINDOW, {12'd0, board.window_base}, AHB_OKAY, resp);
    wait_status(2, 1'b0, 100, seen);
    $display("MBIST start with hresetn %s (%s): %s, first stages late at the reset: %0d",
             pick(offset < 0, "right after the response", $sformatf("in hclk cycle %0d", offset)), name,
             pick(status[3], "ran once", "dropped, never started"), late_hit);
  endtask

  task automatic run_crossing();
    logic [31:0] data;
    int resp;
    int read_cycles;
    longint seen;
    longint toggle_late_before;
    string outcome;
    string strictness;
    string one;
    bit strict;
    bit late_hit;
    bit ahead_hit;
    int hits;
    int ahead_hits;
    real early_offsets [5] = '{-0.6, 0.05, 0.05, -0.95, -0.95};
    int read_settings [4] = '{EARLY, CORE_UP_LATE, REPLY_DATA_LATE, CORE_UP_REPLY_DATA_LATE};
    int write_settings [3] = '{EARLY, CORE_UP_LATE, REQUEST_DATA_LATE};
    int refused_settings [2] = '{REPLY_DATA_LATE, CORE_UP_REPLY_DATA_LATE};
    int fabric_settings [3] = '{EARLY, AHB_UP_LATE, REQUEST_DATA_LATE};

    power_up(2, data, resp);
    if (resp != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset: response %0d data %h", resp, data));
    wait_ports_open(core_release_time);
    wait_drained();

    // resets in traffic
    for (int kind = 0; kind < 4; kind++) begin
      reset_in_traffic(kind, EARLY);
      reset_in_traffic(kind, kind == 0 ? CORE_RESET_LATE : (kind == 1 ? FABRIC_RESET_LATE : RESETS_LATE));
    end

    // length of a core-side read in clk cycles, and in hclk cycles with the reply toggle at its first edge
    // and held one edge late, which takes effect only where the toggle may resolve late
    void'(resolve_first_stages(EARLY));
    toggle_late_before = reply_toggle_late();
    reg_read(REG_BIAS, AHB_OKAY, data, resp);
    read_cycles = int'((u_ahb.end_time - u_ahb.start_time) / clk_period) + 1;
    $display("a BIAS read takes %0d clk cycles", read_cycles);
    expect_access_cycles("a BIAS read", CORE_SIDE_CYCLES, toggle_late_before);
    aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, REPLY_TOGGLE_BIT);
    toggle_late_before = reply_toggle_late();
    reg_read(REG_BIAS, AHB_OKAY, data, resp);
    expect_access_cycles("a BIAS read", CORE_SIDE_CYCLES, toggle_late_before);
    void'(resolve_first_stages(EARLY));

    // A WINDOW read waiting for its reply when rst_n falls, just before and just after its request
    // toggle leaves (2.9 hclk cycles after hsel rises), with either value of the toggle before it.
    core_reset(16, 0.3 * clk_period);
    wait_status(0, 1'b0, 100, seen);
    request_toggle = 1'b0;
    // The down flag leaves at edge 4 of the fall. It can be metastable only when an hclk edge follows
    // within the crossing's bound, which needs the fall just ahead of the clk edge before the toggle
    // leaves and the toggle on an hclk edge in the second half of a clk cycle, hence the fall 0.95
    // cycles early and accesses started on both kinds of hclk edge.
    foreach (read_settings[index]) begin
      outcome = "";
      hits = 0;
      ahead_hits = 0;
      for (int phase = 1; phase <= 4; phase++)
        for (int parity = 0; parity < 2; parity++)
          for (int position = 0; position < 5; position++) begin
            set_hclk_phase(0.1 * phase);
            core_reset_in_transfer(REG_WINDOW, 1'b0, 1'b0, 2.9 * hclk_period + early_offsets[position] * clk_period,
                                   read_settings[index], position != 2 && position != 4, parity, one, strict,
                                   late_hit, ahead_hit);
            outcome = {outcome, one};
            hits += late_hit;
            ahead_hits += ahead_hit;
          end
      $display("WINDOW read waiting for its reply at rst_n (%s): %s, %s", resolve_first_stages(read_settings[index]),
               outcome, $sformatf("first stages late in %0d of 40, toggle ahead in %0d", hits, ahead_hits));
      expect_late(read_settings[index], hits, 40, "WINDOW read waiting for its reply at rst_n");
      expect_toggle_ahead(read_settings[index], ahead_hits, "WINDOW read waiting for its reply at rst_n");
    end

    // rst_n in every clk cycle of a read, a write and a refused write of a core-side register. The refused
    // writes go on for three cycles past the response, so that rst_n falls after it in the last ones.
    for (int kind = 0; kind < 3; kind++) begin
      int count;
      string access;
      access = pick(kind == 0, "BIAS read", pick(kind == 1, "BIAS write", "refused BIAS write"));
      count = (kind == 0) ? $size(read_settings) : ((kind == 1) ? $size(write_settings) : $size(refused_settings));
      for (int index = 0; index < count; index++) begin
        int setting;
        int last;
        setting = (kind == 0) ? read_settings[index] : ((kind == 1) ? write_settings[index] : refused_settings[index]);
        last = (kind == 2) ? read_cycles + 3 : read_cycles;
        outcome = "";
        strictness = "";
        hits = 0;
        ahead_hits = 0;
        for (int offset = 0; offset <= last; offset++) begin
          set_hclk_phase(0.1 * (1 + offset % 4));
          core_reset_in_transfer(REG_BIAS, kind != 0, kind == 2, offset * clk_period, setting, (offset / 4) % 2 == 0,
                                 -1, one, strict, late_hit, ahead_hit);
          outcome = {outcome, one};
          strictness = {strictness, pick(strict, "*", ".")};
          hits += late_hit;
          ahead_hits += ahead_hit;
        end
        $display("rst_n in clk cycles 0 to %0d of a %s (%s): %s, ERROR required at %s, %s", last, access,
                 resolve_first_stages(setting), outcome, strictness,
                 $sformatf("first stages late in %0d, toggle ahead in %0d", hits, ahead_hits));
        expect_late(setting, hits, last + 1, $sformatf("rst_n in a %s", access));
        expect_toggle_ahead(setting, ahead_hits, $sformatf("rst_n in a %s", access));
      end
    end
    wait_ports_open(core_release_time);
    wait_drained();

    // hresetn in every hclk cycle of a read and of a write of WINDOW
    set_window(BASE);
    for (int write = 0; write < 2; write++)
      foreach (fabric_settings[index]) begin
        outcome = "";
        hits = 0;
        for (int offset = 0; offset <= read_cycles * 2 / 5 + 1; offset++) begin
          set_hclk_phase(0.1 * (1 + offset % 4));
          fabric_reset_in_transfer(write[0], offset, fabric_settings[index], one, late_hit);
          outcome = {outcome, one};
          hits += late_hit;
        end
        $display("hresetn in hclk cycles 0 to %0d of a WINDOW %s (%s): %s, first stages late in %0d",
                 read_cycles * 2 / 5 + 1, pick(write[0], "write", "read"), resolve_first_stages(fabric_settings[index]),
                 outcome, hits);
        expect_late(fabric_settings[index], hits, read_cycles * 2 / 5 + 2,
                    $sformatf("hresetn in a WINDOW %s", pick(write[0], "write", "read")));
      end
    wait_drained();

    // hresetn right after an MBIST start, its fall on either kind of hclk edge so that the request
    // crossing's reset is close to a clk edge in one of them, and hresetn during an MBIST start
    for (int read_before = 0; read_before < 2; read_before++) begin
      hits = 0;
      for (int half = 0; half < 2; half++) begin
        fabric_reset_at_mbist_start(-1, REQUEST_DATA_LATE, read_before[0], half, late_hit);
        hits += late_hit;
      end
      expect_late(REQUEST_DATA_LATE, hits, 2, "hresetn right after an MBIST start");
    end
    fabric_reset_at_mbist_start(0, REQUEST_DATA_LATE, 1'b0, -1, late_hit);
    void'(resolve_first_stages(EARLY));
    set_window(BASE);
  endtask

  // error handling
  task automatic run_errors();
    logic [31:0] data;
    int resp;
    longint seen;
    longint toggle_late_before;
    logic [47:0] address;
    logic [63:0] start_value;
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
    toggle_late_before = reply_toggle_late();
    reg_write(REG_BIAS, {16'h8000, page_in_slice(3, 7)}, AHB_ERROR, resp);
    expect_access_cycles("a refused BIAS write", CORE_SIDE_CYCLES, toggle_late_before);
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
    wait_drained();

    // one error return on a busy word, adds of 1 from port 0 every second cycle
    address = address_of(BASE, 1, 0, 200);
    start_value = memory_read(address[47:3]);
    board.kept_words[address[47:3]] = 1'b1;
    caches[1].error_returns[address[47:3]] = 1;
    for (int index = 0; index < 100; index++) send(0, 0, OP_ADD, address, 64'd1, 0, int'(index > 0));
    wait_drained();
    check_after_error(1, address[47:3], start_value);

    // the same from ports 2 and 3, each sending every one to three cycles for 3,000 cycles
    address = address_of(BASE, 2, 0, 201);
    start_value = memory_read(address[47:3]);
    board.kept_words[address[47:3]] = 1'b1;
    caches[2].error_returns[address[47:3]] = 1;
    for (int port = 2; port < 4; port++) begin
      int gap;
      for (int spent = 0; spent < 3000; spent += gap) begin
        gap = $urandom_range(3, 1);
        send(port, 0, OP_ADD, address, 64'd1, 0, gap - 1);
      end
    end
    wait_drained();
    check_after_error(2, address[47:3], start_value);

    // host status 1 at a low rate, so that each answer is read out in the cycle of its H2D write, when its
    // status comes from the H2D register and not from the entry
    host.error_status = 1;
    host.delay_min = 12;
    host.delay_max = 12;
    for (int slice = 0; slice < 4; slice++) begin
      address = address_of(BASE, slice, 9, 90);
      host.error_words[address[47:3]] = 1'b1;
      board.kept_words[address[47:3]] = 1'b1;
    end
    for (int port = 0; port < 4; port++)
      for (int index = 0; index < 12; index++)
        send(port, index % 8, OP_ADD, address_of(BASE, (port + index) % 4, 9, 90), 64'd1, 0,
             index == 0 ? 6 * port : 23);
    wait_drained();
    check_host_status_one();
    host.error_status = 0;
    host.delay_min = 4;
    host.delay_max = 40;
  endtask

  task automatic check_host_status_one();
    logic [47:0] address;
    int count;
    int wrong;
    count = 0;
    wrong = 0;
    for (int slice = 0; slice < 4; slice++) begin
      address = address_of(BASE, slice, 9, 90);
      foreach (board.kept_answers[address[47:3]][index]) begin
        count++;
        if (board.kept_answers[address[47:3]][index].status != ST_DATA_ERROR) begin
          wrong++;
          if (wrong == 1)
            fail($sformatf("word %h: host status 1 answered with status %0d on port %0d, accepted at edge %0d",
                           address, board.kept_answers[address[47:3]][index].status,
                           board.kept_answers[address[47:3]][index].port,
                           board.kept_answers[address[47:3]][index].accept_edge));
        end
      end
    end
    $display("host status 1: %0d atomics, %0d not answered DATA_ERROR", count, wrong);
    if (count != 48) fail($sformatf("host status 1: %0d of 48 atomics answered", count));
  endtask

  // An error return answers only the atomics that waited for its read. One accepted at or after the edge
  // at which the return is taken needs a read of its own and must answer OK, and one accepted earlier may
  // answer either way.
  task automatic check_after_error(input int slice, input logic [44:0] word, input logic [63:0] start_value);
    answer_t kept[$];
    answer_t answers[longint];
    longint error_edge;
    longint last_step[4];
    bit seen[longint];
    int early;
    int late;
    int late_errors;
    int good;
    longint first_late_error;

    if (!caches[slice].error_edges.exists(word)) begin
      fail($sformatf("word %h: no error return was taken", {word, 3'b000}));
      return;
    end
    error_edge = caches[slice].error_edges[word];
    kept = board.kept_answers[word];
    foreach (kept[index]) answers[kept[index].serial] = kept[index];

    // status by acceptance edge
    early = 0;
    late = 0;
    late_errors = 0;
    good = 0;
    first_late_error = -1;
    foreach (answers[serial]) begin
      if (answers[serial].status == ST_OK) good++;
      if (answers[serial].accept_edge < error_edge) begin
        early++;
      end else begin
        late++;
        if (answers[serial].status != ST_OK) begin
          late_errors++;
          if (first_late_error < 0) first_late_error = answers[serial].accept_edge;
        end
      end
    end
    $display("word %h: error return at edge %0d, last read at edge %0d", {word, 3'b000}, error_edge,
             caches[slice].read_edges[word]);
    $display("word %h: %0d atomics accepted before the error return, %0d from its edge on, %0d answered OK",
             {word, 3'b000}, early, late, good);
    if (late == 0) fail($sformatf("word %h: no atomic accepted after its error return", {word, 3'b000}));
    if (late_errors != 0)
      fail($sformatf("word %h: DATA_ERROR for %0d of %0d atomics accepted from the error return on, first at edge %0d",
                     {word, 3'b000}, late_errors, late, first_late_error));
    if (caches[slice].read_edges[word] <= error_edge)
      fail($sformatf("word %h: no cache read after the error return at edge %0d", {word, 3'b000}, error_edge));

    // The OK answers of the adds must return start_value plus 0 to good - 1, each once and rising in the
    // acceptance order of each port.
    foreach (last_step[port]) last_step[port] = -1;
    foreach (answers[serial]) begin
      int port;
      longint step;
      if (answers[serial].status != ST_OK) continue;
      port = answers[serial].port;
      step = longint'(answers[serial].old_value - start_value);
      if (step < 0 || step >= good || seen.exists(step) || step <= last_step[port]) begin
        fail($sformatf("word %h: OK answer on port %0d accepted at edge %0d returned %h, out of the chain from %h",
                       {word, 3'b000}, port, answers[serial].accept_edge, answers[serial].old_value,
                       start_value));
        break;
      end
      seen[step] = 1'b1;
      last_step[port] = step;
    end
  endtask

  // Register crossing with the first stages of the reply crossing directed: the data bits of
  // +reply_late_bits (default every read data bit) resolve one edge late, the rest at their first edge.
  // Each step moves the hclk phase by a quarter clk period, so the hclk edges fall at every place between
  // the reply data and its toggle.
  task automatic run_reply_order();
    logic [63:0] late_bits;
    int stale;
    late_bits = 64'h0ffffff0;
    void'($value$plusargs("reply_late_bits=%h", late_bits));
    foreach (aou_tb_sync_pkg::CROSSINGS[index])
      aou_tb_sync_pkg::set_resolve(aou_tb_sync_pkg::CROSSINGS[index], aou_tb_sync_pkg::RESOLVE_EARLY);
    aou_tb_sync_pkg::set_resolve("reply", aou_tb_sync_pkg::RESOLVE_MASK, late_bits);
    start_unit();

    stale = 0;
    for (int step = 0; step < 10; step++) begin
      logic [19:0] base;
      logic [31:0] data;
      int resp;
      base = 20'(32'h01111 * (step + 1));
      hclk_shift = 0.25 * clk_period;
      set_window(base);
      reg_read(REG_WINDOW, AHB_OKAY, data, resp);
      $display("step %0d: WINDOW reads %h, written %h, toggle and late data at one hclk edge %0d (%t)", step, data,
               base, aou_tb_sync_pkg::last_change_late("reply"), aou_tb_sync_pkg::change_time["reply"]);
      if (data[19:0] != base) stale++;
    end
    if (stale != 0) fail($sformatf("%0d of 10 WINDOW reads returned the data of the access before", stale));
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
    u_reset_monitor.report();
    u_ahb.report();
    aou_tb_sync_pkg::report_counts();
    $display("BENCH FAIL");
    $finish;
  end

  // +resolve_CROSSING=early, late or a hex mask of the bits held one edge late directs the first stages
  // of the late-resolution runs
  initial begin
    foreach (aou_tb_sync_pkg::CROSSINGS[index]) begin
      string name;
      string value;
      name = aou_tb_sync_pkg::CROSSINGS[index];
      if ($value$plusargs({"resolve_", name, "=%s"}, value)) begin
        if (value == "early") aou_tb_sync_pkg::set_resolve(name, aou_tb_sync_pkg::RESOLVE_EARLY);
        else if (value == "late") aou_tb_sync_pkg::set_resolve(name, aou_tb_sync_pkg::RESOLVE_LATE);
        else aou_tb_sync_pkg::set_resolve(name, aou_tb_sync_pkg::RESOLVE_MASK, 64'(value.atohex()));
      end
    end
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
      "crossing": run_crossing();
      "errors": run_errors();
      "random": run_random();
      "reply_order": run_reply_order();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
