module aou_bias_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        init_start,
  output logic        init_done,
  input  logic        lookup_valid,
  input  logic [13:0] lookup_page,
  output logic        lookup_bias,
  input  logic        update_valid,
  input  logic [13:0] update_page,
  input  logic        update_value,
  output logic        update_done,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data,
  output logic [63:0] bist_rd_data
);

  logic        clearing;
  logic [7:0]  clear_row;
  logic [5:0]  lookup_bit_read;
  logic [5:0]  lookup_bit_data;
  logic        update_reading;
  logic        update_writing;
  logic        update_started;
  logic [13:0] update_page_read;
  logic [13:0] update_page_data;
  logic        update_value_read;
  logic        update_value_data;
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wr_data;
  logic [63:0] ram_rd_data;
  logic [63:0] updated_row;

  // clear to host bias after reset and on request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (init_start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != 8'hff;
      clear_row <= clear_row + 1'b1;
    end
  end

  assign init_done = ~clearing;

  // update: read the row, then write it back two cycles later with one bit changed
  assign update_started = update_valid & ~update_reading & ~update_writing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_reading <= 1'b0;
      update_writing <= 1'b0;
      update_done <= 1'b0;
    end else begin
      update_reading <= update_started;
      update_writing <= update_reading;
      update_done <= update_writing;
    end
  end

  always_ff @(posedge clk) begin
    update_page_read <= update_page;
    update_value_read <= update_value;
    update_page_data <= update_page_read;
    update_value_data <= update_value_read;
  end

  always_comb begin
    updated_row = ram_rd_data;
    updated_row[update_page_data[5:0]] = update_value_data;
  end

  // one port: clear, then update write, then update read, then lookup
  always_comb begin
    ram_en = 1'b1;
    ram_we = 1'b0;
    ram_addr = lookup_page[13:6];
    ram_wr_data = updated_row;
    if (clearing) begin
      ram_we = 1'b1;
      ram_addr = clear_row;
      ram_wr_data = '0;
    end else if (update_writing) begin
      ram_we = 1'b1;
      ram_addr = update_page_data[13:6];
    end else if (update_started) begin
      ram_addr = update_page[13:6];
    end else begin
      ram_en = lookup_valid;
    end
  end

  aou_sram_1p_256x64 u_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .en(ram_en),
    .we(ram_we),
    .addr(ram_addr),
    .wr_data(ram_wr_data),
    .rd_data(ram_rd_data),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wr_data(bist_wr_data)
  );

  // lookup result follows the read data register
  always_ff @(posedge clk) begin
    lookup_bit_read <= lookup_page[5:0];
    lookup_bit_data <= lookup_bit_read;
  end

  assign lookup_bias = ram_rd_data[lookup_bit_data];
  assign bist_rd_data = ram_rd_data;

endmodule
