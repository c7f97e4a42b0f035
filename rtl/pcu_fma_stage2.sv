// Second cycle of FMA, FADD and FSUB: leading-zero count, normalize, round to nearest even, and the special cases.
// The exponent is unbounded until after rounding, and only then is the result flushed below 2^-126 or saturated to
// infinity at 2^128.
module pcu_fma_stage2 (
  input  logic [53:0]        magnitude,
  input  logic signed [10:0] exponent_base,
  input  logic               sign,
  input  logic               zero_sign,
  input  logic               nan,
  input  logic               infinity,
  input  logic               infinity_sign,
  output logic [31:0]        result
);

  logic [5:0]         leading_zeros;
  logic [6:0][53:0]   normalization;
  logic [53:0]        normalized;
  logic [23:0]        significand;
  logic               round_bit;
  logic [28:0]        sticky_mask;
  logic               sticky;
  logic               round_up;
  logic [24:0]        incremented;
  logic               round_carry;
  logic [22:0]        fraction;
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_next;
  logic [7:0]         exponent_field;
  logic signed [10:0] count;
  logic signed [10:0] overflow_limit;
  logic signed [10:0] overflow_limit_next;
  logic signed [10:0] underflow_limit_next;
  logic               overflow;
  logic               underflow;
  logic               special;
  logic [31:0]        special_result;
  logic [31:0]        normal_result;

  pcu_fma_lzc lzc (
    .value(magnitude),
    .count(leading_zeros)
  );

  // Special results
  assign special = nan | infinity | (leading_zeros == 6'd54);

  always_comb begin
    if (nan) begin
      special_result = 32'h7FC0_0000;
    end else if (infinity) begin
      special_result = {infinity_sign, 8'hFF, 23'b0};
    end else begin
      special_result = {zero_sign, 31'b0};
    end
  end

  // Normalize
  // The shifter takes the high count bits first, as the count tree settles from the top down.
  assign normalization[0] = magnitude;

  for (genvar k = 0; k < 6; k++) begin : gen_normalization
    assign normalization[k+1] = leading_zeros[5-k] ? normalization[k] << (32 >> k) : normalization[k];
  end

  assign normalized = normalization[6];
  assign significand = normalized[53:30];
  assign round_bit = normalized[29];

  // Sticky bits from the unshifted magnitude, in parallel with the shift
  for (genvar i = 0; i < 29; i++) begin : gen_sticky_mask
    assign sticky_mask[i] = leading_zeros < 6'(29 - i);
  end

  assign sticky = |(magnitude[28:0] & sticky_mask);

  // Round
  assign round_up = round_bit & (sticky | significand[0]);
  assign incremented = {1'b0, significand} + 25'd1;
  assign round_carry = round_up & incremented[24];
  assign fraction = round_up ? incremented[22:0] : significand[22:0];

  // Exponent for both outcomes of the rounding carry
  // The range checks compare the count with limits taken from the exponent base, so they need no subtraction
  // after the count tree.
  assign exponent = exponent_base - 11'(leading_zeros);
  assign exponent_next = exponent_base + 11'sd1 - 11'(leading_zeros);
  assign exponent_field = round_carry ? exponent_next[7:0] : exponent[7:0];

  assign count = 11'(leading_zeros);
  assign overflow_limit = exponent_base - 11'sd255;
  assign overflow_limit_next = exponent_base - 11'sd254;
  assign underflow_limit_next = exponent_base + 11'sd1;
  assign overflow = round_carry ? (count <= overflow_limit_next) : (count <= overflow_limit);
  assign underflow = round_carry ? (count >= underflow_limit_next) : (count >= exponent_base);

  // Result select
  always_comb begin
    if (overflow) begin
      normal_result = {sign, 8'hFF, 23'b0};
    end else if (underflow) begin
      normal_result = {sign, 31'b0};
    end else begin
      normal_result = {sign, exponent_field, fraction};
    end
  end

  assign result = special ? special_result : normal_result;

endmodule
