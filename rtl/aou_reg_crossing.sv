module aou_reg_crossing (
  input  logic clk,
  input  logic hclk,

  input  logic core_open,
  input  logic ahb_open,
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

  logic core_up_launch;
  logic ahb_up_launch;

  // every bit leaves a flop of its source domain and crosses through a
  // synchronizer of its own, and the data bits are set one source cycle ahead
  // of their toggle

  // a domain is up while its reset synchronizer holds the ports open. That
  // stage falls a cycle ahead of the reset, so the down state leads the reset
  // of the toggle by a source cycle, as data leads a toggle
  always_ff @(posedge clk) begin
    core_up_launch <= core_open;
  end

  always_ff @(posedge hclk) begin
    ahb_up_launch <= ahb_open;
  end

  aou_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(hclk),
    .d(core_up_launch),
    .q(core_up_hclk)
  );

  aou_sync #(
    .WIDTH(1)
  ) u_ahb_reset_sync (
    .clk(clk),
    .d(ahb_up_launch),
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
