// behavioural stand-ins for the two kit cells that the top instantiates, for RTL simulation only
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
