`timescale 1ns/1ps

module liveness_case_tb;

  hawkfish_dsc_tb u_bench ();

  // Slice 1's clock stops for 60 us once its stripe is into the last two lines
  // of the picture, when decoding is over and only the ring's drain is left.
  // The stripe then offers nothing, so no held cycle adds to the bound, and the
  // liveness check must fail on stripe 1 alone.
  initial begin
    wait (u_bench.started);
    wait (u_bench.u_pixels.expected_count[1] > 0);
    wait (u_bench.u_pixels.received[1] >= u_bench.u_pixels.expected_count[1] - 2 * u_bench.u_pixels.copy_width[0]);
    @(negedge u_bench.dut.gen_slice[1].u_slice.clk);
    force u_bench.dut.gen_slice[1].u_slice.clk = 1'b0;
    $display("%0t: clock of slice 1 stopped at pixel %0d of stripe 1", $realtime, u_bench.u_pixels.received[1]);
    #60_000;
    release u_bench.dut.gen_slice[1].u_slice.clk;
    $display("%0t: clock of slice 1 running again", $realtime);
  end

endmodule
