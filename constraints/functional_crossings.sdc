source constraints/synchronizers.sdc

# The resets are asserted asynchronously and released through synchronizers, so each port only needs a
# bound on its wire to the synchronizer and the test bypass.
set reset_ports [get_ports {core_rst_n pixel_rst_n trst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The output FIFO words are written in the core domain and read in the pixel domain only after the write
# pointer has passed the synchronizer and the register behind it, so a word is stable for three pixel cycles
# when it is read.
set fifo_words {}
foreach cell [all_registers -cells -clock core_clk] {
    if {[string match *.u_output.u_fifo_write.* [get_full_name $cell]]} { lappend fifo_words $cell }
}
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks pixel_clk]
set_false_path -hold -from $fifo_words -to [get_clocks pixel_clk]

# scan_in reaches only the scan data pins, which scan_enable held at 0 leaves unselected, so in the
# functional modes it is a static input: it keeps a bound of the tester's 16 ns and one core period
# instead of a tck to core_clk relation, and no hold check
set_max_delay 24.000 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]

# The chains cross from the core tree into the pixel tree once, through a lockup latch into a pixel
# register's scan data pin; the stitcher puts the pixel tree last in its group, so no chain leaves it
# but at scan_out. scan_enable held at 0 leaves that pin unselected in the functional modes, so the
# path carries nothing there: it keeps the crossing bound and no hold check. Before scan insertion
# the netlist has no scan data pins and nothing to constrain.
set pixel_scan_data {}
foreach pin [get_pins -of_objects [all_registers -cells -clock pixel_clk]] {
    if {[get_property $pin lib_pin_name] eq "SCD"} { lappend pixel_scan_data $pin }
}
if {[llength $pixel_scan_data]} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $pixel_scan_data
    set_false_path -hold -from [get_clocks core_clk] -to $pixel_scan_data
}
