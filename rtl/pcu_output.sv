// Vector output register.
// The issue unit takes the link credit for every vector, so a result that reaches this register is sent at once.
module pcu_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vout_enable,
  input  logic         result_valid,
  input  logic [255:0] result_word,
  output logic [255:0] vout_data,
  output logic         vout_valid
);

  // Output register
  logic send;
  logic output_clk;

  assign send = result_valid && vout_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
    end else begin
      vout_valid <= send;
    end
  end

  // The gate stays open for the cycle after a send and during reset, and the data register then loads zero. The
  // first reset edge can still see a send, which rst_n masks.
  logic load;

  assign load = send && rst_n;

  pcu_clock_gate output_gate (
    .clk(clk),
    .enable(send || vout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    vout_data <= result_word & {256{load}};
  end

endmodule
