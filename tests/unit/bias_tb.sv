module bias_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_mode = 1'b0;
  logic        init_start = 1'b0;
  logic        init_done;
  logic        lookup_valid = 1'b0;
  logic [13:0] lookup_page = '0;
  logic        lookup_bias;
  logic        update_valid = 1'b0;
  logic [13:0] update_page = '0;
  logic        update_value = 1'b0;
  logic        update_done;
  logic        bist_en = 1'b0;
  logic        bist_we = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_wr_data = '0;
  logic [63:0] bist_rd_data;
  logic        bias[16384];
  int          errors = 0;
  int          lookups = 0;

  always #0.5 clk = ~clk;

  aou_bias_table u_bias (
    .clk(clk),
    .rst_n(rst_n),
    .bist_mode(bist_mode),
    .init_start(init_start),
    .init_done(init_done),
    .lookup_valid(lookup_valid),
    .lookup_page(lookup_page),
    .lookup_bias(lookup_bias),
    .update_valid(update_valid),
    .update_page(update_page),
    .update_value(update_value),
    .update_done(update_done),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_data(bist_rd_data)
  );

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // a lookup sampled at one edge has its data after the next
  logic        check_valid = 1'b0;
  logic [13:0] check_page;

  always @(posedge clk) begin
    #0.05;
    if (check_valid) begin
      lookups++;
      if (lookup_bias !== bias[check_page]) begin
        $error("page %h: bias %b, expected %b", check_page, lookup_bias, bias[check_page]);
        errors++;
      end
    end
    check_valid = lookup_valid;
    check_page = lookup_page;
  end

  task automatic wait_clear(input string what);
    int cycles;
    cycles = 0;
    while (!init_done) begin
      step();
      cycles++;
      if (cycles > 1000) break;
    end
    if (cycles != 256) begin
      $error("%s: init_done after %0d cycles, expected 256", what, cycles);
      errors++;
    end
    foreach (bias[page]) bias[page] = 1'b0;
  endtask

  task automatic update(input logic [13:0] page, input logic value);
    int cycles;
    update_valid = 1'b1;
    update_page = page;
    update_value = value;
    step();
    update_valid = 1'b0;
    update_page = ~page;
    update_value = ~value;
    cycles = 1;
    while (!update_done) begin
      step();
      cycles++;
      if (cycles > 10) begin
        $error("no update_done");
        errors++;
        break;
      end
    end
    if (cycles != 3) begin
      $error("update_done after %0d cycles", cycles);
      errors++;
    end
    bias[page] = value;
    step();
    if (update_done) begin
      $error("update_done longer than one cycle");
      errors++;
    end
  endtask

  task automatic lookup_run(input int count, input bit random_pages);
    for (int index = 0; index < count; index++) begin
      lookup_valid = random_pages ? 1'($urandom_range(0, 3) != 0) : 1'b1;
      lookup_page = random_pages ? 14'($urandom) : 14'(index);
      step();
    end
    lookup_valid = 1'b0;
    step();
    step();
  endtask

  initial begin
    repeat (20) step();
    if (init_done !== 1'b0) begin
      $error("init_done high in reset");
      errors++;
    end
    rst_n = 1'b1;
    wait_clear("after reset");
    lookup_run(16384, 0);

    // single bits, and their neighbours in the same row
    update(14'h0000, 1'b1);
    update(14'h3fff, 1'b1);
    update(14'h1234, 1'b1);
    update(14'h1235, 1'b1);
    update(14'h1234, 1'b0);
    lookup_run(64, 0);
    for (int trial = 0; trial < 200; trial++) begin
      update(14'($urandom), 1'($urandom));
      lookup_run(20, 1);
      if (trial % 50 == 0) begin
        update(update_page + 14'd1, 1'b1);
      end
    end
    lookup_run(16384, 0);

    // clear on request
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    wait_clear("on init_start");
    lookup_run(16384, 0);

    // bist port reaches the macro only in bist mode
    bist_mode = 1'b1;
    for (int row = 0; row < 256; row++) begin
      bist_en = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(row);
      bist_wr_data = {56'h5a5a_5a5a_5a5a_5a, 8'(row)};
      step();
    end
    for (int row = 0; row < 257; row++) begin
      bist_en = row < 256;
      bist_we = 1'b0;
      bist_addr = 8'(row);
      step();
      if (row >= 1 && bist_rd_data !== {56'h5a5a_5a5a_5a5a_5a, 8'(row - 1)}) begin
        $error("bist row %0d: %h", row - 1, bist_rd_data);
        errors++;
      end
    end
    bist_en = 1'b0;
    bist_mode = 1'b0;
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    wait_clear("after bist");
    lookup_run(16384, 0);

    // reset in the middle of a clear starts it again
    init_start = 1'b1;
    step();
    init_start = 1'b0;
    repeat (100) step();
    rst_n = 1'b0;
    repeat (16) step();
    rst_n = 1'b1;
    wait_clear("after reset during clear");

    $display("%0d lookups checked", lookups);
    if (errors == 0 && lookups > 60000) begin
      $display("UNIT PASS bias_tb");
    end else begin
      $display("UNIT FAIL bias_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
