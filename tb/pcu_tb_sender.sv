// Fabric link sender for the testbench of pcu
`timescale 1ns/1ps
module pcu_tb_sender #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check,
  input  logic             restart,
  input  logic             pace,
  input  int               available,
  input  logic [WIDTH-1:0] word,
  input  logic             credit,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output int               sent,
  output int               credits,
  output int               errors
);

  // The bench works on falling edges, so a credit seen in cycle k can be spent from cycle k+1.
  logic go;

  assign go = pace && credits > 0 && sent < available;

  always @(negedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= '0;
      sent <= 0;
      credits <= 0;
    end else begin
      valid <= go;
      data <= go ? word : '0;
      credits <= credits - int'(go) + int'(credit);
      if (restart) begin
        sent <= 0;
      end else begin
        sent <= sent + int'(go);
      end

      if (check && credits - int'(go) + int'(credit) > DEPTH) begin
        $display("ERROR %m: more than %0d credits held", DEPTH);
        errors <= errors + 1;
      end
    end
  end

  initial errors = 0;

endmodule
