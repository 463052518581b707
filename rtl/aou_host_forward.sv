module aou_host_forward
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  input  logic [SLICES-1:0] slice_host_valid,
  input  logic [SLICES-1:0][SLICE_HOST_W-1:0] slice_host_data,
  output logic [SLICES-1:0] slice_host_stage_credit,
  output logic [SLICES-1:0] slice_host_credit,

  output logic d2h_req_valid,
  output logic [D2H_W-1:0] d2h_req_data,
  input  logic d2h_req_credit,
  input  logic h2d_rsp_valid,
  input  logic [H2D_W-1:0] h2d_rsp_data,

  output logic [PORTS-1:0] host_rsp_valid,
  output logic [PORTS-1:0][83:0] host_rsp_data,
  input  logic [PORTS-1:0] host_rsp_grant,

  output logic [7:0] d2h_credits,

  input  logic bist_mode,
  input  logic [2:0] bist_wr_en,
  input  logic [2:0] bist_rd_en,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wr_data,
  output logic [2:0][63:0] ram_rd_data
);

  localparam int STAGE_DEPTH = SLICE_HOST_STAGE_CREDITS;
  localparam int STAGE_POINTER_W = $clog2(STAGE_DEPTH);
  localparam int STAGE_COUNT_W = $clog2(STAGE_DEPTH + 1);

  logic [SLICES-1:0][STAGE_DEPTH-1:0][SLICE_HOST_W-1:0] stage_entries;
  logic [SLICES-1:0][STAGE_POINTER_W-1:0] stage_write_pointer;
  logic [SLICES-1:0][STAGE_POINTER_W-1:0] stage_read_pointer;
  logic [SLICES-1:0][STAGE_COUNT_W-1:0] stage_count;
  logic [SLICES-1:0] write_request;
  logic [SLICES-1:0] write_grant;
  logic [5:0] grant_index;
  logic [SLICES-1:0][STAGE_DEPTH-1:0] grant_entry;
  logic stage_write;
  logic [5:0] stage_index;
  logic [SLICES-1:0][STAGE_DEPTH-1:0] stage_entry;
  logic [SLICE_HOST_W-1:0] stage_selected;

  logic h2d_pending;
  logic h2d_write_valid;
  logic [5:0] h2d_write_tag;
  logic [63:0] h2d_write_data;
  logic [SLICES-1:0][3:0] free_slot;

  logic [SLICES-1:0][HOST_ENTRIES_PER_SLICE-1:0][3:0] send_slots;
  logic [SLICES-1:0][3:0] send_write_pointer;
  logic [SLICES-1:0][3:0] send_read_pointer;
  logic [SLICES-1:0][4:0] send_count;
  logic [SLICES-1:0] send_request;
  logic [SLICES-1:0] send_grant;
  logic [5:0] send_index;

  logic credit_in;
  logic [7:0] credits;
  logic sender_want;
  logic sender_read;
  logic readout_read;
  logic send_stage1;
  logic send_stage2;
  logic send_stage3;
  logic [5:0] send_index1;
  logic [5:0] send_index2;
  logic d2h_valid_q;
  logic [D2H_W-1:0] d2h_data_q;
  logic beat_clk;
  logic [127:0] data_beat;

  logic pick_valid;
  logic [5:0] pick_index;
  logic [1:0] pick_port;
  logic pick_error;
  logic [PORTS-1:0] port_free;
  logic read_stage1;
  logic read_stage2;
  logic [5:0] read_index1;
  logic [5:0] read_index2;
  logic [1:0] read_port1;
  logic [1:0] read_port2;
  logic read_error1;
  logic read_error2;
  logic [PORTS-1:0] port_reserved;
  logic [PORTS-1:0][5:0] host_entry;
  logic [PORTS-1:0] release_valid;

  logic [63:0] header_row;
  logic [63:0] operand_row;
  logic [63:0] compare_row;
  logic [5:0] read_address;

  // staging buffers, one per slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_stage

    for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [SLICE_HOST_W-2:0] entry_data;

      aou_clock_gate u_gate (
        .clk(clk),
        .enable(slice_host_valid[slice] && stage_write_pointer[slice] == entry),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      // bit 18 of a host atomic is always zero and is not stored
      always_ff @(posedge entry_clk) begin
        entry_data <= {slice_host_data[slice][SLICE_HOST_W-1:SRQ_MISALIGNED + 1],
                       slice_host_data[slice][SRQ_MISALIGNED-1:0]};
      end

      assign stage_entries[slice][entry] = {entry_data[SLICE_HOST_W-2:SRQ_MISALIGNED], 1'b0,
                                            entry_data[SRQ_MISALIGNED-1:0]};
    end

    // a staged atomic always has a free entry, since the slice sent it on a host-forward credit
    assign write_request[slice] = stage_count[slice] != '0 && !h2d_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_write_pointer[slice] <= '0;
        stage_read_pointer[slice] <= '0;
        stage_count[slice] <= '0;
        slice_host_stage_credit[slice] <= 1'b0;
      end else begin
        if (slice_host_valid[slice]) begin
          stage_write_pointer[slice] <= stage_write_pointer[slice] == STAGE_POINTER_W'(STAGE_DEPTH - 1)
                                        ? '0 : stage_write_pointer[slice] + 1'b1;
        end
        if (write_grant[slice]) begin
          stage_read_pointer[slice] <= stage_read_pointer[slice] == STAGE_POINTER_W'(STAGE_DEPTH - 1)
                                       ? '0 : stage_read_pointer[slice] + 1'b1;
        end
        stage_count[slice] <= write_grant[slice]
                              ? stage_count[slice] + STAGE_COUNT_W'(slice_host_valid[slice]) - 1'b1
                              : stage_count[slice] + STAGE_COUNT_W'(slice_host_valid[slice]);
        slice_host_stage_credit[slice] <= write_grant[slice];
      end
    end

  end

  // one write port for the four staging buffers
  aou_top_arbiter #(
    .REQUESTERS(SLICES)
  ) u_write_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(write_request),
    .advance(1'b1),
    .grant(write_grant)
  );

  always_comb begin
    grant_index = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
        grant_entry[slice][entry] = write_grant[slice] && stage_read_pointer[slice] == STAGE_POINTER_W'(entry);
      end
      grant_index = grant_index | ({6{write_grant[slice]}} & {2'(slice), free_slot[slice]});
    end
  end

  // the macros are written a cycle after the grant, from the entry that the grant names. The entry
  // cannot be refilled before then, because its credit takes longer to reach the slice and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= |write_grant;
    end
    stage_index <= grant_index;
    stage_entry <= grant_entry;
  end

  always_comb begin
    stage_selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
        stage_selected = stage_selected | ({SLICE_HOST_W{stage_entry[slice][entry]}} & stage_entries[slice][entry]);
      end
    end
  end

  // queue macros; the link response data takes the operand row of its entry
  aou_sram_2p_64x64 u_header_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(stage_write),
    .wr_addr(stage_index),
    .wr_data(stage_selected[63:0]),
    .rd_en(sender_read || readout_read),
    .rd_addr(read_address),
    .rd_data(header_row),
    .bist_wr_en(bist_wr_en[0]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[0]),
    .bist_rd_addr(bist_addr)
  );

  aou_sram_2p_64x64 u_operand_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(stage_write || h2d_write_valid),
    .wr_addr(h2d_write_valid ? h2d_write_tag : stage_index),
    .wr_data(h2d_write_valid ? h2d_write_data : stage_selected[SRQ_OPERAND +: 64]),
    .rd_en(sender_read || readout_read),
    .rd_addr(read_address),
    .rd_data(operand_row),
    .bist_wr_en(bist_wr_en[1]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[1]),
    .bist_rd_addr(bist_addr)
  );

  aou_sram_2p_64x64 u_compare_ram (
    .clk(clk),
    .bist_mode(bist_mode),
    .wr_en(stage_write),
    .wr_addr(stage_index),
    .wr_data(stage_selected[SRQ_COMPARE +: 64]),
    .rd_en(sender_read),
    .rd_addr(read_address),
    .rd_data(compare_row),
    .bist_wr_en(bist_wr_en[2]),
    .bist_wr_addr(bist_addr),
    .bist_wr_data(bist_wr_data),
    .bist_rd_en(bist_rd_en[2]),
    .bist_rd_addr(bist_addr)
  );

  assign ram_rd_data = {compare_row, operand_row, header_row};

  aou_cxl_tracking u_tracking (
    .clk(clk),
    .rst_n(rst_n),
    .h2d_rsp_valid(h2d_rsp_valid),
    .h2d_rsp_data(h2d_rsp_data),
    .h2d_pending(h2d_pending),
    .h2d_write_valid(h2d_write_valid),
    .h2d_write_tag(h2d_write_tag),
    .h2d_write_data(h2d_write_data),
    .alloc_valid(stage_write),
    .alloc_index(stage_index),
    .alloc_port(stage_selected[SRQ_PORT +: 2]),
    .free_slot(free_slot),
    .port_free(port_free),
    .port_reserved(port_reserved),
    .pick_valid(pick_valid),
    .pick_index(pick_index),
    .pick_port(pick_port),
    .pick_error(pick_error),
    .readout_issue(readout_read),
    .release_valid(release_valid),
    .release_index(host_entry),
    .slice_host_credit(slice_host_credit)
  );

  // send order is arrival order within each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_send

    logic pushed;

    assign pushed = stage_write && stage_index[5:4] == 2'(slice);

    always_ff @(posedge clk) begin
      if (pushed) begin
        send_slots[slice][send_write_pointer[slice]] <= stage_index[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_write_pointer[slice] <= '0;
        send_read_pointer[slice] <= '0;
        send_count[slice] <= '0;
      end else begin
        if (pushed) begin
          send_write_pointer[slice] <= send_write_pointer[slice] + 1'b1;
        end
        if (sender_read && send_grant[slice]) begin
          send_read_pointer[slice] <= send_read_pointer[slice] + 1'b1;
        end
        send_count[slice] <= sender_read && send_grant[slice] ? send_count[slice] + 5'(pushed) - 1'b1
                                                              : send_count[slice] + 5'(pushed);
      end
    end

    assign send_request[slice] = send_count[slice] != '0;

  end

  aou_top_arbiter #(
    .REQUESTERS(SLICES)
  ) u_send_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(send_request),
    .advance(sender_read),
    .grant(send_grant)
  );

  always_comb begin
    send_index = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      send_index = send_index | ({6{send_grant[slice]}} & {2'(slice), send_slots[slice][send_read_pointer[slice]]});
    end
  end

  // a request takes two link beats, so the sender reads at most every second cycle. It has the read
  // port whenever it can send, and the read-out takes the cycles between.
  assign sender_want = |send_request && credits >= 8'd2 && !send_stage1;
  assign sender_read = sender_want;
  assign readout_read = pick_valid && !sender_read;
  assign read_address = sender_read ? send_index : pick_index;

  // credit counter, restarted by every core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= d2h_req_credit;
      if (sender_read) begin
        credits <= credits - 8'd2 + 8'(credit_in);
      end else if (credit_in && credits != 8'hff) begin
        credits <= credits + 1'b1;
      end
    end
  end

  assign d2h_credits = credits;

  // the data beat is held from the header beat's cycle, so that a read-out right after a send
  // cannot replace it
  aou_clock_gate u_beat_gate (
    .clk(clk),
    .enable(send_stage2),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_beat <= {compare_row, operand_row};
  end

  // header beat then data beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_stage1 <= 1'b0;
      send_stage2 <= 1'b0;
      send_stage3 <= 1'b0;
      d2h_valid_q <= 1'b0;
    end else begin
      send_stage1 <= sender_read;
      send_stage2 <= send_stage1;
      send_stage3 <= send_stage2;
      d2h_valid_q <= send_stage2 || send_stage3;
    end
  end

  always_ff @(posedge clk) begin
    send_index1 <= send_index;
    send_index2 <= send_index1;
    if (send_stage2) begin
      d2h_data_q <= '0;
      d2h_data_q[D2H_TAG +: 6] <= send_index2;
      d2h_data_q[D2H_OPCODE +: 4] <= header_row[SRQ_OPCODE +: 4];
      d2h_data_q[D2H_ADDR +: 48] <= {header_row[63:SRQ_WORD], 3'b000};
    end else if (send_stage3) begin
      d2h_data_q <= data_beat;
    end
  end

  assign d2h_req_valid = d2h_valid_q & port_open;
  assign d2h_req_data = d2h_data_q;

  // read-out of answered entries into one response register for each fabric port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= readout_read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    read_index1 <= pick_index;
    read_port1 <= pick_port;
    read_error1 <= pick_error;
    read_index2 <= read_index1;
    read_port2 <= read_port1;
    read_error2 <= read_error1;
  end

  // each fabric port has a host response register and one place behind it, so that read-outs for one
  // port can follow every two cycles. A read-out is started only when its port has a place for it
  // counting the read-outs in flight, so a landing response never finds both full.
  for (genvar port = 0; port < PORTS; port++) begin : g_host_rsp

    logic landing;
    logic head_from_next;
    logic land_in_head;
    logic land_in_next;
    logic [1:0] in_flight;
    logic next_valid;
    logic head_clk;
    logic next_clk;
    logic [5:0] entry_index;
    logic [FRS_PORT-1:0] response;
    logic [5:0] next_index;
    logic [FRS_PORT-1:0] next_response;
    logic [FRS_PORT-1:0] landed;

    assign landing = read_stage2 && read_port2 == port;
    assign head_from_next = host_rsp_grant[port] && next_valid;
    assign land_in_head = landing && !next_valid && (!host_rsp_valid[port] || host_rsp_grant[port]);
    assign land_in_next = landing && !land_in_head;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        host_rsp_valid[port] <= 1'b0;
        next_valid <= 1'b0;
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + 2'(readout_read && pick_port == port) - 2'(landing);
        host_rsp_valid[port] <= head_from_next || land_in_head || (host_rsp_valid[port] && !host_rsp_grant[port]);
        next_valid <= land_in_next || (next_valid && !host_rsp_grant[port]);
      end
    end

    assign landed = {read_error2 ? ST_DATA_ERROR : ST_OK,
                     header_row[SRQ_OPCODE +: 4],
                     header_row[SRQ_STREAM +: 3],
                     header_row[SRQ_ID +: 9],
                     read_error2 ? 64'd0 : operand_row};

    aou_clock_gate u_gate (
      .clk(clk),
      .enable(head_from_next || land_in_head),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      entry_index <= head_from_next ? next_index : read_index2;
      response <= head_from_next ? next_response : landed;
    end

    aou_clock_gate u_next_gate (
      .clk(clk),
      .enable(land_in_next),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge next_clk) begin
      next_index <= read_index2;
      next_response <= landed;
    end

    assign host_entry[port] = entry_index;
    // the entry's slice goes with the response, for the in-flight count
    assign host_rsp_data[port] = {entry_index[5:4], response};
    assign port_free[port] = 3'(in_flight) + 3'(host_rsp_valid[port]) + 3'(next_valid) < 3'd2;
    assign port_reserved[port] = 3'(in_flight) + 3'(next_valid) >= 3'd2;
    assign release_valid[port] = host_rsp_grant[port];

  end

endmodule
