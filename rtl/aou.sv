module aou
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic fab0_req_valid,
  output logic fab0_req_ready,
  input  logic [FAB_REQ_W-1:0] fab0_req_data,
  output logic fab0_rsp_valid,
  input  logic fab0_rsp_ready,
  output logic [FAB_RSP_W-1:0] fab0_rsp_data,
  input  logic fab1_req_valid,
  output logic fab1_req_ready,
  input  logic [FAB_REQ_W-1:0] fab1_req_data,
  output logic fab1_rsp_valid,
  input  logic fab1_rsp_ready,
  output logic [FAB_RSP_W-1:0] fab1_rsp_data,
  input  logic fab2_req_valid,
  output logic fab2_req_ready,
  input  logic [FAB_REQ_W-1:0] fab2_req_data,
  output logic fab2_rsp_valid,
  input  logic fab2_rsp_ready,
  output logic [FAB_RSP_W-1:0] fab2_rsp_data,
  input  logic fab3_req_valid,
  output logic fab3_req_ready,
  input  logic [FAB_REQ_W-1:0] fab3_req_data,
  output logic fab3_rsp_valid,
  input  logic fab3_rsp_ready,
  output logic [FAB_RSP_W-1:0] fab3_rsp_data,

  output logic llc0_req_valid,
  input  logic llc0_req_ready,
  output logic [LLC_REQ_W-1:0] llc0_req_data,
  input  logic llc0_ret_valid,
  input  logic [LLC_RET_W-1:0] llc0_ret_data,
  output logic llc1_req_valid,
  input  logic llc1_req_ready,
  output logic [LLC_REQ_W-1:0] llc1_req_data,
  input  logic llc1_ret_valid,
  input  logic [LLC_RET_W-1:0] llc1_ret_data,
  output logic llc2_req_valid,
  input  logic llc2_req_ready,
  output logic [LLC_REQ_W-1:0] llc2_req_data,
  input  logic llc2_ret_valid,
  input  logic [LLC_RET_W-1:0] llc2_ret_data,
  output logic llc3_req_valid,
  input  logic llc3_req_ready,
  output logic [LLC_REQ_W-1:0] llc3_req_data,
  input  logic llc3_ret_valid,
  input  logic [LLC_RET_W-1:0] llc3_ret_data,

  output logic d2h_req_valid,
  output logic [D2H_W-1:0] d2h_req_data,
  input  logic d2h_req_credit,
  input  logic h2d_rsp_valid,
  input  logic [H2D_W-1:0] h2d_rsp_data,

  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic core_port_open;
  logic ahb_rst_n;
  logic ahb_port_open;
  logic core_up_hclk;
  logic ahb_up_clk;

  logic [PORTS-1:0] fab_req_valid;
  logic [PORTS-1:0] fab_req_ready;
  logic [PORTS-1:0][FAB_REQ_W-1:0] fab_req_data;
  logic [PORTS-1:0] fab_rsp_valid;
  logic [PORTS-1:0] fab_rsp_ready;
  logic [PORTS-1:0][FAB_RSP_W-1:0] fab_rsp_data;
  logic [SLICES-1:0] llc_req_valid;
  logic [SLICES-1:0] llc_req_ready;
  logic [SLICES-1:0][LLC_REQ_W-1:0] llc_req_data;
  logic [SLICES-1:0] llc_ret_valid;
  logic [SLICES-1:0][LLC_RET_W-1:0] llc_ret_data;

  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][SLICE_REQ_W-1:0] head_data;
  logic [PORTS-1:0][1:0] head_slice;
  logic [PORTS-1:0] head_old;
  logic [PORTS-1:0] head_pop;
  logic [PORTS-1:0] port_holds;
  logic [PORTS-1:0] push_valid;
  logic [PORTS-1:0][83:0] push_data;
  logic [PORTS-1:0] leave_valid;
  logic [PORTS-1:0][1:0] leave_slice;
  logic [PORTS-1:0] host_rsp_valid;
  logic [PORTS-1:0][83:0] host_rsp_data;
  logic [PORTS-1:0] host_rsp_grant;

  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data;
  logic [SLICES-1:0] slice_req_credit;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0][FAB_RSP_W-1:0] slice_rsp_data;
  logic [SLICES-1:0] slice_rsp_credit;
  logic [SLICES-1:0] slice_host_valid;
  logic [SLICES-1:0][SLICE_HOST_W-1:0] slice_host_data;
  logic [SLICES-1:0] slice_host_stage_credit;
  logic [SLICES-1:0] slice_host_credit;
  logic [SLICES-1:0] slice_llc_valid;
  logic [SLICES-1:0][LLC_REQ_W-1:0] slice_llc_data;
  logic [SLICES-1:0] slice_llc_credit;
  logic [SLICES-1:0] slice_ret_valid;
  logic [SLICES-1:0][LLC_RET_W-1:0] slice_ret_data;
  logic [SLICES-1:0] slice_bias_wr_done;
  logic [SLICES-1:0] slice_init_done;
  logic [SLICES-1:0] slice_idle;
  logic [SLICES-1:0] slice_bist_done;
  logic [SLICES-1:0][4:0] slice_bist_fail;
  logic [SLICES-1:0] slice_bist_start;
  logic [SLICES-1:0] init_start;
  logic [SLICES-1:0] init_done;

  logic [SLICES-1:0] slice_open;
  logic [SLICES-1:0] inflight_zero;
  logic [SLICES-1:0] llc_empty;
  logic mark_old;
  logic accept_enable;
  logic ports_ready;
  logic update_busy;
  logic [19:0] window_base;
  logic [SLICES-1:0] bias_wr_valid;
  logic [13:0] bias_wr_page;
  logic bias_wr_value;
  logic [7:0] d2h_credits;

  logic mbist_start;
  logic mbist_drained;
  logic mbist_busy;
  logic mbist_done;
  logic [22:0] mbist_fail;
  logic mbist_select_next;
  logic mbist_select;
  logic top_bist_start;
  logic top_bist_done;
  logic [2:0] top_bist_fail;
  logic [2:0] forward_wr_en;
  logic [2:0] forward_rd_en;
  logic [5:0] forward_addr;
  logic [63:0] forward_wr_data;
  logic [2:0][63:0] forward_rd_data;

  logic request_toggle;
  logic request_write;
  logic [2:0] request_index;
  logic [20:0] request_wdata;
  logic access_toggle;
  logic access_write;
  logic [2:0] access_index;
  logic [20:0] access_wdata;
  logic ack_toggle;
  logic ack_error;
  logic [23:0] ack_rdata;
  logic reply_toggle;
  logic reply_error;
  logic [23:0] reply_rdata;
  logic [3:0] status_hclk;

  // resets
  aou_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_rst_n),
    .port_open(core_port_open)
  );

  aou_reset_sync u_ahb_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_sync(ahb_rst_n),
    .port_open(ahb_port_open)
  );

  // fabric ports
  assign fab_req_valid[0] = fab0_req_valid;
  assign fab0_req_ready = fab_req_ready[0];
  assign fab_req_data[0] = fab0_req_data;
  assign fab0_rsp_valid = fab_rsp_valid[0];
  assign fab_rsp_ready[0] = fab0_rsp_ready;
  assign fab0_rsp_data = fab_rsp_data[0];

  assign fab_req_valid[1] = fab1_req_valid;
  assign fab1_req_ready = fab_req_ready[1];
  assign fab_req_data[1] = fab1_req_data;
  assign fab1_rsp_valid = fab_rsp_valid[1];
  assign fab_rsp_ready[1] = fab1_rsp_ready;
  assign fab1_rsp_data = fab_rsp_data[1];

  assign fab_req_valid[2] = fab2_req_valid;
  assign fab2_req_ready = fab_req_ready[2];
  assign fab_req_data[2] = fab2_req_data;
  assign fab2_rsp_valid = fab_rsp_valid[2];
  assign fab_rsp_ready[2] = fab2_rsp_ready;
  assign fab2_rsp_data = fab_rsp_data[2];

  assign fab_req_valid[3] = fab3_req_valid;
  assign fab3_req_ready = fab_req_ready[3];
  assign fab_req_data[3] = fab3_req_data;
  assign fab3_rsp_valid = fab_rsp_valid[3];
  assign fab_rsp_ready[3] = fab3_rsp_ready;
  assign fab3_rsp_data = fab_rsp_data[3];

  for (genvar port = 0; port < PORTS; port++) begin : g_fabric
    aou_fabric_port #(
      .PORT(2'(port))
    ) u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .port_open(core_port_open),
      .scan_en(scan_en),
      .accept_enable(accept_enable),
      .mark_old(mark_old),
      .slice_open(slice_open),
      .fab_req_valid(fab_req_valid[port]),
      .fab_req_ready(fab_req_ready[port]),
      .fab_req_data(fab_req_data[port]),
      .fab_rsp_valid(fab_rsp_valid[port]),
      .fab_rsp_ready(fab_rsp_ready[port]),
      .fab_rsp_data(fab_rsp_data[port]),
      .head_valid(head_valid[port]),
      .head_data(head_data[port]),
      .head_slice(head_slice[port]),
      .head_old(head_old[port]),
      .head_pop(head_pop[port]),
      .holds_request(port_holds[port]),
      .push_valid(push_valid[port]),
      .push_data(push_data[port]),
      .leave_valid(leave_valid[port]),
      .leave_slice(leave_slice[port])
    );
  end

  aou_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_slice(head_slice),
    .head_old(head_old),
    .head_pop(head_pop),
    .slice_open(slice_open),
    .slice_req_credit(slice_req_credit),
    .slice_req_valid(slice_req_valid),
    .slice_req_data(slice_req_data),
    .leave_valid(leave_valid),
    .leave_slice(leave_slice),
    .inflight_zero(inflight_zero)
  );

  aou_rsp_steering u_rsp_steering (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_data(slice_rsp_data),
    .slice_rsp_credit(slice_rsp_credit),
    .host_valid(host_rsp_valid),
    .host_data(host_rsp_data),
    .host_grant(host_rsp_grant),
    .push_valid(push_valid),
    .push_data(push_data),
    .port_leave(leave_valid)
  );

  // cache ports, port k for slice k
  assign llc0_req_valid = llc_req_valid[0];
  assign llc_req_ready[0] = llc0_req_ready;
  assign llc0_req_data = llc_req_data[0];
  assign llc_ret_valid[0] = llc0_ret_valid;
  assign llc_ret_data[0] = llc0_ret_data;

  assign llc1_req_valid = llc_req_valid[1];
  assign llc_req_ready[1] = llc1_req_ready;
  assign llc1_req_data = llc_req_data[1];
  assign llc_ret_valid[1] = llc1_ret_valid;
  assign llc_ret_data[1] = llc1_ret_data;

  assign llc2_req_valid = llc_req_valid[2];
  assign llc_req_ready[2] = llc2_req_ready;
  assign llc2_req_data = llc_req_data[2];
  assign llc_ret_valid[2] = llc2_ret_valid;
  assign llc_ret_data[2] = llc2_ret_data;

  assign llc3_req_valid = llc_req_valid[3];
  assign llc_req_ready[3] = llc3_req_ready;
  assign llc3_req_data = llc_req_data[3];
  assign llc_ret_valid[3] = llc3_ret_valid;
  assign llc_ret_data[3] = llc3_ret_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_llc
    aou_llc_port u_port (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .port_open(core_port_open),
      .slice_llc_valid(slice_llc_valid[slice]),
      .slice_llc_data(slice_llc_data[slice]),
      .slice_llc_credit(slice_llc_credit[slice]),
      .llc_req_valid(llc_req_valid[slice]),
      .llc_req_ready(llc_req_ready[slice]),
      .llc_req_data(llc_req_data[slice]),
      .llc_ret_valid(llc_ret_valid[slice]),
      .llc_ret_data(llc_ret_data[slice]),
      .slice_ret_valid(slice_ret_valid[slice]),
      .slice_ret_data(slice_ret_data[slice]),
      .empty(llc_empty[slice])
    );
  end

  // host forward and link channels
  aou_host_forward u_host_forward (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_open(core_port_open),
    .slice_host_valid(slice_host_valid),
    .slice_host_data(slice_host_data),
    .slice_host_stage_credit(slice_host_stage_credit),
    .slice_host_credit(slice_host_credit),
    .d2h_req_valid(d2h_req_valid),
    .d2h_req_data(d2h_req_data),
    .d2h_req_credit(d2h_req_credit),
    .h2d_rsp_valid(h2d_rsp_valid),
    .h2d_rsp_data(h2d_rsp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_data(host_rsp_data),
    .host_rsp_grant(host_rsp_grant),
    .d2h_credits(d2h_credits),
    .bist_mode(mbist_select),
    .bist_wr_en(forward_wr_en),
    .bist_rd_en(forward_rd_en),
    .bist_addr(forward_addr),
    .bist_wr_data(forward_wr_data),
    .ram_rd_data(forward_rd_data)
  );

  // registers
  aou_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .front_rst_n(hresetn),
    .rst_n(ahb_rst_n),
    .port_open(ahb_port_open),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_up(core_up_hclk),
    .core_status(status_hclk),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .reply_toggle(reply_toggle),
    .reply_error(reply_error),
    .reply_rdata(reply_rdata)
  );

  aou_reg_crossing u_reg_crossing (
    .clk(clk),
    .hclk(hclk),
    .core_open(core_port_open),
    .ahb_open(ahb_port_open),
    .core_up_hclk(core_up_hclk),
    .ahb_up_clk(ahb_up_clk),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .access_toggle(access_toggle),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .core_status({mbist_done, mbist_busy, update_busy, ports_ready}),
    .reply_toggle(reply_toggle),
    .reply_error(reply_error),
    .reply_rdata(reply_rdata),
    .status_hclk(status_hclk)
  );

  aou_top_control u_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ahb_up(ahb_up_clk),
    .access_toggle(access_toggle),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .ack_toggle(ack_toggle),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .inflight_zero(inflight_zero),
    .llc_empty(llc_empty),
    .port_holds(port_holds),
    .any_old(|head_old),
    .slice_open(slice_open),
    .mark_old(mark_old),
    .accept_enable(accept_enable),
    .ports_ready(ports_ready),
    .update_busy(update_busy),
    .window_base(window_base),
    .bias_wr_valid(bias_wr_valid),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .slice_bias_wr_done(slice_bias_wr_done),
    .slice_init_done(slice_init_done),
    .slice_idle(slice_idle),
    .init_done(init_done),
    .mbist_start(mbist_start),
    .mbist_drained(mbist_drained),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail),
    .d2h_credits(d2h_credits)
  );

  // MBIST
  aou_mbist_seq u_mbist_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(mbist_start),
    .drained(mbist_drained),
    .select_next(mbist_select_next),
    .select(mbist_select),
    .slice_bist_start(slice_bist_start),
    .top_bist_start(top_bist_start),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .top_bist_done(top_bist_done),
    .top_bist_fail(top_bist_fail),
    .init_start(init_start),
    .init_done(init_done),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  aou_select_reg u_mbist_select (
    .clk(clk),
    .d(mbist_select_next),
    .q(mbist_select)
  );

  aou_top_bist u_top_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(top_bist_start),
    .busy(),
    .done(top_bist_done),
    .fail(top_bist_fail),
    .forward_wr_en(forward_wr_en),
    .forward_rd_en(forward_rd_en),
    .forward_addr(forward_addr),
    .forward_wr_data(forward_wr_data),
    .forward_rd_data(forward_rd_data)
  );

  // slices

  aou_slice u_slice_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .window_base(window_base),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0]),
    .req_credit(slice_req_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_data(slice_rsp_data[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .host_valid(slice_host_valid[0]),
    .host_data(slice_host_data[0]),
    .host_stage_credit(slice_host_stage_credit[0]),
    .host_credit(slice_host_credit[0]),
    .llc_req_valid(slice_llc_valid[0]),
    .llc_req_data(slice_llc_data[0]),
    .llc_req_credit(slice_llc_credit[0]),
    .llc_ret_valid(slice_ret_valid[0]),
    .llc_ret_data(slice_ret_data[0]),
    .bias_wr_valid(bias_wr_valid[0]),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .bias_wr_done(slice_bias_wr_done[0]),
    .init_start(init_start[0]),
    .init_done(slice_init_done[0]),
    .idle(slice_idle[0]),
    .bist_mode(mbist_select),
    .bist_start(slice_bist_start[0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[0])
  );

  aou_slice u_slice_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .window_base(window_base),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1]),
    .req_credit(slice_req_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_data(slice_rsp_data[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .host_valid(slice_host_valid[1]),
    .host_data(slice_host_data[1]),
    .host_stage_credit(slice_host_stage_credit[1]),
    .host_credit(slice_host_credit[1]),
    .llc_req_valid(slice_llc_valid[1]),
    .llc_req_data(slice_llc_data[1]),
    .llc_req_credit(slice_llc_credit[1]),
    .llc_ret_valid(slice_ret_valid[1]),
    .llc_ret_data(slice_ret_data[1]),
    .bias_wr_valid(bias_wr_valid[1]),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .bias_wr_done(slice_bias_wr_done[1]),
    .init_start(init_start[1]),
    .init_done(slice_init_done[1]),
    .idle(slice_idle[1]),
    .bist_mode(mbist_select),
    .bist_start(slice_bist_start[1]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[1])
  );

  aou_slice u_slice_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .window_base(window_base),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2]),
    .req_credit(slice_req_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_data(slice_rsp_data[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .host_valid(slice_host_valid[2]),
    .host_data(slice_host_data[2]),
    .host_stage_credit(slice_host_stage_credit[2]),
    .host_credit(slice_host_credit[2]),
    .llc_req_valid(slice_llc_valid[2]),
    .llc_req_data(slice_llc_data[2]),
    .llc_req_credit(slice_llc_credit[2]),
    .llc_ret_valid(slice_ret_valid[2]),
    .llc_ret_data(slice_ret_data[2]),
    .bias_wr_valid(bias_wr_valid[2]),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .bias_wr_done(slice_bias_wr_done[2]),
    .init_start(init_start[2]),
    .init_done(slice_init_done[2]),
    .idle(slice_idle[2]),
    .bist_mode(mbist_select),
    .bist_start(slice_bist_start[2]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[2])
  );

  aou_slice u_slice_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .window_base(window_base),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3]),
    .req_credit(slice_req_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_data(slice_rsp_data[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .host_valid(slice_host_valid[3]),
    .host_data(slice_host_data[3]),
    .host_stage_credit(slice_host_stage_credit[3]),
    .host_credit(slice_host_credit[3]),
    .llc_req_valid(slice_llc_valid[3]),
    .llc_req_data(slice_llc_data[3]),
    .llc_req_credit(slice_llc_credit[3]),
    .llc_ret_valid(slice_ret_valid[3]),
    .llc_ret_data(slice_ret_data[3]),
    .bias_wr_valid(bias_wr_valid[3]),
    .bias_wr_page(bias_wr_page),
    .bias_wr_value(bias_wr_value),
    .bias_wr_done(slice_bias_wr_done[3]),
    .init_start(init_start[3]),
    .init_done(slice_init_done[3]),
    .idle(slice_idle[3]),
    .bist_mode(mbist_select),
    .bist_start(slice_bist_start[3]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICES * SLICE_SCAN_CHAINS] = '0;

endmodule
