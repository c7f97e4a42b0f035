// Pass-through of the fabric link in two register stages each way.
// The north group takes the link from the northern neighbour and the south group drives the southern one, which lets
// the floorplan place each group at its own edge. The credit runs the other way and is registered first in the south
// group.
module pcu_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic         pt_in_credit,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         pt_out_credit
);

  logic         north_valid;
  logic [511:0] north_data;
  logic         north_credit;
  logic         north_clk;
  logic         south_valid;
  logic [511:0] south_data;
  logic         south_credit;
  logic         south_clk;

  // North group

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      north_credit <= 1'b0;
    end else begin
      north_valid <= pt_in_valid;
      north_credit <= south_credit;
    end
  end

  pcu_clock_gate north_gate (
    .clk(clk),
    .enable(pt_in_valid),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data <= pt_in_data;
  end

  assign pt_in_credit = north_credit;

  // South group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_valid <= 1'b0;
      south_credit <= 1'b0;
    end else begin
      south_valid <= north_valid;
      south_credit <= pt_out_credit;
    end
  end

  // The gate stays open for the cycle after a transfer and during reset, and the data register then loads zero.
  // The first reset edge can still see a transfer, which rst_n masks.
  logic load;

  assign load = north_valid && rst_n;

  pcu_clock_gate south_gate (
    .clk(clk),
    .enable(north_valid || south_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_data <= north_data & {512{load}};
  end

  assign pt_out_valid = south_valid;
  assign pt_out_data = south_data;

endmodule
