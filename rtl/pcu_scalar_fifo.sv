// Scalar input FIFO: 8 entries of 32 bits in flops, with the same input register and timing as the vector FIFOs
module pcu_scalar_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_credit,
  input  logic        pop,
  output logic        nonempty,
  output logic [31:0] head
);

  // Input register
  logic        write_valid;
  logic [31:0] write_data;
  logic        input_clk;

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
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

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
    .WIDTH(4)
  ) fill_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(write_valid),
    .down(pop),
    .nonzero(nonempty)
  );

  // Entries, each behind its own clock gate
  logic [7:0][31:0] entry;

  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] stored;

    pcu_clock_gate entry_gate (
      .clk(clk),
      .enable(write_valid && write_pointer == 3'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];

  // Credit return
  pcu_credit_return #(
    .DEPTH(8)
  ) credit_return (
    .clk(clk),
    .rst_n(rst_n),
    .free(pop),
    .credit(in_credit)
  );

endmodule
