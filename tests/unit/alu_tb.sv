module alu_tb
  import aou_pkg::*;
;

  logic        clk = 1'b0;
  logic [3:0]  opcode;
  logic [63:0] old_value;
  logic [63:0] operand;
  logic [63:0] compare;
  logic [63:0] new_value;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        out_valid;
  logic [31:0] sum;
  int          errors = 0;
  int          checked = 0;

  always #0.5 clk = ~clk;

  aou_alu_int u_alu (
    .opcode(opcode),
    .old_value(old_value),
    .operand(operand),
    .compare(compare),
    .new_value(new_value)
  );

  aou_fp32_add u_fp32_add (
    .clk(clk),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .out_valid(out_valid),
    .sum(sum)
  );

  // integer reference, written from the opcode table
  function automatic logic [63:0] integer_reference(input logic [3:0] code, input logic [63:0] m, input logic [63:0] x,
                                                    input logic [63:0] c);
    case (code)
      OP_ADD: return m + x;
      OP_SMIN: return ($signed(m) < $signed(x)) ? m : x;
      OP_SMAX: return ($signed(m) > $signed(x)) ? m : x;
      OP_UMIN: return (m < x) ? m : x;
      OP_UMAX: return (m > x) ? m : x;
      OP_AND: return m & x;
      OP_OR: return m | x;
      OP_XOR: return m ^ x;
      OP_SWAP: return x;
      OP_CAS: return (m == c) ? x : m;
      default: return m;
    endcase
  endfunction

  // binary32 reference: the double sum rounded once more to binary32 is exact for a single add
  function automatic real to_real(input logic [31:0] bits);
    real magnitude;
    int  exponent;
    // subnormals share the scale of exponent 1, and 2 to the power (exponent - 150) is built as double bits
    exponent = (bits[30:23] == 8'd0) ? 1 : int'(bits[30:23]);
    magnitude = real'({bits[30:23] != 8'd0, bits[22:0]}) * $bitstoreal({1'b0, 11'(exponent - 150 + 1023), 52'd0});
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] to_binary32(input real value);
    logic [63:0] double_bits;
    logic [52:0] mantissa;
    logic [52:0] kept;
    logic [52:0] remainder;
    logic [52:0] half;
    int          exponent;
    int          shift;
    double_bits = $realtobits(value);
    if (double_bits[62:52] == 11'd0) begin
      return {double_bits[63], 31'd0};
    end
    mantissa = {1'b1, double_bits[51:0]};
    exponent = int'(double_bits[62:52]) - 1023 + 127;
    shift = (exponent >= 1) ? 29 : 29 + 1 - exponent;
    if (shift > 53) begin
      return {double_bits[63], 31'd0};
    end
    kept = mantissa >> shift;
    remainder = mantissa & ((53'd1 << shift) - 53'd1);
    half = 53'd1 << (shift - 1);
    if (remainder > half || (remainder == half && kept[0])) begin
      kept = kept + 53'd1;
    end
    if (exponent < 1) begin
      return {double_bits[63], 31'(kept)};
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent >= 255) begin
      return {double_bits[63], 8'hff, 23'd0};
    end
    return {double_bits[63], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [31:0] float_reference(input logic [31:0] x, input logic [31:0] y);
    logic x_nan;
    logic y_nan;
    logic x_inf;
    logic y_inf;
    x_nan = x[30:23] == 8'hff && x[22:0] != '0;
    y_nan = y[30:23] == 8'hff && y[22:0] != '0;
    x_inf = x[30:23] == 8'hff && x[22:0] == '0;
    y_inf = y[30:23] == 8'hff && y[22:0] == '0;
    if (x_nan || y_nan || (x_inf && y_inf && x[31] != y[31])) begin
      return 32'h7fc00000;
    end
    if (x_inf) begin
      return x;
    end
    if (y_inf) begin
      return y;
    end
    return to_binary32(to_real(x) + to_real(y));
  endfunction

  // the reference itself is checked against the case file first
  int reference_errors = 0;

  logic [63:0] values[$];

  task automatic check_integer(input logic [3:0] code, input logic [63:0] m, input logic [63:0] x, input logic [63:0] c);
    logic [63:0] expected;
    opcode = code;
    old_value = m;
    operand = x;
    compare = c;
    #0.01;
    expected = integer_reference(code, m, x, c);
    if (new_value !== expected) begin
      $error("opcode %0d m %h a %h c %h: %h, expected %h", code, m, x, c, new_value, expected);
      errors++;
    end
  endtask

  int file;
  logic [31:0] pending_a[$];
  logic [31:0] pending_b[$];
  logic [31:0] pending_sum[$];
  logic [31:0] case_a[$];
  logic [31:0] case_b[$];
  logic [31:0] case_sum[$];

  task automatic send(input logic [31:0] x, input logic [31:0] y, input logic [31:0] expected);
    a = x;
    b = y;
    in_valid = 1'b1;
    pending_a.push_back(x);
    pending_b.push_back(y);
    pending_sum.push_back(expected);
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
  endtask

  logic        valid_delay = 1'b0;

  // results leave in order, exactly two edges after their inputs
  always @(posedge clk) begin
    #0.05;
    if ($realtime > 3.0 && out_valid !== valid_delay) begin
      $error("out_valid %b, expected %b", out_valid, valid_delay);
      errors++;
    end
    if (out_valid === 1'b1) begin
      if (pending_sum.size() == 0) begin
        $error("result with nothing pending");
        errors++;
      end else begin
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] expected;
        x = pending_a.pop_front();
        y = pending_b.pop_front();
        expected = pending_sum.pop_front();
        checked++;
        if (sum !== expected) begin
          $error("fadd %h + %h: %h, expected %h", x, y, sum, expected);
          errors++;
        end
      end
    end
    valid_delay = in_valid;
  end

  initial begin
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int          fp_trials;

    // integer operations over bounds and random words
    values = '{64'd0, 64'd1, 64'd2, 64'h7fff_ffff_ffff_ffff, 64'h8000_0000_0000_0000, 64'h8000_0000_0000_0001,
               64'hffff_ffff_ffff_ffff, 64'hffff_ffff_ffff_fffe, 64'h0000_0000_ffff_ffff, 64'h1234_5678_9abc_def0};
    for (int code = 0; code < 16; code++) begin
      foreach (values[m]) begin
        foreach (values[x]) begin
          check_integer(4'(code), values[m], values[x], values[x]);
          check_integer(4'(code), values[m], values[x], values[m]);
          check_integer(4'(code), values[m], values[x], ~values[m]);
        end
      end
      for (int trial = 0; trial < 2000; trial++) begin
        logic [63:0] m;
        logic [63:0] x;
        m = {$urandom, $urandom};
        x = {$urandom, $urandom};
        check_integer(4'(code), m, x, (trial % 3 == 0) ? m : {$urandom, $urandom});
      end
    end
    $display("integer checks done, %0d errors", errors);

    // binary32 cases with results from an independent reference
    file = $fopen("tests/cases/fp32_add.hex", "r");
    if (file == 0) begin
      $error("cannot open tests/cases/fp32_add.hex");
      errors++;
    end else begin
      while ($fscanf(file, "%h %h %h", x, y, z) == 3) begin
        case_a.push_back(x);
        case_b.push_back(y);
        case_sum.push_back(z);
      end
      $fclose(file);
    end
    if (case_a.size() < 3000) begin
      $error("only %0d binary32 cases read", case_a.size());
      errors++;
    end

    foreach (case_a[index]) begin
      if (float_reference(case_a[index], case_b[index]) !== case_sum[index]) begin
        reference_errors++;
      end
    end
    if (reference_errors != 0) begin
      $error("bench reference differs from the case file in %0d cases", reference_errors);
      errors++;
    end

    @(posedge clk);
    #0.1;
    foreach (case_a[index]) begin
      send(case_a[index], case_b[index], case_sum[index]);
      if (index % 7 == 3) begin
        @(posedge clk);
        #0.1;
      end
    end

    // random operands against the bench's own reference
    if (!$value$plusargs("fp_trials=%d", fp_trials)) begin
      fp_trials = 20000;
    end
    for (int trial = 0; trial < fp_trials; trial++) begin
      x = $urandom;
      y = $urandom;
      if (trial % 4 == 1) y = {~x[31], x[30:23], 23'($urandom)};
      if (trial % 4 == 2) y = {y[31], 8'(x[30:23] - 8'($urandom_range(0, 28))), y[22:0]};
      if (trial % 4 == 3) begin
        x[30:23] = 8'($urandom_range(0, 2));
        y[30:23] = 8'($urandom_range(0, 2));
      end
      send(x, y, float_reference(x, y));
    end
    repeat (4) @(posedge clk);
    if (pending_sum.size() != 0) begin
      $error("%0d results missing", pending_sum.size());
      errors++;
    end
    $display("binary32 checks: %0d", checked);

    if (errors == 0) begin
      $display("UNIT PASS alu_tb");
    end else begin
      $display("UNIT FAIL alu_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
