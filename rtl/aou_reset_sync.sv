module aou_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic port_open
);

  logic sync_meta;
  logic sync_stable;
  logic sync_delay;
  logic sync_reset_n;
  logic sync_open;

  // assertion and release both pass through the chain
  always_ff @(posedge clk) begin
    sync_meta <= rst_n_in;
    sync_stable <= sync_meta;
    sync_delay <= sync_stable;
    sync_reset_n <= sync_delay;
  end

  // ports close one cycle ahead of the reset and open one cycle after it
  always_ff @(posedge clk) begin
    sync_open <= sync_stable & sync_reset_n;
  end

  // scan controls reset directly
  assign rst_n_sync = test_mode ? rst_n_in : sync_reset_n;
  assign port_open = test_mode ? rst_n_in : sync_open;

endmodule
