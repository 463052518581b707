module aou_sram_2p_128x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;
  logic [63:0] macro_rd_data;

  // bist multiplexers
  assign macro_wr_en = bist_mode ? bist_wr_en : wr_en;
  assign macro_wr_addr = bist_mode ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_mode ? bist_wr_data : wr_data;
  assign macro_rd_en = bist_mode ? bist_rd_en : rd_en;
  assign macro_rd_addr = bist_mode ? bist_rd_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_rd_en),
    .raddr_in(macro_rd_addr),
    .rdata_out(macro_rd_data),
    .wen_in(macro_wr_en),
    .waddr_in(macro_wr_addr),
    .wdata_in(macro_wr_data),
    .wmask_in({64{1'b1}})
  );

  // the macro holds its output between reads, so the register reloads every cycle
  always_ff @(posedge clk) begin
    rd_data <= macro_rd_data;
  end

endmodule
