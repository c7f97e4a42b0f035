// Scalar output: lane word selection, a 24-entry buffer in flops and the output register.
// The issue unit reserves a buffer slot for every vector while the output is enabled, and a word that leaves the
// lanes always finds room. A word goes straight to the output register when the buffer is empty and the link holds a
// credit. Otherwise it waits in the buffer, oldest first. Each send returns its slot to the issue unit as a
// registered pulse.
module pcu_scalar_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sout_enable,
  input  logic [2:0]      lane,
  input  logic            word,
  output logic            released,
  output logic            holding,
  input  logic [7:0]      result_valid,
  input  logic [7:0][31:0] result_word0,
  input  logic [7:0][31:0] result_word1,
  output logic [31:0]     sout_data,
  output logic            sout_valid,
  input  logic            sout_credit
);

  localparam int ENTRIES = 24;

  // Lane word selection
  logic        enter;
  logic [31:0] enter_word;

  assign enter = result_valid[lane] && sout_enable;
  assign enter_word = word ? result_word1[lane] : result_word0[lane];

  // Link credits
  logic credit_in;
  logic credit_nonzero;
  logic credit_ready;
  logic send;

  assign credit_ready = credit_nonzero || credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= sout_credit;
    end
  end

  pcu_up_down_counter #(
    .WIDTH(8)
  ) credit_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(credit_in),
    .down(send),
    .nonzero(credit_nonzero)
  );

  // Buffer
  logic [ENTRIES-1:0][31:0] entry_word;
  logic [4:0]               write_pointer;
  logic [4:0]               read_pointer;
  logic                     buffered;
  logic                     write;
  logic                     pop;

  assign send = credit_ready && (buffered || enter);
  assign write = enter && (buffered || !credit_ready);
  assign pop = send && buffered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == 5'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 5'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  pcu_up_down_counter #(
    .WIDTH(5)
  ) fill_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(write),
    .down(pop),
    .nonzero(buffered)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] stored;

    pcu_clock_gate entry_gate (
      .clk(clk),
      .enable(write && write_pointer == 5'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= enter_word;
    end

    assign entry_word[e] = stored;
  end

  // Output register
  logic [31:0] send_word;
  logic        output_clk;

  assign send_word = buffered ? entry_word[read_pointer] : enter_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sout_valid <= 1'b0;
    end else begin
      sout_valid <= send;
    end
  end

  // The gate stays open for the cycle after a send and during reset, and the data register then loads zero. The
  // first reset edge can still see a send, which rst_n masks.
  logic load;

  assign load = send && rst_n;

  pcu_clock_gate output_gate (
    .clk(clk),
    .enable(send || sout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    sout_data <= send_word & {32{load}};
  end

  // Status for the issue unit
  // Both flags are registered here because they cross the die to the issue unit. released is kept apart from
  // sout_valid so that the long wire does not load the port register. holding lags the buffer by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      holding <= 1'b0;
    end else begin
      released <= send;
      holding <= buffered || sout_valid;
    end
  end

endmodule
