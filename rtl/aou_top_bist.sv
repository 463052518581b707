module aou_top_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [2:0]       fail,
  output logic [2:0]       forward_wr_en,
  output logic [2:0]       forward_rd_en,
  output logic [5:0]       forward_addr,
  output logic [63:0]      forward_wr_data,
  input  logic [2:0][63:0] forward_rd_data
);

  // host-forward macros are tested one after another: header, operand, compare
  localparam logic [1:0] STEP_LAST = 2'd2;

  logic [1:0]  step;
  logic        launch;
  logic        engine_busy;
  logic        engine_fail;
  logic        engine_wr;
  logic        engine_rd;
  logic [63:0] selected_data;

  aou_march_engine #(.ADDR_W(6)) u_forward_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(launch),
    .busy(engine_busy),
    .done(),
    .fail(engine_fail),
    .mem_wr_en(engine_wr),
    .mem_rd_en(engine_rd),
    .mem_addr(forward_addr),
    .mem_wr_data(forward_wr_data),
    .mem_rd_data(selected_data)
  );

  // macro steering
  always_comb begin
    forward_wr_en = '0;
    forward_rd_en = '0;
    selected_data = forward_rd_data[0];
    for (int macro = 0; macro < 3; macro++) begin
      if (step == 2'(macro)) begin
        forward_wr_en[macro] = engine_wr;
        forward_rd_en[macro] = engine_rd;
        selected_data = forward_rd_data[macro];
      end
    end
  end

  // step sequencing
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
    end else if (busy && !launch && !engine_busy) begin
      fail[step] <= engine_fail;
      if (step == STEP_LAST) begin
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
