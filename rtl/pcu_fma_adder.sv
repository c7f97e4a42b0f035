// Compound adder of the FMA: x + y and x + y + 1 from one Kogge-Stone prefix tree.
// The second sum serves the end-around carry of an effective subtraction and costs one more gate per bit.
module pcu_fma_adder (
  input  logic [53:0] x,
  input  logic [53:0] y,
  output logic [53:0] sum,
  output logic [53:0] sum_plus_one,
  output logic        carry_out
);

  localparam int WIDTH = 54;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0]            half_sum;
  logic [LEVELS:0][WIDTH-1:0]  generate_prefix;
  logic [LEVELS:0][WIDTH-1:0]  propagate_prefix;
  logic [WIDTH-1:0]            carry_in_zero;
  logic [WIDTH-1:0]            carry_in_one;

  assign half_sum = x ^ y;
  assign generate_prefix[0] = x & y;
  assign propagate_prefix[0] = x | y;

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int DISTANCE = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i >= DISTANCE) begin : gen_merge
        assign generate_prefix[level+1][i] = generate_prefix[level][i]
                                           | (propagate_prefix[level][i] & generate_prefix[level][i-DISTANCE]);
        assign propagate_prefix[level+1][i] = propagate_prefix[level][i] & propagate_prefix[level][i-DISTANCE];
      end else begin : gen_pass
        assign generate_prefix[level+1][i] = generate_prefix[level][i];
        assign propagate_prefix[level+1][i] = propagate_prefix[level][i];
      end
    end
  end

  // Carries into each bit
  assign carry_in_zero = {generate_prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_in_one = {generate_prefix[LEVELS][WIDTH-2:0] | propagate_prefix[LEVELS][WIDTH-2:0], 1'b1};

  assign sum = half_sum ^ carry_in_zero;
  assign sum_plus_one = half_sum ^ carry_in_one;
  assign carry_out = generate_prefix[LEVELS][WIDTH-1];

endmodule
