// AXI4-Lite master for the testbench of pcu
`timescale 1ns/1ps
module pcu_tb_axi (
  input  logic        clk,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        check,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic [1:0]  s_axi_rresp,
  input  logic [31:0] s_axi_rdata,
  output logic        s_axi_rready,
  output int          errors
);

  localparam int TIMEOUT = 400;

  longint cycle;
  longint launch_cycle;
  int task_errors;
  int monitor_errors;
  bit write_pending;
  bit read_pending;
  logic held_bvalid;
  logic held_rvalid;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  logic bready_sampled;
  logic rready_sampled;
  logic aresetn_sampled;

  // Edges of the last write, for tests that check when bvalid rises
  longint write_handshake_edge;
  longint write_valid_edge;

  assign errors = task_errors + monitor_errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling clk edge in the first half of an aclk cycle, and outputs are read on the
  // falling clk edge in its second half, so that neither meets a rising edge of either clock.
  task automatic drive_point();
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b1);
  endtask

  task automatic sample_point();
    do begin
      @(negedge clk);
    end while (s_axi_aclk !== 1'b0);
  endtask

  task automatic idle();
    s_axi_awvalid <= 1'b0;
    s_axi_awaddr <= '0;
    s_axi_wvalid <= 1'b0;
    s_axi_wdata <= '0;
    s_axi_wstrb <= '0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= '0;
    s_axi_rready <= 1'b0;
  endtask

  // order 0 offers address and data together, 1 the address first, 2 the data first, the other one lag cycles later
  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       input int order, input int lag, input int bready_delay,
                       output logic [1:0] response, output bit answered, output longint response_cycle);
    bit address_done;
    bit data_done;
    int cycles;
    int bvalid_cycles;

    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    bvalid_cycles = 0;
    answered = 1'b0;
    response = 2'bxx;
    response_cycle = 0;
    write_handshake_edge = -1;
    write_valid_edge = -1;
    write_pending = 1'b1;

    drive_point();
    launch_cycle = cycle;
    forever begin
      if (!address_done && !s_axi_awvalid && (order != 2 || cycles >= lag)) begin
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
      end
      if (!data_done && !s_axi_wvalid && (order != 1 || cycles >= lag)) begin
        s_axi_wdata <= value;
        s_axi_wstrb <= strobe;
        s_axi_wvalid <= 1'b1;
      end
      s_axi_bready <= bvalid_cycles >= bready_delay;

      sample_point();
      if (!s_axi_aresetn) begin
        break;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        write_handshake_edge = cycle + 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        write_handshake_edge = cycle + 1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        response_cycle = cycle;
        answered = 1'b1;
      end
      if (s_axi_bvalid && write_valid_edge < 0) begin
        write_valid_edge = cycle - 1;
      end
      if (s_axi_bvalid) begin
        bvalid_cycles++;
      end

      drive_point();
      if (address_done) begin
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= '0;
      end
      if (data_done) begin
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= '0;
        s_axi_wstrb <= '0;
      end
      if (answered) begin
        break;
      end
      if (++cycles > TIMEOUT) begin
        $display("ERROR %m cycle %0d: write of %h at %h got no response", cycle, value, address);
        task_errors++;
        break;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    write_pending = 1'b0;
  endtask

  // Halves of a write offered one at a time, for tests that place each handshake on a chosen edge. Each starts
  // at a drive point and presents its half at once. The handshake edge is the axi_clk edge that follows the
  // sample point where valid and ready are both seen.
  task automatic offer_address(input logic [11:0] address, output longint handshake_edge, output bit taken);
    int cycles;

    write_pending = 1'b1;
    taken = 1'b0;
    handshake_edge = -1;
    cycles = 0;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    while (!taken && cycles <= TIMEOUT) begin
      sample_point();
      if (s_axi_awready) begin
        taken = 1'b1;
        handshake_edge = cycle + 1;
      end
      drive_point();
      cycles++;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_awaddr <= '0;
  endtask

  task automatic offer_data(input logic [31:0] value, input logic [3:0] strobe, output longint handshake_edge,
                            output bit taken);
    int cycles;

    write_pending = 1'b1;
    taken = 1'b0;
    handshake_edge = -1;
    cycles = 0;
    s_axi_wdata <= value;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    while (!taken && cycles <= TIMEOUT) begin
      sample_point();
      if (s_axi_wready) begin
        taken = 1'b1;
        handshake_edge = cycle + 1;
      end
      drive_point();
      cycles++;
    end
    s_axi_wvalid <= 1'b0;
    s_axi_wdata <= '0;
    s_axi_wstrb <= '0;
  endtask

  // Take the write response with bready held high. The valid edge is the axi_clk edge at which bvalid rose.
  task automatic take_response(output logic [1:0] response, output bit answered, output longint valid_edge);
    int cycles;

    answered = 1'b0;
    response = 2'bxx;
    valid_edge = -1;
    cycles = 0;
    s_axi_bready <= 1'b1;
    while (!answered && cycles <= TIMEOUT) begin
      sample_point();
      if (s_axi_bvalid) begin
        answered = 1'b1;
        response = s_axi_bresp;
        valid_edge = cycle - 1;
      end
      drive_point();
      cycles++;
    end
    s_axi_bready <= 1'b0;
    write_pending = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, input int rready_delay,
                      output logic [31:0] value, output logic [1:0] response, output bit answered);
    bit address_done;
    int cycles;
    int rvalid_cycles;

    address_done = 1'b0;
    cycles = 0;
    rvalid_cycles = 0;
    answered = 1'b0;
    value = 'x;
    response = 2'bxx;
    read_pending = 1'b1;

    drive_point();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    forever begin
      s_axi_rready <= rvalid_cycles >= rready_delay;

      sample_point();
      if (!s_axi_aresetn) begin
        break;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        value = s_axi_rdata;
        response = s_axi_rresp;
        answered = 1'b1;
      end
      if (s_axi_rvalid) begin
        rvalid_cycles++;
      end

      drive_point();
      if (address_done) begin
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= '0;
      end
      if (answered) begin
        break;
      end
      if (++cycles > TIMEOUT) begin
        $display("ERROR %m cycle %0d: read of %h got no response", cycle, address);
        task_errors++;
        break;
      end
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    read_pending = 1'b0;
  endtask

  // Response checks
  always @(negedge clk) begin
    if (s_axi_aclk === 1'b0) begin
      // Responses may drop from the first edge that samples s_axi_aresetn low
      if (check && s_axi_aresetn && aresetn_sampled && held_bvalid && !bready_sampled && (!s_axi_bvalid || s_axi_bresp != held_bresp)) begin
        $display("ERROR %m cycle %0d: write response changed before it was taken", cycle);
        monitor_errors++;
      end
      if (check && s_axi_aresetn && aresetn_sampled && held_rvalid && !rready_sampled
          && (!s_axi_rvalid || s_axi_rresp != held_rresp || s_axi_rdata != held_rdata)) begin
        $display("ERROR %m cycle %0d: read response changed before it was taken", cycle);
        monitor_errors++;
      end
      if (check && s_axi_aresetn && aresetn_sampled && s_axi_bvalid && !write_pending) begin
        $display("ERROR %m cycle %0d: write response with no write outstanding", cycle);
        monitor_errors++;
      end
      if (check && s_axi_aresetn && aresetn_sampled && s_axi_rvalid && !read_pending) begin
        $display("ERROR %m cycle %0d: read response with no read outstanding", cycle);
        monitor_errors++;
      end
      held_bvalid <= s_axi_bvalid;
      held_bresp <= s_axi_bresp;
      held_rvalid <= s_axi_rvalid;
      held_rresp <= s_axi_rresp;
      held_rdata <= s_axi_rdata;
      bready_sampled <= s_axi_bready;
      rready_sampled <= s_axi_rready;
      aresetn_sampled <= s_axi_aresetn;
    end
  end

  initial begin
    cycle = 0;
    task_errors = 0;
    monitor_errors = 0;
    aresetn_sampled = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    held_bvalid = 1'b0;
    held_rvalid = 1'b0;
    bready_sampled = 1'b0;
    rready_sampled = 1'b0;
    idle();
  end

endmodule
