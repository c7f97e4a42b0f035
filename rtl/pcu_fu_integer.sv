// Single-cycle operations of the function unit: integer add and subtract, compares, minimum and maximum, logic, PASS.
// Floating-point operands are flushed here too, and -0 orders below +0 for FMIN and FMAX only.
module pcu_fu_integer
  import pcu_pkg::*;
(
  input  logic [4:0]  opcode,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [31:0] difference;
  logic        signed_less;
  logic        unsigned_less;
  logic        equal;

  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        unordered;
  logic [31:0] flushed_a;
  logic [31:0] flushed_b;
  logic        magnitude_less;
  logic        magnitude_equal;
  logic        float_less;
  logic        both_zero;
  logic        float_equal;
  logic [31:0] float_minimum;
  logic [31:0] float_maximum;

  // Integer
  assign sum = operand_a + operand_b;
  assign difference = operand_a - operand_b;
  assign unsigned_less = operand_a < operand_b;
  assign signed_less = (operand_a[31] != operand_b[31]) ? operand_a[31] : unsigned_less;
  assign equal = operand_a == operand_b;

  // Floating-point decode
  assign a_zero = operand_a[30:23] == 8'd0;
  assign b_zero = operand_b[30:23] == 8'd0;
  assign a_nan = (operand_a[30:23] == 8'hFF) & (operand_a[22:0] != 23'd0);
  assign b_nan = (operand_b[30:23] == 8'hFF) & (operand_b[22:0] != 23'd0);
  assign unordered = a_nan | b_nan;
  assign flushed_a = a_zero ? {operand_a[31], 31'b0} : operand_a;
  assign flushed_b = b_zero ? {operand_b[31], 31'b0} : operand_b;

  // Sign-magnitude order, with -0 below +0
  assign magnitude_less = flushed_a[30:0] < flushed_b[30:0];
  assign magnitude_equal = flushed_a[30:0] == flushed_b[30:0];

  always_comb begin
    if (flushed_a[31] != flushed_b[31]) begin
      float_less = flushed_a[31];
    end else if (flushed_a[31]) begin
      float_less = ~magnitude_less & ~magnitude_equal;
    end else begin
      float_less = magnitude_less;
    end
  end

  assign float_minimum = float_less ? flushed_a : flushed_b;
  assign float_maximum = float_less ? flushed_b : flushed_a;

  // Compares treat the two zeros as equal
  assign both_zero = a_zero & b_zero;
  assign float_equal = both_zero | (flushed_a == flushed_b);

  // Result select
  always_comb begin
    case (opcode)
      OP_PASS: result = operand_a;
      OP_IADD: result = sum;
      OP_ISUB: result = difference;
      OP_FMIN: result = unordered ? 32'h7FC0_0000 : float_minimum;
      OP_FMAX: result = unordered ? 32'h7FC0_0000 : float_maximum;
      OP_IMIN: result = signed_less ? operand_a : operand_b;
      OP_IMAX: result = signed_less ? operand_b : operand_a;
      OP_FEQ: result = {31'b0, ~unordered & float_equal};
      OP_FLT: result = {31'b0, ~unordered & ~both_zero & float_less};
      OP_FLE: result = {31'b0, ~unordered & (both_zero | float_less | float_equal)};
      OP_IEQ: result = {31'b0, equal};
      OP_ILT: result = {31'b0, signed_less};
      OP_ILTU: result = {31'b0, unsigned_less};
      OP_AND: result = operand_a & operand_b;
      OP_OR: result = operand_a | operand_b;
      OP_XOR: result = operand_a ^ operand_b;
      default: result = 32'b0;
    endcase
  end

endmodule
