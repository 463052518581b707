module aou_slice_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [4:0]       fail,
  output logic [2:0]       queue_wr_en,
  output logic [2:0]       queue_rd_en,
  output logic [6:0]       queue_addr,
  output logic [63:0]      queue_wr_data,
  input  logic [2:0][63:0] queue_rd_data,
  output logic             target_wr_en,
  output logic             target_rd_en,
  output logic [5:0]       target_addr,
  output logic [63:0]      target_wr_data,
  input  logic [63:0]      target_rd_data,
  output logic             bias_en,
  output logic             bias_we,
  output logic [7:0]       bias_addr,
  output logic [63:0]      bias_wr_data,
  input  logic [63:0]      bias_rd_data
);

  // macros are tested one after another: header, operand, compare, target store, bias table
  localparam logic [2:0] STEP_TARGET = 3'd3;
  localparam logic [2:0] STEP_BIAS = 3'd4;

  logic [2:0]  step;
  logic        launch;
  logic        queue_busy;
  logic        queue_fail;
  logic        queue_wr;
  logic        queue_rd;
  logic [63:0] queue_selected_data;
  logic        target_busy;
  logic        target_fail;
  logic        bias_busy;
  logic        bias_fail;
  logic        bias_wr;
  logic        bias_rd;
  logic        step_busy;
  logic        step_fail;

  // engines
  aou_march_engine #(.ADDR_W(7)) u_queue_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch & (step < STEP_TARGET)),
    .busy(queue_busy),
    .done(),
    .fail(queue_fail),
    .mem_wr_en(queue_wr),
    .mem_rd_en(queue_rd),
    .mem_addr(queue_addr),
    .mem_wr_data(queue_wr_data),
    .mem_rd_data(queue_selected_data)
  );

  aou_march_engine #(.ADDR_W(6)) u_target_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch & (step == STEP_TARGET)),
    .busy(target_busy),
    .done(),
    .fail(target_fail),
    .mem_wr_en(target_wr_en),
    .mem_rd_en(target_rd_en),
    .mem_addr(target_addr),
    .mem_wr_data(target_wr_data),
    .mem_rd_data(target_rd_data)
  );

  aou_march_engine #(.ADDR_W(8)) u_bias_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch & (step == STEP_BIAS)),
    .busy(bias_busy),
    .done(),
    .fail(bias_fail),
    .mem_wr_en(bias_wr),
    .mem_rd_en(bias_rd),
    .mem_addr(bias_addr),
    .mem_wr_data(bias_wr_data),
    .mem_rd_data(bias_rd_data)
  );

  // queue steering
  always_comb begin
    queue_wr_en = '0;
    queue_rd_en = '0;
    queue_selected_data = queue_rd_data[0];
    for (int queue = 0; queue < 3; queue++) begin
      if (step == 3'(queue)) begin
        queue_wr_en[queue] = queue_wr;
        queue_rd_en[queue] = queue_rd;
        queue_selected_data = queue_rd_data[queue];
      end
    end
  end

  assign bias_en = bias_wr | bias_rd;
  assign bias_we = bias_wr;

  // step sequencing
  always_comb begin
    step_busy = queue_busy;
    step_fail = queue_fail;
    if (step == STEP_TARGET) begin
      step_busy = target_busy;
      step_fail = target_fail;
    end else if (step == STEP_BIAS) begin
      step_busy = bias_busy;
      step_fail = bias_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      launch <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start && !busy) begin
      step <= '0;
      launch <= 1'b1;
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else if (busy && !launch && !step_busy) begin
      fail[step] <= step_fail;
      if (step == STEP_BIAS) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        step <= step + 1'b1;
        launch <= 1'b1;
      end
    end else begin
      launch <= 1'b0;
    end
  end

endmodule
