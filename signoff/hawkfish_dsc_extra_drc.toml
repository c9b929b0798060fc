include = ["signoff/hawkfish_dsc.limits.toml"]
design = "design.json"
patience = 2
# the four scan clocks come from one test controller with fixed edges 10 ns apart
related_clocks = [["scan_clk_0", "scan_clk_1"], ["scan_clk_0", "scan_clk_2"], ["scan_clk_0", "scan_clk_3"], ["scan_clk_1", "scan_clk_2"], ["scan_clk_1", "scan_clk_3"], ["scan_clk_2", "scan_clk_3"]]

# the layout of make eco, as in the block's configuration; only the DRC decks differ
[files]
synth = "build/synth/hawkfish_dsc.v"
def = "build/flow/results/ihp-sg13g2/hawkfish_dsc/final/6_final.def"
gds = "build/flow/results/ihp-sg13g2/hawkfish_dsc/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[power]
workload = "test=workload"
mode = "func"
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"
# the chip's TopMetal2 grid feeds each rail at the four core corners and the centre
sources.VDD = [["TopMetal1", 15.66, 18.18], ["TopMetal1", 15.66, 1784.88], ["TopMetal1", 3512.82, 18.18], ["TopMetal1", 3512.82, 1784.88], ["TopMetal1", 1796.76, 901.53]]
sources.VSS = [["TopMetal1", 8.66, 11.18], ["TopMetal1", 8.66, 1791.88], ["TopMetal1", 3519.82, 11.18], ["TopMetal1", 3519.82, 1791.88], ["TopMetal1", 1758.96, 901.53]]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses to a neighbouring stagger group"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pixel_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "reset ports released through two-flop synchronizers in their own domains"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low bits are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["gen_slice[*].u_slice.u_output.u_fifo_read.read_pointer", "gen_slice[*].u_slice.u_output.u_fifo_write.write_pointer"]
reason = "Gray pointers of the output FIFOs, registered once more after the synchronizer, so that the hold flag raised with a pointer's reset is seen no later than the pointer"

[[crossing]]
scheme = "synchroniser"
from = ["gen_slice[*].u_slice.u_output.u_fifo_read.read_request", "gen_slice[*].u_slice.u_output.u_fifo_read.read_hold", "gen_slice[*].u_slice.u_output.u_fifo_write.write_hold", "u_test.control", "u_test.core_status"]
reason = "hold flags with which each output FIFO side learns of the other domain's reset, the TAP's BIST control into the core domain and the BIST status back to tck"

[[crossing]]
scheme = "qualified"
from = ["gen_slice[*].u_slice.u_output.u_fifo_write.storage"]
reason = "FIFO words are read only after the write pointer has passed the read side's synchronizer"

[[crossing]]
scheme = "static"
from = ["gen_slice[*].u_slice.u_bist.bist_signature"]
to = ["u_test.data_shift"]
reason = "a signature stands still once its slice is done, which the TAP sees through the status synchronizer before it captures the signature"

[[rebuilt]]
committed = "views/hawkfish_dsc.lef"
built = "build/handoff/hawkfish_dsc.lef"

[[rebuilt]]
committed = "views/hawkfish_dsc_func_slow.lib"
built = "build/handoff/hawkfish_dsc_func_slow.lib"

[[rebuilt]]
committed = "views/hawkfish_dsc_func_typ.lib"
built = "build/handoff/hawkfish_dsc_func_typ.lib"

[[rebuilt]]
committed = "views/hawkfish_dsc_func_fast.lib"
built = "build/handoff/hawkfish_dsc_func_fast.lib"

[[rebuilt]]
committed = "views/hawkfish_dsc_shift_slow.lib"
built = "build/handoff/hawkfish_dsc_shift_slow.lib"

[[rebuilt]]
committed = "views/hawkfish_dsc_shift_fast.lib"
built = "build/handoff/hawkfish_dsc_shift_fast.lib"

[decks]
extra_rules = true
