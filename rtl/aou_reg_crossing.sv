module aou_reg_crossing (
  input  logic clk,
  input  logic hclk,

  input  logic core_rst_n,
  input  logic ahb_rst_n,
  output logic core_up_hclk,
  output logic ahb_up_clk,

  input  logic request_toggle,
  input  logic request_write,
  input  logic [2:0] request_index,
  input  logic [20:0] request_wdata,
  output logic access_toggle,
  output logic access_write,
  output logic [2:0] access_index,
  output logic [20:0] access_wdata,

  input  logic ack_toggle,
  input  logic ack_error,
  input  logic [23:0] ack_rdata,
  input  logic [3:0] core_status,
  output logic reply_toggle,
  output logic reply_error,
  output logic [23:0] reply_rdata,
  output logic [3:0] status_hclk
);

  // each bit crosses through its own synchronizer, and the data bits are
  // set one source cycle ahead of their toggle

  aou_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(hclk),
    .d(core_rst_n),
    .q(core_up_hclk)
  );

  aou_sync #(
    .WIDTH(1)
  ) u_ahb_reset_sync (
    .clk(clk),
    .d(ahb_rst_n),
    .q(ahb_up_clk)
  );

  aou_sync #(
    .WIDTH(26)
  ) u_request_sync (
    .clk(clk),
    .d({request_toggle, request_write, request_index, request_wdata}),
    .q({access_toggle, access_write, access_index, access_wdata})
  );

  aou_sync #(
    .WIDTH(30)
  ) u_reply_sync (
    .clk(hclk),
    .d({ack_toggle, ack_error, ack_rdata, core_status}),
    .q({reply_toggle, reply_error, reply_rdata, status_hclk})
  );

endmodule
