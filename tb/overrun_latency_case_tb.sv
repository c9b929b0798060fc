`timescale 1ns/1ps

module overrun_latency_case_tb;

  hawkfish_dsc_tb u_bench ();

  localparam int DELAY = 70;

  // The first overrun reaches the status registers DELAY cycles late: its
  // pulse is held off the counters' stage and put back in that many cycles
  // later, so the latency check must fail on that slice.
  initial begin
    logic [2:0] pulses;
    wait (u_bench.started);
    @(negedge u_bench.core_clk);
    force u_bench.dut.u_config.overrun_staged = 3'b000;
    do begin
      @(posedge u_bench.core_clk);
      pulses = {u_bench.dut.gen_slice[2].u_slice.u_lines.count_overrun, u_bench.dut.gen_slice[1].u_slice.u_lines.count_overrun,
                u_bench.dut.gen_slice[0].u_slice.u_lines.count_overrun};
    end while (pulses == 3'b000);
    repeat (DELAY) @(posedge u_bench.core_clk);
    @(negedge u_bench.core_clk);
    force u_bench.dut.u_config.overrun_staged = pulses;
    @(negedge u_bench.core_clk);
    force u_bench.dut.u_config.overrun_staged = 3'b000;
    @(negedge u_bench.core_clk);
    release u_bench.dut.u_config.overrun_staged;
    $display("%0t: overrun of slices %b put back %0d cycles late", $realtime, pulses, DELAY);
  end

endmodule
