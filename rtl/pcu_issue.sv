// Issue unit and program state.
// A vector is issued when the program is issuing, every FIFO that it reads holds an entry and every enabled output
// has room for the result. Every term is a registered flag, and the decision is only a few gates deep. The unit stays
// busy until the last issued vector has left the output register and the scalar output buffers are empty.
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
  input  logic       vout_credit_ready,
  input  logic [1:0] sout_slot_ready,
  input  logic       program_last,
  input  logic       result_valid,
  input  logic [1:0] sout_holding,
  output logic       issue,
  output logic [5:0] pop,
  output logic       busy,
  output logic       done,
  output logic       issuing
);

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
