module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_data <= memory[addr_in];
    end
  end

`ifdef SYNTHESIS
  assign rd_out = read_data;
`else
  // stuck-at faults that the testbench places by instance name
  reg [63:0] stuck_mask = 64'd0;
  int unsigned fault_generation = 0;
  string instance_name;

  always @(posedge clk) begin
    if (aou_tb_faults::generation != fault_generation) begin
      fault_generation = aou_tb_faults::generation;
      instance_name = $sformatf("%m");
      stuck_mask = 64'd0;
      if (aou_tb_faults::is_stuck(instance_name)) begin
        stuck_mask[aou_tb_faults::stuck_bit] = 1'b1;
      end
    end
  end

  assign rd_out = read_data | stuck_mask;
`endif

endmodule
