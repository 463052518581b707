module aou_alu_int
  import aou_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [63:0] old_value,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [63:0] new_value
);

  logic [63:0] sum;
  logic        unsigned_less;
  logic        signed_less;
  logic        compare_equal;

  assign sum = old_value + operand;

  // one magnitude comparator serves both signed and unsigned min and max
  assign unsigned_less = old_value < operand;
  assign signed_less = (old_value[63] ^ operand[63]) ? old_value[63] : unsigned_less;
  assign compare_equal = old_value == compare;

  always_comb begin
    case (opcode)
      OP_ADD: new_value = sum;
      OP_SMIN: new_value = signed_less ? old_value : operand;
      OP_SMAX: new_value = signed_less ? operand : old_value;
      OP_UMIN: new_value = unsigned_less ? old_value : operand;
      OP_UMAX: new_value = unsigned_less ? operand : old_value;
      OP_AND: new_value = old_value & operand;
      OP_OR: new_value = old_value | operand;
      OP_XOR: new_value = old_value ^ operand;
      OP_SWAP: new_value = operand;
      OP_CAS: new_value = compare_equal ? operand : old_value;
      default: new_value = old_value;
    endcase
  end

endmodule
