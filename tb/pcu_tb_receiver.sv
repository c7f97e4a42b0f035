// Fabric link receiver for the testbench of pcu
`timescale 1ns/1ps
module pcu_tb_receiver #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             check,
  input  logic             restart,
  input  int               capacity,
  input  logic             free_enable,
  input  logic             give_enable,
  input  int               limit,
  input  logic [WIDTH-1:0] expected,
  input  logic             valid,
  input  logic [WIDTH-1:0] data,
  output logic             credit,
  output int               received,
  output int               granted,
  output int               held,
  output int               owed,
  output longint           last_cycle,
  output int               errors
);

  longint cycle;
  int wait_cycles;
  logic free;
  logic give;

  // Entries free at the earliest one cycle after their word arrives
  assign free = free_enable && held > 0;
  assign give = give_enable && owed > 0 && wait_cycles == 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (check && !valid && data != '0) begin
      $display("ERROR %m cycle %0d: data %h while valid is low", cycle, data);
      errors <= errors + 1;
    end

    if (!rst_n) begin
      credit <= 1'b0;
      received <= 0;
      granted <= 0;
      held <= 0;
      owed <= capacity;
      wait_cycles <= 4;
    end else begin
      if (check && valid) begin
        if (granted == 0) begin
          $display("ERROR %m cycle %0d: word sent without a credit", cycle);
          errors <= errors + 1;
        end
        if (received >= limit) begin
          $display("ERROR %m cycle %0d: unexpected word %h after %0d words", cycle, data, received);
          errors <= errors + 1;
        end else if (data !== expected) begin
          $display("ERROR %m cycle %0d: word %0d is %h, expected %h", cycle, received, data, expected);
          errors <= errors + 1;
        end
        last_cycle <= cycle;
      end

      if (restart) begin
        received <= 0;
      end else begin
        received <= received + int'(valid);
      end
      granted <= granted - int'(valid) + int'(give);
      held <= held + int'(valid) - int'(free);
      owed <= owed + int'(free) - int'(give);
      credit <= give;
      if (wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end
    end
  end

  initial begin
    cycle = 0;
    errors = 0;
    last_cycle = 0;
  end

endmodule
