// Self-checking testbench of pcu
`timescale 1ns/1ps

module pcu_tb;

  localparam int CASE_WORDS = 4096;
  localparam int PROBE_BASE = 4096;
  localparam int MEMORY_WORDS = 5120;
  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_PROGRAMS = 256;
  localparam int STREAMS = 6;
  localparam int OUTPUTS = 3;
  localparam int SCALAR_BUFFER = 24;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ENABLE = 12'h008;
  localparam logic [11:0] LOOP = 12'h00C;
  localparam logic [11:0] SOUT = 12'h010;
  localparam logic [11:0] TRIP0 = 12'h040;
  localparam logic [11:0] TILE0 = 12'h400;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Input pacing and receiver behaviour
  typedef enum int {PACE_FULL, PACE_RANDOM, PACE_LOCKSTEP, PACE_PATTERN, PACE_HOLD} pace_mode_t;
  typedef enum int {RECEIVE_FAST, RECEIVE_RANDOM, RECEIVE_WITHHOLD, RECEIVE_BURSTS} receive_mode_t;

  // Clocks
  logic clk;
  logic s_axi_aclk;
  real period_ns;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    cycle = 0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets. Every link model takes the fabric reset through its own delay of 0 to 3 cycles.
  logic fabric_rst_n;
  logic [3:0] fabric_history;
  int dut_skew;
  int link_skew[10];
  logic link_rst_n[10];
  logic rst_n;
  logic s_axi_aresetn;

  always @(negedge clk) begin
    fabric_history <= {fabric_history[2:0], fabric_rst_n};
  end

  assign rst_n = dut_skew == 0 ? fabric_rst_n : fabric_history[dut_skew-1];

  for (genvar link = 0; link < 10; link++) begin : g_link_reset
    assign link_rst_n[link] = link_skew[link] == 0 ? fabric_rst_n : fabric_history[link_skew[link]-1];
  end

  // Ports of the design
  logic [255:0] vin0_data;
  logic vin0_valid;
  logic vin0_credit;
  logic [255:0] vin1_data;
  logic vin1_valid;
  logic vin1_credit;
  logic [31:0] sin0_data;
  logic sin0_valid;
  logic sin0_credit;
  logic [31:0] sin1_data;
  logic sin1_valid;
  logic sin1_credit;
  logic [31:0] sin2_data;
  logic sin2_valid;
  logic sin2_credit;
  logic [31:0] sin3_data;
  logic sin3_valid;
  logic sin3_credit;
  logic [255:0] vout_data;
  logic vout_valid;
  logic vout_credit;
  logic [31:0] sout0_data;
  logic sout0_valid;
  logic sout0_credit;
  logic [31:0] sout1_data;
  logic sout1_valid;
  logic sout1_credit;
  logic [511:0] pt_in_data;
  logic pt_in_valid;
  logic pt_in_credit;
  logic [511:0] pt_out_data;
  logic pt_out_valid;
  logic pt_out_credit;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [1:0] s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  pcu dut (.*);

  // Random values on every input before the first reset
  logic scramble;
  logic [1023:0] noise;

  always @(negedge clk) begin
    for (int i = 0; i < 32; i++) begin
      noise[32*i +: 32] <= $urandom();
    end
  end

  // Case data, with probe traffic from PROBE_BASE on
  logic [31:0] meta[10];
  logic [47:0] commands[MAX_COMMANDS];
  logic [255:0] vin0_memory[MEMORY_WORDS];
  logic [255:0] vin1_memory[MEMORY_WORDS];
  logic [31:0] sin0_memory[MEMORY_WORDS];
  logic [31:0] sin1_memory[MEMORY_WORDS];
  logic [31:0] sin2_memory[MEMORY_WORDS];
  logic [31:0] sin3_memory[MEMORY_WORDS];
  logic [255:0] vout_memory[MEMORY_WORDS];
  logic [31:0] sout0_memory[MEMORY_WORDS];
  logic [31:0] sout1_memory[MEMORY_WORDS];
  string case_name;
  int command_count;
  int input_total[STREAMS];
  int output_total[OUTPUTS];

  // Programs of the loaded case
  int program_count;
  int program_first[MAX_PROGRAMS];
  int program_start[MAX_PROGRAMS];
  longint program_vectors[MAX_PROGRAMS];
  int program_input_offset[MAX_PROGRAMS][STREAMS];
  int program_output_offset[MAX_PROGRAMS][OUTPUTS];
  logic [31:0] program_enable[MAX_PROGRAMS];

  // Link models
  localparam int DEPTH[STREAMS] = '{64, 64, 8, 8, 8, 8};

  logic checking;
  logic restart;
  pace_mode_t pace_mode;
  int pace_percent;
  int pattern_period;
  logic pattern_bit;
  logic random_pace[STREAMS];
  logic pace[STREAMS];
  logic all_full;
  logic all_ready;
  int input_base[STREAMS];
  int available[STREAMS];
  int sent[STREAMS];
  int credits[STREAMS];
  int sender_errors[STREAMS];
  logic stream_valid[STREAMS];
  logic stream_credit[STREAMS];

  receive_mode_t receive_mode[OUTPUTS];
  int capacity[OUTPUTS];
  int output_base[OUTPUTS];
  int output_limit[OUTPUTS];
  logic free_enable[OUTPUTS];
  logic give_enable[OUTPUTS];
  int received[OUTPUTS];
  int granted[OUTPUTS];
  int held[OUTPUTS];
  int owed[OUTPUTS];
  longint last_output[OUTPUTS];
  int receiver_errors[OUTPUTS];

  logic [255:0] model_vin0_data;
  logic model_vin0_valid;
  logic [255:0] model_vin1_data;
  logic model_vin1_valid;
  logic [31:0] model_sin_data[4];
  logic model_sin_valid[4];
  logic model_vout_credit;
  logic model_sout0_credit;
  logic model_sout1_credit;

  pcu_tb_sender #(.WIDTH(256), .DEPTH(64)) vin0_sender (
    .clk, .rst_n(link_rst_n[0]), .check(checking), .restart, .pace(pace[0]), .available(available[0]),
    .word(vin0_memory[input_base[0] + sent[0]]), .credit(vin0_credit), .valid(model_vin0_valid),
    .data(model_vin0_data), .sent(sent[0]), .credits(credits[0]), .errors(sender_errors[0])
  );

  pcu_tb_sender #(.WIDTH(256), .DEPTH(64)) vin1_sender (
    .clk, .rst_n(link_rst_n[1]), .check(checking), .restart, .pace(pace[1]), .available(available[1]),
    .word(vin1_memory[input_base[1] + sent[1]]), .credit(vin1_credit), .valid(model_vin1_valid),
    .data(model_vin1_data), .sent(sent[1]), .credits(credits[1]), .errors(sender_errors[1])
  );

  pcu_tb_sender #(.WIDTH(32), .DEPTH(8)) sin0_sender (
    .clk, .rst_n(link_rst_n[2]), .check(checking), .restart, .pace(pace[2]), .available(available[2]),
    .word(sin0_memory[input_base[2] + sent[2]]), .credit(sin0_credit), .valid(model_sin_valid[0]),
    .data(model_sin_data[0]), .sent(sent[2]), .credits(credits[2]), .errors(sender_errors[2])
  );

  pcu_tb_sender #(.WIDTH(32), .DEPTH(8)) sin1_sender (
    .clk, .rst_n(link_rst_n[3]), .check(checking), .restart, .pace(pace[3]), .available(available[3]),
    .word(sin1_memory[input_base[3] + sent[3]]), .credit(sin1_credit), .valid(model_sin_valid[1]),
    .data(model_sin_data[1]), .sent(sent[3]), .credits(credits[3]), .errors(sender_errors[3])
  );

  pcu_tb_sender #(.WIDTH(32), .DEPTH(8)) sin2_sender (
    .clk, .rst_n(link_rst_n[4]), .check(checking), .restart, .pace(pace[4]), .available(available[4]),
    .word(sin2_memory[input_base[4] + sent[4]]), .credit(sin2_credit), .valid(model_sin_valid[2]),
    .data(model_sin_data[2]), .sent(sent[4]), .credits(credits[4]), .errors(sender_errors[4])
  );

  pcu_tb_sender #(.WIDTH(32), .DEPTH(8)) sin3_sender (
    .clk, .rst_n(link_rst_n[5]), .check(checking), .restart, .pace(pace[5]), .available(available[5]),
    .word(sin3_memory[input_base[5] + sent[5]]), .credit(sin3_credit), .valid(model_sin_valid[3]),
    .data(model_sin_data[3]), .sent(sent[5]), .credits(credits[5]), .errors(sender_errors[5])
  );

  pcu_tb_receiver #(.WIDTH(256)) vout_receiver (
    .clk, .rst_n(link_rst_n[6]), .check(checking), .restart, .capacity(capacity[0]),
    .free_enable(free_enable[0]), .give_enable(give_enable[0]), .limit(output_limit[0]),
    .expected(vout_memory[output_base[0] + received[0]]), .valid(vout_valid), .data(vout_data),
    .credit(model_vout_credit), .received(received[0]), .granted(granted[0]), .held(held[0]), .owed(owed[0]),
    .last_cycle(last_output[0]), .errors(receiver_errors[0])
  );

  pcu_tb_receiver #(.WIDTH(32)) sout0_receiver (
    .clk, .rst_n(link_rst_n[7]), .check(checking), .restart, .capacity(capacity[1]),
    .free_enable(free_enable[1]), .give_enable(give_enable[1]), .limit(output_limit[1]),
    .expected(sout0_memory[output_base[1] + received[1]]), .valid(sout0_valid), .data(sout0_data),
    .credit(model_sout0_credit), .received(received[1]), .granted(granted[1]), .held(held[1]), .owed(owed[1]),
    .last_cycle(last_output[1]), .errors(receiver_errors[1])
  );

  pcu_tb_receiver #(.WIDTH(32)) sout1_receiver (
    .clk, .rst_n(link_rst_n[8]), .check(checking), .restart, .capacity(capacity[2]),
    .free_enable(free_enable[2]), .give_enable(give_enable[2]), .limit(output_limit[2]),
    .expected(sout1_memory[output_base[2] + received[2]]), .valid(sout1_valid), .data(sout1_data),
    .credit(model_sout1_credit), .received(received[2]), .granted(granted[2]), .held(held[2]), .owed(owed[2]),
    .last_cycle(last_output[2]), .errors(receiver_errors[2])
  );

  // Pass-through neighbours
  logic pt_traffic;
  logic pt_drive_in_reset;
  logic [511:0] model_pt_in_data;
  logic model_pt_in_valid;
  logic model_pt_out_credit;
  int pt_transfers;
  int pt_errors;

  pcu_tb_passthrough neighbours (
    .clk, .rst_n, .partner_rst_n(link_rst_n[9]), .check(checking), .traffic(pt_traffic),
    .drive_in_reset(pt_drive_in_reset), .pt_in_data(model_pt_in_data), .pt_in_valid(model_pt_in_valid),
    .pt_in_credit, .pt_out_data, .pt_out_valid, .pt_out_credit(model_pt_out_credit), .transfers(pt_transfers),
    .errors(pt_errors)
  );

  // AXI4-Lite master
  logic [11:0] master_awaddr;
  logic master_awvalid;
  logic [31:0] master_wdata;
  logic [3:0] master_wstrb;
  logic master_wvalid;
  logic master_bready;
  logic [11:0] master_araddr;
  logic master_arvalid;
  logic master_rready;
  int axi_errors;

  pcu_tb_axi axi (
    .clk, .s_axi_aclk, .s_axi_aresetn, .check(checking), .s_axi_awaddr(master_awaddr),
    .s_axi_awvalid(master_awvalid), .s_axi_awready, .s_axi_wdata(master_wdata), .s_axi_wstrb(master_wstrb),
    .s_axi_wvalid(master_wvalid), .s_axi_wready, .s_axi_bvalid, .s_axi_bresp, .s_axi_bready(master_bready),
    .s_axi_araddr(master_araddr), .s_axi_arvalid(master_arvalid), .s_axi_arready, .s_axi_rvalid, .s_axi_rresp,
    .s_axi_rdata, .s_axi_rready(master_rready), .errors(axi_errors)
  );

  // Input ports, from the models or from noise
  assign vin0_data = scramble ? noise[255:0] : model_vin0_data;
  assign vin1_data = scramble ? noise[511:256] : model_vin1_data;
  assign sin0_data = scramble ? noise[543:512] : model_sin_data[0];
  assign sin1_data = scramble ? noise[575:544] : model_sin_data[1];
  assign sin2_data = scramble ? noise[607:576] : model_sin_data[2];
  assign sin3_data = scramble ? noise[639:608] : model_sin_data[3];
  assign pt_in_data = scramble ? noise[1023:512] : model_pt_in_data;
  assign s_axi_awaddr = scramble ? noise[651:640] : master_awaddr;
  assign s_axi_wdata = scramble ? noise[683:652] : master_wdata;
  assign s_axi_wstrb = scramble ? noise[687:684] : master_wstrb;
  assign s_axi_araddr = scramble ? noise[699:688] : master_araddr;
  assign vin0_valid = scramble ? noise[700] : model_vin0_valid;
  assign vin1_valid = scramble ? noise[701] : model_vin1_valid;
  assign sin0_valid = scramble ? noise[702] : model_sin_valid[0];
  assign sin1_valid = scramble ? noise[703] : model_sin_valid[1];
  assign sin2_valid = scramble ? noise[704] : model_sin_valid[2];
  assign sin3_valid = scramble ? noise[705] : model_sin_valid[3];
  assign vout_credit = scramble ? noise[706] : model_vout_credit;
  assign sout0_credit = scramble ? noise[707] : model_sout0_credit;
  assign sout1_credit = scramble ? noise[708] : model_sout1_credit;
  assign pt_in_valid = scramble ? noise[709] : model_pt_in_valid;
  assign pt_out_credit = scramble ? noise[710] : model_pt_out_credit;
  assign s_axi_awvalid = scramble ? noise[711] : master_awvalid;
  assign s_axi_wvalid = scramble ? noise[712] : master_wvalid;
  assign s_axi_bready = scramble ? noise[713] : master_bready;
  assign s_axi_arvalid = scramble ? noise[714] : master_arvalid;
  assign s_axi_rready = scramble ? noise[715] : master_rready;

  assign stream_valid = '{vin0_valid, vin1_valid, sin0_valid, sin1_valid, sin2_valid, sin3_valid};
  assign stream_credit = '{vin0_credit, vin1_credit, sin0_credit, sin1_credit, sin2_credit, sin3_credit};

  // Pacing. In lockstep every stream that still has words waits until all of them hold every credit, and in
  // pattern mode until all hold one, so that the issue pattern follows the arrivals.
  always_comb begin
    all_full = 1'b1;
    all_ready = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (sent[s] < available[s]) begin
        all_full = all_full && credits[s] == DEPTH[s];
        all_ready = all_ready && credits[s] > 0;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      case (pace_mode)
        PACE_FULL: pace[s] = 1'b1;
        PACE_RANDOM: pace[s] = random_pace[s];
        PACE_LOCKSTEP: pace[s] = all_full;
        PACE_PATTERN: pace[s] = pattern_bit && all_ready;
        default: pace[s] = 1'b0;
      endcase
    end
  end

  int pattern_count;

  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      random_pace[s] <= $urandom_range(99) < pace_percent;
    end
    if (pattern_period == 0) begin
      pattern_bit <= $urandom_range(1);
    end else begin
      pattern_bit <= pattern_count == 0;
    end
    pattern_count <= pattern_count + 1 >= pattern_period ? 0 : pattern_count + 1;
  end

  // Receiver behaviour
  int burst_left[OUTPUTS];

  always @(negedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      case (receive_mode[o])
        RECEIVE_FAST: begin
          free_enable[o] <= 1'b1;
          give_enable[o] <= 1'b1;
        end
        RECEIVE_RANDOM: begin
          free_enable[o] <= $urandom_range(99) < 50;
          give_enable[o] <= $urandom_range(99) < 60;
        end
        RECEIVE_WITHHOLD: begin
          free_enable[o] <= 1'b1;
          give_enable[o] <= 1'b0;
        end
        default: begin
          // Long stretches without credits, then a burst of one a cycle
          free_enable[o] <= 1'b1;
          if (burst_left[o] == 0) begin
            give_enable[o] <= !give_enable[o];
            burst_left[o] <= give_enable[o] ? $urandom_range(300, 100) : $urandom_range(40, 10);
          end else begin
            burst_left[o] <= burst_left[o] - 1;
          end
        end
      endcase
    end
  end

  // Sequence state. Abort is set while a reset cuts into a case, and idle_seen once BUSY has read 0 after the
  // last start.
  logic abort;
  bit slave_reset_expected;
  int programs_started;
  bit idle_seen;

  // Errors
  int bench_errors;
  int total_errors;

  always_comb begin
    total_errors = bench_errors + axi_errors + pt_errors;
    for (int s = 0; s < STREAMS; s++) begin
      total_errors += sender_errors[s];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      total_errors += receiver_errors[o];
    end
  end

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    bench_errors++;
  endtask

  task automatic finish();
    int errors;

    errors = bench_errors + axi_errors + pt_errors;
    for (int s = 0; s < STREAMS; s++) begin
      errors += sender_errors[s];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      errors += receiver_errors[o];
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (total_errors >= 40) begin
      $display("stopping after %0d errors", total_errors);
      finish();
    end
  end

  // Watchdog
  longint watchdog_cycles;

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
      finish();
    end
  end

  // Port checks in every cycle: zero data while invalid, credit bursts, AXI during resets
  logic check_bursts;
  int reset_low_edges;
  longint since_release;
  logic axi_reset_sampled;

  // The bursts are checked after every reset, also one shorter than the minimum, since then they show what it left.
  // The shortest reset of each kind is kept to hold the resets run to the lengths that it means to apply.
  int shortest_rst_n;
  int axi_reset_low_edges;
  int shortest_aresetn;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      since_release <= -1;
    end else begin
      if (since_release < 0) begin
        check_bursts <= reset_low_edges > 0;
      end
      if (reset_low_edges > 0 && (shortest_rst_n == 0 || reset_low_edges < shortest_rst_n)) begin
        shortest_rst_n <= reset_low_edges;
      end
      reset_low_edges <= 0;
      since_release <= since_release + 1;
    end
  end

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      axi_reset_low_edges <= axi_reset_low_edges + 1;
    end else begin
      if (axi_reset_low_edges > 0 && (shortest_aresetn == 0 || axi_reset_low_edges < shortest_aresetn)) begin
        shortest_aresetn <= axi_reset_low_edges;
      end
      axi_reset_low_edges <= 0;
    end
  end

  // The slave samples rst_n on its own edges and refuses new requests from the edge after the first low one
  logic core_reset_sampled;

  always @(posedge s_axi_aclk) begin
    axi_reset_sampled <= !s_axi_aresetn;
    core_reset_sampled <= !rst_n;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (!s_axi_bvalid && s_axi_bresp != 2'd0) begin
        fail("s_axi_bresp is not zero while s_axi_bvalid is low");
      end
      if (!s_axi_rvalid && (s_axi_rresp != 2'd0 || s_axi_rdata != '0)) begin
        fail("s_axi_rresp or s_axi_rdata is not zero while s_axi_rvalid is low");
      end
      if (core_reset_sampled && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("AXI4-Lite ready while the core is in reset");
      end
      if (axi_reset_sampled && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail("AXI4-Lite ready while s_axi_aresetn is low");
      end
      if (axi_reset_sampled && (s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI4-Lite response valid while s_axi_aresetn is low");
      end
      if (check_bursts && since_release >= 0 && since_release < 68) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (since_release < 4 && stream_credit[s]) begin
            fail($sformatf("input %0d credit in cycle R+%0d", s, since_release));
          end
          if (since_release >= 4 && since_release < 4 + DEPTH[s] && !stream_credit[s]) begin
            fail($sformatf("input %0d credit missing from the burst in cycle R+%0d", s, since_release));
          end
        end
      end
    end
  end

  // Credit latency: a word sent while its sender holds every credit, up to the next credit. Inputs are read on
  // the falling edge after the one that drove them, so they belong to the previous cycle.
  logic measure_latency;
  longint arrival[STREAMS];
  int worst_vector_latency;
  int latency_samples;

  always @(negedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (measure_latency && arrival[s] >= 0 && stream_credit[s]) begin
        if (s < 2) begin
          worst_vector_latency = int'(cycle - arrival[s]) > worst_vector_latency ? int'(cycle - arrival[s])
                                                                                  : worst_vector_latency;
          latency_samples++;
        end
        if (cycle - arrival[s] != 3) begin
          fail($sformatf("input %0d: word of cycle %0d returned its credit in cycle %0d, expected %0d", s,
                         arrival[s], cycle, arrival[s] + 3));
        end
        arrival[s] = -1;
      end
      if (measure_latency && stream_valid[s]) begin
        if (arrival[s] >= 0) begin
          fail($sformatf("input %0d: word sent before the previous credit returned", s));
        end
        arrival[s] = cycle - 1;
      end
    end
  end

  // Issue to output is t+5+3S. The bench does not see pcu_pkg, which a netlist lacks, so the first timed
  // vector sets S and every later one must agree.
  int stages;
  int issue_latency;

  task automatic learn_latency(input int observed, input string what);
    if (issue_latency < 0) begin
      issue_latency = observed;
      stages = (observed - 5) / 3;
      $display("issue to output takes %0d cycles, so S = %0d", observed, stages);
      if ((observed - 5) % 3 != 0 || stages < 3 || stages > 5) begin
        fail($sformatf("%s: issue to output takes %0d cycles, not 5+3S for S = 3 to 5", what, observed));
      end
    end else if (observed != issue_latency) begin
      fail($sformatf("%s: issue to output takes %0d cycles, expected %0d", what, observed, issue_latency));
    end
  endtask

  // Vectors that arrive at an empty FIFO while the program issues: issue in c+2, output in c+7+3S
  logic measure_output_latency;
  longint sent_cycle[1024];
  longint output_cycle[OUTPUTS][1024];
  int vin0_words;
  int output_words[OUTPUTS];
  logic output_valid[OUTPUTS];

  assign output_valid = '{vout_valid, sout0_valid, sout1_valid};

  always @(negedge clk) begin
    if (measure_output_latency) begin
      if (vin0_valid) begin
        sent_cycle[vin0_words % 1024] = cycle - 1;
        vin0_words++;
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        if (output_valid[o]) begin
          learn_latency(int'(cycle - sent_cycle[output_words[o] % 1024]) - 2,
                        $sformatf("output %0d word %0d, arrived in cycle %0d", o, output_words[o],
                                  sent_cycle[output_words[o] % 1024]));
          output_cycle[o][output_words[o] % 1024] = cycle;
          output_words[o]++;
        end
      end
    end
  end

  // Every output word must have been timed against its vin0 vector
  task automatic check_latency_words();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (output_words[o] != vin0_words) begin
        fail($sformatf("output %0d: %0d words timed against %0d vin0 vectors", o, output_words[o], vin0_words));
      end
    end
  endtask

  // Output words sent after a stall, each against the credit that let it go. A vout credit in cycle c lets a
  // vector issue in c+1, and a sout credit lets a buffered word leave in c+2.
  logic measure_release[OUTPUTS];
  longint release_credit[OUTPUTS][64];
  int release_credits[OUTPUTS];
  int release_words[OUTPUTS];
  logic output_credit[OUTPUTS];

  assign output_credit = '{vout_credit, sout0_credit, sout1_credit};

  always @(negedge clk) begin
    for (int o = 0; o < OUTPUTS; o++) begin
      if (measure_release[o] && output_credit[o] && release_credits[o] < 64) begin
        release_credit[o][release_credits[o]] = cycle - 1;
        release_credits[o]++;
      end
      if (measure_release[o] && output_valid[o] && release_words[o] < 12) begin
        if (release_words[o] >= release_credits[o]) begin
          fail($sformatf("output %0d: word after a stall with no credit returned", o));
        end else if (o == 0) begin
          learn_latency(int'(cycle - release_credit[o][release_words[o]]) - 1,
                        $sformatf("vout word after a stall, credit in cycle %0d", release_credit[o][release_words[o]]));
        end else if (cycle != release_credit[o][release_words[o]] + 2) begin
          fail($sformatf("output %0d: credit of cycle %0d sent a word in cycle %0d, expected %0d", o,
                         release_credit[o][release_words[o]], cycle, release_credit[o][release_words[o]] + 2));
        end
        release_words[o]++;
      end
    end
  end

  task automatic release_output(input int o);
    release_credits[o] = 0;
    release_words[o] = 0;
    measure_release[o] <= 1'b1;
    receive_mode[o] <= RECEIVE_FAST;
  endtask

  task automatic end_release();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (measure_release[o] && release_words[o] < 12) begin
        fail($sformatf("output %0d: only %0d words after the stall", o, release_words[o]));
      end
      measure_release[o] <= 1'b0;
    end
  endtask

  // Steady-state throughput window
  logic window_armed;
  longint window_start;
  int window_length;
  int window_count;

  always @(negedge clk) begin
    if (window_armed && vout_valid && window_start < 0) begin
      window_start = cycle + 100;
    end
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + window_length) begin
      window_count += int'(vout_valid);
    end
  end

  // Small helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [255:0] random_vector();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Resets last at least 4 core cycles (rst_n) and 2 AXI cycles (s_axi_aresetn). The link models drop their
  // queues with the fabric reset. The resets run applies exactly those lengths, and +reset_cycles and
  // +axi_reset_cycles set others for it, to show what a shorter reset leaves behind.
  localparam int RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 2;
  int reset_cycles;
  int axi_reset_cycles;

  task automatic fabric_reset(input int length);
    @(negedge clk);
    for (int s = 0; s < STREAMS; s++) begin
      available[s] <= 0;
    end
    fabric_rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic axi_reset(input int length);
    axi.drive_point();
    s_axi_aresetn <= 1'b0;
    repeat (length) axi.drive_point();
    s_axi_aresetn <= 1'b1;
  endtask

  task automatic both_resets();
    fork
      fabric_reset(reset_cycles);
      axi_reset(axi_reset_cycles);
    join
  endtask

  // Wait for the skewed link resets and the input credit bursts
  task automatic settle();
    wait_cycles(4 + 4 + 64 + 4);
  endtask

  task automatic set_modes(input pace_mode_t pace_setting, input receive_mode_t receive_setting);
    pace_mode <= pace_setting;
    for (int o = 0; o < OUTPUTS; o++) begin
      receive_mode[o] <= receive_setting;
    end
  endtask

  // Clear the link model counters while nothing moves
  task automatic restart_streams();
    for (int s = 0; s < STREAMS; s++) begin
      available[s] <= 0;
    end
    wait_cycles(2);
    restart <= 1'b1;
    wait_cycles(1);
    restart <= 1'b0;
    wait_cycles(1);
  endtask

  // AXI4-Lite access. In the axi run the order of address and data, and the response delays, are random.
  logic axi_variety;

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    longint response_cycle;
    int order;
    int lag;
    int delay;

    if (address[11:2] == CTRL[11:2] && value[0]) begin
      idle_seen = 1'b0;
    end
    order = axi_variety ? $urandom_range(2) : 0;
    lag = axi_variety ? $urandom_range(3, 1) : 0;
    delay = axi_variety ? $urandom_range(2) : 0;
    axi.write(address, value, 4'hF, order, lag, delay, response, answered, response_cycle);
    if (abort) begin
      return;
    end else if (!answered) begin
      fail($sformatf("write of %h at %h not answered", value, address));
    end else if (response != expected) begin
      fail($sformatf("write of %h at %h answered %0d, expected %0d", value, address, response, expected));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input logic [1:0] expected);
    logic [1:0] response;
    bit answered;

    axi.read(address, axi_variety ? $urandom_range(2) : 0, value, response, answered);
    while (!answered && slave_reset_expected) begin
      wait (s_axi_aresetn);
      axi.read(address, 0, value, response, answered);
    end
    if (abort) begin
      return;
    end else if (!answered) begin
      fail($sformatf("read of %h not answered", address));
    end else if (response != expected) begin
      fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected));
    end else if (response != OKAY && value != '0) begin
      fail($sformatf("read of %h answered SLVERR with data %h", address, value));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;

    read_register(address, value, OKAY);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status, OKAY);
    if (!abort && (status[31:3] != '0 || (status[0] && status[1]) || (status[2] && !status[0]))) begin
      fail($sformatf("STATUS reads %h", status));
    end
  endtask

  task automatic show_streams();
    for (int s = 0; s < STREAMS; s++) begin
      $display("  input %0d: %0d of %0d sent from %0d, %0d credits", s, sent[s], available[s], input_base[s],
               credits[s]);
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      $display("  output %0d: %0d of %0d received from %0d, %0d granted, %0d held, %0d owed", o, received[o],
               output_limit[o], output_base[o], granted[o], held[o], owed[o]);
    end
  endtask

  task automatic wait_idle(input int timeout);
    logic [31:0] status;
    longint limit;

    limit = cycle + longint'(timeout);
    do begin
      read_status(status);
      if (cycle > limit) begin
        fail($sformatf("still busy after %0d cycles", timeout));
        show_streams();
        break;
      end
    end while (status[0] && !abort);
    idle_seen = 1'b1;
  endtask

  // Read every read-write register against the values written since the last reset
  logic [31:0] register_value[32];
  logic [31:0] register_mask[32];
  logic [11:0] register_address[32];
  int register_count;

  task automatic describe_registers();
    register_count = 0;
    register_address[register_count] = ENABLE;
    register_mask[register_count++] = 32'h0000_073F;
    register_address[register_count] = LOOP;
    register_mask[register_count++] = 32'h0000_0777;
    register_address[register_count] = SOUT;
    register_mask[register_count++] = 32'h0000_0F0F;
    for (int k = 0; k < 6; k++) begin
      register_address[register_count] = TRIP0 + 12'(8 * k);
      register_mask[register_count++] = 32'hFFFF_FFFF;
      register_address[register_count] = TRIP0 + 12'(8 * k + 4);
      register_mask[register_count++] = 32'hFFFF_FFFF;
    end
    for (int r = 0; r < register_count; r++) begin
      register_value[r] = '0;
    end
  endtask

  task automatic clear_register_record();
    for (int r = 0; r < register_count; r++) begin
      register_value[r] = '0;
    end
  endtask

  task automatic check_registers();
    for (int r = 0; r < register_count; r++) begin
      expect_register(register_address[r], register_value[r] & register_mask[r]);
    end
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int descriptor;

    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string folder;
    string files[10];
    int limit[10];
    int inputs_read[STREAMS];
    int outputs_made[OUTPUTS];
    logic [31:0] enable;
    logic [31:0] loop_setting;
    logic [31:0] trip[6];
    logic [3:0] command;
    logic [11:0] address;
    logic [31:0] data;
    longint vectors;
    int outer;

    folder = {"tests/cases/", name, "/"};
    files = '{"meta.hex", "config.hex", "vin0.hex", "vin1.hex", "sin0.hex", "sin1.hex", "sin2.hex", "sin3.hex",
              "vout.hex", "sout0.hex"};
    loaded = 1'b0;
    case_name = name;
    for (int f = 0; f < 10; f++) begin
      if (!file_exists({folder, files[f]})) begin
        fail($sformatf("case %s has no %s", name, files[f]));
        return;
      end
    end
    if (!file_exists({folder, "sout1.hex"})) begin
      fail($sformatf("case %s has no sout1.hex", name));
      return;
    end

    $readmemh({folder, "meta.hex"}, meta);
    limit = '{MAX_COMMANDS, CASE_WORDS, CASE_WORDS, CASE_WORDS, CASE_WORDS, CASE_WORDS, CASE_WORDS, CASE_WORDS,
              CASE_WORDS, CASE_WORDS};
    for (int f = 0; f < 10; f++) begin
      if (meta[f] > 32'(limit[f])) begin
        fail($sformatf("case %s: count %0d of meta.hex is %0d", name, f, meta[f]));
        return;
      end
    end
    $readmemh({folder, "config.hex"}, commands);
    $readmemh({folder, "vin0.hex"}, vin0_memory);
    $readmemh({folder, "vin1.hex"}, vin1_memory);
    $readmemh({folder, "sin0.hex"}, sin0_memory);
    $readmemh({folder, "sin1.hex"}, sin1_memory);
    $readmemh({folder, "sin2.hex"}, sin2_memory);
    $readmemh({folder, "sin3.hex"}, sin3_memory);
    $readmemh({folder, "vout.hex"}, vout_memory);
    $readmemh({folder, "sout0.hex"}, sout0_memory);
    $readmemh({folder, "sout1.hex"}, sout1_memory);
    command_count = int'(meta[0]);
    for (int s = 0; s < STREAMS; s++) begin
      input_total[s] = int'(meta[1 + s]);
      inputs_read[s] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      output_total[o] = int'(meta[7 + o]);
      outputs_made[o] = 0;
    end

    // Follow the writes to find each program's size, inputs and outputs
    enable = '0;
    loop_setting = '0;
    trip = '{default: '0};
    program_count = 0;
    program_first[0] = 0;
    for (int i = 0; i < command_count; i++) begin
      command = commands[i][47:44];
      address = commands[i][43:32];
      data = commands[i][31:0];
      if (command == 4'd2) begin
        continue;
      end
      if (address[11:2] == CTRL[11:2] && data[0]) begin
        outer = loop_setting[2:0] > 3'd5 ? 5 : int'(loop_setting[2:0]);
        vectors = 1;
        for (int k = 0; k <= outer; k++) begin
          vectors = vectors * (trip[k] == '0 ? 64'h1_0000_0000 : longint'(trip[k]));
          if (vectors > 64'h1_0000_0000) begin
            vectors = 64'h1_0000_0000;
          end
        end
        program_start[program_count] = i;
        program_vectors[program_count] = vectors;
        program_enable[program_count] = enable;
        for (int s = 0; s < STREAMS; s++) begin
          program_input_offset[program_count][s] = inputs_read[s];
          if (enable[s]) begin
            inputs_read[s] += int'(vectors);
          end
        end
        for (int o = 0; o < OUTPUTS; o++) begin
          program_output_offset[program_count][o] = outputs_made[o];
          if (enable[8 + o]) begin
            outputs_made[o] += int'(vectors);
          end
        end
        program_count++;
        program_first[program_count] = i + 1;
      end else if (address[11:2] == ENABLE[11:2]) begin
        enable = data;
      end else if (address[11:2] == LOOP[11:2]) begin
        loop_setting = data;
      end else if (address >= TRIP0 && address < TRIP0 + 12'd48 && address[2] == 1'b0) begin
        trip[(address - TRIP0) / 8] = data;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      program_input_offset[program_count][s] = inputs_read[s];
      if (inputs_read[s] != input_total[s]) begin
        fail($sformatf("case %s: its programs read %0d words of input %0d, the case holds %0d", name,
                       inputs_read[s], s, input_total[s]));
        return;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      program_output_offset[program_count][o] = outputs_made[o];
      if (outputs_made[o] != output_total[o]) begin
        fail($sformatf("case %s: its programs make %0d words of output %0d, the case expects %0d", name,
                       outputs_made[o], o, output_total[o]));
        return;
      end
    end
    $display("case %s: %0d commands, %0d programs, %0d vin0, %0d vout, %0d sout0, %0d sout1", name, command_count,
             program_count, input_total[0], output_total[0], output_total[1], output_total[2]);
    loaded = 1'b1;
  endtask

  // Stream limits for programs first to last of the loaded case. With gating, the inputs of a program are
  // offered only once its start has been answered.
  logic gate_inputs;

  task automatic open_programs(input int first, input int last);
    restart_streams();
    for (int s = 0; s < STREAMS; s++) begin
      input_base[s] <= program_input_offset[first][s];
      available[s] <= gate_inputs ? 0 : program_input_offset[last + 1][s] - program_input_offset[first][s];
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      output_base[o] <= program_output_offset[first][o];
      output_limit[o] <= program_output_offset[last + 1][o] - program_output_offset[first][o];
    end
    wait_cycles(1);
  endtask

  task automatic program_started(input int index);
    if (gate_inputs) begin
      for (int s = 0; s < STREAMS; s++) begin
        available[s] <= program_input_offset[index + 1][s] - input_base[s];
      end
    end
  endtask

  // Commands first to last of the loaded case; returns early once abort is set

  task automatic run_commands(input int first, input int last);
    logic [3:0] command;
    logic [11:0] address;
    logic [31:0] data;

    for (int i = first; i <= last && !abort; i++) begin
      command = commands[i][47:44];
      address = commands[i][43:32];
      data = commands[i][31:0];
      case (command)
        4'd0: begin
          if (!idle_seen) begin
            wait_idle(20000);
          end
          if (!abort) begin
            write_register(address, data, OKAY);
          end
        end
        4'd1: begin
          write_register(address, data, OKAY);
        end
        4'd2: begin
          wait_idle(20000);
        end
        default: fail($sformatf("case %s: command %0d has code %0d", case_name, i, command));
      endcase
      if (command != 4'd2 && address[11:2] == CTRL[11:2] && data[0] && !abort) begin
        program_started(programs_started);
        programs_started++;
      end
    end
  endtask

  // Everything that went in came back out, and every input credit has returned
  task automatic check_counts(input string what);
    for (int s = 0; s < STREAMS; s++) begin
      if (sent[s] != available[s]) begin
        fail($sformatf("%s: input %0d sent %0d of %0d words", what, s, sent[s], available[s]));
      end
      if (credits[s] != DEPTH[s]) begin
        fail($sformatf("%s: input %0d holds %0d credits at the end, expected %0d", what, s, credits[s], DEPTH[s]));
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (received[o] != output_limit[o]) begin
        fail($sformatf("%s: output %0d gave %0d words, expected %0d", what, o, received[o], output_limit[o]));
      end
    end
  endtask

  task automatic finish_programs(input string what);
    logic [31:0] status;

    wait_idle(20000);
    if (abort) begin
      return;
    end
    read_status(status);
    if (programs_started > 0 && status != 32'h2) begin
      fail($sformatf("%s: STATUS reads %h after the last program, expected DONE alone", what, status));
    end
    wait_cycles(40);
    check_counts(what);
  endtask

  task automatic run_case(input string name);
    bit loaded;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    programs_started = 0;
    open_programs(0, program_count - 1);
    run_commands(0, command_count - 1);
    if (!abort) begin
      finish_programs({"case ", name});
    end
  endtask

  // A program of our own that passes vin0 straight through: every bank entry takes the vin0 lane word and no
  // stage writes, so vout is vin0, sout0 is lane lane0 and sout1 is lane lane1.
  task automatic pass_program_setup(input int lane0, input int lane1);
    write_register(TILE0 + 12'(4 * 8'h80), 32'h0, OKAY);
    write_register(TILE0 + 12'(4 * 8'h81), 32'h0, OKAY);
    for (int s = 0; s < 8; s++) begin
      write_register(TILE0 + 12'(32 * s), 32'h0067_70C0, OKAY);
    end
    write_register(SOUT, 32'(lane0) | (32'(lane1) << 8) | (32'h1 << 11), OKAY);
    write_register(LOOP, 32'h0, OKAY);
  endtask

  task automatic pass_program_data(input int count, input int lane0, input int lane1);
    for (int i = 0; i < count; i++) begin
      vin0_memory[PROBE_BASE + i] = random_vector();
      vout_memory[PROBE_BASE + i] = vin0_memory[PROBE_BASE + i];
      sout0_memory[PROBE_BASE + i] = vin0_memory[PROBE_BASE + i][32*lane0 +: 32];
      sout1_memory[PROBE_BASE + i] = vin0_memory[PROBE_BASE + i][32*lane1 +: 32];
    end
  endtask

  task automatic pass_program_streams(input int count, input int offered, input logic [2:0] outputs);
    restart_streams();
    for (int s = 0; s < STREAMS; s++) begin
      input_base[s] <= PROBE_BASE;
    end
    available[0] <= offered;
    for (int o = 0; o < OUTPUTS; o++) begin
      output_base[o] <= PROBE_BASE;
      output_limit[o] <= outputs[o] ? count : 0;
    end
    wait_cycles(1);
  endtask

  // Wait until neither the outputs nor the vin0 credits have moved for a while
  task automatic wait_quiet(input int quiet, input int timeout);
    int still;
    longint limit;

    still = 0;
    limit = cycle + longint'(timeout);
    while (still < quiet && cycle < limit) begin
      @(negedge clk);
      still = vout_valid || sout0_valid || sout1_valid || vin0_credit ? 0 : still + 1;
    end
  endtask

  // Count the output credits that the design holds. Each receiver in turn keeps its credits while a program
  // runs into it. The vector output stops after exactly its credits, and a scalar output after its credits
  // with its 24-entry buffer full behind them.
  task automatic probe_credits(input string what);
    int lane0;
    int lane1;
    int expected[OUTPUTS];
    int issued;
    int count;

    set_modes(PACE_FULL, RECEIVE_FAST);
    pt_traffic <= 1'b0;
    wait_cycles(80);
    for (int o = 0; o < OUTPUTS; o++) begin
      if (held[o] != 0 || owed[o] != 0 || granted[o] != capacity[o]) begin
        fail($sformatf("%s: receiver %0d still holds words before the probe", what, o));
      end
    end
    lane0 = $urandom_range(7);
    lane1 = $urandom_range(7);
    pass_program_setup(lane0, lane1);

    // Vector output
    count = granted[0] + 16;
    pass_program_data(count, lane0, lane1);
    pass_program_streams(count, count, 3'b001);
    expected[0] = granted[0];
    receive_mode[0] <= RECEIVE_WITHHOLD;
    write_register(TRIP0, 32'(count), OKAY);
    write_register(ENABLE, 32'h0000_0101, OKAY);
    write_register(CTRL, 32'h1, OKAY);
    wait_quiet(60, 2000);
    if (received[0] != expected[0]) begin
      fail($sformatf("%s: vout sent %0d words into %0d credits", what, received[0], expected[0]));
    end
    if (credits[0] != 64 - count + expected[0]) begin
      fail($sformatf("%s: %0d vectors issued with vout holding %0d credits", what,
                     expected[0] + credits[0] - 64 + count - expected[0], expected[0]));
    end
    release_output(0);
    wait_idle(5000);
    wait_cycles(20);
    end_release();
    check_counts({what, ", vout probe"});

    // Scalar outputs
    wait_cycles(20);
    issued = (granted[1] < granted[2] ? granted[1] : granted[2]) + SCALAR_BUFFER;
    count = issued + 8;
    expected[1] = granted[1] < issued ? granted[1] : issued;
    expected[2] = granted[2] < issued ? granted[2] : issued;
    pass_program_data(count, lane0, lane1);
    pass_program_streams(count, count, 3'b110);
    receive_mode[1] <= RECEIVE_WITHHOLD;
    receive_mode[2] <= RECEIVE_WITHHOLD;
    write_register(TRIP0, 32'(count), OKAY);
    write_register(ENABLE, 32'h0000_0601, OKAY);
    write_register(CTRL, 32'h1, OKAY);
    wait_quiet(60, 2000);
    for (int o = 1; o < OUTPUTS; o++) begin
      if (received[o] != expected[o]) begin
        fail($sformatf("%s: sout%0d sent %0d words into %0d credits", what, o - 1, received[o], expected[o]));
      end
    end
    if (credits[0] != 64 - count + issued) begin
      fail($sformatf("%s: %0d vectors issued into the scalar outputs, expected %0d", what,
                     credits[0] - 64 + count, issued));
    end
    release_output(1);
    release_output(2);
    wait_idle(5000);
    wait_cycles(20);
    end_release();
    check_counts({what, ", scalar probe"});
  endtask

  // Start of every run: the models idle, then both resets at once
  task automatic power_on(input bit noisy);
    scramble <= noisy;
    wait_cycles(24);
    scramble <= 1'b0;
    fork
      fabric_reset(8);
      axi_reset(4);
    join
    checking <= 1'b1;
    settle();
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    power_on(1'b0);
    set_modes(PACE_FULL, RECEIVE_FAST);

    // The fabric link keeps passing through while the unit runs, as in use
    pt_traffic <= 1'b1;
    window_armed <= 1'b1;
    window_length = 1000;
    run_case("workload");
    window_armed <= 1'b0;
    if (window_start < 0 || window_start + window_length > last_output[0]) begin
      fail("the workload did not fill the measurement window");
    end
    $display("FIGURE vectors_per_kcycle %0d", window_count);
    $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE window_end_ns %0d", longint'(real'(window_start + window_length) * period_ns));
    if (window_count != 1000) begin
      fail($sformatf("%0d vectors in 1000 cycles of steady state", window_count));
    end
    pt_traffic <= 1'b0;
    probe_credits("workload");
  endtask

  task automatic run_credit();
    int lane0;
    int lane1;

    power_on(1'b0);
    set_modes(PACE_LOCKSTEP, RECEIVE_FAST);
    gate_inputs <= 1'b1;
    wait_cycles(1);
    measure_latency <= 1'b1;
    measure_output_latency <= 1'b1;
    run_case("arith");
    measure_output_latency <= 1'b0;
    check_latency_words();
    run_case("scalars");
    wait_cycles(8);
    measure_latency <= 1'b0;
    $display("credit latency measured on %0d vectors", latency_samples);
    if (latency_samples == 0) begin
      fail("no vector was measured for the credit latency");
    end else begin
      $display("FIGURE credit_latency_cycles %0d", worst_vector_latency);
    end

    // Single vectors from arrival to every output
    lane0 = $urandom_range(7);
    lane1 = $urandom_range(7);
    pass_program_setup(lane0, lane1);
    pass_program_data(24, lane0, lane1);
    pass_program_streams(24, 0, 3'b111);
    write_register(TRIP0, 32'd24, OKAY);
    write_register(ENABLE, 32'h0000_0701, OKAY);
    write_register(CTRL, 32'h1, OKAY);
    vin0_words = 0;
    output_words = '{default: 0};
    measure_output_latency <= 1'b1;
    available[0] <= 24;
    wait_idle(5000);
    wait_cycles(10);
    measure_output_latency <= 1'b0;
    check_latency_words();
    check_counts("output latency");
    gate_inputs <= 1'b0;
    probe_credits("credit");
  endtask

  task automatic run_random_case(input string name);
    power_on(1'b0);
    pace_percent <= 60;
    set_modes(PACE_RANDOM, RECEIVE_RANDOM);
    pt_traffic <= 1'b1;
    run_case(name);
    probe_credits(name);
  endtask

  // Stalls on each output in turn while the workload runs
  task automatic stall_outputs();
    wait_cycles(800);
    for (int o = 0; o <= OUTPUTS; o++) begin
      for (int k = 0; k < OUTPUTS; k++) begin
        if (k == o || o == OUTPUTS) begin
          receive_mode[k] <= RECEIVE_WITHHOLD;
        end
      end
      wait_cycles(250);
      set_modes(PACE_FULL, RECEIVE_FAST);
      wait_cycles(60);
    end
    for (int k = 0; k < OUTPUTS; k++) begin
      receive_mode[k] <= RECEIVE_BURSTS;
    end
  endtask

  task automatic run_backpressure();
    power_on(1'b0);
    pt_traffic <= 1'b1;

    // Long stretches without credits, then bursts
    set_modes(PACE_FULL, RECEIVE_BURSTS);
    run_case("programs");
    probe_credits("programs with bursts");

    // Small receivers
    capacity <= '{5, 1, 3};
    fabric_reset(4);
    settle();
    set_modes(PACE_FULL, RECEIVE_RANDOM);
    run_case("programs");
    probe_credits("programs with small receivers");

    // Both scalar outputs into 8-entry receivers at one vector a cycle, then stalls on every output
    capacity <= '{64, 8, 8};
    fabric_reset(4);
    settle();
    set_modes(PACE_FULL, RECEIVE_FAST);
    window_armed <= 1'b1;
    window_length = 500;
    fork
      run_case("workload");
      stall_outputs();
    join
    window_armed <= 1'b0;
    if (window_count != window_length) begin
      fail($sformatf("%0d vectors in %0d cycles of steady state", window_count, window_length));
    end
    probe_credits("workload with stalls");
  endtask

  task automatic run_gaps();
    int third;

    power_on(1'b0);
    set_modes(PACE_PATTERN, RECEIVE_FAST);
    gate_inputs <= 1'b1;
    pattern_period <= 2;
    measure_output_latency <= 1'b1;
    fork
      run_case("gaps");
      begin
        // 1-0-1, then 1-0-0-1, then random at half load
        wait_cycles(2);
        third = input_total[0] / 3;
        wait (sent[0] >= third);
        pattern_period <= 3;
        wait (sent[0] >= 2 * third);
        pattern_period <= 0;
      end
    join
    measure_output_latency <= 1'b0;
    check_latency_words();
    gate_inputs <= 1'b0;
    probe_credits("gaps");
  endtask

  task automatic run_passthrough();
    power_on(1'b0);
    pt_traffic <= 1'b1;
    wait_cycles(1500);

    // Words in flight and words offered during the reset are dropped
    pt_drive_in_reset <= 1'b1;
    fabric_reset(4);
    wait_cycles(300);
    fabric_reset(7);
    wait_cycles(1500);
    pt_drive_in_reset <= 1'b0;
    fabric_reset(5);
    wait_cycles(500);
    pt_traffic <= 1'b0;
    wait_cycles(10);
    $display("pass-through transfers: %0d", pt_transfers);
    if (pt_transfers < 1000) begin
      fail($sformatf("only %0d pass-through transfers", pt_transfers));
    end
    check_counts("pass-through");
  endtask


  // Write with a chosen byte strobe
  task automatic write_strobe(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit answered;
    longint response_cycle;

    axi.write(address, value, strobe, 0, 0, 0, response, answered, response_cycle);
    if (!answered || response != expected) begin
      fail($sformatf("write of %h at %h with strobe %h answered %0d, expected %0d", value, address, strobe,
                     response, expected));
    end
  endtask

  function automatic int register_index(input logic [11:0] address);
    for (int r = 0; r < register_count; r++) begin
      if (register_address[r] == {address[11:2], 2'b00}) begin
        return r;
      end
    end
    return -1;
  endfunction

  task automatic write_recorded(input logic [11:0] address, input logic [31:0] value);
    write_register(address, value, OKAY);
    register_value[register_index(address)] = value;
  endtask

  // DR-2: a trip-count-one program, and writes of the next program that land in each cycle after its issue
  logic [31:0] restore_value[1024];
  bit restore_used[1024];

  task automatic sweep_program_end();
    bit loaded;
    int first;
    int index;
    logic [11:0] address;
    logic [11:0] stage_address;
    logic [31:0] early_value[2];
    logic [11:0] early_address[2];
    int early_count;
    logic [1:0] response;
    bit answered;
    longint response_cycle;
    longint launch;
    longint arrival_cycle;
    longint accepted_cycle;
    bit okay_seen;
    string outcome;
    int refused;
    int accepted;

    load_case("programs", loaded);
    if (!loaded) begin
      return;
    end
    first = -1;
    for (int p = 0; p + 1 < program_count; p++) begin
      if (program_vectors[p] == 1 && first < 0) begin
        first = p;
      end
    end
    if (first < 0) begin
      fail("case programs has no trip-count-one program with a program after it");
      return;
    end

    // Register state at the start of the trip-count-one program
    restore_used = '{default: 1'b0};
    restore_value = '{default: '0};
    for (int i = 0; i < command_count; i++) begin
      address = commands[i][43:32];
      if (commands[i][47:44] != 4'd2 && address[11:3] != 9'd0) begin
        restore_used[address[11:2]] = 1'b1;
        if (i < program_start[first]) begin
          restore_value[address[11:2]] = commands[i][31:0];
        end
      end
    end

    // The next program's writes of ENABLE and of its last stage's OP go early
    stage_address = '0;
    for (int i = program_first[first + 1]; i < program_start[first + 1]; i++) begin
      address = commands[i][43:32];
      if (address >= TILE0 && address < TILE0 + 12'h100 && address[4:0] == 5'd0 && address > stage_address) begin
        stage_address = address;
      end
    end
    early_count = 0;
    for (int k = 0; k < 2; k++) begin
      index = -1;
      for (int i = program_first[first + 1]; i < program_start[first + 1]; i++) begin
        if (commands[i][43:32] == (k == 0 ? ENABLE : stage_address)) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("case programs: program %0d does not write %s", first + 1, k == 0 ? "ENABLE" : "the last OP"));
      end else begin
        early_address[early_count] = commands[index][43:32];
        early_value[early_count++] = commands[index][31:0];
      end
    end
    if (((program_enable[first] ^ program_enable[first + 1]) & 32'h400) == '0) begin
      fail("case programs: the program after the trip-count-one program keeps the sout1 enable");
    end

    set_modes(PACE_LOCKSTEP, RECEIVE_FAST);
    gate_inputs <= 1'b1;
    refused = 0;
    accepted = 0;
    for (int offset = -6; offset <= 21; offset++) begin
      for (int a = 0; a < 1024; a++) begin
        if (restore_used[a]) begin
          write_register({a[9:0], 2'b00}, restore_value[a], OKAY);
        end
      end
      open_programs(first, first + 1);
      programs_started = first;
      idle_seen = 1'b0;
      write_register(commands[program_start[first]][43:32], commands[program_start[first]][31:0], OKAY);
      programs_started++;

      // The vector arrives in cycle c and issues in c+2, and the early writes start offset cycles after the issue
      vin0_words = 0;
      output_words = '{default: 0};
      measure_output_latency <= 1'b1;
      axi.sample_point();
      launch = cycle + 33;
      arrival_cycle = launch - 2 - offset;
      accepted_cycle = 0;
      outcome = "";
      fork
        begin
          wait_until_cycle(arrival_cycle - 1);
          program_started(first);
        end
        begin
          wait_until_cycle(launch - 1);
          okay_seen = 1'b0;
          for (int k = 0; k < early_count; k++) begin
            axi.write(early_address[k], early_value[k], 4'hF, 0, 0, 0, response, answered, response_cycle);
            if (k == 0 && axi.launch_cycle != launch) begin
              fail($sformatf("offset %0d: early write launched in cycle %0d, planned %0d", offset, axi.launch_cycle,
                             launch));
            end
            outcome = {outcome, response == OKAY ? " OKAY" : " SLVERR"};
            if (!answered || (response != OKAY && response != SLVERR)) begin
              fail($sformatf("offset %0d: early write %0d answered %0d", offset, k, response));
            end else if (response == OKAY) begin
              if (!okay_seen) begin
                accepted_cycle = response_cycle;
              end
              okay_seen = 1'b1;
              accepted++;
            end else begin
              refused++;
              if (okay_seen) begin
                fail($sformatf("offset %0d: write refused after an earlier one was accepted", offset));
              end
            end
          end
        end
      join
      $display("writes %0d cycles after the last issue:%s", offset, outcome);

      run_commands(program_first[first + 1], program_start[first + 1]);
      finish_programs($sformatf("programs %0d and %0d, writes %0d cycles after the issue", first, first + 1,
                                offset));
      measure_output_latency <= 1'b0;
      if (sent_cycle[0] != arrival_cycle) begin
        fail($sformatf("offset %0d: vector arrived in cycle %0d, planned %0d", offset, sent_cycle[0], arrival_cycle));
      end

      // A write can be accepted only after the last vector has left
      for (int o = 0; o < OUTPUTS; o++) begin
        if (program_enable[first][8 + o] && accepted_cycle != 0 && accepted_cycle <= output_cycle[o][0]) begin
          fail($sformatf("offset %0d: write accepted in cycle %0d, output %0d of the last vector left in %0d",
                         offset, accepted_cycle, o, output_cycle[o][0]));
        end
      end
    end
    gate_inputs <= 1'b0;
    $display("early writes: %0d refused while busy, %0d accepted", refused, accepted);
    if (refused == 0 || accepted == 0) begin
      fail("the early writes did not meet both a busy and an idle unit");
    end
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [31:0] strobes[10];
    logic [11:0] unlisted[13];
    logic [1:0] response;
    bit answered;
    longint response_cycle;
    int lane0;
    int lane1;
    int issued;

    power_on(1'b0);
    set_modes(PACE_FULL, RECEIVE_FAST);
    axi_variety = 1'b1;

    // Reset values
    expect_register(CTRL, '0);
    expect_register(STATUS, '0);
    clear_register_record();
    check_registers();
    expect_register(TILE0, '0);
    expect_register(TILE0 + 12'h3FC, '0);

    // Reserved bits read as zero
    for (int r = 0; r < register_count; r++) begin
      write_recorded(register_address[r], '1);
    end
    check_registers();
    for (int r = 0; r < register_count; r++) begin
      write_recorded(register_address[r], $urandom());
    end
    check_registers();

    // Address bits [1:0] are ignored
    write_recorded(LOOP | 12'h3, 32'h0000_0531);
    expect_register(LOOP | 12'h2, 32'h0000_0531);
    expect_register(LOOP | 12'h1, 32'h0000_0531);

    // Byte strobes other than 0xF
    strobes = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'h7, 4'hE, 4'hC};
    for (int i = 0; i < 10; i++) begin
      write_strobe(i % 2 == 0 ? ENABLE : TRIP0 + 12'h8, $urandom(), strobes[i][3:0], SLVERR);
    end
    check_registers();

    // Unlisted addresses
    unlisted = '{12'h014, 12'h018, 12'h020, 12'h03C, 12'h070, 12'h074, 12'h0FC, 12'h100, 12'h200, 12'h3FC,
                 12'h800, 12'hA04, 12'hFFC};
    for (int i = 0; i < 13; i++) begin
      write_register(unlisted[i], $urandom(), SLVERR);
      read_register(unlisted[i], value, SLVERR);
    end
    check_registers();

    // STATUS write, CTRL and TILE reads, START with STOP and STOP alone while idle
    write_register(STATUS, 32'h7, SLVERR);
    expect_register(STATUS, '0);
    expect_register(CTRL, '0);
    expect_register(TILE0 + 12'h200, '0);
    write_register(CTRL, 32'h3, SLVERR);
    expect_register(STATUS, '0);
    write_register(CTRL, 32'h2, OKAY);
    expect_register(STATUS, '0);
    write_register(CTRL, 32'h0, OKAY);
    write_register(CTRL, 32'hFFFF_FFFC, OKAY);
    expect_register(STATUS, '0);
    check_registers();

    // Address before data, data before address, and late response takers
    for (int order = 0; order < 3; order++) begin
      for (int lag = 1; lag <= 3; lag++) begin
        value = $urandom();
        axi.write(TRIP0 + 12'h8, value, 4'hF, order, lag, lag - 1, response, answered, response_cycle);
        if (!answered || response != OKAY) begin
          fail($sformatf("write with order %0d and lag %0d answered %0d", order, lag, response));
        end
        register_value[register_index(TRIP0 + 12'h8)] = value;
        expect_register(TRIP0 + 12'h8, value);
      end
    end

    // A read and a write of one register at once give the old or the new value
    for (int skew = 0; skew < 3; skew++) begin
      old_value = register_value[register_index(TRIP0 + 12'h10)];
      value = $urandom();
      fork
        write_recorded(TRIP0 + 12'h10, value);
        begin
          repeat (skew) axi.drive_point();
          read_register(TRIP0 + 12'h10, read_value, OKAY);
        end
      join
      if (read_value != old_value && read_value != value) begin
        fail($sformatf("read beside a write gave %h, neither %h nor %h", read_value, old_value, value));
      end
      expect_register(TRIP0 + 12'h10, value);
    end
    check_registers();

    // A program that waits on an empty FIFO is refused every write but STOP, and STOP ends it
    lane0 = $urandom_range(7);
    lane1 = $urandom_range(7);
    pass_program_setup(lane0, lane1);
    register_value[register_index(LOOP)] = '0;
    register_value[register_index(SOUT)] = 32'(lane0) | (32'(lane1) << 8) | (32'h1 << 11);
    pass_program_data(60, lane0, lane1);
    pass_program_streams(60, 5, 3'b001);
    write_recorded(TRIP0, 32'd1000);
    write_recorded(ENABLE, 32'h0000_0101);
    write_register(CTRL, 32'h1, OKAY);
    wait_quiet(40, 2000);
    if (received[0] != 5) begin
      fail($sformatf("the waiting program gave %0d vectors, expected 5", received[0]));
    end
    expect_register(STATUS, 32'h5);
    write_register(CTRL, 32'h1, SLVERR);
    write_register(CTRL, 32'h3, SLVERR);
    write_register(STATUS, 32'h0, SLVERR);
    for (int r = 0; r < register_count; r++) begin
      write_register(register_address[r], ~register_value[r], SLVERR);
    end
    write_register(TILE0 + 12'(4 * 8'h81), 32'h0000_0077, SLVERR);
    write_register(CTRL, 32'h0, OKAY);
    write_register(CTRL, 32'hFFFF_FFFC, OKAY);
    check_registers();
    expect_register(STATUS, 32'h5);
    write_register(CTRL, 32'h2, OKAY);
    wait_idle(2000);
    expect_register(STATUS, 32'h2);
    write_recorded(ENABLE, 32'h0000_0101);
    if (received[0] != 5 || credits[0] != 64) begin
      fail($sformatf("stopped program: %0d vectors out, %0d vin0 credits", received[0], credits[0]));
    end

    // STOP while vectors are in flight: every issued vector still leaves. Start clears DONE, and STOP clears
    // ISSUING at once.
    write_register(CTRL, 32'h1, OKAY);
    expect_register(STATUS, 32'h5);
    available[0] <= 60;
    write_register(CTRL, 32'h2, OKAY);
    read_status(value);
    if (value[2]) begin
      fail($sformatf("STATUS reads %h after STOP", value));
    end
    wait_idle(2000);
    wait (sent[0] == 60);
    wait_cycles(20);
    issued = received[0] - 5;
    $display("STOP after %0d of 55 waiting vectors", issued);
    if (credits[0] != 64 - (60 - received[0])) begin
      fail($sformatf("after STOP the vin0 sender holds %0d credits with %0d vectors out", credits[0], received[0]));
    end
    expect_register(STATUS, 32'h2);
    fabric_reset(4);
    settle();
    clear_register_record();
    check_registers();

    sweep_program_end();
    probe_credits("axi");
  endtask

  // rst_n alone after a number of writes: nothing is replayed once it ends
  task automatic core_reset_after_writes(input int count);
    for (int i = 0; i < count; i++) begin
      write_register(TRIP0 + 12'(8 * (i % 6)), $urandom() | 32'h1, OKAY);
    end
    fabric_reset(reset_cycles);
    wait_cycles(2);
    clear_register_record();
    check_registers();
    wait_cycles(40);
    check_registers();
  endtask

  // s_axi_aresetn alone after a number of writes that ends with a start: the program runs once
  task automatic axi_reset_after_writes(input int count);
    int lane0;
    int lane1;

    lane0 = $urandom_range(7);
    lane1 = $urandom_range(7);
    pass_program_setup(lane0, lane1);
    pass_program_data(1, lane0, lane1);
    pass_program_streams(1, 1, 3'b001);
    write_register(ENABLE, 32'h0000_0101, OKAY);
    write_register(TRIP0, 32'h1, OKAY);
    for (int i = 0; i < count; i++) begin
      write_register(TRIP0 + 12'h4, 32'h1, OKAY);
    end
    write_register(CTRL, 32'h1, OKAY);
    wait_idle(2000);
    axi_reset(axi_reset_cycles);
    wait_cycles(60);
    expect_register(STATUS, 32'h2);
    expect_register(TRIP0, 32'h1);
    expect_register(ENABLE, 32'h0000_0101);
    check_counts("s_axi_aresetn after a start");
  endtask

  // rst_n alone in each core cycle of a write or a read
  task automatic core_reset_during_access(input bit is_read, input int delay, inout int refused, inout int accepted);
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] response;
    bit answered;
    longint response_cycle;

    value = $urandom() | 32'h1;
    if (is_read) begin
      write_register(TRIP0 + 12'h18, value, OKAY);
    end
    axi.sample_point();
    fork
      if (is_read) begin
        axi.read(TRIP0 + 12'h18, 0, read_value, response, answered);
      end else begin
        axi.write(TRIP0 + 12'h18, value, 4'hF, 0, 0, 0, response, answered, response_cycle);
      end
      begin
        wait_cycles(delay);
        fabric_reset(reset_cycles);
      end
    join
    if (!answered) begin
      fail($sformatf("access cut by rst_n %0d cycles in was not answered", delay));
    end else if (response == SLVERR) begin
      refused++;
      if (is_read && read_value != '0) begin
        fail($sformatf("read cut by rst_n gave data %h", read_value));
      end
    end else if (response == OKAY) begin
      accepted++;
      if (is_read && read_value != value) begin
        fail($sformatf("read before rst_n gave %h, expected %h", read_value, value));
      end
    end else begin
      fail($sformatf("access cut by rst_n answered %0d", response));
    end
    wait_cycles(6);
    expect_register(TRIP0 + 12'h18, '0);
    wait_cycles(30);
    expect_register(TRIP0 + 12'h18, '0);
  endtask

  // s_axi_aresetn alone in each AXI cycle of a write: applied or not, never late
  task automatic axi_reset_during_write(input int delay);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] seen;
    logic [1:0] response;
    bit answered;
    longint response_cycle;

    old_value = $urandom();
    value = ~old_value;
    write_register(TRIP0 + 12'h20, old_value, OKAY);
    axi.sample_point();
    fork
      axi.write(TRIP0 + 12'h20, value, 4'hF, 0, 0, 0, response, answered, response_cycle);
      begin
        repeat (delay) axi.drive_point();
        axi_reset(axi_reset_cycles);
      end
    join
    read_register(TRIP0 + 12'h20, seen, OKAY);
    if (seen != old_value && seen != value) begin
      fail($sformatf("s_axi_aresetn during a write left %h, neither %h nor %h", seen, old_value, value));
    end
    if (answered && response == OKAY && seen != value) begin
      fail("a write answered OKAY before s_axi_aresetn was not applied");
    end
    wait_cycles(40);
    expect_register(TRIP0 + 12'h20, seen);
    value = $urandom();
    write_register(TRIP0 + 12'h20, value, OKAY);
    expect_register(TRIP0 + 12'h20, value);
  endtask

  // A case with a reset in the middle, then the same case whole
  task automatic reset_in_traffic(input bit core, input bit slave, input string name, input int delay);
    abort = 1'b0;
    programs_started = 0;
    fork
      run_case(name);
      begin
        wait (programs_started >= 1);
        if (core) begin
          wait_cycles(delay);
          abort = 1'b1;
          $display("%0s in cycle %0d, after %0d programs and %0d, %0d, %0d words out",
                   slave ? "both resets" : "rst_n", cycle, programs_started, received[0], received[1], received[2]);
          if (slave) begin
            both_resets();
          end else begin
            fabric_reset(reset_cycles);
          end
        end else begin
          // The case goes on, and only its status reads are cut off and repeated
          wait (programs_started == program_count);
          wait_cycles(delay);
          slave_reset_expected = 1'b1;
          $display("s_axi_aresetn in cycle %0d, with %0d, %0d, %0d words out", cycle, received[0], received[1],
                   received[2]);
          axi_reset(axi_reset_cycles);
        end
      end
    join
    abort = 1'b0;
    slave_reset_expected = 1'b0;
    wait_cycles(10);
  endtask

  // A program of our own that adds IMM0 to every vin0 lane in stage 0 and passes the sum on, with every
  // configuration register away from its reset value. Both result words carry the sum, and the scalar outputs
  // take word 1 of lane lane0 and word 0 of lane lane1.
  task automatic add_program_setup(input logic [31:0] immediate, input int lane0, input int lane1, input int count);
    write_register(TILE0 + 12'(4 * 8'h80), 32'h0000_01F0, OKAY);
    write_register(TILE0 + 12'(4 * 8'h81), 32'h0000_0060, OKAY);
    write_register(TILE0, 32'h0017_6004, OKAY);
    write_register(TILE0 + 12'h4, immediate, OKAY);
    for (int s = 1; s < 8; s++) begin
      write_register(TILE0 + 12'(32 * s), 32'h0067_70C0, OKAY);
      write_register(TILE0 + 12'(32 * s + 4), $urandom() | 32'h1, OKAY);
    end
    write_recorded(SOUT, 32'(lane0) | (32'h1 << 3) | (32'(lane1) << 8));
    write_recorded(LOOP, 32'h0000_0210);
    for (int k = 1; k < 6; k++) begin
      write_recorded(TRIP0 + 12'(8 * k), $urandom() | 32'h1);
    end
    for (int k = 0; k < 6; k++) begin
      write_recorded(TRIP0 + 12'(8 * k + 4), $urandom() | 32'h1);
    end
    write_recorded(TRIP0, 32'(count));
    write_recorded(ENABLE, 32'h0000_0701);
    for (int i = 0; i < count; i++) begin
      vin0_memory[PROBE_BASE + i] = random_vector();
      for (int lane = 0; lane < 8; lane++) begin
        vout_memory[PROBE_BASE + i][32*lane +: 32] = vin0_memory[PROBE_BASE + i][32*lane +: 32] + immediate;
      end
      sout0_memory[PROBE_BASE + i] = vout_memory[PROBE_BASE + i][32*lane0 +: 32];
      sout1_memory[PROBE_BASE + i] = vout_memory[PROBE_BASE + i][32*lane1 +: 32];
    end
  endtask

  // Leave the unit busy with state everywhere: receivers that hold back their credits stall the program with
  // the scalar buffers full, vout credits held, the vin0 FIFO full and pass-through traffic in flight
  task automatic load_unit();
    int count;

    count = 200;
    set_modes(PACE_FULL, RECEIVE_FAST);
    pt_traffic <= 1'b1;
    wait_cycles(80);
    add_program_setup($urandom() | 32'h1, $urandom_range(7, 1), $urandom_range(7, 1), count);
    pass_program_streams(count, count, 3'b111);
    receive_mode <= '{default: RECEIVE_WITHHOLD};
    write_register(CTRL, 32'h1, OKAY);
    wait_quiet(60, 2000);
    expect_register(STATUS, 32'h5);
    if (received[1] != 8 || received[2] != 8 || credits[0] != 0) begin
      fail($sformatf("loaded unit: %0d and %0d scalar words out, vin0 sender holds %0d credits", received[1],
                     received[2], credits[0]));
    end
    output_limit <= '{default: 0};
  endtask

  // State after a reset, seen at the ports: the input credit bursts, every register at zero, and a program on
  // the reset configuration, which passes vin0 to vout and lane 0 to both scalar outputs. The credit probe then
  // finds the output credits and buffer slots that the receivers grant after the reset, and no more.
  task automatic check_after_reset(input string what);
    int count;

    count = 40;
    set_modes(PACE_FULL, RECEIVE_FAST);
    settle();
    for (int s = 0; s < STREAMS; s++) begin
      if (credits[s] != DEPTH[s]) begin
        fail($sformatf("%s: input %0d holds %0d credits after the burst, expected %0d", what, s, credits[s],
                       DEPTH[s]));
      end
    end
    expect_register(STATUS, '0);
    clear_register_record();
    check_registers();
    pass_program_data(count, 0, 0);
    pass_program_streams(count, count, 3'b111);
    write_register(TRIP0, 32'(count), OKAY);
    write_register(ENABLE, 32'h0000_0701, OKAY);
    write_register(CTRL, 32'h1, OKAY);
    wait_idle(2000);
    wait_cycles(20);
    check_counts({what, ", reset configuration"});
    probe_credits(what);
    $display("%s: state after the reset checked", what);
  endtask

  task automatic run_resets();
    int refused;
    int accepted;
    logic [31:0] value;

    // Random start, then both resets at their minimum lengths
    set_modes(PACE_FULL, RECEIVE_FAST);
    scramble <= 1'b1;
    wait_cycles(40);
    scramble <= 1'b0;
    both_resets();
    checking <= 1'b1;
    check_after_reset("random start");

    // An access in the first cycle after rst_n ends, in both phases of the AXI clock
    axi.drive_point();
    fabric_reset(reset_cycles);
    write_register(TRIP0, 32'h1234_5678, OKAY);
    expect_register(TRIP0, 32'h1234_5678);
    axi.sample_point();
    fabric_reset(reset_cycles);
    read_register(TRIP0, value, OKAY);
    if (value != '0) begin
      fail($sformatf("TRIP0 reads %h in the first cycle after rst_n", value));
    end

    // A program that starts during the input credit burst, with the tile configuration at its reset value
    // of zero, which passes vin0 to vout. The credits of popped entries must follow the burst, so the last of them
    // leaves in cycle R+167, and the count waits until the credits stop rather than a fixed time after idle.
    pass_program_data(100, 0, 0);
    set_modes(PACE_FULL, RECEIVE_FAST);
    axi.drive_point();
    fabric_reset(reset_cycles);
    pass_program_streams(100, 100, 3'b001);
    write_register(TRIP0, 32'd100, OKAY);
    write_register(ENABLE, 32'h0000_0101, OKAY);
    write_register(CTRL, 32'h1, OKAY);
    wait_idle(2000);
    wait_quiet(10, 400);
    check_counts("program during the credit burst");

    // An access in the first cycle after s_axi_aresetn ends
    axi_reset(axi_reset_cycles);
    write_register(TRIP0, 32'h0BAD_CAFE, OKAY);
    axi_reset(axi_reset_cycles);
    expect_register(TRIP0, 32'h0BAD_CAFE);

    // Each reset alone after an odd and an even number of writes
    for (int count = 1; count <= 4; count++) begin
      both_resets();
      core_reset_after_writes(count);
    end
    for (int count = 0; count < 2; count++) begin
      both_resets();
      settle();
      axi_reset_after_writes(count);
    end

    // rst_n alone in each core cycle of a write and of a read
    refused = 0;
    accepted = 0;
    for (int delay = 0; delay < 24; delay++) begin
      core_reset_during_access(1'b0, delay, refused, accepted);
    end
    $display("writes cut by rst_n: %0d refused, %0d applied first", refused, accepted);
    if (refused == 0 || accepted == 0) begin
      fail("rst_n never met a write both before and after the core had answered it");
    end
    refused = 0;
    accepted = 0;
    for (int delay = 0; delay < 16; delay++) begin
      core_reset_during_access(1'b1, delay, refused, accepted);
    end
    $display("reads cut by rst_n: %0d refused, %0d answered first", refused, accepted);
    if (refused == 0) begin
      fail("rst_n never cut off a read");
    end

    // s_axi_aresetn alone in each AXI cycle of a write
    for (int delay = 0; delay < 10; delay++) begin
      axi_reset_during_write(delay);
    end

    // Each reset in mid-traffic, then the case again from the start
    settle();
    pace_percent <= 70;
    set_modes(PACE_RANDOM, RECEIVE_RANDOM);
    pt_traffic <= 1'b1;
    reset_in_traffic(1'b1, 1'b0, "scalars", 60);
    settle();
    expect_register(STATUS, '0);
    clear_register_record();
    check_registers();
    run_case("scalars");

    reset_in_traffic(1'b0, 1'b1, "scalars", 10);

    reset_in_traffic(1'b1, 1'b1, "programs", 200);
    settle();
    run_case("programs");
    probe_credits("resets");

    // A loaded unit keeps its state through s_axi_aresetn alone, and rst_n alone or both resets clear it
    load_unit();
    axi_reset(axi_reset_cycles);
    check_registers();
    expect_register(STATUS, 32'h5);
    fabric_reset(reset_cycles);
    check_after_reset("rst_n on a loaded unit");
    load_unit();
    both_resets();
    check_after_reset("both resets on a loaded unit");

    // rst_n in full flow, with the unit released 3 cycles after its partners. The words and credits that the unit
    // sends before its own reset takes hold must still find the partners in reset.
    set_modes(PACE_FULL, RECEIVE_FAST);
    pt_traffic <= 1'b1;
    dut_skew = 3;
    reset_in_traffic(1'b1, 1'b0, "workload", 300);
    check_after_reset("rst_n 3 cycles after the partners, in full flow");
    dut_skew = 0;

    // DR-4: link models released up to 3 cycles apart
    for (int trial = 0; trial < 4; trial++) begin
      dut_skew = trial == 1 ? 3 : 0;
      for (int link = 0; link < 10; link++) begin
        link_skew[link] = trial == 0 ? link % 4 : trial == 1 ? 0 : $urandom_range(3);
      end
      // The workload into slow receivers leaves the vector FIFOs full and credits out when rst_n comes
      set_modes(PACE_FULL, RECEIVE_RANDOM);
      reset_in_traffic(1'b1, 1'b0, "workload", 300);
      settle();
      run_case("programs");
      probe_credits($sformatf("link skews, trial %0d", trial));
    end

    $display("shortest rst_n %0d cycles, shortest s_axi_aresetn %0d cycles of s_axi_aclk", shortest_rst_n,
             shortest_aresetn);
    if (shortest_rst_n != reset_cycles || shortest_aresetn != axi_reset_cycles) begin
      fail($sformatf("the resets were meant to last %0d and %0d cycles", reset_cycles, axi_reset_cycles));
    end
  endtask

  // Writes split across rst_n
  localparam int SPLIT_LAG = 3;
  localparam int SPLIT_RESPONSE_EDGES = 1;

  task automatic miss(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    bench_errors++;
  endtask

  // bvalid rises on the first axi_clk edge after the last handshake, cut by rst_n or not
  task automatic check_response_edge(input string what, input string kind, input logic [11:0] address,
                                     input int response_edges);
    if (response_edges != SPLIT_RESPONSE_EDGES) begin
      miss($sformatf("%s: bvalid of the %s write at %h on axi_clk edge +%0d after the last handshake, expected +%0d",
                     what, kind, address, response_edges, SPLIT_RESPONSE_EDGES));
    end
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      default: return $sformatf("response %b", response);
    endcase
  endfunction

  // A write offered one half at a time. With lead >= 0 a rst_n of minimum length is placed so that the first half
  // is taken lead axi_clk edges before the first axi_clk edge that samples rst_n low, and the second half is
  // offered once rst_n is high again. With core_edge_first the core edge just ahead of that axi_clk edge is the
  // first to sample it low. Edges count clk edges, so one axi_clk edge is 2.
  task automatic split_write(input logic [11:0] address, input logic [31:0] value, input bit data_first,
                             input int lead, input bit core_edge_first, output logic [1:0] response,
                             output bit answered, output int response_edges);
    longint planned_edge;
    longint first_edge;
    longint second_edge;
    longint valid_edge;
    bit first_taken;
    bit second_taken;

    response_edges = -1;
    axi.drive_point();
    planned_edge = cycle + 2;
    fork
      if (data_first) begin
        axi.offer_data(value, 4'hF, first_edge, first_taken);
      end else begin
        axi.offer_address(address, first_edge, first_taken);
      end
      if (lead >= 0) begin
        repeat (2 * lead + (core_edge_first ? 0 : 1)) @(negedge clk);
        fabric_rst_n <= 1'b0;
        repeat (reset_cycles) @(negedge clk);
        fabric_rst_n <= 1'b1;
      end
    join
    if (!first_taken || (lead >= 0 && first_edge != planned_edge)) begin
      miss($sformatf("first half of the write at %h taken at edge %0d, planned for edge %0d", address, first_edge,
                     planned_edge));
    end

    if (lead < 0) begin
      repeat (SPLIT_LAG - 1) axi.drive_point();
    end
    axi.drive_point();
    if (data_first) begin
      axi.offer_address(address, second_edge, second_taken);
    end else begin
      axi.offer_data(value, 4'hF, second_edge, second_taken);
    end
    if (!second_taken) begin
      miss($sformatf("second half of the write at %h never taken", address));
      answered = 1'b0;
      response = 2'bxx;
      return;
    end

    axi.take_response(response, answered, valid_edge);
    if (answered) begin
      response_edges = int'(valid_edge - second_edge) / 2;
    end
  endtask

  function automatic string split_case_name(input string what, input bit data_first, input int lead,
                                            input bit core_edge_first);
    string half;
    string place;
    string phase;

    half = data_first ? "W" : "AW";
    if (lead == 0) begin
      place = "on the first axi_clk edge that samples rst_n low";
    end else if (lead == 1) begin
      place = "one axi_clk edge before the first one that samples rst_n low";
    end else begin
      place = $sformatf("%0d axi_clk edges before the first one that samples rst_n low", lead);
    end
    phase = core_edge_first ? "a core edge" : "an axi_clk edge";
    return $sformatf("%s, %s taken first, %s, rst_n first sampled by %s", what, half, place, phase);
  endfunction

  // Ordinary split write that must be answered OKAY and read back
  task automatic split_write_applied(input string what, input logic [11:0] address, input logic [31:0] value,
                                     input bit data_first, output int response_edges);
    logic [1:0] response;
    bit answered;
    logic [31:0] seen;

    split_write(address, value, data_first, -1, 1'b0, response, answered, response_edges);
    if (answered) begin
      check_response_edge(what, "ordinary", address, response_edges);
    end
    if (!answered || response != OKAY) begin
      miss($sformatf("%s: ordinary write of %h at %h answered %s, expected OKAY", what, value, address,
                     answered ? response_name(response) : "never"));
      return;
    end
    read_register(address, seen, OKAY);
    if (seen != value) begin
      miss($sformatf("%s: %h reads %h after an ordinary write of %h", what, address, seen, value));
    end
  endtask

  // Write cut by the reset
  task automatic split_write_cut(input string what, input logic [11:0] address, input logic [31:0] value,
                                 input bit data_first, input int lead, input bit core_edge_first,
                                 input int ordinary_edges);
    logic [1:0] response;
    bit answered;
    int response_edges;

    split_write(address, value, data_first, lead, core_edge_first, response, answered, response_edges);
    if (!answered) begin
      miss($sformatf("%s: write of %h at %h never answered", what, value, address));
      return;
    end
    $display("%s: %s, bvalid on axi_clk edge +%0d after the last handshake (ordinary write +%0d)", what,
             response_name(response), response_edges, ordinary_edges);
    check_response_edge(what, "cut", address, response_edges);
    if (response != SLVERR) begin
      miss($sformatf("%s: write of %h at %h answered %s, expected SLVERR", what, value, address,
                     response_name(response)));
    end
  endtask

  task automatic split_sout_case(input bit data_first, input int lead, input bit core_edge_first);
    string what;
    int ordinary_edges;
    int after_edges;
    logic [31:0] seen;

    what = split_case_name("SOUT", data_first, lead, core_edge_first);
    fabric_reset(reset_cycles);
    split_write_applied(what, SOUT, 32'h0000_0102, data_first, ordinary_edges);
    split_write_cut(what, SOUT, 32'h0000_0F0F, data_first, lead, core_edge_first, ordinary_edges);
    read_register(SOUT, seen, OKAY);
    if (seen != '0) begin
      miss($sformatf("%s: SOUT reads %h after the reset, expected 00000000", what, seen));
    end
    split_write_applied(what, SOUT, 32'h0000_0A05, data_first, after_edges);
  endtask

  // A START cut by the reset must leave the unit idle, so the next configuration write and an ordinary START of a
  // one-issue program still go through
  task automatic split_start_case(input bit data_first, input int lead, input bit core_edge_first);
    string what;
    int ordinary_edges;
    int after_edges;
    logic [31:0] status;
    logic [1:0] response;
    bit answered;
    longint response_cycle;

    what = split_case_name("START", data_first, lead, core_edge_first);
    fabric_reset(reset_cycles);
    split_write_applied(what, TRIP0, 32'h0000_0001, data_first, ordinary_edges);
    split_write_cut(what, CTRL, 32'h0000_0001, data_first, lead, core_edge_first, ordinary_edges);
    read_register(STATUS, status, OKAY);
    if (status != '0) begin
      miss($sformatf("%s: STATUS reads %h after the reset, expected 00000000", what, status));
    end

    split_write(TRIP0, 32'h0000_0001, data_first, -1, 1'b0, response, answered, after_edges);
    if (answered) begin
      check_response_edge(what, "configuration", TRIP0, after_edges);
    end
    if (!answered || response != OKAY) begin
      miss($sformatf("%s: configuration write after the reset answered %s, expected OKAY", what,
                     answered ? response_name(response) : "never"));
      return;
    end
    expect_register(TRIP0, 32'h0000_0001);

    axi.write(CTRL, 32'h0000_0001, 4'hF, 0, 0, 0, response, answered, response_cycle);
    if (answered) begin
      check_response_edge(what, "START", CTRL, int'(axi.write_valid_edge - axi.write_handshake_edge) / 2);
    end
    if (!answered || response != OKAY) begin
      miss($sformatf("%s: ordinary START after the reset answered %s, expected OKAY", what,
                     answered ? response_name(response) : "never"));
      return;
    end
    wait_idle(2000);
    read_register(STATUS, status, OKAY);
    if (status != 32'h2) begin
      miss($sformatf("%s: STATUS reads %h after an ordinary one-issue program, expected 00000002", what, status));
    end
  endtask

  task automatic run_split_reset();
    power_on(1'b0);
    set_modes(PACE_FULL, RECEIVE_FAST);

    for (int data_first = 0; data_first < 2; data_first++) begin
      for (int lead = 0; lead < 3; lead++) begin
        split_sout_case(data_first, lead, 1'b1);
      end
      split_sout_case(data_first, 0, 1'b0);
    end

    for (int data_first = 0; data_first < 2; data_first++) begin
      for (int lead = 0; lead < 3; lead++) begin
        split_start_case(data_first, lead, 1'b1);
      end
    end
  endtask

  //--------------------------------------------------------------------------------------------------------------
  // Main

  string test;
  string tests[$];
  int name_start;

  initial begin
    fabric_rst_n = 1'b1;
    fabric_history = '1;
    s_axi_aresetn = 1'b1;
    dut_skew = 0;
    link_skew = '{default: 0};
    scramble = 1'b0;
    checking = 1'b0;
    restart = 1'b0;
    pace_mode = PACE_HOLD;
    pace_percent = 100;
    pattern_period = 2;
    pattern_count = 0;
    input_base = '{default: 0};
    available = '{default: 0};
    receive_mode = '{default: RECEIVE_FAST};
    capacity = '{64, 8, 8};
    output_base = '{default: 0};
    output_limit = '{default: 0};
    burst_left = '{default: 0};
    pt_traffic = 1'b0;
    pt_drive_in_reset = 1'b0;
    bench_errors = 0;
    watchdog_cycles = 60000;
    check_bursts = 1'b0;
    core_reset_sampled = 1'b0;
    reset_low_edges = 0;
    axi_reset_low_edges = 0;
    shortest_rst_n = 0;
    shortest_aresetn = 0;
    since_release = -1;
    measure_latency = 1'b0;
    arrival = '{default: -1};
    measure_release = '{default: 1'b0};
    issue_latency = -1;
    stages = 0;
    worst_vector_latency = 0;
    latency_samples = 0;
    measure_output_latency = 1'b0;
    vin0_words = 0;
    output_words = '{default: 0};
    window_armed = 1'b0;
    window_start = -1;
    window_length = 1000;
    window_count = 0;
    axi_variety = 1'b0;
    gate_inputs = 1'b0;
    abort = 1'b0;
    slave_reset_expected = 1'b0;
    programs_started = 0;
    idle_seen = 1'b0;
    describe_registers();

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("run %s, clk period %0.3f ns", test, period_ns);
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_CYCLES;
    end
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      axi_reset_cycles = AXI_RESET_CYCLES;
    end
    if (reset_cycles != RESET_CYCLES || axi_reset_cycles != AXI_RESET_CYCLES) begin
      $display("resets of %0d and %0d cycles, against minimum lengths of %0d and %0d", reset_cycles,
               axi_reset_cycles, RESET_CYCLES, AXI_RESET_CYCLES);
    end

    // A run can chain tests (+test=resets,splitreset), because sign-off takes at most twelve runs of the bench
    name_start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end

    foreach (tests[t]) begin
      case (tests[t])
        "workload": run_workload();
        "credit": run_credit();
        "arith", "reduce", "intops", "counters", "scalars": run_random_case(tests[t]);
        "backpressure": run_backpressure();
        "axi": run_axi();
        "passthrough": run_passthrough();
        "resets": run_resets();
        "gaps": run_gaps();
        "splitreset": run_split_reset();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
    end
    finish();
  end

endmodule
