// Unit testbench of pcu_fu against the reference model's vectors
module pcu_fu_tb;

  localparam int DEPTH = 1 << 20;
  localparam logic [7:0] END_MARKER = 8'hFF;
  localparam logic [7:0] UNLOADED = 8'hEE;
  localparam int REPORT_LIMIT = 20;

  logic [135:0] vectors [DEPTH];
  string        path;

  logic        clk;
  logic [4:0]  opcode;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;

  logic        pending;
  logic [31:0] expected;
  int          pending_index;
  int          index;
  int          checked;
  int          errors;
  logic [135:0] vector;
  logic        running;

  pcu_fu dut (
    .clk(clk),
    .opcode(opcode),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Inputs change at the falling edge, one vector a cycle, and each result is checked one cycle after its
  // operands were taken by the internal register.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fu/vectors.hex";
    end
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = {UNLOADED, 128'b0};
    end
    $readmemh(path, vectors);

    opcode = 5'd0;
    operand_a = 32'b0;
    operand_b = 32'b0;
    operand_c = 32'b0;
    pending = 1'b0;
    expected = 32'b0;
    pending_index = 0;
    index = 0;
    checked = 0;
    errors = 0;

    running = 1'b1;
    while (running) begin
      @(negedge clk);

      // Check the vector in the internal register
      if (pending) begin
        checked++;
        if (result !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("vector %0d: opcode %0d a %08x b %08x c %08x: result %08x, expected %08x",
                     pending_index, opcode, operand_a, operand_b, operand_c, result, expected);
          end
        end
      end

      // Next vector
      vector = vectors[index];
      if (vector[135:128] == END_MARKER) begin
        running = 1'b0;
      end else if (vector[135:128] == UNLOADED || index == DEPTH - 1) begin
        $display("no end marker in %s after %0d vectors", path, index);
        errors++;
        running = 1'b0;
      end else begin
        opcode = vector[132:128];
        operand_a = vector[127:96];
        operand_b = vector[95:64];
        operand_c = vector[63:32];
        expected = vector[31:0];
        pending = 1'b1;
        pending_index = index;
        index++;
      end
    end

    $display("pcu_fu_tb: %0d vectors checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "pcu_fu_tb failed");
    end
  end

endmodule
