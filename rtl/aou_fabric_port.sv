module aou_fabric_port
  import aou_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_open,
  input  logic scan_en,
  input  logic accept_enable,
  input  logic mark_old,
  input  logic [SLICES-1:0] slice_open,

  input  logic fab_req_valid,
  output logic fab_req_ready,
  input  logic [FAB_REQ_W-1:0] fab_req_data,
  output logic fab_rsp_valid,
  input  logic fab_rsp_ready,
  output logic [FAB_RSP_W-1:0] fab_rsp_data,

  output logic head_valid,
  output logic [SLICE_REQ_W-1:0] head_data,
  output logic [1:0] head_slice,
  output logic head_old,
  input  logic head_pop,
  output logic holds_request,

  input  logic push_valid,
  input  logic [83:0] push_data,
  output logic leave_valid,
  output logic [1:0] leave_slice
);

  localparam int DEPTH = 3;

  logic ready_q;
  logic accept;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_select_next;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_next;
  logic [DEPTH-1:0] hashed;
  logic [DEPTH-1:0] old;
  logic [DEPTH-1:0] old_next;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] pop;
  logic [DEPTH-1:0] closed;
  logic [DEPTH-1:0][FAB_REQ_W-1:0] request_data;
  logic [DEPTH-1:0][1:0] request_hash;
  logic [DEPTH-1:0][1:0] request_slice;
  logic several_next;
  logic head_closed_next;
  logic [FAB_REQ_W-1:0] head_entry;

  logic out_valid;
  logic out_load;
  logic take;
  logic [83:0] out_data;
  logic [1:0] waiting;
  logic [1:0] waiting_load;
  logic [1:0][83:0] waiting_data;

  // request entries, written straight from the pins and read in order
  assign fab_req_ready = ready_q & port_open;
  assign accept = fab_req_valid & fab_req_ready;
  assign load = {DEPTH{accept}} & write_select;
  assign pop = {DEPTH{head_pop}} & read_select;
  assign filled_next = (filled & ~pop) | load;
  assign read_select_next = head_pop ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  // entries present when an update closes the crossbar keep the old bias
  assign old_next = mark_old ? filled_next : old & filled_next;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(load[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_data[entry] <= fab_req_data;
    end

    // the page is hashed from the registered request, so an entry reaches the crossbar one
    // cycle after its transfer
    assign request_hash[entry] = page_slice(request_data[entry][FRQ_ADDR + 27:FRQ_ADDR + 12]);

    always_ff @(posedge clk) begin
      request_slice[entry] <= request_hash[entry];
    end

    assign closed[entry] = !slice_open[request_hash[entry]] && !old_next[entry];
  end

  // ready holds for a stream of one atomic a cycle, but a head that waits for a closed slice lets
  // only one more atomic in behind it
  assign several_next = (filled_next[0] && filled_next[1]) || (filled_next[0] && filled_next[2])
                        || (filled_next[1] && filled_next[2]);
  assign head_closed_next = |(read_select_next & filled_next & closed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      filled <= '0;
      hashed <= '0;
      old <= '0;
    end else begin
      ready_q <= accept_enable && (!several_next || (!(&filled_next) && !head_closed_next));
      if (accept) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      read_select <= read_select_next;
      filled <= filled_next;
      hashed <= filled & ~pop;
      old <= old_next;
    end
  end

  // head towards the crossbar
  always_comb begin
    head_entry = '0;
    head_slice = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | ({FAB_REQ_W{read_select[entry]}} & request_data[entry]);
      head_slice = head_slice | ({2{read_select[entry]}} & request_slice[entry]);
    end
  end

  assign head_valid = |(read_select & hashed);
  assign head_old = |(read_select & old);
  assign head_data = {head_entry[FAB_REQ_W-1:SRQ_WORD], |head_entry[FRQ_ADDR + 2:FRQ_ADDR], PORT,
                      head_entry[SRQ_PORT-1:0]};
  assign holds_request = |filled;

  // response output register and two waiting entries behind it, filled on the steering's
  // credits. Ready only enables registers.
  assign take = out_valid && fab_rsp_ready && port_open;
  assign out_load = !out_valid || take;

  always_comb begin
    waiting_load = '0;
    if (out_load) begin
      waiting_load[0] = waiting[1] || (waiting[0] && push_valid);
      waiting_load[1] = waiting[1] && push_valid;
    end else if (push_valid) begin
      waiting_load[0] = !waiting[0];
      waiting_load[1] = waiting[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      waiting <= '0;
      leave_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= waiting[0] || push_valid;
        waiting[0] <= waiting[1] || (waiting[0] && push_valid);
        waiting[1] <= waiting[1] && push_valid;
      end else if (push_valid) begin
        waiting <= {waiting[0], 1'b1};
      end
      leave_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= waiting[0] ? waiting_data[0] : push_data;
    end
    leave_slice <= out_data[83:82];
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_waiting
    logic waiting_clk;
    logic [83:0] entry_data;

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(waiting_load[entry]),
      .test_enable(scan_en),
      .gated_clk(waiting_clk)
    );

    // the first entry takes the second's data when the output drains, else the pushed data
    always_ff @(posedge waiting_clk) begin
      if (entry == 0 && out_load) begin
        entry_data <= waiting[1] ? waiting_data[1] : push_data;
      end else begin
        entry_data <= push_data;
      end
    end

    assign waiting_data[entry] = entry_data;
  end

  assign fab_rsp_valid = out_valid & port_open;
  assign fab_rsp_data = {{(FAB_RSP_W - FRS_PORT){1'b0}}, out_data[FRS_PORT-1:0]};

endmodule
