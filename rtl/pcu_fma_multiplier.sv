// BF16 significand product of the FMA, left in carry-save form.
// The eight partial products are reduced by four rows of 3:2 counters. No carry is dropped on the way, so every row
// stays below 2^16 and the two outputs add up to the exact product without a carry out of bit 15.
module pcu_fma_multiplier (
  input  logic [7:0]  multiplicand,
  input  logic [7:0]  multiplier,
  output logic [15:0] product_sum,
  output logic [15:0] product_carry
);

  logic [7:0][15:0] partial;
  logic [15:0]      sum_a;
  logic [15:0]      carry_a;
  logic [15:0]      sum_b;
  logic [15:0]      carry_b;
  logic [15:0]      sum_c;
  logic [15:0]      carry_c;
  logic [15:0]      sum_d;
  logic [15:0]      carry_d;
  logic [15:0]      sum_e;
  logic [15:0]      carry_e;

  // Partial products
  for (genvar i = 0; i < 8; i++) begin : gen_partial
    assign partial[i] = 16'({8'b0, multiplicand & {8{multiplier[i]}}} << i);
  end

  // Level 1: rows 0-2 and 3-5, rows 6 and 7 wait
  assign sum_a = partial[0] ^ partial[1] ^ partial[2];
  assign carry_a = 16'({(partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])} << 1);
  assign sum_b = partial[3] ^ partial[4] ^ partial[5];
  assign carry_b = 16'({(partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])} << 1);

  // Level 2
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = 16'({(sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)} << 1);
  assign sum_d = carry_b ^ partial[6] ^ partial[7];
  assign carry_d = 16'({(carry_b & partial[6]) | (carry_b & partial[7]) | (partial[6] & partial[7])} << 1);

  // Level 3
  assign sum_e = sum_c ^ carry_c ^ sum_d;
  assign carry_e = 16'({(sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)} << 1);

  // Level 4
  assign product_sum = sum_e ^ carry_e ^ carry_d;
  assign product_carry = 16'({(sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)} << 1);

endmodule
