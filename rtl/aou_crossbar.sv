module aou_crossbar
  import aou_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] head_valid,
  input  logic [PORTS-1:0][SLICE_REQ_W-1:0] head_data,
  input  logic [PORTS-1:0][1:0] head_slice,
  input  logic [PORTS-1:0] head_old,
  output logic [PORTS-1:0] head_pop,
  input  logic [SLICES-1:0] slice_open,

  input  logic [SLICES-1:0] slice_req_credit,
  output logic [SLICES-1:0] slice_req_valid,
  output logic [SLICES-1:0][SLICE_REQ_W-1:0] slice_req_data,

  input  logic [PORTS-1:0] leave_valid,
  input  logic [PORTS-1:0][1:0] leave_slice,
  output logic [SLICES-1:0] inflight_zero
);

  localparam int CREDIT_W = $clog2(SLICE_REQ_CREDITS + 1);
  localparam int INFLIGHT_W = 9;

  logic [SLICES-1:0][PORTS-1:0] request;
  logic [SLICES-1:0][PORTS-1:0] grant;
  logic [SLICES-1:0] granted;
  logic [SLICES-1:0][CREDIT_W-1:0] credits;
  logic [SLICES-1:0][CREDIT_W-1:0] credits_kept;
  logic [SLICES-1:0][CREDIT_W-1:0] credits_used;
  logic [SLICES-1:0] credit_available;
  logic [SLICES-1:0] credit_return;
  logic [SLICES-1:0][INFLIGHT_W-1:0] inflight;
  logic [SLICES-1:0][2:0] leaving;

  always_comb begin
    head_pop = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      head_pop = head_pop | grant[slice];
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // requests for this slice
    always_comb begin
      for (int port = 0; port < PORTS; port++) begin
        request[slice][port] = head_valid[port] && head_slice[port] == slice
                               && (slice_open[slice] || head_old[port]) && credit_available[slice];
      end
    end

    aou_top_arbiter #(
      .REQUESTERS(PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[slice]),
      .advance(1'b1),
      .grant(grant[slice])
    );

    assign granted[slice] = |grant[slice];

    // centre steering register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_req_valid[slice] <= 1'b0;
      end else begin
        slice_req_valid[slice] <= granted[slice];
      end
    end

    always_ff @(posedge clk) begin
      logic [SLICE_REQ_W-1:0] selected;
      selected = '0;
      for (int port = 0; port < PORTS; port++) begin
        selected = selected | ({SLICE_REQ_W{grant[slice][port]}} & head_data[port]);
      end
      slice_req_data[slice] <= selected;
    end

    // ingress credits, with the nonzero flag registered beside the count
    assign credits_kept[slice] = credits[slice] + CREDIT_W'(credit_return[slice]);
    assign credits_used[slice] = credits_kept[slice] - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[slice] <= 1'b0;
        credits[slice] <= CREDIT_W'(SLICE_REQ_CREDITS);
        credit_available[slice] <= 1'b1;
      end else begin
        credit_return[slice] <= slice_req_credit[slice];
        credits[slice] <= granted[slice] ? credits_used[slice] : credits_kept[slice];
        credit_available[slice] <= granted[slice] ? credits_used[slice] != '0 : credits_kept[slice] != '0;
      end
    end

    // atomics handed to the slice whose response has not yet left a fabric port. They are counted
    // from the centre register a cycle after the grant, which the drain's three quiet cycles cover.
    always_comb begin
      leaving[slice] = '0;
      for (int port = 0; port < PORTS; port++) begin
        leaving[slice] = leaving[slice] + 3'(leave_valid[port] && leave_slice[port] == slice);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[slice] <= '0;
      end else begin
        inflight[slice] <= inflight[slice] + INFLIGHT_W'(slice_req_valid[slice]) - INFLIGHT_W'(leaving[slice]);
      end
    end

    assign inflight_zero[slice] = inflight[slice] == '0;

  end

endmodule
