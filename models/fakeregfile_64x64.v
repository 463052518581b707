module fakeregfile_64x64 (
  input         rclk,
  input         wclk,
  input         ren_in,
  input  [5:0]  raddr_in,
  output [63:0] rdata_out,
  input         wen_in,
  input  [5:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_data <= memory[raddr_in];
    end
  end

`ifdef SYNTHESIS
  assign rdata_out = read_data;
`else
  // stuck-at faults that the testbench places by instance name
  reg [63:0] stuck_mask = 64'd0;
  int unsigned fault_generation = 0;
  string instance_name;

  always @(posedge rclk) begin
    if (aou_tb_faults::generation != fault_generation) begin
      fault_generation = aou_tb_faults::generation;
      instance_name = $sformatf("%m");
      stuck_mask = 64'd0;
      if (aou_tb_faults::is_stuck(instance_name)) begin
        stuck_mask[aou_tb_faults::stuck_bit] = 1'b1;
      end
    end
  end

  assign rdata_out = read_data | stuck_mask;
`endif

endmodule
