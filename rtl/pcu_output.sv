// Vector output register and the credits of the vector output link.
// Credits are taken at issue, so a result that reaches this register always has one and is sent at once.
module pcu_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vout_enable,
  input  logic         reserve,
  output logic         credit_ready,
  input  logic         result_valid,
  input  logic [255:0] result_word,
  output logic [255:0] vout_data,
  output logic         vout_valid,
  input  logic         vout_credit
);

  // Link credits
  logic       credit_in;
  logic [7:0] credit_count;
  logic [7:0] credit_count_next;
  logic       credit_nonzero;

  assign credit_ready = credit_nonzero || credit_in;

  always_comb begin
    credit_count_next = credit_count;
    if (credit_in && !reserve) begin
      credit_count_next = credit_count + 1'b1;
    end else if (reserve && !credit_in) begin
      credit_count_next = credit_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
      credit_nonzero <= 1'b0;
    end else begin
      credit_in <= vout_credit;
      credit_count <= credit_count_next;
      credit_nonzero <= credit_count_next != '0;
    end
  end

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

  // The gate stays open for the cycle after a send and during reset, so the data falls back to zero.
  pcu_clock_gate output_gate (
    .clk(clk),
    .enable(send || vout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    vout_data <= result_word & {256{send}};
  end

endmodule
