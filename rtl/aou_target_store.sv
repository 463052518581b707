module aou_target_store
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_mode,

  input  logic                  read_valid,
  input  logic [ROW_W-1:0]      read_row,
  output logic [63:0]           read_value,

  input  logic                  fill_valid,
  input  logic [ROW_W-1:0]      fill_row,
  input  logic [63:0]           fill_data,

  input  logic                  push_valid,
  input  logic [ROW_W-1:0]      push_row,
  input  logic [63:0]           push_data,

  input  logic                  alloc_valid,
  input  logic [ROW_W-1:0]      alloc_row,

  output logic [$clog2(WB_DEPTH+1)-1:0] buffer_used,
  output logic                  empty,

  input  logic                  bist_wr_en,
  input  logic                  bist_rd_en,
  input  logic [5:0]            bist_addr,
  input  logic [63:0]           bist_wr_data,
  output logic [63:0]           bist_rd_data
);

  logic [WB_DEPTH-1:0] buffer_valid;
  logic [ROW_W-1:0] buffer_row [WB_DEPTH];
  logic [63:0] buffer_data [WB_DEPTH];

  // write buffer search
  logic [WB_DEPTH-1:0] buffer_killed;
  logic [WB_DEPTH-1:0] push_hit;
  logic [WB_DEPTH-1:0] push_slot;
  logic [WB_DEPTH-1:0] drain_slot;

  always_comb begin
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      buffer_killed[slot] = buffer_valid[slot] && alloc_valid && buffer_row[slot] == alloc_row;
      push_hit[slot] = buffer_valid[slot] && !buffer_killed[slot] && push_valid && buffer_row[slot] == push_row;
    end
  end

  // a push joins the slot of its row, else takes the first empty slot
  always_comb begin
    push_slot = '0;
    if (push_valid && !(alloc_valid && alloc_row == push_row)) begin
      if (push_hit != '0) begin
        push_slot = push_hit;
      end else begin
        for (int slot = WB_DEPTH - 1; slot >= 0; slot--) begin
          if (!buffer_valid[slot]) begin
            push_slot = WB_DEPTH'(1) << slot;
          end
        end
      end
    end
  end

  // fills take the write port first. Every fill is written, because its waiting head reads the store
  // two cycles after the fill and may still block then.
  always_comb begin
    drain_slot = '0;
    if (!fill_valid) begin
      for (int slot = WB_DEPTH - 1; slot >= 0; slot--) begin
        if (buffer_valid[slot] && !buffer_killed[slot]) begin
          drain_slot = WB_DEPTH'(1) << slot;
        end
      end
    end
  end

  logic write_enable;
  logic [ROW_W-1:0] write_row;
  logic [63:0] write_data;

  always_comb begin
    write_enable = fill_valid;
    write_row = fill_row;
    write_data = fill_data;
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      if (drain_slot[slot]) begin
        write_enable = 1'b1;
        write_row = buffer_row[slot];
        write_data = buffer_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~buffer_killed & ~(drain_slot & ~push_hit)) | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      if (push_slot[slot]) begin
        buffer_row[slot] <= push_row;
        buffer_data[slot] <= push_data;
      end
    end
  end

  always_comb begin
    buffer_used = '0;
    for (int slot = 0; slot < WB_DEPTH; slot++) begin
      buffer_used = buffer_used + buffer_valid[slot];
    end
  end

  assign empty = buffer_valid == '0;

  // the macro read misses the writes of its own edge and the next one
  logic history_valid;
  logic [ROW_W-1:0] history_row;
  logic [63:0] history_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    history_row <= write_row;
    history_data <= write_data;
  end

  logic lookup_valid;
  logic [ROW_W-1:0] lookup_row;
  logic bypass_valid;
  logic [63:0] bypass_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_row <= read_row;
  end

  // newest value first: push, buffer, this write, last write
  always_ff @(posedge clk) begin
    bypass_valid <= 1'b0;
    if (lookup_valid) begin
      if (history_valid && history_row == lookup_row) begin
        bypass_valid <= 1'b1;
        bypass_data <= history_data;
      end
      if (write_enable && write_row == lookup_row) begin
        bypass_valid <= 1'b1;
        bypass_data <= write_data;
      end
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        if (buffer_valid[slot] && !buffer_killed[slot] && buffer_row[slot] == lookup_row) begin
          bypass_valid <= 1'b1;
          bypass_data <= buffer_data[slot];
        end
      end
      if (push_valid && push_row == lookup_row) begin
        bypass_valid <= 1'b1;
        bypass_data <= push_data;
      end
    end
  end

  logic [63:0] macro_data;

  assign read_value = bypass_valid ? bypass_data : macro_data;
  assign bist_rd_data = macro_data;

  aou_sram_2p_64x64 u_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(write_enable),
    .wr_addr(write_row),
    .wr_data(write_data),
    .rd_en(read_valid),
    .rd_addr(read_row),
    .rd_data(macro_data),
    .bist_wr_en(bist_wr_en),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en),
    .bist_rd_addr(bist_addr)
  );

endmodule
