// Second cycle of FMA, FADD and FSUB: normalize, round to nearest even, and apply the special cases.
// The exponent is unbounded until after rounding, and only then is the result flushed below 2^-126 or saturated to
// infinity at 2^128.
module pcu_fma_stage2 (
  input  logic [53:0]        magnitude,
  input  logic [5:0]         leading_zeros,
  input  logic signed [10:0] exponent_base,
  input  logic               sign,
  input  logic               zero_sign,
  input  logic               nan,
  input  logic               infinity,
  input  logic               infinity_sign,
  output logic [31:0]        result
);

  logic [53:0]        normalized;
  logic [23:0]        significand;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [24:0]        incremented;
  logic               round_carry;
  logic [22:0]        fraction;
  logic signed [10:0] exponent;
  logic signed [10:0] exponent_rounded;
  logic               zero;
  logic               overflow;
  logic               underflow;

  // Normalize
  assign normalized = magnitude << leading_zeros;
  assign significand = normalized[53:30];
  assign round_bit = normalized[29];
  assign sticky = |normalized[28:0];
  assign zero = leading_zeros == 6'd54;
  assign exponent = exponent_base - 11'(leading_zeros);

  // Round
  assign round_up = round_bit & (sticky | significand[0]);
  assign incremented = {1'b0, significand} + 25'd1;
  assign round_carry = round_up & incremented[24];
  assign fraction = round_up ? incremented[22:0] : significand[22:0];
  assign exponent_rounded = exponent + 11'(round_carry);

  // Range
  assign overflow = exponent_rounded >= 11'sd255;
  assign underflow = exponent_rounded <= 11'sd0;

  // Result select
  always_comb begin
    if (nan) begin
      result = 32'h7FC0_0000;
    end else if (infinity) begin
      result = {infinity_sign, 8'hFF, 23'b0};
    end else if (zero) begin
      result = {zero_sign, 31'b0};
    end else if (overflow) begin
      result = {sign, 8'hFF, 23'b0};
    end else if (underflow) begin
      result = {sign, 31'b0};
    end else begin
      result = {sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
