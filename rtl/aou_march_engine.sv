module aou_march_engine #(
  parameter int ADDR_W = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic              mem_wr_en,
  output logic              mem_rd_en,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [63:0]       mem_wr_data,
  input  logic [63:0]       mem_rd_data
);

  // march c- elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  localparam int ELEMENTS = 6;

  logic [2:0]        element;
  logic              second_operation;
  logic              running;
  logic              element_has_read;
  logic              element_has_write;
  logic              element_down;
  logic [3:0]        current_code;
  logic [3:0]        following_code;
  logic [3:0]        upcoming_code;
  logic              last_address;
  logic [2:0]        next_element;
  logic [ADDR_W-1:0] next_address;
  logic              next_second_operation;
  logic              next_is_read;
  logic              next_value;
  logic              next_running;
  logic              check_stage1;
  logic              check_stage2;
  logic              expect_stage1;
  logic              expect_stage2;
  logic              mismatch;
  logic              error_seen;
  logic              data_bit;

  function automatic logic [3:0] element_code(input logic [2:0] index);
    // {has read, read value, has write, down}, and a write stores the inverse of the read value
    case (index)
      3'd0: element_code = 4'b0110;
      3'd1: element_code = 4'b1010;
      3'd2: element_code = 4'b1110;
      3'd3: element_code = 4'b1011;
      3'd4: element_code = 4'b1111;
      default: element_code = 4'b1001;
    endcase
  endfunction

  // current element
  assign current_code = element_code(element);
  assign element_has_read = current_code[3];
  assign element_has_write = current_code[1];
  assign element_down = current_code[0];
  assign last_address = element_down ? (mem_addr == '0) : (mem_addr == '1);

  // next operation
  assign upcoming_code = element_code(element + 1'b1);

  always_comb begin
    next_element = element;
    next_address = mem_addr;
    next_second_operation = 1'b0;
    next_running = running;
    if (element_has_read & element_has_write & ~second_operation) begin
      next_second_operation = 1'b1;
    end else if (!last_address) begin
      next_address = element_down ? mem_addr - 1'b1 : mem_addr + 1'b1;
    end else if (element == 3'(ELEMENTS - 1)) begin
      next_running = 1'b0;
    end else begin
      next_element = element + 1'b1;
      next_address = upcoming_code[0] ? '1 : '0;
    end
  end

  // a read carries its expected value, a write its data
  assign following_code = element_code(next_element);
  assign next_is_read = following_code[3] & ~next_second_operation;
  assign next_value = following_code[2] ^ ~next_is_read;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      second_operation <= 1'b0;
      mem_addr <= '0;
      mem_wr_en <= 1'b0;
      mem_rd_en <= 1'b0;
      data_bit <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      second_operation <= 1'b0;
      mem_addr <= '0;
      mem_wr_en <= 1'b1;
      mem_rd_en <= 1'b0;
      data_bit <= 1'b0;
    end else if (running) begin
      running <= next_running;
      element <= next_element;
      second_operation <= next_second_operation;
      mem_addr <= next_address;
      mem_wr_en <= next_running & ~next_is_read;
      mem_rd_en <= next_running & next_is_read;
      data_bit <= next_value;
    end
  end

  assign mem_wr_data = {64{data_bit}};

  // read check, aligned to the wrapper's two-cycle read latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
    end else begin
      check_stage1 <= mem_rd_en;
      check_stage2 <= check_stage1;
    end
  end

  always_ff @(posedge clk) begin
    expect_stage1 <= data_bit;
    expect_stage2 <= expect_stage1;
  end

  assign mismatch = check_stage2 & (mem_rd_data != {64{expect_stage2}});

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      error_seen <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      error_seen <= 1'b0;
    end else if (busy && !running && !check_stage1 && check_stage2) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= error_seen | mismatch;
    end else if (mismatch) begin
      error_seen <= 1'b1;
    end
  end

endmodule
