// First cycle of FMA, FADD and FSUB: the exact sum in end-around form, with its sign, exponent and anticipated
// leading zeros.
// The product (or A's full significand for FADD) sits at a fixed place in a 54-bit window and only the addend moves,
// shifted right into the window from the top. Addend bits that fall below bit 1 are ORed into bit 0 as a sticky bit.
// An addend more than 27 binades above the product is pinned at the top with the whole product below it, which rounds
// exactly as the true sum does.
module pcu_fma_stage1
  import pcu_pkg::*;
(
  input  logic [4:0]         opcode,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic [31:0]        operand_c,
  output logic [53:0]        sum,
  output logic [53:0]        sum_plus_one,
  output logic               take_plus_one,
  output logic               take_complement,
  output logic [5:0]         leading_zeros,
  output logic signed [10:0] exponent_base,
  output logic               sign,
  output logic               zero_sign,
  output logic               nan,
  output logic               infinity,
  output logic               infinity_sign
);

  logic        fma;
  logic [31:0] addend;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_max;
  logic        b_max;
  logic        c_max;
  logic        a_fraction;
  logic        b_fraction;
  logic        c_fraction;
  logic        product_zero;
  logic        product_infinity;
  logic        product_nan;
  logic        c_infinity;
  logic        product_sign;
  logic        addend_sign;
  logic        effective_subtraction;

  logic [7:0]  multiplicand;
  logic [7:0]  multiplier;
  logic [23:0] significand_a;
  logic [15:0] multiplier_sum;
  logic [15:0] multiplier_carry;
  logic [24:0] product_sum;
  logic [24:0] product_carry;
  logic [53:0] window_sum;
  logic [53:0] window_carry;

  logic signed [10:0] product_exponent;
  logic signed [10:0] shift_offset;
  logic signed [10:0] shift_raw;
  logic               pinned;
  logic               beyond;
  logic [23:0]        addend_significand;
  logic [6:0][52:0]   alignment;
  logic [4:0]         addend_lowest;
  logic               sticky;
  logic [52:0]        fill;
  logic [53:0]        aligned_term;

  logic [53:0] merged_sum;
  logic [54:0] merged_carry;
  logic        adder_carry;
  logic        product_larger;
  logic        carry_sign;
  logic [5:0]  count_sum;
  logic [5:0]  count_sum_plus_one;

  // Operand decode
  assign fma = opcode == OP_FMA;
  assign addend = fma ? operand_c : {operand_b[31] ^ (opcode == OP_FSUB), operand_b[30:0]};
  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign exponent_c = addend[30:23];
  assign a_zero = exponent_a == 8'd0;
  assign b_zero = fma & (exponent_b == 8'd0);
  assign c_zero = exponent_c == 8'd0;
  assign a_max = exponent_a == 8'hFF;
  assign b_max = fma & (exponent_b == 8'hFF);
  assign c_max = exponent_c == 8'hFF;

  // BF16 operands carry only the upper seven fraction bits
  assign a_fraction = fma ? |operand_a[22:16] : |operand_a[22:0];
  assign b_fraction = |operand_b[22:16];
  assign c_fraction = |addend[22:0];

  // Special operands
  assign product_zero = a_zero | b_zero;
  assign product_infinity = (a_max & ~a_fraction) | (b_max & ~b_fraction);
  assign product_nan = (a_max & a_fraction) | (b_max & b_fraction);
  assign c_infinity = c_max & ~c_fraction;
  assign product_sign = operand_a[31] ^ (fma & operand_b[31]);
  assign addend_sign = addend[31];
  assign effective_subtraction = product_sign ^ addend_sign;

  assign nan = product_nan
             | (c_max & c_fraction)
             | (product_infinity & product_zero)
             | (product_infinity & c_infinity & effective_subtraction);
  assign infinity = product_infinity | c_infinity;
  assign infinity_sign = product_infinity ? product_sign : addend_sign;
  assign zero_sign = product_zero & c_zero & product_sign & addend_sign;

  // Product in carry-save form
  // Zero exponents flush the whole significand, fraction bits included.
  assign multiplicand = {8{~a_zero}} & {1'b1, operand_a[22:16]};
  assign multiplier = {8{~b_zero}} & {1'b1, operand_b[22:16]};
  assign significand_a = {24{~a_zero}} & {1'b1, operand_a[22:0]};

  pcu_fma_multiplier product_tree (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .product_sum(multiplier_sum),
    .product_carry(multiplier_carry)
  );

  assign product_sum = fma ? {multiplier_sum, 9'b0} : {1'b0, significand_a};
  assign product_carry = fma ? {multiplier_carry, 9'b0} : 25'b0;
  assign window_sum = {26'b0, product_sum, 3'b0};
  assign window_carry = {26'b0, product_carry, 3'b0};

  // Exponents
  assign product_exponent = fma ? 11'(exponent_a) + 11'(exponent_b) - 11'sd127 : 11'(exponent_a);
  assign shift_offset = fma ? 11'(exponent_b) - 11'sd100 : 11'sd27;
  assign shift_raw = 11'(exponent_a) + shift_offset - 11'(exponent_c);
  assign pinned = ((shift_raw <= 11'sd0) | product_zero) & ~c_zero;
  assign beyond = shift_raw > 11'sd63;
  assign exponent_base = pinned ? 11'(exponent_c) : product_exponent + 11'sd27;

  // Addend alignment
  // The shifter uses the low bits of the raw shift first, as they settle first, and the two clamps come after it.
  // An effective subtraction complements the addend before the shifter, which then shifts in ones. That keeps the
  // inverter row out of the path between the shifter and the 3:2 merge.
  assign addend_significand = {24{~c_zero}} & {1'b1, addend[22:0]};
  assign fill = {53{effective_subtraction}};
  assign alignment[0] = {addend_significand, 29'b0} ^ fill;

  for (genvar k = 0; k < 6; k++) begin : gen_alignment
    assign alignment[k+1] = shift_raw[k] ? {fill[52:53-(1<<k)], alignment[k][52:(1<<k)]} : alignment[k];
  end

  // Sticky bit of the alignment
  // Addend bit j falls to window bit 0 or below once the shift reaches 30 + j. The sticky bit therefore needs only
  // the lowest set bit of the addend, and no OR over the shifted-out bits.
  always_comb begin
    addend_lowest = 5'd23;
    for (int j = 22; j >= 0; j--) begin
      if (addend_significand[j]) begin
        addend_lowest = 5'(j);
      end
    end
  end

  assign sticky = ~c_zero & ({1'b0, shift_raw[5:0]} >= 7'd30 + 7'(addend_lowest));

  always_comb begin
    if (pinned) begin
      aligned_term = {addend_significand, 30'b0} ^ {fill, effective_subtraction};
    end else if (beyond) begin
      aligned_term = {fill, ~c_zero ^ effective_subtraction};
    end else begin
      aligned_term = {alignment[6], sticky ^ effective_subtraction};
    end
  end

  // 3:2 merge
  assign merged_sum = window_sum ^ window_carry ^ aligned_term;
  assign merged_carry = {(window_sum & window_carry) | (window_sum & aligned_term) | (window_carry & aligned_term),
                         1'b0};

  pcu_fma_adder adder (
    .x(merged_sum),
    .y(merged_carry[53:0]),
    .sum(sum),
    .sum_plus_one(sum_plus_one),
    .carry_out(adder_carry)
  );

  // Magnitude selection and sign
  // For a subtraction the adder holds the product minus the addend minus one, modulo 2^54. A carry out means the
  // product is larger, and the end-around carry gives the difference. Without one, the complement of the sum is the
  // addend minus the product. The second cycle applies the choice, to keep the late carry off 54 select lines here.
  assign product_larger = adder_carry | merged_carry[54];
  assign take_plus_one = effective_subtraction & product_larger;
  assign take_complement = effective_subtraction & ~product_larger;
  assign sign = take_complement ? addend_sign : product_sign;

  // Leading zeros
  // A subtraction with the product larger takes the end-around carry, so its anticipation sees the carry vector with
  // bit 0 set, which is otherwise always clear.
  assign carry_sign = effective_subtraction & ~merged_carry[54];

  pcu_fma_lza lza (
    .x(merged_sum),
    .y(merged_carry[53:0]),
    .y_sign(carry_sign),
    .count(count_sum)
  );

  pcu_fma_lza lza_plus_one (
    .x(merged_sum),
    .y({merged_carry[53:1], 1'b1}),
    .y_sign(carry_sign),
    .count(count_sum_plus_one)
  );

  assign leading_zeros = take_plus_one ? count_sum_plus_one : count_sum;

endmodule
