// Top level of the Flensburg-PCU pattern compute unit.
// Vectors and scalars wait in the input FIFOs until the issue unit sends one issue word to all eight lane tiles, and
// the results return to the vector and scalar output registers. Issue reserves the output credits and buffer slots in
// advance, and a vector never stalls once issued. Configuration arrives over AXI4-Lite and is broadcast to the tiles.
module pcu
  import pcu_pkg::STAGES;
(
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

  // Core reset register
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Configuration
  logic            slave_active;
  logic            write_request;
  logic [9:0]      write_address;
  logic [31:0]     write_data;
  logic [3:0]      write_strobe;
  logic            write_echo;
  logic            write_error;
  logic            read_request;
  logic [9:0]      read_address;
  logic            read_echo;
  logic            read_error;
  logic [31:0]     read_data;

  pcu_axi_slave u_axi_slave (
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .rst_n(rst_n),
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
    .s_axi_rready(s_axi_rready),
    .slave_active(slave_active),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_echo(write_echo),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_echo(read_echo),
    .read_error(read_error),
    .read_data(read_data)
  );

  logic            busy;
  logic            done;
  logic            issuing;
  logic            start;
  logic            stop;
  logic [5:0]      read_enable;
  logic            vout_enable;
  logic [1:0]      sout_enable;
  logic [2:0]      loop_outer;
  logic [2:0]      index0_level;
  logic [2:0]      index1_level;
  logic [1:0][2:0] sout_lane;
  logic [1:0]      sout_word;
  logic [5:0][31:0] trip;
  logic [5:0][31:0] stride;
  logic            cfg_valid;
  logic [7:0]      cfg_addr;
  logic [31:0]     cfg_data;

  pcu_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slave_active(slave_active),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .write_echo(write_echo),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_echo(read_echo),
    .read_error(read_error),
    .read_data(read_data),
    .busy(busy),
    .done(done),
    .issuing(issuing),
    .start(start),
    .stop(stop),
    .read_enable(read_enable),
    .vout_enable(vout_enable),
    .sout_enable(sout_enable),
    .loop_outer(loop_outer),
    .index0_level(index0_level),
    .index1_level(index1_level),
    .sout_lane(sout_lane),
    .sout_word(sout_word),
    .trip(trip),
    .stride(stride),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // Input FIFOs
  logic [5:0]       fifo_nonempty;
  logic [5:0]       pop;
  logic [255:0]     fifo_vector0;
  logic [255:0]     fifo_vector1;
  logic [3:0][31:0] fifo_scalar;
  logic [3:0][31:0] sin_data;
  logic [3:0]       sin_valid;
  logic [3:0]       sin_credit;

  pcu_vector_fifo u_vin0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_data(vin0_data),
    .in_valid(vin0_valid),
    .in_credit(vin0_credit),
    .pop(pop[0]),
    .nonempty(fifo_nonempty[0]),
    .read_data(fifo_vector0)
  );

  pcu_vector_fifo u_vin1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_data(vin1_data),
    .in_valid(vin1_valid),
    .in_credit(vin1_credit),
    .pop(pop[1]),
    .nonempty(fifo_nonempty[1]),
    .read_data(fifo_vector1)
  );

  assign sin_data = {sin3_data, sin2_data, sin1_data, sin0_data};
  assign sin_valid = {sin3_valid, sin2_valid, sin1_valid, sin0_valid};
  assign {sin3_credit, sin2_credit, sin1_credit, sin0_credit} = sin_credit;

  for (genvar j = 0; j < 4; j++) begin : gen_sin
    pcu_scalar_fifo u_sin (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .in_data(sin_data[j]),
      .in_valid(sin_valid[j]),
      .in_credit(sin_credit[j]),
      .pop(pop[2+j]),
      .nonempty(fifo_nonempty[2+j]),
      .head(fifo_scalar[j])
    );
  end

  // Issue and counter chain
  logic       issue;
  logic       program_last;
  logic [31:0] index0;
  logic [31:0] index1;
  logic [1:0] sout_released;
  logic [1:0] sout_holding;
  logic [7:0] lane_valid;

  pcu_issue u_issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .stop(stop),
    .read_enable(read_enable),
    .vout_enable(vout_enable),
    .sout_enable(sout_enable),
    .fifo_nonempty(fifo_nonempty),
    .vout_credit(vout_credit),
    .sout_released(sout_released),
    .program_last(program_last),
    .result_valid(lane_valid[0]),
    .sout_holding(sout_holding),
    .issue(issue),
    .pop(pop),
    .busy(busy),
    .done(done),
    .issuing(issuing)
  );

  pcu_counter_chain u_counter_chain (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .advance(issue),
    .trip(trip),
    .stride(stride),
    .outer(loop_outer),
    .index0_level(index0_level),
    .index1_level(index1_level),
    .program_last(program_last),
    .index0(index0),
    .index1(index1)
  );

  // Issue register
  logic         issue_valid;
  logic [255:0] issue_vector0;
  logic [255:0] issue_vector1;
  logic [127:0] issue_scalar;
  logic [63:0]  issue_index;

  pcu_issue_register u_issue_register (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue(issue),
    .read_enable(read_enable),
    .vector0(fifo_vector0),
    .vector1(fifo_vector1),
    .scalar_head(fifo_scalar),
    .index0(index0),
    .index1(index1),
    .in_valid(issue_valid),
    .in_vector0(issue_vector0),
    .in_vector1(issue_vector1),
    .in_scalar(issue_scalar),
    .in_index(issue_index)
  );

  // Lane tiles, with the cross-lane links joined by wire only
  logic [7:0][32*STAGES-1:0] xlane;
  logic [7:0][31:0]          lane_word0;
  logic [7:0][31:0]          lane_word1;
  logic [7:0][1:0]           tile_scan_out;

  pcu_tile u_tile0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(tile_scan_out[0]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[31:0]),
    .in_vec1(issue_vector1[31:0]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[1]),
    .xlane_in1(xlane[2]),
    .xlane_in2(xlane[7]),
    .xlane_in3(xlane[7]),
    .xlane_out(xlane[0]),
    .out_valid(lane_valid[0]),
    .out_word0(lane_word0[0]),
    .out_word1(lane_word1[0])
  );

  pcu_tile u_tile1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(tile_scan_out[1]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[63:32]),
    .in_vec1(issue_vector1[63:32]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[0]),
    .xlane_in1(xlane[3]),
    .xlane_in2(xlane[6]),
    .xlane_in3(xlane[0]),
    .xlane_out(xlane[1]),
    .out_valid(lane_valid[1]),
    .out_word0(lane_word0[1]),
    .out_word1(lane_word1[1])
  );

  pcu_tile u_tile2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(tile_scan_out[2]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[95:64]),
    .in_vec1(issue_vector1[95:64]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[3]),
    .xlane_in1(xlane[0]),
    .xlane_in2(xlane[5]),
    .xlane_in3(xlane[1]),
    .xlane_out(xlane[2]),
    .out_valid(lane_valid[2]),
    .out_word0(lane_word0[2]),
    .out_word1(lane_word1[2])
  );

  pcu_tile u_tile3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(tile_scan_out[3]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[127:96]),
    .in_vec1(issue_vector1[127:96]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[2]),
    .xlane_in1(xlane[1]),
    .xlane_in2(xlane[4]),
    .xlane_in3(xlane[2]),
    .xlane_out(xlane[3]),
    .out_valid(lane_valid[3]),
    .out_word0(lane_word0[3]),
    .out_word1(lane_word1[3])
  );

  pcu_tile u_tile4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(tile_scan_out[4]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[159:128]),
    .in_vec1(issue_vector1[159:128]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[5]),
    .xlane_in1(xlane[6]),
    .xlane_in2(xlane[3]),
    .xlane_in3(xlane[3]),
    .xlane_out(xlane[4]),
    .out_valid(lane_valid[4]),
    .out_word0(lane_word0[4]),
    .out_word1(lane_word1[4])
  );

  pcu_tile u_tile5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(tile_scan_out[5]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[191:160]),
    .in_vec1(issue_vector1[191:160]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[4]),
    .xlane_in1(xlane[7]),
    .xlane_in2(xlane[2]),
    .xlane_in3(xlane[4]),
    .xlane_out(xlane[5]),
    .out_valid(lane_valid[5]),
    .out_word0(lane_word0[5]),
    .out_word1(lane_word1[5])
  );

  pcu_tile u_tile6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(tile_scan_out[6]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[223:192]),
    .in_vec1(issue_vector1[223:192]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[7]),
    .xlane_in1(xlane[4]),
    .xlane_in2(xlane[1]),
    .xlane_in3(xlane[5]),
    .xlane_out(xlane[6]),
    .out_valid(lane_valid[6]),
    .out_word0(lane_word0[6]),
    .out_word1(lane_word1[6])
  );

  pcu_tile u_tile7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(tile_scan_out[7]),
    .in_valid(issue_valid),
    .in_vec0(issue_vector0[255:224]),
    .in_vec1(issue_vector1[255:224]),
    .in_scalar(issue_scalar),
    .in_index(issue_index),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .xlane_in0(xlane[6]),
    .xlane_in1(xlane[5]),
    .xlane_in2(xlane[0]),
    .xlane_in3(xlane[6]),
    .xlane_out(xlane[7]),
    .out_valid(lane_valid[7]),
    .out_word0(lane_word0[7]),
    .out_word1(lane_word1[7])
  );

  // Scan chains are stitched after synthesis
  logic unused_tile_scan_out;

  assign unused_tile_scan_out = ^tile_scan_out;
  assign scan_out = '0;

  // Vector output
  pcu_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .vout_enable(vout_enable),
    .result_valid(lane_valid[0]),
    .result_word(lane_word0),
    .vout_data(vout_data),
    .vout_valid(vout_valid)
  );

  // Scalar outputs
  pcu_scalar_buffer u_sout0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sout_enable(sout_enable[0]),
    .lane(sout_lane[0]),
    .word(sout_word[0]),
    .released(sout_released[0]),
    .holding(sout_holding[0]),
    .result_valid(lane_valid),
    .result_word0(lane_word0),
    .result_word1(lane_word1),
    .sout_data(sout0_data),
    .sout_valid(sout0_valid),
    .sout_credit(sout0_credit)
  );

  pcu_scalar_buffer u_sout1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sout_enable(sout_enable[1]),
    .lane(sout_lane[1]),
    .word(sout_word[1]),
    .released(sout_released[1]),
    .holding(sout_holding[1]),
    .result_valid(lane_valid),
    .result_word0(lane_word0),
    .result_word1(lane_word1),
    .sout_data(sout1_data),
    .sout_valid(sout1_valid),
    .sout_credit(sout1_credit)
  );

  // Pass-through
  pcu_passthrough u_passthrough (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_credit(pt_in_credit),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_credit(pt_out_credit)
  );

endmodule
