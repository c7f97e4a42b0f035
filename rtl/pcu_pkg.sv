// Shared constants of the lane tile
package pcu_pkg;

  localparam int STAGES = 3;

  localparam int WORD_WIDTH = 32;
  localparam int BANK_ENTRIES = 6;
  localparam int PARTNERS = 4;

  // Configuration bus addresses
  localparam logic [7:0] CFG_LOAD = 8'h80;
  localparam logic [7:0] CFG_OUT = 8'h81;

  // Operand selects
  localparam logic [3:0] SELECT_IMMEDIATE = 4'd6;
  localparam logic [3:0] SELECT_PARTNER0 = 4'd8;

  // Function unit opcodes
  localparam logic [4:0] OP_PASS = 5'd0;
  localparam logic [4:0] OP_FMA = 5'd1;
  localparam logic [4:0] OP_FADD = 5'd2;
  localparam logic [4:0] OP_FSUB = 5'd3;
  localparam logic [4:0] OP_IADD = 5'd4;
  localparam logic [4:0] OP_ISUB = 5'd5;
  localparam logic [4:0] OP_FMIN = 5'd6;
  localparam logic [4:0] OP_FMAX = 5'd7;
  localparam logic [4:0] OP_IMIN = 5'd8;
  localparam logic [4:0] OP_IMAX = 5'd9;
  localparam logic [4:0] OP_FEQ = 5'd10;
  localparam logic [4:0] OP_FLT = 5'd11;
  localparam logic [4:0] OP_FLE = 5'd12;
  localparam logic [4:0] OP_IEQ = 5'd13;
  localparam logic [4:0] OP_ILT = 5'd14;
  localparam logic [4:0] OP_ILTU = 5'd15;
  localparam logic [4:0] OP_AND = 5'd16;
  localparam logic [4:0] OP_OR = 5'd17;
  localparam logic [4:0] OP_XOR = 5'd18;

  // Fields of one stage's OP word, bits [22:0]
  localparam int OP_WIDTH = 23;

  typedef struct packed {
    logic [2:0] xlane_entry;
    logic [3:0] select_c;
    logic [3:0] select_b;
    logic [3:0] select_a;
    logic [2:0] destination;
    logic [4:0] opcode;
  } stage_op_t;

endpackage
