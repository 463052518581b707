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

  logic ready_q;
  logic accept;
  logic main_valid;
  logic main_valid_next;
  logic main_load;
  logic main_old;
  logic main_old_next;
  logic [FAB_REQ_W-1:0] main_data;
  logic [1:0] main_slice;
  logic [1:0] spare_slice;
  logic [1:0] input_slice;
  logic spare_valid;
  logic spare_valid_next;
  logic spare_load;
  logic spare_old;
  logic spare_old_next;
  logic spare_clk;
  logic [FAB_REQ_W-1:0] spare_data;

  logic out_valid;
  logic out_load;
  logic take;
  logic [83:0] out_data;
  logic [1:0] waiting;
  logic [1:0] waiting_load;
  logic [1:0][83:0] waiting_data;

  // request skid
  assign fab_req_ready = ready_q & port_open;
  assign accept = fab_req_valid & fab_req_ready;

  always_comb begin
    main_load = 1'b0;
    spare_load = 1'b0;
    main_valid_next = main_valid;
    spare_valid_next = spare_valid;
    if (!main_valid || head_pop) begin
      main_load = spare_valid || accept;
      main_valid_next = spare_valid || accept;
      spare_load = spare_valid && accept;
      spare_valid_next = spare_valid && accept;
    end else if (accept) begin
      spare_load = 1'b1;
      spare_valid_next = 1'b1;
    end
  end

  // entries present when an update closes the crossbar keep the old bias
  always_comb begin
    if (mark_old) begin
      main_old_next = main_valid_next;
      spare_old_next = spare_valid_next;
    end else begin
      main_old_next = main_load ? (spare_valid && spare_old) : (main_valid_next && main_old);
      spare_old_next = spare_load ? 1'b0 : (spare_valid_next && spare_old);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      main_old <= 1'b0;
      spare_old <= 1'b0;
    end else begin
      ready_q <= accept_enable && !spare_valid_next;
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      main_old <= main_old_next;
      spare_old <= spare_old_next;
    end
  end

  // the slice number is hashed on the way in, so that the crossbar starts from flops. The three
  // XOR levels fit in the fabric input budget.
  assign input_slice = page_slice(fab_req_data[FRQ_ADDR + 27:FRQ_ADDR + 12]);

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : fab_req_data;
      main_slice <= spare_valid ? spare_slice : input_slice;
    end
    if (spare_load) begin
      spare_slice <= input_slice;
    end
  end

  aou_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= fab_req_data;
  end

  // head towards the crossbar
  assign head_valid = main_valid;
  assign head_old = main_old;
  assign head_slice = main_slice;
  assign head_data = {main_data[FAB_REQ_W-1:SRQ_WORD], |main_data[FRQ_ADDR + 2:FRQ_ADDR], PORT,
                      main_data[SRQ_PORT-1:0]};
  assign holds_request = main_valid || spare_valid;

  // response output register and two waiting entries behind it, filled on the centre stage's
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
