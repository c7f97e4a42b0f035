// Up/down counter that shows only whether it is nonzero
module pcu_up_down_counter #(
  parameter int WIDTH = 8,
  parameter int RESET_VALUE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             up,
  input  logic             down,
  output logic             nonzero
);

  // up and down are usually decided late in the cycle. Both sums are formed from the register alone, and the late
  // inputs only select among them.
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_plus;
  logic [WIDTH-1:0] count_minus;
  logic             more_than_one;
  logic             increment;
  logic             decrement;

  assign count_plus = count + 1'b1;
  assign count_minus = count - 1'b1;
  assign more_than_one = count > WIDTH'(1);
  assign increment = up && !down;
  assign decrement = down && !up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= WIDTH'(RESET_VALUE);
      nonzero <= RESET_VALUE != 0;
    end else if (increment) begin
      count <= count_plus;
      nonzero <= 1'b1;
    end else if (decrement) begin
      count <= count_minus;
      nonzero <= more_than_one;
    end
  end

endmodule
