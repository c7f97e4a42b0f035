// Lane tile: one lane of the unit, carried through STAGES stages.
// The tile input register takes the issue word, and bank 0 picks its six entries from it through the LOAD fields.
// Stage s computes from bank s and writes bank s+1 three cycles later, and the last stage writes the tile output
// register instead. Partners' cross-lane registers arrive on xlane_in0 to xlane_in3 with no register on the way.
module pcu_tile
  import pcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   scan_in,
  output logic [1:0]                   scan_out,
  input  logic                         in_valid,
  input  logic [31:0]                  in_vec0,
  input  logic [31:0]                  in_vec1,
  input  logic [127:0]                 in_scalar,
  input  logic [63:0]                  in_index,
  input  logic                         cfg_valid,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_data,
  input  logic [32*STAGES-1:0]         xlane_in0,
  input  logic [32*STAGES-1:0]         xlane_in1,
  input  logic [32*STAGES-1:0]         xlane_in2,
  input  logic [32*STAGES-1:0]         xlane_in3,
  output logic [32*STAGES-1:0]         xlane_out,
  output logic                         out_valid,
  output logic [31:0]                  out_word0,
  output logic [31:0]                  out_word1
);

  // Tile reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // Configuration
  stage_op_t [STAGES-1:0]               stage_op;
  logic [STAGES-1:0][WORD_WIDTH-1:0]    immediate;
  logic [BANK_ENTRIES-1:0][2:0]         load_field;
  logic [1:0][2:0]                      out_select;

  pcu_tile_config config_registers (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .stage_op(stage_op),
    .immediate(immediate),
    .load_field(load_field),
    .out_select(out_select)
  );

  // Tile input register
  logic                   issue_valid;
  logic                   issue_clk;
  logic [7:0][WORD_WIDTH-1:0] issue_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= in_valid;
    end
  end

  pcu_clock_gate issue_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_word <= {in_index, in_scalar, in_vec1, in_vec0};
  end

  // Bank 0 load fields
  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] load_word;

  for (genvar e = 0; e < BANK_ENTRIES; e++) begin : gen_load
    assign load_word[e] = issue_word[load_field[e]];
  end

  // Stages
  logic [STAGES-1:0]                                   stage_valid;
  logic [STAGES-1:0][WORD_WIDTH-1:0]                   stage_result;
  logic [STAGES-1:0][BANK_ENTRIES-1:0][WORD_WIDTH-1:0] stage_copy;
  logic [STAGES-1:0][WORD_WIDTH-1:0]                   stage_xlane;

  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic                                   write_valid;
    logic [2:0]                             write_destination;
    logic [WORD_WIDTH-1:0]                  write_result;
    logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] write_copy;
    logic [PARTNERS-1:0][WORD_WIDTH-1:0]    partner_xlane;

    // Bank 0 has no result port, so its destination is tied to an entry that does not exist.
    if (s == 0) begin : gen_first
      assign write_valid = issue_valid;
      assign write_destination = 3'd7;
      assign write_result = '0;
      assign write_copy = load_word;
    end else begin : gen_next
      assign write_valid = stage_valid[s-1];
      assign write_destination = stage_op[s-1].destination;
      assign write_result = stage_result[s-1];
      assign write_copy = stage_copy[s-1];
    end

    assign partner_xlane[0] = xlane_in0[32*s+:32];
    assign partner_xlane[1] = xlane_in1[32*s+:32];
    assign partner_xlane[2] = xlane_in2[32*s+:32];
    assign partner_xlane[3] = xlane_in3[32*s+:32];

    pcu_stage stage (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .opcode(stage_op[s].opcode),
      .select({stage_op[s].select_c, stage_op[s].select_b, stage_op[s].select_a}),
      .xlane_entry(stage_op[s].xlane_entry),
      .immediate(immediate[s]),
      .write_valid(write_valid),
      .write_destination(write_destination),
      .write_result(write_result),
      .write_copy(write_copy),
      .partner_xlane(partner_xlane),
      .xlane(stage_xlane[s]),
      .result_valid(stage_valid[s]),
      .result(stage_result[s]),
      .copy(stage_copy[s])
    );

    assign xlane_out[32*s+:32] = stage_xlane[s];
  end

  // The last stage has no next bank to write.
  logic unused_last_destination;

  assign unused_last_destination = ^stage_op[STAGES-1].destination;

  // Tile output register
  logic                         last_valid;
  logic [WORD_WIDTH-1:0]        last_result;
  logic [BANK_ENTRIES-1:0][WORD_WIDTH-1:0] last_copy;
  logic [1:0][WORD_WIDTH-1:0]   word_next;
  logic                         output_clk;

  assign last_valid = stage_valid[STAGES-1];
  assign last_result = stage_result[STAGES-1];
  assign last_copy = stage_copy[STAGES-1];

  for (genvar k = 0; k < 2; k++) begin : gen_word
    logic take_result;
    logic take_entry;

    assign take_result = last_valid && out_select[k] >= 3'(BANK_ENTRIES);
    assign take_entry = last_valid && out_select[k] < 3'(BANK_ENTRIES);
    assign word_next[k] = (last_result & {WORD_WIDTH{take_result}}) | (last_copy[out_select[k]] & {WORD_WIDTH{take_entry}});
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_valid;
    end
  end

  // The output gate stays open for the cycle after a valid word and during reset, so the words fall back to zero.
  pcu_clock_gate output_gate (
    .clk(clk),
    .enable(last_valid || out_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_word0 <= word_next[0];
    out_word1 <= word_next[1];
  end

endmodule
