// Four-state reset check of pcu
`timescale 1ns/1ps

module pcu_reset_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 72;

  // Clocks
  logic clk;
  logic s_axi_aclk;

  // The AXI4-Lite clock toggles on every rising edge of clk in the same process, so the two edges fall in one time step.
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #0.588;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #0.588;
      clk = 1'b0;
    end
  end

  // Inputs
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [255:0] vin0_data;
  logic         vin0_valid;
  logic [255:0] vin1_data;
  logic         vin1_valid;
  logic [31:0]  sin0_data;
  logic         sin0_valid;
  logic [31:0]  sin1_data;
  logic         sin1_valid;
  logic [31:0]  sin2_data;
  logic         sin2_valid;
  logic [31:0]  sin3_data;
  logic         sin3_valid;
  logic         vout_credit;
  logic         sout0_credit;
  logic         sout1_credit;
  logic [511:0] pt_in_data;
  logic         pt_in_valid;
  logic         pt_out_credit;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_rready;

  // Outputs
  logic [15:0]  scan_out;
  logic         vin0_credit;
  logic         vin1_credit;
  logic         sin0_credit;
  logic         sin1_credit;
  logic         sin2_credit;
  logic         sin3_credit;
  logic [255:0] vout_data;
  logic         vout_valid;
  logic [31:0]  sout0_data;
  logic         sout0_valid;
  logic [31:0]  sout1_data;
  logic         sout1_valid;
  logic         pt_in_credit;
  logic [511:0] pt_out_data;
  logic         pt_out_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  pcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vin0_data(vin0_data),
    .vin0_valid(vin0_valid),
    .vin0_credit(vin0_credit),
    .vin1_data(vin1_data),
    .vin1_valid(vin1_valid),
    .vin1_credit(vin1_credit),
    .sin0_data(sin0_data),
    .sin0_valid(sin0_valid),
    .sin0_credit(sin0_credit),
    .sin1_data(sin1_data),
    .sin1_valid(sin1_valid),
    .sin1_credit(sin1_credit),
    .sin2_data(sin2_data),
    .sin2_valid(sin2_valid),
    .sin2_credit(sin2_credit),
    .sin3_data(sin3_data),
    .sin3_valid(sin3_valid),
    .sin3_credit(sin3_credit),
    .vout_data(vout_data),
    .vout_valid(vout_valid),
    .vout_credit(vout_credit),
    .sout0_data(sout0_data),
    .sout0_valid(sout0_valid),
    .sout0_credit(sout0_credit),
    .sout1_data(sout1_data),
    .sout1_valid(sout1_valid),
    .sout1_credit(sout1_credit),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_credit(pt_in_credit),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_credit(pt_out_credit),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // Idle inputs, both resets asserted
  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vin0_data = '0;
    vin0_valid = 1'b0;
    vin1_data = '0;
    vin1_valid = 1'b0;
    sin0_data = '0;
    sin0_valid = 1'b0;
    sin1_data = '0;
    sin1_valid = 1'b0;
    sin2_data = '0;
    sin2_valid = 1'b0;
    sin3_data = '0;
    sin3_valid = 1'b0;
    vout_credit = 1'b0;
    sout0_credit = 1'b0;
    sout1_credit = 1'b0;
    pt_in_data = '0;
    pt_in_valid = 1'b0;
    pt_out_credit = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  // Output check
  int unknown_count = 0;
  int first_unknown_cycle = -1;

  task automatic check(input string name, input logic unknown, input int cycle);
    if (unknown) begin
      if (unknown_count < 20) begin
        $display("unknown: %s in cycle R+%0d", name, cycle);
      end
      if (first_unknown_cycle < 0) begin
        first_unknown_cycle = cycle;
      end
      unknown_count++;
    end
  endtask

  // Four edges of clk are exactly two of s_axi_aclk. Both resets are released after a falling edge of clk, so the
  // next rising edge (R) is the first that samples them high in both domains.
  initial begin
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("scan_out", $isunknown(scan_out), cycle);
      check("vin0_credit", $isunknown(vin0_credit), cycle);
      check("vin1_credit", $isunknown(vin1_credit), cycle);
      check("sin0_credit", $isunknown(sin0_credit), cycle);
      check("sin1_credit", $isunknown(sin1_credit), cycle);
      check("sin2_credit", $isunknown(sin2_credit), cycle);
      check("sin3_credit", $isunknown(sin3_credit), cycle);
      check("vout_valid", $isunknown(vout_valid), cycle);
      check("vout_data", $isunknown(vout_data), cycle);
      check("sout0_valid", $isunknown(sout0_valid), cycle);
      check("sout0_data", $isunknown(sout0_data), cycle);
      check("sout1_valid", $isunknown(sout1_valid), cycle);
      check("sout1_data", $isunknown(sout1_data), cycle);
      check("pt_in_credit", $isunknown(pt_in_credit), cycle);
      check("pt_out_valid", $isunknown(pt_out_valid), cycle);
      check("pt_out_data", $isunknown(pt_out_data), cycle);
      check("s_axi_awready", $isunknown(s_axi_awready), cycle);
      check("s_axi_wready", $isunknown(s_axi_wready), cycle);
      check("s_axi_arready", $isunknown(s_axi_arready), cycle);
      check("s_axi_bvalid", $isunknown(s_axi_bvalid), cycle);
      check("s_axi_bresp", $isunknown(s_axi_bresp), cycle);
      check("s_axi_rvalid", $isunknown(s_axi_rvalid), cycle);
      check("s_axi_rresp", $isunknown(s_axi_rresp), cycle);
      check("s_axi_rdata", $isunknown(s_axi_rdata), cycle);
    end

    if (unknown_count == 0) begin
      $display("RESET CHECK PASS: no output unknown in cycles R+0 to R+%0d", CHECK_CYCLES - 1);
      $finish;
    end
    $display("RESET CHECK FAIL: %0d unknown output samples, the first in cycle R+%0d", unknown_count, first_unknown_cycle);
    $fatal(1);
  end

endmodule
