// AXI4-Lite slave of the configuration registers, on s_axi_aclk.
// It takes one write and one read at a time. When it holds both the address and the data of a write it flips
// write_request, and it answers once the core's echo has caught up, with the outcome that the core registered beside
// the echo. Reads use their own toggle in the same way. The core runs on clk at twice our rate with aligned edges, and
// every signal between the two domains is a plain register-to-register path. A write counts as accepted from its first
// handshake, so a write that still lacks a half when we sample rst_n low is answered SLVERR without reaching the core.
module pcu_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        rst_n,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        slave_active,
  output logic        write_request,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_echo,
  input  logic        write_error,
  output logic        read_request,
  output logic [9:0]  read_address,
  input  logic        read_echo,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Registers are word aligned
  logic unused_byte_offset;

  assign unused_byte_offset = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // We sample the raw core reset here, which drops the ready outputs at the first s_axi_aclk edge that sees it.
  logic core_active;

  // Write channel
  logic       address_held;
  logic       data_held;
  logic       write_pending;
  logic       bvalid;
  logic [1:0] bresp;
  logic       address_take;
  logic       data_take;
  logic       write_launch;
  logic       write_answer;
  logic       write_cut;
  logic       write_cut_now;

  assign s_axi_awready = core_active && !address_held && !write_pending && !bvalid;
  assign s_axi_wready = core_active && !data_held && !write_pending && !bvalid;
  assign address_take = s_axi_awvalid && s_axi_awready;
  assign data_take = s_axi_wvalid && s_axi_wready;
  assign write_launch = (address_held || address_take) && (data_held || data_take);
  assign write_answer = write_pending && write_echo == write_request;

  // The core reset may fall between the two halves. The held half would otherwise survive it and launch into the
  // cleared configuration. A cut write never toggles the request, so the echo already agrees and it is answered at the
  // same edge as an ordinary write.
  assign write_cut_now = !rst_n && (address_held || data_held || address_take || data_take) && !write_launch;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      slave_active <= 1'b0;
      core_active <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_pending <= 1'b0;
      write_request <= 1'b0;
      write_cut <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      slave_active <= 1'b1;
      core_active <= rst_n;

      if (write_launch) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        write_pending <= 1'b1;
        if (!write_cut) begin
          write_request <= !write_request;
        end
      end else begin
        if (address_take) begin
          address_held <= 1'b1;
        end
        if (data_take) begin
          data_held <= 1'b1;
        end
      end

      if (write_cut_now) begin
        write_cut <= 1'b1;
      end else if (write_answer) begin
        write_cut <= 1'b0;
      end

      if (write_answer) begin
        write_pending <= 1'b0;
        bvalid <= 1'b1;
      end else if (bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (address_take) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (write_answer) begin
      bresp <= write_error || write_cut ? SLVERR : OKAY;
    end
  end

  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = bresp & {2{bvalid}};

  // Read channel
  logic        read_pending;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic        read_take;
  logic        read_answer;

  assign s_axi_arready = core_active && !read_pending && !rvalid;
  assign read_take = s_axi_arvalid && s_axi_arready;
  assign read_answer = read_pending && read_echo == read_request;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      read_pending <= 1'b0;
      read_request <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (read_take) begin
        read_pending <= 1'b1;
        read_request <= !read_request;
      end else if (read_answer) begin
        read_pending <= 1'b0;
      end

      if (read_answer) begin
        rvalid <= 1'b1;
      end else if (rvalid && s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_take) begin
      read_address <= s_axi_araddr[11:2];
    end
    if (read_answer) begin
      rresp <= read_error ? SLVERR : OKAY;
      rdata <= read_error ? '0 : read_data;
    end
  end

  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = rresp & {2{rvalid}};
  assign s_axi_rdata = rdata & {32{rvalid}};

endmodule
