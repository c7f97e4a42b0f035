// Vector input FIFO: 64 entries of 256 bits in four register file macros.
// A vector is registered at the port and written into the macros in the next cycle, and it can be popped two cycles
// after it arrived. A pop reads the macros at once, and the entry shows on read_data in the cycle after the pop.
module pcu_vector_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic         in_credit,
  input  logic         pop,
  output logic         nonempty,
  output logic [255:0] read_data
);

  // Input register
  logic         write_valid;
  logic [255:0] write_data;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= in_valid;
    end
  end

  pcu_clock_gate input_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_data <= in_data;
  end

  // Pointers and fill count
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  pcu_up_down_counter #(
    .WIDTH(7)
  ) fill_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(write_valid),
    .down(pop),
    .nonzero(nonempty)
  );

  // Macro k holds lanes 2k and 2k+1
  for (genvar k = 0; k < 4; k++) begin : gen_macro
    pcu_fifo_ram ram (
      .clk(clk),
      .read_enable(pop),
      .read_address(read_pointer),
      .read_data(read_data[64*k+:64]),
      .write_enable(write_valid),
      .write_address(write_pointer),
      .write_data(write_data[64*k+:64])
    );
  end

  // Credit return
  pcu_credit_return #(
    .DEPTH(64)
  ) credit_return (
    .clk(clk),
    .rst_n(rst_n),
    .free(pop),
    .credit(in_credit)
  );

endmodule
