module aou_fp32_add (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc00000;

  // stage one: unpack, order by magnitude, align the smaller operand

  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        a_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  larger_exponent;
  logic [23:0] larger_mantissa;
  logic [23:0] smaller_mantissa;
  logic [7:0]  shift;
  logic [26:0] smaller_aligned;
  logic [4:0]  shift_limit;

  assign a_nan = (a[30:23] == 8'hff) && (a[22:0] != '0);
  assign b_nan = (b[30:23] == 8'hff) && (b[22:0] != '0);
  assign a_inf = (a[30:23] == 8'hff) && (a[22:0] == '0);
  assign b_inf = (b[30:23] == 8'hff) && (b[22:0] == '0);

  // equal magnitudes may pick either, since their difference is zero
  assign a_larger = a[30:0] >= b[30:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b : a;

  // subnormals use exponent 1 without the hidden bit
  assign a_exponent = (a[30:23] == '0) ? 8'd1 : a[30:23];
  assign b_exponent = (b[30:23] == '0) ? 8'd1 : b[30:23];
  assign larger_exponent = a_larger ? a_exponent : b_exponent;
  assign larger_mantissa = {larger[30:23] != '0, larger[22:0]};
  assign smaller_mantissa = {smaller[30:23] != '0, smaller[22:0]};
  assign shift = a_larger ? a_exponent - b_exponent : b_exponent - a_exponent;

  // guard and round bits, then a sticky bit for everything shifted further
  always_comb begin
    logic [49:0] shifted;
    shifted = {smaller_mantissa, 26'd0} >> shift[4:0];
    if (shift > 8'd26) begin
      smaller_aligned = {26'd0, |smaller_mantissa};
    end else begin
      smaller_aligned = {shifted[49:24], |shifted[23:0]};
    end
  end

  // normalization may shift left at most down to exponent 1
  assign shift_limit = (larger_exponent > 8'd31) ? 5'd31 : 5'(larger_exponent - 8'd1);

  logic        stage_valid;
  logic        stage_sign;
  logic        stage_subtract;
  logic [7:0]  stage_exponent;
  logic [4:0]  stage_shift_limit;
  logic [23:0] stage_larger;
  logic [26:0] stage_smaller;
  logic        stage_nan;
  logic        stage_inf;

  always_ff @(posedge clk) begin
    stage_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_sign <= larger[31];
      stage_subtract <= a[31] ^ b[31];
      stage_exponent <= larger_exponent;
      stage_shift_limit <= shift_limit;
      stage_larger <= larger_mantissa;
      stage_smaller <= smaller_aligned;
      stage_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
      stage_inf <= a_inf | b_inf;
    end
  end

  // stage two: add, normalize, round to nearest even, pack

  logic [27:0] raw;
  logic [4:0]  leading_zeros;
  logic        below_normal;
  logic [4:0]  normalize_shift;
  logic [26:0] normalized;
  logic [8:0]  result_exponent;
  logic        round_up;
  logic [30:0] rounded;
  logic [31:0] result;

  assign raw = stage_subtract ? {1'b0, stage_larger, 3'd0} - {1'b0, stage_smaller}
                              : {1'b0, stage_larger, 3'd0} + {1'b0, stage_smaller};

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (raw[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  assign below_normal = leading_zeros > stage_shift_limit;
  assign normalize_shift = below_normal ? stage_shift_limit : leading_zeros;

  always_comb begin
    if (raw[27]) begin
      normalized = {raw[27:2], raw[1] | raw[0]};
      result_exponent = {1'b0, stage_exponent} + 9'd1;
    end else begin
      normalized = raw[26:0] << normalize_shift;
      result_exponent = below_normal ? 9'd0 : {1'b0, stage_exponent} - {4'd0, leading_zeros};
    end
  end

  // the increment carries into the exponent, which covers subnormal to normal and overflow to infinity
  assign round_up = normalized[2] & (normalized[1] | normalized[0] | normalized[3]);
  assign rounded = {result_exponent[7:0], normalized[25:3]} + {30'd0, round_up};

  always_comb begin
    if (stage_nan) begin
      result = QUIET_NAN;
    end else if (stage_inf || result_exponent >= 9'd255) begin
      result = {stage_sign, 8'hff, 23'd0};
    end else if (raw == '0) begin
      result = {stage_sign & ~stage_subtract, 31'd0};
    end else begin
      result = {stage_sign, rounded};
    end
  end

  always_ff @(posedge clk) begin
    out_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      sum <= result;
    end
  end

endmodule
