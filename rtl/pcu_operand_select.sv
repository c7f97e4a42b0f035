// Operand select of one function unit input
module pcu_operand_select
  import pcu_pkg::*;
(
  input  logic [3:0]                      select,
  input  logic [WORD_WIDTH-1:0]           bank_read,
  input  logic [WORD_WIDTH-1:0]           immediate,
  input  logic [PARTNERS-1:0][WORD_WIDTH-1:0] partner,
  output logic [WORD_WIDTH-1:0]           operand
);

  logic                take_bank;
  logic                take_immediate;
  logic [PARTNERS-1:0] take_partner;

  assign take_bank = select < 4'(BANK_ENTRIES);
  assign take_immediate = select == SELECT_IMMEDIATE;

  for (genvar p = 0; p < PARTNERS; p++) begin : gen_partner
    assign take_partner[p] = select == SELECT_PARTNER0 + 4'(p);
  end

  // One AND-OR level after the bank read port, with zero as the default for 7 and 12 to 15
  always_comb begin
    operand = (bank_read & {WORD_WIDTH{take_bank}}) | (immediate & {WORD_WIDTH{take_immediate}});
    for (int p = 0; p < PARTNERS; p++) begin
      operand = operand | (partner[p] & {WORD_WIDTH{take_partner[p]}});
    end
  end

endmodule
