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

  // scan controls reset directly. the bypass is built from kit cells, kept
  // through synthesis, so that test_mode held at 0 cuts the reset pin's arc;
  // a merged gate left the pin timed into the logic in functional modes
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_reset_select (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(sync_reset_n),
    .Y(rst_n_sync)
  );

  AO22x1_ASAP7_75t_R u_open_select (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(sync_open),
    .Y(port_open)
  );

endmodule
