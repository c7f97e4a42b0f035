// Six nested loop counters that step once per issue.
// Each level counts down the iterations left before its wrap and keeps the last one in a registered flag, so the
// decision to step or wrap is ready before the issue arrives. A level wraps on its trip count whatever its value, and
// the wrap of the level that LOOP.OUTER names ends the program.
module pcu_counter_chain (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            advance,
  input  logic [5:0][31:0] trip,
  input  logic [5:0][31:0] stride,
  input  logic [2:0]      outer,
  input  logic [2:0]      index0_level,
  input  logic [2:0]      index1_level,
  output logic            program_last,
  output logic [31:0]     index0,
  output logic [31:0]     index1
);

  // Levels above OUTER never advance
  logic [5:0] level_used;

  assign level_used[0] = 1'b1;

  for (genvar k = 1; k < 6; k++) begin : gen_used
    assign level_used[k] = outer >= 3'(k);
  end

  // Carry into each level
  // A level steps at an issue when every used level inside it is at its last iteration. That condition comes from
  // registers alone, so the late issue signal meets it in one AND gate instead of rippling through the levels.
  logic [5:0] last;
  logic [5:0] carry;

  assign carry[0] = 1'b1;

  for (genvar k = 1; k < 6; k++) begin : gen_carry
    assign carry[k] = carry[k-1] && last[k-1] && level_used[k];
  end

  // The next issue is the program's last when every used level is at its last iteration. This flag leaves out
  // the issue itself, which keeps the round trip between the issue unit and the chain out of the cycle.
  assign program_last = &(last | ~level_used);

  // Levels
  logic [5:0][31:0] value;
  logic [5:0][31:0] remaining;

  for (genvar k = 0; k < 6; k++) begin : gen_level
    logic        level_advance;
    logic [31:0] first_remaining;
    logic        first_last;
    logic [31:0] next_value;
    logic [31:0] next_remaining;
    logic        next_last;

    assign level_advance = advance && carry[k];

    // A trip count of zero stands for 2^32, and the subtraction wraps to exactly that count.
    assign first_remaining = trip[k] - 1'b1;
    assign first_last = trip[k] == 32'd1;

    // A level at its last iteration wraps
    assign next_value = last[k] ? '0 : value[k] + stride[k];
    assign next_remaining = last[k] ? first_remaining : remaining[k] - 1'b1;
    assign next_last = last[k] ? first_last : remaining[k] == 32'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value[k] <= '0;
        remaining[k] <= '0;
        last[k] <= 1'b0;
      end else if (start) begin
        value[k] <= '0;
        remaining[k] <= first_remaining;
        last[k] <= first_last;
      end else if (level_advance) begin
        value[k] <= next_value;
        remaining[k] <= next_remaining;
        last[k] <= next_last;
      end
    end
  end

  // Index words, where levels 6 and 7 act as level 5
  assign index0 = value[index0_level > 3'd5 ? 3'd5 : index0_level];
  assign index1 = value[index1_level > 3'd5 ? 3'd5 : index1_level];

endmodule
