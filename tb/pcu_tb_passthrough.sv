// Pass-through neighbours and checker for the testbench of pcu
`timescale 1ns/1ps
module pcu_tb_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         partner_rst_n,
  input  logic         check,
  input  logic         traffic,
  input  logic         drive_in_reset,
  output logic [511:0] pt_in_data,
  output logic         pt_in_valid,
  input  logic         pt_in_credit,
  input  logic [511:0] pt_out_data,
  input  logic         pt_out_valid,
  output logic         pt_out_credit,
  output int           transfers,
  output int           errors
);

  longint cycle;

  // Inputs and reset of the previous cycle
  logic [511:0] previous_data;
  logic previous_valid;
  logic previous_credit;
  logic previous_reset;

  // Stage contents for a reset taken straight from rst_n (lag 0) or registered once (lag 1)
  logic [511:0] stage1_data[2];
  logic [511:0] stage2_data[2];
  logic stage1_valid[2];
  logic stage2_valid[2];
  logic stage1_credit[2];
  logic stage2_credit[2];

  logic [511:0] random_data;
  logic random_valid;
  logic random_credit;
  logic matched;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    // Advance both models to this cycle. The reset read here is the one of the previous cycle,
    // because it is driven on the same falling edge with a nonblocking assignment.
    for (int lag = 0; lag < 2; lag++) begin
      if (lag == 0 ? rst_n : previous_reset) begin
        stage2_valid[lag] = stage1_valid[lag];
        stage2_data[lag] = stage1_data[lag];
        stage2_credit[lag] = stage1_credit[lag];
        stage1_valid[lag] = previous_valid;
        stage1_data[lag] = previous_data;
        stage1_credit[lag] = previous_credit;
      end else begin
        stage2_valid[lag] = 1'b0;
        stage2_credit[lag] = 1'b0;
        stage1_valid[lag] = 1'b0;
        stage1_credit[lag] = 1'b0;
      end
    end

    // Compare with either model
    matched = 1'b0;
    for (int lag = 0; lag < 2; lag++) begin
      if (pt_out_valid == stage2_valid[lag] && pt_out_data == (stage2_valid[lag] ? stage2_data[lag] : '0)
          && pt_in_credit == stage2_credit[lag]) begin
        matched = 1'b1;
      end
    end
    if (check && !matched) begin
      $display("ERROR %m cycle %0d: out valid %b credit %b data %h, expected valid %b credit %b data %h",
               cycle, pt_out_valid, pt_in_credit, pt_out_data, stage2_valid[1], stage2_credit[1], stage2_data[1]);
      errors <= errors + 1;
    end
    if (check && !pt_out_valid && pt_out_data != '0) begin
      $display("ERROR %m cycle %0d: data while valid is low", cycle);
      errors <= errors + 1;
    end
    transfers <= transfers + int'(pt_out_valid);

    // Drive this cycle, with junk data while invalid
    random_data = {16{$urandom()}};
    random_valid = 1'($urandom_range(1));
    random_credit = 1'($urandom_range(1));
    if (traffic && (partner_rst_n || drive_in_reset)) begin
      pt_in_valid <= random_valid;
      pt_out_credit <= random_credit;
    end else begin
      pt_in_valid <= 1'b0;
      pt_out_credit <= 1'b0;
      random_valid = 1'b0;
      random_credit = 1'b0;
    end
    pt_in_data <= traffic ? random_data : '0;

    previous_reset = rst_n;
    previous_data = random_valid ? random_data : '0;
    previous_valid = random_valid;
    previous_credit = random_credit;
  end

  initial begin
    cycle = 0;
    transfers = 0;
    errors = 0;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    pt_out_credit = 1'b0;
    previous_reset = 1'b0;
    previous_valid = 1'b0;
    previous_credit = 1'b0;
    previous_data = '0;
    for (int lag = 0; lag < 2; lag++) begin
      stage1_valid[lag] = 1'b0;
      stage2_valid[lag] = 1'b0;
      stage1_credit[lag] = 1'b0;
      stage2_credit[lag] = 1'b0;
      stage1_data[lag] = '0;
      stage2_data[lag] = '0;
    end
  end

endmodule
