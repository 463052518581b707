module bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slice_start = 1'b0;
  logic top_start = 1'b0;
  logic slice_busy;
  logic slice_done;
  logic [4:0] slice_fail;
  logic top_busy;
  logic top_done;
  logic [2:0] top_fail;
  int errors = 0;

  always #0.5 clk = ~clk;

  // slice engine and its five macros
  logic [2:0]       queue_wr_en;
  logic [2:0]       queue_rd_en;
  logic [6:0]       queue_addr;
  logic [63:0]      queue_wr_data;
  logic [2:0][63:0] queue_rd_data;
  logic             target_wr_en;
  logic             target_rd_en;
  logic [5:0]       target_addr;
  logic [63:0]      target_wr_data;
  logic [63:0]      target_rd_data;
  logic             bias_en;
  logic             bias_we;
  logic [7:0]       bias_addr;
  logic [63:0]      bias_wr_data;
  logic [63:0]      bias_rd_data;

  aou_slice_bist u_slice_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(slice_start),
    .busy(slice_busy),
    .done(slice_done),
    .fail(slice_fail),
    .queue_wr_en(queue_wr_en),
    .queue_rd_en(queue_rd_en),
    .queue_addr(queue_addr),
    .queue_wr_data(queue_wr_data),
    .queue_rd_data(queue_rd_data),
    .target_wr_en(target_wr_en),
    .target_rd_en(target_rd_en),
    .target_addr(target_addr),
    .target_wr_data(target_wr_data),
    .target_rd_data(target_rd_data),
    .bias_en(bias_en),
    .bias_we(bias_we),
    .bias_addr(bias_addr),
    .bias_wr_data(bias_wr_data),
    .bias_rd_data(bias_rd_data)
  );

  for (genvar queue = 0; queue < 3; queue++) begin : g_queue
    aou_sram_2p_128x64 u_ram (
      .clk(clk),
      .bist_mode(1'b1),
      .wr_en(1'b0),
      .wr_addr(7'd0),
      .wr_data(64'd0),
      .rd_en(1'b0),
      .rd_addr(7'd0),
      .rd_data(queue_rd_data[queue]),
      .bist_wr_en(queue_wr_en[queue]),
      .bist_wr_addr(queue_addr),
      .bist_wr_data(queue_wr_data),
      .bist_rd_en(queue_rd_en[queue]),
      .bist_rd_addr(queue_addr)
    );
  end

  aou_sram_2p_64x64 u_target_ram (
    .clk(clk),
    .bist_mode(1'b1),
    .wr_en(1'b0),
    .wr_addr(6'd0),
    .wr_data(64'd0),
    .rd_en(1'b0),
    .rd_addr(6'd0),
    .rd_data(target_rd_data),
    .bist_wr_en(target_wr_en),
    .bist_wr_addr(target_addr),
    .bist_wr_data(target_wr_data),
    .bist_rd_en(target_rd_en),
    .bist_rd_addr(target_addr)
  );

  aou_sram_1p_256x64 u_bias_ram (
    .clk(clk),
    .bist_mode(1'b1),
    .en(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wr_data(64'd0),
    .rd_data(bias_rd_data),
    .bist_en(bias_en),
    .bist_we(bias_we),
    .bist_addr(bias_addr),
    .bist_wr_data(bias_wr_data)
  );

  // top engine and the three host-forward macros
  logic [2:0]       forward_wr_en;
  logic [2:0]       forward_rd_en;
  logic [5:0]       forward_addr;
  logic [63:0]      forward_wr_data;
  logic [2:0][63:0] forward_rd_data;

  aou_top_bist u_top_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(top_start),
    .busy(top_busy),
    .done(top_done),
    .fail(top_fail),
    .forward_wr_en(forward_wr_en),
    .forward_rd_en(forward_rd_en),
    .forward_addr(forward_addr),
    .forward_wr_data(forward_wr_data),
    .forward_rd_data(forward_rd_data)
  );

  for (genvar macro = 0; macro < 3; macro++) begin : g_forward
    aou_sram_2p_64x64 u_ram (
      .clk(clk),
      .bist_mode(1'b1),
      .wr_en(1'b0),
      .wr_addr(6'd0),
      .wr_data(64'd0),
      .rd_en(1'b0),
      .rd_addr(6'd0),
      .rd_data(forward_rd_data[macro]),
      .bist_wr_en(forward_wr_en[macro]),
      .bist_wr_addr(forward_addr),
      .bist_wr_data(forward_wr_data),
      .bist_rd_en(forward_rd_en[macro]),
      .bist_rd_addr(forward_addr)
    );
  end

  // at most one engine operation per cycle on each macro
  always @(posedge clk) begin
    if (rst_n && ((queue_wr_en & queue_rd_en) != 0 || (target_wr_en && target_rd_en))) begin
      $error("read and write in one cycle");
      errors++;
    end
  end

  string slice_macros[5];
  string top_macros[3];

  task automatic place_faults(input logic [4:0] slice_mask, input logic [2:0] top_mask, input int bit_index);
    aou_tb_faults::stuck_instances.delete();
    for (int macro = 0; macro < 5; macro++) begin
      if (slice_mask[macro]) aou_tb_faults::stuck_instances.push_back(slice_macros[macro]);
    end
    for (int macro = 0; macro < 3; macro++) begin
      if (top_mask[macro]) aou_tb_faults::stuck_instances.push_back(top_macros[macro]);
    end
    aou_tb_faults::stuck_bit = bit_index;
    aou_tb_faults::generation++;
    @(posedge clk);
  endtask

  task automatic run(input string name, input logic [4:0] slice_expected, input logic [2:0] top_expected);
    int cycles;
    int top_cycles;
    @(posedge clk);
    #0.1;
    slice_start = 1'b1;
    top_start = 1'b1;
    @(posedge clk);
    #0.1;
    slice_start = 1'b0;
    top_start = 1'b0;
    cycles = 1;
    top_cycles = 0;
    while (!slice_done || !top_done) begin
      if (slice_done && !top_done) begin
        $error("%s: slice finished before the top", name);
        errors++;
      end
      if (top_done && top_cycles == 0) top_cycles = cycles;
      if (slice_done && (slice_busy || slice_fail !== 5'b0 && slice_fail !== slice_expected)) begin
        $error("%s: slice status inconsistent", name);
        errors++;
      end
      @(posedge clk);
      #0.1;
      cycles++;
      if (cycles > 20000) begin
        $error("%s: no done after 20000 cycles", name);
        errors++;
        break;
      end
    end
    if (slice_fail !== slice_expected || top_fail !== top_expected) begin
      $error("%s: fail slice %b top %b, expected %b %b", name, slice_fail, top_fail, slice_expected, top_expected);
      errors++;
    end
    if (slice_busy || top_busy) begin
      $error("%s: busy after done", name);
      errors++;
    end
    $display("%s: slice %0d cycles, top %0d cycles, fail %b %b", name, cycles, top_cycles, slice_fail, top_fail);
  endtask

  initial begin
    slice_macros[0] = $sformatf("%m.g_queue[0].u_ram.u_macro");
    slice_macros[1] = $sformatf("%m.g_queue[1].u_ram.u_macro");
    slice_macros[2] = $sformatf("%m.g_queue[2].u_ram.u_macro");
    slice_macros[3] = $sformatf("%m.u_target_ram.u_macro");
    slice_macros[4] = $sformatf("%m.u_bias_ram.u_macro");
    top_macros[0] = $sformatf("%m.g_forward[0].u_ram.u_macro");
    top_macros[1] = $sformatf("%m.g_forward[1].u_ram.u_macro");
    top_macros[2] = $sformatf("%m.g_forward[2].u_ram.u_macro");

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    if (slice_busy || slice_done || slice_fail !== 0 || top_busy || top_done || top_fail !== 0) begin
      $error("status not clear after reset");
      errors++;
    end

    run("clean", 5'b00000, 3'b000);
    for (int macro = 0; macro < 5; macro++) begin
      place_faults(5'(1 << macro), 3'(1 << (macro % 3)), 7 + 11 * macro);
      run($sformatf("fault in slice macro %0d and top macro %0d", macro, macro % 3), 5'(1 << macro), 3'(1 << (macro % 3)));
    end
    place_faults(5'b10101, 3'b101, 63);
    run("faults in several macros", 5'b10101, 3'b101);
    place_faults(5'b00000, 3'b000, 0);
    run("clean again", 5'b00000, 3'b000);

    // one wrong read in the middle of the target store test
    fork
      begin
        repeat (100) @(posedge clk iff target_rd_en);
        @(posedge clk);
        #0.2;
        force target_rd_data = 64'h0000_0100_0000_0000 ^ u_target_ram.rd_data;
        @(posedge clk);
        #0.2;
        release target_rd_data;
      end
    join_none
    run("one bad read", 5'b01000, 3'b000);

    if (errors == 0) begin
      $display("UNIT PASS bist_tb");
    end else begin
      $display("UNIT FAIL bist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
