`timescale 1ns/1ps

module scan_tb;
  import scan_setup_pkg::*;

  localparam realtime HALF_PERIOD = 2.5ns;
  localparam int SEARCH = LONGEST + 64;
  localparam int WINDOW = 256;
  localparam int CYCLES = SEARCH + WINDOW;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit [31:0] state [CHAINS];
  bit [CYCLES-1:0] driven [CHAINS];
  logic [CYCLES-1:0] sampled [CHAINS];

  scan_dut dut (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // one maximal-length sequence per chain, each from its own seed
  function automatic bit [31:0] next_state(bit [31:0] current);
    return {current[30:0], current[31] ^ current[21] ^ current[1] ^ current[0]};
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  function automatic string column(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return {padded, " "};
  endfunction

  initial begin
    int failed;
    int unknown_chains;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h6a09_e667 ^ (chain * 32'h9e37_79b9);
      if (state[chain] == '0) begin
        state[chain] = 32'h1;
      end
    end

    // shift: sample every scan_out, then present the next stream bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = next_state(state[chain]);
      end
    end

    // a chain of n flops returns the bit presented n cycles earlier
    $display("scan: %s, %0d chains, %0d cycles, window of %0d", LEVEL, CHAINS, CYCLES, WINDOW);
    $display({column("port", 13), column("chain", 28), column("expected", 9), column("measured", 9),
      column("polarity", 9), column("measured", 9), "result"});
    failed = 0;
    unknown_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      bit measured_invert;
      int first_unknown;
      string length_text;
      string reason;

      first_unknown = -1;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(sampled[chain][cycle]) && first_unknown < 0) begin
          first_unknown = cycle;
        end
      end

      measured = -1;
      measured_invert = 1'b0;
      for (int delay = 0; delay <= SEARCH && measured < 0; delay++) begin
        bit [CYCLES-1:0] shifted;
        shifted = driven[chain] << delay;
        if (sampled[chain][CYCLES-1:SEARCH] === shifted[CYCLES-1:SEARCH]) begin
          measured = delay;
        end else if (sampled[chain][CYCLES-1:SEARCH] === ~shifted[CYCLES-1:SEARCH]) begin
          measured = delay;
          measured_invert = 1'b1;
        end
      end

      reason = "";
      if (measured < 0) begin
        reason = "no match";
      end else if (measured != LENGTH[chain]) begin
        reason = "length";
      end else if (measured_invert != INVERT[chain]) begin
        reason = "polarity";
      end
      if (first_unknown >= 0) begin
        reason = {reason, reason == "" ? "" : ", ", $sformatf("X/Z in cycle %0d", first_unknown)};
        unknown_chains++;
      end
      if (reason != "") begin
        failed++;
      end

      length_text = measured < 0 ? "none" : $sformatf("%0d", measured);
      $display({column($sformatf("scan_in[%0d]", chain), 13), column(NAME[chain], 28),
        column($sformatf("%0d", LENGTH[chain]), 9), column(length_text, 9), column(polarity(INVERT[chain]), 9),
        column(measured < 0 ? "-" : polarity(measured_invert), 9), reason == "" ? "PASS" : {"FAIL (", reason, ")"}});
    end

    $display("scan: %s, %0d chains, %0d passed, %0d failed, %0d with X/Z after the flush", LEVEL, CHAINS,
      CHAINS - failed, failed, unknown_chains);
    if (failed > 0) begin
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
