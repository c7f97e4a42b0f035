// Scalar output: lane word selection, a 24-entry buffer in flops and the output register.
// Issue reserves a buffer slot for every vector while the output is enabled, and a word that leaves the lanes always
// finds room. A word goes straight to the output register when the buffer is empty and the link holds a credit.
// Otherwise it waits in the buffer, oldest first.
module pcu_scalar_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            sout_enable,
  input  logic [2:0]      lane,
  input  logic            word,
  input  logic            reserve,
  output logic            slot_ready,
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

  // Slots reserved at issue, released when the word is sent
  logic [4:0] reserved;
  logic       slots_full;

  assign slot_ready = !slots_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      slots_full <= 1'b0;
    end else if (reserve && !send) begin
      reserved <= reserved + 1'b1;
      slots_full <= reserved == 5'(ENTRIES - 1);
    end else if (send && !reserve) begin
      reserved <= reserved - 1'b1;
      slots_full <= 1'b0;
    end
  end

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

  // A word counts as held until it has left the output register
  assign holding = buffered || sout_valid;

endmodule
