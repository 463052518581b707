module aou_sram_1p_256x64 (
  input  logic        clk,
  input  logic        bist_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data
);

  logic        macro_en;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_rd_data;

  // bist multiplexers
  assign macro_en = bist_mode ? bist_en : en;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wr_data = bist_mode ? bist_wr_data : wr_data;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_en),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wr_data),
    .rd_out(macro_rd_data)
  );

  // the macro holds its output between reads, so the register reloads every cycle
  always_ff @(posedge clk) begin
    rd_data <= macro_rd_data;
  end

endmodule
