// Operand bank of one stage.
// Six entries in flops, written on the bank's own gated clock from the copy port, or from the result port on the
// destination entry. The cross-lane register captures the new value of its entry on the same edge, so it is built from
// the write data and not from the entry flops. That keeps each entry flop at four loads: three read ports and the copy
// delay of the stage.
module pcu_bank
  import pcu_pkg::*;
(
  input  logic                                clk,
  input  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] copy_in,
  input  logic [WORD_WIDTH-1:0]               result,
  input  logic [2:0]                          destination,
  input  logic [2:0]                          xlane_entry,
  input  logic [2:0][2:0]                     read_entry,
  output logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] entries,
  output logic [2:0][WORD_WIDTH-1:0]          read_data,
  output logic [WORD_WIDTH-1:0]               xlane
);

  logic [BANK_ENTRIES-1:0]  write_result;
  logic [BANK_ENTRIES-1:0]  xlane_hit;
  logic [BANK_ENTRIES-1:0]  xlane_from_copy;
  logic                     xlane_from_result;
  logic [WORD_WIDTH-1:0]    xlane_copy;

  // Write port decode
  for (genvar e = 0; e < BANK_ENTRIES; e++) begin : gen_decode
    assign write_result[e] = destination == 3'(e);
    assign xlane_hit[e] = xlane_entry == 3'(e);
  end

  assign xlane_from_copy = xlane_hit & ~write_result;
  assign xlane_from_result = |(xlane_hit & write_result);

  // Entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      entries[e] <= write_result[e] ? result : copy_in[e];
    end
  end

  // Cross-lane register
  always_comb begin
    xlane_copy = '0;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      xlane_copy = xlane_copy | (copy_in[e] & {WORD_WIDTH{xlane_from_copy[e]}});
    end
  end

  always_ff @(posedge clk) begin
    xlane <= xlane_from_result ? result : xlane_copy;
  end

  // Operand read ports
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_data[port] = '0;
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        read_data[port] = read_data[port] | (entries[e] & {WORD_WIDTH{read_entry[port] == 3'(e)}});
      end
    end
  end

endmodule
