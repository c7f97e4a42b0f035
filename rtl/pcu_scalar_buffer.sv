// Scalar output: lane word selection, a 24-entry buffer and the output register.
// Issue reserves a buffer slot for every vector while the output is enabled, so a word that leaves the lanes always
// finds room. A word goes straight to the output register when the buffer is empty and the link holds a credit, and
// otherwise waits in the buffer, oldest first.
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
  logic       credit_in;
  logic [7:0] credit_count;
  logic [7:0] credit_count_next;
  logic       credit_nonzero;
  logic       credit_ready;
  logic       send;

  assign credit_ready = credit_nonzero || credit_in;

  always_comb begin
    credit_count_next = credit_count;
    if (credit_in && !send) begin
      credit_count_next = credit_count + 1'b1;
    end else if (send && !credit_in) begin
      credit_count_next = credit_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= '0;
      credit_nonzero <= 1'b0;
    end else begin
      credit_in <= sout_credit;
      credit_count <= credit_count_next;
      credit_nonzero <= credit_count_next != '0;
    end
  end

  // Slots reserved at issue, released when the word is sent
  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic       slots_full;

  assign slot_ready = !slots_full;

  always_comb begin
    reserved_next = reserved;
    if (reserve && !send) begin
      reserved_next = reserved + 1'b1;
    end else if (send && !reserve) begin
      reserved_next = reserved - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      slots_full <= 1'b0;
    end else begin
      reserved <= reserved_next;
      slots_full <= reserved_next >= 5'(ENTRIES);
    end
  end

  // Buffer
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][31:0] entry_word;
  logic [4:0]               write_pointer;
  logic [4:0]               read_pointer;
  logic                     head_valid;
  logic                     write;
  logic                     pop;

  assign head_valid = entry_valid[read_pointer];
  assign send = credit_ready && (head_valid || enter);
  assign write = enter && (head_valid || !credit_ready);
  assign pop = send && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write && write_pointer == 5'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && read_pointer == 5'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
      if (write) begin
        write_pointer <= write_pointer == 5'(ENTRIES - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 5'(ENTRIES - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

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

  assign send_word = head_valid ? entry_word[read_pointer] : enter_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sout_valid <= 1'b0;
    end else begin
      sout_valid <= send;
    end
  end

  // The gate stays open for the cycle after a send and during reset, so the data falls back to zero.
  pcu_clock_gate output_gate (
    .clk(clk),
    .enable(send || sout_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    sout_data <= send_word & {32{send}};
  end

  // A word counts as held until it has left the output register
  assign holding = |entry_valid || sout_valid;

endmodule
