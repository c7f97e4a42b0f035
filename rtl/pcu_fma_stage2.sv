// Second cycle of FMA, FADD and FSUB: end-around carry, normalize, round to nearest even, and the special cases.
// The anticipated count leaves the leading one at bit 53 or bit 52, and one more place of shift corrects the second
// case. The exponent is unbounded until after rounding, and only then is the result flushed below 2^-126 or
// saturated to infinity at 2^128.
module pcu_fma_stage2 (
  input  logic [53:0]        sum,
  input  logic [53:0]        sum_plus_one,
  input  logic               take_plus_one,
  input  logic               take_complement,
  input  logic [5:0]         leading_zeros,
  input  logic signed [10:0] exponent_base,
  input  logic               sign,
  input  logic               zero_sign,
  input  logic               nan,
  input  logic               infinity,
  input  logic               infinity_sign,
  output logic [31:0]        result
);

  logic [53:0]        magnitude;
  logic               zero;
  logic               special;
  logic [31:0]        special_result;
  logic [25:0]        shifted;
  logic               correction;
  logic [23:0]        normalized;
  logic [22:0]        significand;
  logic               round_bit;
  logic [28:0]        set_above;
  logic               sticky;
  logic               round_up;
  logic [5:0][22:0]   ones_prefix;
  logic [22:0]        incremented;
  logic               round_carry;
  logic [22:0]        fraction;
  logic signed [10:0] exponent_low;
  logic signed [10:0] exponent_middle;
  logic signed [10:0] exponent_high;
  logic signed [10:0] exponent_at [3];
  logic [2:0]         overflow_at;
  logic [2:0]         underflow_at;
  logic [1:0]         exponent_select;
  logic [7:0]         exponent;
  logic               overflow;
  logic               underflow;
  logic [31:0]        normal_result;

  // End-around carry
  always_comb begin
    if (take_plus_one) begin
      magnitude = sum_plus_one;
    end else if (take_complement) begin
      magnitude = ~sum;
    end else begin
      magnitude = sum;
    end
  end

  // Special results
  assign zero = ~|magnitude;
  assign special = nan | infinity | zero;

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
  assign shifted = 26'((magnitude << leading_zeros) >> 28);
  assign correction = ~shifted[25];
  assign normalized = correction ? shifted[23:0] : shifted[24:1];
  assign significand = normalized[23:1];
  assign round_bit = normalized[0];

  // Sticky bit without the count
  // Magnitude bit i lies below the round bit when some bit at i + 25 or above is set, so the sticky bit comes from
  // the unshifted magnitude in parallel with the shift.
  for (genvar i = 0; i < 29; i++) begin : gen_sticky
    assign set_above[i] = |magnitude[53:i+25];
  end

  assign sticky = |(magnitude[28:0] & set_above);

  // Round
  assign round_up = round_bit & (sticky | significand[0]);

  // Prefix AND of the fraction for the increment
  assign ones_prefix[0] = significand;

  for (genvar level = 0; level < 5; level++) begin : gen_ones
    localparam int DISTANCE = 1 << level;
    for (genvar i = 0; i < 23; i++) begin : gen_bit
      if (i >= DISTANCE) begin : gen_merge
        assign ones_prefix[level+1][i] = ones_prefix[level][i] & ones_prefix[level][i-DISTANCE];
      end else begin : gen_pass
        assign ones_prefix[level+1][i] = ones_prefix[level][i];
      end
    end
  end

  assign incremented = significand ^ {ones_prefix[5][21:0], 1'b1};
  assign round_carry = round_up & ones_prefix[5][22];
  assign fraction = round_up ? incremented : significand;

  // Exponent
  // The correction takes one off and the rounding carry adds one, so three values cover every case, and each is
  // ready from the register before the shift ends.
  assign exponent_middle = exponent_base - 11'(leading_zeros);
  assign exponent_low = exponent_middle - 11'sd1;
  assign exponent_high = exponent_middle + 11'sd1;

  for (genvar v = 0; v < 3; v++) begin : gen_range
    assign overflow_at[v] = exponent_at[v] >= 11'sd255;
    assign underflow_at[v] = exponent_at[v] <= 11'sd0;
  end

  assign exponent_at[0] = exponent_low;
  assign exponent_at[1] = exponent_middle;
  assign exponent_at[2] = exponent_high;

  always_comb begin
    case ({correction, round_carry})
      2'b10: exponent_select = 2'd0;
      2'b01: exponent_select = 2'd2;
      default: exponent_select = 2'd1;
    endcase
  end

  assign exponent = exponent_at[exponent_select][7:0];
  assign overflow = overflow_at[exponent_select];
  assign underflow = underflow_at[exponent_select];

  // Result select
  always_comb begin
    if (overflow) begin
      normal_result = {sign, 8'hFF, 23'b0};
    end else if (underflow) begin
      normal_result = {sign, 31'b0};
    end else begin
      normal_result = {sign, exponent, fraction};
    end
  end

  assign result = special ? special_result : normal_result;

endmodule
