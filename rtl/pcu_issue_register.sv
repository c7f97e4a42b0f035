// Issue register: the issue word that goes to every tile.
// The macros return a vector in the cycle after its issue, and the scalar heads and index words wait one cycle in a
// delay register to meet it here. Fields of FIFOs that the program does not read are forced to zero, to keep stale or
// unknown data out of the lanes.
module pcu_issue_register (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            issue,
  input  logic [5:0]      read_enable,
  input  logic [255:0]    vector0,
  input  logic [255:0]    vector1,
  input  logic [3:0][31:0] scalar_head,
  input  logic [31:0]     index0,
  input  logic [31:0]     index1,
  output logic            in_valid,
  output logic [255:0]    in_vector0,
  output logic [255:0]    in_vector1,
  output logic [127:0]    in_scalar,
  output logic [63:0]     in_index
);

  // Delay register
  logic        delay_valid;
  logic [127:0] delay_scalar;
  logic [63:0] delay_index;
  logic        delay_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= issue;
    end
  end

  pcu_clock_gate delay_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : gen_scalar
    always_ff @(posedge delay_clk) begin
      delay_scalar[32*j+:32] <= scalar_head[j] & {32{read_enable[2+j]}};
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_index <= {index1, index0};
  end

  // Issue register
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= delay_valid;
    end
  end

  pcu_clock_gate word_gate (
    .clk(clk),
    .enable(delay_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    in_vector0 <= vector0 & {256{read_enable[0]}};
    in_vector1 <= vector1 & {256{read_enable[1]}};
    in_scalar <= delay_scalar;
    in_index <= delay_index;
  end

endmodule
