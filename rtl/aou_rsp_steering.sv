module aou_rsp_steering
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] slice_rsp_valid,
  input  logic [SLICES-1:0][FAB_RSP_W-1:0] slice_rsp_data,
  output logic [SLICES-1:0] slice_rsp_credit,

  input  logic [PORTS-1:0] host_valid,
  input  logic [PORTS-1:0][83:0] host_data,
  output logic [PORTS-1:0] host_grant,

  output logic [PORTS-1:0] push_valid,
  output logic [PORTS-1:0][83:0] push_data,
  input  logic [PORTS-1:0] port_leave
);

  localparam int DEPTH = SLICE_RSP_CREDITS;

  logic [SLICES-1:0][DEPTH-1:0][FRS_PORT-1:0] entries;
  logic [SLICES-1:0][DEPTH-1:0] write_select;
  logic [SLICES-1:0][DEPTH-1:0] read_select;
  logic [SLICES-1:0][DEPTH-1:0] occupied;
  logic [SLICES-1:0][DEPTH-1:0][PORTS-1:0] entry_port;
  logic [SLICES-1:0][PORTS-1:0] head_port;
  logic [SLICES-1:0][FRS_PORT-1:0] head;
  logic [SLICES-1:0] pop;

  logic [PORTS-1:0][SLICES:0] request;
  logic [PORTS-1:0][SLICES:0] grant;
  logic [PORTS-1:0][1:0] port_credits;
  logic [PORTS-1:0] port_place;

  // response buffer of each slice. The fabric port is kept one-hot beside each entry instead of
  // in it, because it only steers the response.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_buffer

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [FRS_PORT-1:0] entry_data;
      logic [PORTS-1:0] entry_code;

      aou_clock_gate u_gate (
        .clk(clk),
        .enable(slice_rsp_valid[slice] && write_select[slice][entry]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= slice_rsp_data[slice][FRS_PORT-1:0];
        entry_code <= PORTS'(1) << slice_rsp_data[slice][FRS_PORT +: 2];
      end

      assign entries[slice][entry] = entry_data;
      assign entry_port[slice][entry] = entry_code;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select[slice] <= DEPTH'(1);
        read_select[slice] <= DEPTH'(1);
        occupied[slice] <= '0;
        slice_rsp_credit[slice] <= 1'b0;
      end else begin
        if (slice_rsp_valid[slice]) begin
          write_select[slice] <= {write_select[slice][DEPTH-2:0], write_select[slice][DEPTH-1]};
        end
        if (pop[slice]) begin
          read_select[slice] <= {read_select[slice][DEPTH-2:0], read_select[slice][DEPTH-1]};
        end
        occupied[slice] <= (occupied[slice] & ~({DEPTH{pop[slice]}} & read_select[slice]))
                           | ({DEPTH{slice_rsp_valid[slice]}} & write_select[slice]);
        slice_rsp_credit[slice] <= pop[slice];
      end
    end

    // one-hot pointers and an occupied bit for each entry keep adders off the pop path
    always_comb begin
      head_port[slice] = '0;
      head[slice] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head_port[slice] = head_port[slice]
                           | ({PORTS{occupied[slice][entry] && read_select[slice][entry]}} & entry_port[slice][entry]);
        head[slice] = head[slice] | ({FRS_PORT{read_select[slice][entry]}} & entries[slice][entry]);
      end
    end

    always_comb begin
      pop[slice] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        pop[slice] = pop[slice] | grant[port][slice];
      end
    end

  end

  // each fabric port takes one response a cycle from the buffer heads and the host, host last in
  // the ring. The buffers are the centre stage, so a response goes from its buffer entry straight
  // into the port's output register or a waiting entry.
  for (genvar port = 0; port < PORTS; port++) begin : g_port

    // the port holds its output register and two waiting entries, which covers the credit loop
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_credits[port] <= 2'd3;
      end else begin
        port_credits[port] <= push_valid[port] ? port_credits[port] + 2'(port_leave[port]) - 1'b1
                                               : port_credits[port] + 2'(port_leave[port]);
      end
    end

    assign port_place[port] = port_credits[port] != '0;

    always_comb begin
      for (int slice = 0; slice < SLICES; slice++) begin
        request[port][slice] = port_place[port] && head_port[slice][port];
      end
      request[port][SLICES] = port_place[port] && host_valid[port];
    end

    aou_top_arbiter #(
      .REQUESTERS(SLICES + 1)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[port]),
      .advance(1'b1),
      .grant(grant[port])
    );

    assign host_grant[port] = grant[port][SLICES];
    assign push_valid[port] = |grant[port];

    logic [83:0] selected;

    always_comb begin
      selected = {84{grant[port][SLICES]}} & host_data[port];
      for (int slice = 0; slice < SLICES; slice++) begin
        selected = selected | ({84{grant[port][slice]}} & {2'(slice), head[slice]});
      end
    end

    assign push_data[port] = selected;

  end

endmodule
