// Scan shift testbench for the gate-level netlists of pcu and pcu_tile
`timescale 1ns/1ps
`default_nettype none

module scan_shift_tb #(
  parameter int CHAINS = 2
);

  // Shift at 100 MHz. Both clock ports take this one signal, so their rising edges are aligned.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DUT instance, written for the level under test
  `include "scan_dut.svh"

  logic [CHAINS-1:0] bits;
  string stimulus_file;
  string record_file;
  int cycles;
  int stimulus;
  int record;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN TB ERROR: +stimulus, +record and +cycles are required");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_file, "r");
    record = $fopen(record_file, "w");
    if (stimulus == 0 || record == 0) begin
      $display("SCAN TB ERROR: cannot open %s or %s", stimulus_file, record_file);
      $fatal(1);
    end

    // A bit applied after a falling edge is taken by the first flop at the next rising edge. The output is read
    // 1 ns later, so a chain of n flops shows in record line t the bit applied in line t - n.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(stimulus, "%b\n", bits) != 1) begin
        $display("SCAN TB ERROR: %s ends before cycle %0d", stimulus_file, cycle);
        $fatal(1);
      end
      @(negedge clock);
      scan_in = bits;
      #1;
      $fdisplay(record, "%b", scan_out);
    end

    $fclose(stimulus);
    $fclose(record);
    $display("SCAN TB DONE %0d cycles", cycles);
    $finish;
  end

endmodule

`default_nettype wire
