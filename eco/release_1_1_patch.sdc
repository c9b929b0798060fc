# Timing for the synthesis of the ECO's patch logic: the core clock, with the patch's inputs late
# in the cycle, as the layout's nets that they read are the ends of release 1.0.1's logic.
create_clock -name core_clk -period 8.0 [get_ports clk]
set_input_delay 4.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.0 -clock core_clk [all_outputs]
