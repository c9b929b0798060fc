`timescale 1ns/1ps

module overrun_register_probe #(
  parameter int SLICE_COUNT = 3
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   set_overrun,
  input logic [SLICE_COUNT-1:0] increment,
  input logic                   clear_overrun,
  input logic                   clear_counters
);

  // each strobe is stamped with the count of the edge that registers it
  longint cycle = 0;
  longint set_cycles [$];
  longint increment_cycles [$];
  int     increment_slices [$];
  longint clear_overrun_cycles [$];
  longint clear_counter_cycles [$];
  int     errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if ($isunknown({set_overrun, increment, clear_overrun, clear_counters})) begin
        errors++;
        $display("error: %0t register probe: unknown strobe in cycle %0d", $realtime, cycle);
      end
      if (set_overrun === 1'b1) set_cycles.push_back(cycle);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (increment[s] === 1'b1) begin
          increment_cycles.push_back(cycle);
          increment_slices.push_back(s);
        end
      end
      if (clear_overrun === 1'b1) clear_overrun_cycles.push_back(cycle);
      if (clear_counters === 1'b1) clear_counter_cycles.push_back(cycle);
    end
  end

endmodule

bind config_regs overrun_register_probe #(
  .SLICE_COUNT (SLICE_COUNT)
) u_overrun_register_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .set_overrun    (overrun_event),
  .increment      (overrun_staged),
  .clear_overrun  (write && select_irq_status && request_data[4]),
  .clear_counters (clear)
);
