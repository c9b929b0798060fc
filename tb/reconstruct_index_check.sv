`timescale 1ns/1ps

module reconstruct_index_check #(
  parameter int QUEUE_DEPTH = 7
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic                           consume,
  input logic [$clog2(QUEUE_DEPTH)-1:0] queue_head
);

  longint reads = 0;
  int     largest = 0;

  // the queue's head entry feeds the pipeline only in a cycle that consumes a pixel
  head_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      consume |-> queue_head < QUEUE_DEPTH)
    else $error("index check: %m: queue_head %0d is past the queue's last entry %0d", $sampled(queue_head), QUEUE_DEPTH - 1);

  always @(posedge clk) begin
    if (rst_n === 1'b1 && consume === 1'b1) begin
      reads++;
      if (int'(queue_head) > largest) largest = int'(queue_head);
    end
  end

  final $display("index use: %m: %0d reads, largest queue_head %0d of depth %0d", reads, largest, QUEUE_DEPTH);

endmodule

bind slice_reconstruct reconstruct_index_check #(
  .QUEUE_DEPTH (QUEUE_DEPTH)
) u_index_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .consume    (consume),
  .queue_head (queue_head)
);
