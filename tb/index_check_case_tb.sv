`timescale 1ns/1ps

module index_check_case_tb;

  hawkfish_dsc_tb u_bench ();

  // Substream 2 of slice 1 gets size 12 for one parsed group, then slice 2's
  // queue head is set past the last of its seven entries, where the register
  // stays until its next pop. Each is forced a hundred uses into the picture
  // and released after one use.
  initial begin
    wait (u_bench.started);
    repeat (100) @(posedge u_bench.dut.gen_slice[1].u_slice.u_entropy.clk iff u_bench.dut.gen_slice[1].u_slice.u_entropy.fullness_phase === 1'b1);
    @(negedge u_bench.dut.gen_slice[1].u_slice.u_entropy.clk);
    force u_bench.dut.gen_slice[1].u_slice.u_entropy.parsed_coded = {4'd12, 4'd1, 4'd1};
    @(posedge u_bench.dut.gen_slice[1].u_slice.u_entropy.clk iff u_bench.dut.gen_slice[1].u_slice.u_entropy.fullness_phase === 1'b1);
    @(negedge u_bench.dut.gen_slice[1].u_slice.u_entropy.clk);
    release u_bench.dut.gen_slice[1].u_slice.u_entropy.parsed_coded;
    $display("%0t: size 12 forced in substream 2 of slice 1 for one group", $realtime);

    repeat (100) @(posedge u_bench.dut.gen_slice[2].u_slice.u_reconstruct.clk iff u_bench.dut.gen_slice[2].u_slice.u_reconstruct.consume === 1'b1);
    @(negedge u_bench.dut.gen_slice[2].u_slice.u_reconstruct.clk);
    force u_bench.dut.gen_slice[2].u_slice.u_reconstruct.queue_head = 3'd7;
    @(posedge u_bench.dut.gen_slice[2].u_slice.u_reconstruct.clk iff u_bench.dut.gen_slice[2].u_slice.u_reconstruct.consume === 1'b1);
    @(negedge u_bench.dut.gen_slice[2].u_slice.u_reconstruct.clk);
    release u_bench.dut.gen_slice[2].u_slice.u_reconstruct.queue_head;
    $display("%0t: queue_head 7 forced in slice 2 for one pixel", $realtime);

    repeat (10) @(posedge u_bench.core_clk);
    $finish;
  end

endmodule
