module aou_llc_port
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic slice_llc_valid,
  input  logic [LLC_REQ_W-1:0] slice_llc_data,
  output logic slice_llc_credit,

  output logic llc_req_valid,
  input  logic llc_req_ready,
  output logic [LLC_REQ_W-1:0] llc_req_data,

  input  logic llc_ret_valid,
  input  logic [LLC_RET_W-1:0] llc_ret_data,
  output logic slice_ret_valid,
  output logic [LLC_RET_W-1:0] slice_ret_data,

  output logic empty
);

  // the port register holds one of the slice's credits
  localparam int DEPTH = SLICE_LLC_CREDITS - 1;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int STORED_W = LRQ_WR_DATA + 64;

  logic [DEPTH-1:0][STORED_W-1:0] entries;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [STORED_W-1:0] head;

  logic pop;
  logic take;
  logic out_valid;
  logic out_load;
  logic [STORED_W-1:0] out_data;

  // buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [STORED_W-1:0] entry_data;

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(slice_llc_valid && write_pointer == entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= slice_llc_data[STORED_W-1:0];
    end

    assign entries[entry] = entry_data;
  end

  // the pointer wraps at the last entry, and codes past it select nothing
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | ({STORED_W{read_pointer == POINTER_W'(entry)}} & entries[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (slice_llc_valid) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(slice_llc_valid) - COUNT_W'(pop);
    end
  end

  // port register next to the pins, with ready only enabling it and the buffer's read side
  assign take = out_valid && llc_req_ready && port_open;
  assign out_load = !out_valid || take;
  assign pop = out_load && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      slice_llc_credit <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= count != '0;
      end
      slice_llc_credit <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head;
    end
  end

  assign llc_req_valid = out_valid & port_open;
  assign llc_req_data = {{(LLC_REQ_W - STORED_W){1'b0}}, out_data};
  assign empty = count == '0 && !out_valid;

  // cache return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ret_valid <= 1'b0;
    end else begin
      slice_ret_valid <= llc_ret_valid;
    end
    slice_ret_data <= llc_ret_data;
  end

endmodule
