// Function unit of one stage, two cycles from its input register to the result.
// The first cycle forms the exact FMA or FADD sum and every single-cycle result, and the internal register holds
// them. The second cycle normalizes and rounds the sum and selects the result. The opcode is static while a program
// runs, so both cycles decode it directly.
module pcu_fu
  import pcu_pkg::*;
(
  input  logic        clk,
  input  logic [4:0]  opcode,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] result
);

  logic [53:0]        sum;
  logic [53:0]        sum_plus_one;
  logic               take_plus_one;
  logic               take_complement;
  logic [5:0]         leading_zeros;
  logic signed [10:0] exponent_base;
  logic               sign;
  logic               zero_sign;
  logic               nan;
  logic               infinity;
  logic               infinity_sign;
  logic [31:0]        single_result;

  logic [53:0]        sum_q;
  logic [53:0]        sum_plus_one_q;
  logic               take_plus_one_q;
  logic               take_complement_q;
  logic [5:0]         leading_zeros_q;
  logic signed [10:0] exponent_base_q;
  logic               sign_q;
  logic               zero_sign_q;
  logic               nan_q;
  logic               infinity_q;
  logic               infinity_sign_q;
  logic [31:0]        single_result_q;

  logic               float_arithmetic;
  logic [31:0]        float_result;

  // First cycle
  pcu_fma_stage1 stage1 (
    .opcode(opcode),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .sum(sum),
    .sum_plus_one(sum_plus_one),
    .take_plus_one(take_plus_one),
    .take_complement(take_complement),
    .leading_zeros(leading_zeros),
    .exponent_base(exponent_base),
    .sign(sign),
    .zero_sign(zero_sign),
    .nan(nan),
    .infinity(infinity),
    .infinity_sign(infinity_sign)
  );

  pcu_fu_integer single (
    .opcode(opcode),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .result(single_result)
  );

  // Internal register
  always_ff @(posedge clk) begin
    sum_q <= sum;
    sum_plus_one_q <= sum_plus_one;
    take_plus_one_q <= take_plus_one;
    take_complement_q <= take_complement;
    leading_zeros_q <= leading_zeros;
    exponent_base_q <= exponent_base;
    sign_q <= sign;
    zero_sign_q <= zero_sign;
    nan_q <= nan;
    infinity_q <= infinity;
    infinity_sign_q <= infinity_sign;
    single_result_q <= single_result;
  end

  // Second cycle
  pcu_fma_stage2 stage2 (
    .sum(sum_q),
    .sum_plus_one(sum_plus_one_q),
    .take_plus_one(take_plus_one_q),
    .take_complement(take_complement_q),
    .leading_zeros(leading_zeros_q),
    .exponent_base(exponent_base_q),
    .sign(sign_q),
    .zero_sign(zero_sign_q),
    .nan(nan_q),
    .infinity(infinity_q),
    .infinity_sign(infinity_sign_q),
    .result(float_result)
  );

  assign float_arithmetic = (opcode == OP_FMA) | (opcode == OP_FADD) | (opcode == OP_FSUB);
  assign result = float_arithmetic ? float_result : single_result_q;

endmodule
