// Six nested loop counters that step once per issue.
// Each level counts down the iterations left before its wrap and keeps the last one in a registered flag, which keeps
// the wrap cascade at issue down to a short AND chain. A level wraps on its trip count whatever its value, and the wrap
// of the level that LOOP.OUTER names ends the program.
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

  // Wrap cascade
  logic [5:0]        last;
  logic [5:0]        level_advance;
  logic [5:0]        level_wrap;

  assign level_advance[0] = advance;

  for (genvar k = 0; k < 6; k++) begin : gen_wrap
    assign level_wrap[k] = level_advance[k] && last[k];
    if (k < 5) begin : gen_carry
      assign level_advance[k+1] = level_wrap[k] && level_used[k+1];
    end
  end

  // The next issue is the program's last when every used level is at its last iteration. This flag leaves out
  // the issue itself, which keeps the round trip between the issue unit and the chain out of the cycle.
  assign program_last = &(last | ~level_used);

  // Levels
  logic [5:0][31:0] value;
  logic [5:0][31:0] remaining;

  for (genvar k = 0; k < 6; k++) begin : gen_level
    logic [31:0] first_remaining;
    logic        first_last;

    // A trip count of zero stands for 2^32, and the subtraction wraps to exactly that count.
    assign first_remaining = trip[k] - 1'b1;
    assign first_last = trip[k] == 32'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value[k] <= '0;
        remaining[k] <= '0;
        last[k] <= 1'b0;
      end else if (start || level_wrap[k]) begin
        value[k] <= '0;
        remaining[k] <= first_remaining;
        last[k] <= first_last;
      end else if (level_advance[k]) begin
        value[k] <= value[k] + stride[k];
        remaining[k] <= remaining[k] - 1'b1;
        last[k] <= remaining[k] == 32'd1;
      end
    end
  end

  // Index words, where levels 6 and 7 act as level 5
  assign index0 = value[index0_level > 3'd5 ? 3'd5 : index0_level];
  assign index1 = value[index1_level > 3'd5 ? 3'd5 : index1_level];

endmodule
