`timescale 1ns/1ps

module reset_tb;

  import aou_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 300;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int FABRIC_CHECK_CYCLES = 160;
  localparam int CLOSED_FROM_EDGE = 3;
  localparam int LOGIC_RESET_EDGE = 5;
  localparam int CORE_CONTROLS = 13;
  localparam int SLICE_CONTROLS = 13;

  // clocks. clk rises at 0.5 ns and every 1 ns after. The first hclk edge is at 2.4 ns unless
  // +hclk_first_edge=NS moves it, which sets the phase between the clocks for the whole run.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real hclk_first_edge = 2.4;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    void'($value$plusargs("hclk_first_edge=%f", hclk_first_edge));
    $display("CLOCKS clk rises at 0.50 ns, hclk at %0.2f ns", hclk_first_edge);
    #(hclk_first_edge - HCLK_PERIOD / 2.0);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // idle inputs from time 0
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic fab0_req_valid = 1'b0;
  logic fab1_req_valid = 1'b0;
  logic fab2_req_valid = 1'b0;
  logic fab3_req_valid = 1'b0;
  logic [FAB_REQ_W-1:0] fab0_req_data = '0;
  logic [FAB_REQ_W-1:0] fab1_req_data = '0;
  logic [FAB_REQ_W-1:0] fab2_req_data = '0;
  logic [FAB_REQ_W-1:0] fab3_req_data = '0;
  logic fab0_rsp_ready = 1'b1;
  logic fab1_rsp_ready = 1'b1;
  logic fab2_rsp_ready = 1'b1;
  logic fab3_rsp_ready = 1'b1;
  logic llc0_req_ready = 1'b1;
  logic llc1_req_ready = 1'b1;
  logic llc2_req_ready = 1'b1;
  logic llc3_req_ready = 1'b1;
  logic llc0_ret_valid = 1'b0;
  logic llc1_ret_valid = 1'b0;
  logic llc2_ret_valid = 1'b0;
  logic llc3_ret_valid = 1'b0;
  logic [LLC_RET_W-1:0] llc0_ret_data = '0;
  logic [LLC_RET_W-1:0] llc1_ret_data = '0;
  logic [LLC_RET_W-1:0] llc2_ret_data = '0;
  logic [LLC_RET_W-1:0] llc3_ret_data = '0;
  logic d2h_req_credit = 1'b0;
  logic h2d_rsp_valid = 1'b0;
  logic [H2D_W-1:0] h2d_rsp_data = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  // outputs
  logic fab0_req_ready;
  logic fab1_req_ready;
  logic fab2_req_ready;
  logic fab3_req_ready;
  logic fab0_rsp_valid;
  logic fab1_rsp_valid;
  logic fab2_rsp_valid;
  logic fab3_rsp_valid;
  logic [FAB_RSP_W-1:0] fab0_rsp_data;
  logic [FAB_RSP_W-1:0] fab1_rsp_data;
  logic [FAB_RSP_W-1:0] fab2_rsp_data;
  logic [FAB_RSP_W-1:0] fab3_rsp_data;
  logic llc0_req_valid;
  logic llc1_req_valid;
  logic llc2_req_valid;
  logic llc3_req_valid;
  logic [LLC_REQ_W-1:0] llc0_req_data;
  logic [LLC_REQ_W-1:0] llc1_req_data;
  logic [LLC_REQ_W-1:0] llc2_req_data;
  logic [LLC_REQ_W-1:0] llc3_req_data;
  logic d2h_req_valid;
  logic [D2H_W-1:0] d2h_req_data;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  aou u_dut (.*);

  // control outputs of the clk domain: readies first, then valids
  logic [CORE_CONTROLS-1:0] core_control;
  string core_names [CORE_CONTROLS] = '{
    "fab0_req_ready", "fab1_req_ready", "fab2_req_ready", "fab3_req_ready",
    "fab0_rsp_valid", "fab1_rsp_valid", "fab2_rsp_valid", "fab3_rsp_valid",
    "llc0_req_valid", "llc1_req_valid", "llc2_req_valid", "llc3_req_valid",
    "d2h_req_valid"
  };

  assign core_control = {d2h_req_valid,
                         llc3_req_valid, llc2_req_valid, llc1_req_valid, llc0_req_valid,
                         fab3_rsp_valid, fab2_rsp_valid, fab1_rsp_valid, fab0_rsp_valid,
                         fab3_req_ready, fab2_req_ready, fab1_req_ready, fab0_req_ready};

  // control outputs of the hclk domain
  logic [1:0] ahb_control;
  string ahb_names [2] = '{"ahb_hreadyout", "ahb_hresp"};

  assign ahb_control = {ahb_hresp, ahb_hreadyout};

  // slice partition pins, each slice signed off on its own
  logic [SLICE_CONTROLS-1:0] slice_control [SLICES];
  string slice_instances [SLICES] = '{"u_slice_nw", "u_slice_sw", "u_slice_ne", "u_slice_se"};
  string slice_names [SLICE_CONTROLS] = '{
    "req_credit", "rsp_valid", "host_valid", "llc_req_valid", "bias_wr_done", "init_done",
    "idle", "bist_done", "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "bist_fail[3]",
    "bist_fail[4]"
  };

  assign slice_control[0] = {u_dut.u_slice_nw.bist_fail, u_dut.u_slice_nw.bist_done,
                             u_dut.u_slice_nw.idle, u_dut.u_slice_nw.init_done,
                             u_dut.u_slice_nw.bias_wr_done, u_dut.u_slice_nw.llc_req_valid,
                             u_dut.u_slice_nw.host_valid, u_dut.u_slice_nw.rsp_valid,
                             u_dut.u_slice_nw.req_credit};
  assign slice_control[1] = {u_dut.u_slice_sw.bist_fail, u_dut.u_slice_sw.bist_done,
                             u_dut.u_slice_sw.idle, u_dut.u_slice_sw.init_done,
                             u_dut.u_slice_sw.bias_wr_done, u_dut.u_slice_sw.llc_req_valid,
                             u_dut.u_slice_sw.host_valid, u_dut.u_slice_sw.rsp_valid,
                             u_dut.u_slice_sw.req_credit};
  assign slice_control[2] = {u_dut.u_slice_ne.bist_fail, u_dut.u_slice_ne.bist_done,
                             u_dut.u_slice_ne.idle, u_dut.u_slice_ne.init_done,
                             u_dut.u_slice_ne.bias_wr_done, u_dut.u_slice_ne.llc_req_valid,
                             u_dut.u_slice_ne.host_valid, u_dut.u_slice_ne.rsp_valid,
                             u_dut.u_slice_ne.req_credit};
  assign slice_control[3] = {u_dut.u_slice_se.bist_fail, u_dut.u_slice_se.bist_done,
                             u_dut.u_slice_se.idle, u_dut.u_slice_se.init_done,
                             u_dut.u_slice_se.bias_wr_done, u_dut.u_slice_se.llc_req_valid,
                             u_dut.u_slice_se.host_valid, u_dut.u_slice_se.rsp_valid,
                             u_dut.u_slice_se.req_credit};

  // check windows, opened by the stimulus at the edges that the resets give
  bit core_known = 1'b0;
  bit core_closed = 1'b0;
  bit slice_known = 1'b0;
  bit ahb_known = 1'b0;
  string phase = "power-on";
  string core_event = "rst_n fell";
  string ahb_event = "hresetn fell";
  int phase_edge = 0;
  int phase_hclk_edge = 0;

  // counters
  longint clk_edges = 0;
  longint hclk_edges = 0;
  int failures = 0;
  int checks = 0;
  int unknown_data_cycles = 0;
  bit [CORE_CONTROLS-1:0] core_reported;
  bit [CORE_CONTROLS-1:0] core_open_reported;
  bit [1:0] ahb_reported;
  bit [SLICE_CONTROLS-1:0] slice_reported [SLICES];
  longint core_first_known = -1;
  longint slice_first_known = -1;
  longint ahb_first_known = -1;

  always @(posedge clk) begin
    clk_edges++;
    phase_edge++;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    phase_hclk_edge++;
  end

  // pin lengths, as the edges that sampled them low
  int core_low_edges = 0;
  int fabric_low_edges = 0;
  realtime core_fall_time = 0.0;
  realtime fabric_fall_time = 0.0;

  always @(posedge clk) if (rst_n === 1'b0) core_low_edges++;
  always @(posedge hclk) if (hresetn === 1'b0) fabric_low_edges++;

  always @(rst_n) begin
    if (rst_n === 1'b0) begin
      core_fall_time = $realtime;
      core_low_edges = 0;
    end else begin
      $display("PIN rst_n low from %0.2f to %0.2f ns, %0d clk edges", core_fall_time, $realtime, core_low_edges);
    end
  end

  always @(hresetn) begin
    if (hresetn === 1'b0) begin
      fabric_fall_time = $realtime;
      fabric_low_edges = 0;
    end else begin
      $display("PIN hresetn low from %0.2f to %0.2f ns, %0d hclk edges", fabric_fall_time, $realtime,
               fabric_low_edges);
    end
  end

  task automatic report(input string name, input logic value, input string what, input string domain,
                        input longint edges, input int local_edge, input string pin_event);
    failures++;
    $error("RESET FAIL %s is %b (%s) after %s edge %0d, edge %0d since %s in %s", name, value, what, domain,
           edges, local_edge, pin_event, phase);
  endtask

  // sampled between edges, so every value that an edge can see is checked
  always @(negedge clk) begin
    if (core_first_known < 0 && !$isunknown(core_control)) begin
      core_first_known = clk_edges;
    end
    if (slice_first_known < 0 && !$isunknown({slice_control[0], slice_control[1], slice_control[2],
                                              slice_control[3]})) begin
      slice_first_known = clk_edges;
    end
    if ($isunknown({fab0_rsp_data, fab1_rsp_data, fab2_rsp_data, fab3_rsp_data, llc0_req_data,
                    llc1_req_data, llc2_req_data, llc3_req_data, d2h_req_data})) begin
      unknown_data_cycles++;
    end

    if (core_known) begin
      checks++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if (!core_reported[index] && $isunknown(core_control[index])) begin
          core_reported[index] = 1'b1;
          report(core_names[index], core_control[index], "unknown", "clk", clk_edges, phase_edge, core_event);
        end else if (!core_open_reported[index] && core_closed && core_control[index] === 1'b1) begin
          core_open_reported[index] = 1'b1;
          report(core_names[index], core_control[index], "open in reset", "clk", clk_edges, phase_edge,
                 core_event);
        end
      end
    end

    if (slice_known) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < SLICE_CONTROLS; index++) begin
          if (!slice_reported[slice][index] && $isunknown(slice_control[slice][index])) begin
            slice_reported[slice][index] = 1'b1;
            report({slice_instances[slice], ".", slice_names[index]}, slice_control[slice][index], "unknown",
                   "clk", clk_edges, phase_edge, core_event);
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (ahb_first_known < 0 && !$isunknown(ahb_control)) begin
      ahb_first_known = hclk_edges;
    end

    if (ahb_known) begin
      checks++;
      for (int index = 0; index < 2; index++) begin
        if (!ahb_reported[index] && $isunknown(ahb_control[index])) begin
          ahb_reported[index] = 1'b1;
          report(ahb_names[index], ahb_control[index], "unknown", "hclk", hclk_edges, phase_hclk_edge,
                 ahb_event);
        end
      end
    end
  end

  // resets
  task automatic start_phase(input string name);
    phase = name;
    phase_edge = 0;
    phase_hclk_edge = 0;
    $display("PHASE %s at %0.1f ns, after clk edge %0d", name, $realtime, clk_edges);
  endtask

  task automatic wait_clk_edges(input int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  // the pin is low for exactly the minimum length, and the window opens after the edge that
  // closes the ports
  task automatic core_reset(input real offset);
    realtime fall_time;
    #(offset);
    fall_time = $realtime;
    rst_n = 1'b0;
    core_event = "rst_n fell";
    phase_edge = 0;
    for (int edge_count = 1; edge_count <= CORE_RESET_CYCLES; edge_count++) begin
      wait_clk_edges(1);
      if (edge_count == CLOSED_FROM_EDGE) begin
        core_known = 1'b1;
        core_closed = 1'b1;
      end
      if (edge_count == LOGIC_RESET_EDGE) begin
        slice_known = 1'b1;
      end
    end
    #(fall_time + CORE_RESET_CYCLES * CLK_PERIOD - $realtime);
    rst_n = 1'b1;
    core_event = "rst_n rose";
    phase_edge = 0;
    wait_clk_edges(LOGIC_RESET_EDGE);
    core_closed = 1'b0;
  endtask

  // released 0.1 ns after an hclk edge, in step with hclk as the bus reset is
  task automatic fabric_reset();
    hresetn = 1'b0;
    ahb_event = "hresetn fell";
    phase_hclk_edge = 0;
    for (int edge_count = 1; edge_count <= FABRIC_RESET_CYCLES; edge_count++) begin
      @(posedge hclk);
      #0.1;
      ahb_known = 1'b1;
    end
    hresetn = 1'b1;
    ahb_event = "hresetn rose";
    phase_hclk_edge = 0;
  endtask

  // the window must cover the bias clear
  task automatic expect_ready(input string name);
    while (fab0_req_ready !== 1'b1 || fab1_req_ready !== 1'b1 || fab2_req_ready !== 1'b1
           || fab3_req_ready !== 1'b1) begin
      if (phase_edge >= READY_LIMIT) begin
        failures++;
        $error("RESET FAIL request ports not ready %0d cycles after the release in %s", READY_LIMIT, name);
        return;
      end
      wait_clk_edges(1);
    end
    $display("READY %s: every request port ready after clk edge %0d since rst_n rose", name, phase_edge);
  endtask

  initial begin
    // both pins low from time 0 for their minimum lengths, from an unknown start
    start_phase("power-on");
    fork
      core_reset(0.0);
      fabric_reset();
    join
    expect_ready("power-on");
    wait_clk_edges(CORE_CHECK_CYCLES - phase_edge);
    $display("FIRST KNOWN clk controls after edge %0d, slice pins after edge %0d, ahb controls after hclk edge %0d",
             core_first_known, slice_first_known, ahb_first_known);

    // core reset alone with the ports open, then again halfway through the bias clear
    start_phase("core reset alone");
    core_reset(0.1);
    wait_clk_edges(130);
    start_phase("core reset in the bias clear");
    core_reset(0.45);
    expect_ready("core reset in the bias clear");
    wait_clk_edges(CORE_CHECK_CYCLES - phase_edge);

    // fabric reset alone
    start_phase("fabric reset alone");
    @(posedge hclk);
    #0.1;
    fabric_reset();
    repeat (FABRIC_CHECK_CYCLES) @(posedge hclk);
    #0.1;

    $display("CHECKED %0d samples, data outputs unknown in %0d clk cycles", checks, unknown_data_cycles);
    if (failures == 0 && checks > 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL %0d failures", failures);
    end
    $finish;
  end

  // a hung run fails
  initial begin
    #20us;
    $fatal(1, "RESET FAIL time-out at %0t", $realtime);
  end

endmodule
