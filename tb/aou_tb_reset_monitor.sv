`timescale 1ns/1ps

module aou_tb_reset_monitor (
  input logic clk,
  input logic hclk,
  input logic rst_n,
  input logic hresetn,
  input logic [3:0] req_ready,
  input logic [3:0] rsp_valid,
  input logic [3:0] llc_valid,
  input logic d2h_valid,
  input logic hsel,
  input logic [31:0] haddr,
  input logic [1:0] htrans,
  input logic hwrite,
  input logic [2:0] hsize,
  input logic hready,
  input logic hreadyout,
  input logic hresp,
  input logic [31:0] hrdata
);

  import aou_tb_pkg::fail;

  localparam int CORE_MIN_EDGES = 16;
  localparam int FABRIC_MIN_EDGES = 8;
  localparam int CLOSE_EDGE = 3;
  localparam int OPEN_EDGE = 5;
  localparam int READY_EDGE = 263;
  localparam int DECODE_EDGE = 6;
  localparam int STATUS_EDGES = 2;

  // +reset_monitor_fault=NAME feeds the monitor a wrong view, to see each check fail
  string fault = "";
  bit trace = 1'b0;
  initial begin
    void'($value$plusargs("reset_monitor_fault=%s", fault));
    trace = $test$plusargs("reset_monitor_trace");
  end

  // what was judged, for the end of the run
  int core_changes = 0;
  int fabric_changes = 0;
  int ready_rises = 0;
  int held_transfers = 0;
  int status_reads = 0;
  int late_changes = 0;

  function automatic void report();
    $display("reset monitor: %0d rst_n and %0d hresetn changes judged, %0d of them resolved late", core_changes,
             fabric_changes, late_changes);
    $display("reset monitor: %0d port openings, %0d transfers held after hresetn, %0d STATUS reads around an opening",
             ready_rises, held_transfers, status_reads);
  endfunction

  // a string of its own, since some simulators pad a literal chosen by ?: to the longer one
  function automatic string late_note(bit late);
    string note;
    note = "";
    if (late) note = " (late)";
    return note;
  endfunction

  // The first stage's record of the change first seen at edge_time. Read it at a later edge than
  // edge_time, because the stage writes it at that edge in a process of its own.
  function automatic bit recorded_late(string crossing, realtime edge_time, output bit known);
    bit late;
    known = 1'b1;
    if (!aou_tb_sync_pkg::late_present) return 1'b0;
    if (fault == "record_missing" || fault == {crossing, "_record_missing"}
        || !aou_tb_sync_pkg::record_at(crossing, edge_time, late)) begin
      known = 1'b0;
      return 1'b0;
    end
    if (fault == "late_as_early") late = 1'b0;
    return late;
  endfunction

  // Outputs are judged at the next rising edge, before it updates them, in always blocks without delays.
  // A process that waited on a clock edge between two delays missed an edge in Verilator when another
  // process woke in the same time step.

  // core reset, with the phase and edge number of the previous edge
  logic core_pin = 1'b0;
  bit core_level = 1'b0;
  bit core_fall_held = 1'b0;
  bit core_power_up = 1'b1;
  bit core_late = 1'b0;
  bit core_judged = 1'b0;
  longint core_edge = 0;
  realtime core_edge_time = 0.0;
  realtime core_first_time = 0.0;
  longint low_edges = 0;
  realtime ready_rise_time = -1.0;
  logic [3:0] ready_seen = '0;

  always @(posedge clk) begin
    logic [3:0] ready;
    int shift;

    ready = (fault == "ready_delay") ? ready_seen : req_ready;
    ready_seen = req_ready;

    // the record of the change, judged after its first edge; the power-up level has none
    if (core_edge == 1 && !core_power_up) begin
      bit known;
      core_late = recorded_late("core_reset", core_first_time, known);
      if (fault == "early_as_late") core_late = 1'b1;
      core_judged = known;
      core_changes++;
      late_changes += int'(core_late);
      if (trace)
        $display("reset monitor: rst_n %0s, clk edge 1 at %t%s", core_level ? "rose" : "fell", core_first_time,
                 late_note(core_late));
      if (!known) fail("reset monitor: no record of the rst_n change at its first clk edge");
    end
    shift = int'(core_late);

    if (core_edge > 0 && (core_judged || core_power_up)) begin
      // closed from edge 3 of a fall until edge 5 after the rise
      if ((!core_level && core_edge >= CLOSE_EDGE + shift) || (core_level && core_edge < OPEN_EDGE + shift)) begin
        if (ready !== 4'h0 || rsp_valid !== 4'h0 || llc_valid !== 4'h0 || d2h_valid !== 1'b0)
          fail($sformatf("reset monitor: outputs open after clk edge %0d of the %0s of rst_n%s: ready %b valid %b %b %b",
                         core_edge, core_level ? "rise" : "fall", late_note(core_late), ready, rsp_valid, llc_valid,
                         d2h_valid));
      end

      // request ready rises at exactly edge 263 after the release
      if (core_level && core_edge >= OPEN_EDGE + shift && core_edge < READY_EDGE + shift && ready !== 4'h0)
        fail($sformatf("reset monitor: req_ready %b after clk edge %0d of the release%s, expected closed until edge %0d",
                       ready, core_edge, late_note(core_late), READY_EDGE + shift));
      if (core_level && core_edge == READY_EDGE + shift) begin
        if (ready !== 4'hf)
          fail($sformatf("reset monitor: req_ready %b after clk edge %0d of the release%s, expected 1111", ready,
                         core_edge, late_note(core_late)));
        ready_rise_time = core_edge_time;
        ready_rises++;
        if (trace) $display("reset monitor: request ports open after clk edge %0d at %t", core_edge, core_edge_time);
      end
    end

    // this edge; fall_late holds a fall back by one edge
    core_pin = rst_n;
    if (fault == "fall_late" && core_level && !rst_n && !core_fall_held) begin
      core_pin = 1'b1;
      core_fall_held = 1'b1;
    end else begin
      core_fall_held = 1'b0;
    end
    if (core_pin !== core_level) begin
      if (core_level && !core_pin) low_edges = 0;
      if (!core_level && core_pin && low_edges < CORE_MIN_EDGES)
        fail($sformatf("reset monitor: rst_n low for %0d clk edges, minimum %0d", low_edges, CORE_MIN_EDGES));
      core_level = core_pin;
      core_power_up = 1'b0;
      core_judged = 1'b0;
      core_late = 1'b0;
      core_edge = 0;
      core_first_time = $realtime;
      if (core_pin) ready_rise_time = -1.0;
    end
    core_edge++;
    core_edge_time = $realtime;
    if (!core_level) low_edges++;
  end

  // fabric reset and the AHB-Lite target, with the phase and edge number of the previous edge
  logic fabric_pin = 1'b0;
  bit fabric_level = 1'b0;
  bit fabric_fall_held = 1'b0;
  bit fabric_power_up = 1'b1;
  bit fabric_late = 1'b0;
  bit fabric_pin_low = 1'b0;
  longint fabric_edge = 0;
  realtime fabric_first_time = 0.0;
  longint fabric_low_edges = 0;
  logic hreadyout_seen = 1'b1;

  // the transfer in its data phase
  bit data_phase = 1'b0;
  bit data_after_release = 1'b0;
  bit data_status_read = 1'b0;
  bit data_short_read = 1'b0;
  longint data_start = 0;

  // status reads against the rise of the request ports
  longint hclk_edges = 0;
  realtime hclk_edge_time = 0.0;
  longint ready_hclk_edge = -1;
  realtime ready_hclk_time = -1.0;
  bit ready_record_due = 1'b0;
  bit ready_hclk_late = 1'b0;
  bit ready_hclk_known = 1'b0;
  realtime ready_seen_time = -1.0;

  always @(posedge hclk) begin
    logic ready_now;
    int shift;

    ready_now = (fault == "hready_delay") ? hreadyout_seen : hreadyout;
    hreadyout_seen = hreadyout;

    if (fabric_edge == 1 && !fabric_power_up) begin
      bit known;
      fabric_late = recorded_late("fabric_reset", fabric_first_time, known);
      if (fault == "early_as_late") fabric_late = 1'b1;
      fabric_changes++;
      late_changes += int'(fabric_late);
      if (trace)
        $display("reset monitor: hresetn %0s, hclk edge 1 at %t%s", fabric_level ? "rose" : "fell",
                 fabric_first_time, late_note(fabric_late));
      if (!known) fail("reset monitor: no record of the hresetn change at its first hclk edge");
    end
    shift = int'(fabric_late && !fabric_power_up);

    // the bus interface is reset by the pin itself at every edge at which it is low
    if (fabric_edge > 0 && fabric_pin_low && (ready_now !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("reset monitor: hreadyout %b hresp %b after an hclk edge with hresetn low", ready_now, hresp));

    // a transfer taken right after the release waits for the synchronized reset
    if (data_phase && data_after_release && fabric_level && data_start < DECODE_EDGE + shift) begin
      if (fabric_edge < DECODE_EDGE + shift && ready_now !== 1'b0)
        fail($sformatf("reset monitor: transfer from hclk edge %0d of the release%s completed after edge %0d",
                       data_start, late_note(fabric_late), fabric_edge));
      if (fabric_edge == DECODE_EDGE + shift) held_transfers++;
      if (fabric_edge == DECODE_EDGE + shift && data_short_read && (ready_now !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("reset monitor: ID or STATUS read from hclk edge %0d of the release%s not completed after edge %0d",
                       data_start, late_note(fabric_late), fabric_edge));
    end

    // The first hclk edge after the request ports opened is the previous one or this one, since the opening
    // is known one clk edge after it.
    if (ready_rise_time >= 0.0 && ready_seen_time != ready_rise_time
        && ($realtime > ready_rise_time || hclk_edge_time > ready_rise_time)) begin
      ready_seen_time = ready_rise_time;
      ready_hclk_edge = (hclk_edge_time > ready_rise_time) ? hclk_edges : hclk_edges + 1;
      ready_hclk_time = (hclk_edge_time > ready_rise_time) ? hclk_edge_time : $realtime;
      ready_hclk_late = 1'b0;
      ready_hclk_known = 1'b0;
      ready_record_due = 1'b1;
    end

    // reply record of that edge, once it is a previous one
    if (ready_record_due && hclk_edges >= ready_hclk_edge) begin
      bit known;
      ready_record_due = 1'b0;
      ready_hclk_late = recorded_late("reply", ready_hclk_time, known);
      ready_hclk_known = known;
      if (!known) fail("reset monitor: no record of the ready change at its first hclk edge");
      if (fault == "early_as_late") ready_hclk_late = 1'b1;
    end

    // STATUS bit 1 follows the ports two hclk edges later, three when the change resolved late. A read
    // taken two edges after is judged only where the record shows that edge's reply bits resolved early.
    if (data_phase && data_status_read && ready_now === 1'b1 && hresp === 1'b0 && core_level && core_judged) begin
      logic status_ready;
      longint after;
      bit opened;
      status_ready = (fault == "status_invert") ? !hrdata[1] : hrdata[1];
      opened = ready_rise_time >= 0.0 && ready_seen_time == ready_rise_time && hclk_edges >= ready_hclk_edge;
      after = opened ? hclk_edges - ready_hclk_edge : -1;
      if (after <= STATUS_EDGES + 2 && !(after == STATUS_EDGES && (ready_hclk_late || !ready_hclk_known))) begin
        logic expected;
        expected = opened && after >= STATUS_EDGES;
        status_reads++;
        if (status_ready !== expected) begin
          string when;
          if (opened) when = $sformatf("%0d hclk edges after the request ports opened%s", after,
                                       late_note(ready_hclk_late));
          else when = "before the request ports opened";
          fail($sformatf("reset monitor: STATUS bit 1 reads %b %s, expected %b", status_ready, when, expected));
        end
      end
    end

    // this edge
    hclk_edges++;
    hclk_edge_time = $realtime;
    fabric_pin = hresetn;
    if (fault == "fall_late" && fabric_level && !hresetn && !fabric_fall_held) begin
      fabric_pin = 1'b1;
      fabric_fall_held = 1'b1;
    end else begin
      fabric_fall_held = 1'b0;
    end
    if (fabric_pin !== fabric_level) begin
      if (fabric_level && !fabric_pin) fabric_low_edges = 0;
      if (!fabric_level && fabric_pin && fabric_low_edges < FABRIC_MIN_EDGES)
        fail($sformatf("reset monitor: hresetn low for %0d hclk edges, minimum %0d", fabric_low_edges,
                       FABRIC_MIN_EDGES));
      fabric_level = fabric_pin;
      fabric_power_up = 1'b0;
      fabric_late = 1'b0;
      fabric_edge = 0;
      fabric_first_time = $realtime;
    end
    fabric_edge++;
    if (!fabric_level) fabric_low_edges++;
    fabric_pin_low = !hresetn;

    // transfers at this edge
    if (fabric_pin_low || (data_phase && hready)) data_phase = 1'b0;
    if (hsel && htrans[1] && hready && !fabric_pin_low) begin
      data_phase = 1'b1;
      data_start = fabric_edge;
      data_after_release = fabric_level && !fabric_power_up;
      data_status_read = !hwrite && hsize == 3'd2 && haddr[7:0] == aou_pkg::REG_STATUS;
      data_short_read = !hwrite && hsize == 3'd2 && (haddr[7:0] == aou_pkg::REG_ID || data_status_read);
    end
  end

endmodule
