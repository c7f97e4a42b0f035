// Configuration and status registers on the core clock.
// A request is new when the slave's toggle differs from our echo. We decide and apply it in that cycle and register
// the echo together with the outcome for the slave. While either reset is asserted the echoes follow the toggles and
// the outcome reads as an error. A request cut off by a reset is therefore answered with SLVERR, and none is replayed.
module pcu_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Slave side
  input  logic            slave_active,
  input  logic            write_request,
  input  logic [9:0]      write_address,
  input  logic [31:0]     write_data,
  input  logic [3:0]      write_strobe,
  output logic            write_echo,
  output logic            write_error,
  input  logic            read_request,
  input  logic [9:0]      read_address,
  output logic            read_echo,
  output logic            read_error,
  output logic [31:0]     read_data,

  // Program state
  input  logic            busy,
  input  logic            done,
  input  logic            issuing,
  output logic            start,
  output logic            stop,

  // Registers
  output logic [5:0]      read_enable,
  output logic            vout_enable,
  output logic [1:0]      sout_enable,
  output logic [2:0]      loop_outer,
  output logic [2:0]      index0_level,
  output logic [2:0]      index1_level,
  output logic [1:0][2:0] sout_lane,
  output logic [1:0]      sout_word,
  output logic [5:0][31:0] trip,
  output logic [5:0][31:0] stride,

  // Tile configuration bus
  output logic            cfg_valid,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_data
);

  // Word addresses
  localparam logic [9:0] ADDRESS_CTRL = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_LOOP = 10'h003;
  localparam logic [9:0] ADDRESS_SOUT = 10'h004;
  localparam logic [9:0] ADDRESS_TRIP0 = 10'h010;

  // Write decode
  logic       write_new;
  logic       write_ctrl;
  logic       write_enable_register;
  logic       write_loop;
  logic       write_sout;
  logic [5:0] write_trip;
  logic [5:0] write_stride;
  logic       write_tile;
  logic       write_plain;
  logic       start_bit;
  logic       stop_bit;
  logic       ctrl_allowed;
  logic       write_allowed;
  logic       write_apply;

  assign write_new = slave_active && write_request != write_echo;
  assign write_ctrl = write_address == ADDRESS_CTRL;
  assign write_enable_register = write_address == ADDRESS_ENABLE;
  assign write_loop = write_address == ADDRESS_LOOP;
  assign write_sout = write_address == ADDRESS_SOUT;
  assign write_tile = write_address[9:8] == 2'b01;

  for (genvar k = 0; k < 6; k++) begin : gen_write_loop
    assign write_trip[k] = write_address == ADDRESS_TRIP0 + 10'(2 * k);
    assign write_stride[k] = write_address == ADDRESS_TRIP0 + 10'(2 * k + 1);
  end

  assign write_plain = write_enable_register || write_loop || write_sout || |write_trip || |write_stride || write_tile;
  assign start_bit = write_data[0];
  assign stop_bit = write_data[1];
  assign ctrl_allowed = !(start_bit && stop_bit) && !(start_bit && busy);
  assign write_allowed = write_strobe == 4'hF && ((write_ctrl && ctrl_allowed) || (write_plain && !busy));
  assign write_apply = write_new && write_allowed;

  assign start = write_apply && write_ctrl && start_bit;
  assign stop = write_apply && write_ctrl && stop_bit;

  // Read decode, from the register values before this cycle's write
  logic        read_new;
  logic        read_listed;
  logic [31:0] read_value;

  assign read_new = slave_active && read_request != read_echo;

  always_comb begin
    read_listed = 1'b1;
    read_value = '0;
    if (read_address[9:8] == 2'b01 || read_address == ADDRESS_CTRL) begin
      read_value = '0;
    end else if (read_address == ADDRESS_STATUS) begin
      read_value[2:0] = {issuing, done, busy};
    end else if (read_address == ADDRESS_ENABLE) begin
      read_value[5:0] = read_enable;
      read_value[10:8] = {sout_enable, vout_enable};
    end else if (read_address == ADDRESS_LOOP) begin
      read_value[2:0] = loop_outer;
      read_value[6:4] = index0_level;
      read_value[10:8] = index1_level;
    end else if (read_address == ADDRESS_SOUT) begin
      read_value[3:0] = {sout_word[0], sout_lane[0]};
      read_value[11:8] = {sout_word[1], sout_lane[1]};
    end else if (read_address[9:4] == 6'h01 && read_address[3:0] < 4'd12) begin
      read_value = read_address[0] ? stride[read_address[3:1]] : trip[read_address[3:1]];
    end else begin
      read_listed = 1'b0;
    end
  end

  // Echoes and outcomes
  always_ff @(posedge clk) begin
    if (!rst_n || !slave_active) begin
      write_echo <= write_request;
      write_error <= 1'b1;
      read_echo <= read_request;
      read_error <= 1'b1;
    end else begin
      if (write_new) begin
        write_echo <= write_request;
        write_error <= !write_allowed;
      end
      if (read_new) begin
        read_echo <= read_request;
        read_error <= !read_listed;
      end
    end
  end

  logic read_clk;

  pcu_clock_gate read_gate (
    .clk(clk),
    .enable(read_new),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // Configuration registers, each gated by its own write strobe and open during reset
  logic enable_clk;
  logic loop_clk;
  logic sout_clk;

  pcu_clock_gate enable_gate (
    .clk(clk),
    .enable((write_apply && write_enable_register) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      vout_enable <= 1'b0;
      sout_enable <= '0;
    end else begin
      read_enable <= write_data[5:0];
      vout_enable <= write_data[8];
      sout_enable <= write_data[10:9];
    end
  end

  pcu_clock_gate loop_gate (
    .clk(clk),
    .enable((write_apply && write_loop) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      loop_outer <= '0;
      index0_level <= '0;
      index1_level <= '0;
    end else begin
      loop_outer <= write_data[2:0];
      index0_level <= write_data[6:4];
      index1_level <= write_data[10:8];
    end
  end

  pcu_clock_gate sout_gate (
    .clk(clk),
    .enable((write_apply && write_sout) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(sout_clk)
  );

  always_ff @(posedge sout_clk) begin
    if (!rst_n) begin
      sout_lane <= '0;
      sout_word <= '0;
    end else begin
      sout_lane[0] <= write_data[2:0];
      sout_word[0] <= write_data[3];
      sout_lane[1] <= write_data[10:8];
      sout_word[1] <= write_data[11];
    end
  end

  for (genvar k = 0; k < 6; k++) begin : gen_loop_register
    logic        trip_clk;
    logic        stride_clk;
    logic [31:0] trip_value;
    logic [31:0] stride_value;

    pcu_clock_gate trip_gate (
      .clk(clk),
      .enable((write_apply && write_trip[k]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(trip_clk)
    );

    always_ff @(posedge trip_clk) begin
      if (!rst_n) begin
        trip_value <= '0;
      end else begin
        trip_value <= write_data;
      end
    end

    pcu_clock_gate stride_gate (
      .clk(clk),
      .enable((write_apply && write_stride[k]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(stride_clk)
    );

    always_ff @(posedge stride_clk) begin
      if (!rst_n) begin
        stride_value <= '0;
      end else begin
        stride_value <= write_data;
      end
    end

    assign trip[k] = trip_value;
    assign stride[k] = stride_value;
  end

  // Tile configuration bus register
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write_apply && write_tile;
    end
  end

  pcu_clock_gate bus_gate (
    .clk(clk),
    .enable(write_apply && write_tile),
    .test_enable(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_addr <= write_address[7:0];
    cfg_data <= write_data;
  end

endmodule
