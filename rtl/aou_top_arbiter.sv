module aou_top_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] masked;

  // requesters above the last winner go first
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      after_last[index] = seen;
      seen = seen | last_grant[index];
    end
  end

  assign masked = request & after_last;

  // lowest requester above the last winner, else the lowest of all
  always_comb begin
    logic masked_below;
    logic request_below;
    masked_below = 1'b0;
    request_below = 1'b0;
    for (int index = 0; index < REQUESTERS; index++) begin
      grant[index] = masked[index] ? !masked_below : (request[index] && !request_below && !(|masked));
      masked_below = masked_below | masked[index];
      request_below = request_below | request[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= {1'b1, {(REQUESTERS - 1){1'b0}}};
    end else if (advance && |request) begin
      last_grant <= grant;
    end
  end

endmodule
