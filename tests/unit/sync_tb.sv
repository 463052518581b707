module sync_tb;

  logic       clk = 1'b0;
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n_sync;
  logic       port_open;
  logic [3:0] data_in = '0;
  logic [3:0] data_out;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  int         gated_edges = 0;
  int         errors = 0;

  always #0.5 clk = ~clk;

  aou_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync),
    .port_open(port_open)
  );

  aou_sync #(.WIDTH(4)) u_sync (
    .clk(clk),
    .d(data_in),
    .q(data_out)
  );

  aou_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic expect_state(input string what, input logic reset_n, input logic open);
    if (rst_n_sync !== reset_n || port_open !== open) begin
      $error("%s: rst_n_sync %b port_open %b, expected %b %b", what, rst_n_sync, port_open, reset_n, open);
      errors++;
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    // flush the chain in reset
    repeat (6) step();
    expect_state("in reset", 1'b0, 1'b0);

    // release between edges: reset ends after four edges, ports open one edge later
    #0.3;
    rst_n_in = 1'b1;
    for (int edges = 1; edges <= 6; edges++) begin
      step();
      expect_state($sformatf("release edge %0d", edges), edges >= 4, edges >= 5);
    end

    // assertion: ports close one edge before the reset
    #0.3;
    rst_n_in = 1'b0;
    for (int edges = 1; edges <= 5; edges++) begin
      step();
      expect_state($sformatf("assertion edge %0d", edges), edges < 4, edges < 3);
    end

    // test mode passes the input straight through
    test_mode = 1'b1;
    #0.1;
    expect_state("test mode low", 1'b0, 1'b0);
    rst_n_in = 1'b1;
    #0.1;
    expect_state("test mode high", 1'b1, 1'b1);
    test_mode = 1'b0;
    rst_n_in = 1'b0;
    repeat (6) step();
    expect_state("back in reset", 1'b0, 1'b0);

    // two-flop synchronizer
    data_in = 4'ha;
    step();
    if (data_out === 4'ha) begin
      $error("sync passed data after one edge");
      errors++;
    end
    step();
    if (data_out !== 4'ha) begin
      $error("sync data %h after two edges", data_out);
      errors++;
    end

    // clock gate: enable, test enable and off
    gated_edges = 0;
    enable = 1'b1;
    repeat (5) step();
    enable = 1'b0;
    repeat (5) step();
    test_enable = 1'b1;
    repeat (3) step();
    test_enable = 1'b0;
    repeat (3) step();
    if (gated_edges != 8) begin
      $error("clock gate passed %0d edges, expected 8", gated_edges);
      errors++;
    end
    if (gated_clk !== 1'b0) begin
      $error("gated clock not low while gated");
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS sync_tb");
    end else begin
      $display("UNIT FAIL sync_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
