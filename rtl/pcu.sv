// Flensburg-PCU pattern compute unit, top level
module pcu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // Vector inputs
  input  logic [255:0] vin0_data,
  input  logic         vin0_valid,
  output logic         vin0_credit,
  input  logic [255:0] vin1_data,
  input  logic         vin1_valid,
  output logic         vin1_credit,

  // Scalar inputs
  input  logic [31:0]  sin0_data,
  input  logic         sin0_valid,
  output logic         sin0_credit,
  input  logic [31:0]  sin1_data,
  input  logic         sin1_valid,
  output logic         sin1_credit,
  input  logic [31:0]  sin2_data,
  input  logic         sin2_valid,
  output logic         sin2_credit,
  input  logic [31:0]  sin3_data,
  input  logic         sin3_valid,
  output logic         sin3_credit,

  // Vector output
  output logic [255:0] vout_data,
  output logic         vout_valid,
  input  logic         vout_credit,

  // Scalar outputs
  output logic [31:0]  sout0_data,
  output logic         sout0_valid,
  input  logic         sout0_credit,
  output logic [31:0]  sout1_data,
  output logic         sout1_valid,
  input  logic         sout1_credit,

  // Pass-through
  input  logic [511:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic         pt_in_credit,
  output logic [511:0] pt_out_data,
  output logic         pt_out_valid,
  input  logic         pt_out_credit,

  // AXI4-Lite configuration port
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // Port list only for now, so that the testbench can compile against it. The units are not connected yet and
  // every output is held low.
  assign scan_out = '0;
  assign vin0_credit = 1'b0;
  assign vin1_credit = 1'b0;
  assign sin0_credit = 1'b0;
  assign sin1_credit = 1'b0;
  assign sin2_credit = 1'b0;
  assign sin3_credit = 1'b0;
  assign vout_data = '0;
  assign vout_valid = 1'b0;
  assign sout0_data = '0;
  assign sout0_valid = 1'b0;
  assign sout1_data = '0;
  assign sout1_valid = 1'b0;
  assign pt_in_credit = 1'b0;
  assign pt_out_data = '0;
  assign pt_out_valid = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rvalid = 1'b0;

endmodule
