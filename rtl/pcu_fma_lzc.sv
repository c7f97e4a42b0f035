// Leading-zero count of the FMA sum, a binary tree over 64 bits.
// The sum is padded below with a one, so an all-zero sum counts 54 and needs no flag of its own.
module pcu_fma_lzc (
  input  logic [53:0] value,
  output logic [5:0]  count
);

  logic [63:0]      padded;
  logic [31:0]      valid_1;
  logic [31:0][0:0] count_1;
  logic [15:0]      valid_2;
  logic [15:0][1:0] count_2;
  logic [7:0]       valid_3;
  logic [7:0][2:0]  count_3;
  logic [3:0]       valid_4;
  logic [3:0][3:0]  count_4;
  logic             valid_upper;
  logic [1:0][4:0]  count_5;

  assign padded = {value, 1'b1, 9'b0};

  // Pairs of bits
  for (genvar i = 0; i < 32; i++) begin : gen_pair
    assign valid_1[i] = padded[2*i+1] | padded[2*i];
    assign count_1[i] = ~padded[2*i+1];
  end

  // Merge halves, upper half first
  for (genvar i = 0; i < 16; i++) begin : gen_merge_2
    assign valid_2[i] = valid_1[2*i+1] | valid_1[2*i];
    assign count_2[i] = valid_1[2*i+1] ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
  end

  for (genvar i = 0; i < 8; i++) begin : gen_merge_3
    assign valid_3[i] = valid_2[2*i+1] | valid_2[2*i];
    assign count_3[i] = valid_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : gen_merge_4
    assign valid_4[i] = valid_3[2*i+1] | valid_3[2*i];
    assign count_4[i] = valid_3[2*i+1] ? {1'b0, count_3[2*i+1]} : {1'b1, count_3[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : gen_merge_5
    assign count_5[i] = valid_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
  end

  // The padding bit keeps the lower half valid
  assign valid_upper = valid_4[3] | valid_4[2];
  assign count = valid_upper ? {1'b0, count_5[1]} : {1'b1, count_5[0]};

endmodule
