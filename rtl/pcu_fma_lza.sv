// Leading-zero anticipation of the FMA sum, from the adder inputs and in parallel with the adder.
// The inputs are read as 55-bit two's-complement numbers whose sum is the signed result (or the result minus one),
// and the indicator string marks the leading digit of that sum exactly or one place too high. The count therefore
// normalizes the sum to bit 53 or bit 52, and the second cycle corrects the last place.
module pcu_fma_lza (
  input  logic [53:0] x,
  input  logic [53:0] y,
  input  logic        y_sign,
  output logic [5:0]  count
);

  logic [55:0] a;
  logic [55:0] b;
  logic [54:0] propagate_above;
  logic [54:0] generate_bit;
  logic [54:0] kill;
  logic [54:0] generate_below;
  logic [54:0] kill_below;
  logic [54:0] indicator;

  // Operands with one extra sign bit, so the indicator also covers a leading one at bit 53
  assign a = {2'b0, x};
  assign b = {y_sign, y_sign, y};

  assign propagate_above = a[55:1] ^ b[55:1];
  assign generate_bit = a[54:0] & b[54:0];
  assign kill = ~a[54:0] & ~b[54:0];
  assign generate_below = {generate_bit[53:0], 1'b0};
  assign kill_below = {kill[53:0], 1'b1};

  // Indicator string
  for (genvar i = 0; i < 55; i++) begin : gen_indicator
    assign indicator[i] = propagate_above[i]
                        ? ((generate_bit[i] & ~kill_below[i]) | (kill[i] & ~generate_below[i]))
                        : ((kill[i] & ~kill_below[i]) | (generate_bit[i] & ~generate_below[i]));
  end

  // A mark at bit 54 means a leading one at bit 53, which needs no shift
  pcu_fma_lzc lzc (
    .value({indicator[54] | indicator[53], indicator[52:0]}),
    .count(count)
  );

endmodule
