// Credit return of one input FIFO.
// After reset we owe the sender one credit per entry and pay them out one a cycle, from the fourth cycle after the
// first edge that sees rst_n high at the port. An entry freed later adds one to the pending count, and its credit
// follows the burst.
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

  // Our rst_n is the top's registered reset, one edge behind the port. Three idle cycles put the first credit in
  // cycle R+4.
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
