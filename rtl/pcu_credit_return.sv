// Credit return of one input FIFO.
// After reset we owe the sender one credit per entry and pay them out one a cycle, starting four cycles after the
// first edge that sees rst_n high at the port. Every entry that is freed later adds one to the pending count, so a
// credit freed during the burst simply follows it.
module pcu_credit_return #(
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic free,
  output logic credit
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [1:0] startup;
  logic       running;
  logic       pending_nonzero;
  logic       send;

  // rst_n here is the top's registered reset, one edge behind the port, so three idle cycles put the first credit
  // in cycle R+4.
  assign running = startup == 2'd0;
  assign send = running && (pending_nonzero || free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup <= 2'd3;
      credit <= 1'b0;
    end else begin
      if (!running) begin
        startup <= startup - 1'b1;
      end
      credit <= send;
    end
  end

  pcu_up_down_counter #(
    .WIDTH(COUNT_WIDTH),
    .RESET_VALUE(DEPTH)
  ) pending_counter (
    .clk(clk),
    .rst_n(rst_n),
    .up(free),
    .down(send),
    .nonzero(pending_nonzero)
  );

endmodule
