module aou_cxl_tracking
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic h2d_rsp_valid,
  input  logic [H2D_W-1:0] h2d_rsp_data,
  output logic h2d_pending,
  output logic h2d_write_valid,
  output logic [5:0] h2d_write_tag,
  output logic [63:0] h2d_write_data,

  input  logic alloc_valid,
  input  logic [5:0] alloc_index,
  input  logic [1:0] alloc_port,
  output logic [SLICES-1:0][3:0] free_slot,

  input  logic [PORTS-1:0] port_free,
  input  logic [PORTS-1:0] port_reserved,
  output logic pick_valid,
  output logic [5:0] pick_index,
  output logic [1:0] pick_port,
  output logic pick_error,
  input  logic readout_issue,

  input  logic [PORTS-1:0] release_valid,
  input  logic [PORTS-1:0][5:0] release_index,
  output logic [SLICES-1:0] slice_host_credit
);

  localparam int ENTRIES = SLICES * HOST_ENTRIES_PER_SLICE;

  logic h2d_valid_q;
  logic [H2D_DATA + 63:0] h2d_data_q;
  logic [H2D_DATA + 63:0] h2d_buffer;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] answered;
  logic [ENTRIES-1:0] error;
  logic [ENTRIES-1:0][1:0] port;
  logic [ENTRIES-1:0] arriving;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] candidate_error;
  logic [SLICES-1:0] slice_has_candidate;
  logic [SLICES-1:0][3:0] slice_first;
  logic [SLICES-1:0][1:0] slice_first_port;
  logic [SLICES-1:0] slice_first_error;
  logic [SLICES-1:0] slice_grant;
  logic [SLICES-1:0][4:0] pending_credits;
  logic [SLICES-1:0][2:0] released;
  logic [PORTS-1:0] release_q;
  logic [PORTS-1:0][5:0] release_index_q;
  logic [ENTRIES-1:0] taken;
  logic [SLICES-1:0] first_valid;
  logic [SLICES-1:0][3:0] first_slot;
  logic [SLICES-1:0][1:0] first_port;
  logic [SLICES-1:0] first_error;
  logic [SLICES-1:0] first_usable;
  logic last_read_valid;
  logic [5:0] last_read_index;

  // link response port register, then a buffer that takes the operand write port a cycle later,
  // so that the staging write decision already knows of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_valid_q <= 1'b0;
      h2d_write_valid <= 1'b0;
    end else begin
      h2d_valid_q <= h2d_rsp_valid;
      h2d_write_valid <= h2d_valid_q;
    end
    h2d_data_q <= h2d_rsp_data[H2D_DATA + 63:0];
    h2d_buffer <= h2d_data_q;
  end

  assign h2d_pending = h2d_valid_q;
  assign h2d_write_tag = h2d_buffer[H2D_TAG +: 6];
  assign h2d_write_data = h2d_buffer[H2D_DATA +: 64];

  // entry state. Releases are applied a cycle late, which only delays the credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= '0;
    end else begin
      release_q <= release_valid;
    end
    release_index_q <= release_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      answered <= '0;
    end else begin
      if (alloc_valid) begin
        busy[alloc_index] <= 1'b1;
      end
      for (int index = 0; index < PORTS; index++) begin
        if (release_q[index]) begin
          busy[release_index_q[index]] <= 1'b0;
        end
      end
      if (h2d_write_valid && busy[h2d_write_tag]) begin
        answered[h2d_write_tag] <= 1'b1;
      end
      if (readout_issue) begin
        answered[pick_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      port[alloc_index] <= alloc_port;
    end
    if (h2d_write_valid) begin
      error[h2d_write_tag] <= h2d_buffer[H2D_STATUS +: 2] != 2'b00;
    end
  end

  // free slot of each slice. An allocation reaches busy a cycle late, so it is masked here.
  always_comb begin
    taken = busy;
    if (alloc_valid) begin
      taken[alloc_index] = 1'b1;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      free_slot[slice] = '0;
      for (int slot = HOST_ENTRIES_PER_SLICE - 1; slot >= 0; slot--) begin
        if (!taken[slice * HOST_ENTRIES_PER_SLICE + slot]) begin
          free_slot[slice] = 4'(slot);
        end
      end
    end
  end

  // answered entries, and the one being answered in this cycle, whose fabric port is not reserved by
  // read-outs in flight. A full host response register is taken as free, because response steering
  // most often takes it in this cycle; the pick checks again.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      arriving[index] = h2d_write_valid && h2d_write_tag == 6'(index) && busy[index];
      candidate[index] = (answered[index] || arriving[index]) && !port_reserved[port[index]];
      candidate_error[index] = arriving[index] ? h2d_buffer[H2D_STATUS +: 2] != 2'b00 : error[index];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_has_candidate[slice] = 1'b0;
      slice_first[slice] = '0;
      slice_first_port[slice] = '0;
      slice_first_error[slice] = 1'b0;
      for (int slot = HOST_ENTRIES_PER_SLICE - 1; slot >= 0; slot--) begin
        if (candidate[slice * HOST_ENTRIES_PER_SLICE + slot]) begin
          slice_has_candidate[slice] = 1'b1;
          slice_first[slice] = 4'(slot);
          slice_first_port[slice] = port[slice * HOST_ENTRIES_PER_SLICE + slot];
          slice_first_error[slice] = candidate_error[slice * HOST_ENTRIES_PER_SLICE + slot];
        end
      end
    end
  end

  // the first candidate of each slice is registered, and one slice is picked round robin in the next
  // cycle. A registered candidate that was read out in the cycle before, or whose port has taken a
  // read-out since, is passed over, so that the pick is never stale.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
    end else begin
      first_valid <= slice_has_candidate;
    end
    first_slot <= slice_first;
    first_port <= slice_first_port;
    first_error <= slice_first_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_valid <= 1'b0;
    end else begin
      last_read_valid <= readout_issue;
    end
    last_read_index <= pick_index;
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      first_usable[slice] = first_valid[slice] && port_free[first_port[slice]] &&
                            !(last_read_valid && last_read_index == {2'(slice), first_slot[slice]});
    end
  end

  aou_top_arbiter #(
    .REQUESTERS(SLICES)
  ) u_pick_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(first_usable),
    .advance(readout_issue),
    .grant(slice_grant)
  );

  always_comb begin
    pick_index = '0;
    pick_port = '0;
    pick_error = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      pick_index = pick_index | ({6{slice_grant[slice]}} & {2'(slice), first_slot[slice]});
      pick_port = pick_port | ({2{slice_grant[slice]}} & first_port[slice]);
      pick_error = pick_error | (slice_grant[slice] & first_error[slice]);
    end
  end

  assign pick_valid = |first_usable;

  // host-forward credits, one pulse a cycle for each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      released[slice] = '0;
      for (int index = 0; index < PORTS; index++) begin
        released[slice] = released[slice] + 3'(release_q[index] && release_index_q[index][5:4] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_credits <= '0;
      slice_host_credit <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_host_credit[slice] <= pending_credits[slice] != '0;
        pending_credits[slice] <= pending_credits[slice] + 5'(released[slice])
                                  - 5'(pending_credits[slice] != '0);
      end
    end
  end

endmodule
