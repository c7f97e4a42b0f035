// One lane stage: bank s, operand select, function unit s and the two copy delays of bank s.
// A vector spends three cycles here, one in each register rank: the bank with its cross-lane register, the FU input
// register with the first copy delay, and the FU internal register with the second copy delay. Each rank has its own
// clock gate, enabled by the valid bit of the vector about to enter it. The FU result and the second copy delay leave
// the stage together and are written into the next bank, or into the tile output register after the last stage.
module pcu_stage
  import pcu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [4:0]                             opcode,
  input  logic [2:0][3:0]                        select,
  input  logic [2:0]                             xlane_entry,
  input  logic [WORD_WIDTH-1:0]                  immediate,
  input  logic                                   write_valid,
  input  logic [2:0]                             write_destination,
  input  logic [WORD_WIDTH-1:0]                  write_result,
  input  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] write_copy,
  input  logic [PARTNERS-1:0][WORD_WIDTH-1:0]    partner_xlane,
  output logic [WORD_WIDTH-1:0]                  xlane,
  output logic                                   result_valid,
  output logic [WORD_WIDTH-1:0]                  result,
  output logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] copy
);

  logic bank_valid;
  logic operand_valid;
  logic bank_clk;
  logic operand_clk;
  logic internal_clk;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
      operand_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      bank_valid <= write_valid;
      operand_valid <= bank_valid;
      result_valid <= operand_valid;
    end
  end

  // Rank clock gates
  pcu_clock_gate bank_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  pcu_clock_gate operand_gate (
    .clk(clk),
    .enable(bank_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  pcu_clock_gate internal_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(internal_clk)
  );

  // Bank and cross-lane register
  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] entries;
  logic [2:0][WORD_WIDTH-1:0]              read_data;

  pcu_bank bank (
    .clk(bank_clk),
    .copy_in(write_copy),
    .result(write_result),
    .destination(write_destination),
    .xlane_entry(xlane_entry),
    .read_entry({select[2][2:0], select[1][2:0], select[0][2:0]}),
    .entries(entries),
    .read_data(read_data),
    .xlane(xlane)
  );

  // Operand select
  logic [2:0][WORD_WIDTH-1:0] operand_next;
  logic [2:0][WORD_WIDTH-1:0] operand;

  for (genvar k = 0; k < 3; k++) begin : gen_operand
    pcu_operand_select operand_select (
      .select(select[k]),
      .bank_read(read_data[k]),
      .immediate(immediate),
      .partner(partner_xlane),
      .operand(operand_next[k])
    );
  end

  // FU input register and first copy delay
  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] copy_first;

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
    copy_first <= entries;
  end

  // Function unit and second copy delay
  pcu_fu fu (
    .clk(internal_clk),
    .opcode(opcode),
    .operand_a(operand[0]),
    .operand_b(operand[1]),
    .operand_c(operand[2]),
    .result(result)
  );

  always_ff @(posedge internal_clk) begin
    copy <= copy_first;
  end

endmodule
