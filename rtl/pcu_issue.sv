// Issue unit and program state.
// A vector is issued when the program is issuing, every FIFO that it reads holds an entry and every enabled output
// has room for the result. The vector output's link credits and the scalar buffers' slot reservations are counted
// here, so the decision and busy depend only on registers beside this unit. From the east band we receive only
// registered pulses and flags.
module pcu_issue
  import pcu_pkg::STAGES;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       stop,
  input  logic [5:0] read_enable,
  input  logic       vout_enable,
  input  logic [1:0] sout_enable,
  input  logic [5:0] fifo_nonempty,
  input  logic       vout_credit,
  input  logic [1:0] sout_released,
  input  logic       program_last,
  input  logic       result_valid,
  input  logic [1:0] sout_holding,
  output logic       issue,
  output logic [5:0] pop,
  output logic       busy,
  output logic       done,
  output logic       issuing
);

  localparam int SLOTS = 24;

  // Vector output credits
  logic vout_credit_in;
  logic vout_credit_nonzero;
  logic vout_credit_ready;
  logic vout_reserve;

  assign vout_credit_ready = vout_credit_nonzero || vout_credit_in;
  assign vout_reserve = issue && vout_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vout_credit_in <= 1'b0;
    end else begin
      vout_credit_in <= vout_credit;
    end
  end

  pcu_up_down_counter #(
    .WIDTH(8)
  ) vout_credit_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(vout_credit_in),
    .down(vout_reserve),
    .nonzero(vout_credit_nonzero)
  );

  // Scalar buffer slots
  // A slot is freed by the registered pulse that follows the send, so it is held one cycle longer than the buffer
  // needs it. The round trip from issue to reuse is then 3S + 6 cycles, which 24 slots still cover at S = 5.
  logic [1:0] sout_slot_ready;

  for (genvar j = 0; j < 2; j++) begin : gen_sout_slots
    logic       reserve;
    logic [4:0] reserved;
    logic       slots_full;

    assign reserve = issue && sout_enable[j];
    assign sout_slot_ready[j] = !slots_full;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved <= '0;
        slots_full <= 1'b0;
      end else if (reserve && !sout_released[j]) begin
        reserved <= reserved + 1'b1;
        slots_full <= reserved == 5'(SLOTS - 1);
      end else if (sout_released[j] && !reserve) begin
        reserved <= reserved - 1'b1;
        slots_full <= 1'b0;
      end
    end
  end

  // Issue decision
  logic inputs_ready;
  logic outputs_ready;

  assign inputs_ready = &(fifo_nonempty | ~read_enable);
  assign outputs_ready = (vout_credit_ready || !vout_enable) && &(sout_slot_ready | ~sout_enable);
  assign issue = issuing && inputs_ready && outputs_ready;
  assign pop = read_enable & {6{issue}};

  // Vectors between issue and the output register. The result valid is registered once more here, and a vector
  // counts until the cycle in which it sits in the output register.
  logic result_leaving;
  logic in_flight_nonzero;

  pcu_up_down_counter #(
    .WIDTH($clog2(3 * STAGES + 7))
  ) flight_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(issue),
    .down(result_leaving),
    .nonzero(in_flight_nonzero)
  );

  // Program state
  logic busy_previous;

  assign busy = issuing || in_flight_nonzero || |sout_holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_leaving <= 1'b0;
      issuing <= 1'b0;
      done <= 1'b0;
      busy_previous <= 1'b0;
    end else begin
      result_leaving <= result_valid;
      busy_previous <= busy;

      if (start) begin
        issuing <= 1'b1;
      end else if (stop || (issue && program_last)) begin
        issuing <= 1'b0;
      end

      if (start) begin
        done <= 1'b0;
      end else if (busy_previous && !busy) begin
        done <= 1'b1;
      end
    end
  end

endmodule
