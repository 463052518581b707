module aou_stream_queues
  import aou_pkg::*;
  import aou_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,

  input  logic                   accept_valid,
  input  logic [STREAM_W-1:0]    accept_stream,
  output logic [STREAMS-1:0]     queue_full,

  input  logic                   write_valid,
  input  logic [STREAM_W-1:0]    write_stream,
  input  logic [63:0]            write_header,
  input  logic [63:0]            write_operand,
  input  logic [63:0]            write_compare,
  input  logic [ROW_W-1:0]       write_row,

  output logic [STREAMS-1:0]     unread,
  input  logic                   read_valid,
  input  logic [STREAMS-1:0]     read_stream,
  output logic [ROW_W-1:0]       read_row,
  output logic [63:0]            read_header,
  output logic [63:0]            read_operand,
  output logic [63:0]            read_compare,

  input  logic                   commit_valid,
  input  logic [STREAMS-1:0]     commit_stream,
  input  logic                   squash_valid,
  input  logic [STREAMS-1:0]     squash_stream,

  output logic                   empty,

  input  logic [2:0]             bist_wr_en,
  input  logic [2:0]             bist_rd_en,
  input  logic [6:0]             bist_addr,
  input  logic [63:0]            bist_wr_data
);

  localparam int ADDR_W = STREAM_W + SLOT_W;

  logic [SLOT_W:0] write_pointer [STREAMS];
  logic [SLOT_W:0] head_pointer [STREAMS];
  logic [SLOT_W:0] read_pointer [STREAMS];
  logic [SLOT_W:0] used [STREAMS];
  logic [ROW_W-1:0] slot_row [STREAMS][STREAM_DEPTH];

  // pointers and occupancy per stream
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic accepted;
    logic written;
    logic committed;
    logic squashed;
    logic read;
    logic [SLOT_W:0] used_next;
    logic [SLOT_W:0] write_pointer_next;
    logic [SLOT_W:0] read_pointer_next;
    logic gated_clk;

    assign accepted = accept_valid && accept_stream == STREAM_W'(stream);
    assign written = write_valid && write_stream == STREAM_W'(stream);
    assign committed = commit_valid && commit_stream[stream];
    assign squashed = squash_valid && squash_stream[stream];
    assign read = read_valid && read_stream[stream];
    assign used_next = used[stream] + (SLOT_W+1)'(accepted) - (SLOT_W+1)'(committed);
    assign write_pointer_next = write_pointer[stream] + (SLOT_W+1)'(written);

    always_comb begin
      read_pointer_next = read_pointer[stream];
      if (squashed) begin
        read_pointer_next = head_pointer[stream];
      end else if (read) begin
        read_pointer_next = read_pointer[stream] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[stream] <= '0;
        head_pointer[stream] <= '0;
        read_pointer[stream] <= '0;
        used[stream] <= '0;
        queue_full[stream] <= 1'b0;
        unread[stream] <= 1'b0;
      end else begin
        write_pointer[stream] <= write_pointer_next;
        if (committed) begin
          head_pointer[stream] <= head_pointer[stream] + 1'b1;
        end
        read_pointer[stream] <= read_pointer_next;
        used[stream] <= used_next;
        queue_full[stream] <= used_next == (SLOT_W+1)'(STREAM_DEPTH);
        unread[stream] <= read_pointer_next != write_pointer_next;
      end
    end

    // target store row of every queued atomic
    aou_clock_gate u_row_gate (
      .clk(clk),
      .enable(written),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [ROW_W-1:0] row [STREAM_DEPTH];

    always_ff @(posedge gated_clk) begin
      row[write_pointer[stream][SLOT_W-1:0]] <= write_row;
    end

    assign slot_row[stream] = row;
  end

  // read address of the picked stream
  logic [ADDR_W-1:0] read_address;
  logic [ADDR_W-1:0] write_address;

  always_comb begin
    read_address = '0;
    read_row = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (read_stream[stream]) begin
        read_address = read_address | {STREAM_W'(stream), read_pointer[stream][SLOT_W-1:0]};
        read_row = read_row | slot_row[stream][read_pointer[stream][SLOT_W-1:0]];
      end
    end
  end

  assign write_address = {write_stream, write_pointer[write_stream][SLOT_W-1:0]};

  always_comb begin
    empty = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (used[stream] != '0) begin
        empty = 1'b0;
      end
    end
  end

  // queue macros
  aou_sram_2p_128x64 u_header_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(write_valid),
    .wr_addr(write_address),
    .wr_data(write_header),
    .rd_en(read_valid),
    .rd_addr(read_address),
    .rd_data(read_header),
    .bist_wr_en(bist_wr_en[0]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[0]),
    .bist_rd_addr(bist_addr)
  );

  aou_sram_2p_128x64 u_operand_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(write_valid),
    .wr_addr(write_address),
    .wr_data(write_operand),
    .rd_en(read_valid),
    .rd_addr(read_address),
    .rd_data(read_operand),
    .bist_wr_en(bist_wr_en[1]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[1]),
    .bist_rd_addr(bist_addr)
  );

  aou_sram_2p_128x64 u_compare_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(write_valid),
    .wr_addr(write_address),
    .wr_data(write_compare),
    .rd_en(read_valid),
    .rd_addr(read_address),
    .rd_data(read_compare),
    .bist_wr_en(bist_wr_en[2]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[2]),
    .bist_rd_addr(bist_addr)
  );

endmodule
