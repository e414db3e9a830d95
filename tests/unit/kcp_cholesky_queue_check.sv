// ---------------------------------------------------------------------------
// kcp_cholesky_queue_check.sv : Cholesky output queue overflow check
// ---------------------------------------------------------------------------

module kcp_cholesky_queue_check #(
  parameter int DEPTH = 4
) (
  input logic       clk,
  input logic       rst_n,
  input logic       queue_push,
  input logic       queue_pop,
  input logic [2:0] queue_count
);

  int cycle     = 0;
  int most_held = 0;

  // The run's log shows that the check is bound.
  initial begin
    $display("queue check: bound to %m, %0d entries", DEPTH);
  end

  // Every register of the queue loads at the rising edge, so the falling
  // edge sees the push, pop and count that the next rising edge takes.
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      cycle++;
      assert (!(queue_push === 1'b1 && int'(queue_count) >= DEPTH && queue_pop !== 1'b1))
      else begin
        $display("BENCH FAIL Cholesky output queue overflow in checked cycle %0d: push with %0d of %0d entries held and no pop",
                 cycle, queue_count, DEPTH);
        $fatal(1, "Cholesky output queue overflow");
      end
      if (int'(queue_count) > most_held) begin
        most_held = int'(queue_count);
        $display("queue check: %0d of %0d entries held, first in checked cycle %0d", most_held, DEPTH, cycle);
      end
    end
  end

endmodule

bind kcp_cholesky kcp_cholesky_queue_check #(
  .DEPTH (QUEUE_DEPTH)
) u_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .queue_push  (queue_push),
  .queue_pop   (queue_pop),
  .queue_count (queue_count)
);
