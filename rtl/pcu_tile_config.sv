// Tile copy of the stage configuration.
// The configuration bus is registered at the tile boundary and every tile configuration register is written from that
// register one cycle later. Each register sits behind its own clock gate, opened by its write strobe and held open
// while reset is asserted so that the synchronous reset reaches it.
module pcu_tile_config
  import pcu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        cfg_valid,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_data,
  output stage_op_t [STAGES-1:0]      stage_op,
  output logic [STAGES-1:0][31:0]     immediate,
  output logic [BANK_ENTRIES-1:0][2:0] load_field,
  output logic [1:0][2:0]             out_select
);

  logic        bus_valid;
  logic [7:0]  bus_addr;
  logic [31:0] bus_data;
  logic        bus_clk;

  // Bus input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= cfg_valid;
    end
  end

  pcu_clock_gate bus_gate (
    .clk(clk),
    .enable(cfg_valid),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_addr <= cfg_addr;
    bus_data <= cfg_data;
  end

  // Stage words
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    logic        op_write;
    logic        imm_write;
    logic        op_clk;
    logic        imm_clk;
    stage_op_t   op_word;
    logic [31:0] imm_word;

    assign op_write = bus_valid && bus_addr == 8'(8 * s);
    assign imm_write = bus_valid && bus_addr == 8'(8 * s + 1);

    pcu_clock_gate op_gate (
      .clk(clk),
      .enable(op_write || !rst_n),
      .test_enable(scan_en),
      .gated_clk(op_clk)
    );

    pcu_clock_gate imm_gate (
      .clk(clk),
      .enable(imm_write || !rst_n),
      .test_enable(scan_en),
      .gated_clk(imm_clk)
    );

    always_ff @(posedge op_clk) begin
      if (!rst_n) begin
        op_word <= '0;
      end else begin
        op_word <= bus_data[OP_WIDTH-1:0];
      end
    end

    always_ff @(posedge imm_clk) begin
      if (!rst_n) begin
        imm_word <= '0;
      end else begin
        imm_word <= bus_data;
      end
    end

    assign stage_op[s] = op_word;
    assign immediate[s] = imm_word;
  end

  // LOAD and OUT
  logic load_write;
  logic out_write;
  logic load_clk;
  logic out_clk;

  assign load_write = bus_valid && bus_addr == CFG_LOAD;
  assign out_write = bus_valid && bus_addr == CFG_OUT;

  pcu_clock_gate load_gate (
    .clk(clk),
    .enable(load_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  pcu_clock_gate out_gate (
    .clk(clk),
    .enable(out_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      load_field <= '0;
    end else begin
      load_field <= bus_data[3*BANK_ENTRIES-1:0];
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_select <= '0;
    end else begin
      out_select[0] <= bus_data[2:0];
      out_select[1] <= bus_data[6:4];
    end
  end

endmodule
