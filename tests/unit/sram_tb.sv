module sram_tb;

  logic        clk = 1'b0;
  logic        bist_mode = 1'b0;
  logic        wr_en = 1'b0;
  logic [6:0]  wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [6:0]  rd_addr = '0;
  logic [63:0] rd_data_128;
  logic [63:0] rd_data_64;
  logic        bist_wr_en = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_wr_data = '0;
  logic        bist_rd_en = 1'b0;
  logic        single_en = 1'b0;
  logic        single_we = 1'b0;
  logic [7:0]  single_addr = '0;
  logic [63:0] single_data = '0;
  logic [63:0] rd_data_256;
  int          errors = 0;

  always #0.5 clk = ~clk;

  aou_sram_2p_128x64 u_queue_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data_128),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_addr[6:0]),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_addr[6:0])
  );

  aou_sram_2p_64x64 u_target_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(wr_en),
    .wr_addr(wr_addr[5:0]),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_addr(rd_addr[5:0]),
    .rd_data(rd_data_64),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_addr[5:0]),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_addr[5:0])
  );

  aou_sram_1p_256x64 u_bias_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .en(single_en),
    .we(single_we),
    .addr(single_addr),
    .wr_data(single_data),
    .rd_data(rd_data_256),
    .bist_en(bist_wr_en | bist_rd_en),
    .bist_we(bist_wr_en),
    .bist_addr(bist_addr),
    .bist_wr_data(bist_wr_data)
  );

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $error("%s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  function automatic logic [63:0] pattern(input int address);
    return {32'(address) * 32'h9e3779b9, ~(32'(address) * 32'h85ebca6b)};
  endfunction

  // inputs change just after the rising edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    step();

    // fill both two-port wrappers and the single-port wrapper
    for (int address = 0; address < 256; address++) begin
      wr_en = address < 128;
      wr_addr = 7'(address);
      wr_data = pattern(address);
      single_en = 1'b1;
      single_we = 1'b1;
      single_addr = 8'(address);
      single_data = ~pattern(address);
      step();
    end
    wr_en = 1'b0;
    single_en = 1'b0;
    single_we = 1'b0;

    // read latency: data appears after the second edge and is held
    rd_en = 1'b1;
    rd_addr = 7'd5;
    single_en = 1'b1;
    single_addr = 8'd200;
    step();
    rd_en = 1'b0;
    single_en = 1'b0;
    check("128x64 before second edge", rd_data_128 === pattern(5) ? 64'd1 : 64'd0, 64'd0);
    step();
    check("128x64 read", rd_data_128, pattern(5));
    check("64x64 read", rd_data_64, pattern(69));
    check("256x64 read", rd_data_256, ~pattern(200));
    wr_en = 1'b1;
    wr_addr = 7'd5;
    wr_data = 64'h0123_4567_89ab_cdef;
    single_en = 1'b1;
    single_we = 1'b1;
    single_addr = 8'd200;
    single_data = 64'h0123_4567_89ab_cdef;
    repeat (4) step();
    wr_en = 1'b0;
    single_en = 1'b0;
    single_we = 1'b0;
    check("128x64 held", rd_data_128, pattern(5));
    check("256x64 held", rd_data_256, ~pattern(200));

    // back-to-back reads
    for (int address = 0; address < 65; address++) begin
      rd_en = address < 64;
      rd_addr = 7'(address + 64);
      step();
      if (address >= 1) begin
        check("128x64 stream", rd_data_128, pattern(address + 63));
        check("64x64 stream", rd_data_64, address == 6 ? 64'h0123_4567_89ab_cdef : pattern(address + 63));
      end
    end

    // a read and a write of one word in one cycle return the old value
    rd_en = 1'b1;
    rd_addr = 7'd9;
    wr_en = 1'b1;
    wr_addr = 7'd9;
    wr_data = 64'hffff_0000_ffff_0000;
    step();
    rd_en = 1'b0;
    wr_en = 1'b0;
    step();
    check("read during write", rd_data_128, pattern(9));
    rd_en = 1'b1;
    step();
    rd_en = 1'b0;
    step();
    check("read after write", rd_data_128, 64'hffff_0000_ffff_0000);

    // bist ports steer the macros only in bist mode
    bist_mode = 1'b1;
    bist_wr_en = 1'b1;
    bist_addr = 8'd3;
    bist_wr_data = 64'h5555_aaaa_5555_aaaa;
    step();
    bist_wr_en = 1'b0;
    bist_addr = 8'd6;
    bist_wr_data = 64'hdead_beef_dead_beef;
    wr_en = 1'b1;
    wr_addr = 7'd4;
    wr_data = 64'd0;
    single_en = 1'b1;
    single_we = 1'b1;
    single_addr = 8'd4;
    single_data = 64'd0;
    step();
    wr_en = 1'b0;
    single_en = 1'b0;
    single_we = 1'b0;
    bist_addr = 8'd3;
    bist_rd_en = 1'b1;
    rd_en = 1'b1;
    rd_addr = 7'd3;
    step();
    bist_rd_en = 1'b0;
    rd_en = 1'b0;
    step();
    check("bist write 128x64", rd_data_128, 64'h5555_aaaa_5555_aaaa);
    check("bist write 64x64", rd_data_64, 64'h5555_aaaa_5555_aaaa);
    check("bist write 256x64", rd_data_256, 64'h5555_aaaa_5555_aaaa);
    bist_addr = 8'd4;
    bist_rd_en = 1'b1;
    step();
    bist_rd_en = 1'b0;
    step();
    check("functional write ignored in bist mode", rd_data_128, pattern(4));
    check("functional write ignored in bist mode 64x64", rd_data_64, pattern(68));
    check("functional write ignored in bist mode 256x64", rd_data_256, ~pattern(4));
    bist_mode = 1'b0;
    rd_en = 1'b1;
    rd_addr = 7'd3;
    single_en = 1'b1;
    single_addr = 8'd3;
    step();
    rd_en = 1'b0;
    single_en = 1'b0;
    step();
    check("functional read after bist", rd_data_128, 64'h5555_aaaa_5555_aaaa);
    check("functional read 256x64 after bist", rd_data_256, 64'h5555_aaaa_5555_aaaa);
    rd_en = 1'b1;
    rd_addr = 7'd6;
    single_en = 1'b1;
    single_addr = 8'd6;
    step();
    rd_en = 1'b0;
    single_en = 1'b0;
    step();
    check("no bist write without bist_wr_en", rd_data_128, pattern(6));
    check("no bist write without bist_en", rd_data_256, ~pattern(6));

    // a stuck bit placed by instance name
    aou_tb_faults::stuck_instances.push_back($sformatf("%m.u_queue_ram.u_macro"));
    aou_tb_faults::stuck_bit = 17;
    aou_tb_faults::generation++;
    rd_en = 1'b1;
    rd_addr = 7'd4;
    step();
    rd_en = 1'b0;
    step();
    check("stuck bit", rd_data_128, pattern(4) | 64'h2_0000);
    check("stuck bit elsewhere", rd_data_64, pattern(68));

    if (errors == 0) begin
      $display("UNIT PASS sram_tb");
    end else begin
      $display("UNIT FAIL sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
