`timescale 1ns/1ps

module aou_tb_ref_check;

  import aou_pkg::*;
  import aou_ref_pkg::*;

  localparam int VECTORS = 7400;

  logic [95:0] vectors [VECTORS];
  int errors = 0;
  int corrupt = -1;

  function automatic void check_integer(logic [3:0] opcode, logic [63:0] old_value, logic [63:0] operand,
                                        logic [63:0] compare, logic [63:0] expected);
    logic [63:0] seen;
    seen = execute(opcode, old_value, operand, compare);
    if (seen !== expected) begin
      errors++;
      $display("ERROR opcode %0d on %h with %h/%h: expected %h, seen %h", opcode, old_value, operand, compare,
               expected, seen);
    end
  endfunction

  initial begin
    $readmemh("tests/cases/fadd_vectors.hex", vectors);
    void'($value$plusargs("corrupt=%d", corrupt));
    if (corrupt >= 0) vectors[corrupt][0] = !vectors[corrupt][0];

    // binary32 addition against the vectors
    foreach (vectors[index]) begin
      logic [31:0] sum;
      sum = fadd32(vectors[index][95:64], vectors[index][63:32]);
      if (sum !== vectors[index][31:0]) begin
        errors++;
        if (errors < 20)
          $display("ERROR fadd %h + %h: expected %h, seen %h", vectors[index][95:64], vectors[index][63:32],
                   vectors[index][31:0], sum);
      end
    end

    // integer bounds
    check_integer(OP_ADD, 64'hffffffffffffffff, 64'd1, 0, 64'd0);
    check_integer(OP_SMIN, 64'h8000000000000000, 64'h7fffffffffffffff, 0, 64'h8000000000000000);
    check_integer(OP_SMAX, 64'h8000000000000000, 64'h7fffffffffffffff, 0, 64'h7fffffffffffffff);
    check_integer(OP_UMIN, 64'h8000000000000000, 64'h7fffffffffffffff, 0, 64'h7fffffffffffffff);
    check_integer(OP_UMAX, 64'h8000000000000000, 64'h7fffffffffffffff, 0, 64'h8000000000000000);
    check_integer(OP_SMIN, 64'hffffffffffffffff, 64'd0, 0, 64'hffffffffffffffff);
    check_integer(OP_UMAX, 64'hffffffffffffffff, 64'd0, 0, 64'hffffffffffffffff);
    check_integer(OP_AND, 64'hf0f0f0f0f0f0f0f0, 64'h0ff00ff00ff00ff0, 0, 64'h00f000f000f000f0);
    check_integer(OP_OR, 64'hf0f0f0f0f0f0f0f0, 64'h0ff00ff00ff00ff0, 0, 64'hfff0fff0fff0fff0);
    check_integer(OP_XOR, 64'hf0f0f0f0f0f0f0f0, 64'h0ff00ff00ff00ff0, 0, 64'hff00ff00ff00ff00);
    check_integer(OP_SWAP, 64'h1234, 64'h5678, 64'h1234, 64'h5678);
    check_integer(OP_CAS, 64'h1234, 64'h5678, 64'h1234, 64'h5678);
    check_integer(OP_CAS, 64'h1234, 64'h5678, 64'h1235, 64'h1234);
    check_integer(OP_FADD, 64'hdeadbeef3f800000, 64'h123456783f800000, 0, 64'hdeadbeef40000000);

    // page hash and bias placement
    for (int slice = 0; slice < 4; slice++) begin
      for (int number = 0; number < 64; number++) begin
        if (page_slice(page_in_slice(slice, number)) != slice[1:0]) begin
          errors++;
          $display("ERROR page %0d of slice %0d hashes elsewhere", number, slice);
        end
      end
    end
    if (slice_of(48'h0000_0000_1000) != 2'd1 || slice_of(48'h0000_0000_2000) != 2'd2) begin
      errors++;
      $display("ERROR page hash of pages 1 and 2");
    end

    $display("%0d vectors, %0d errors", VECTORS, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
